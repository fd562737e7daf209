# procedures of the ECO stages on a routed database

# a line of the stage's report, also in the log
proc note {text} {
  global report
  set out [open $report a]
  puts $out $text
  close $out
  puts $text
}

# Repair of one round on a routed database. Slew and load keep a twentieth
# in hand. The scan enable tree is held constant by case analysis in both
# modes, so the timer skips its slews, but sign-off judges them: slew, load
# and hold are repaired with scan_en freed, as in the earlier stages, and
# setup with it held low.
proc repair_routed {} {
  global eco_hold_margin eco_setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin
}

# state of cells and nets
proc inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
# an instance that stands as it did before: same master, place and orientation
proc unchanged {inst before_insts} {
  set name [$inst getName]
  expr {[dict exists $before_insts $name] && [inst_state $inst] eq [dict get $before_insts $name]}
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
proc is_filler {inst} {
  global filler_masters
  expr {[[$inst getMaster] getName] in $filler_masters}
}
proc snapshot_insts {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      dict set state [$inst getName] [inst_state $inst]
    }
  }
  return $state
}
proc snapshot_nets {block} {
  set state [dict create]
  foreach net [signal_nets $block] {
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

# Only new and resized cells move: the others are locked while the
# placement is made legal, then get their own status back.
proc legalize_changed {block before_insts} {
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[unchanged $inst $before_insts]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  check_placement
}

# The wires of every net whose pins changed or whose cells moved or
# changed size are taken off, for the router to lay anew. Returns the
# touched nets by name and the count of wires taken off.
proc unroute_changed {block before_insts before_nets} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst] || [unchanged $inst $before_insts]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $before_nets $name] || [net_pins $net] ne [dict get $before_nets $name]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list $touched $destroyed]
}
