source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

set_thread_count $threads
read_db $build_dir/3_place.odb
read_libs $setup_corner
read_sdc $func_sdc
source $rc_tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# a first global route of the placed design, kept only for its congestion and wire delays
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_route_trial_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_route_trial_paths.rpt

report_units $report_dir/3_route_trial_units.rpt
