# Sign-off of the whole block: every level from a clean checkout to GDS, the
# sign-off command on each level, then the project's own scripts. Included
# from the Makefile, which gives BUILD and the tool variables of tools.mk.

# Each grade has its own reports and script outputs; make signoff runs both.
SCRIPTS_OUT := $(BUILD)/scripts$(GRADE_SUFFIX)
REPORTS := $(BUILD)/reports$(GRADE_SUFFIX)
SIGNOFF_SUMMARY := $(REPORTS)/signoff_summary.txt
SELFTEST := $(SCRIPTS_OUT)/selftest

PARTITION_DIR := $(CARRIER)
TOP_DIR := $(TOP)
PARTITION_ABSTRACT := $(PARTITION_DIR)/views/mceq_carrier.lef
PARTITION_SLOW_VIEW := $(PARTITION_DIR)/views/mceq_carrier_slow.lib
# the workload's run in the top's sign-off, whose name carries its plusargs
WORKLOAD_LOG ?= $(firstword $(wildcard $(BUILD)/signoff/$(TOP_NAME)/bench/run.test=workload*.log) \
  $(BUILD)/signoff/$(TOP_NAME)/bench/run.test=workload.log)
CELL_MODELS := $(SCRIPTS_OUT)/cells.v
TOP_REGS_RTL := $(filter %/mceq_top_regs.sv,$(TOP_RTL))

# Each level as the flat scripts read it: the netlist and the parasitics
# extracted from its final database.
FLAT := $(SCRIPTS_OUT)/flat
FLAT_INPUTS = PARTITION_NETLIST=$(FLAT)/mceq_carrier.v TOP_NETLIST=$(FLAT)/mceq_top.v \
  PARTITION_SPEF=$(FLAT)/mceq_carrier.spef TOP_SPEF=$(FLAT)/mceq_top.spef

# With RUN set (make signoff RUN=r08), the insertion table and the flat
# timing excerpt are written into runs/ under that run's name.
RUN ?=
# A copy outside a git work tree, such as the release's sources, gets its
# commit from the caller's RUN_COMMIT, and git is not asked there.
RUN_COMMIT := $(if $(shell git rev-parse --is-inside-work-tree 2>/dev/null),$(shell git rev-parse --short HEAD)$(shell \
  git diff --quiet HEAD -- . ':!runs' || echo ' with uncommitted changes'),no commit (not in a git work tree))
RUN_NOTE = make signoff$(if $(RUN), (run $(RUN)),) on commit $(RUN_COMMIT)
RUN_RECORDS = $(if $(RUN),runs/$(RUN)_$(if $(GRADE),$(GRADE)_),$(REPORTS)/)
INSERTION_TABLE ?= $(RUN_RECORDS)insertion_table.rst
FLAT_TIMING_EXCERPT ?= $(RUN_RECORDS)flat_timing.rst
SPARE_TABLE = $(RUN_RECORDS)spare_clusters_$(1).rst

# targets that build both levels to GDS, with the partition's views for the top
SIGNOFF_BUILD ?= carrier-final carrier-gds carrier-views top-route top-gds top-views

comma := ,

# The footprint is compared with release 1.1's, which only the 1.0 GHz grade
# keeps, and outline W's with its own frozen outline and pins; speed grade 2
# compares its power with the 1.0 GHz grade's instead.
POWER_COMPARED := $(filter sg2,$(GRADE))
SIGNOFF_SCRIPTS := utilization spares revision-ties cell-mix latency scan-shift-carrier scan-shift-top reset-xcheck-rtl \
  reset-xcheck-netlist flat-timing clock-table idle-power power-breakdown $(if $(POWER_COMPARED),power-compare,footprint) \
  equivalence-final bench-checks

.PHONY: signoff signoff-2.0 signoff-grade signoff-judge signoff-levels signoff-scripts scripts-selftest signoff-summary-selftest $(addprefix script-,$(SIGNOFF_SCRIPTS)) \
  signoff-simulator signoff-always

signoff-always:

# Runs one step into $(REPORTS)/NAME.log and notes PASS or FAIL in NAME.result,
# which it prints: $(call signoff_step,NAME,COMMAND). The command is not
# echoed, so that the output names a failure only where one happened;
# make -n shows it.
define signoff_step
mkdir -p $(REPORTS)
@if ( $(2) ) > $(REPORTS)/$(1).log 2>&1; then \
  echo "PASS  $(1)" > $(REPORTS)/$(1).result; \
