# constraints of the shift mode, copied by scripts/views.mk from constraints/vlsu_shift.sdc
# ps and fF, the units of the ASAP7 libraries

source /opt/signoff/sdc.tcl

set shift_period 10000

# clocks
# Both clocks come from the tester at the same rate, but they keep their own trees and stay unrelated.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan enable is held high in this mode
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their own delays are derated by twice the usual margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# core ports on clk, 40% of the shift period outside
set outside [at_mean_arrival clk]
set core_in [get_ports -filter "direction == input" {issue_* rf_* dc_*}]
set core_out [get_ports -filter "direction == output" {issue_* rf_* dc_*}]
set_input_delay {*}$outside -min 0 $core_in
set_input_delay {*}$outside -max 4000 $core_in
set_output_delay {*}$outside -min 0 $core_out
set_output_delay {*}$outside -max 4000 $core_out

# ahb-lite on hclk
set outside [at_mean_arrival hclk]
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -min 0 $ahb_in
set_input_delay {*}$outside -max 4000 $ahb_in
set_output_delay {*}$outside -min 0 $ahb_out
set_output_delay {*}$outside -max 4000 $ahb_out

# scan ports, each chain on the clock of its own domain
# Chain 15 holds the hclk registers and every other chain the clk registers. scan_en rides with clk.
set hclk_scan {scan_in[15] scan_out[15]}
set scan_in [get_ports -filter "direction == input" {scan_in* scan_en}]
set scan_out [get_ports -filter "direction == output" scan_out*]
foreach clock {clk hclk} {
    set outside [at_mean_arrival $clock]
    set ports_in {}
    foreach port $scan_in {
        if {([get_full_name $port] in $hclk_scan) == ($clock eq "hclk")} {
            lappend ports_in $port
        }
    }
    set ports_out {}
    foreach port $scan_out {
        if {([get_full_name $port] in $hclk_scan) == ($clock eq "hclk")} {
            lappend ports_out $port
        }
    }
    set_input_delay {*}$outside -min 0 $ports_in
    set_input_delay {*}$outside -max 4000 $ports_in
    set_output_delay {*}$outside -min 0 $ports_out
    set_output_delay {*}$outside -max 4000 $ports_out
}

# crossings from hclk to clk
# The first stages of the core-side synchronizers sample the bus side's handshake registers.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_cells u_csr.u_sync.first_stage*]
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_csr.u_sync.first_stage*]
# The control word is held stable while its request is up, so the core may load it at any edge.
set_max_delay $shift_period -ignore_clock_latency -from [get_cells u_ahb.ctrl_data*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_ahb.ctrl_data*] -to [get_clocks clk]

# crossings from clk to hclk
# The first stages of the bus-side synchronizers sample the core side's handshake registers.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_ahb.u_sync.first_stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_ahb.u_sync.first_stage*]
# The counter sample is held stable while its acknowledge is up, so the bus side may load it at any edge.
set_max_delay $shift_period -ignore_clock_latency -from [get_cells u_csr.count_data*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_csr.count_data*] -to [get_clocks hclk]

# resets
# Each reset input only clears the flops of its synchronizers, which release it two edges later, and
# hresetn also the bus side's early copy, which releases one edge later.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
