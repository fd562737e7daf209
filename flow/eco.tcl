source [file join [file dirname [info script]] settings.tcl]

# ECO on the routed design: the last hold, slew, load and setup misses are
# repaired on the extracted wires of the route, and only the nets that the
# repair touched are routed again.

set_thread_count $threads
read_db $build_dir/5_3_route.odb

read_timing_corners
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# The layout tool's hook may give the extraction options of its own and a
# command that mends what detailed routing left.
set extract_extra {}
set mend_route {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/eco.tcl]} {
  source $::env(LAYOUT_HOOKS)/eco.tcl
}

proc extract_routed {} {
  global rcx_rules extract_extra build_dir
  extract_parasitics -ext_model_file $rcx_rules {*}$extract_extra
  write_spef $build_dir/5_4_eco.spef
  read_spef $build_dir/5_4_eco.spef
}

# The port budgets count from the register clock pin nearest the mean
# arrival, so the constraints are read once the clock wires are extracted.
proc time_routed {} {
  global func_sdc
  extract_routed
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] reports.tcl]
set report $report_dir/5_4_eco.rpt
file delete $report

# 1. what routing left
if {$mend_route ne ""} {
  note "markers left after mending the route: [{*}$mend_route]"
}
time_routed
report_stage $report "routed design, before the ECO"
report_stage_paths $report_dir/5_4_eco_before_paths.rpt

# 2. rounds of repair, with the margins of the settings
set eco_rounds 2

proc eco_round {round} {
  global filler_masters report_dir mend_route
  set block [ord::get_db_block]

  # the cells and nets as routed
  set before_insts [snapshot_insts $block]
  set before_nets [snapshot_nets $block]

  # Fill goes out, so that new and larger cells find room.
  remove_fillers
  global_route -start_incremental
  repair_routed

  legalize_changed $block $before_insts
  lassign [unroute_changed $block $before_insts $before_nets] touched destroyed
  set new_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
      incr new_cells
    }
  }
  note "round $round: new cells $new_cells, nets routed again [dict size $touched], wires taken off $destroyed"
  global_route -end_incremental -congestion_report_file $report_dir/5_4_eco_congestion.rpt

  # fill, then the route
  filler_placement $filler_masters
  global_connect
  route_in_detail $report_dir/5_4_eco_drc.rpt
  if {$mend_route ne ""} {
    note "round $round: markers left after mending its route: [{*}$mend_route]"
  }
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_round $round
  time_routed
  report_stage $report "after ECO round $round"
}
write_db $build_dir/5_4_eco.odb

# 3. the result on its own extracted wires
report_stage_paths $report_dir/5_4_eco_paths.rpt
puts [exec cat $report]
