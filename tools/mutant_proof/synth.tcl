source flow/settings.tcl
set out_dir $env(UNIT_DIR)
set_thread_count 1
foreach lib [corner_libs $setup_corner] { read_liberty $lib }
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
set synth_dont_use [lsearch -all -inline -not $dont_use_cells DFF*]
lappend synth_dont_use DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
set_dont_use $synth_dont_use
read_rtl -top vlsu_xpose rtl/vlsu_pkg.sv rtl/vlsu_clock_gate.sv rtl/vlsu_sram_xp.sv $env(XPOSE_FILE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc $env(UNIT_SDC)
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/vlsu_xpose.v
report_results > $out_dir/results.txt
