source [file join [file dirname [info script]] .. .. flow settings.tcl]

set start_dir $::env(ECO_START_DIR)
set kit_dir $::env(KIT_UPDATE_DIR)
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
source $kit_dir/libs.tcl

set_thread_count $threads
read_db $start_dir/6_final.odb
set block [ord::get_db_block]

set extract_extra {}
set mend_route {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/eco_kit.tcl]} {
  source $::env(LAYOUT_HOOKS)/eco_kit.tcl
}

source [file join [file dirname [info script]] .. .. flow eco_procs.tcl]
set report $report_dir/eco_kit.rpt
file delete $report

# The start database is mended before the swaps, because afterwards every
# swapped flop overlaps its neighbour until it is legalized.
if {$mend_route ne ""} {
  note "== router markers in the start database after mending: [{*}$mend_route]"
}

set start_insts [snapshot_insts $block]
set start_nets [snapshot_nets $block]

# banned cells swapped
# The swap is made in the database before any Liberty is read, because the
# updated Liberty has no banned cell and could not time one.
set replacements [dict create]
set table [open $kit_dir/replacements.txt]
while {[gets $table line] >= 0} {
  lassign $line banned legal
  dict set replacements $banned $legal
}
close $table

set db [ord::get_db]
set swaps [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $replacements $master]} {
    set legal [dict get $replacements $master]
    if {![$inst swapMaster [$db findMaster $legal]]} {
      error "[$inst getName]: $master could not be swapped for $legal"
    }
    dict incr swaps "$master $legal"
  }
}
note "== banned cells swapped"
set swapped 0
foreach key [lsort [dict keys $swaps]] {
  lassign $key banned legal
  note [format "  %-24s -> %-24s %7d" $banned $legal [dict get $swaps $key]]
  incr swapped [dict get $swaps $key]
}
note "  $swapped instances"

# corners with the updated kit
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib $kit_update_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source $kit_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $kit_update_banned]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

proc extract_routed {} {
  global kit_dir extract_extra build_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_extra
  write_spef $build_dir/eco_kit.spef
  read_spef $build_dir/eco_kit.spef
}

# The port budgets count from the register clock pin nearest the mean
# arrival, so the constraints are read once the clock wires are extracted.
set groups_defined 0
proc time_routed {} {
  global func_sdc groups_defined
  extract_routed
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  if {!$groups_defined} {
    define_groups
    set groups_defined 1
  }
}

source [file join [file dirname [info script]] path_groups.tcl]

time_routed
set before [group_slacks]
report_slacks "after the swaps, before repair (raised wire capacitance, extracted)" $before
set slack_rows [list before $before]

# rounds of repair
# Each round repairs as the routed ECO of the flow does, with its margins,
# at all three corners at once. Only the swapped cells and the
# repair's own cells are legalized, and only their nets are routed again.
set rerouted [dict create]
proc eco_round {round before_insts before_nets} {
  global filler_masters report_dir mend_route block rerouted build_dir slack_rows

  remove_fillers
  global_route -start_incremental
  repair_routed
  set repaired [group_slacks]
  report_slacks "round $round: after repair (routes of the changed nets estimated)" $repaired
  lappend slack_rows "round $round repaired" $repaired

  legalize_changed $block $before_insts
  lassign [unroute_changed $block $before_insts $before_nets] touched destroyed
  foreach name [dict keys $touched] {
    dict set rerouted $name 1
  }
  note "round $round: nets routed again [dict size $touched], wires taken off $destroyed"
  global_route -end_incremental -congestion_report_file $report_dir/eco_kit_congestion.rpt

  filler_placement $filler_masters
  global_connect
  write_db $build_dir/eco_kit_round${round}_placed.odb
  write_def $build_dir/eco_kit_round${round}_placed.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/eco_kit_round${round}_placed.v
  note "round $round: placed database written, detailed routing started"

  route_in_detail $report_dir/eco_kit_drc.rpt
  if {$mend_route ne ""} {
    note "round $round: router markers left after mending its route: [{*}$mend_route]"
  }
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round == 1} {
    eco_round $round $start_insts $start_nets
  } else {
    eco_round $round [snapshot_insts $block] [snapshot_nets $block]
  }
  time_routed
  set routed [group_slacks]
  report_slacks "round $round: routed and extracted" $routed
  lappend slack_rows "round $round routed" $routed
}

# what changed against the start database
set added 0
set resized 0
set moved 0
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    incr added
    dict incr kinds [[$inst getMaster] getName]
    continue
  }
  lassign [dict get $start_insts $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set removed 0
dict for {name state} $start_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note "== changes against the start database"
note "  cells added $added, removed $removed, resized or swapped $resized (of which $swapped swapped), moved $moved"
note "  nets routed again [dict size $rerouted]"
set shown 0
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  if {[incr shown] > 10} {
    break
  }
  note [format "  added %-26s %6d" $master $count]
}

# slack table, worst setup and hold at each corner
note "== worst slack by stage (ps)"
set header [format "  %-20s" stage]
foreach corner {SS TT FF} {
  append header [format " %9s %9s" "$corner setup" "$corner hold"]
}
note $header
foreach {stage slacks} $slack_rows {
  set row [format "  %-20s" $stage]
  foreach corner {SS TT FF} {
    foreach delay {max min} {
      set worst {}
      foreach group [dict keys [dict get $slacks $corner $delay]] {
        set value [lindex [dict get $slacks $corner $delay $group] 0]
        if {$value ne {} && ($worst eq {} || $value < $worst)} {
          set worst $value
        }
      }
      append row [format " %9s" [expr {$worst eq {} ? "-" : [format %.1f $worst]}]]
    }
  }
  note $row
}

global_connect
check_placement
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v
