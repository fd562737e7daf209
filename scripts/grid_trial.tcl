source [file join [file dirname [info script]] .. flow settings.tcl]

# the routed layout with its grid laid again at other strap pitches
set_thread_count $threads
read_db $env(SOURCE_DIR)/6_final.odb
set m6_strap_pitch $env(M6_STRAP_PITCH)
set m7_strap_pitch $env(M7_STRAP_PITCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_voltage_domain -name Core -power VDD -ground VSS
pdngen -ripup
pdngen -reset
source $flow_dir/pdn_grid.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# tracks that the straps of each layer take
set die [$block getDieArea]
foreach layer_name {M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set covered 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          if {[$layer getDirection] eq "VERTICAL"} {
            set covered [expr {$covered + double([$box getDX]) * [$box getDY] / [$die dy]}]
          } else {
            set covered [expr {$covered + double([$box getDX]) * [$box getDY] / [$die dx]}]
          }
        }
      }
    }
  }
  set span [expr {[$layer getDirection] eq "VERTICAL" ? [$die dx] : [$die dy]}]
  puts [format "straps %s: %.1f%% of the layer's width" $layer_name [expr {100.0 * $covered / $span}]]
}

file mkdir $env(TRIAL_DIR)
write_def $env(TRIAL_DIR)/6_final.def
