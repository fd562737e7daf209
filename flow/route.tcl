source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_thread_count $threads
read_db $build_dir/4_cts.odb

read_timing_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# global route
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the routed wires
# Repairs go in between incremental routes, so the routes that they were
# timed on stay. A full route after them took other detours and undid them
# (-71 ps and slews of 620 ps on a 320 ps limit).
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion.rpt
  estimate_parasitics -global_routing
}
check_placement

# The repairs' incremental routes detour round the crowded middle of the
# die: they left 42,830 tracks over 115% of detailed capacity and -177 ps.
# One full route of all nets after them left 16,373 tracks and -58 ps.
global_route -verbose -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing

# Fill goes in before the wires, so no decap cell lands against a routed
# M1 shape. It has no pins, so the global routes stand.
filler_placement $filler_masters
global_connect
write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_route.guide

# reports after global route
set report $report_dir/5_1_grt.rpt
file delete $report
report_stage $report
report_stage_paths $report_dir/5_1_grt_paths.rpt
puts [exec cat $report]

# A trial stops here, to be judged on its global route.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  exit
}

# detailed route
route_in_detail $report_dir/5_2_route_drc.rpt
write_db $build_dir/5_2_route.odb
