# Speed grade 2's DFE in the partition, proved against the 1.0 GHz partition RTL

include tools/unit_equivalence.mk

SG2_DFE := $(BUILD)/sg2_dfe
SG2_DFE_REFERENCE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mceq_carrier.json"))["files"]))')
# Only the DFE is the grade's. Its other files stay out, since their
# registers differ from the 1.0 GHz ones.
SG2_DFE_RTL := $(patsubst rtl/mceq_dfe.sv,rtl/sg2/mceq_dfe.sv,$(SG2_DFE_REFERENCE_RTL))
SG2_DFE_SDC := constraints/mceq_carrier_sg2_func.sdc
SG2_DFE_INPUTS := $(SG2_DFE_SDC) constraints/mceq_carrier_common.sdc tools/synth.tcl flow/common/kit.tcl

.PHONY: sg2-dfe-equivalence sg2-dfe-equivalence-selftest

# $(call sg2_dfe_synth,FOLDER,RTL)
define sg2_dfe_synth
rm -rf $(1)
mkdir -p $(1)
SETUP_MARGIN=$(SG2_SETUP_MARGIN) $(SYNTH) mceq_carrier $(1) $(SG2_DFE_SDC) $(2) > $(1)/1_synth.log 2>&1 \
  || { tail -30 $(1)/1_synth.log; exit 1; }
endef

# The job runs in the real folder behind the build link, with its inputs one
# folder below: the netlist without scan outputs, the 1.0 GHz RTL as the
# reference, and the stages of the synthesis.
# $(call sg2_dfe_job,FOLDER,SYNTH_FOLDER)
define sg2_dfe_job
rm -rf $(1)
mkdir -p $(1)/in
LEVEL=carrier STAGE_DIR=$(1) SYNTH_NETLIST=$(2)/1_synth.v NETLIST=$(1)/in/net.v \
  $(PNR) flow/common/strip_scan_outputs.tcl > $(1)/strip.log 2>&1 || { tail -5 $(1)/strip.log; exit 1; }
$(call REFERENCE,mceq_carrier,$(1)/in/ref.v) $(SG2_DFE_REFERENCE_RTL) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
cp -r $(2)/1_synth_stages $(1)/in/stages
$(call UNIT_EQUIV_JOB,mceq_carrier,clk) > $(1)/job.yaml
endef

SG2_DFE_JOB_INPUTS := flow/common/strip_scan_outputs.tcl tools/equivalence_job.tcl tools/unit_equivalence.mk

$(SG2_DFE)/grade/1_synth.v: $(SG2_DFE_RTL) $(SG2_DFE_INPUTS)
	$(call sg2_dfe_synth,$(SG2_DFE)/grade,$(SG2_DFE_RTL))

sg2-dfe-equivalence: $(SG2_DFE)/grade/1_synth.v $(SG2_DFE_JOB_INPUTS)
	$(call sg2_dfe_job,$(SG2_DFE)/equivalence,$(SG2_DFE)/grade)
	cd $$(realpath $(SG2_DFE)/equivalence) && $(EQUIV) > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -n 1 $(SG2_DFE)/equivalence/run.log | grep -F '$(UNIT_EQUIV_PASS)'

# The check must find the difference in a copy whose +256 threshold is
# folded in as +512.
SG2_DFE_FAULTY := $(SG2_DFE)/selftest_rtl/mceq_dfe.sv

$(SG2_DFE_FAULTY): rtl/sg2/mceq_dfe.sv
	mkdir -p $(@D)
	test $$(grep -c "9'h1ff" $<) -eq 1
	sed "s/9'h1ff/9'h1fe/" $< > $@

$(SG2_DFE)/selftest/1_synth.v: $(SG2_DFE_FAULTY) $(filter-out rtl/sg2/mceq_dfe.sv,$(SG2_DFE_RTL)) $(SG2_DFE_INPUTS)
	$(call sg2_dfe_synth,$(SG2_DFE)/selftest,$(patsubst rtl/sg2/mceq_dfe.sv,$(SG2_DFE_FAULTY),$(SG2_DFE_RTL)))

sg2-dfe-equivalence-selftest: $(SG2_DFE)/selftest/1_synth.v $(SG2_DFE_JOB_INPUTS)
	$(call sg2_dfe_job,$(SG2_DFE)/selftest_equivalence,$(SG2_DFE)/selftest)
	cd $$(realpath $(SG2_DFE)/selftest_equivalence) && { $(EQUIV) > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	test "$$(cat $(SG2_DFE)/selftest_equivalence/exit_code)" = 1 || { tail -5 $(SG2_DFE)/selftest_equivalence/run.log; exit 1; }
	tail -n 1 $(SG2_DFE)/selftest_equivalence/run.log | grep -F '$(UNIT_EQUIV_FAIL)'
