include = "signoff/arabis_rng.limits.toml"
design = "design.json"
related_clocks = [["clk_root", "clk_half", "clk_quarter"]]

[files]
synth = "build/arabis_rng/1_synth.v"
odb = "build/arabis_rng/10_final.odb"
gds = "build/arabis_rng/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Budgets that the specification sets beyond the locked ones
[[timing.port]]
name = "qphase_in"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "qphase_out"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tap_ready"
modes = ["func"]
input_ns = [0.0, 1.78]

# In shift every port is timed on scan_clk, so every port gets the tester budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
