# The butterfly with the product wrap fix, proved against release 2.0's
# butterfly and against the specification's arithmetic

include tools/corner_equivalence.mk

CORNER := $(BUILD)/corner_equivalence
CORNER_PATCH := eco/carrier_product_wrap/rtl.patch
CORNER_SOURCES := $(CORNER)/sources
CORNER_TESTS := tests/corner_equivalence
CORNER_PACKAGE := rtl/mceq_carrier_pkg.sv rtl/mceq_clock_gate.sv
CORNER_FIXED := $(addprefix $(CORNER_SOURCES)/,$(CORNER_PACKAGE) rtl/mceq_butterfly_corner.sv rtl/mceq_butterfly.sv)
CORNER_RELEASE := $(CORNER)/release/mceq_butterfly_release.sv

.PHONY: corner-equivalence corner-equivalence-selftest

# patched copy of the checkout
$(CORNER_SOURCES)/patched: $(CORNER_PATCH) rtl/mceq_butterfly.sv $(CORNER_PACKAGE)
	rm -rf $(CORNER_SOURCES)
	mkdir -p $(CORNER_SOURCES)
	git ls-files -z | xargs -0 cp --parents -t $(CORNER_SOURCES)
	cd $(CORNER_SOURCES) && patch -p1 --batch < $(CURDIR)/$(CORNER_PATCH) > $(abspath $(CORNER))/patch.log
	touch $@

# Release 2.0's butterfly is the checkout's own, renamed. The check stops
# where the checkout already holds the fix.
$(CORNER_RELEASE): rtl/mceq_butterfly.sv
	mkdir -p $(@D)
	! grep -q mceq_butterfly_corner $<
	sed 's/^module mceq_butterfly$$/module mceq_butterfly_release/' $< > $@
	grep -qx 'module mceq_butterfly_release' $@

CORNER_RELEASE_FILES = $(CORNER_FIXED) $(CORNER_TESTS)/icg_model.sv $(CORNER_RELEASE) $(CORNER_TESTS)/release_miter.sv
CORNER_REFERENCE_FILES = $(CORNER_FIXED) $(CORNER_TESTS)/icg_model.sv $(CORNER_TESTS)/butterfly_reference.sv \
  $(CORNER_TESTS)/reference_miter.sv

# $(call corner_run,FOLDER,TOP,READ_OPTIONS,FILES), which leaves the exit code in FOLDER/exit_code
define corner_run
rm -rf $(1)
mkdir -p $(1)
$(call corner_proof_job,$(2),$(3),$(4)) > $(1)/proof.sby
cd $(1) && { $(call corner_proof,proof.sby) > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
endef

# $(call corner_pass,FOLDER)
define corner_pass
test "$$(cat $(1)/exit_code)" = 0 || { tail -n 8 $(1)/run.log; exit 1; }
tail -n 1 $(1)/run.log | grep -F '$(CORNER_PROOF_PASS)'
grep -F 'Elapsed clock time' $(1)/run.log
endef

# $(call corner_fail,FOLDER,ASSERTION)
define corner_fail
test "$$(cat $(1)/exit_code)" = 2 || { tail -n 8 $(1)/run.log; exit 1; }
tail -n 1 $(1)/run.log | grep -F '$(CORNER_PROOF_FAIL)'
grep -F '$(call corner_failed_assertion,$(2))' $(1)/run.log
endef

corner-equivalence: $(CORNER_SOURCES)/patched $(CORNER_RELEASE) $(CORNER_TESTS)/icg_model.sv \
  $(CORNER_TESTS)/release_miter.sv $(CORNER_TESTS)/butterfly_reference.sv $(CORNER_TESTS)/reference_miter.sv \
  tools/corner_equivalence.mk
	$(call corner_run,$(CORNER)/release_proof,corner_release_miter,,$(CORNER_RELEASE_FILES))
	$(call corner_run,$(CORNER)/reference_proof,corner_reference_miter,,$(CORNER_REFERENCE_FILES))
	echo "fixed against release 2.0, no product at the corner"
	$(call corner_pass,$(CORNER)/release_proof)
	echo "fixed against the specification's arithmetic"
	$(call corner_pass,$(CORNER)/reference_proof)

# Each proof must find its difference: the first without its assumption,
# where release 2.0's wrapped products meet the fix's exact ones, and the
# second on release 2.0's butterfly.
CORNER_SELFTEST_RELEASE_FILES = $(addprefix $(CORNER_SOURCES)/,$(CORNER_PACKAGE)) rtl/mceq_butterfly.sv \
  $(CORNER_TESTS)/icg_model.sv $(CORNER_TESTS)/butterfly_reference.sv $(CORNER_TESTS)/reference_miter.sv

corner-equivalence-selftest: $(CORNER_SOURCES)/patched $(CORNER_RELEASE) $(CORNER_TESTS)/icg_model.sv \
  $(CORNER_TESTS)/release_miter.sv $(CORNER_TESTS)/butterfly_reference.sv $(CORNER_TESTS)/reference_miter.sv \
  tools/corner_equivalence.mk
	$(call corner_run,$(CORNER)/selftest_no_assumption,corner_release_miter,$(CORNER_NO_ASSUMPTION),$(CORNER_RELEASE_FILES))
	$(call corner_run,$(CORNER)/selftest_release_reference,corner_reference_miter,,$(CORNER_SELFTEST_RELEASE_FILES))
	echo "fixed against release 2.0 without the assumption"
	$(call corner_fail,$(CORNER)/selftest_no_assumption,corner_release_miter.y_equal)
	echo "release 2.0 against the specification's arithmetic"
	$(call corner_fail,$(CORNER)/selftest_release_reference,corner_reference_miter.y_exact)
