# Command lines of outline W's unit proofs in flow/outline_w.mk.

# RTL reference of one unit, which has no scan output to remove:
# $(call w_unit_reference,TOP,OUT) RTL...
w_unit_reference = gatesyn ref --threads $(THREADS) $(foreach lib,$(KIT_LIBERTY),--lib $(lib)) \
  --findings $(2).findings --top $(1) -o $(2)

# Findings of the reference that would let a difference pass (an x, an
# undriven net, a latch, a case read as full or parallel), or that stopped it.
W_REFERENCE_FINDINGS = ^(x|z|undriven|latch|full_case|parallel_case|stop)( |$$)

# Job of one unit proof on the make run's threads. No input is held, so the
# butterfly's scan_en stays free, and the reference's top may be a wrapper of
# the candidate's: $(call w_unit_job,REFERENCE_TOP,TOP)
w_unit_job = $(EQUIV_JOB) $(2) clk | sed -e 's/^threads: .*/threads: $(THREADS)/' -e '/^constants:/d' \
  -e "s/^verilog_design1_top: .*/verilog_design1_top: '$(1)'/"

# what a finished proof compared, and the output of its first difference,
# from its report in the job's folder
W_PROOF_FIGURES = python3 -c 'import json; report = json.load(open("report.json")); \
  counted, compared = report["counted"], report["comparison"]; \
  print("verdict %s: %d outputs, %d of %d compare points, %d differences" % (report["verdict"], \
  counted["outputs_compared"], compared["compare_points_compared"], compared["compare_points_comparable"], \
  compared["differences_found"]) + "".join(", first at %s" % found["golden"] for found in compared["differences"][:1]))'
