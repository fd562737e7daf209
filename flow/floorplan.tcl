source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_kit
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Every flop but the reset synchronizers' becomes its scan twin before the
# outline is sized, so that the outline holds the cells that placement starts
# from. The constraints, whose exceptions name the flops, are read at the end.
source $flow_dir/scan_swap.tcl

# outline from the area of the swapped netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed [expr {($cell_area + $macro_area) / $core_utilization}]

source $flow_dir/outline.tcl
set high [solve_height $needed]
set die_height [snap $high $outline_grid]
set die_width [expr {$aspect_ratio * $die_height}]
set utilization [expr {($cell_area + $macro_area) / [free_core_area $die_height]}]

set derivation [open $report_dir/1_floorplan_area.rpt w]
foreach {label value} [list \
    "standard cell area, scan flops included (um2)" $cell_area \
    "macro area (um2)" $macro_area \
    "target utilization" $core_utilization \
    "core less keep-out needed (um2)" $needed \
    "height solved (um)" $high \
    "outline W x H (um)" "$die_width x $die_height" \
    "core less keep-out (um2)" [free_core_area $die_height] \
    "starting utilization" $utilization] {
  set line [format "%-46s %s" $label $value]
  puts $line
  puts $derivation $line
}
close $derivation

# die, core and rows
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $tracks_tcl

# keep-out for the thermal sensor and droop detector
lassign $keepout_fraction keepout_x0 keepout_y0 keepout_x1 keepout_y1
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set keepout_left [expr {floor($keepout_x0 * $die_width / $site_width) * $site_width}]
set keepout_top [expr {$core_margin + [snap_up [expr {$keepout_y1 * $die_height - $core_margin + 2 * $rail_width}] $row_height]}]
set keepout [list $keepout_left 0.0 $die_width $keepout_top]
puts "keep-out: $keepout"
odb::dbBlockage_create $block {*}[lmap value $keepout {to_dbu $value}]

# the routing blockage stops short of the rail on the keep-out's top row edge
set blocked [lreplace $keepout 3 3 [expr {$keepout_top - 2 * $rail_width}]]
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $blocked {to_dbu $value}]
}