else \
  echo "FAIL  $(1): exit $$?, see $(REPORTS)/$(1).log" > $(REPORTS)/$(1).result; \
fi; \
cat $(REPORTS)/$(1).result
endef

# sub-makes read the same top makefile as this one
SIGNOFF_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

SIGNOFF_STEPS := signoff-$(CARRIER_NAME) signoff-$(TOP_NAME) utilization spares_carrier spares_top revision_ties cell_mix \
  latency scan_shift_carrier scan_shift_top reset_xcheck_rtl reset_xcheck_netlist flat_timing_func_ss flat_timing_func_ff \
  flat_timing_shift_ss flat_timing_shift_ff flat_timing_excerpt clock_table_ss clock_table_ff idle_power \
  power_breakdown $(if $(POWER_COMPARED),power_compare,footprint_carrier footprint_top $(if $(filter w,$(GRADE)),slot)) \
  equivalence_final bench_checks

# Both grades of release 2.1 (flow/release.mk), the 1.0 GHz grade first;
# each is built and judged whole even where the other fails.
signoff:
	status=0; \
	$(SIGNOFF_MAKE) GRADE= release-signoff-grade || status=1; \
	$(SIGNOFF_MAKE) GRADE=sg2 release-signoff-grade || status=1; \
	$(SIGNOFF_MAKE) release-unit-checks || status=1; \
	exit $$status

# release 2.0's levels, as they were signed off
signoff-2.0:
	status=0; \
	$(SIGNOFF_MAKE) GRADE= signoff-grade || status=1; \
	$(SIGNOFF_MAKE) GRADE=sg2 signoff-grade || status=1; \
	exit $$status

signoff-grade:
	rm -rf $(REPORTS)
	mkdir -p $(REPORTS)
	@echo "signoff: building the levels: $(SIGNOFF_BUILD), log in $(REPORTS)/build.log"
	@$(SIGNOFF_MAKE) $(SIGNOFF_BUILD) > $(REPORTS)/build.log 2>&1 \
	  || { tail -20 $(REPORTS)/build.log; echo "signoff: building the levels failed: $(SIGNOFF_BUILD)" >&2; exit 1; }
	$(SIGNOFF_MAKE) signoff-judge

# the sign-off of both built levels and the scripts, with the summary; it
# passes with 0 failed, where a step that fails only as a listed miss of
# signoff/pending counts as that miss, not as a failure
signoff-judge:
	mkdir -p $(REPORTS)
	-$(SIGNOFF_MAKE) -k signoff-levels
	-$(SIGNOFF_MAKE) -k signoff-scripts
	python3 scripts/signoff_summary.py --grade '$(GRADE)' $(REPORTS) $(SIGNOFF_STEPS) > $(SIGNOFF_SUMMARY)
	cat $(SIGNOFF_SUMMARY)
	@tail -n 1 $(SIGNOFF_SUMMARY) | grep -q ' 0 failed$$'

# A level passes only with the verdict PASS: OPEN leaves pending misses.
# The top's run reads the partition's, so the partition goes first.
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv from a run that moved the
# figures, and SIGNOFF_OPTIONS=--release runs each level against the release
# bars.
SIGNOFF_OPTIONS ?=
signoff_verdict = signoff run signoff/$(1).toml $(SIGNOFF_OPTIONS); \
  python3 -c 'import json, sys; sys.exit(json.load(open("$(BUILD)/signoff/$(1)/report.json"))["verdict"] != "PASS")'

signoff-levels:
	$(call signoff_step,signoff-$(CARRIER_NAME),$(call signoff_verdict,$(CARRIER_NAME)))
	$(call signoff_step,signoff-$(TOP_NAME),$(call signoff_verdict,$(TOP_NAME)))

signoff-scripts: $(addprefix script-,$(SIGNOFF_SCRIPTS))

# The simulator's command templates come from tools.mk.
signoff-simulator:
	@test -n '$(SIM_BENCH)' -a -n '$(SIM_ACTIVITY)' -a -n '$(SIM_UNTIL)' \
	  || { echo "tools/tools.mk defines no SIM_BENCH, SIM_ACTIVITY or SIM_UNTIL" >&2; exit 1; }

$(CELL_MODELS): scripts/cell_models.py flow/common/kit.tcl
	mkdir -p $(SCRIPTS_OUT)
	python3 scripts/cell_models.py $@

