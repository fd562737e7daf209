source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/pdn_grid.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# nothing of the grid may enter the keep-out below M5
set keepout_dbu [lmap value [list [expr {$keepout_x0 * $die_width}] 0 $die_width [expr {$keepout_y1 * $die_height}]] {
  expr {round($value * $dbu)}
}]
lassign $keepout_dbu kx0 ky0 kx1 ky1
set intruders 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] ni $keepout_layers} {
        continue
      }
      if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  error "$intruders supply shapes below M5 inside the keep-out"
}

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
