# Taranaki-ZTM sign-off configuration
# the bump feed points are written by make power-sources after the grid stage
include = ["signoff/taranaki_ztm.limits.toml", "signoff/taranaki_ztm.sources.toml"]
design = "design.json"
patience = 3

# The build and layout under judgement. Give -D flow=FOLDER to judge another
# build's synthesis and layout together, since equiv compares the two.
[vars]
flow = "build/flow"
layout = "$flow/8_finish"

[files]
synth = "$flow/synth/taranaki_ztm.v"
def = "$layout.def"
gds = "$layout.gds"

# power and static drop over the peak workload's window, in func mode
[power]
mode = "func"
workload = "test=workload,lanes=8"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# drivers and loads at every port, from the port constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan chain ends, half of the clock period of the mode
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# TAP pins, a quarter of the tck period, inputs from the falling edge
[[timing.port]]
name = "tms"
input_ns = [0, 5.0]

[[timing.port]]
name = "tdi"
input_ns = [0, 5.0]

[[timing.port]]
name = "tdo"
output_ns = [0, 5.0]

# functional ports in scan shift keep their functional share of the 5 ns period
[[timing.port]]
name = "rop_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# macros with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

# lockup latches that the scan stitch puts where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock's part of a chain for half a cycle where the chain passes to the other clock"

# crossings between clk, clk_reg and tck, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_clear_values.acknowledge_q", "u_clear_values.pending_q", "u_mbist.done", "u_mbist.quiesce", "u_tap.u_start_flop"]
reason = "the register-port request and acknowledge levels and the MBIST start, done and running levels, each through a two-flop synchronizer wrapper"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first_flop", "u_reset_sync.u_second_flop"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_sync_reg.u_first_flop", "u_reset_sync_reg.u_second_flop"]
reason = "rst_reg_n is asserted asynchronously and released through the clk_reg reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 resets the TAP asynchronously on trst_n with tck stopped; the tester holds tms high while trst_n is released, so the TAP stays in Test-Logic-Reset whatever edge follows"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_bits", "u_mbist.pass"]
to = ["u_tap.g_data_shift[*].u_flop"]
reason = "pass and fail_bits change only at the clk edge where done rises at the end of a run, and are kept through rst and the next start; tck captures them only while its two-flop copy of done is high, which begins two tck edges after that rise and ends at most two tck edges after done falls"

[[crossing]]
scheme = "qualified"
from = ["u_clear_values.hold_q"]
to = ["u_clear_values.reg_rdata"]
reason = "read data is loaded in clk_reg when the synchronized acknowledge rises, after the clk side loaded it"

[[crossing]]
scheme = "qualified"
from = ["u_clear_values.answer_sequence_q"]
to = ["u_clear_values.reg_ack"]
reason = "the answer's sequence bit is compared in clk_reg only while the synchronized acknowledge is high, and the clk side loaded it with the read data"

[[crossing]]
scheme = "qualified"
from = ["u_clear_values.write_q", "u_clear_values.wdata_q", "u_clear_values.index_q"]
reason = "the register-port command is loaded in clk_reg only at the edge that raises the request and held until the next launch, and clk takes it on the synchronized request's rising edge, also when rst_reg has cut the request"

[[crossing]]
scheme = "qualified"
from = ["u_clear_values.sequence_q"]
reason = "the sequence bit changes only at the clk_reg edge that raises the request and on rst_reg, and clk takes it on the synchronized request's rising edge; a value taken around a reset only decides whether the answer is dropped"
