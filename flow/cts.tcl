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

# leads on one corner
# Leads are taken midway between the early and late arrival of one corner,
# as the clock report takes them on the routed layout. With both corners
# loaded the pin properties mix them, so the timer's report for the one
# corner is read instead.
proc corner_latency {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}
proc mean_register_latency {corner} {
  global macro_masters
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    set sum [expr {$sum + [corner_latency $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}
proc branch_lead {buffer mean corner} {
  set net [[$buffer findITerm Y] getNet]
  set pin [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]
  return [expr {$mean - [corner_latency $pin $corner]}]
}

# coarse step: a macro that is not yet early enough moves one stage up the tree
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set mean [mean_register_latency $setup_corner]
  set moved 0
  foreach buffer $macro_buffers {
    set lead [branch_lead $buffer $mean $setup_corner]
    set upper [driver_of [[$buffer findITerm A] getNet]]
    puts [format "round %d: %s %.1f ps ahead of the registers' mean" $round [$buffer getName] $lead]
    if {$lead < $macro_clock_lead && $upper ne {} && [string match BUF* [[$upper getMaster] getName]]} {
      [$buffer findITerm A] connect [[$upper findITerm A] getNet]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}

# fine step: delay cells ahead of each macro buffer
# A stage of the tree is 15 to 65 ps at SS, so the coarse step can leave a
# branch that much ahead of its target. Each branch still too early gets one
# more cell in front of its buffer, of the library cell that brings its lead
# nearest the target on the timer. A cell that brings it no nearer is taken
# out again and ends that branch. Cells differ in how much they shrink at FF,
# so of the cells within the resolution of the best at SS the one nearest
# the FF target is taken, which is scaled by the registers' mean as in the
# clock report.
set macro_delay_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}
set macro_delay_steps 3
set macro_delay_resolution 2
set hold_corner FF
set delay_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $macro_delay_cells {
      if {[string match $pattern [$master getName]]} {
        lappend delay_masters $master
        break
      }
    }
  }
}

estimate_parasitics -placement
set mean [mean_register_latency $setup_corner]
set hold_mean [mean_register_latency $hold_corner]
set hold_lead [expr {$macro_clock_lead * $hold_mean / $mean}]
set active $macro_buffers
set delay_index 0
for {set step 0} {$step < $macro_delay_steps && [llength $active]} {incr step} {
  set trials {}
  foreach buffer $active {
    set miss [expr {[branch_lead $buffer $mean $setup_corner] - $macro_clock_lead}]
    if {$miss <= $macro_delay_resolution} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set cell [odb::dbInst_create $block [lindex $delay_masters 0] macro_clock_delay_$delay_index]
    set net [odb::dbNet_create $block macro_clock_delayed_$delay_index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    $cell setLocation {*}[$buffer getLocation]
    $cell setPlacementStatus PLACED
    dict set trials $buffer [list $cell $input $miss]
    incr delay_index
  }
  estimate_parasitics -placement

  foreach master $delay_masters {
    dict for {buffer trial} $trials {
      [lindex $trial 0] swapMaster $master
    }
    dict for {buffer trial} $trials {
      set miss [expr {abs([branch_lead $buffer $mean $setup_corner] - $macro_clock_lead)}]
      set hold_miss [expr {abs([branch_lead $buffer $hold_mean $hold_corner] - $hold_lead)}]
      dict lappend trials $buffer [list $master $miss $hold_miss]
    }
  }

  set active {}
  dict for {buffer trial} $trials {
    set candidates [lassign $trial cell input before]
    set best [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
    if {$best >= $before} {
      set net [[$cell findITerm Y] getNet]
      [$buffer findITerm A] connect $input
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      continue
    }
    set near [lmap candidate $candidates {
      set miss [lindex $candidate 1]
      if {$miss > $best + $macro_delay_resolution || $miss >= $before} {
        continue
      }
      set candidate
    }]
    lassign [lindex [lsort -real -index 2 $near] 0] master miss hold_miss
    $cell swapMaster $master
    puts [format "step %d: %s behind %s, %.1f ps from its target at %s and %.1f at %s" $step [$buffer getName] \
      [$master getName] $miss $setup_corner $hold_miss $hold_corner]
    lappend active $buffer
  }
}
global_connect
detailed_placement

estimate_parasitics -placement
set mean [mean_register_latency $setup_corner]
set hold_mean [mean_register_latency $hold_corner]
foreach buffer $macro_buffers {
  set cells {}
  set net [[$buffer findITerm A] getNet]
  while {[set driver [driver_of $net]] ne {} && [string match macro_clock_delay_* [$driver getName]]} {
    lappend cells [[$driver getMaster] getName]
    set net [[$driver findITerm A] getNet]
  }
  puts [format "macro branch %s: %.1f ps ahead at %s and %.1f at %s, from %s through %s" [$buffer getName] \
    [branch_lead $buffer $mean $setup_corner] $setup_corner [branch_lead $buffer $hold_mean $hold_corner] $hold_corner \
    [$net getName] [expr {[llength $cells] ? $cells : "no delay cell"}]]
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
