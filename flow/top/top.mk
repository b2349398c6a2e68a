# mceq_top from RTL through detailed placement. Included from the Makefile,
# which gives BUILD, SYNTH, PNR, FLOW_COMMON and the layout macro.

TOP := $(BUILD)/mceq_top
TOP_RTL := rtl/mceq_clock_gate.sv rtl/mceq_sync.sv rtl/mceq_reset_sync.sv \
  rtl/mceq_in_station.sv rtl/mceq_out_station.sv rtl/mceq_exchange.sv \
  rtl/mceq_monitor.sv rtl/mceq_carrier_ctrl.sv rtl/mceq_top_regs.sv \
  rtl/mceq_cfg_bridge.sv rtl/mceq_ring_node.sv rtl/mceq_top.sv
TOP_SDC := constraints/mceq_top_func.sdc constraints/mceq_top_shift.sdc \
  constraints/mceq_top_common.sdc
TOP_FLOW := $(FLOW_COMMON) flow/top/settings.tcl flow/top/partition.tcl $(TOP_SDC)

# The partition's abstract and slow-corner view, as its own flow writes them.
# Every top step, synthesis included, reads them from here.
PARTITION_LEF := $(BUILD)/mceq_carrier/views/mceq_carrier.lef
PARTITION_LIB := $(BUILD)/mceq_carrier/views/mceq_carrier_slow.lib
$(TOP)/%: export PARTITION_LEF := $(PARTITION_LEF)
$(TOP)/%: export PARTITION_LIB := $(PARTITION_LIB)
$(TOP)/%: export MACRO_LIBERTY := $(PARTITION_LIB)

.PHONY: top top-synth top-floorplan top-place top-picture

top: top-place top-picture
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_4_scan.odb
top-place: $(TOP)/3_3_dplace.odb
top-picture: $(TOP)/3_3_dplace.png

$(TOP)/1_synth.v: $(TOP_RTL) $(TOP_SDC) $(PARTITION_LIB) tools/synth.tcl flow/common/kit.tcl
	mkdir -p $(TOP)/reports
	rm -rf $(TOP)/1_synth_stages
	$(SYNTH) mceq_top $(TOP) constraints/mceq_top_func.sdc $(TOP_RTL) \
	  > $(TOP)/1_synth.log 2>&1 || { tail -30 $(TOP)/1_synth.log; exit 1; }

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(PARTITION_LEF) flow/top/floorplan.tcl $(TOP_FLOW)
	$(call layout,$(TOP),top,floorplan,2_1_floorplan)

$(TOP)/pin_placement.tcl: $(TOP)/2_1_floorplan.odb flow/top/pins.py flow/common/layout_files.py
	python3 flow/top/pins.py flow/top/settings.tcl $(TOP)/1_synth.v $(TOP)/2_1_floorplan.def > $@

$(TOP)/2_2_pins.odb: $(TOP)/pin_placement.tcl flow/top/pins.tcl
	$(call layout,$(TOP),top,pins,2_2_pins)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_pins.odb flow/top/pdn.tcl
	$(call layout,$(TOP),top,pdn,2_3_pdn)

$(TOP)/2_4_scan.odb: $(TOP)/2_3_pdn.odb flow/top/scan_swap.tcl flow/top/regions.tcl flow/common/scan.tcl
	$(call layout,$(TOP),top,scan_swap,2_4_scan)

$(TOP)/3_1_gplace.odb: $(TOP)/2_4_scan.odb flow/top/gplace.tcl
	$(call layout,$(TOP),top,gplace,3_1_gplace)

$(TOP)/3_2_stitch.odb: $(TOP)/3_1_gplace.odb flow/top/stitch.tcl flow/common/scan.tcl
	$(call layout,$(TOP),top,stitch,3_2_stitch)

$(TOP)/3_3_dplace.odb: $(TOP)/3_2_stitch.odb flow/top/dplace.tcl flow/common/timing_report.tcl
	$(call layout,$(TOP),top,dplace,3_3_dplace)

# pictures come from openroad, which reads the DEF and the partition's abstract
$(TOP)/%.png: $(TOP)/%.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/$*.def IMAGE=$@ \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP)/$*_picture.log 2>&1
