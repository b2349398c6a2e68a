# Speed grade 2's vectors against the 1.0 GHz grade's: the two folders must
# differ only where REVISION is read. Included from the Makefile, which gives
# BUILD.

GRADE_CASES := tests/cases_sg2
GRADE_CASES_OUT := $(BUILD)/compare_cases
# what REVISION reads in each folder, as the model that wrote them gives it
GRADE_CASES_REVISIONS := $(shell python3 -c 'import sys; sys.path.insert(0, "model"); import mceq_model as model; \
  print("0x%04x 0x%04x" % (model.REVISION_VALUE, model.GRADE_REVISIONS["sg2"]))')

.PHONY: grade-cases-compare grade-cases-selftest

# A part's folder against tests/cases into OUT/NAME.log, or with a self-test
# folder each planted fault in its own copy of the part's folder, which must
# fail the comparison: $(call cases_compare,OUT,FOLDER,REVISIONS,NAME[,SELFTEST])
define cases_compare
mkdir -p $(1)
python3 scripts/compare_cases.py --revisions $(3) $(if $(5),--self-test $(5)) tests/cases $(2) \
  > $(1)/$(4).log 2>&1 || { grep '^FAIL' $(1)/$(4).log; exit 1; }
tail -n 1 $(1)/$(4).log
endef

grade-cases-compare:
	$(call cases_compare,$(GRADE_CASES_OUT),$(GRADE_CASES),$(GRADE_CASES_REVISIONS),compare)

grade-cases-selftest:
	$(call cases_compare,$(GRADE_CASES_OUT),$(GRADE_CASES),$(GRADE_CASES_REVISIONS),selftest,$(GRADE_CASES_OUT)/selftest)
