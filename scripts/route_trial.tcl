source [file join [file dirname [info script]] .. flow settings.tcl]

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

# failing endpoints by the units at both ends of their paths
proc unit_of {pin} {
  if {[regexp {^([^./]+)\.} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return top
}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 $slack]
  }
  lassign [dict get $units $key] count worst
  dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
}
set file [open $report_dir/3_route_trial_units.rpt w]
puts $file [format "%-40s %9s %10s" "from -> to" endpoints "worst ps"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
  puts $file [format "%-40s %9d %10.1f" $key {*}$value]
}
close $file
