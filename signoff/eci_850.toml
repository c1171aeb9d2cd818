include = ["signoff/eci_850.limits.toml", "signoff/eci_850.power.toml"]
design = "designs/eci_850.json"
patience = 4

[files]
synth = "build/850/eci/synth.v"
def = "build/850/eci/final.def"
gds = "build/850/eci/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eci_func_850.sdc"]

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
lef = "build/850/eci_slice/views/eci_slice.lef"
gds = "build/850/eci_slice/final.gds"
lib = { slow = "build/850/eci_slice/views/eci_slice_slow.lib", typical = "build/850/eci_slice/views/eci_slice_typical.lib", fast = "build/850/eci_slice/views/eci_slice_fast.lib" }
# the grade's slice is signed off under its own name
report = "build/signoff/eci_slice_850/report.json"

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
