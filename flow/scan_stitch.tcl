set block [ord::get_db_block]

proc is_flop {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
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

# a flop whose data comes from another clock within a few gates is the
# first stage of a crossing
proc crossing_sources {inst domain domains} {
  upvar $domains domain_of
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq {}} {
        continue
      }
      set source [$driver getInst]
      if {[is_flop $source]} {
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
          return 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# flops by clock domain
set domain_of {}
set flops_by_domain {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    error "no clock port found for [$inst getName]"
  }
  dict set domain_of $inst $root
  dict lappend flops_by_domain $root $inst
}
set first_stages {}
dict for {inst domain} $domain_of {
  if {[string match $sync_first_stage_pattern [$inst getName]] || [crossing_sources $inst $domain domain_of]} {
    dict set first_stages $inst 1
  }
}

# chains per domain in proportion to its flops, at least one each
set total [dict size $domain_of]
set domains [lsort [dict keys $flops_by_domain]]
set chain_counts {}
set assigned 0
foreach domain $domains {
  set share [expr {max(1, int(round($scan_chain_count * [llength [dict get $flops_by_domain $domain]] / double($total))))}]
  dict set chain_counts $domain $share
  incr assigned $share
}
set largest [lindex $domains 0]
foreach domain $domains {
  if {[dict get $chain_counts $domain] > [dict get $chain_counts $largest]} {
    set largest $domain
  }
}
dict incr chain_counts $largest [expr {$scan_chain_count - $assigned}]

# Once the clock tree stands, each flop takes the centre of its leaf's
# flops, so that a chain runs through a leaf before it moves on. Steps
# between flops of one leaf need no hold buffer, since their clock paths
# are shared to the leaf.
proc leaf_centre {net} {
  if {![info exists ::leaf_centres] || ![dict exists $::leaf_centres $net]} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    dict set ::leaf_centres $net [list x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  return [dict get $::leaf_centres $net]
}

proc location {inst axis} {
  if {$::scan_by_leaf} {
    return [dict get [leaf_centre [[$inst findITerm CLK] getNet]] $axis]
  }
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sort_by {insts axis {order -increasing}} {
  set keyed [lmap inst $insts {list [location $inst $axis] $inst}]
  return [lmap pair [lsort -integer -index 0 $order $keyed] {lindex $pair 1}]
}

# Each chain takes a horizontal stripe of its domain's flops, runs east
# along the stripe's lower half and back west along its upper half, so
# that both ends lie near the scan pins on the west edge. The core clock's
# chains come first, from south to north, and the bus clock's chains take
# the last indices, whose pins lie nearest the bus.
set domains [concat [list $largest] [lsearch -all -inline -not -exact $domains $largest]]
set chains {}
foreach domain $domains {
  set flops [sort_by [dict get $flops_by_domain $domain] y]
  set count [dict get $chain_counts $domain]
  set size [llength $flops]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $size / $count}]
    set last [expr {($stripe + 1) * $size / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [sort_by [lrange $members 0 [expr {$half - 1}]] x]
    set inward [sort_by [lrange $members $half end] x -decreasing]
    set order [concat $outward $inward]
    # no chain may end on the first stage of a crossing
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [dict exists $first_stages [lindex $order $end]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }
    lappend chains [list $domain $order]
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# remove the logic that tied a scan output low
proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  # a flop that drove the old chain end stays, for it is on a chain again
  foreach inst $drivers {
    if {[is_flop $inst] || [is_scan_flop $inst]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        incr loaded
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {$loaded == 0} {
      odb::dbInst_destroy $inst
      foreach other $inputs {
        sweep_net $other
      }
    }
  }
}

# Port buffers stay at the chain ends: a chain starts behind the buffer of
# its scan_in port and ends at the input of the buffer of its scan_out port.
proc port_buffer {net side} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return {}
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return {}
  }
  if {($side eq "in" && [$iterm isInputSignal]) || ($side eq "out" && [$iterm isOutputSignal])} {
    return $inst
  }
  return {}
}

set report [open $report_dir/$scan_report w]
puts $report [format "%-6s %-6s %7s  %-40s %s" chain clock flops first last]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $index are missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set buffer [port_buffer $previous in]
  if {$buffer ne ""} {
    set previous [net_of [$buffer findITerm Y] "[$buffer getName]_scan"]
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
  }
  set chain_end $scan_out
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    set buffer [port_buffer $old out]
    if {$buffer ne ""} {
      set chain_end [$buffer findITerm A]
      set old [$chain_end getNet]
    }
  }
  if {$old ne "NULL"} {
    $chain_end disconnect
    sweep_net $old
  }
  $chain_end connect $previous
  puts $report [format "%-6d %-6s %7d  %-40s %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
puts "scan stitch: [llength $chains] chains over $total flops, [dict size $first_stages] crossing first stages kept off the chain ends"
