include = "signoff/eci.limits.toml"
design = "designs/eci.json"
patience = 4

[files]
synth = "build/eci/synth.v"
def = "build/eci/final.def"
gds = "build/eci/final.gds"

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

# micro-bumps on the M9 straps, as flow/top_ir.tcl writes them to build/eci/power_sources.toml
[power]
# Without a sign-off run of the slice on its current GDS under build/signoff, the slices count no
# power here, so each takes the slice's own sign-off figure (--only power,ir, 2026-12-20 19:20).
macro_mw.eci_slice = 62.95
sources.VDD = [["M9", 33.480, 22.510], ["M9", 33.480, 24.510], ["M9", 33.480, 26.510], ["M9", 33.480, 28.510], ["M9", 33.480, 30.510], ["M9", 33.480, 32.510], ["M9", 33.480, 34.510], ["M9", 33.480, 36.510], ["M9", 33.480, 38.510], ["M9", 33.480, 61.390], ["M9", 33.480, 63.390], ["M9", 33.480, 65.390], ["M9", 33.480, 67.390], ["M9", 33.480, 69.390], ["M9", 33.480, 71.390], ["M9", 33.480, 73.390], ["M9", 33.480, 75.390], ["M9", 33.480, 77.390], ["M9", 33.480, 100.270], ["M9", 33.480, 102.270], ["M9", 33.480, 104.270], ["M9", 33.480, 106.270], ["M9", 33.480, 108.270], ["M9", 33.480, 110.270], ["M9", 33.480, 112.270], ["M9", 33.480, 114.270], ["M9", 33.480, 116.270], ["M9", 33.480, 139.150], ["M9", 33.480, 141.150], ["M9", 33.480, 143.150], ["M9", 33.480, 145.150], ["M9", 33.480, 147.150], ["M9", 33.480, 149.150], ["M9", 33.480, 151.150], ["M9", 33.480, 153.150], ["M9", 33.480, 155.150], ["M9", 76.680, 22.510], ["M9", 76.680, 24.510], ["M9", 76.680, 26.510], ["M9", 76.680, 28.510], ["M9", 76.680, 30.510], ["M9", 76.680, 32.510], ["M9", 76.680, 34.510], ["M9", 76.680, 36.510], ["M9", 76.680, 38.510], ["M9", 76.680, 61.390], ["M9", 76.680, 63.390], ["M9", 76.680, 65.390], ["M9", 76.680, 67.390], ["M9", 76.680, 69.390], ["M9", 76.680, 71.390], ["M9", 76.680, 73.390], ["M9", 76.680, 75.390], ["M9", 76.680, 77.390], ["M9", 76.680, 100.270], ["M9", 76.680, 102.270], ["M9", 76.680, 104.270], ["M9", 76.680, 106.270], ["M9", 76.680, 108.270], ["M9", 76.680, 110.270], ["M9", 76.680, 112.270], ["M9", 76.680, 114.270], ["M9", 76.680, 116.270], ["M9", 76.680, 139.150], ["M9", 76.680, 141.150], ["M9", 76.680, 143.150], ["M9", 76.680, 145.150], ["M9", 76.680, 147.150], ["M9", 76.680, 149.150], ["M9", 76.680, 151.150], ["M9", 76.680, 153.150], ["M9", 76.680, 155.150], ["M9", 119.880, 22.510], ["M9", 119.880, 24.510], ["M9", 119.880, 26.510], ["M9", 119.880, 28.510], ["M9", 119.880, 30.510], ["M9", 119.880, 32.510], ["M9", 119.880, 34.510], ["M9", 119.880, 36.510], ["M9", 119.880, 38.510], ["M9", 119.880, 61.390], ["M9", 119.880, 63.390], ["M9", 119.880, 65.390], ["M9", 119.880, 67.390], ["M9", 119.880, 69.390], ["M9", 119.880, 71.390], ["M9", 119.880, 73.390], ["M9", 119.880, 75.390], ["M9", 119.880, 77.390], ["M9", 119.880, 100.270], ["M9", 119.880, 102.270], ["M9", 119.880, 104.270], ["M9", 119.880, 106.270], ["M9", 119.880, 108.270], ["M9", 119.880, 110.270], ["M9", 119.880, 112.270], ["M9", 119.880, 114.270], ["M9", 119.880, 116.270], ["M9", 119.880, 139.150], ["M9", 119.880, 141.150], ["M9", 119.880, 143.150], ["M9", 119.880, 145.150], ["M9", 119.880, 147.150], ["M9", 119.880, 149.150], ["M9", 119.880, 151.150], ["M9", 119.880, 153.150], ["M9", 119.880, 155.150], ["M9", 163.080, 22.510], ["M9", 163.080, 24.510], ["M9", 163.080, 26.510], ["M9", 163.080, 28.510], ["M9", 163.080, 30.510], ["M9", 163.080, 32.510], ["M9", 163.080, 34.510], ["M9", 163.080, 36.510], ["M9", 163.080, 38.510], ["M9", 163.080, 61.390], ["M9", 163.080, 63.390], ["M9", 163.080, 65.390], ["M9", 163.080, 67.390], ["M9", 163.080, 69.390], ["M9", 163.080, 71.390], ["M9", 163.080, 73.390], ["M9", 163.080, 75.390], ["M9", 163.080, 77.390], ["M9", 163.080, 100.270], ["M9", 163.080, 102.270], ["M9", 163.080, 104.270], ["M9", 163.080, 106.270], ["M9", 163.080, 108.270], ["M9", 163.080, 110.270], ["M9", 163.080, 112.270], ["M9", 163.080, 114.270], ["M9", 163.080, 116.270], ["M9", 163.080, 139.150], ["M9", 163.080, 141.150], ["M9", 163.080, 143.150], ["M9", 163.080, 145.150], ["M9", 163.080, 147.150], ["M9", 163.080, 149.150], ["M9", 163.080, 151.150], ["M9", 163.080, 153.150], ["M9", 163.080, 155.150], ["M9", 206.280, 22.510], ["M9", 206.280, 24.510], ["M9", 206.280, 26.510], ["M9", 206.280, 28.510], ["M9", 206.280, 30.510], ["M9", 206.280, 32.510], ["M9", 206.280, 34.510], ["M9", 206.280, 36.510], ["M9", 206.280, 38.510], ["M9", 206.280, 61.390], ["M9", 206.280, 63.390], ["M9", 206.280, 65.390], ["M9", 206.280, 67.390], ["M9", 206.280, 69.390], ["M9", 206.280, 71.390], ["M9", 206.280, 73.390], ["M9", 206.280, 75.390], ["M9", 206.280, 77.390], ["M9", 206.280, 100.270], ["M9", 206.280, 102.270], ["M9", 206.280, 104.270], ["M9", 206.280, 106.270], ["M9", 206.280, 108.270], ["M9", 206.280, 110.270], ["M9", 206.280, 112.270], ["M9", 206.280, 114.270], ["M9", 206.280, 116.270], ["M9", 206.280, 139.150], ["M9", 206.280, 141.150], ["M9", 206.280, 143.150], ["M9", 206.280, 145.150], ["M9", 206.280, 147.150], ["M9", 206.280, 149.150], ["M9", 206.280, 151.150], ["M9", 206.280, 153.150], ["M9", 206.280, 155.150], ["M9", 249.480, 22.510], ["M9", 249.480, 24.510], ["M9", 249.480, 26.510], ["M9", 249.480, 28.510], ["M9", 249.480, 30.510], ["M9", 249.480, 32.510], ["M9", 249.480, 34.510], ["M9", 249.480, 36.510], ["M9", 249.480, 38.510], ["M9", 249.480, 61.390], ["M9", 249.480, 63.390], ["M9", 249.480, 65.390], ["M9", 249.480, 67.390], ["M9", 249.480, 69.390], ["M9", 249.480, 71.390], ["M9", 249.480, 73.390], ["M9", 249.480, 75.390], ["M9", 249.480, 77.390], ["M9", 249.480, 100.270], ["M9", 249.480, 102.270], ["M9", 249.480, 104.270], ["M9", 249.480, 106.270], ["M9", 249.480, 108.270], ["M9", 249.480, 110.270], ["M9", 249.480, 112.270], ["M9", 249.480, 114.270], ["M9", 249.480, 116.270], ["M9", 249.480, 139.150], ["M9", 249.480, 141.150], ["M9", 249.480, 143.150], ["M9", 249.480, 145.150], ["M9", 249.480, 147.150], ["M9", 249.480, 149.150], ["M9", 249.480, 151.150], ["M9", 249.480, 153.150], ["M9", 249.480, 155.150], ["M9", 292.680, 22.510], ["M9", 292.680, 24.510], ["M9", 292.680, 26.510], ["M9", 292.680, 28.510], ["M9", 292.680, 30.510], ["M9", 292.680, 32.510], ["M9", 292.680, 34.510], ["M9", 292.680, 36.510], ["M9", 292.680, 38.510], ["M9", 292.680, 61.390], ["M9", 292.680, 63.390], ["M9", 292.680, 65.390], ["M9", 292.680, 67.390], ["M9", 292.680, 69.390], ["M9", 292.680, 71.390], ["M9", 292.680, 73.390], ["M9", 292.680, 75.390], ["M9", 292.680, 77.390], ["M9", 292.680, 100.270], ["M9", 292.680, 102.270], ["M9", 292.680, 104.270], ["M9", 292.680, 106.270], ["M9", 292.680, 108.270], ["M9", 292.680, 110.270], ["M9", 292.680, 112.270], ["M9", 292.680, 114.270], ["M9", 292.680, 116.270], ["M9", 292.680, 139.150], ["M9", 292.680, 141.150], ["M9", 292.680, 143.150], ["M9", 292.680, 145.150], ["M9", 292.680, 147.150], ["M9", 292.680, 149.150], ["M9", 292.680, 151.150], ["M9", 292.680, 153.150], ["M9", 292.680, 155.150], ["M9", 335.880, 22.510], ["M9", 335.880, 24.510], ["M9", 335.880, 26.510], ["M9", 335.880, 28.510], ["M9", 335.880, 30.510], ["M9", 335.880, 32.510], ["M9", 335.880, 34.510], ["M9", 335.880, 36.510], ["M9", 335.880, 38.510], ["M9", 335.880, 61.390], ["M9", 335.880, 63.390], ["M9", 335.880, 65.390], ["M9", 335.880, 67.390], ["M9", 335.880, 69.390], ["M9", 335.880, 71.390], ["M9", 335.880, 73.390], ["M9", 335.880, 75.390], ["M9", 335.880, 77.390], ["M9", 335.880, 100.270], ["M9", 335.880, 102.270], ["M9", 335.880, 104.270], ["M9", 335.880, 106.270], ["M9", 335.880, 108.270], ["M9", 335.880, 110.270], ["M9", 335.880, 112.270], ["M9", 335.880, 114.270], ["M9", 335.880, 116.270], ["M9", 335.880, 139.150], ["M9", 335.880, 141.150], ["M9", 335.880, 143.150], ["M9", 335.880, 145.150], ["M9", 335.880, 147.150], ["M9", 335.880, 149.150], ["M9", 335.880, 151.150], ["M9", 335.880, 153.150], ["M9", 335.880, 155.150], ["M9", 379.080, 22.510], ["M9", 379.080, 24.510], ["M9", 379.080, 26.510], ["M9", 379.080, 28.510], ["M9", 379.080, 30.510], ["M9", 379.080, 32.510], ["M9", 379.080, 34.510], ["M9", 379.080, 36.510], ["M9", 379.080, 38.510], ["M9", 379.080, 61.390], ["M9", 379.080, 63.390], ["M9", 379.080, 65.390], ["M9", 379.080, 67.390], ["M9", 379.080, 69.390], ["M9", 379.080, 71.390], ["M9", 379.080, 73.390], ["M9", 379.080, 75.390], ["M9", 379.080, 77.390], ["M9", 379.080, 100.270], ["M9", 379.080, 102.270], ["M9", 379.080, 104.270], ["M9", 379.080, 106.270], ["M9", 379.080, 108.270], ["M9", 379.080, 110.270], ["M9", 379.080, 112.270], ["M9", 379.080, 114.270], ["M9", 379.080, 116.270], ["M9", 379.080, 139.150], ["M9", 379.080, 141.150], ["M9", 379.080, 143.150], ["M9", 379.080, 145.150], ["M9", 379.080, 147.150], ["M9", 379.080, 149.150], ["M9", 379.080, 151.150], ["M9", 379.080, 153.150], ["M9", 379.080, 155.150], ["M9", 422.280, 22.510], ["M9", 422.280, 24.510], ["M9", 422.280, 26.510], ["M9", 422.280, 28.510], ["M9", 422.280, 30.510], ["M9", 422.280, 32.510], ["M9", 422.280, 34.510], ["M9", 422.280, 36.510], ["M9", 422.280, 38.510], ["M9", 422.280, 61.390], ["M9", 422.280, 63.390], ["M9", 422.280, 65.390], ["M9", 422.280, 67.390], ["M9", 422.280, 69.390], ["M9", 422.280, 71.390], ["M9", 422.280, 73.390], ["M9", 422.280, 75.390], ["M9", 422.280, 77.390], ["M9", 422.280, 100.270], ["M9", 422.280, 102.270], ["M9", 422.280, 104.270], ["M9", 422.280, 106.270], ["M9", 422.280, 108.270], ["M9", 422.280, 110.270], ["M9", 422.280, 112.270], ["M9", 422.280, 114.270], ["M9", 422.280, 116.270], ["M9", 422.280, 139.150], ["M9", 422.280, 141.150], ["M9", 422.280, 143.150], ["M9", 422.280, 145.150], ["M9", 422.280, 147.150], ["M9", 422.280, 149.150], ["M9", 422.280, 151.150], ["M9", 422.280, 153.150], ["M9", 422.280, 155.150], ["M9", 465.480, 22.510], ["M9", 465.480, 24.510], ["M9", 465.480, 26.510], ["M9", 465.480, 28.510], ["M9", 465.480, 30.510], ["M9", 465.480, 32.510], ["M9", 465.480, 34.510], ["M9", 465.480, 36.510], ["M9", 465.480, 38.510], ["M9", 465.480, 61.390], ["M9", 465.480, 63.390], ["M9", 465.480, 65.390], ["M9", 465.480, 67.390], ["M9", 465.480, 69.390], ["M9", 465.480, 71.390], ["M9", 465.480, 73.390], ["M9", 465.480, 75.390], ["M9", 465.480, 77.390], ["M9", 465.480, 100.270], ["M9", 465.480, 102.270], ["M9", 465.480, 104.270], ["M9", 465.480, 106.270], ["M9", 465.480, 108.270], ["M9", 465.480, 110.270], ["M9", 465.480, 112.270], ["M9", 465.480, 114.270], ["M9", 465.480, 116.270], ["M9", 465.480, 139.150], ["M9", 465.480, 141.150], ["M9", 465.480, 143.150], ["M9", 465.480, 145.150], ["M9", 465.480, 147.150], ["M9", 465.480, 149.150], ["M9", 465.480, 151.150], ["M9", 465.480, 153.150], ["M9", 465.480, 155.150], ["M9", 508.680, 22.510], ["M9", 508.680, 24.510], ["M9", 508.680, 26.510], ["M9", 508.680, 28.510], ["M9", 508.680, 30.510], ["M9", 508.680, 32.510], ["M9", 508.680, 34.510], ["M9", 508.680, 36.510], ["M9", 508.680, 38.510], ["M9", 508.680, 61.390], ["M9", 508.680, 63.390], ["M9", 508.680, 65.390], ["M9", 508.680, 67.390], ["M9", 508.680, 69.390], ["M9", 508.680, 71.390], ["M9", 508.680, 73.390], ["M9", 508.680, 75.390], ["M9", 508.680, 77.390], ["M9", 508.680, 100.270], ["M9", 508.680, 102.270], ["M9", 508.680, 104.270], ["M9", 508.680, 106.270], ["M9", 508.680, 108.270], ["M9", 508.680, 110.270], ["M9", 508.680, 112.270], ["M9", 508.680, 114.270], ["M9", 508.680, 116.270], ["M9", 508.680, 139.150], ["M9", 508.680, 141.150], ["M9", 508.680, 143.150], ["M9", 508.680, 145.150], ["M9", 508.680, 147.150], ["M9", 508.680, 149.150], ["M9", 508.680, 151.150], ["M9", 508.680, 153.150], ["M9", 508.680, 155.150], ["M9", 551.880, 22.510], ["M9", 551.880, 24.510], ["M9", 551.880, 26.510], ["M9", 551.880, 28.510], ["M9", 551.880, 30.510], ["M9", 551.880, 32.510], ["M9", 551.880, 34.510], ["M9", 551.880, 36.510], ["M9", 551.880, 38.510], ["M9", 551.880, 61.390], ["M9", 551.880, 63.390], ["M9", 551.880, 65.390], ["M9", 551.880, 67.390], ["M9", 551.880, 69.390], ["M9", 551.880, 71.390], ["M9", 551.880, 73.390], ["M9", 551.880, 75.390], ["M9", 551.880, 77.390], ["M9", 551.880, 100.270], ["M9", 551.880, 102.270], ["M9", 551.880, 104.270], ["M9", 551.880, 106.270], ["M9", 551.880, 108.270], ["M9", 551.880, 110.270], ["M9", 551.880, 112.270], ["M9", 551.880, 114.270], ["M9", 551.880, 116.270], ["M9", 551.880, 139.150], ["M9", 551.880, 141.150], ["M9", 551.880, 143.150], ["M9", 551.880, 145.150], ["M9", 551.880, 147.150], ["M9", 551.880, 149.150], ["M9", 551.880, 151.150], ["M9", 551.880, 153.150], ["M9", 551.880, 155.150], ["M9", 595.080, 22.510], ["M9", 595.080, 24.510], ["M9", 595.080, 26.510], ["M9", 595.080, 28.510], ["M9", 595.080, 30.510], ["M9", 595.080, 32.510], ["M9", 595.080, 34.510], ["M9", 595.080, 36.510], ["M9", 595.080, 38.510], ["M9", 595.080, 61.390], ["M9", 595.080, 63.390], ["M9", 595.080, 65.390], ["M9", 595.080, 67.390], ["M9", 595.080, 69.390], ["M9", 595.080, 71.390], ["M9", 595.080, 73.390], ["M9", 595.080, 75.390], ["M9", 595.080, 77.390], ["M9", 595.080, 100.270], ["M9", 595.080, 102.270], ["M9", 595.080, 104.270], ["M9", 595.080, 106.270], ["M9", 595.080, 108.270], ["M9", 595.080, 110.270], ["M9", 595.080, 112.270], ["M9", 595.080, 114.270], ["M9", 595.080, 116.270], ["M9", 595.080, 139.150], ["M9", 595.080, 141.150], ["M9", 595.080, 143.150], ["M9", 595.080, 145.150], ["M9", 595.080, 147.150], ["M9", 595.080, 149.150], ["M9", 595.080, 151.150], ["M9", 595.080, 153.150], ["M9", 595.080, 155.150], ["M9", 638.280, 22.510], ["M9", 638.280, 24.510], ["M9", 638.280, 26.510], ["M9", 638.280, 28.510], ["M9", 638.280, 30.510], ["M9", 638.280, 32.510], ["M9", 638.280, 34.510], ["M9", 638.280, 36.510], ["M9", 638.280, 38.510], ["M9", 638.280, 61.390], ["M9", 638.280, 63.390], ["M9", 638.280, 65.390], ["M9", 638.280, 67.390], ["M9", 638.280, 69.390], ["M9", 638.280, 71.390], ["M9", 638.280, 73.390], ["M9", 638.280, 75.390], ["M9", 638.280, 77.390], ["M9", 638.280, 100.270], ["M9", 638.280, 102.270], ["M9", 638.280, 104.270], ["M9", 638.280, 106.270], ["M9", 638.280, 108.270], ["M9", 638.280, 110.270], ["M9", 638.280, 112.270], ["M9", 638.280, 114.270], ["M9", 638.280, 116.270], ["M9", 638.280, 139.150], ["M9", 638.280, 141.150], ["M9", 638.280, 143.150], ["M9", 638.280, 145.150], ["M9", 638.280, 147.150], ["M9", 638.280, 149.150], ["M9", 638.280, 151.150], ["M9", 638.280, 153.150], ["M9", 638.280, 155.150], ["M9", 681.480, 22.510], ["M9", 681.480, 24.510], ["M9", 681.480, 26.510], ["M9", 681.480, 28.510], ["M9", 681.480, 30.510], ["M9", 681.480, 32.510], ["M9", 681.480, 34.510], ["M9", 681.480, 36.510], ["M9", 681.480, 38.510], ["M9", 681.480, 61.390], ["M9", 681.480, 63.390], ["M9", 681.480, 65.390], ["M9", 681.480, 67.390], ["M9", 681.480, 69.390], ["M9", 681.480, 71.390], ["M9", 681.480, 73.390], ["M9", 681.480, 75.390], ["M9", 681.480, 77.390], ["M9", 681.480, 100.270], ["M9", 681.480, 102.270], ["M9", 681.480, 104.270], ["M9", 681.480, 106.270], ["M9", 681.480, 108.270], ["M9", 681.480, 110.270], ["M9", 681.480, 112.270], ["M9", 681.480, 114.270], ["M9", 681.480, 116.270], ["M9", 681.480, 139.150], ["M9", 681.480, 141.150], ["M9", 681.480, 143.150], ["M9", 681.480, 145.150], ["M9", 681.480, 147.150], ["M9", 681.480, 149.150], ["M9", 681.480, 151.150], ["M9", 681.480, 153.150], ["M9", 681.480, 155.150], ["M9", 724.680, 22.510], ["M9", 724.680, 24.510], ["M9", 724.680, 26.510], ["M9", 724.680, 28.510], ["M9", 724.680, 30.510], ["M9", 724.680, 32.510], ["M9", 724.680, 34.510], ["M9", 724.680, 36.510], ["M9", 724.680, 38.510], ["M9", 724.680, 61.390], ["M9", 724.680, 63.390], ["M9", 724.680, 65.390], ["M9", 724.680, 67.390], ["M9", 724.680, 69.390], ["M9", 724.680, 71.390], ["M9", 724.680, 73.390], ["M9", 724.680, 75.390], ["M9", 724.680, 77.390], ["M9", 724.680, 100.270], ["M9", 724.680, 102.270], ["M9", 724.680, 104.270], ["M9", 724.680, 106.270], ["M9", 724.680, 108.270], ["M9", 724.680, 110.270], ["M9", 724.680, 112.270], ["M9", 724.680, 114.270], ["M9", 724.680, 116.270], ["M9", 724.680, 139.150], ["M9", 724.680, 141.150], ["M9", 724.680, 143.150], ["M9", 724.680, 145.150], ["M9", 724.680, 147.150], ["M9", 724.680, 149.150], ["M9", 724.680, 151.150], ["M9", 724.680, 153.150], ["M9", 724.680, 155.150], ["M9", 767.880, 22.510], ["M9", 767.880, 24.510], ["M9", 767.880, 26.510], ["M9", 767.880, 28.510], ["M9", 767.880, 30.510], ["M9", 767.880, 32.510], ["M9", 767.880, 34.510], ["M9", 767.880, 36.510], ["M9", 767.880, 38.510], ["M9", 767.880, 61.390], ["M9", 767.880, 63.390], ["M9", 767.880, 65.390], ["M9", 767.880, 67.390], ["M9", 767.880, 69.390], ["M9", 767.880, 71.390], ["M9", 767.880, 73.390], ["M9", 767.880, 75.390], ["M9", 767.880, 77.390], ["M9", 767.880, 100.270], ["M9", 767.880, 102.270], ["M9", 767.880, 104.270], ["M9", 767.880, 106.270], ["M9", 767.880, 108.270], ["M9", 767.880, 110.270], ["M9", 767.880, 112.270], ["M9", 767.880, 114.270], ["M9", 767.880, 116.270], ["M9", 767.880, 139.150], ["M9", 767.880, 141.150], ["M9", 767.880, 143.150], ["M9", 767.880, 145.150], ["M9", 767.880, 147.150], ["M9", 767.880, 149.150], ["M9", 767.880, 151.150], ["M9", 767.880, 153.150], ["M9", 767.880, 155.150], ["M9", 811.080, 22.510], ["M9", 811.080, 24.510], ["M9", 811.080, 26.510], ["M9", 811.080, 28.510], ["M9", 811.080, 30.510], ["M9", 811.080, 32.510], ["M9", 811.080, 34.510], ["M9", 811.080, 36.510], ["M9", 811.080, 38.510], ["M9", 811.080, 61.390], ["M9", 811.080, 63.390], ["M9", 811.080, 65.390], ["M9", 811.080, 67.390], ["M9", 811.080, 69.390], ["M9", 811.080, 71.390], ["M9", 811.080, 73.390], ["M9", 811.080, 75.390], ["M9", 811.080, 77.390], ["M9", 811.080, 100.270], ["M9", 811.080, 102.270], ["M9", 811.080, 104.270], ["M9", 811.080, 106.270], ["M9", 811.080, 108.270], ["M9", 811.080, 110.270], ["M9", 811.080, 112.270], ["M9", 811.080, 114.270], ["M9", 811.080, 116.270], ["M9", 811.080, 139.150], ["M9", 811.080, 141.150], ["M9", 811.080, 143.150], ["M9", 811.080, 145.150], ["M9", 811.080, 147.150], ["M9", 811.080, 149.150], ["M9", 811.080, 151.150], ["M9", 811.080, 153.150], ["M9", 811.080, 155.150], ["M9", 854.280, 22.510], ["M9", 854.280, 24.510], ["M9", 854.280, 26.510], ["M9", 854.280, 28.510], ["M9", 854.280, 30.510], ["M9", 854.280, 32.510], ["M9", 854.280, 34.510], ["M9", 854.280, 36.510], ["M9", 854.280, 38.510], ["M9", 854.280, 61.390], ["M9", 854.280, 63.390], ["M9", 854.280, 65.390], ["M9", 854.280, 67.390], ["M9", 854.280, 69.390], ["M9", 854.280, 71.390], ["M9", 854.280, 73.390], ["M9", 854.280, 75.390], ["M9", 854.280, 77.390], ["M9", 854.280, 100.270], ["M9", 854.280, 102.270], ["M9", 854.280, 104.270], ["M9", 854.280, 106.270], ["M9", 854.280, 108.270], ["M9", 854.280, 110.270], ["M9", 854.280, 112.270], ["M9", 854.280, 114.270], ["M9", 854.280, 116.270], ["M9", 854.280, 139.150], ["M9", 854.280, 141.150], ["M9", 854.280, 143.150], ["M9", 854.280, 145.150], ["M9", 854.280, 147.150], ["M9", 854.280, 149.150], ["M9", 854.280, 151.150], ["M9", 854.280, 153.150], ["M9", 854.280, 155.150]]
sources.VSS = [["M9", 11.880, 3.070], ["M9", 11.880, 5.070], ["M9", 11.880, 7.070], ["M9", 11.880, 9.070], ["M9", 11.880, 11.070], ["M9", 11.880, 13.070], ["M9", 11.880, 15.070], ["M9", 11.880, 17.070], ["M9", 11.880, 19.070], ["M9", 11.880, 41.950], ["M9", 11.880, 43.950], ["M9", 11.880, 45.950], ["M9", 11.880, 47.950], ["M9", 11.880, 49.950], ["M9", 11.880, 51.950], ["M9", 11.880, 53.950], ["M9", 11.880, 55.950], ["M9", 11.880, 57.950], ["M9", 11.880, 80.830], ["M9", 11.880, 82.830], ["M9", 11.880, 84.830], ["M9", 11.880, 86.830], ["M9", 11.880, 88.830], ["M9", 11.880, 90.830], ["M9", 11.880, 92.830], ["M9", 11.880, 94.830], ["M9", 11.880, 96.830], ["M9", 11.880, 119.710], ["M9", 11.880, 121.710], ["M9", 11.880, 123.710], ["M9", 11.880, 125.710], ["M9", 11.880, 127.710], ["M9", 11.880, 129.710], ["M9", 11.880, 131.710], ["M9", 11.880, 133.710], ["M9", 11.880, 135.710], ["M9", 55.080, 3.070], ["M9", 55.080, 5.070], ["M9", 55.080, 7.070], ["M9", 55.080, 9.070], ["M9", 55.080, 11.070], ["M9", 55.080, 13.070], ["M9", 55.080, 15.070], ["M9", 55.080, 17.070], ["M9", 55.080, 19.070], ["M9", 55.080, 41.950], ["M9", 55.080, 43.950], ["M9", 55.080, 45.950], ["M9", 55.080, 47.950], ["M9", 55.080, 49.950], ["M9", 55.080, 51.950], ["M9", 55.080, 53.950], ["M9", 55.080, 55.950], ["M9", 55.080, 57.950], ["M9", 55.080, 80.830], ["M9", 55.080, 82.830], ["M9", 55.080, 84.830], ["M9", 55.080, 86.830], ["M9", 55.080, 88.830], ["M9", 55.080, 90.830], ["M9", 55.080, 92.830], ["M9", 55.080, 94.830], ["M9", 55.080, 96.830], ["M9", 55.080, 119.710], ["M9", 55.080, 121.710], ["M9", 55.080, 123.710], ["M9", 55.080, 125.710], ["M9", 55.080, 127.710], ["M9", 55.080, 129.710], ["M9", 55.080, 131.710], ["M9", 55.080, 133.710], ["M9", 55.080, 135.710], ["M9", 98.280, 3.070], ["M9", 98.280, 5.070], ["M9", 98.280, 7.070], ["M9", 98.280, 9.070], ["M9", 98.280, 11.070], ["M9", 98.280, 13.070], ["M9", 98.280, 15.070], ["M9", 98.280, 17.070], ["M9", 98.280, 19.070], ["M9", 98.280, 41.950], ["M9", 98.280, 43.950], ["M9", 98.280, 45.950], ["M9", 98.280, 47.950], ["M9", 98.280, 49.950], ["M9", 98.280, 51.950], ["M9", 98.280, 53.950], ["M9", 98.280, 55.950], ["M9", 98.280, 57.950], ["M9", 98.280, 80.830], ["M9", 98.280, 82.830], ["M9", 98.280, 84.830], ["M9", 98.280, 86.830], ["M9", 98.280, 88.830], ["M9", 98.280, 90.830], ["M9", 98.280, 92.830], ["M9", 98.280, 94.830], ["M9", 98.280, 96.830], ["M9", 98.280, 119.710], ["M9", 98.280, 121.710], ["M9", 98.280, 123.710], ["M9", 98.280, 125.710], ["M9", 98.280, 127.710], ["M9", 98.280, 129.710], ["M9", 98.280, 131.710], ["M9", 98.280, 133.710], ["M9", 98.280, 135.710], ["M9", 141.480, 3.070], ["M9", 141.480, 5.070], ["M9", 141.480, 7.070], ["M9", 141.480, 9.070], ["M9", 141.480, 11.070], ["M9", 141.480, 13.070], ["M9", 141.480, 15.070], ["M9", 141.480, 17.070], ["M9", 141.480, 19.070], ["M9", 141.480, 41.950], ["M9", 141.480, 43.950], ["M9", 141.480, 45.950], ["M9", 141.480, 47.950], ["M9", 141.480, 49.950], ["M9", 141.480, 51.950], ["M9", 141.480, 53.950], ["M9", 141.480, 55.950], ["M9", 141.480, 57.950], ["M9", 141.480, 80.830], ["M9", 141.480, 82.830], ["M9", 141.480, 84.830], ["M9", 141.480, 86.830], ["M9", 141.480, 88.830], ["M9", 141.480, 90.830], ["M9", 141.480, 92.830], ["M9", 141.480, 94.830], ["M9", 141.480, 96.830], ["M9", 141.480, 119.710], ["M9", 141.480, 121.710], ["M9", 141.480, 123.710], ["M9", 141.480, 125.710], ["M9", 141.480, 127.710], ["M9", 141.480, 129.710], ["M9", 141.480, 131.710], ["M9", 141.480, 133.710], ["M9", 141.480, 135.710], ["M9", 184.680, 3.070], ["M9", 184.680, 5.070], ["M9", 184.680, 7.070], ["M9", 184.680, 9.070], ["M9", 184.680, 11.070], ["M9", 184.680, 13.070], ["M9", 184.680, 15.070], ["M9", 184.680, 17.070], ["M9", 184.680, 19.070], ["M9", 184.680, 41.950], ["M9", 184.680, 43.950], ["M9", 184.680, 45.950], ["M9", 184.680, 47.950], ["M9", 184.680, 49.950], ["M9", 184.680, 51.950], ["M9", 184.680, 53.950], ["M9", 184.680, 55.950], ["M9", 184.680, 57.950], ["M9", 184.680, 80.830], ["M9", 184.680, 82.830], ["M9", 184.680, 84.830], ["M9", 184.680, 86.830], ["M9", 184.680, 88.830], ["M9", 184.680, 90.830], ["M9", 184.680, 92.830], ["M9", 184.680, 94.830], ["M9", 184.680, 96.830], ["M9", 184.680, 119.710], ["M9", 184.680, 121.710], ["M9", 184.680, 123.710], ["M9", 184.680, 125.710], ["M9", 184.680, 127.710], ["M9", 184.680, 129.710], ["M9", 184.680, 131.710], ["M9", 184.680, 133.710], ["M9", 184.680, 135.710], ["M9", 227.880, 3.070], ["M9", 227.880, 5.070], ["M9", 227.880, 7.070], ["M9", 227.880, 9.070], ["M9", 227.880, 11.070], ["M9", 227.880, 13.070], ["M9", 227.880, 15.070], ["M9", 227.880, 17.070], ["M9", 227.880, 19.070], ["M9", 227.880, 41.950], ["M9", 227.880, 43.950], ["M9", 227.880, 45.950], ["M9", 227.880, 47.950], ["M9", 227.880, 49.950], ["M9", 227.880, 51.950], ["M9", 227.880, 53.950], ["M9", 227.880, 55.950], ["M9", 227.880, 57.950], ["M9", 227.880, 80.830], ["M9", 227.880, 82.830], ["M9", 227.880, 84.830], ["M9", 227.880, 86.830], ["M9", 227.880, 88.830], ["M9", 227.880, 90.830], ["M9", 227.880, 92.830], ["M9", 227.880, 94.830], ["M9", 227.880, 96.830], ["M9", 227.880, 119.710], ["M9", 227.880, 121.710], ["M9", 227.880, 123.710], ["M9", 227.880, 125.710], ["M9", 227.880, 127.710], ["M9", 227.880, 129.710], ["M9", 227.880, 131.710], ["M9", 227.880, 133.710], ["M9", 227.880, 135.710], ["M9", 271.080, 3.070], ["M9", 271.080, 5.070], ["M9", 271.080, 7.070], ["M9", 271.080, 9.070], ["M9", 271.080, 11.070], ["M9", 271.080, 13.070], ["M9", 271.080, 15.070], ["M9", 271.080, 17.070], ["M9", 271.080, 19.070], ["M9", 271.080, 41.950], ["M9", 271.080, 43.950], ["M9", 271.080, 45.950], ["M9", 271.080, 47.950], ["M9", 271.080, 49.950], ["M9", 271.080, 51.950], ["M9", 271.080, 53.950], ["M9", 271.080, 55.950], ["M9", 271.080, 57.950], ["M9", 271.080, 80.830], ["M9", 271.080, 82.830], ["M9", 271.080, 84.830], ["M9", 271.080, 86.830], ["M9", 271.080, 88.830], ["M9", 271.080, 90.830], ["M9", 271.080, 92.830], ["M9", 271.080, 94.830], ["M9", 271.080, 96.830], ["M9", 271.080, 119.710], ["M9", 271.080, 121.710], ["M9", 271.080, 123.710], ["M9", 271.080, 125.710], ["M9", 271.080, 127.710], ["M9", 271.080, 129.710], ["M9", 271.080, 131.710], ["M9", 271.080, 133.710], ["M9", 271.080, 135.710], ["M9", 314.280, 3.070], ["M9", 314.280, 5.070], ["M9", 314.280, 7.070], ["M9", 314.280, 9.070], ["M9", 314.280, 11.070], ["M9", 314.280, 13.070], ["M9", 314.280, 15.070], ["M9", 314.280, 17.070], ["M9", 314.280, 19.070], ["M9", 314.280, 41.950], ["M9", 314.280, 43.950], ["M9", 314.280, 45.950], ["M9", 314.280, 47.950], ["M9", 314.280, 49.950], ["M9", 314.280, 51.950], ["M9", 314.280, 53.950], ["M9", 314.280, 55.950], ["M9", 314.280, 57.950], ["M9", 314.280, 80.830], ["M9", 314.280, 82.830], ["M9", 314.280, 84.830], ["M9", 314.280, 86.830], ["M9", 314.280, 88.830], ["M9", 314.280, 90.830], ["M9", 314.280, 92.830], ["M9", 314.280, 94.830], ["M9", 314.280, 96.830], ["M9", 314.280, 119.710], ["M9", 314.280, 121.710], ["M9", 314.280, 123.710], ["M9", 314.280, 125.710], ["M9", 314.280, 127.710], ["M9", 314.280, 129.710], ["M9", 314.280, 131.710], ["M9", 314.280, 133.710], ["M9", 314.280, 135.710], ["M9", 357.480, 3.070], ["M9", 357.480, 5.070], ["M9", 357.480, 7.070], ["M9", 357.480, 9.070], ["M9", 357.480, 11.070], ["M9", 357.480, 13.070], ["M9", 357.480, 15.070], ["M9", 357.480, 17.070], ["M9", 357.480, 19.070], ["M9", 357.480, 41.950], ["M9", 357.480, 43.950], ["M9", 357.480, 45.950], ["M9", 357.480, 47.950], ["M9", 357.480, 49.950], ["M9", 357.480, 51.950], ["M9", 357.480, 53.950], ["M9", 357.480, 55.950], ["M9", 357.480, 57.950], ["M9", 357.480, 80.830], ["M9", 357.480, 82.830], ["M9", 357.480, 84.830], ["M9", 357.480, 86.830], ["M9", 357.480, 88.830], ["M9", 357.480, 90.830], ["M9", 357.480, 92.830], ["M9", 357.480, 94.830], ["M9", 357.480, 96.830], ["M9", 357.480, 119.710], ["M9", 357.480, 121.710], ["M9", 357.480, 123.710], ["M9", 357.480, 125.710], ["M9", 357.480, 127.710], ["M9", 357.480, 129.710], ["M9", 357.480, 131.710], ["M9", 357.480, 133.710], ["M9", 357.480, 135.710], ["M9", 400.680, 3.070], ["M9", 400.680, 5.070], ["M9", 400.680, 7.070], ["M9", 400.680, 9.070], ["M9", 400.680, 11.070], ["M9", 400.680, 13.070], ["M9", 400.680, 15.070], ["M9", 400.680, 17.070], ["M9", 400.680, 19.070], ["M9", 400.680, 41.950], ["M9", 400.680, 43.950], ["M9", 400.680, 45.950], ["M9", 400.680, 47.950], ["M9", 400.680, 49.950], ["M9", 400.680, 51.950], ["M9", 400.680, 53.950], ["M9", 400.680, 55.950], ["M9", 400.680, 57.950], ["M9", 400.680, 80.830], ["M9", 400.680, 82.830], ["M9", 400.680, 84.830], ["M9", 400.680, 86.830], ["M9", 400.680, 88.830], ["M9", 400.680, 90.830], ["M9", 400.680, 92.830], ["M9", 400.680, 94.830], ["M9", 400.680, 96.830], ["M9", 400.680, 119.710], ["M9", 400.680, 121.710], ["M9", 400.680, 123.710], ["M9", 400.680, 125.710], ["M9", 400.680, 127.710], ["M9", 400.680, 129.710], ["M9", 400.680, 131.710], ["M9", 400.680, 133.710], ["M9", 400.680, 135.710], ["M9", 443.880, 3.070], ["M9", 443.880, 5.070], ["M9", 443.880, 7.070], ["M9", 443.880, 9.070], ["M9", 443.880, 11.070], ["M9", 443.880, 13.070], ["M9", 443.880, 15.070], ["M9", 443.880, 17.070], ["M9", 443.880, 19.070], ["M9", 443.880, 41.950], ["M9", 443.880, 43.950], ["M9", 443.880, 45.950], ["M9", 443.880, 47.950], ["M9", 443.880, 49.950], ["M9", 443.880, 51.950], ["M9", 443.880, 53.950], ["M9", 443.880, 55.950], ["M9", 443.880, 57.950], ["M9", 443.880, 80.830], ["M9", 443.880, 82.830], ["M9", 443.880, 84.830], ["M9", 443.880, 86.830], ["M9", 443.880, 88.830], ["M9", 443.880, 90.830], ["M9", 443.880, 92.830], ["M9", 443.880, 94.830], ["M9", 443.880, 96.830], ["M9", 443.880, 119.710], ["M9", 443.880, 121.710], ["M9", 443.880, 123.710], ["M9", 443.880, 125.710], ["M9", 443.880, 127.710], ["M9", 443.880, 129.710], ["M9", 443.880, 131.710], ["M9", 443.880, 133.710], ["M9", 443.880, 135.710], ["M9", 487.080, 3.070], ["M9", 487.080, 5.070], ["M9", 487.080, 7.070], ["M9", 487.080, 9.070], ["M9", 487.080, 11.070], ["M9", 487.080, 13.070], ["M9", 487.080, 15.070], ["M9", 487.080, 17.070], ["M9", 487.080, 19.070], ["M9", 487.080, 41.950], ["M9", 487.080, 43.950], ["M9", 487.080, 45.950], ["M9", 487.080, 47.950], ["M9", 487.080, 49.950], ["M9", 487.080, 51.950], ["M9", 487.080, 53.950], ["M9", 487.080, 55.950], ["M9", 487.080, 57.950], ["M9", 487.080, 80.830], ["M9", 487.080, 82.830], ["M9", 487.080, 84.830], ["M9", 487.080, 86.830], ["M9", 487.080, 88.830], ["M9", 487.080, 90.830], ["M9", 487.080, 92.830], ["M9", 487.080, 94.830], ["M9", 487.080, 96.830], ["M9", 487.080, 119.710], ["M9", 487.080, 121.710], ["M9", 487.080, 123.710], ["M9", 487.080, 125.710], ["M9", 487.080, 127.710], ["M9", 487.080, 129.710], ["M9", 487.080, 131.710], ["M9", 487.080, 133.710], ["M9", 487.080, 135.710], ["M9", 530.280, 3.070], ["M9", 530.280, 5.070], ["M9", 530.280, 7.070], ["M9", 530.280, 9.070], ["M9", 530.280, 11.070], ["M9", 530.280, 13.070], ["M9", 530.280, 15.070], ["M9", 530.280, 17.070], ["M9", 530.280, 19.070], ["M9", 530.280, 41.950], ["M9", 530.280, 43.950], ["M9", 530.280, 45.950], ["M9", 530.280, 47.950], ["M9", 530.280, 49.950], ["M9", 530.280, 51.950], ["M9", 530.280, 53.950], ["M9", 530.280, 55.950], ["M9", 530.280, 57.950], ["M9", 530.280, 80.830], ["M9", 530.280, 82.830], ["M9", 530.280, 84.830], ["M9", 530.280, 86.830], ["M9", 530.280, 88.830], ["M9", 530.280, 90.830], ["M9", 530.280, 92.830], ["M9", 530.280, 94.830], ["M9", 530.280, 96.830], ["M9", 530.280, 119.710], ["M9", 530.280, 121.710], ["M9", 530.280, 123.710], ["M9", 530.280, 125.710], ["M9", 530.280, 127.710], ["M9", 530.280, 129.710], ["M9", 530.280, 131.710], ["M9", 530.280, 133.710], ["M9", 530.280, 135.710], ["M9", 573.480, 3.070], ["M9", 573.480, 5.070], ["M9", 573.480, 7.070], ["M9", 573.480, 9.070], ["M9", 573.480, 11.070], ["M9", 573.480, 13.070], ["M9", 573.480, 15.070], ["M9", 573.480, 17.070], ["M9", 573.480, 19.070], ["M9", 573.480, 41.950], ["M9", 573.480, 43.950], ["M9", 573.480, 45.950], ["M9", 573.480, 47.950], ["M9", 573.480, 49.950], ["M9", 573.480, 51.950], ["M9", 573.480, 53.950], ["M9", 573.480, 55.950], ["M9", 573.480, 57.950], ["M9", 573.480, 80.830], ["M9", 573.480, 82.830], ["M9", 573.480, 84.830], ["M9", 573.480, 86.830], ["M9", 573.480, 88.830], ["M9", 573.480, 90.830], ["M9", 573.480, 92.830], ["M9", 573.480, 94.830], ["M9", 573.480, 96.830], ["M9", 573.480, 119.710], ["M9", 573.480, 121.710], ["M9", 573.480, 123.710], ["M9", 573.480, 125.710], ["M9", 573.480, 127.710], ["M9", 573.480, 129.710], ["M9", 573.480, 131.710], ["M9", 573.480, 133.710], ["M9", 573.480, 135.710], ["M9", 616.680, 3.070], ["M9", 616.680, 5.070], ["M9", 616.680, 7.070], ["M9", 616.680, 9.070], ["M9", 616.680, 11.070], ["M9", 616.680, 13.070], ["M9", 616.680, 15.070], ["M9", 616.680, 17.070], ["M9", 616.680, 19.070], ["M9", 616.680, 41.950], ["M9", 616.680, 43.950], ["M9", 616.680, 45.950], ["M9", 616.680, 47.950], ["M9", 616.680, 49.950], ["M9", 616.680, 51.950], ["M9", 616.680, 53.950], ["M9", 616.680, 55.950], ["M9", 616.680, 57.950], ["M9", 616.680, 80.830], ["M9", 616.680, 82.830], ["M9", 616.680, 84.830], ["M9", 616.680, 86.830], ["M9", 616.680, 88.830], ["M9", 616.680, 90.830], ["M9", 616.680, 92.830], ["M9", 616.680, 94.830], ["M9", 616.680, 96.830], ["M9", 616.680, 119.710], ["M9", 616.680, 121.710], ["M9", 616.680, 123.710], ["M9", 616.680, 125.710], ["M9", 616.680, 127.710], ["M9", 616.680, 129.710], ["M9", 616.680, 131.710], ["M9", 616.680, 133.710], ["M9", 616.680, 135.710], ["M9", 659.880, 3.070], ["M9", 659.880, 5.070], ["M9", 659.880, 7.070], ["M9", 659.880, 9.070], ["M9", 659.880, 11.070], ["M9", 659.880, 13.070], ["M9", 659.880, 15.070], ["M9", 659.880, 17.070], ["M9", 659.880, 19.070], ["M9", 659.880, 41.950], ["M9", 659.880, 43.950], ["M9", 659.880, 45.950], ["M9", 659.880, 47.950], ["M9", 659.880, 49.950], ["M9", 659.880, 51.950], ["M9", 659.880, 53.950], ["M9", 659.880, 55.950], ["M9", 659.880, 57.950], ["M9", 659.880, 80.830], ["M9", 659.880, 82.830], ["M9", 659.880, 84.830], ["M9", 659.880, 86.830], ["M9", 659.880, 88.830], ["M9", 659.880, 90.830], ["M9", 659.880, 92.830], ["M9", 659.880, 94.830], ["M9", 659.880, 96.830], ["M9", 659.880, 119.710], ["M9", 659.880, 121.710], ["M9", 659.880, 123.710], ["M9", 659.880, 125.710], ["M9", 659.880, 127.710], ["M9", 659.880, 129.710], ["M9", 659.880, 131.710], ["M9", 659.880, 133.710], ["M9", 659.880, 135.710], ["M9", 703.080, 3.070], ["M9", 703.080, 5.070], ["M9", 703.080, 7.070], ["M9", 703.080, 9.070], ["M9", 703.080, 11.070], ["M9", 703.080, 13.070], ["M9", 703.080, 15.070], ["M9", 703.080, 17.070], ["M9", 703.080, 19.070], ["M9", 703.080, 41.950], ["M9", 703.080, 43.950], ["M9", 703.080, 45.950], ["M9", 703.080, 47.950], ["M9", 703.080, 49.950], ["M9", 703.080, 51.950], ["M9", 703.080, 53.950], ["M9", 703.080, 55.950], ["M9", 703.080, 57.950], ["M9", 703.080, 80.830], ["M9", 703.080, 82.830], ["M9", 703.080, 84.830], ["M9", 703.080, 86.830], ["M9", 703.080, 88.830], ["M9", 703.080, 90.830], ["M9", 703.080, 92.830], ["M9", 703.080, 94.830], ["M9", 703.080, 96.830], ["M9", 703.080, 119.710], ["M9", 703.080, 121.710], ["M9", 703.080, 123.710], ["M9", 703.080, 125.710], ["M9", 703.080, 127.710], ["M9", 703.080, 129.710], ["M9", 703.080, 131.710], ["M9", 703.080, 133.710], ["M9", 703.080, 135.710], ["M9", 746.280, 3.070], ["M9", 746.280, 5.070], ["M9", 746.280, 7.070], ["M9", 746.280, 9.070], ["M9", 746.280, 11.070], ["M9", 746.280, 13.070], ["M9", 746.280, 15.070], ["M9", 746.280, 17.070], ["M9", 746.280, 19.070], ["M9", 746.280, 41.950], ["M9", 746.280, 43.950], ["M9", 746.280, 45.950], ["M9", 746.280, 47.950], ["M9", 746.280, 49.950], ["M9", 746.280, 51.950], ["M9", 746.280, 53.950], ["M9", 746.280, 55.950], ["M9", 746.280, 57.950], ["M9", 746.280, 80.830], ["M9", 746.280, 82.830], ["M9", 746.280, 84.830], ["M9", 746.280, 86.830], ["M9", 746.280, 88.830], ["M9", 746.280, 90.830], ["M9", 746.280, 92.830], ["M9", 746.280, 94.830], ["M9", 746.280, 96.830], ["M9", 746.280, 119.710], ["M9", 746.280, 121.710], ["M9", 746.280, 123.710], ["M9", 746.280, 125.710], ["M9", 746.280, 127.710], ["M9", 746.280, 129.710], ["M9", 746.280, 131.710], ["M9", 746.280, 133.710], ["M9", 746.280, 135.710], ["M9", 789.480, 3.070], ["M9", 789.480, 5.070], ["M9", 789.480, 7.070], ["M9", 789.480, 9.070], ["M9", 789.480, 11.070], ["M9", 789.480, 13.070], ["M9", 789.480, 15.070], ["M9", 789.480, 17.070], ["M9", 789.480, 19.070], ["M9", 789.480, 41.950], ["M9", 789.480, 43.950], ["M9", 789.480, 45.950], ["M9", 789.480, 47.950], ["M9", 789.480, 49.950], ["M9", 789.480, 51.950], ["M9", 789.480, 53.950], ["M9", 789.480, 55.950], ["M9", 789.480, 57.950], ["M9", 789.480, 80.830], ["M9", 789.480, 82.830], ["M9", 789.480, 84.830], ["M9", 789.480, 86.830], ["M9", 789.480, 88.830], ["M9", 789.480, 90.830], ["M9", 789.480, 92.830], ["M9", 789.480, 94.830], ["M9", 789.480, 96.830], ["M9", 789.480, 119.710], ["M9", 789.480, 121.710], ["M9", 789.480, 123.710], ["M9", 789.480, 125.710], ["M9", 789.480, 127.710], ["M9", 789.480, 129.710], ["M9", 789.480, 131.710], ["M9", 789.480, 133.710], ["M9", 789.480, 135.710], ["M9", 832.680, 3.070], ["M9", 832.680, 5.070], ["M9", 832.680, 7.070], ["M9", 832.680, 9.070], ["M9", 832.680, 11.070], ["M9", 832.680, 13.070], ["M9", 832.680, 15.070], ["M9", 832.680, 17.070], ["M9", 832.680, 19.070], ["M9", 832.680, 41.950], ["M9", 832.680, 43.950], ["M9", 832.680, 45.950], ["M9", 832.680, 47.950], ["M9", 832.680, 49.950], ["M9", 832.680, 51.950], ["M9", 832.680, 53.950], ["M9", 832.680, 55.950], ["M9", 832.680, 57.950], ["M9", 832.680, 80.830], ["M9", 832.680, 82.830], ["M9", 832.680, 84.830], ["M9", 832.680, 86.830], ["M9", 832.680, 88.830], ["M9", 832.680, 90.830], ["M9", 832.680, 92.830], ["M9", 832.680, 94.830], ["M9", 832.680, 96.830], ["M9", 832.680, 119.710], ["M9", 832.680, 121.710], ["M9", 832.680, 123.710], ["M9", 832.680, 125.710], ["M9", 832.680, 127.710], ["M9", 832.680, 129.710], ["M9", 832.680, 131.710], ["M9", 832.680, 133.710], ["M9", 832.680, 135.710], ["M9", 875.880, 3.070], ["M9", 875.880, 5.070], ["M9", 875.880, 7.070], ["M9", 875.880, 9.070], ["M9", 875.880, 11.070], ["M9", 875.880, 13.070], ["M9", 875.880, 15.070], ["M9", 875.880, 17.070], ["M9", 875.880, 19.070], ["M9", 875.880, 41.950], ["M9", 875.880, 43.950], ["M9", 875.880, 45.950], ["M9", 875.880, 47.950], ["M9", 875.880, 49.950], ["M9", 875.880, 51.950], ["M9", 875.880, 53.950], ["M9", 875.880, 55.950], ["M9", 875.880, 57.950], ["M9", 875.880, 80.830], ["M9", 875.880, 82.830], ["M9", 875.880, 84.830], ["M9", 875.880, 86.830], ["M9", 875.880, 88.830], ["M9", 875.880, 90.830], ["M9", 875.880, 92.830], ["M9", 875.880, 94.830], ["M9", 875.880, 96.830], ["M9", 875.880, 119.710], ["M9", 875.880, 121.710], ["M9", 875.880, 123.710], ["M9", 875.880, 125.710], ["M9", 875.880, 127.710], ["M9", 875.880, 129.710], ["M9", 875.880, 131.710], ["M9", 875.880, 133.710], ["M9", 875.880, 135.710]]
