# Corvina-MCEQ build. Each level's flow writes into build/LEVEL/, one
# database and DEF per stage, with logs and reports beside them.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

BUILD := build

# Speed grade: empty for the 1.0 GHz grade, sg2 for speed grade 2 at 0.9 ns
# (make GRADE=sg2 ...). A grade's own RTL in rtl/GRADE/ takes the place of
# the shared file of the same name, and its levels, constraints and build
# folders carry the suffix _GRADE.
GRADE ?=
export GRADE
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
grade_rtl = $(foreach file,$(1),$(or $(if $(GRADE),$(wildcard rtl/$(GRADE)/$(notdir $(file)))),$(file)))
TOP_DESIGN := $(if $(GRADE),designs/mceq_top$(GRADE_SUFFIX).json,design.json)
KIT_LIBERTY := $(shell tclsh <<< 'source flow/common/kit.tcl; puts [kit_liberty SS]')
FLOW_COMMON := flow/common/kit.tcl flow/common/stage.tcl

# Runs one layout step: $(call layout,LEVEL_DIR,FLOW_DIR,SCRIPT,LOG)
define layout
LEVEL=$(2) STAGE_DIR=$(1) $(PNR) flow/$(2)/$(3).tcl > $(1)/$(4).log 2>&1 \
  || { tail -30 $(1)/$(4).log; exit 1; }
endef

.PHONY: help ci test-linked bench-checks bench-checks-runs carrier carrier-synth carrier-floorplan carrier-place carrier-timing-shift carrier-picture \
  carrier-cts carrier-route carrier-final carrier-gds carrier-views carrier-ci carrier-checks carrier-equivalence \
  carrier-equivalence-final \
  carrier-check-floorplan carrier-check-selftest carrier-ci-selftest clean

help:
	@echo "carrier          mceq_carrier from RTL to detailed placement, with reports and picture"
	@echo "carrier-synth    synthesis, cell count and threshold mix"
	@echo "carrier-place    through detailed placement"
	@echo "carrier-final    through routing and fill: final.odb, final.def, final.v"
	@echo "carrier-gds      final.gds and the picture of the routed partition"
	@echo "carrier-views    hand-off views for the top: LEF, Liberty, SPEF, netlist, SDC"
	@echo "carrier-ci       synthesis through scan stitching, CI checks and equivalence"
	@echo "handoff          both levels' views, parasitics and constraints into build/handoff, after make signoff-2.0"
	@echo "signoff          release 2.1 of both grades: release 2.0's levels, the ECOs, sign-off and own scripts"
	@echo "release-levels   the grade's release 2.1 levels (GRADE=sg2 for speed grade 2), in build/release_2_1/src"
	@echo "release-handoff  the grade's release 2.1 hand-off, in the release's sources"
	@echo "ci               what CI runs"

ci:
	scripts/ci.sh

# the RTL of both levels, in the order that the grade's design file gives
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')

# two instances joined at their adjacent ports, in the four-state simulator
LINKED := $(BUILD)/linked$(GRADE_SUFFIX)
STDCELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
test-linked:
	mkdir -p $(LINKED)
	printf '%s\n' $(DESIGN_FILES) $(STDCELL_MODELS) tb/fakeram_256x64.sv tb/mceq_tb.sv tb/mceq_linked_tb.sv \
	  > $(LINKED)/files.f
	$(SIM_LINKED) > $(LINKED)/sim.log 2>&1 || { tail -30 $(LINKED)/sim.log; exit 1; }
	tail -n 1 $(LINKED)/sim.log | grep -qx 'BENCH PASS' || { tail -30 $(LINKED)/sim.log; exit 1; }
	tail -n 3 $(LINKED)/sim.log

# every bench run with the bound checks, then each check on the change it
# was written for, which it must catch
BENCH_CHECKS := $(BUILD)/bench_checks$(GRADE_SUFFIX)
bench-checks-runs:
	mkdir -p $(BUILD)
	python3 scripts/bench_checks.py --simulator '$(SIM_BENCH)' --random-start '$(SIM_RANDOM_START)' --design $(TOP_DESIGN) \
	  --out $(BENCH_CHECKS) > $(BENCH_CHECKS).log 2>&1 || { grep -m 3 'FAIL\|ERROR' $(BENCH_CHECKS).log; exit 1; }
	tail -n 1 $(BENCH_CHECKS).log

