# Speed grade 2's LMS engine against release 1.2's, in lockstep under the
# same random stimulus, each with its own pair of memories. This is a random
# test over a few seeds, not a proof that the two units are equivalent.

include tools/lms_lockstep.mk

BUILD ?= build
LMS_LOCKSTEP := $(BUILD)/sg2_lms_lockstep
LMS_LOCKSTEP_SEEDS ?= 1 2 3 4
LMS_LOCKSTEP_CYCLES ?= 500000
LMS_LOCKSTEP_SOURCES := rtl/mceq_carrier_pkg.sv rtl/mceq_clock_gate.sv rtl/mceq_sram.sv tb/fakeram_256x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LMS_REFERENCE := $(LMS_LOCKSTEP)/mceq_lms_reference.sv

.PHONY: sg2-lms-lockstep sg2-lms-lockstep-selftest

# Both units are called mceq_lms, so release 1.2's is renamed in a copy.
$(LMS_REFERENCE): rtl/mceq_lms.sv
	mkdir -p $(@D)
	sed 's/^module mceq_lms$$/module mceq_lms_reference/' $< > $@
	grep -qx 'module mceq_lms_reference' $@

sg2-lms-lockstep: $(LMS_REFERENCE) rtl/sg2/mceq_lms.sv tests/sg2_lms_lockstep_tb.sv
	printf '%s\n' $(LMS_LOCKSTEP_SOURCES) $(LMS_REFERENCE) rtl/sg2/mceq_lms.sv tests/sg2_lms_lockstep_tb.sv \
	  > $(LMS_LOCKSTEP)/files.f
	for seed in $(LMS_LOCKSTEP_SEEDS); do \
	  log=$(LMS_LOCKSTEP)/seed_$$seed.log; \
	  $(call lms_lockstep_sim,$(LMS_LOCKSTEP)/files.f,$$seed,$(LMS_LOCKSTEP_CYCLES)) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	  echo "seed $$seed"; tail -n 4 $$log; \
	done

# The check must fail on a unit that does not keep row 0 from the capture,
# on one whose update enables miss a drop of adapt_enable, and on the
# sign-off's surviving mutant of the grade's top (run r20), a butterfly tap
# saturated low to a value with bit 19 inverted, which the locked bench does
# not reach.
LMS_SELFTEST := $(LMS_LOCKSTEP)/selftest
LMS_SELFTEST_MUTANTS := row_zero update_enable butterfly_low
sg2-lms-lockstep-selftest: $(LMS_REFERENCE) rtl/sg2/mceq_lms.sv tests/sg2_lms_lockstep_tb.sv
	mkdir -p $(LMS_SELFTEST)
	sed "s/assign first_row_write = .*;/assign first_row_write = 1'b0;/" rtl/sg2/mceq_lms.sv > $(LMS_SELFTEST)/row_zero.sv
	sed "s/assign update_hit = adapt_enable && /assign update_hit = /" rtl/sg2/mceq_lms.sv > $(LMS_SELFTEST)/update_enable.sv
	sed "s/? BUTTERFLY_ACCUMULATOR'(BUTTERFLY_LOW)$$/? (BUTTERFLY_ACCUMULATOR'(BUTTERFLY_LOW) ^ BUTTERFLY_ACCUMULATOR'(24'h080000))/" \
	  rtl/sg2/mceq_lms.sv > $(LMS_SELFTEST)/butterfly_low.sv
	for mutant in $(LMS_SELFTEST_MUTANTS); do \
	  ! cmp -s rtl/sg2/mceq_lms.sv $(LMS_SELFTEST)/$$mutant.sv || exit 1; \
	  printf '%s\n' $(LMS_LOCKSTEP_SOURCES) $(LMS_REFERENCE) $(LMS_SELFTEST)/$$mutant.sv tests/sg2_lms_lockstep_tb.sv \
	    > $(LMS_SELFTEST)/$$mutant.f; \
	  log=$(LMS_SELFTEST)/$$mutant.log; \
	  ! $(call lms_lockstep_sim,$(LMS_SELFTEST)/$$mutant.f,1,$(LMS_LOCKSTEP_CYCLES)) > $$log 2>&1 || exit 1; \
	  echo "$$mutant"; grep 'BENCH FAIL at cycle' $$log || exit 1; \
	done
