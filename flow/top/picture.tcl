set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# PLACED TOP
# Standard cells are far below a pixel at this width, so the spine shows as a placement density map
# under the bank outlines.
save_image -width 1600 \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/*} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