bench-checks: bench-checks-runs
	for mutant in clock_on cfg_ack cfg_rdata; do \
	  python3 scripts/bench_checks.py --simulator '$(SIM_BENCH)' --random-start '$(SIM_RANDOM_START)' --design $(TOP_DESIGN) \
	    --out $(BENCH_CHECKS) --mutant $$mutant > $(BENCH_CHECKS)_$$mutant.log 2>&1 \
	    || { tail -20 $(BENCH_CHECKS)_$$mutant.log; exit 1; }; \
	  grep '^pass' $(BENCH_CHECKS)_$$mutant.log; \
	done

# mceq_carrier

CARRIER_NAME := mceq_carrier$(GRADE_SUFFIX)
CARRIER := $(BUILD)/$(CARRIER_NAME)
CARRIER_VIEWS := $(CARRIER)/views
RTL ?= rtl
CARRIER_RTL := $(call grade_rtl,$(addprefix $(RTL)/,mceq_carrier_pkg.sv mceq_clock_gate.sv mceq_sram.sv \
  mceq_butterfly.sv mceq_canceller.sv mceq_dfe.sv \
  mceq_carrier_regs.sv mceq_lms.sv mceq_carrier.sv))
CARRIER_FUNC_SDC := constraints/$(CARRIER_NAME)_func.sdc
CARRIER_SDC := $(CARRIER_FUNC_SDC) constraints/$(CARRIER_NAME)_shift.sdc \
  $(or $(wildcard constraints/$(CARRIER_NAME)_common.sdc),constraints/mceq_carrier_common.sdc)
CARRIER_FLOW := $(FLOW_COMMON) flow/carrier/settings.tcl $(if $(GRADE),flow/carrier/settings_$(GRADE).tcl) $(CARRIER_SDC)
# A part's own units that the shared RTL has no file for (outline W's
# butterfly corner) follow the package.
GRADE_ONLY_RTL := $(if $(GRADE),$(wildcard rtl/$(GRADE)/mceq_butterfly_corner.sv))
CARRIER_RTL := $(filter %/mceq_carrier_pkg.sv,$(CARRIER_RTL)) $(GRADE_ONLY_RTL) \
  $(filter-out %/mceq_carrier_pkg.sv,$(CARRIER_RTL))

carrier: carrier-place carrier-timing-shift carrier-picture carrier-check-floorplan
carrier-synth: $(CARRIER)/1_synth.v
carrier-floorplan: $(CARRIER)/2_4_scan.odb
carrier-place: $(CARRIER)/3_3_dplace.odb
carrier-picture: $(CARRIER)/3_3_dplace.png
carrier-cts: $(CARRIER)/4_1_cts.odb
carrier-route: $(CARRIER)/5_2_drt.odb
carrier-final: $(CARRIER)/final.odb
carrier-gds: $(CARRIER)/final.gds $(CARRIER)/final.png
carrier-views: $(CARRIER_VIEWS)/mceq_carrier.lef $(CARRIER_VIEWS)/mceq_carrier.v \
  $(foreach role,slow typical fast,$(CARRIER_VIEWS)/mceq_carrier_$(role).lib)
carrier-ci: carrier-checks carrier-equivalence carrier-ci-selftest carrier-check-selftest
	python3 scripts/check_floorplan.py carrier $(CARRIER)/3_2_stitch.def $(CARRIER)/scan_chains.tsv

# Speed grade 2's partition is synthesized with 90 ps of setup margin, against
# the SDC's 30. In trials before run r20, its datapath stages came out at
# +4 ps in synthesis at 30 and lost 50 in placement; 90 cost 0.9% of area.
SG2_SETUP_MARGIN := 90
CARRIER_SETUP_MARGIN := $(if $(filter sg2,$(GRADE)),$(SG2_SETUP_MARGIN))