# Netlist and extracted parasitics of each level, taken afresh on every call.
# They do not name the final databases as prerequisites, so that a script
# never sets off the flow: make signoff builds the levels first.
$(FLAT)/mceq_carrier.spef $(FLAT)/mceq_carrier.v &: signoff-always scripts/level_parasitics.tcl
	mkdir -p $(FLAT)
	LEVEL=carrier STAGE_DIR=$(PARTITION_DIR) STAGE=final SPEF=$(FLAT)/mceq_carrier.spef \
	  NETLIST=$(FLAT)/mceq_carrier.v $(PNR) scripts/level_parasitics.tcl > $(FLAT)/mceq_carrier.log 2>&1 \
	  || { tail -5 $(FLAT)/mceq_carrier.log; exit 1; }

$(FLAT)/mceq_top.spef $(FLAT)/mceq_top.v &: signoff-always scripts/level_parasitics.tcl
	mkdir -p $(FLAT)
	LEVEL=top STAGE_DIR=$(TOP_DIR) STAGE=final SPEF=$(FLAT)/mceq_top.spef NETLIST=$(FLAT)/mceq_top.v \
	  PARTITION_LEF=$(PARTITION_ABSTRACT) PARTITION_LIB=$(PARTITION_SLOW_VIEW) \
	  $(PNR) scripts/level_parasitics.tcl > $(FLAT)/mceq_top.log 2>&1 \
	  || { tail -5 $(FLAT)/mceq_top.log; exit 1; }

FLAT_FILES := $(FLAT)/mceq_carrier.spef $(FLAT)/mceq_carrier.v $(FLAT)/mceq_top.spef $(FLAT)/mceq_top.v

# the scripts, each into build/reports

script-utilization:
	$(call signoff_step,utilization,python3 scripts/utilization.py --floorplan $(CARRIER)/2_4_scan.def \
	  --placed $(CARRIER)/3_3_dplace.def --partition $(CARRIER)/final.def --top $(TOP)/final.def \
	  --abstract $(PARTITION_ABSTRACT))

# The spare clusters where the floorplan fixed them, as a table for the
# integration notes
spare_table_step = $(call signoff_step,spares_$(1),python3 scripts/spare_table.py $(2)/final.def \
  flow/$(1)/spare_sites.tsv --floorplan $(2)/2_1_floorplan.def --source '$(RUN_NOTE)' \
  --out $(call SPARE_TABLE,$(1)))

script-spares:
	$(call spare_table_step,carrier,$(CARRIER))
	$(call spare_table_step,top,$(TOP))

script-revision-ties:
	$(call signoff_step,revision_ties,python3 scripts/revision_ties.py $(TOP_DIR)/final.v --rtl $(TOP_REGS_RTL))

script-cell-mix:
	$(call signoff_step,cell_mix,python3 scripts/cell_mix.py --partition $(CARRIER)/final.def --top $(TOP)/final.def)

script-latency:
	$(call signoff_step,latency,python3 scripts/latency.py --log '$(WORKLOAD_LOG)' \
	  --cases $(CASES)/workload)

SCAN_SHIFT_FILES = --partition-netlist $(CARRIER)/final.v --top-netlist $(TOP)/final.v --models $(CELL_MODELS) \
  --partition-chains $(CARRIER)/scan_chains.tsv --top-chains $(TOP)/scan_chains.tsv

script-scan-shift-carrier: $(CELL_MODELS) signoff-simulator
	$(call signoff_step,scan_shift_carrier,python3 scripts/scan_shift.py carrier --simulator '$(SIM_BENCH)' \
	  $(SCAN_SHIFT_FILES) --out $(SCRIPTS_OUT)/scan_shift)

script-scan-shift-top: $(CELL_MODELS) signoff-simulator
	$(call signoff_step,scan_shift_top,python3 scripts/scan_shift.py top --simulator '$(SIM_BENCH)' \
	  $(SCAN_SHIFT_FILES) --out $(SCRIPTS_OUT)/scan_shift)

script-reset-xcheck-rtl: signoff-simulator
	$(call signoff_step,reset_xcheck_rtl,python3 scripts/reset_xcheck.py rtl --simulator '$(SIM_BENCH)' \
	  --design $(TOP_DESIGN) --out $(SCRIPTS_OUT)/reset_xcheck)

script-reset-xcheck-netlist: $(CELL_MODELS) signoff-simulator
	$(call signoff_step,reset_xcheck_netlist,python3 scripts/reset_xcheck.py netlist --simulator '$(SIM_BENCH)' \
	  --design $(TOP_DESIGN) --partition-netlist $(CARRIER)/final.v --top-netlist $(TOP)/final.v --models $(CELL_MODELS) --out $(SCRIPTS_OUT)/reset_xcheck)

