source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_thread_count $threads
read_db $build_dir/2_pdn.odb
read_libs $setup_corner
read_sdc $func_sdc
source $rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# global placement, the fenced units first held in their boxes (regions.tcl)
foreach {name variable} {PLACE_FENCE_UNITS place_fence_units PLACE_SEED place_seed} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
set place_options [list -timing_driven -routability_driven -density $place_density -random_seed $place_seed]
if {$place_fence_units ne {} && $place_fence_units ne "none"} {
  set unit_map_file $build_dir/2_units.txt
  source $flow_dir/regions.tcl
  fence_units $place_fence_units
  global_placement {*}$place_options
  remove_fences
  global_placement -incremental {*}$place_options
} else {
  global_placement {*}$place_options
}
write_db $build_dir/3_1_global_place.odb

# scan chains by location
set scan_by_leaf 0
set scan_report 3_scan_chains.rpt
source $flow_dir/scan_stitch.tcl

# a buffer at every port but the clocks and scan_en, as the sign-off
# electrical check asks (scan_en gets its buffer tree below)
buffer_ports

# repair
# Slew and load keep a tenth in hand for the wires that routing adds.
# scan_en is held low in this mode, so it is freed for the first pass
# alone, which gives it a buffer tree without timing the shift paths here.
# The second pass mends what setup repair left. Setup repair keeps in hand
# what the kit-update trial takes from the worst path group.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Legalization moved a repaired path by up to 19 um and cost it 190 ps,
# so setup repair runs once more on the legal placement.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
optimize_mirroring

# every endpoint constrained, every register clocked
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "the placed design has unconstrained endpoints or clocking faults"
}
estimate_parasitics -placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# reports
set report $report_dir/3_place.rpt
set block [ord::get_db_block]
set cells 0
set taps 0
set slvt 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(S?DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]

set file [open $report w]
puts $file "cells (no taps)      $cells"
puts $file "tap cells            $taps"
puts $file "flops                $flops"
puts $file "buffers              $buffers"
puts $file [format "SLVT share           %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $file "scan_en port loads   $scan_enable_loads"
close $file
report_stage $report
sta::redirect_file_begin $report_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3
sta::redirect_file_end

report_units $report_dir/3_place_units.rpt
puts [exec cat $report]
