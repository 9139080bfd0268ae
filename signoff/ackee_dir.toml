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
