source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_db $build_dir/5_2_route.odb

read_timing_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_tcl

# detailed route again from the standing wires
# A route that ends on its time limit can stop in the middle of a new start,
# with many more violations than the pass before it. This round goes on from
# its wires.
route_in_detail $report_dir/5_3_route_drc.rpt
write_db $build_dir/5_3_route.odb
