# mceq_top from RTL to GDS. Included from the Makefile, which gives BUILD,
# SYNTH, PNR, FLOW_COMMON and the layout macro.

TOP_NAME := mceq_top$(GRADE_SUFFIX)
TOP := $(BUILD)/$(TOP_NAME)
TOP_RTL := $(call grade_rtl,rtl/mceq_clock_gate.sv rtl/mceq_sync.sv rtl/mceq_reset_sync.sv \
  rtl/mceq_in_station.sv rtl/mceq_out_station.sv rtl/mceq_exchange.sv \
  rtl/mceq_monitor.sv rtl/mceq_carrier_ctrl.sv rtl/mceq_revision_bit.sv rtl/mceq_top_regs.sv \
  rtl/mceq_cfg_bridge.sv rtl/mceq_ring_node.sv rtl/mceq_top.sv)
TOP_FUNC_SDC := constraints/$(TOP_NAME)_func.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/$(TOP_NAME)_shift.sdc \
  $(or $(wildcard constraints/$(TOP_NAME)_common.sdc),constraints/mceq_top_common.sdc)
TOP_FLOW := $(FLOW_COMMON) flow/top/settings.tcl $(if $(GRADE),flow/top/settings_$(GRADE).tcl) flow/top/partition.tcl $(TOP_SDC)

# The partition's abstract and slow-corner view, as its own flow writes them.
# Every top step, synthesis included, reads them from here.
PARTITION_LEF := $(CARRIER_VIEWS)/mceq_carrier.lef
PARTITION_LIB := $(CARRIER_VIEWS)/mceq_carrier_slow.lib
PARTITION_FAST_LIB := $(CARRIER_VIEWS)/mceq_carrier_fast.lib
$(TOP)/%: export PARTITION_LEF := $(PARTITION_LEF)
$(TOP)/%: export PARTITION_LIB := $(PARTITION_LIB)
$(TOP)/%: export PARTITION_FAST_LIB := $(PARTITION_FAST_LIB)
$(TOP)/%: export MACRO_LIBERTY := $(PARTITION_LIB)

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-gds top-picture

top: top-gds top-picture
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_4_scan.odb
top-place: $(TOP)/3_3_dplace.odb
top-cts: $(TOP)/4_1_cts.odb
top-route: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-picture: $(TOP)/3_3_dplace.png $(TOP)/final.png

$(TOP)/1_synth.v: $(TOP_RTL) $(TOP_SDC) $(PARTITION_LIB) tools/synth.tcl flow/common/kit.tcl
	mkdir -p $(TOP)/reports
	rm -rf $(TOP)/1_synth_stages
	$(SYNTH) mceq_top $(TOP) $(TOP_FUNC_SDC) $(TOP_RTL) \
	  > $(TOP)/1_synth.log 2>&1 || { tail -30 $(TOP)/1_synth.log; exit 1; }

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(PARTITION_LEF) flow/top/floorplan.tcl flow/common/spares.tcl \
  flow/top/spare_sites.tsv $(TOP_FLOW)
	$(call layout,$(TOP),top,floorplan,2_1_floorplan)

$(TOP)/pin_placement.tcl: $(TOP)/2_1_floorplan.odb flow/top/pins.py flow/common/layout_files.py
	python3 flow/top/pins.py flow/top/settings.tcl $(TOP)/1_synth.v $(TOP)/2_1_floorplan.def > $@

$(TOP)/2_2_pins.odb: $(TOP)/pin_placement.tcl flow/top/pins.tcl
	$(call layout,$(TOP),top,pins,2_2_pins)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_pins.odb flow/top/pdn.tcl
	$(call layout,$(TOP),top,pdn,2_3_pdn)

$(TOP)/2_4_scan.odb: $(TOP)/2_3_pdn.odb flow/top/scan_swap.tcl flow/top/regions.tcl flow/common/regions.tcl \
  flow/common/scan.tcl
	$(call layout,$(TOP),top,scan_swap,2_4_scan)

$(TOP)/3_1_gplace.odb: $(TOP)/2_4_scan.odb flow/top/gplace.tcl flow/common/spares.tcl
	$(call layout,$(TOP),top,gplace,3_1_gplace)

$(TOP)/3_2_stitch.odb: $(TOP)/3_1_gplace.odb flow/top/stitch.tcl flow/common/scan.tcl
	$(call layout,$(TOP),top,stitch,3_2_stitch)

