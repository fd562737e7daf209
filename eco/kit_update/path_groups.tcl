# path groups by interface, macros and clock
set groups {issue register_file cache ahb scan macros clk hclk}
proc define_groups {} {
  set macros [get_cells -filter "ref_name =~ fakeram7_64x256 || ref_name =~ fakeregfile_64x64" *]
  foreach {group pattern} {issue issue_* register_file rf_* cache dc_* ahb ahb_* scan scan_*} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs] > 0} {
      group_path -name $group -from $inputs
    }
    if {[llength $outputs] > 0} {
      group_path -name $group -to $outputs
    }
  }
  group_path -name macros -to [get_pins -of_objects $macros -filter "direction == input"]
  group_path -name macros -from $macros
}

# worst and total negative slack of each group, setup and hold, at every corner
proc group_slacks {} {
  global groups
  set slacks [dict create]
  foreach corner {SS TT FF} {
    foreach delay {max min} {
      foreach group $groups {
        set worst {}
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $group \
            -group_path_count 1 -endpoint_path_count 1] {
          set worst [get_property $path slack]
        }
        if {$worst ne {} && $worst < 0} {
          foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $group \
              -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
            set total [expr {$total + [get_property $path slack]}]
            incr failing
          }
        }
        dict set slacks $corner $delay $group [list $worst $total $failing]
      }
    }
  }
  return $slacks
}

proc report_slacks {title slacks} {
  global groups
  note "== $title"
  note [format "  %-6s %-14s %9s %9s %6s %9s %9s %6s" corner group "setup WNS" "TNS" ends "hold WNS" "TNS" ends]
  foreach corner {SS TT FF} {
    foreach group $groups {
      set row [format "  %-6s %-14s" $corner $group]
      foreach delay {max min} {
        lassign [dict get $slacks $corner $delay $group] worst total failing
        if {$worst eq {}} {
          append row [format " %9s %9s %6s" - - -]
        } else {
          append row [format " %9.1f %9.1f %6d" $worst $total $failing]
        }
      }
      note $row
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set limits [sta::redirect_string_end]
  note "  slew and load violations: [regexp -all -line {VIOLATED} $limits] pins"
}
