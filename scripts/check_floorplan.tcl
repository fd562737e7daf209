source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/3_place.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {ok what} {
  global misses
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "MISS  $what"
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# settings against the specification's targets
result [expr {$core_utilization == 0.50}] "starting utilization setting is 50% ($core_utilization)"
result [expr {$aspect_ratio == 2.0}] "outline aspect setting is 2:1 ($aspect_ratio)"
result [expr {$keepout_fraction eq {0.75 0.0 1.0 0.40}}] "keep-out setting is x 0.75W-W, y 0-0.40H ($keepout_fraction)"
result [expr {$keepout_layers eq {M1 M2 M3 M4}}] "keep-out blocks M1-M4 ($keepout_layers)"
result [expr {$signal_layer_max eq "M7" && $signal_layer_min in {M1 M2}}] "signal layers within M1-M7 ($signal_layer_min-$signal_layer_max)"
result [expr {$power_layer_max eq "M9"}] "power mesh reaches M9 ($power_layer_max)"
result [expr {$scan_chain_count == 16}] "16 scan chains set ($scan_chain_count)"

# outline and starting utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($width / $height - 2.0) < 0.01}] [format "outline %.2f x %.2f um is 2:1" $width $height]

lassign $keepout_fraction fraction_x0 fraction_y0 fraction_x1 fraction_y1
set keepout [list [expr {$fraction_x0 * $width}] [expr {$fraction_y0 * $height}] \
  [expr {$fraction_x1 * $width}] [expr {$fraction_y1 * $height}]]
lassign $keepout kx0 ky0 kx1 ky1
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set blocked [expr {(min($kx1, $core_x1) - max($kx0, $core_x0)) * (min($ky1, $core_y1) - max($ky0, $core_y0))}]
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]

# Placement starts from the floorplan database, in which the flops are
# already scan flops, so its cells are counted. Taps are left out, as they
# are when the outline is sized.
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/1_floorplan.def"}]
set floorplan_die {}
set floorplan_units {}
set started 0.0
set starting_cells 0
set unknown_masters {}
if {[file readable $floorplan_def]} {
  set def_file [open $floorplan_def]
  set in_components 0
  while {[gets $def_file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> floorplan_units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set floorplan_die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      if {[string match TAPCELL* $master_name] || $master_name in $filler_masters} {
        continue
      }
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        dict incr unknown_masters $master_name
        continue
      }
      set started [expr {$started + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr starting_cells
    }
  }
  close $def_file
}
set layout_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
result [expr {$floorplan_die ne {} && $floorplan_units == $dbu && $floorplan_die eq $layout_die &&
              [dict size $unknown_masters] == 0}] \
  "floorplan database $floorplan_def read, outline as in the layout, every master known ([dict keys $unknown_masters])"
set utilization [expr {$started / $free}]
result [expr {$starting_cells > 0 && abs($utilization - 0.50) <= 0.01}] \
  [format "starting utilization %.1f%% of the core less the keep-out (%.0f um2 of cells and macros, %.0f um2 free)" \
    [expr {100 * $utilization}] $started $free]

# keep-out: no cell, hard placement blockage, M1-M4 blockages, no supply shape below M5
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMax]] > $x0 + 1e-3 && [um [$box xMin]] < $x1 - 1e-3 &&
                [um [$box yMax]] > $y0 + 1e-3 && [um [$box yMin]] < $y1 - 1e-3}]
}

proc covers {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] <= $x0 + 1e-3 && [um [$box xMax]] >= $x1 - 1e-3 &&
                [um [$box yMin]] <= $y0 + 1e-3 && [um [$box yMax]] >= $y1 - 1e-3}]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] "no cell in the keep-out ([llength $intruders] found [lrange $intruders 0 4])"

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} {
    set hard 1
  }
}
result $hard "hard placement blockage over the keep-out"

foreach layer_name {M1 M2 M3 M4} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box {*}$keepout]} {
      set found 1
    }
  }
  result $found "routing blockage on $layer_name over the keep-out"
}

