# Outline W's vectors and units against the parts that they repeat

include tools/unit_equivalence.mk
include tools/outline_w.mk

W_FUNCTION := $(BUILD)/outline_w
W_TESTS := tests/outline_w
W_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
W_CARRIER_FILES := $(call W_DESIGN_FILES,designs/mceq_carrier_w.json)
W_TOP_FILES := $(call W_DESIGN_FILES,designs/mceq_top_w.json)
# what REVISION reads in the 1.0 GHz grade and in outline W, as the model gives it
W_REVISIONS := $(shell python3 -c 'import sys; sys.path.insert(0, "model"); import mceq_model as model; \
  print("0x%04x 0x%04x" % (model.REVISION_VALUE, model.GRADE_REVISIONS["w"]))')

.PHONY: w-cases-compare w-cases-selftest w-butterfly-equivalence w-butterfly-equivalence-selftest \
  w-regs-equivalence w-regs-equivalence-selftest

# vectors

W_CASES := tests/cases_w
W_CASES_OUT := $(W_FUNCTION)/compare_cases

w-cases-compare:
	$(call cases_compare,$(W_CASES_OUT),$(W_CASES),$(W_REVISIONS),compare)

w-cases-selftest:
	$(call cases_compare,$(W_CASES_OUT),$(W_CASES),$(W_REVISIONS),selftest,$(W_CASES_OUT)/selftest)

# unit proofs

W_UNIT_SDC := $(W_TESTS)/unit.sdc
W_UNIT_INPUTS := $(W_UNIT_SDC) tools/synth.tcl flow/common/kit.tcl
W_PROOF_INPUTS := tools/equivalence_job.tcl tools/outline_w.mk tools/unit_equivalence.mk

# $(call w_synth,TOP,FOLDER,RTL)
define w_synth
rm -rf $(2)
mkdir -p $(2)
$(SYNTH) $(1) $(2) $(W_UNIT_SDC) $(3) > $(2)/1_synth.log 2>&1 || { tail -30 $(2)/1_synth.log; exit 1; }
endef

# $(call w_reference,TOP,OUT,RTL)
define w_reference
mkdir -p $(dir $(2))
$(call w_unit_reference,$(1),$(2)) $(3) > $(2).log 2>&1 || { tail -10 $(2).log; exit 1; }
! grep -E '$(W_REFERENCE_FINDINGS)' $(2).findings
endef

