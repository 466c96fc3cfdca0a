set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(BANK_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BANK_IMAGE_DEF)

# Supply straps hidden, so that the cells around the macro channels show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Cells are too small to draw one by one at a size that suits a page, so their density is shown
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_display_controls "Heat Maps/Placement Density" visible true

# The view needs an explicit area when no window was ever shown
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution $::env(BANK_IMAGE_RESOLUTION) $::env(BANK_IMAGE)
exit
