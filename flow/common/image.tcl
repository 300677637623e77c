# Layout picture

set platform $::env(PLATFORM_DIR)

# Read the cells and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros and pins, without supply and signal wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Show the signal and clock wires of a routed layout
if {[info exists ::env(SHOW_ROUTES)] && $::env(SHOW_ROUTES)} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# Save the whole die; without -area the picture stays empty offscreen
set die [[ord::get_db_block] getDieArea]
set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -area [list 0 0 [expr {[$die xMax] * $to_um}] [expr {[$die yMax] * $to_um}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
