include = "signoff/ackee_dir.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ackee_dir.v"
def = "build/flow/orfs/results/asap7/ackee_dir/base/6_final.def"
gds = "build/flow/orfs/results/asap7/ackee_dir/base/6_final.gds"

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

# Hand-off views, written by make handoff from the routed layout
[[rebuilt]]
committed = "views/ackee_dir/*.lef"
built = "build/handoff/lef/*.lef"

[[rebuilt]]
committed = "views/ackee_dir/*.lib"
built = "build/handoff/lib/*.lib"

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
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable fields end at bit 4 (CTRL.SLICE_ID and PARITY_INJECT, SENSOR_SEL); higher bits of a write are ignored"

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
to = ["u_core_regs.parity_inject", "u_core_regs.slice_id"]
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
