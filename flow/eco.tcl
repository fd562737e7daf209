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

# 2. rounds of repair
# Every repaired net is routed again through the crowded middle of the die,
# where its new route can detour: on the layout with the full reroute one
# round with a 10 ps hold margin put 838 hold buffers on 26 failing ends,
# rerouted 1,715 nets and left setup at -78.8 ps from -17.8 ps. Hold is
# therefore padded by 4 ps here, and a second round repairs what the first
# round's routes cost.
# Setup is padded by 5 ps, because this extraction and sign-off's differ by
# a few ps on the worst input paths, in either direction. R10 read 7 ps
# better at sign-off, and the first layout with delay cells on the macro
# branches 1 ps worse (-0.8 ps).
set eco_hold_margin 4
set eco_setup_margin 5
set eco_rounds 2

proc eco_round {round} {
  global eco_hold_margin eco_setup_margin filler_masters report_dir mend_route
  set block [ord::get_db_block]

  # the cells and nets as routed
  set before_insts [snapshot_insts $block]
  set before_nets [snapshot_nets $block]

  # repair
  # Fill goes out, so that new and larger cells find room. Slew and load
  # keep a twentieth in hand; hold at the issue ports follows the routed
  # clock, so hold repair runs with scan_en freed as in the earlier stages.
  # The scan enable tree is held constant by case analysis in both modes,
  # so the timer skips its slews, but sign-off judges them: slew and load
  # are repaired with it freed too.
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin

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
