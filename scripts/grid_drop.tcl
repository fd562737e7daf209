source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/3_place.def"}]
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.2}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libs TT
read_def $layout
read_sdc $func_sdc
source $rc_tcl

# the kit gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.90000e-03

# Cells switch at a fixed activity, and the macros draw the power that the
# specification gives them in place of their Liberty figures.
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set macro_power {fakeram7_64x256 3.0e-3 fakeregfile_64x64 1.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power

# static drop at 0.70 V, fed from the M9 pins
foreach {net volts} {VDD 0.70 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $report_dir/drop_$net.csv
}
