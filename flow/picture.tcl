# A picture of a layout from its DEF, without the supply nets that would hide the cells
# At 0.18 um a pixel the standard cells still show.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.18 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
