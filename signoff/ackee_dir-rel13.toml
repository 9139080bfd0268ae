# Release 1.3: the 1.2 GHz speed grade of the 1.1 function, a drop-in for 1.2
include = "signoff/ackee_dir.limits.toml"
name = "ackee_dir-rel13"
design = "flow/rel13/design.json"

[files]
synth = "build/rel13/synth/ackee_dir.v"
def = "build/flow/orfs/results/asap7/ackee_dir/rel13/6_final.def"
gds = "build/flow/orfs/results/asap7/ackee_dir/rel13/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel13/ackee_dir_func.sdc"]
vars = { CLK_PERIOD_PS = "832" }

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

# Hand-off views of the 1.3 layout, written by make rel13-handoff-views
[[rebuilt]]
committed = "views/ackee_dir-rel13/*.lef"
built = "build/handoff-rel13/lef/*.lef"

[[rebuilt]]
committed = "views/ackee_dir-rel13/*.lib"
built = "build/handoff-rel13/lib/*.lib"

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

# A drop-in for 1.2: the same outline, ports, pins and pin order, so that the
# abstract and the timing models stay pin-compatible. Not kept, since the
# layout is new from synthesis on:
# - placement, netlist and logic: the netlist is synthesized anew for the
#   832 ps clock, so cells, sizes, repair and the scan order differ
# - clock_tree: the tree is built anew on the new placement
# - base_layers: new placement, new fill
[frozen]
start = "build/flow/orfs/results/asap7/ackee_dir/rel12/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz speed grade of 1.2, which integration drops in place of 1.2"

# Targets of the speed grade, set before its first whole run from 1.2's
# whole run (runs/signoff.csv, ackee_dir-rel12 at commit d504fd2) and 1.1's
[[goal]]
figure = "period_ns"
max = 0.8334

# No more energy per cycle than 1.2: of 1.2's 150.74 mW, the macros' fixed
# budgets of the specification are 53.26 mW and the other 97.48 mW scale
# with the clock (53.26 + 1.2 x 97.48).
[[goal]]
figure = "power_mw"
max = 170.2

# 1.1's cell area and placed cells: the speed grade may spend what 1.2 gave
# back, no more.
[[goal]]
figure = "cell_area_um2"
max = 14996

[[goal]]
figure = "placed_cells"
max = 102896

[[goal]]
figure = "port_skew_ns"
max = 0.0163

# The top is balanced to the block's mean insertion delay (integration
# notes, Clocks): within 10 ps of 1.2's 0.3272 ns at SS.
[[goal]]
figure = "clock_latency_ns"
min = 0.3172
max = 0.3372
