# Pictures of the placed top
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc save_views { } {
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getBBox] getDX]]
  set pixels 3000
  if { [info exists ::env(PICTURE_PIXELS)] } {
    set pixels $::env(PICTURE_PIXELS)
  }
  set resolution [expr { $width / double($pixels) }]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells, macros and pins, without the grid
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -resolution $resolution $::env(PICTURE_PREFIX)_placement.png

  # Cell density
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution $::env(PICTURE_PREFIX)_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # Centre of the north band
  set die [$block getDieArea]
  set middle [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  set top [ord::dbu_to_microns [$die yMax]]
  save_image -resolution 0.04 -area [list [expr { $middle - 90 }] [expr { $top - 45 }] [expr { $middle + 90 }] $top] \
    $::env(PICTURE_PREFIX)_centre.png

  # Power grid over the floorplan
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M5 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -resolution $resolution $::env(PICTURE_PREFIX)_grid.png
}

gui::show save_views false
