# Directed tests of the partition's configuration port and of the carrier
# clocks through a core reset. Both rules hold inside the block, where no top
# port shows them, so each test drives its unit alone.

include tools/unit_tests.mk

BUILD ?= build
UNIT_TESTS := $(BUILD)/unit_tests$(GRADE_SUFFIX)
UNIT_MUTANT_DIR := $(UNIT_TESTS)/selftest
UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_REGS_RTL := $(call grade_rtl,rtl/mceq_carrier_regs.sv)
UNIT_CTRL_RTL := $(call grade_rtl,rtl/mceq_carrier_ctrl.sv)
UNIT_CARRIER_SOURCES := $(UNIT_CELLS) $(call grade_rtl,rtl/mceq_carrier_pkg.sv rtl/mceq_clock_gate.sv rtl/mceq_sram.sv \
  rtl/mceq_butterfly.sv rtl/mceq_canceller.sv rtl/mceq_dfe.sv rtl/mceq_lms.sv rtl/mceq_carrier.sv) tb/fakeram_256x64.sv
UNIT_CTRL_SOURCES := $(UNIT_CELLS) $(call grade_rtl,rtl/mceq_sync.sv rtl/mceq_reset_sync.sv rtl/mceq_clock_gate.sv)

.PHONY: unit-tests unit-tests-selftest

# a part's own units that the shared RTL has no file for (outline W's
# butterfly corner)
UNIT_CARRIER_SOURCES += $(GRADE_ONLY_RTL)

# Runs one test and passes on its last line: $(call unit_test,FOLDER,TOP,FILES)
define unit_test
mkdir -p $(1)
printf '%s\n' $(3) > $(1)/files.f
$(call unit_test_sim,$(2),$(1)/files.f) > $(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; exit 1; }
tail -n 1 $(1)/sim.log | grep -qx 'BENCH PASS' || { tail -20 $(1)/sim.log; exit 1; }
echo "$(2)"; tail -n 2 $(1)/sim.log
endef

unit-tests: $(UNIT_REGS_RTL) $(UNIT_CTRL_RTL) tests/carrier_regs_tb.sv tests/carrier_ctrl_reset_tb.sv
	$(call unit_test,$(UNIT_TESTS)/carrier_regs,carrier_regs_tb,$(UNIT_CARRIER_SOURCES) $(UNIT_REGS_RTL) tests/carrier_regs_tb.sv)
	$(call unit_test,$(UNIT_TESTS)/carrier_ctrl_reset,carrier_ctrl_reset_tb,$(UNIT_CTRL_SOURCES) $(UNIT_CTRL_RTL) \
	  tests/carrier_ctrl_reset_tb.sv)

# Each test must fail with its own message on the sign-off's surviving
# mutants of speed grade 2 (release run): partition survivor 12, the read
# data's condition stuck at 1; partition survivor 100, cfg_ack reset to 1;
# top survivor 105, the core reset stuck at 0 for carrier 3's clock_on_q
# alone, which in the RTL is a change to that register's reset value.
# $(call unit_mutant,NAME,FILE,LINE,SED) writes the copy and checks that
# exactly line LINE changed.
define unit_mutant
mkdir -p $(UNIT_MUTANT_DIR)/$(1)
sed "$(3)s/$(4)" $(2) > $(UNIT_MUTANT_DIR)/$(1)/$(notdir $(2))
test "$$(diff $(2) $(UNIT_MUTANT_DIR)/$(1)/$(notdir $(2)) | grep -c '^[<>]')" = 2
test "$$(diff $(2) $(UNIT_MUTANT_DIR)/$(1)/$(notdir $(2)) | head -n 1)" = '$(3)c$(3)'
endef

# $(call unit_mutant_run,NAME,TOP,FILES) runs a test that must fail
define unit_mutant_run
printf '%s\n' $(3) > $(UNIT_MUTANT_DIR)/$(1)/files.f
! $(call unit_test_sim,$(2),$(UNIT_MUTANT_DIR)/$(1)/files.f) > $(UNIT_MUTANT_DIR)/$(1)/sim.log 2>&1
echo "$(1)"; tail -n 1 $(UNIT_MUTANT_DIR)/$(1)/sim.log | grep 'BENCH FAIL'
endef

unit-tests-selftest: unit-tests
	$(call unit_mutant,cfg_rdata,$(UNIT_REGS_RTL),133,(!rst && request && !request_write) ?/(1'b1) ?/)
	$(call unit_mutant_run,cfg_rdata,carrier_regs_tb,$(UNIT_CARRIER_SOURCES) $(UNIT_MUTANT_DIR)/cfg_rdata/mceq_carrier_regs.sv \
	  tests/carrier_regs_tb.sv)
	grep -m 1 "cfg_rdata [0-9a-f]* in cycle [0-9]* without an acknowledge" $(UNIT_MUTANT_DIR)/cfg_rdata/sim.log
	grep -m 1 "cfg_rdata [0-9a-f]* in cycle [0-9]* with the acknowledge of a write" $(UNIT_MUTANT_DIR)/cfg_rdata/sim.log

	$(call unit_mutant,cfg_ack,$(UNIT_REGS_RTL),126,cfg_ack <= 1'b0;/cfg_ack <= 1'b1;/)
	$(call unit_mutant_run,cfg_ack,carrier_regs_tb,$(UNIT_CARRIER_SOURCES) $(UNIT_MUTANT_DIR)/cfg_ack/mceq_carrier_regs.sv \
	  tests/carrier_regs_tb.sv)
	grep -m 1 "cfg_ack 1 in cycle [0-9]*, with cfg_req 0 and rst 1 two cycles before, in 'first reset'" \
	  $(UNIT_MUTANT_DIR)/cfg_ack/sim.log
	grep -m 1 "cfg_ack 1 in cycle [0-9]*, with cfg_req 0 and rst 1 two cycles before, in 'reset in use'" \
	  $(UNIT_MUTANT_DIR)/cfg_ack/sim.log

	$(call unit_mutant,clock_on,$(UNIT_CTRL_RTL),73,clock_on_q <= 1'b1;/clock_on_q <= (c == 3) ? state_next != OFF : 1'b1;/)
	$(call unit_mutant_run,clock_on,carrier_ctrl_reset_tb,$(UNIT_CTRL_SOURCES) $(UNIT_MUTANT_DIR)/clock_on/mceq_carrier_ctrl.sv \
	  tests/carrier_ctrl_reset_tb.sv)
	grep -m 1 "carrier 3 clock missing at core edge [0-9]* after core_rst_n fell, in 'first reset, carriers OFF'" \
	  $(UNIT_MUTANT_DIR)/clock_on/sim.log
	grep -m 1 "carrier 3 clock missing at core edge [0-9]* after core_rst_n fell, in 'reset with carriers 1 and 3 in RUN'" \
	  $(UNIT_MUTANT_DIR)/clock_on/sim.log
	! grep "carrier [012] " $(UNIT_MUTANT_DIR)/clock_on/sim.log
