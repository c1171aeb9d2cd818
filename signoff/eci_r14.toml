include = ["signoff/eci.limits.toml", "signoff/eci_r14.power.toml"]
design = "designs/eci_r14.json"
patience = 4

[files]
synth = "build/r14/eci/synth.v"
def = "build/r14/eci/final.def"
gds = "build/r14/eci/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eci_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "eci_slice"
lef = "build/r14/eci_slice/views/eci_slice.lef"
gds = "build/r14/eci_slice/final.gds"
lib = { slow = "build/r14/eci_slice/views/eci_slice_slow.lib", typical = "build/r14/eci_slice/views/eci_slice_typical.lib", fast = "build/r14/eci_slice/views/eci_slice_fast.lib" }
# release 1.4's slice is signed off under its own name
report = "build/signoff/eci_slice_r14/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# resets, each synchronized into both clock domains
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync_core_clk.stage1", "u_reset.u_sync_core_egr.stage1"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and synchronized into clk and egr_clk"

[[crossing]]
scheme = "reset"
from = ["egr_rst_n"]
to = ["u_reset.u_sync_egr_clk.stage1", "u_reset.u_sync_egr_egr.stage1"]
modes = ["func"]
reason = "the egress reset is asserted asynchronously and synchronized into clk and egr_clk"