$(CARRIER)/1_synth.v: $(CARRIER_RTL) $(CARRIER_SDC) tools/synth.tcl flow/common/kit.tcl
	mkdir -p $(CARRIER)/reports
	rm -rf $(CARRIER)/1_synth_stages
	SETUP_MARGIN=$(CARRIER_SETUP_MARGIN) $(SYNTH) mceq_carrier $(CARRIER) $(CARRIER_FUNC_SDC) $(CARRIER_RTL) \
	  > $(CARRIER)/1_synth.log 2>&1 || { tail -30 $(CARRIER)/1_synth.log; exit 1; }
	python3 flow/common/cell_mix.py $@ signoff/$(CARRIER_NAME).limits.toml \
	  | tee $(CARRIER)/reports/1_synth_mix.txt

$(CARRIER)/2_1_floorplan.odb: $(CARRIER)/1_synth.v flow/carrier/floorplan.tcl flow/common/spares.tcl \
  flow/carrier/spare_sites.tsv $(CARRIER_FLOW)
	$(call layout,$(CARRIER),carrier,floorplan,2_1_floorplan)

$(CARRIER)/pin_placement.tcl: $(CARRIER)/2_1_floorplan.odb flow/carrier/pins.py flow/common/layout_files.py
	python3 flow/carrier/pins.py flow/carrier/settings.tcl $(CARRIER)/1_synth.v \
	  $(CARRIER)/2_1_floorplan.def > $@

$(CARRIER)/2_2_pins.odb: $(CARRIER)/pin_placement.tcl flow/carrier/pins.tcl
	$(call layout,$(CARRIER),carrier,pins,2_2_pins)

$(CARRIER)/2_3_pdn.odb: $(CARRIER)/2_2_pins.odb flow/carrier/pdn.tcl
	$(call layout,$(CARRIER),carrier,pdn,2_3_pdn)

$(CARRIER)/2_4_scan.odb: $(CARRIER)/2_3_pdn.odb flow/carrier/scan_swap.tcl flow/common/scan.tcl
	$(call layout,$(CARRIER),carrier,scan_swap,2_4_scan)

# The workload's activity at the partition's ports, on the RTL from reset to
# the end of the full-load window that meta.hex gives, at the grade's clock
# period. Placement and repair price power by it.
CARRIER_ACTIVITY := $(CARRIER)/workload_ports.vcd
CASES := tests/cases$(GRADE_SUFFIX)
WORKLOAD_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(TOP_DESIGN)"))["clocks"][0]["period_ns"])')
WORKLOAD_FULL_END = $(shell python3 -c 'print(round(int(open("$(CASES)/workload/meta.hex").read().split()[4], 16) * $(WORKLOAD_PERIOD_NS)))')
# The top drives the partition's ports, so its RTL counts too.
$(CARRIER_ACTIVITY): $(TOP_DESIGN) $(DESIGN_FILES) tb/mceq_tb.sv tb/fakeram_256x64.sv flow/carrier/workload_ports.sv \
  $(CASES)/workload/meta.hex
	mkdir -p $(CARRIER)
	rm -f $@
	$(SIM_WORKLOAD) $(STDCELL_MODELS) $(DESIGN_FILES) tb/fakeram_256x64.sv tb/mceq_tb.sv flow/carrier/workload_ports.sv \
	  +period_ns=$(WORKLOAD_PERIOD_NS) +cases=$(CASES) \
	  +ports_vcd=$@ +ports_until_ns=$(WORKLOAD_FULL_END) > $(CARRIER)/workload_ports.log 2>&1 \
	  || { tail -20 $(CARRIER)/workload_ports.log; exit 1; }
	tail -n 1 $(CARRIER)/workload_ports.log | grep -qx 'BENCH PASS' || { tail -20 $(CARRIER)/workload_ports.log; exit 1; }
	grep -q '^#$(WORKLOAD_FULL_END)000$$' $@ || { echo "$@ ends before the full-load window does" >&2; exit 1; }

$(CARRIER)/3_1_gplace.odb: $(CARRIER)/2_4_scan.odb flow/carrier/gplace.tcl flow/carrier/regions.tcl flow/common/regions.tcl \
  $(CARRIER_ACTIVITY)
	$(call layout,$(CARRIER),carrier,gplace,3_1_gplace)

