# mceq_carrier power grid: rails on M1 and M2, straps on M5 and M6, the
# M6 straps as the partition's supply pins

source flow/common/stage.tcl
open_stage 2_2_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 offset keeps every strap pair clear of the SRAM's east edge at
# 16.72 um, where a strap half over the macro would get no via.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.876
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs carry their supply on M4 stripes across the whole macro, which
# the core's M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 2_3_pdn
