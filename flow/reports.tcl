# reports of the layout stages

# area, worst slacks, slew and load misses, added to a stage's report under an optional title
proc report_stage {file {title ""}} {
  if {$title ne ""} {
    set out [open $file a]
    puts $out "== $title"
    close $out
  }
  sta::redirect_file_append_begin $file
  report_design_area
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}

# the worst setup paths at SS and hold paths at FF
proc report_stage_paths {file} {
  sta::redirect_file_begin $file
  report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# failing endpoints by the units at both ends of their paths
proc unit_of {pin} {
  if {[regexp {^([^./]+)\.} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return top
}
proc report_units {file} {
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
  set out [open $file w]
  puts $out [format "%-40s %9s %10s" "from -> to" endpoints "worst ps"]
  foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
    puts $out [format "%-40s %9d %10.1f" $key {*}$value]
  }
  close $out
}
