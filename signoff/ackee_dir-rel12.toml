# Release 1.2: a new layout of the 1.1 function (the released RTL with the
# error-counter clear), with the hold repair and area that 1.1 spent given back
include = "signoff/ackee_dir.limits.toml"
name = "ackee_dir-rel12"
design = "eco/design.json"

[files]
synth = "build/eco/synth/ackee_dir.v"
def = "build/flow/orfs/results/asap7/ackee_dir/rel12/6_final.def"
gds = "build/flow/orfs/results/asap7/ackee_dir/rel12/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ackee_dir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ackee_dir_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["views/fakeregfile_32x46.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_SS.lib", typical = "views/thermal_sensor_TT.lib", fast = "views/thermal_sensor_FF.lib" }
model = ["views/thermal_sensor.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Hand-off views of the 1.2 layout, written by make rel12-handoff-views
[[rebuilt]]
committed = "views/ackee_dir-rel12/*.lef"
built = "build/handoff-rel12/lef/*.lef"

[[rebuilt]]
committed = "views/ackee_dir-rel12/*.lib"
built = "build/handoff-rel12/lib/*.lib"

# Scan shift: 2 ns of the 5 ns shift period outside the block each way, as
# the shift-mode constraints derive it.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Power on the steady window of the sustained workload, which the bench
# prints as figures
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# Input bits that the specification leaves unread (Interface, Device read and
# grant, BIRsp and Register map)
[[allow]]
what = "unread_input"
names = ["dev_req_hdr[0]", "dev_req_hdr[1]", "dev_req_hdr[56]", "dev_req_hdr[57]", "dev_req_hdr[58]", "dev_req_hdr[59]", "dev_req_hdr[60]", "dev_req_hdr[61]", "dev_req_hdr[62]", "dev_req_hdr[63]"]
reason = "L[1:0] selects the slice and is not checked; bits 63:56 are reserved and not read"

[[allow]]
what = "unread_input"
names = ["rsp0_msg[16]", "rsp0_msg[17]", "rsp0_msg[18]", "rsp0_msg[19]", "rsp0_msg[20]", "rsp0_msg[21]", "rsp0_msg[22]", "rsp0_msg[23]", "rsp1_msg[16]", "rsp1_msg[17]", "rsp1_msg[18]", "rsp1_msg[19]", "rsp1_msg[20]", "rsp1_msg[21]", "rsp1_msg[22]", "rsp1_msg[23]", "rsp2_msg[16]", "rsp2_msg[17]", "rsp2_msg[18]", "rsp2_msg[19]", "rsp2_msg[20]", "rsp2_msg[21]", "rsp2_msg[22]", "rsp2_msg[23]", "rsp3_msg[16]", "rsp3_msg[17]", "rsp3_msg[18]", "rsp3_msg[19]", "rsp3_msg[20]", "rsp3_msg[21]", "rsp3_msg[22]", "rsp3_msg[23]"]
reason = "BIRsp bits 23:16 are reserved and not read"

[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable fields are CTRL.SLICE_ID, PARITY_INJECT and ERR_CLEAR (bits 1:0, 4 and 8) and SENSOR_SEL (bits 3:0); the other bits of a write are ignored"

# Clock-domain crossings (Plan, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.cfg_ack", "u_core_regs.snap_ack", "u_reg_block.cfg_req", "u_reg_block.snap_req"]
reason = "request and acknowledge levels of the two register handshakes, each through a two-flop synchronizer (sync_2ff) in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.u_sync.stage_first"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through the two-flop reset synchronizer on clk; the clock must run"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_sync_reg.u_sync.stage_first"]
modes = ["func"]
reason = "asynchronous register-port reset, asserted and released through the two-flop reset synchronizer on clk_reg; the clock must run"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.cfg_data"]
to = ["u_core_regs.err_clear", "u_core_regs.parity_inject", "u_core_regs.slice_id"]
reason = "configuration word held by the register block from request to acknowledge; the core loads it only on the synchronized request (u_core_regs.u_cfg_req_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.snap_index"]
to = ["u_core_regs.snap_data"]
reason = "counter index held from request to acknowledge; the core samples it only on the synchronized request (u_core_regs.u_snap_req_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snap_data"]
to = ["u_reg_block.reg_rdata"]
reason = "snapshot held by the core until the next request; the register block loads it only on the synchronized acknowledge (u_reg_block.u_snap_ack_sync)"

# A drop-in for 1.1: the same outline, ports, pins and pin order, so that the
# abstract and the timing models stay pin-compatible. Not kept, since the
# layout is new from the floorplan on:
# - placement: every cell is placed anew
# - netlist and logic: repair buffers, sizes and the scan order differ
# - clock_tree: the tree is built anew, with the macros on earlier taps
# - base_layers: new placement, new fill
[frozen]
start = "build/flow/orfs/results/asap7/ackee_dir/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the 1.1 function that integration drops in place of 1.1"

# Targets of the recovery, set before the first whole run from 1.1's whole
# run (runs/signoff.csv, ackee_dir-eco1 at commit 956f860)
[[goal]]
figure = "cell_area_um2"
max = 14600

# No setup margin is given away.
[[goal]]
figure = "setup_slack_ns"
min = 0.0233

[[goal]]
figure = "power_mw"
max = 151.872

# The top is balanced to the block's mean insertion delay (integration
# notes, Clocks): within 10 ps of 1.1's 0.3279 ns at SS.
[[goal]]
figure = "clock_latency_ns"
min = 0.3179
max = 0.3379

[[goal]]
figure = "port_skew_ns"
max = 0.0163

# 1.1's cells other than hold repair's, plus 4,000 hold cells and about
# 1,000 for the macros' clock taps and the swing of repair
[[goal]]
figure = "placed_cells"
max = 98500
