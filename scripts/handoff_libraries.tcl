# Views of one level's hand-off session at env(CORNER): the kit's LEFs and
# Liberty, and at the top the partition's abstract and timing view.

foreach lef $kit_lefs {
  read_lef $lef
}
if {$level eq "top"} {
  read_lef $::env(PARTITION_LEF)
}
# The sequential cells come from run-time copies in env(SEQUENTIAL_LIBERTY)
# whose clock gates pass the clock unconditionally. With the kit's own, the
# timer passes no edge through a gate whose enable is held at 1, and every
# register behind one goes untimed in the shift mode.
foreach lib [kit_liberty $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(SEQUENTIAL_LIBERTY)/[file tail $lib]
  }
  read_liberty $lib
}
if {$level eq "top"} {
  read_liberty $::env(PARTITION_LIB)
}
