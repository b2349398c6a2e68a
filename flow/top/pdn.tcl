# mceq_top power grid, with the M9 straps as the block's supply pins

source flow/common/stage.tcl
source flow/top/partition.tcl
open_stage 2_2_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The spine carries the sample, soft-symbol and configuration buses on its
# vertical layers, and each M7 strap there blocks M3 to M6 with its rail
# stacks. We put exactly one VDD and one VSS strap in the spine, centred,
# and let the rest of the M7 grid follow from them.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
foreach {name corner orient} $partition_places {
  dict set edges $corner [[$block findInst $name] getBBox]
}
set spine_left [expr {[[dict get $edges NW] xMax] / $um}]
set spine_right [expr {[[dict get $edges NE] xMin] / $um}]
set pair [expr {$strap_pitch_m7 / 2 + $strap_width_m7}]
set first_m7 [expr {$spine_left + ($spine_right - $spine_left - $pair) / 2}]
if {$spine_right - $spine_left < $pair || $spine_right - $spine_left > 1.5 * $strap_pitch_m7 - $strap_width_m7} {
  error "pdn: the spine of [expr {$spine_right - $spine_left}] um does not hold exactly one strap pair"
}

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 \
  -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] \
  -offset [expr {fmod($first_m7, $strap_pitch_m7)}]
add_pdn_stripe -grid top -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 \
  -spacing [expr {$strap_pitch_m8 / 2 - $strap_width_m8}] -offset $strap_offset_m8
add_pdn_stripe -grid top -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 \
  -spacing [expr {$strap_pitch_m9 / 2 - $strap_width_m9}] -offset $strap_offset_m9
add_pdn_connect -grid top -layers {M1 M2}
# Rail stacks reach M7 with V6 cuts 78 nm apart, the deck's V6 spacing.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# The default cut pitch between M8 and M9 breaks the layout's wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: the M7 straps cross their M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
# pdngen's default V6 cuts stand 34 nm apart, and the deck wants 45 nm.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# The kit gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). We take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 2_3_pdn