$(CARRIER)/3_2_stitch.odb: $(CARRIER)/3_1_gplace.odb flow/carrier/stitch.tcl flow/common/scan.tcl
	$(call layout,$(CARRIER),carrier,stitch,3_2_stitch)

$(CARRIER)/3_3_dplace.odb: $(CARRIER)/3_2_stitch.odb flow/carrier/dplace.tcl flow/common/timing_report.tcl \
  $(CARRIER_ACTIVITY)
	$(call layout,$(CARRIER),carrier,dplace,3_3_dplace)

# From the clock tree on, each step times the slow and the fast corner
# together and repairs hold at both.
CARRIER_REPORTS := flow/common/corners.tcl flow/common/clock_report.tcl flow/common/cell_report.tcl

$(CARRIER)/4_1_cts.odb: $(CARRIER)/3_3_dplace.odb flow/carrier/cts.tcl flow/common/early_branch.tcl $(CARRIER_REPORTS) flow/common/vt_limit.tcl \
  $(CARRIER_ACTIVITY)
	$(call layout,$(CARRIER),carrier,cts,4_1_cts)

$(CARRIER)/5_1_grt.odb: $(CARRIER)/4_1_cts.odb flow/carrier/grt.tcl $(CARRIER_REPORTS) flow/common/vt_limit.tcl \
  $(CARRIER_ACTIVITY)
	$(call layout,$(CARRIER),carrier,grt,5_1_grt)

$(CARRIER)/5_2_drt.odb: $(CARRIER)/5_1_grt.odb flow/carrier/drt.tcl $(CARRIER_REPORTS)
	$(call layout,$(CARRIER),carrier,drt,5_2_drt)

$(CARRIER)/final.odb $(CARRIER)/final.def $(CARRIER)/final.v &: $(CARRIER)/5_2_drt.odb flow/carrier/finish.tcl \
  $(CARRIER_REPORTS)
	$(call layout,$(CARRIER),carrier,finish,final)

