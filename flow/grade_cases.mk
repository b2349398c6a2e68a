# Speed grade 2's vectors against the 1.0 GHz grade's: the two folders must
# differ only where REVISION is read. Included from the Makefile, which gives
# BUILD.

GRADE_CASES := tests/cases_sg2
GRADE_CASES_OUT := $(BUILD)/compare_cases
# what REVISION reads in each folder, as the model that wrote them gives it
GRADE_CASES_REVISIONS := $(shell python3 -c 'import sys; sys.path.insert(0, "model"); import mceq_model as model; \
  print("0x%04x 0x%04x" % (model.REVISION_VALUE, model.GRADE_REVISIONS["sg2"]))')

.PHONY: grade-cases-compare grade-cases-selftest

grade-cases-compare:
	mkdir -p $(GRADE_CASES_OUT)
	python3 scripts/compare_cases.py --revisions $(GRADE_CASES_REVISIONS) tests/cases $(GRADE_CASES) \
	  > $(GRADE_CASES_OUT)/compare.log 2>&1 \
	  || { grep '^FAIL' $(GRADE_CASES_OUT)/compare.log; exit 1; }
	tail -n 1 $(GRADE_CASES_OUT)/compare.log

# each planted fault in its own copy of the grade's folder must fail the comparison
grade-cases-selftest:
	mkdir -p $(GRADE_CASES_OUT)
	python3 scripts/compare_cases.py --revisions $(GRADE_CASES_REVISIONS) --self-test $(GRADE_CASES_OUT)/selftest \
	  tests/cases $(GRADE_CASES) \
	  > $(GRADE_CASES_OUT)/selftest.log 2>&1 || { grep '^FAIL' $(GRADE_CASES_OUT)/selftest.log; exit 1; }
	tail -n 1 $(GRADE_CASES_OUT)/selftest.log