proc box_layer {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$box getTechLayer] getName]
}

set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_layer $box] in {M1 M2 M3 M4} && [overlaps $box {*}$keepout]} {
        incr supply_shapes
      }
    }
  }
}
result [expr {$supply_shapes == 0}] "no supply rail or via below M5 in the keep-out ($supply_shapes found)"

# pins: sides, order and layers
proc side_of {bterm} {
  global width height
  set box [$bterm getBBox]
  set distances [list \
    north [expr {$height - [um [$box yMax]]}] \
    south [um [$box yMin]] \
    west [um [$box xMin]] \
    east [expr {$width - [um [$box xMax]]}]]
  set best {}
  foreach {side distance} $distances {
    if {$best eq {} || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}

set wrong_side {}
set wrong_layer {}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    issue_* - rf_* - clk - rst_n {set expected north}
    dc_* {set expected south}
    ahb_* - hclk - hresetn - scan_* {set expected west}
    default {set expected none}
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    lappend wrong_side "$name:$side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order M7]} {
        lappend wrong_layer $name
      }
    }
  }
  if {$expected eq "south" && [pin_x $name] >= $cache_pin_limit_fraction * $width} {
    lappend wrong_side "$name:east of [expr {$cache_pin_limit_fraction * $width}]"
  }
}
result [expr {[llength $wrong_side] == 0}] "every port on its edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
result [expr {[llength $wrong_layer] == 0}] "every signal pin within M1-M7 ([llength $wrong_layer] off)"

proc span {names} {
  set xs [lmap name $names {pin_x $name}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc bits {bus from count} {
  set names {}
  for {set bit $from} {$bit < $from + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set issue_names {}
foreach bterm [$block getBTerms] {
  if {[string match issue_* [$bterm getName]]} {
    lappend issue_names [$bterm getName]
  }
}
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lanes [span [concat [bits rf_rd_data [expr {64 * $lane}] 64] \
    [bits rf_wr_data [expr {64 * $lane}] 64] [bits rf_wr_be [expr {8 * $lane}] 8]]]
}
set ordered [expr {[lindex [span $issue_names] 1] < [lindex $lanes 0 0]}]
for {set lane 0} {$lane < 7} {incr lane} {
  if {[lindex $lanes $lane 1] >= [lindex $lanes [expr {$lane + 1}] 0]} {
    set ordered 0
  }
}
result $ordered "issue at the west end, register-file lanes 0-7 west to east"
set clock_x [pin_x clk]
set reset_x [pin_x rst_n]
result [expr {$clock_x > [lindex $lanes 3 1] && $clock_x < [lindex $lanes 4 0] &&
              $reset_x > [lindex $lanes 3 1] && $reset_x < [lindex $lanes 4 0]}] \
  [format "clk and rst_n between lanes 3 and 4 (x %.2f, %.2f)" $clock_x $reset_x]
result [expr {abs($clock_x - $width / 2) < 0.05 * $width}] "clk at the middle of the north edge"

set ordered 1
set previous {}
for {set byte 0} {$byte < 64} {incr byte} {
  set range [span [concat [bits dc_req_data [expr {8 * $byte}] 8] [bits dc_req_mask $byte 1] \
    [bits dc_rsp_data [expr {8 * $byte}] 8] [bits dc_rsp_mask $byte 1]]]
  if {$previous ne {} && [lindex $previous 1] >= [lindex $range 0]} {
    set ordered 0
  }
  set previous $range
}
result $ordered "cache channels in byte-lane order, west to east"

# macros: counts, orientation, grid, mirrored pairs over a pin channel
# The store-data pairs have a wider channel than the plan's 6-8 um, for their
# 1,046 pins.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach {master_name expected channel_min channel_max} [list $sdb_master 4 12.0 16.0 $xpose_master 8 6.0 8.0] {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend macros $inst
    }
  }
  result [expr {[llength $macros] == $expected}] "$expected $master_name ([llength $macros] found)"
  set bad_orient {}
  set off_grid {}
  set unpaired {}
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend bad_orient "[$inst getName]:$orient"
    }
    set x_steps [expr {([um [$box xMin]] - $core_x0) / $site_width}]
    set y_steps [expr {([um [$box yMin]] - $core_y0) / $row_height}]
    if {abs($x_steps - round($x_steps)) > 1e-3 || abs($y_steps - round($y_steps)) > 1e-3 ||
        [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend off_grid [$inst getName]
    }
    if {$orient eq "MY"} {
      set partner 0
      foreach other $macros {
        set other_box [$other getBBox]
        set channel [expr {[um [$other_box xMin]] - [um [$box xMax]]}]
        if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] &&
            $channel >= $channel_min && $channel <= $channel_max} {
          set partner 1
        }
      }
      if {!$partner} {
        lappend unpaired [$inst getName]
      }
    }
  }
  result [expr {[llength $bad_orient] == 0}] "$master_name only R0 or MY ([llength $bad_orient] off: $bad_orient)"
  result [expr {[llength $off_grid] == 0}] "$master_name fixed on the placement grid ([llength $off_grid] off)"
  result [expr {[llength $unpaired] == 0}] \
    "$master_name in mirrored pairs over a $channel_min-$channel_max um channel ([llength $unpaired] unpaired)"
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# the reset port behind an asynchronous clear, through buffers
proc reset_port {iterm} {
  if {$iterm eq "NULL"} {
    return {}
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return {}
}

# scan inputs and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set scan_flops {}
set stray_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    dict set scan_flops $inst [clock_port [$inst findITerm CLK]]
  } elseif {[string match DFF* $master_name] && [reset_port [$inst findITerm RESETN]] ni $reset_ports} {
    lappend stray_flops [$inst getName]
  }
}
result [expr {[llength $stray_flops] == 0}] "every flop not cleared straight from a reset port is a scan flop ([llength $stray_flops] not)"