$(TOP)/3_3_dplace.odb: $(TOP)/3_2_stitch.odb flow/top/dplace.tcl flow/common/timing_report.tcl flow/common/spares.tcl
	$(call layout,$(TOP),top,dplace,3_3_dplace)

# From the clock tree on, each step times the slow and the fast corner.
TOP_CORNERS := flow/top/corners.tcl flow/top/corner_timing.tcl flow/top/clock_report.tcl \
  flow/top/hold_report.tcl flow/top/settings.tcl $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB)

$(TOP)/4_1_cts.odb: $(TOP)/3_3_dplace.odb flow/top/cts.tcl flow/top/tree_balance.tcl flow/common/early_branch.tcl flow/common/vt_limit.tcl $(TOP_CORNERS) $(TOP_SDC)
	$(call layout,$(TOP),top,cts,4_1_cts)

$(TOP)/5_1_grt.odb: $(TOP)/4_1_cts.odb flow/top/grt.tcl $(TOP_CORNERS) $(TOP_SDC)
	$(call layout,$(TOP),top,grt,5_1_grt)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/5_1_grt.odb flow/top/drt.tcl $(TOP_CORNERS) $(TOP_SDC)
	$(call layout,$(TOP),top,drt,5_2_route)

# The GDS is streamed by KLayout from the final DEF, with the partition's
# own routed GDS in place of its abstract.
# $(call top_gds,FOLDER[,PARTITION LEF,PARTITION GDS]) streams FOLDER/final.def to
# FOLDER/final.gds, with the partition as its own flow builds it unless given
define top_gds
$(KLAYOUT_PYTHON) flow/common/gds.py $(1)/final.def $(1)/final.gds --tech $(KIT)/KLayout/asap7.lyt \
  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
    asap7sc7p5t_28_SL_1x_220121a,--lef $(KIT)/lef/$(lef).lef) --lef $(or $(2),$(PARTITION_LEF)) \
  $(foreach vt,L R SL,--cells $(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --cells $(or $(3),$(CARRIER)/final.gds) > $(1)/final_gds.log 2>&1 || { tail -5 $(1)/final_gds.log; exit 1; }
endef

$(TOP)/final.gds: $(TOP)/final.def $(CARRIER)/final.gds $(PARTITION_LEF) flow/common/gds.py
	$(call top_gds,$(TOP))

# Outline W's floorplan against its slot: the die inside it and every
# partition pin on the top's tracks. The self-test must see the check fail
# on a partition 0.012 um off its tracks and on a die over 240 um tall.
TOP_SLOT_OUT := $(TOP)/check_slot
.PHONY: top-check-slot top-check-slot-selftest
top-check-slot: $(TOP)/2_1_floorplan.odb scripts/check_slot.py
	mkdir -p $(TOP_SLOT_OUT)
	python3 scripts/check_slot.py $(TOP)/2_1_floorplan.def $(PARTITION_LEF) | tee $(TOP_SLOT_OUT)/check.txt

top-check-slot-selftest: $(TOP)/2_1_floorplan.odb scripts/check_slot.py
	mkdir -p $(TOP_SLOT_OUT)
	awk '$$2 == "u_carrier0" && $$5 == "FIXED" { $$8 += 12 } 1' $(TOP)/2_1_floorplan.def > $(TOP_SLOT_OUT)/off_track.def
	! python3 scripts/check_slot.py $(TOP_SLOT_OUT)/off_track.def $(PARTITION_LEF) > $(TOP_SLOT_OUT)/off_track.txt
	grep '^FAIL  u_carrier0 pins on the top.s tracks' $(TOP_SLOT_OUT)/off_track.txt
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) [0-9]+ \)/DIEAREA ( 0 0 ) ( \1 240048 )/' $(TOP)/2_1_floorplan.def \
	  > $(TOP_SLOT_OUT)/tall.def
	! python3 scripts/check_slot.py $(TOP_SLOT_OUT)/tall.def $(PARTITION_LEF) > $(TOP_SLOT_OUT)/tall.txt
	grep '^FAIL  die height within the slot' $(TOP_SLOT_OUT)/tall.txt

