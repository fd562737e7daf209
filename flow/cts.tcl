source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_thread_count $threads
read_db $build_dir/3_place.odb

read_timing_corners
read_sdc $func_sdc
source $rc_tcl
# Clock nets are routed on M4 and up, so their estimate takes M5 rather than
# the platform's narrow default.
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# macros off the register tree
# The tree would balance the macro clock pins against the flops. They are
# taken off before the tree is built and hung one stage above the leaves
# afterwards, so that they are clocked early (design review, R12).
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_mterms} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew
set_propagated_clock [all_clocks]

# macros one stage above the leaves
# Each macro gets its own buffer, fed from the net that drives the nearest
# ungated leaf buffer's driver, which clocks it about one stage ahead of the
# flops.
# Hung on a tree net directly, its 25 fF clock pins slowed every leaf below.
proc drives_register_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
# a net on the free-running clk tree, with buffers alone up to the port
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [drives_register_clock [$output getNet]] &&
      [ungated [$output getNet]]} {
    lappend leaf_buffers $inst
  }
}
puts "leaf clock buffers: [llength $leaf_buffers]"

set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
set macro_buffers {}
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {inst pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best {}
  set best_distance 1e12
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set source [[$best findITerm A] getNet]
  set upper [driver_of $source]
  if {$upper ne {} && [string match BUF* [[$upper getMaster] getName]]} {
    set source [[$upper findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "macro %s clocked by %s from %s" [$inst getName] [$buffer getName] [$source getName]]
  lappend macro_buffers $buffer
  incr index
}
global_connect
detailed_placement

# A macro that is not yet early enough moves one stage up the tree.
proc mean_register_latency {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set mean [mean_register_latency]
  set moved 0
  foreach buffer $macro_buffers {
    set net [[$buffer findITerm Y] getNet]
    set arrival [get_property [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0] \
      arrival_max_rise]
    set upper [driver_of [[$buffer findITerm A] getNet]]
    puts [format "round %d: %s at %+.1f ps from the registers' mean" $round [$net getName] [expr {$arrival - $mean}]]
    if {$arrival - $mean > -$macro_clock_lead && $upper ne {} && [string match BUF* [[$upper getMaster] getName]]} {
      [$buffer findITerm A] connect [[$upper findITerm A] getNet]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}

# scan chains again, leaf by leaf
# Chains stitched by location stepped between leaves at two of every three
# flops, and two thirds of those steps needed a hold buffer (14,682 of the
# 17,961 hold buffers of the tree stage).
set scan_by_leaf 1
set scan_report 4_scan_chains.rpt
source $flow_dir/scan_stitch.tcl

# buffers left without a load by the new chains
for {set pass 0} {$pass < 8} {incr pass} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 ||
        [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] > 0)} {
      continue
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {!$removed} {
    break
  }
  puts "scan restitch: removed $removed unloaded buffers"
}

# timing repair on the built tree
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# Shift paths get hold repair too, so scan_en is freed for it.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# reports
set report $report_dir/4_cts.rpt
file delete $report
report_stage $report
sta::redirect_file_append_begin $report
report_clock_skew -digits 1
sta::redirect_file_end
report_stage_paths $report_dir/4_cts_paths.rpt
puts [exec cat $report]
