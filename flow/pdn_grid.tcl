# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails, via stacks up to the M8 and M9 mesh, pins on M9
define_pdn_grid -name core -voltage_domains Core -pins $power_layer_max
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.1 -pitch $m6_strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.544 -pitch $m7_strap_pitch -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing 1.0 -pitch $strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing 1.0 -pitch $strap_pitch -offset 4.0

# a strap pair just outside each edge of the keep-out and of each macro
# group, because rows that end there are fed from one side only
source $flow_dir/boxes.tcl

set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]
lassign $keepout_fraction keepout_x0 keepout_y0 keepout_x1 keepout_y1
set edges {}
foreach group [macro_groups] {
  lassign [lmap value $group {expr {$value / double($dbu)}}] x0 y0 x1 y1
  lappend edges [list west $x0] [list east $x1] [list south $y0] [list north $y1]
}
lappend edges [list west [expr {$keepout_x0 * $die_width}]]
lappend edges [list north [expr {$keepout_y1 * $die_height}]]

set pair_m5 [expr {2 * $m5_strap_width + 0.072}]
set pair_m6 [expr {2 * $m6_strap_width + 0.1}]
foreach edge $edges {
  lassign $edge side position
  switch $side {
    west {set start [expr {$position - $macro_halo - $edge_strap_clearance - $pair_m5}]}
    east {set start [expr {$position + $macro_halo + $edge_strap_clearance}]}
    south {set start [expr {$position - $macro_halo - $edge_strap_clearance - $pair_m6}]}
    north {set start [expr {$position + $macro_halo + $edge_strap_clearance}]}
  }
  if {$side in {west east}} {
    set layer M5
    set width $m5_strap_width
    set spacing 0.072
    set offset [expr {round(($start - $core_x0) / 0.048) * 0.048}]
    set limit [expr {$core_x1 - $core_x0}]
    set pitch $strap_pitch
  } else {
    set layer M6
    set width $m6_strap_width
    set spacing 0.1
    set offset [expr {round(($start - $core_y0) / 0.064) * 0.064}]
    set limit [expr {$core_y1 - $core_y0}]
    set pitch $m6_strap_pitch
  }
  # a regular pair already close to the edge serves it
  set phase [expr {fmod($offset - 2.7 + 100 * $pitch, $pitch)}]
  set clash [expr {min($phase, $pitch - $phase)}]
  if {$offset < 0 || $offset > $limit - 2 || $clash < 1.0} {
    puts "edge strap at $side $position: served by the regular straps"
    continue
  }
  puts "edge strap at $side $position: $layer offset $offset"
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch [expr {$limit + 10}] -offset $offset -number_of_straps 1
}

# Each transposer bank draws its supply through its macro straps and the M6
# straps beside it. With M7 at twice the pitch of M6 the banks dropped 2.85%
# against 1.61%, so over their row M7 keeps the pitch of the straps below.
set m7_span [expr {$core_x1 - $core_x0}]
set bank_box [macro_group_box $xpose_master]
if {$m7_strap_pitch > $strap_pitch && $bank_box ne {}} {
  lassign [lmap value $bank_box {expr {$value / double($dbu)}}] bank_x0 bank_y0 bank_x1 bank_y1
  for {set offset [expr {5.4 + $strap_pitch}]} {$offset < $m7_span - 2} {set offset [expr {$offset + $m7_strap_pitch}]} {
    set x [expr {$core_x0 + $offset}]
    if {$x > $bank_x0 - $strap_pitch && $x < $bank_x1 + $strap_pitch} {
      add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.544 \
        -pitch [expr {$m7_span + 10}] -offset $offset -number_of_straps 1
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays break the cut spacing on V6 to V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros strapped from above on M5, tied into the core M6 straps
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_masters \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 2.16 -offset 0.96
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# the kit gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.90000e-03

