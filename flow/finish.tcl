source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_db $build_dir/5_4_eco.odb

global_connect
check_placement

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v
