# Power of one window of the workload at TT, from the netlists' simulated activity

source scripts/window_activity.tcl

tee -file $::env(POWER).annotation -quiet {report_activity_annotation}
report_power
report_power -format json -digits 4 > $::env(POWER)
