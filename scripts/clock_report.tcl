source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $threads
read_db $::env(LAYOUT_DB)

# one corner a session, so that no latency mixes corners
set corner $::env(CORNER)
read_libs $corner
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_tcl
if {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $rcx_rules
} elseif {[string match *.spef $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}

# targets
# The macros' lead is set at SS. The tree's delays shrink at TT and FF, so
# there the target is scaled by the registers' mean latency against SS,
# which the SS report of the same run gives. The register spread shrinks
# less than the mean and has one bound at every corner.
set lead_target $macro_clock_lead
set lead_tolerance 10
set skew_target 80

# latency of a clock pin, midway between early and late
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# registers at the ports
set port_cells {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set misses 0
proc verdict {pass} {
  global misses
  if {$pass} {
    return pass
  }
  incr misses
  return MISS
}

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-4s %-16s %7s %9s %9s %9s %9s" clock corner group pins "min ps" "mean ps" "max ps" "off ps"]
set spreads {}
foreach clock {clk hclk} {
  set registers {}
  set port_registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    lappend registers $pin
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_registers $pin
    }
  }
  if {![llength $registers]} {
    error "no registers on $clock"
  }
  set latencies [lmap pin $registers {latency $pin}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict set means $clock $mean
  dict set spreads $clock [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
  set rows [list registers $registers]
  if {[llength $port_registers]} {
    lappend rows "port registers" $port_registers
  }
  foreach {group pins} $rows {
    set values [lmap pin $pins {latency $pin}]
    set off [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
    puts $report [format "%-6s %-4s %-16s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner $group [llength $pins] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $off]
  }
}

# scale of this corner against SS
set mean [dict get $means clk]
if {$corner eq $setup_corner} {
  set scale 1.0
} else {
  set reference [open $::env(REFERENCE)]
  set text [read $reference]
  close $reference
  if {![regexp -line "^clk +$setup_corner +registers +\[0-9\]+ +\[-0-9.\]+ +(\[-0-9.\]+)" $text -> setup_mean]} {
    error "no clk register mean at $setup_corner in $::env(REFERENCE)"
  }
  set scale [expr {$mean / $setup_mean}]
}
set corner_lead [expr {$lead_target * $scale}]

# macros ahead of the clk registers' mean
set group_names [dict create $xpose_master "transposer banks" $sdb_master "store data"]
puts $report ""
puts $report [format "macro leads over the clk registers' mean at %s: target %.1f ps (%.1f at %s, scale %.3f), within %.1f ps" \
  $corner $corner_lead $lead_target $setup_corner $scale $lead_tolerance]
puts $report [format "%-16s %-44s %-5s %8s  %s" group macro pin "lead ps" result]
set groups {}
foreach master [dict keys $group_names] {
  set group [dict get $group_names $master]
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $macro_clock_mterms} {
        continue
      }
      set lead [expr {$mean - [latency $pin]}]
      dict lappend groups $group $lead
      puts $report [format "%-16s %-44s %-5s %8.1f  %s" $group [get_full_name $cell] [get_property $pin lib_pin_name] \
        $lead [verdict [expr {abs($lead - $corner_lead) <= $lead_tolerance}]]]
    }
  }
}
if {[dict size $groups] != [dict size $group_names]} {
  error "clock pins found for [dict keys $groups] only"
}
puts $report [format "%-16s %5s %8s %8s  %s" group pins "min ps" "max ps" result]
dict for {group leads} $groups {
  set low [tcl::mathfunc::min {*}$leads]
  set high [tcl::mathfunc::max {*}$leads]
  set pass [expr {$low >= $corner_lead - $lead_tolerance && $high <= $corner_lead + $lead_tolerance}]
  puts $report [format "%-16s %5d %8.1f %8.1f  %s" $group [llength $leads] $low $high [expr {$pass ? "pass" : "MISS"}]]
}

# register spread against the tree's skew target
puts $report ""
dict for {clock spread} $spreads {
  puts $report [format "%s register spread at %s: %.1f ps, target %.1f ps: %s" $clock $corner $spread $skew_target \
    [verdict [expr {$spread <= $skew_target}]]]
}

# clock slew at the register pins
set worst 0.0
set worst_pin {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "largest clock slew at a register pin (%s): %.1f ps at %s" $corner $worst $worst_pin]
puts $report [format "clock report %s: %d misses" $corner $misses]
close $report
puts [exec cat $::env(REPORT)]
if {$misses} {
  exit 1
}