# rows that reach the keep-out end at its west edge, so that no rail enters it
set keepout_left_dbu [to_dbu $keepout_left]
set keepout_top_dbu [to_dbu $keepout_top]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top_dbu || [$box xMax] <= $keepout_left_dbu} {
    continue
  }
  set row_site [$row getSite]
  set sites [expr {($keepout_left_dbu - [$box xMin]) / [$row_site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}

# pins
proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc byte_slice {bus byte} {
  set bits {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

set placed_pins {}
proc place_pin_row {names edge from to} {
  global pin_depth die_width die_height pin_layer_horizontal_edge pin_layer_vertical_edge pin_pitch_min placed_pins
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$edge in {north south}} {
    set layer $pin_layer_horizontal_edge
  } else {
    set layer $pin_layer_vertical_edge
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin lines pitch
  } else {
    lassign [$grid getGridPatternY 0] origin lines pitch
  }
  set pin_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {$pitch / double($dbu)}]
  set step [expr {($to - $from) / double($count)}]
  if {$step < $pin_pitch_min} {
    error "$count pins do not fit on the $edge edge between $from and $to"
  }
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      north {
        set location [list $track [expr {$die_height - $pin_depth / 2}]]
        set size [list $pin_width $pin_depth]
      }
      south {
        set location [list $track [expr {$pin_depth / 2}]]
        set size [list $pin_width $pin_depth]
      }
      west {
        set location [list [expr {$pin_depth / 2}] $track]
        set size [list $pin_depth $pin_width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed_pins $name
    set position [expr {$position + $step}]
  }
}

# north: issue at the west end, lanes in order, clk between lanes 3 and 4
set issue_end [expr {$issue_span_fraction * $die_width}]
place_pin_row [bus_bits issue_*] north $core_margin $issue_end
set lanes_start [expr {$issue_end + 4.32}]
place_pin_row [concat [bus_bits rf_rd_valid] [bus_bits rf_rd_reg*] [bus_bits rf_rd_beat*] \
  [bus_bits rf_wr_valid] [bus_bits rf_wr_reg*] [bus_bits rf_wr_beat*]] north $issue_end $lanes_start
set middle [expr {$die_width / 2}]
set lane_width [expr {($middle - 1.08 - $lanes_start) / 4}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set byte [expr {8 * $lane}]} {$byte < 8 * $lane + 8} {incr byte} {
    lappend names {*}[byte_slice rf_rd_data $byte] {*}[byte_slice rf_wr_data $byte] "rf_wr_be\[$byte\]"
  }
  if {$lane < 4} {
    set from [expr {$lanes_start + $lane * $lane_width}]
  } else {
    set from [expr {$middle + 1.08 + ($lane - 4) * $lane_width}]
  }
  place_pin_row $names north $from [expr {$from + $lane_width}]
}
place_pin_row {clk rst_n} north [expr {$middle - 0.54}] [expr {$middle + 0.54}]

# south: cache channels in byte-lane order, west of the keep-out
set cache_end [expr {$cache_pin_limit_fraction * $die_width - 1.08}]
set control [concat [bus_bits dc_req_valid] [bus_bits dc_req_credit] [bus_bits dc_req_write] \
  [bus_bits dc_req_addr*] [bus_bits dc_req_id*] [bus_bits dc_rsp_valid] [bus_bits dc_rsp_credit] \
  [bus_bits dc_rsp_id*]]
set control_end [expr {$core_margin + [llength $control] * 0.144}]
place_pin_row $control south $core_margin $control_end
set byte_width [expr {($cache_end - $control_end) / 64}]
for {set byte 0} {$byte < 64} {incr byte} {
  set names [concat [byte_slice dc_req_data $byte] "dc_req_mask\[$byte\]" \
    [byte_slice dc_rsp_data $byte] "dc_rsp_mask\[$byte\]"]
  set from [expr {$control_end + $byte * $byte_width}]
  place_pin_row $names south $from [expr {$from + $byte_width}]
}

# west: ahb with its clock and reset, scan below
set ahb_inputs [concat [bus_bits ahb_hsel] [bus_bits ahb_htrans*] [bus_bits ahb_hwrite] \
  [bus_bits ahb_hsize*] [bus_bits ahb_hready] [bus_bits ahb_haddr*] [bus_bits ahb_hwdata*]]
set ahb_outputs [concat [bus_bits ahb_hreadyout] [bus_bits ahb_hresp] [bus_bits ahb_hrdata*]]
place_pin_row [lreverse [concat $ahb_inputs hclk hresetn $ahb_outputs]] west \
  [expr {0.55 * $die_height}] [expr {0.95 * $die_height}]
set scan_names [bus_bits scan_en]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $scan_names west [expr {0.10 * $die_height}] [expr {0.50 * $die_height}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_pins && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}

# macros: mirrored pairs, their pins facing one channel
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc place_pair {west east x y channel_width} {
  global placement_grid_x
  set width [expr {[[$west getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  set x_east [snap_up [expr {$x + $width + $channel_width}] $placement_grid_x]
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0 -exact

  # The placer would fill the pin channel with logic and choke its mouths,
  # so it is kept for the pin buffers that repair places later.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
  set channel [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round(($x + $width) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x_east * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
  $channel setSoft
  return [expr {$x_east + $width}]
}

# store data buffer: the pair to the west holds bits 0-255 of both banks
set sdb [macros_of $sdb_master]
if {[llength $sdb] != 4} {
  error "expected four $sdb_master, found [llength $sdb]"
}
set sdb_width [expr {[[[lindex $sdb 0] getMaster] getWidth] / double($dbu)}]
set group_width [expr {4 * $sdb_width + 2 * $sdb_channel + $sdb_pair_gap}]
set x [snap_up [expr {($keepout_left - $group_width) / 2}] $placement_grid_x]
if {$x < $core_margin + $macro_halo || $x + $group_width > $keepout_left - $macro_halo} {
  error "the store data macros do not fit west of the keep-out"
}
set y [snap [expr {$core_margin + $sdb_south_margin}] $placement_grid_y]
set x [place_pair [lindex $sdb 0] [lindex $sdb 2] $x $y $sdb_channel]
set x [snap_up [expr {$x + $sdb_pair_gap}] $placement_grid_x]
place_pair [lindex $sdb 1] [lindex $sdb 3] $x $y $sdb_channel

# transposer banks: a row of four pairs at the centre of the north band
set xpose [macros_of $xpose_master]
if {[llength $xpose] != 8} {
  error "expected eight $xpose_master, found [llength $xpose]"
}
set xpose_width [expr {[[[lindex $xpose 0] getMaster] getWidth] / double($dbu)}]
set xpose_height [expr {[[[lindex $xpose 0] getMaster] getHeight] / double($dbu)}]
set row_width [expr {8 * $xpose_width + 4 * $macro_channel + 3 * $xpose_pair_gap}]
set x [snap [expr {($die_width - $row_width) / 2}] $placement_grid_x]
set y [snap [expr {$die_height - $core_margin - $xpose_north_margin - $xpose_height}] $placement_grid_y]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [place_pair [lindex $xpose [expr {2 * $pair}]] [lindex $xpose [expr {2 * $pair + 1}]] $x $y $macro_channel]
  set x [snap_up [expr {$x + $xpose_pair_gap}] $placement_grid_x]
}

foreach inst [concat $sdb $xpose] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# rows clear of the macros, pieces too short for a cell dropped, then taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

read_sdc $func_sdc

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
