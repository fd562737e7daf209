source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views_dir

# the kit-update level brings its own wire models, and its Liberty below
foreach {name variable} {VIEWS_RC rc_tcl VIEWS_RULES rcx_rules} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable [file normalize $::env($name)]
  }
}

set extract_extra {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/views.tcl]} {
  source $::env(LAYOUT_HOOKS)/views.tcl
}

# The writers open their files with a comment of their own. It is replaced by
# a line that names this script, so that a committed copy says where it came from.
proc stamp_view {file comment} {
  set in [open $file]
  set text [read $in]
  close $in
  regsub -all -line {^#[^\n]*\n} $text {} text
  regsub -all -line {^[ \t]*/\*[^\n]*\*/[ \t]*\n} $text {} text
  set out [open $file w]
  puts -nonewline $out "$comment\n$text"
  close $out
}

proc microns {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  return [string trimright [string trimright $text 0] .]
}

# The die less the holes, as rectangles: slabs between the holes' x edges,
# each cut where holes cross it, and equal neighbours joined again.
proc cover {die holes} {
  lassign $die x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    lappend xs [expr {max($x0, min($x1, $hx0))}] [expr {max($x0, min($x1, $hx1))}]
  }
  set xs [lsort -integer -unique $xs]
  set cuts [dict create]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set first [lsearch -exact -integer -sorted $xs [expr {max($x0, min($x1, $hx0))}]]
    set last [lsearch -exact -integer -sorted $xs [expr {max($x0, min($x1, $hx1))}]]
    for {set slab $first} {$slab < $last} {incr slab} {
      dict lappend cuts $slab [list [expr {max($y0, $hy0)}] [expr {min($y1, $hy1)}]]
    }
  }
  set rects {}
  set open_spans {}
  set open_from $x0
  for {set slab 0} {$slab < [llength $xs] - 1} {incr slab} {
    set spans {}
    set y $y0
    if {[dict exists $cuts $slab]} {
      foreach cut [lsort -integer -index 0 [dict get $cuts $slab]] {
        lassign $cut cy0 cy1
        if {$cy0 > $y} {
          lappend spans [list $y $cy0]
        }
        set y [expr {max($y, $cy1)}]
      }
    }
    if {$y < $y1} {
      lappend spans [list $y $y1]
    }
    if {$spans ne $open_spans} {
      foreach span $open_spans {
        lappend rects [list $open_from [lindex $span 0] [lindex $xs $slab] [lindex $span 1]]
      }
      set open_spans $spans
      set open_from [lindex $xs $slab]
    }
  }
  foreach span $open_spans {
    lappend rects [list $open_from [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$view eq "abstract"} {
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

  # pin map: edge, layer and centre of each signal pin
  set pin_map [open $views_dir/${top}_pins.txt w]
  puts $pin_map [format "%-22s %-6s %-5s %-5s %8s %8s" pin dir edge layer x_um y_um]
  set named_bterms [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]
  foreach {name bterm} [concat {*}[lsort -dictionary -index 0 $named_bterms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set edge [expr {[$box xMin] <= [lindex $die 0] ? "west" : [$box xMax] >= [lindex $die 2] ? "east" :
                    [$box yMin] <= [lindex $die 1] ? "south" : [$box yMax] >= [lindex $die 3] ? "north" : "inner"}]
    puts $pin_map [format "%-22s %-6s %-5s %-5s %8s %8s" $name [string tolower [$bterm getIoType]] $edge \
                     [[$box getTechLayer] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $pin_map

  # areas free of block metal: routing blockages, and each signal pin with its spacing
  set keepout [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      dict lappend keepout [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set holes $keepout
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                                             [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      }
    }
  }

  # No block metal may stand in a routing blockage, or the chip would route
  # into it. The writer merges the blockages into the metal, so they are taken
  # out of this session's copy of the design first.
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set detail_lef $views_dir/${top}_detail.lef
  write_abstract_lef -bloat_factor 0 $detail_lef
  set in [open $detail_lef]
  set layer {}
  set inside 0
  set intruders 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> rx0 ry0 rx1 ry1] || ![dict exists $keepout $layer]} {
      continue
    }
    foreach hole [dict get $keepout $layer] {
      lassign $hole hx0 hy0 hx1 hy1
      if {$rx0 * $dbu < $hx1 && $rx1 * $dbu > $hx0 && $ry0 * $dbu < $hy1 && $ry1 * $dbu > $hy0} {
        incr intruders
        puts "block metal on $layer at ($rx0 $ry0) ($rx1 $ry1) lies in a routing blockage"
        break
      }
    }
  }
  close $in
  file delete $detail_lef
  if {$intruders > 0} {
    error "$intruders shapes of block metal lie in routing blockages"
  }

  # pins as the writer gives them, obstructions of our own
  # M8 carries the straps of the mesh under the M9 supply pins, so it is
  # covered too. M9 is left to the pins, where the chip grid joins them.
  set lef $views_dir/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set in [open $lef]
  set text [read $in]
  close $in
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\n" $text $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    error "no obstruction section in $lef"
  }
  set obs "\n  OBS"
  foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    append obs "\n    LAYER $name ;"
    foreach rect [cover $die $layer_holes] {
      append obs "\n      RECT [join [lmap value $rect {microns $value}]] ;"
    }
  }
  set text "[string range $text 0 $obs_start-1]$obs[string range $text $obs_end end]"
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  stamp_view $lef "# abstract of $top, written by flow/views.tcl (make views)"

} elseif {$view eq "timing"} {
  # one corner a session, so that no clock latency mixes corners
  set corner $::env(CORNER)
  if {[info exists ::env(VIEWS_LIBS)] && $::env(VIEWS_LIBS) ne ""} {
    source $::env(VIEWS_LIBS)
    foreach lib $kit_update_libs($corner) {
      read_liberty $lib
    }
  } else {
    read_libs $corner
  }

  # a cell without a timing view would drop its paths out of the model
  set unmapped {}
  foreach name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signals [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {
      expr {[$mterm getSigType] in {SIGNAL CLOCK} ? [$mterm getName] : [continue]}
    }]
    if {[llength $signals] > 0 && [llength [get_lib_cells -quiet */$name]] == 0} {
      lappend unmapped $name
    }
  }
  if {[llength $unmapped] > 0} {
    error "no Liberty at $corner for [llength $unmapped] masters: [lrange $unmapped 0 9]"
  }

  # parasitics of the layout tool's own extraction, or those of a sign-off run
  set spef $views_dir/${top}_$corner.spef
  if {[info exists ::env(VIEWS_SPEF_DIR)] && $::env(VIEWS_SPEF_DIR) ne ""} {
    file copy -force $::env(VIEWS_SPEF_DIR)/$corner.spef $spef
  } else {
    source $rc_tcl
    extract_parasitics -ext_model_file $rcx_rules {*}$extract_extra
    write_spef $spef
  }
  read_spef $spef

  # The port budgets count from the mean clock arrival, so the constraints
  # are read once the clock wires carry their parasitics.
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set lib $views_dir/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner -cell_name $top $lib
  stamp_view $lib "/* timing model of $top at $corner, written by flow/views.tcl (make views) */"

} else {
  error "VIEW must be abstract or timing, not $view"
}
