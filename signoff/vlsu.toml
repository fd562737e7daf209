include = "signoff/vlsu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/vlsu/synth/vlsu.v"
def = "build/vlsu/6_final.def"
gds = "build/vlsu/6_final.gds"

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
