# the kit update taken by ECO on the signed-off vlsu database: the same
# limits, judged with the updated kit's Liberty and its raised wire capacitance
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

# setup at SS, hold at SS and FF, each with the updated Liberty and RC rules
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeregfile_64x64 = 1.5 }

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# ahb clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

# scan shift
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# vector issue
[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# register file lanes
[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# data cache channels
[[timing.port]]
name = ["dc_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

# ahb-lite, against hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan ports at functional speed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in shift, 40% of the shift period outside
[[timing.port]]
name = ["issue_*", "rf_*", "dc_*", "ahb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load, every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload
[[goal]]
figure = "bench_unit_load_lines_per_cycle"
min = 0.97

[[goal]]
figure = "bench_unit_store_lines_per_cycle"
min = 0.97

[[goal]]
figure = "bench_segment_load_lines_per_cycle"
min = 0.97

[[goal]]
figure = "bench_segment_store_lines_per_cycle"
min = 0.97

[[goal]]
figure = "bench_gather_lines_per_cycle"
min = 0.97

# back-to-back segment loads of 2, 4 and 8 fields, one line per cycle,
# at the longest cache round trip that the unit covers at full rate
[[goal]]
figure = "bench_segment_rate_nf2_lines_per_cycle"
min = 0.97

[[goal]]
figure = "bench_segment_rate_nf4_lines_per_cycle"
min = 0.97

[[goal]]
figure = "bench_segment_rate_nf8_lines_per_cycle"
min = 0.97

# back-to-back segment stores of full registers and 2, 4 and 8 fields, one line per cycle
[[goal]]
figure = "bench_segment_store_rate_nf2_lines_per_cycle"
min = 0.97

[[goal]]
figure = "bench_segment_store_rate_nf4_lines_per_cycle"
min = 0.97

[[goal]]
figure = "bench_segment_store_rate_nf8_lines_per_cycle"
min = 0.97

# gathers of full registers with LANES elements in each line, one per lane, one coalesced line per cycle, worst element width
[[goal]]
figure = "bench_gather_coalesced_lines_per_cycle"
min = 0.97

# response register to write-port register, worst over all runs
[[goal]]
figure = "bench_max_load_latency_cycles"
max = 6

# outline frozen with the signed-off vlsu database, at most that of the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 64000.0
