# The configuration bridge alone, with its resets synchronized as the top
# does: a ring reset must drop an error that a request made while the core is
# down has left pending. No port of the top shows this, because the ring node
# is in reset too, so the test drives the bridge directly.

include tools/bridge_reset.mk

BUILD ?= build
BRIDGE_RESET := $(BUILD)/bridge_ring_reset$(GRADE_SUFFIX)
BRIDGE_RESET_SOURCES := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(call grade_rtl,rtl/mceq_sync.sv rtl/mceq_reset_sync.sv rtl/mceq_clock_gate.sv)
BRIDGE_RTL := $(call grade_rtl,rtl/mceq_cfg_bridge.sv)

.PHONY: bridge-ring-reset-test bridge-ring-reset-selftest

bridge-ring-reset-test: $(BRIDGE_RTL) tests/bridge_ring_reset_tb.sv
	mkdir -p $(BRIDGE_RESET)
	printf '%s\n' $(BRIDGE_RESET_SOURCES) $(BRIDGE_RTL) tests/bridge_ring_reset_tb.sv > $(BRIDGE_RESET)/files.f
	$(call bridge_reset_sim,$(BRIDGE_RESET)/files.f) > $(BRIDGE_RESET)/sim.log 2>&1 \
	  || { tail -20 $(BRIDGE_RESET)/sim.log; exit 1; }
	tail -n 1 $(BRIDGE_RESET)/sim.log | grep -qx 'BENCH PASS' || { tail -20 $(BRIDGE_RESET)/sim.log; exit 1; }
	echo "$(BRIDGE_RTL)"; tail -n 2 $(BRIDGE_RESET)/sim.log

# The test must fail on the sign-off's surviving top mutant 7 (runs r18 and
# r20), the ring reset stuck at 0 as the condition that clears the pending
# error, in both of its ring reset cases.
BRIDGE_MUTANT := $(BRIDGE_RESET)/selftest/mceq_cfg_bridge.sv
bridge-ring-reset-selftest: bridge-ring-reset-test
	mkdir -p $(BRIDGE_RESET)/selftest
	sed "/^ *if (ring_rst) begin$$/{N;s/if (ring_rst) begin\(\n *error_pending_q <= 1'b0;\)/if (1'b0) begin\1/}" \
	  $(BRIDGE_RTL) > $(BRIDGE_MUTANT)
	test "$$(diff $(BRIDGE_RTL) $(BRIDGE_MUTANT) | grep -c '^[<>]')" = 2
	printf '%s\n' $(BRIDGE_RESET_SOURCES) $(BRIDGE_MUTANT) tests/bridge_ring_reset_tb.sv > $(BRIDGE_RESET)/selftest/files.f
	! $(call bridge_reset_sim,$(BRIDGE_RESET)/selftest/files.f) > $(BRIDGE_RESET)/selftest/sim.log 2>&1
	grep "completion in ring cycle [0-9]* during a ring reset.*'request in the first cycle of a ring reset'" \
	  $(BRIDGE_RESET)/selftest/sim.log
	grep "completion in ring cycle [0-9]* after a ring reset.*'request in every cycle of a ring reset'" \
	  $(BRIDGE_RESET)/selftest/sim.log
	tail -n 1 $(BRIDGE_RESET)/selftest/sim.log