set visited {}
set chains_ok 1
set lengths {}
set chain_notes {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_notes "$chain: ports missing or open"
    set chains_ok 0
    continue
  }
  set net [$scan_in getNet]
  set domains {}
  set length 0
  set last {}
  set ended 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_notes "$chain: [llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [expr {$load eq $scan_out}]
      if {!$ended} {
        lappend chain_notes "$chain: ends on [$load getName]"
      }
      break
    }
    if {[dict exists $visited $load]} {
      lappend chain_notes "$chain: [$load getName] reached twice"
      break
    }
    dict set visited $load $chain
    dict set domains [dict get $scan_flops $load] 1
    incr length
    set last $load
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_notes "$chain: [$load getName] drives nothing"
      break
    }
  }
  if {!$ended || [dict size $domains] != 1} {
    set chains_ok 0
    lappend chain_notes "$chain: [dict size $domains] clock domains"
    continue
  }
  if {$last ne {} && [string match $sync_first_stage_pattern [$last getName]]} {
    set chains_ok 0
    lappend chain_notes "$chain: ends on a synchronizer first stage"
  }
  dict lappend lengths [lindex [dict keys $domains] 0] $length
}
result $chains_ok "16 chains from scan_in\[i\] to scan_out\[i\], each in one clock domain ([join $chain_notes {; }])"
result [expr {[dict size $visited] == [dict size $scan_flops]}] \
  "every scan flop on a chain ([dict size $visited] of [dict size $scan_flops])"
dict for {domain counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  result [expr {$longest <= 1.1 * $shortest + 1}] "chains of $domain about equal ($counts)"
}

# threshold flavours, taps and fill left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || $name in $filler_masters} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
result [expr {$cells > 0 && $slvt_share <= 35.0}] [format "SLVT at most 35%% of cells (%.1f%% of %d)" $slvt_share $cells]

# routing layers, read from the DEF's regular nets
set high_wires 0
set def_file [open $layout]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (M8|M9|Pad) } $line]} {
    incr high_wires
  }
}
close $def_file
result [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"

puts "$misses misses"
if {$misses > 0} {
  exit 1
}
