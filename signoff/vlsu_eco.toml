include = "signoff/vlsu_eco.limits.toml"
design = "design.json"
patience = 6

# another layout, start or kit update: -D layout=FOLDER, -D start=FOLDER, -D kit=FOLDER
[vars]
layout = "build/vlsu_eco"
start = "build/vlsu"
kit = "build/kit_update"

# the block's synthesized netlist with the banned cells swapped (make build/vlsu_eco/synth/vlsu.v)
[files]
synth = "$layout/synth/vlsu.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the updated kit: Liberty without the banned cells, and extraction rules with the raised wire capacitance
[[corner]]
name = "SS"
lib = ["$kit/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "$kit/rcx_patterns.rules"

# The macros' places and the grid below M8 are held by the project's own check (make check-eco-frozen).
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the kit update is taken by ECO on the signed-off database, whose outline, pins and upper power mesh stay"

[[mode]]
name = "func"
sdc = ["constraints/vlsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# resets
# the bus side's early copy of hresetn is a single flop on purpose
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["hresetn_early"]
reason = "a single flop, cleared by hresetn together with the bus reset synchronizer and released one edge ahead of it. It only masks the wait of a transfer taken before the release, so that ahb_hreadyout rises as soon as hresetn falls again"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset input clears only the two flops of its own synchronizer"

# the synchronizers stay out of scan, so shift sees the same structure
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "each reset input clears only the two flops of its own synchronizer, which are not on a chain"

# handshake requests, acknowledges and domain-active flags
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_req", "u_ahb.count_req", "u_ahb.hclk_active", "u_csr.ctrl_ack", "u_csr.ctrl_reload", "u_csr.count_ack", "u_csr.clk_active"]
reason = "two-flop synchronizers on every handshake line"

# held data of both handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ahb.ctrl_data", "u_csr.count_data"]
reason = "the words are held stable from before the request until after the acknowledge, and each side loads them only on the synchronized handshake"

# ports that the netlist ties or leaves unread
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every register access is answered OKAY, so the response is tied low as AHB-Lite allows"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hsize[2]", "ahb_hwdata[*]"]
reason = "NONSEQ and SEQ are taken alike, no transfer is wider than a word, and every writable bit lies in hwdata[2:0]; the other bits of hwdata are not read"

[[allow]]
what = "unread_input"
names = ["dc_rsp_id[*]"]
reason = "the cache returns responses in request order, so each response takes its descriptor from the unit's own read slot; the echoed id is checked against it by an assertion in simulation only"

# hand-off views: make views BUILD=build/vlsu_eco LEVEL=vlsu_eco writes them beside the routed database, and make views-update copies them here
[[rebuilt]]
committed = "views/vlsu_eco/vlsu.lef"
built = "$layout/views/vlsu.lef"

[[rebuilt]]
committed = "views/vlsu_eco/vlsu_*.lib"
built = "$layout/views/vlsu_*.lib"

[[rebuilt]]
committed = "views/vlsu_eco/vlsu_*.sdc"
built = "$layout/views/vlsu_*.sdc"
