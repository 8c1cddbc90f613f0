# ============================================================================
# picture.tcl : layout picture from a stage's DEF
# ============================================================================
set platform $::env(PLATFORM_DIR)
set level    $::env(PICTURE_LEVEL)
source flow/$level.cfg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width $::env(PICTURE_WIDTH)

# The rails would cover the cells, so the supply nets are left out.
save_image -width $width \
  -display_option {Tracks/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
