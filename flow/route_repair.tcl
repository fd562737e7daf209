source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_db $build_dir/5_2_route.odb

# setup at SS, hold at SS and FF
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_tcl

# detailed route again from the standing wires
# A route that ends on its time limit can stop in the middle of a new start,
# with many more violations than the pass before it. This round goes on from
# its wires.
set detailed_route_extra {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/route.tcl]} {
  source $::env(LAYOUT_HOOKS)/route.tcl
}
detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1 {*}$detailed_route_extra
write_db $build_dir/5_3_route.odb
