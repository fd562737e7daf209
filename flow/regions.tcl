# unit boxes for global placement
# Each unit gets a box where the floorplan's data flow puts it, derived from
# the core, the keep-out, the two macro groups and the pin spans. The units
# of place_fence_units are fenced in theirs for global placement alone, so
# repair and legalization run without the fences.

source $flow_dir/boxes.tcl

set guide_block [ord::get_db_block]
set guide_dbu [$guide_block getDbUnitsPerMicron]

proc guide_um {value} {
  global guide_dbu
  return [expr {double($value) / $guide_dbu}]
}

# span in um of the ports whose names start with one of the prefixes
proc port_span {prefixes} {
  global guide_block
  set ports {}
  foreach bterm [$guide_block getBTerms] {
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  if {$ports eq {}} {
    error "no port starts with $prefixes"
  }
  return [lmap value [bounding_box $ports] {guide_um $value}]
}

# cell area by unit, from the unit map
proc unit_area {unit} {
  global unit_area
  if {![dict exists $unit_area $unit]} {
    return 0.0
  }
  return [dict get $unit_area $unit]
}

set unit_of [dict create]
set unit_area [dict create]
set unit_cells [dict create]
set map [open $unit_map_file]
while {[gets $map line] >= 0} {
  lassign $line name unit
  dict set unit_of $name $unit
}
close $map
foreach inst [$guide_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $unit_of $name]} {
    continue
  }
  set unit [dict get $unit_of $name]
  dict lappend unit_cells $unit $inst
  dict set unit_area $unit [expr {[unit_area $unit] + [guide_um [$master getWidth]] * [guide_um [$master getHeight]]}]
}
if {[dict size $unit_cells] == 0} {
  error "no cell of the unit map is in the design"
}


# floorplan landmarks
set core [$guide_block getCoreArea]
set core_x0 [guide_um [$core xMin]]
set core_y0 [guide_um [$core yMin]]
set core_x1 [guide_um [$core xMax]]
set core_y1 [guide_um [$core yMax]]
set keepout_x0 $core_x1
set keepout_y1 $core_y0
foreach blockage [$guide_block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    set keepout_x0 [expr {min($keepout_x0, [guide_um [$box xMin]])}]
    set keepout_y1 [expr {max($keepout_y1, [guide_um [$box yMax]])}]
  }
}
lassign [lmap value [macro_group_box $sdb_master] {guide_um $value}] sdb_x0 sdb_y0 sdb_x1 sdb_y1
lassign [lmap value [macro_group_box $xpose_master] {guide_um $value}] row_x0 row_y0 row_x1 row_y1
lassign [port_span issue_] issue_x0 - issue_x1 -
lassign [port_span ahb_] - ahb_y0 - ahb_y1
lassign [port_span {dc_req dc_rsp}] cache_x0 - cache_x1 -

# boxes, west to east as the data flow runs
# The west column holds the queue under the issue pins and the address
# generator beside it, above the store data macros. The store data buffer's
# logic sits on its macros, the drain in the south band around and below them
# toward the request pins. The transposer keeps its row and the band under
# it, the writeback the north-east corner by the write-port pins, and the
# load path the band above the keep-out from the response pins up to the row.
set band_y0 [expr {$sdb_y1 + $macro_halo}]
set column_x1 [expr {$row_x0 - $macro_halo}]
proc width_for {unit height {extra {}}} {
  global place_density
  set area [unit_area $unit]
  foreach other $extra {
    set area [expr {$area + [unit_area $other]}]
  }
  return [expr {$area / $place_density / $height}]
}
set west_height [expr {$core_y1 - $band_y0}]
set lsq_x1 [expr {$core_x0 + [width_for u_lsq $west_height {u_csr u_ahb}]}]
set guide_boxes [dict create]
dict set guide_boxes u_ahb [list $core_x0 $ahb_y0 $lsq_x1 $ahb_y1]
dict set guide_boxes u_csr [list $core_x0 $ahb_y0 $lsq_x1 $ahb_y1]
dict set guide_boxes u_lsq [list $core_x0 $band_y0 $lsq_x1 $core_y1]
dict set guide_boxes u_agen [list $lsq_x1 $band_y0 [expr {min($column_x1, $lsq_x1 + [width_for u_agen $west_height])}] $core_y1]
set sdb_height [expr {[width_for u_sdb [expr {$sdb_x1 - $sdb_x0}]]}]
dict set guide_boxes u_sdb [list $sdb_x0 $sdb_y1 $sdb_x1 [expr {$sdb_y1 + max($sdb_height, 2 * $macro_halo)}]]
dict set guide_boxes u_drain [list $cache_x0 $core_y0 [expr {min($keepout_x0, $sdb_x1 + $macro_halo)}] $band_y0]
dict set guide_boxes u_xpose [list $row_x0 [expr {$row_y0 - ($row_y1 - $row_y0)}] $row_x1 $row_y1]
set wb_x0 [expr {$row_x1 + $macro_halo}]
dict set guide_boxes u_wb [list $wb_x0 $row_y0 $core_x1 $core_y1]
dict set guide_boxes u_load [list [expr {$sdb_x1 + $macro_halo}] $keepout_y1 $core_x1 $row_y0]
foreach {unit box} $guide_boxes {
  puts [format "guide %-8s %8.0f um2 of cells in (%.1f %.1f) to (%.1f %.1f) um" $unit [unit_area $unit] {*}$box]
}

# fences: a region for each unit of place_fence_units, kept for global placement alone
set guide_regions {}
proc fence_units {units} {
  global guide_boxes unit_cells guide_dbu guide_block guide_regions
  foreach unit $units {
    set region [odb::dbRegion_create $guide_block guide_$unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [dict get $guide_boxes $unit] {expr {round($value * $guide_dbu)}}]
    set group [odb::dbGroup_create $region guide_$unit]
    foreach inst [dict get $unit_cells $unit] {
      $group addInst $inst
    }
    lappend guide_regions [list $region $group]
  }
}
proc remove_fences {} {
  global guide_regions
  foreach pair $guide_regions {
    lassign $pair region group
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set guide_regions {}
}