# The GDS is streamed by KLayout from the final DEF. The kit ships no
# layout of its SRAM, which stays an empty black box.
KIT := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
# $(call carrier_gds,FOLDER) streams FOLDER/final.def to FOLDER/final.gds
define carrier_gds
$(KLAYOUT_PYTHON) flow/common/gds.py $(1)/final.def $(1)/final.gds --tech $(KIT)/KLayout/asap7.lyt \
  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
    asap7sc7p5t_28_SL_1x_220121a fakeram_256x64,--lef $(KIT)/lef/$(lef).lef) \
  $(foreach vt,L R SL,--cells $(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --black-box 'fakeram_*' > $(1)/final_gds.log 2>&1 || { tail -5 $(1)/final_gds.log; exit 1; }
endef

$(CARRIER)/final.gds: $(CARRIER)/final.def flow/common/gds.py
	$(call carrier_gds,$(CARRIER))

# Hand-off views for the top, from the routed database. Each corner's
# timing view is written in a session of its own, since with several
# corners loaded the fast view would take the slow clock-to-output.
$(CARRIER_VIEWS)/mceq_carrier.lef $(CARRIER_VIEWS)/mceq_carrier.sdc $(CARRIER_VIEWS)/mceq_carrier_slow.lib \
  $(CARRIER_VIEWS)/mceq_carrier_slow.spef &: $(CARRIER)/final.odb flow/carrier/views.tcl
	$(call layout,$(CARRIER),carrier,views,6_views_slow)

$(CARRIER_VIEWS)/mceq_carrier_typical.lib $(CARRIER_VIEWS)/mceq_carrier_typical.spef &: $(CARRIER)/final.odb \
  flow/carrier/views.tcl
	CORNER=TT $(call layout,$(CARRIER),carrier,views,6_views_typical)

$(CARRIER_VIEWS)/mceq_carrier_fast.lib $(CARRIER_VIEWS)/mceq_carrier_fast.spef &: $(CARRIER)/final.odb \
  flow/carrier/views.tcl
	CORNER=FF $(call layout,$(CARRIER),carrier,views,6_views_fast)

$(CARRIER_VIEWS)/mceq_carrier.v: $(CARRIER)/final.v
	mkdir -p $(CARRIER_VIEWS)
	cp $< $@

carrier-timing-shift: $(CARRIER)/3_3_dplace.odb flow/common/timing_mode.tcl
	LEVEL=carrier STAGE_DIR=$(CARRIER) STAGE=3_3_dplace MODE=shift \
	  $(PNR) flow/common/timing_mode.tcl > $(CARRIER)/3_3_dplace_shift.log 2>&1
	grep timing_report $(CARRIER)/3_3_dplace_shift.log

# pictures come from openroad, which reads the DEF
$(CARRIER)/%.png: $(CARRIER)/%.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(CARRIER)/$*.def IMAGE=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(CARRIER)/$*_picture.log 2>&1

carrier-checks: $(CARRIER)/3_2_stitch.odb flow/common/ci_checks.tcl
	for mode in func shift; do \
	  LEVEL=carrier STAGE_DIR=$(CARRIER) STAGE=3_2_stitch MODE=$$mode \
	    $(PNR) flow/common/ci_checks.tcl > $(CARRIER)/ci_checks_$$mode.log 2>&1 \
	    || { cat $(CARRIER)/reports/ci_checks_$$mode.txt; exit 1; }; \
	  cat $(CARRIER)/reports/ci_checks_$$mode.txt; \
	done

# The equivalence check runs in the real folder behind the build link, with
# its inputs one folder below: a stage's netlist without scan outputs, and
# the RTL as a reference without them.
# $(call equivalence,FOLDER,STAGE)
# EQUIV_HINTS may name more synthesis stages or netlists that guide the
# proof, as release 2.1's partition ECO takes release 2.0's, and
# EQUIV_BUDGET_S may give it more wall time.
EQUIV_HINTS ?=
EQUIV_BUDGET_S ?=
define equivalence
rm -rf $(1)
mkdir -p $(1)/in
LEVEL=carrier STAGE_DIR=$(CARRIER) $(if $(filter 1_synth,$(2)),SYNTH_NETLIST=$(CARRIER)/1_synth.v,STAGE=$(2)) \
  NETLIST=$(1)/in/net.v $(PNR) flow/common/strip_scan_outputs.tcl > $(1)/strip.log 2>&1
$(call REFERENCE,mceq_carrier,$(1)/in/ref.v) $(CARRIER_RTL) > $(1)/ref.log 2>&1
cp -r $(CARRIER)/1_synth_stages $(1)/in/stages
$(foreach hint,$(EQUIV_HINTS),cp -r $(hint) $(1)/in/;)
EQUIV_HINTS='$(EQUIV_HINTS)' EQUIV_BUDGET_S='$(EQUIV_BUDGET_S)' $(EQUIV_JOB) mceq_carrier clk > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV) > run.log 2>&1 || { tail -5 run.log; exit 1; }
tail -1 $(1)/run.log
endef

# the stitched netlist in CI, and the routed one at sign-off
CARRIER_EQ := $(CARRIER)/equivalence
carrier-equivalence: $(CARRIER)/3_2_stitch.odb flow/common/strip_scan_outputs.tcl tools/equivalence_job.tcl
	$(call equivalence,$(CARRIER_EQ),3_2_stitch)

carrier-equivalence-final: $(CARRIER)/final.odb flow/common/strip_scan_outputs.tcl tools/equivalence_job.tcl
	$(call equivalence,$(CARRIER)/equivalence_final,final)

# The first synthesis, before any floorplan work: the synthesis that every
# later stage starts from, against the RTL. Its own stages are the hints; a
# proof that ends undecided within the budget (600 s unless EQUIV_BUDGET_S
# gives more) fails.
carrier-equivalence-synth: $(CARRIER)/1_synth.v flow/common/strip_scan_outputs.tcl tools/equivalence_job.tcl
	$(call equivalence,$(CARRIER)/equivalence_synth,1_synth)

carrier-check-floorplan: $(CARRIER)/3_3_dplace.odb
	python3 scripts/check_floorplan.py carrier $(CARRIER)/3_3_dplace.def $(CARRIER)/scan_chains.tsv

# The floorplan check must fail on a layout whose SRAMs face the wrong way,
# on a spare cell left loose and on chains ten flops apart.
carrier-check-selftest: $(CARRIER)/3_2_stitch.odb
	mkdir -p $(CARRIER)/selftest
	sed 's/\(fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' $(CARRIER)/3_2_stitch.def \
	  > $(CARRIER)/selftest/turned.def
	! python3 scripts/check_floorplan.py carrier $(CARRIER)/selftest/turned.def $(CARRIER)/scan_chains.tsv \
	  --floorplan $(CARRIER)/2_4_scan.def \
	  > $(CARRIER)/selftest/check_floorplan.txt
	grep "FAIL.*orientation" $(CARRIER)/selftest/check_floorplan.txt
	sed 's/\(- spare_00_inv_0 [A-Za-z0-9_]* + \)FIXED/\1PLACED/' $(CARRIER)/3_2_stitch.def \
	  > $(CARRIER)/selftest/loose_spare.def
	! python3 scripts/check_floorplan.py carrier $(CARRIER)/selftest/loose_spare.def $(CARRIER)/scan_chains.tsv \
	  --floorplan $(CARRIER)/2_4_scan.def \
	  > $(CARRIER)/selftest/check_floorplan_spare.txt
	grep "FAIL.*spare cells fixed" $(CARRIER)/selftest/check_floorplan_spare.txt
	awk -F'\t' -v OFS='\t' '$$1 == "0" && moved < 10 { $$1 = "1"; moved++ } 1' $(CARRIER)/scan_chains.tsv \
	  > $(CARRIER)/selftest/unbalanced_chains.tsv
	! python3 scripts/check_floorplan.py carrier $(CARRIER)/3_2_stitch.def $(CARRIER)/selftest/unbalanced_chains.tsv \
	  --floorplan $(CARRIER)/2_4_scan.def \
	  > $(CARRIER)/selftest/check_chains.txt
	grep "FAIL  chains balanced" $(CARRIER)/selftest/check_chains.txt

# The CI checks must fail on functional constraints without the soft
# symbols' output delays.
carrier-ci-selftest: $(CARRIER)/3_2_stitch.odb
	mkdir -p $(CARRIER)/selftest
	grep -v soft_valid $(CARRIER_FUNC_SDC) > $(CARRIER)/selftest/mceq_carrier_func.sdc
	cp constraints/mceq_carrier_common.sdc $(CARRIER)/selftest/
	! LEVEL=carrier STAGE_DIR=$(CARRIER) STAGE=3_2_stitch MODE=func \
	  SDC=$(CARRIER)/selftest/mceq_carrier_func.sdc REPORT=$(CARRIER)/selftest/ci_checks.txt \
	  $(PNR) flow/common/ci_checks.tcl > $(CARRIER)/selftest/ci_checks.log 2>&1
	grep -c "unconstrained endpoint soft_data" $(CARRIER)/selftest/ci_checks.txt

# mceq_top, whose flow lives in flow/top/

ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
else
top-synth top-place:
	@echo "$@: the top level's flow is not written yet" >&2; exit 1
endif

# the whole sign-off of both levels and the project's own scripts
include scripts/signoff.mk

# the hand-off to chip integration, after the sign-off
include flow/handoff.mk

# metal-only ECOs on the routed levels
include flow/eco.mk

# release 2.1: the product wrap fix on release 2.0's levels, and its proofs
include flow/release.mk
include flow/corner_equivalence.mk

# the footprint of both levels against release 1.1
include flow/footprint.mk

# speed grade 2's LMS engine against release 1.2's, in lockstep
include flow/lms_lockstep.mk

# speed grade 2's vectors against the 1.0 GHz grade's
include flow/grade_cases.mk

# speed grade 2's decision feedback proved equal to the 1.0 GHz unit's
include flow/unit_equivalence.mk
include flow/bridge_reset.mk
include flow/unit_tests.mk
include flow/outline_w.mk

clean:
	rm -rf $(CARRIER)