# Setup at the slow corner, hold at the slow and the fast one, in both modes,
# then the excerpt of the five worst paths of each for the hand-off.
flat_timing_step = $(call signoff_step,flat_timing_$(1)_$(2),MODE=$(1) CORNER=$(3) \
  REPORT=$(REPORTS)/flat_timing_$(1)_$(2).txt EXCERPT=$(REPORTS)/flat_timing_$(1)_$(2).tsv \
  $(FLAT_INPUTS) $(PNR) scripts/flat_timing.tcl)

script-flat-timing: $(FLAT_FILES)
	$(call flat_timing_step,func,ss,SS)
	$(call flat_timing_step,func,ff,FF)
	$(call flat_timing_step,shift,ss,SS)
	$(call flat_timing_step,shift,ff,FF)
	$(call signoff_step,flat_timing_excerpt,python3 scripts/flat_timing_excerpt.py $(REPORTS) \
	  $(FLAT_TIMING_EXCERPT) --note '$(RUN_NOTE)')

script-clock-table: $(FLAT_FILES)
	$(call signoff_step,clock_table_ss,CORNER=SS REPORT=$(REPORTS)/clock_table_ss.txt \
	  TABLE=$(INSERTION_TABLE) RUN_NOTE='$(RUN_NOTE)' $(FLAT_INPUTS) $(PNR) scripts/clock_table.tcl)
	$(call signoff_step,clock_table_ff,CORNER=FF REPORT=$(REPORTS)/clock_table_ff.txt \
	  $(FLAT_INPUTS) $(PNR) scripts/clock_table.tcl)

# The routed partition proved equal to the RTL at its outputs and SRAM pins.
# The sign-off's own check against the RTL leaves the butterfly's product
# registers to random cycles.
script-bench-checks:
	$(call signoff_step,bench_checks,$(SIGNOFF_MAKE) bench-checks)

script-equivalence-final:
	$(call signoff_step,equivalence_final,$(SIGNOFF_MAKE) carrier-equivalence-final)

script-idle-power: $(CELL_MODELS) $(FLAT_FILES) signoff-simulator
	$(call signoff_step,idle_power,python3 scripts/idle_power.py --simulator '$(SIM_BENCH)' \
	  --activity '$(SIM_ACTIVITY)' --until '$(SIM_UNTIL)' --pnr '$(PNR)' --models $(CELL_MODELS) \
	  --cases $(CASES)/workload --bench-cases $(CASES) --period-ns $(WORKLOAD_PERIOD_NS) \
	  --partition-netlist $(FLAT)/mceq_carrier.v --top-netlist $(FLAT)/mceq_top.v \
	  --partition-spef $(FLAT)/mceq_carrier.spef --top-spef $(FLAT)/mceq_top.spef --out $(SCRIPTS_OUT)/idle_power)

# Where the standard-cell power goes, by group and unit, on the idle-power
# step's activity, against release 1.2's full-load target. Speed grade 2
# has no power target of its own: its breakdown stands beside 1.2's.
POWER_TARGET_MW ?= $(if $(GRADE),,104.4)

script-power-breakdown: $(FLAT_FILES) script-idle-power
	$(call signoff_step,power_breakdown,python3 scripts/power_breakdown.py --pnr '$(PNR)' \
	  --activity $(SCRIPTS_OUT)/idle_power $(if $(POWER_TARGET_MW),--target-mw $(POWER_TARGET_MW)) \
	  --partition-netlist $(FLAT)/mceq_carrier.v --top-netlist $(FLAT)/mceq_top.v \
	  --partition-spef $(FLAT)/mceq_carrier.spef --top-spef $(FLAT)/mceq_top.spef \
	  --out $(SCRIPTS_OUT)/power_breakdown)

# A speed grade's full-load power against the 1.0 GHz grade's scaled to the
# grade's clock, by class, unit and cause. The 1.0 GHz side comes from that
# grade's own sign-off steps, which make signoff runs first.
BASE_SCRIPTS_OUT := $(BUILD)/scripts
POWER_COMPARE_INPUTS = --grade $(GRADE) --base-flat $(BASE_SCRIPTS_OUT)/flat \
  --base-activity $(BASE_SCRIPTS_OUT)/idle_power --base-breakdown $(BASE_SCRIPTS_OUT)/power_breakdown \
  --grade-flat $(FLAT) --grade-activity $(SCRIPTS_OUT)/idle_power

