include = "signoff/arabis_rng.limits.toml"
design = "design.json"
related_clocks = [["clk_root", "clk_half", "clk_quarter"]]

# The final stage is the ECO round's; -D stage=8_finish judges the routed
# database before the ECO.
[vars]
stage = "10_final"

[files]
synth = "build/arabis_rng/1_synth.v"
odb = "build/arabis_rng/$stage.odb"
gds = "build/arabis_rng/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Runs beyond the twelve that the bench of design.json may hold. They count
# for coverage and mutants, and run on the RTL.
[[extra_bench]]
top = "arabis_rng_tb"
files = ["model/arabis_model_pkg.sv", "tb/arabis_traffic_pkg.sv", "tb/arabis_rng_tb.sv"]
plusargs = ["+test=counter_clear", "+test=clear_race", "+test=clear_saturated", "+test=clear_saturated_list",
            "+test=clear_reset", "+test=map_start_search", "+test=stale_entry", "+test=apb_short_reset"]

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

# The clock generator samples qphase_in on its own tap of the clk_root port,
# ahead of the root tree, so that the divided clocks leave their dividers
# early enough to meet the root tree.
[[timing.offset]]
name = ["u_clock_reset.half_divider_reg", "u_clock_reset.quarter_divider_reg", "u_clock_reset.running_reg"]
reason = "clock generator flops on the early tap of the clk_root port, about 270 ps ahead of the root tree at SS; they alone sample qphase_in, whose budget counts from the root tree mean and is met at every corner"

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

[[retimed]]
registers = ["u_detector.cordic_z[1]*"]
reason = "cordic_z[0] holds only 0 or -32768 and the first CORDIC angle is 8192, so synthesis removes the constant low bits of cordic_z[1] and merges the rest into other registers"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[allow]]
what = "constant_output"
names = ["tap_data[5]", "tap_data[37]", "tap_data[69]", "tap_data[101]"]
reason = "These are n[5] of each 32-bit tap word {tap_i, tap_q, n[5:0]}. The power p is below 2^32, so its leading-one position n is at most 31 and n[5] is always 0 (specification, Tap unit)."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "in_index[0]", "in_index[1]", "apb_penable"]
reason = "Register addresses are word aligned and in_index is a multiple of four, so their two low bits carry nothing. The APB slave takes an access in any cycle with psel high that it has not answered yet, so it needs no penable (interface, APB access)."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb.acknowledge_reg"]
reason = "APB request and acknowledge of the four-phase handshake between pclk and clk_quarter, each through two flops."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.dsp_reset_seen_reg"]
reason = "The pclk side's flag that it has seen the DSP reset with no request up, through two clk_quarter flops; the quarter side takes no request after its reset until the flag arrives."

[[crossing]]
scheme = "reset"
from = ["rst_n", "quarter_reset_reg"]
reason = "rst_n asserts at once and releases through the reset synchronizers of each domain; the clk_quarter reset reaches the APB side only through its own catch synchronizer."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_reg", "u_clock_reset.u_apb_sync.stage[*]_reg"]
reason = "presetn asserts at once and releases through the pclk reset synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write_reg", "u_apb.request_wdata[*]_reg", "u_apb.request_address[*]_reg"]
reason = "The pclk side holds the request's address, data and direction from the request until the acknowledge, and clk_quarter takes them only on its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_error_reg", "u_apb.answer_rdata[*]_reg"]
reason = "The clk_quarter side holds the answer until the request falls, and pclk takes it only on its synchronized acknowledge."
