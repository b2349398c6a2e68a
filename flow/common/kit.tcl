# ASAP7 views used by every level

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t
set kit_vts {LVT RVT SLVT}
set kit_macros {fakeram_256x64}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_lefs [list $kit_tech_lef]
foreach vt $kit_vts {
  set tag [string map {VT ""} $vt]
  lappend kit_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $kit_macros {
  lappend kit_lefs $kit_dir/lef/$macro.lef
}

# Liberty of one corner (SS, TT or FF). The cells come first because the
# first file sets the time unit (ps), and the SRAM view is in ns.
proc kit_liberty {corner} {
  set files {}
  foreach vt $::kit_vts {
    set lib $::kit_dir/lib/NLDM
    lappend files $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::kit_macros {
    lappend files $::kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# Cells kept out of every netlist. Flops without a scan twin (DFFHQx4,
# DFFLQx4) would block the scan swap, and the xp and x1p sizes have pins
# that the router reaches badly.
set kit_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  ICGx*DC_ASAP7_75t_*
}

# Scan flops come in only by the swap after synthesis.
set kit_scan_cells {SDF*_ASAP7_75t_*}

# scan twins of the plain flops
set kit_scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
