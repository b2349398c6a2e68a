# Tool command lines. Everything that names the synthesis, layout, simulation
# and equivalence tools lives here; the Makefile uses these variables only.

THREADS ?= 8
export THREADS

# synthesis: SYNTH TOP OUTDIR SDC RTL...
SYNTH = gatesyn tools/synth.tcl

# layout session on one script, OpenROAD's Tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit

# reference of the RTL for the equivalence check: REFERENCE TOP OUT RTL...
REFERENCE = gatesyn ref --threads $(THREADS) $(foreach lib,$(KIT_LIBERTY),--lib $(lib)) \
  --remove-port scan_out --findings $(2).findings --top $(1) -o $(2)

# equivalence job and run, from the job's own (real) folder
EQUIV_JOB = tclsh tools/equivalence_job.tcl
EQUIV = eqcheck --config job.yaml

# simulation
SIM = poppy sim

# the linked-instance bench, from its file list
SIM_LINKED = $(SIM) -f $(LINKED)/files.f --top mceq_linked_tb --seed 1 --threads 4 +period_ns=1.0

# sign-off scripts: a bench top over a file list, the activity of a window, the end of a run
SIM_BENCH = $(SIM) --threads $(THREADS) --timescale 1ns/1ps --top {top} {files}
SIM_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {start_ps}
SIM_UNTIL = -timeout {end_ps}
# the workload on the RTL, with more files bound into the bench
SIM_WORKLOAD = $(SIM) --threads $(THREADS) --timescale 1ns/1ps --top mceq_tb +test=workload

# a random two-state start of one module, from a seed
SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {module}
