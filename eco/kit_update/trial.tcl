source [file join [file dirname [info script]] .. .. flow settings.tcl]

set kit_dir [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "$project_dir/build/kit_update"}]

set_thread_count $threads
read_db $build_dir/3_place.odb
read_libs $setup_corner
read_sdc $func_sdc

source [file join [file dirname [info script]] path_groups.tcl]
define_groups

# worst and total negative setup slack of each group at the setup corner
proc setup_slacks {} {
  global groups
  set slacks {}
  foreach group $groups {
    set worst {}
    set total 0.0
    foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    dict set slacks $group [list $worst $total]
  }
  return $slacks
}

# before: the kit as installed
source $rc_tcl
estimate_parasitics -placement
set before [setup_slacks]

# banned cells swapped to their nearest legal variant
set replacements {}
set table [open $kit_dir/replacements.txt]
while {[gets $table line] >= 0} {
  lassign $line banned legal
  dict set replacements $banned $legal
}
close $table

set swapped {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $replacements $master]} {
    replace_cell $inst [get_lib_cells */[dict get $replacements $master]]
    dict incr swapped $master
  }
}
detailed_placement

# after: raised wire capacitance
source $kit_dir/setRC.tcl
estimate_parasitics -placement
set after [setup_slacks]

set left 0
foreach inst [get_cells *] {
  if {[dict exists $replacements [get_property $inst ref_name]]} {
    incr left
  }
}

set report [open $kit_dir/trial.rpt w]
puts $report "swapped instances"
dict for {master count} $swapped {
  puts $report [format "  %-28s %6d -> %s" $master $count [dict get $replacements $master]]
}
if {[dict size $swapped] == 0} {
  puts $report "  none: the placed database holds no banned cell"
}
puts $report "banned instances left: $left"
puts $report ""
puts $report [format "%-14s %10s %10s %10s %12s %12s" group "WNS before" "WNS after" change "TNS before" "TNS after"]
foreach group $groups {
  lassign [dict get $before $group] worst_before total_before
  lassign [dict get $after $group] worst_after total_after
  if {$worst_before eq {} || $worst_after eq {}} {
    puts $report [format "%-14s %10s" $group "no paths"]
    continue
  }
  puts $report [format "%-14s %10.1f %10.1f %10.1f %12.1f %12.1f" $group $worst_before $worst_after \
    [expr {$worst_after - $worst_before}] $total_before $total_after]
}
puts $report ""
puts $report "slack in ps at $setup_corner with 5% derates, placement wire estimates, ideal clocks"
close $report
puts [exec cat $kit_dir/trial.rpt]
if {$left > 0} {
  error "$left banned instances left after the swap"
}
