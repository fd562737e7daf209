source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/3_place.def"}]
set image_dir [file normalize [expr {[info exists ::env(IMAGE_DIR)] ? $::env(IMAGE_DIR) : "$project_dir/doc/images"}]]
file mkdir $image_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout

# Cells are too small to be drawn at a picture size that stays small, so
# the placed picture shows their density around the macros and pins.
proc draw_pictures {} {
  global image_dir

  # placement density with macros, keep-out and pins
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 5.4
  gui::set_heatmap Placement GridY 5.4
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  gui::fit
  save_image -width 800 $image_dir/vlsu_placed.png

  # estimated congestion (RUDY)
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  gui::set_heatmap RUDY rebuild
  save_image -width 540 $image_dir/vlsu_congestion.png
}

# the routed design: signal and clock wires on M2 to M7, without the grid
proc draw_routed {} {
  global image_dir
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1000 $image_dir/vlsu_routed.png
}

if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  gui::show draw_routed false
} else {
  gui::show draw_pictures false
}
