include = ["signoff/eci.limits.toml", "signoff/eci.power.toml"]
design = "designs/eci_eco.json"
patience = 4

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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
lef = "build/eci_slice/views/eci_slice.lef"
gds = "build/eci_slice/final.gds"
lib = { slow = "build/eci_slice/views/eci_slice_slow.lib", typical = "build/eci_slice/views/eci_slice_typical.lib", fast = "build/eci_slice/views/eci_slice_fast.lib" }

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

# release 1.1: the flag-mask ECO against release 1.0.1's routed top. The cells that the ECO adds
# change nothing that is kept, and it removes none, so only the new flops' clock is listed.
[frozen]
start = "build/eci/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg.flag_mask*"]
reason = "the eight FLAG_MASK flops are new sinks of u_bank_gate's gated clock, as the patched RTL clocks them"

[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
