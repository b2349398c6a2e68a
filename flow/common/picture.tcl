# Picture of a stage's DEF, in openroad: env(DEF) in, env(IMAGE) out.
# Rails, straps and the two lowest metals are left out, so that the cells,
# macros, blockages and pins show.

source flow/common/kit.tcl
foreach lef $kit_lefs {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(IMAGE)
