source [file join [file dirname [info script]] .. .. flow settings.tcl]

# slack of each path group on the signed-off database, with the kit as installed, for the kit-update record
set start_dir $::env(ECO_START_DIR)
set_thread_count $threads
read_db $start_dir/6_final.odb
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $rc_tcl

set extract_extra {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/eco_kit.tcl]} {
  source $::env(LAYOUT_HOOKS)/eco_kit.tcl
}
extract_parasitics -ext_model_file $rcx_rules {*}$extract_extra
write_spef $report_dir/start.spef
read_spef $report_dir/start.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. .. flow eco_procs.tcl]
set report $report_dir/start_slacks.rpt
file delete $report
source [file join [file dirname [info script]] path_groups.tcl]
define_groups
report_slacks "signed-off database, kit as installed (extracted)" [group_slacks]
