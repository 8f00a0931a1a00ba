# picture of the placed top, from its DEF
# The supply nets, the partitions' M6 supply pins and the pin shapes are left out, so the partitions, the spine's
# units and the port buffers in the edge strips show.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} -display_option {Layers/M6 false} -display_option [list "Shape Types/Pins" false] \
  $::env(PICTURE_PNG)
