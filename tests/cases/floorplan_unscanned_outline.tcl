# A floorplan whose outline is sized from the synthesized netlist before
# the flops become scan flops, which the floorplan check must refuse.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $flow_dir/outline.tcl

set_thread_count $threads
read_kit
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set height [solve_height [expr {$area / $core_utilization}]]
set die_height [expr {round($height / $outline_grid) * $outline_grid}]
set die_width [expr {$aspect_ratio * $die_height}]
puts "outline from the synthesized area [format %.0f $area] um2: $die_width x $die_height um"
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $flow_dir/scan_swap.tcl
write_def $::env(OUT)
