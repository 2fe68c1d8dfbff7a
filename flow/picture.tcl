# Picture of a placed or routed level, captioned with the run that made it

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set margin [expr {0.02 * $width}]

# placement density, macros and the M6 blockages, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

# signal wiring instead of density, once routed
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Layers/*" visible true
}

# clock trunks, once built
if {[info exists ::env(PICTURE_CLOCK)]} {
  select -type Net -name ck_core_spine* -highlight 0
  select -type Net -name ck_core_drop* -highlight 0
  select -type Net -name scan_clk_* -highlight 1
  select -type Net -name ck_core_strip* -highlight 2
}

gui::add_label [expr {$width / 2}] [expr {-2 * $margin}] $::env(PICTURE_CAPTION)
save_image -width 1000 -area [list [expr {-$margin}] [expr {-4 * $margin}] \
  [expr {$width + $margin}] [expr {$height + $margin}]] $::env(PICTURE_FILE)
