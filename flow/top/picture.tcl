set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_ROUTES)]} {
  # ROUTED TOP
  # The signal layers over the bank outlines; supplies and the cells' own layers would hide them. At 1,600
  # pixels the picture took 500 KB.
  save_image -width 1000 \
    -display_option {{Layers/*} false} \
    -display_option {{Layers/M2} true} -display_option {{Layers/M3} true} -display_option {{Layers/M4} true} \
    -display_option {{Layers/M5} true} -display_option {{Layers/M6} true} -display_option {{Layers/M7} true} \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(PICTURE)
} else {
  # PLACED TOP
  # Standard cells are far below a pixel at this width, so the spine shows as a placement density map
  # under the bank outlines.
  save_image -width 1600 \
    -display_option {{Layers/*} false} \
    -display_option {{Nets/*} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
}
