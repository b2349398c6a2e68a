# gatesyn: one level at the slow corner
# words: top, output folder, SDC, then the RTL files; env(MACRO_LIBERTY)
# may add the views of hardened blocks

lassign $argv top out sdc
set sources [lrange $argv 3 end]
source flow/common/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries, LVT first
read_liberty -dont_use [concat $kit_dont_use $kit_scan_cells] {*}[kit_liberty SS]
if {[info exists ::env(MACRO_LIBERTY)]} {
  read_liberty {*}$::env(MACRO_LIBERTY)
}
read_lef $kit_lefs
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# design
set_flatten_separator /
read_rtl -top $top {*}$sources

# Registers keep their names and polarity so that equivalence and the
# sign-off's register pairing follow them into layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# A speed grade may ask for more setup margin on its core clock than the SDC
# gives, for what placement and routing take later (env(SETUP_MARGIN), ps).
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  set_clock_uncertainty -setup $::env(SETUP_MARGIN) [get_clocks core_clk]
}

# The clock gates are instantiated. Keep each, even one whose enable is
# constant in this level.
set gates [get_cells -hierarchical -quiet */u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Each revision bit's tie pair is kept, unread half too, so that the read
# logic takes the tie's net and a metal change can swap the pair.
set ties [get_cells -hierarchical -quiet {*/u_tie_high */u_tie_low}]
if {[llength $ties]} {
  set_dont_touch $ties
}

# At the default price of leakage, over 40% of the cells came out SLVT,
# against the limit of 32%. Pricing the leakiest twin at 7% over its size
# gave about a quarter.
set_layout_estimate -figures {leak_price 0.07}

synthesize -stages $out/1_synth_stages

# results
file mkdir $out/reports
write_netlist $out/1_synth.v
report_results > $out/reports/1_synth_results.txt
report_cell_usage > $out/reports/1_synth_cells.txt
report_estimate -path_count 4 > $out/reports/1_synth_estimate.txt
report_checks -path_count 20 > $out/reports/1_synth_paths.txt
