include = "signoff/eci_slice.limits.toml"
design = "designs/eci_slice_r14.json"
patience = 4

[files]
synth = "build/r14/eci_slice/synth.v"
def = "build/r14/eci_slice/final.def"
gds = "build/r14/eci_slice/final.gds"

# port budgets of the slice, derived from the top's in doc/constraints.rst
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "gnt_*"
modes = ["func"]
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/eci_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eci_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["bus_wdata[16]", "bus_wdata[17]", "bus_wdata[18]", "bus_wdata[19]", "bus_wdata[20]", "bus_wdata[21]", "bus_wdata[22]", "bus_wdata[23]", "bus_wdata[24]", "bus_wdata[25]", "bus_wdata[26]", "bus_wdata[27]", "bus_wdata[28]", "bus_wdata[29]", "bus_wdata[30]", "bus_wdata[31]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "no slice register is wider than 16 bits, and bits 31 to 27 of a request word are reserved and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# acknowledgment FIFOs and the slice state seen in the egress domain
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_fifo.write_gray"]
gated_by = ["gen_lane[*].u_fifo.read_state"]
reason = "Gray write pointer into the read side; the read side's flush clears its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_fifo.read_gray_q"]
gated_by = ["gen_lane[*].u_fifo.write_state"]
reason = "Gray read pointer into the write side; the write side's flush clears its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_fifo.gen_word[*].word"]
to = ["gen_lane[*].u_lane.s2_dest", "gen_lane[*].u_lane.s2_payload"]
reason = "FIFO words are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.slice_open"]
reason = "the sequencer's quiet or run state, which lets the write side raise ack_ready"
