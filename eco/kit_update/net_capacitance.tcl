source [file join [file dirname [info script]] .. .. flow settings.tcl]

set layout_def $::env(LAYOUT_DEF)
set kit_dir $::env(KIT_UPDATE_DIR)
set report $::env(REPORT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# wire length by layer, from the routed segments of one net
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  foreach {layer length} [wire_segments $wire] {
    dict incr lengths $layer $length
  }
  return $lengths
}
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && $previous ne ""} {
      lset previous 0 [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && [lindex $previous 0] eq $layer} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 1]) + abs([lindex $point 1] - [lindex $previous 2])}]
        lappend segments $layer $length
      }
      set previous [list $layer {*}[lrange $point 0 1]]
    }
  }
  return $segments
}

# the net: named, or else the two-pin signal net with the most wire both
# below and above M5, among those whose cells lie over 50 um apart
set lower_layers {M1 M2 M3 M4}
if {[info exists ::env(NET)] && $::env(NET) ne ""} {
  set net [$block findNet $::env(NET)]
  if {$net eq "NULL"} {
    error "no net $::env(NET) in $layout_def"
  }
} else {
  set net NULL
  set best 0
  foreach candidate [$block getNets] {
    if {[$candidate isSpecial] || [$candidate getSigType] ne "SIGNAL" || [$candidate getITermCount] != 2
        || [$candidate getWire] eq "NULL"} {
      continue
    }
    lassign [lmap iterm [$candidate getITerms] {[$iterm getInst] getLocation}] first second
    set span [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
    if {$span < 50 * $units} {
      continue
    }
    set lower 0
    set upper 0
    dict for {layer length} [layer_lengths $candidate] {
      if {$layer in $lower_layers} {
        incr lower $length
      } else {
        incr upper $length
      }
    }
    if {min($lower, $upper) > $best} {
      set best [expr {min($lower, $upper)}]
      set net $candidate
    }
  }
  if {$net eq "NULL"} {
    error "no routed two-pin net spans 50 um in $layout_def"
  }
}
set name [$net getName]

proc total_capacitance {spef name} {
  set text [exec cat $spef]
  if {![regexp -line "^\\*D_NET \\S+ (\\S+)" $text -> total]} {
    error "no *D_NET in $spef"
  }
  return $total
}

set totals {}
define_process_corner -ext_model_index 0 X
foreach {label rules} [list kit $rcx_rules update $kit_dir/rcx_patterns.rules] {
  extract_parasitics -ext_model_file $rules
  set spef $kit_dir/net_capacitance_$label.spef
  write_spef -nets $name $spef
  lappend totals [total_capacitance $spef $name]
}
lassign $totals before after

# expected rise from the net's own wire length by layer, weighted by the kit's layer capacitance
set raise {M1 1.12 M2 1.12 M3 1.12 M4 1.12 M5 1.06 M6 1.06 M7 1.06}
set layer_capacitance [dict create]
foreach {- layer capacitance} [regexp -all -inline -line {^set_layer_rc -layer (M\d) .*-capacitance (\S+)} [exec cat $rc_tcl]] {
  dict set layer_capacitance $layer $capacitance
}
set weighted 0.0
set plain 0.0
set out [open $report w]
puts $out "net $name in $layout_def"
dict for {layer length} [layer_lengths $net] {
  set capacitance [dict get $layer_capacitance $layer]
  puts $out [format "  %-3s %9.2f um of wire" $layer [expr {double($length) / $units}]]
  if {[dict exists $raise $layer]} {
    set plain [expr {$plain + $length * $capacitance}]
    set weighted [expr {$weighted + $length * $capacitance * [dict get $raise $layer]}]
  }
}
set expected [expr {$plain > 0 ? 100.0 * ($weighted / $plain - 1) : 0}]
set share [expr {100.0 * ($after / $before - 1)}]
puts $out [format "capacitance with the kit's rules     %.5f pF" $before]
puts $out [format "capacitance with the raised rules    %.5f pF" $after]
puts $out [format "rise %.2f%%, expected %.2f%% from the wire length by layer (6%% to 12%% by layer)" $share $expected]
close $out
puts [exec cat $report]
if {$share < 5.9 || $share > 12.1} {
  error "the net's capacitance rose by [format %.2f $share]%, outside the 6% to 12% of its layers"
}
