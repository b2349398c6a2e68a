# Timing of a saved stage in one mode at the slow corner: env(STAGE) names
# the stage and env(MODE) the mode, whose constraints the level's settings
# name.

source flow/common/stage.tcl
source flow/common/timing_report.tcl
read_db $stage_dir/$::env(STAGE).odb
read_sdc [dict get [list func $level_sdc shift $level_shift_sdc] $::env(MODE)]
source $kit_dir/setRC.tcl

timing_report $::env(STAGE)_timing_ss_$::env(MODE)
