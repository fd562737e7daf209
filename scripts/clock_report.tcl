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

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-4s %-16s %7s %9s %9s %9s %9s" clock corner group pins "min ps" "mean ps" "max ps" "off ps"]
foreach clock {clk hclk} {
  set registers {}
  set port_registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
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
  # macros against the mean of the registers, signed
  if {$clock eq "clk"} {
    foreach pin [get_pins {*u_macro/clk *u_macro/rclk *u_macro/wclk}] {
      set value [latency $pin]
      puts $report [format "%-6s %-4s %-16s %7s %9s %9.1f %9s %+9.1f  %s" $clock $corner macro 1 "" $value "" \
        [expr {$value - $mean}] [get_full_name [get_cells -of_objects $pin]]]
    }
  }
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
close $report
puts [exec cat $::env(REPORT)]