# The top's side of the adjacent-instance crossings on a stage
# (CROSSING_STAGE, the placed one unless given), against what the
# partition's exchange budgets leave it beyond the block's 550 ps.
CROSSING_STAGE ?= 3_3_dplace
CROSSING_BUDGETS = $(shell sed -nE 's/.*-max ([0-9]+) \[get_ports \{(nlo_valid|dec_valid) .*/\1/p' $(CARRIER_FUNC_SDC))
.PHONY: top-crossings top-crossings-selftest
top-crossings: $(TOP)/$(CROSSING_STAGE).odb scripts/crossing_sides.tcl scripts/crossing_sides.py
	LEVEL=top STAGE_DIR=$(TOP) STAGE=$(CROSSING_STAGE) OUT=$(TOP)/crossings_$(CROSSING_STAGE) \
	  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) $(PNR) scripts/crossing_sides.tcl \
	  > $(TOP)/crossings_$(CROSSING_STAGE).log 2>&1 || { tail -20 $(TOP)/crossings_$(CROSSING_STAGE).log; exit 1; }
	test "$(words $(CROSSING_BUDGETS))" = 2
	python3 scripts/crossing_sides.py $(TOP)/crossings_$(CROSSING_STAGE) --input-budget-ps $(word 1,$(CROSSING_BUDGETS)) \
	  --output-budget-ps $(word 2,$(CROSSING_BUDGETS)) | tee $(TOP)/crossings_$(CROSSING_STAGE)/summary.txt

# The check must fail where the budgets are the 1.0 GHz grade's 700 ps, which
# leave the top 150 ps outward, less than the placed crossings take.
top-crossings-selftest: top-crossings
	! python3 scripts/crossing_sides.py $(TOP)/crossings_$(CROSSING_STAGE) --input-budget-ps 700 --output-budget-ps 700 \
	  > $(TOP)/crossings_$(CROSSING_STAGE)/selftest.txt
	grep '^FAIL  west_out' $(TOP)/crossings_$(CROSSING_STAGE)/selftest.txt

# the routed crossings by layer and repeater, for the run record
.PHONY: top-crossing-routes
top-crossing-routes: $(TOP)/final.def scripts/crossing_routes.py
	python3 scripts/crossing_routes.py $(TOP)/final.def --out $(TOP)/reports/crossing_routes.txt

# pictures come from openroad, which reads the DEF and the partition's abstract
$(TOP)/%.png: $(TOP)/%.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/$*.def IMAGE=$@ \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP)/$*_picture.log 2>&1

# Hand-off views of the top, one corner a session, from the routed database.
# As with the partition, the timing views are written without the SDC's port
# driver, which a chip-level timer would count again at the block's pins.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_INPUTS := $(TOP)/final.odb flow/top/views.tcl $(TOP_SDC) $(PARTITION_LEF)
.PHONY: top-views
top-views: $(TOP_VIEWS)/mceq_top.lef $(TOP_VIEWS)/mceq_top.v \
  $(foreach role,slow typical fast,$(TOP_VIEWS)/mceq_top_$(role).lib $(TOP_VIEWS)/mceq_top_$(role).spef)

$(TOP_VIEWS)/mceq_top.lef $(TOP_VIEWS)/mceq_top_slow.lib $(TOP_VIEWS)/mceq_top_slow.spef &: $(TOP_VIEW_INPUTS) \
  $(CARRIER_VIEWS)/mceq_carrier_slow.lib
	PARTITION_VIEWS=$(CARRIER_VIEWS) $(call layout,$(TOP),top,views,6_views_slow)

$(TOP_VIEWS)/mceq_top_typical.lib $(TOP_VIEWS)/mceq_top_typical.spef &: $(TOP_VIEW_INPUTS) \
  $(CARRIER_VIEWS)/mceq_carrier_typical.lib
	CORNER=TT PARTITION_VIEWS=$(CARRIER_VIEWS) $(call layout,$(TOP),top,views,6_views_typical)

$(TOP_VIEWS)/mceq_top_fast.lib $(TOP_VIEWS)/mceq_top_fast.spef &: $(TOP_VIEW_INPUTS) \
  $(CARRIER_VIEWS)/mceq_carrier_fast.lib
	CORNER=FF PARTITION_VIEWS=$(CARRIER_VIEWS) $(call layout,$(TOP),top,views,6_views_fast)

$(TOP_VIEWS)/mceq_top.v: $(TOP)/final.v
	mkdir -p $(TOP_VIEWS)
	cp $< $@