ifneq ($(POWER_COMPARED),)
.PHONY: power-compare
power-compare: script-power-compare

script-power-compare: script-power-breakdown
	$(call signoff_step,power_compare,python3 scripts/power_compare.py --pnr '$(PNR)' $(POWER_COMPARE_INPUTS) \
	  --grade-breakdown $(SCRIPTS_OUT)/power_breakdown --note '$(RUN_NOTE)' --out $(SCRIPTS_OUT)/power_compare)
endif

# outlines, pins, clock entry, grid and spares of both levels against 1.1,
# or outline W's against its freeze, and W's die in its slot
script-footprint:
	$(call signoff_step,footprint_carrier,$(call footprint_compare,mceq_carrier))
	$(call signoff_step,footprint_top,$(call footprint_compare,mceq_top))
	$(if $(filter w,$(GRADE)),$(call signoff_step,slot,python3 scripts/check_slot.py $(TOP_DIR)/final.def $(PARTITION_ABSTRACT)))

# The summary's listed misses, read from pending lists in signoff/pending's
# form: the listed case must count as a listed miss and each case with a
# planted fault as a failure.
signoff-summary-selftest:
	python3 scripts/signoff_summary_selftest.py $(BUILD)/signoff_summary_selftest

# Each script must fail on a copy of a real input with one fault planted.
# A step passes here when its script fails with the expected FAIL line.
define selftest_step
mkdir -p $(SELFTEST)
if ( $(2) ) > $(SELFTEST)/$(1).log 2>&1; then \
  echo "FAIL  $(1): the script passed a bad input" | tee -a $(SELFTEST)/results.txt; \
elif grep -q '$(3)' $(SELFTEST)/$(1).log; then \
  echo "PASS  $(1): failed as it should: $$(grep -m1 '$(3)' $(SELFTEST)/$(1).log)" | tee -a $(SELFTEST)/results.txt; \
else \
  echo "FAIL  $(1): failed without the line '$(3)'" | tee -a $(SELFTEST)/results.txt; \
fi
endef

# A grade's breakdown with one register's internal power doubled, as a
# breakdown of an older layout would differ from the session's.
POWER_COMPARE_FAULT := $(SELFTEST)/power_compare/breakdown
define power_compare_selftest
rm -rf $(SELFTEST)/power_compare
mkdir -p $(POWER_COMPARE_FAULT)
cp $(addprefix $(SCRIPTS_OUT)/power_breakdown/,units.tsv full_cells.tsv.clock_pins full_power.json idle_power.json) \
  $(POWER_COMPARE_FAULT)
awk -F'\t' -v OFS='\t' '!planted && $$4 == "1" && $$5 > 1e-6 { $$5 = 2 * $$5; planted = 1 } 1' \
  $(SCRIPTS_OUT)/power_breakdown/full_cells.tsv > $(POWER_COMPARE_FAULT)/full_cells.tsv
$(call selftest_step,power_compare,python3 scripts/power_compare.py --pnr '$(PNR)' $(POWER_COMPARE_INPUTS) \
  --grade-breakdown $(POWER_COMPARE_FAULT) --out $(SELFTEST)/power_compare,^FAIL  grade $(GRADE): breakdown and threshold session agree)
endef

# The footprint comparison belongs to the 1.0 GHz grade and outline W.
define footprint_selftest
python3 scripts/plant_faults.py footprint $(SELFTEST)/footprint --top-def $(TOP_DIR)/final.def
$(call selftest_step,footprint,$(call footprint_compare,mceq_top,$(SELFTEST)/footprint/top.def),^FAIL  pins: 1 difference$(comma) first pin core_clk)
endef

