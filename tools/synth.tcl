# gatesyn script, run from the project's root by make synth, with the settings in the environment

source flow/settings.tcl

set out_dir $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# slow corner, every flavour, macros last
foreach lib [corner_libs $setup_corner] {
    read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}

# cells
# Flops are allowed here, but only those with a scan twin, so that every flop can be swapped after the
# floorplan. The flop with asynchronous set and clear stays for the reset synchronizers, which are kept
# out of scan.
set synth_dont_use [lsearch -all -inline -not $dont_use_cells DFF*]
lappend synth_dont_use DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
set_dont_use $synth_dont_use

# No clock gates are inferred here. Such a gate would have its test enable tied low and stop the scan
# chains behind it, so every gate comes from the RTL with scan_en on its test enable.

# sources
read_rtl -top $top -parameter LANES=$env(LANES) {*}$env(RTL_FILES)

# registers
# Every register of the text keeps its name and polarity, so that the sign-off rtl and equivalence
# checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

read_sdc -read_dir /opt/signoff $func_sdc

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
