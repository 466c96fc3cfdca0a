set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(BANK_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BANK_IMAGE_DEF)

# A failing display command would leave the session waiting in the window, so any error ends it.
proc image_control {args} {
  if {[catch {gui::set_display_controls {*}$args} message]} {
    puts stderr "image: $message"
    exit 1
  }
}

# Supply straps hidden, so that the cells around the macro channels show
image_control "Nets/Power" visible false
image_control "Nets/Ground" visible false
image_control "Misc/Instances/Names" visible false
image_control "Misc/Instances/Pins" visible false

# Cells are too small to draw one by one at a size that suits a page, so the placed view shows
# their density and the routed view the signal wires by layer.
if {[info exists ::env(BANK_IMAGE_ROUTES)] && $::env(BANK_IMAGE_ROUTES)} {
  image_control "Instances/*" visible false
  image_control "Instances/Macro" visible true
  image_control "Nets/Signal" visible true
  image_control "Nets/Clock" visible true
} else {
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  image_control "Heat Maps/Placement Density" visible true
}

# The view needs an explicit area when no window was ever shown
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution $::env(BANK_IMAGE_RESOLUTION) $::env(BANK_IMAGE)
exit