scripts-selftest: $(CELL_MODELS) $(FLAT_FILES) signoff-simulator
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	python3 scripts/plant_faults.py utilization $(SELFTEST)/utilization
	$(call selftest_step,utilization,python3 scripts/utilization.py --top $(SELFTEST)/utilization/top.def,^FAIL  spine width)
	python3 scripts/plant_faults.py outline $(SELFTEST)/outline
	$(call selftest_step,outline,python3 scripts/utilization.py --floorplan $(SELFTEST)/outline/floorplan.def,^FAIL  partition utilization)
	python3 scripts/plant_faults.py spares $(SELFTEST)/spares
	$(call selftest_step,spares,python3 scripts/spare_table.py $(SELFTEST)/spares/top.def flow/top/spare_sites.tsv \
	  --floorplan $(TOP_DIR)/2_1_floorplan.def --source selftest,^FAIL  spare cells in place)
	python3 scripts/plant_faults.py revision $(SELFTEST)/revision
	$(call selftest_step,revision,python3 scripts/revision_ties.py $(SELFTEST)/revision/top.v,^FAIL  metal revision bit 3)
	python3 scripts/plant_faults.py cell_mix $(SELFTEST)/cell_mix
	$(call selftest_step,cell_mix,python3 scripts/cell_mix.py --partition $(SELFTEST)/cell_mix/partition.def,^FAIL  SLVT share$(comma) partition)
	python3 scripts/plant_faults.py latency $(SELFTEST)/latency
	$(call selftest_step,latency,python3 scripts/latency.py --log '$(WORKLOAD_LOG)' --cases $(SELFTEST)/latency/workload,^FAIL  every block leaves after the planned latency)
	python3 scripts/plant_faults.py scan_shift $(SELFTEST)/scan_shift
	$(call selftest_step,scan_shift,python3 scripts/scan_shift.py carrier --simulator '$(SIM_BENCH)' \
	  --partition-netlist $(SELFTEST)/scan_shift/partition.v --out $(SELFTEST)/scan_shift,^FAIL  chain 2)
	python3 scripts/plant_faults.py scan_order $(SELFTEST)/scan_order
	$(call selftest_step,scan_order,python3 scripts/scan_shift.py carrier --simulator '$(SIM_BENCH)' \
	  --partition-chains $(SELFTEST)/scan_order/scan_chains.tsv --out $(SELFTEST)/scan_order,^FAIL  every partition scan flop on a chain)
	python3 scripts/plant_faults.py reset_xcheck $(SELFTEST)/reset_xcheck
	$(call selftest_step,reset_xcheck,python3 scripts/reset_xcheck.py rtl --simulator '$(SIM_BENCH)' \
	  --rtl $(SELFTEST)/reset_xcheck/rtl --out $(SELFTEST)/reset_xcheck,^FAIL  ring_out_sop known after reset)
	python3 scripts/plant_faults.py flat_timing $(SELFTEST)/flat_timing
	$(call selftest_step,flat_timing,MODE=func CORNER=SS REPORT=$(SELFTEST)/flat_timing.txt \
	  CONSTRAINTS=$(SELFTEST)/flat_timing/constraints $(FLAT_INPUTS) $(PNR) scripts/flat_timing.tcl,^FAIL  flat timing func SS setup)
	python3 scripts/plant_faults.py clock_table $(SELFTEST)/clock_table --partition-netlist $(FLAT)/mceq_carrier.v
	$(call selftest_step,clock_table,CORNER=SS REPORT=$(SELFTEST)/clock_table.txt $(FLAT_INPUTS) \
	  PARTITION_NETLIST=$(SELFTEST)/clock_table/partition.v $(PNR) scripts/clock_table.tcl,^FAIL  clock skew)
	python3 scripts/plant_faults.py idle_power $(SELFTEST)/idle_power
	$(call selftest_step,idle_power,python3 scripts/idle_power.py --simulator '$(SIM_BENCH)' \
	  --activity '$(SIM_ACTIVITY)' --until '$(SIM_UNTIL)' --pnr '$(PNR)' --cases $(SELFTEST)/idle_power/workload \
	  --partition-netlist $(FLAT)/mceq_carrier.v --top-netlist $(FLAT)/mceq_top.v \
	  --partition-spef $(FLAT)/mceq_carrier.spef --top-spef $(FLAT)/mceq_top.spef --out $(SELFTEST)/idle_power,^FAIL  idle power)
	python3 scripts/plant_faults.py power_breakdown $(SELFTEST)/power_breakdown --partition-netlist $(FLAT)/mceq_carrier.v
	$(call selftest_step,power_breakdown,python3 scripts/power_breakdown.py --pnr '$(PNR)' \
	  --activity $(SCRIPTS_OUT)/idle_power --partition-netlist $(SELFTEST)/power_breakdown/partition.v \
	  --top-netlist $(FLAT)/mceq_top.v --partition-spef $(FLAT)/mceq_carrier.spef --top-spef $(FLAT)/mceq_top.spef \
	  --out $(SELFTEST)/power_breakdown,^FAIL  every named instance in a known unit)
	$(if $(POWER_COMPARED),$(call power_compare_selftest))
	$(if $(POWER_COMPARED),,$(call footprint_selftest))
	! grep -q '^FAIL' $(SELFTEST)/results.txt