# The job runs in the real folder behind the build link, with its inputs one
# folder below. It leaves the exit code in FOLDER/exit_code.
# $(call w_proof,FOLDER,REFERENCE,SYNTH_FOLDER,REFERENCE_TOP,TOP)
define w_proof
rm -rf $(1)
mkdir -p $(1)/in
cp $(2) $(1)/in/ref.v
cp $(2).boxes $(1)/in/ref.v.boxes
cp $(3)/1_synth.v $(1)/in/net.v
cp -r $(3)/1_synth_stages $(1)/in/stages
$(call w_unit_job,$(4),$(5)) > $(1)/job.yaml
cd $$(realpath $(1)) && { $(EQUIV) > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
endef

# $(call w_proof_pass,FOLDER)
define w_proof_pass
test "$$(cat $(1)/exit_code)" = 0 || { tail -n 5 $(1)/run.log; exit 1; }
tail -n 1 $(1)/run.log | grep -qF '$(UNIT_EQUIV_PASS)'
cd $(1) && $(W_PROOF_FIGURES)
endef

# $(call w_proof_fail,FOLDER,OUTPUTS), where OUTPUTS is a pattern of the
# outputs at which the first difference may show
define w_proof_fail
test "$$(cat $(1)/exit_code)" = 1 || { tail -n 5 $(1)/run.log; exit 1; }
tail -n 1 $(1)/run.log | grep -qF '$(UNIT_EQUIV_FAIL)'
cd $(1) && $(W_PROOF_FIGURES) > figures.txt
cat $(1)/figures.txt
grep -qE ', first at ($(2))$$' $(1)/figures.txt
endef

# A planted copy must differ from its file in exactly one line:
# $(call w_plant,FILE,COPY,SED)
define w_plant
mkdir -p $(dir $(2))
sed "$(3)" $(1) > $(2)
test "$$(diff $(1) $(2) | grep -c '^[<>]')" = 2
endef

# butterfly

W_BUTTERFLY := $(W_FUNCTION)/butterfly
W_BUTTERFLY_RTL := $(filter %/mceq_carrier_pkg.sv %/mceq_clock_gate.sv %/mceq_butterfly_corner.sv %/mceq_butterfly.sv, \
  $(W_CARRIER_FILES))
W_BUTTERFLY_OWN := $(filter rtl/w/%,$(W_BUTTERFLY_RTL))
W_RELEASE_BUTTERFLY := $(W_BUTTERFLY)/release
W_RELEASE_BUTTERFLY_RTL := rtl/mceq_carrier_pkg.sv rtl/mceq_clock_gate.sv \
  $(addprefix $(W_RELEASE_BUTTERFLY)/rtl/,mceq_butterfly_corner.sv mceq_butterfly.sv)
W_WRAP_PATCH := eco/carrier_product_wrap/rtl.patch

# Release 2.1's butterfly: the RTL hunks of the product wrap fix on a copy of
# the frozen butterfly. --forward stops where the copy already holds the fix,
# which --batch alone would take back out.
$(W_RELEASE_BUTTERFLY)/patched: $(W_WRAP_PATCH) rtl/mceq_butterfly.sv
	rm -rf $(W_RELEASE_BUTTERFLY)
	mkdir -p $(W_RELEASE_BUTTERFLY)/rtl
	cp rtl/mceq_butterfly.sv $(W_RELEASE_BUTTERFLY)/rtl/
	awk '/^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(W_WRAP_PATCH) > $(W_RELEASE_BUTTERFLY)/rtl.patch
	test "$$(grep -c '^diff ' $(W_RELEASE_BUTTERFLY)/rtl.patch)" = 2
	cd $(W_RELEASE_BUTTERFLY) && patch -p1 --forward --batch < rtl.patch > patch.log
	cat $(W_RELEASE_BUTTERFLY)/patch.log
	touch $@

$(W_BUTTERFLY)/reference.v: $(W_RELEASE_BUTTERFLY)/patched tools/outline_w.mk
	$(call w_reference,mceq_butterfly,$@,$(W_RELEASE_BUTTERFLY_RTL))

$(W_BUTTERFLY)/grade/1_synth.v: $(W_BUTTERFLY_RTL) $(W_UNIT_INPUTS)
	test "$(words $(W_BUTTERFLY_OWN))" = 2
	$(call w_synth,mceq_butterfly,$(W_BUTTERFLY)/grade,$(W_BUTTERFLY_RTL))

w-butterfly-equivalence: $(W_BUTTERFLY)/reference.v $(W_BUTTERFLY)/grade/1_synth.v $(W_PROOF_INPUTS)
	$(call w_proof,$(W_BUTTERFLY)/equivalence,$(W_BUTTERFLY)/reference.v,$(W_BUTTERFLY)/grade,mceq_butterfly,mceq_butterfly)
	$(call w_proof_pass,$(W_BUTTERFLY)/equivalence)

# The proof must find each planted difference: the corner's input lanes
# matched at -127-127j instead of -128-128j, a single point of the input
# space, and the sum's sign taken from bit 19 instead of bit 20.
# $(call w_butterfly_plant,NAME,FILE,SED,OUTPUTS)
define w_butterfly_plant
$(call w_plant,$(filter %/$(2),$(W_BUTTERFLY_OWN)),$(W_BUTTERFLY)/selftest/$(1)/rtl/$(2),$(3))
$(call w_synth,mceq_butterfly,$(W_BUTTERFLY)/selftest/$(1)/synth,$(patsubst %/$(2),$(W_BUTTERFLY)/selftest/$(1)/rtl/$(2),$(W_BUTTERFLY_RTL)))
$(call w_proof,$(W_BUTTERFLY)/selftest/$(1)/equivalence,$(W_BUTTERFLY)/reference.v,$(W_BUTTERFLY)/selftest/$(1)/synth,mceq_butterfly,mceq_butterfly)
echo "$(1)"
$(call w_proof_fail,$(W_BUTTERFLY)/selftest/$(1)/equivalence,$(4))
endef

w-butterfly-equivalence-selftest: $(W_BUTTERFLY)/reference.v $(W_BUTTERFLY_RTL) $(W_UNIT_INPUTS) $(W_PROOF_INPUTS)
	$(call w_butterfly_plant,sample_corner,mceq_butterfly_corner.sv,s/(SAMPLE_WIDTH-1)'(0)/(SAMPLE_WIDTH-1)'(1)/,(y|decision_data)\[[0-9]+\])
	$(call w_butterfly_plant,sum_sign,mceq_butterfly.sv,s/total\[SUM_WIDTH-1\]/total[SUM_WIDTH-2]/,(y|decision_data)\[[0-9]+\])

# top registers

W_REGS := $(W_FUNCTION)/top_regs
W_REGS_RTL := $(filter %/mceq_revision_bit.sv %/mceq_top_regs.sv,$(W_TOP_FILES))
W_REGS_OWN := $(filter rtl/w/%,$(W_REGS_RTL))
W_REGS_REFERENCE_RTL := $(W_REGS)/outline_w_revision.sv rtl/mceq_revision_bit.sv rtl/mceq_top_regs.sv \
  $(W_TESTS)/regs_reference.sv
W_SHARED_BASE_REVISION := $(shell python3 -c 'print(int("$(word 1,$(W_REVISIONS))", 16) >> 8)')

# W's REVISION value for the reference, from the model
$(W_REGS)/outline_w_revision.sv: model/mceq_model.py
	mkdir -p $(@D)
	printf '%s\n' 'package outline_w_revision;' "  localparam logic [15:0] VALUE = 16'h$(patsubst 0x%,%,$(word 2,$(W_REVISIONS)));" \
	  'endpackage' > $@
	cat $@

$(W_REGS)/reference.v: $(W_REGS_REFERENCE_RTL) tools/outline_w.mk
	$(call w_reference,outline_w_regs_reference,$@,$(W_REGS_REFERENCE_RTL))

$(W_REGS)/grade/1_synth.v: $(W_REGS_RTL) $(W_UNIT_INPUTS)
	test "$(W_REGS_OWN)" = rtl/w/mceq_top_regs.sv
	$(call w_synth,mceq_top_regs,$(W_REGS)/grade,$(W_REGS_RTL))

w-regs-equivalence: $(W_REGS)/reference.v $(W_REGS)/grade/1_synth.v $(W_PROOF_INPUTS)
	$(call w_proof,$(W_REGS)/equivalence,$(W_REGS)/reference.v,$(W_REGS)/grade,outline_w_regs_reference,mceq_top_regs)
	$(call w_proof_pass,$(W_REGS)/equivalence)

# The proof must find each planted difference in a copy of W's file: one bit
# of ID_VALUE, LINK_EN's write with bit 1 masked off, REVISION writable (a
# difference in the error status at REVISION, which the reference does not
# replace), and the 1.0 GHz grade's base revision.
# $(call w_regs_plant,NAME,SED,OUTPUTS)
define w_regs_plant
$(call w_plant,$(W_REGS_OWN),$(W_REGS)/selftest/$(1)/rtl/mceq_top_regs.sv,$(2))
$(call w_synth,mceq_top_regs,$(W_REGS)/selftest/$(1)/synth,$(patsubst $(W_REGS_OWN),$(W_REGS)/selftest/$(1)/rtl/mceq_top_regs.sv,$(W_REGS_RTL)))
$(call w_proof,$(W_REGS)/selftest/$(1)/equivalence,$(W_REGS)/reference.v,$(W_REGS)/selftest/$(1)/synth,outline_w_regs_reference,mceq_top_regs)
echo "$(1)"
$(call w_proof_fail,$(W_REGS)/selftest/$(1)/equivalence,$(3))
endef

w-regs-equivalence-selftest: $(W_REGS)/reference.v $(W_REGS_RTL) $(W_UNIT_INPUTS) $(W_PROOF_INPUTS)
	$(call w_regs_plant,id_value,s/ID_VALUE = 32'h4d43_4551/ID_VALUE = 32'h4d43_4550/,rdata\[0\])
	$(call w_regs_plant,link_en_mask,s/link_en_q <= wdata\[1:0\];/link_en_q <= wdata[1:0] \& 2'b01;/,link_en\[1\]|rdata\[1\])
	$(call w_regs_plant,revision_writable,s/rdata\[7:0\] = metal_revision;/rdata[7:0] = metal_revision; writable = 1'b1;/,error)
	$(call w_regs_plant,base_revision,s/BASE_REVISION = 8'd[0-9]*;/BASE_REVISION = 8'd$(W_SHARED_BASE_REVISION);/,rdata\[[0-9]+\])
