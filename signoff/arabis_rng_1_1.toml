# Revision 1.1: counter clear, patched into version 1.0's finished database
name = "arabis_rng-rev1_1"
include = "signoff/arabis_rng.limits.toml"
design = "build/arabis_rng_1_1/src/design.json"
related_clocks = [["clk_root", "clk_half", "clk_quarter"]]

# -D stage=9_patch judges the patched database before its repair rounds.
[vars]
stage = "10_final"

# files.synth is the patched RTL synthesized again, which equiv compares
# with the ECO netlist.
[files]
synth = "build/arabis_rng_1_1/1_synth.v"
odb = "build/arabis_rng_1_1/$stage.odb"
gds = "build/arabis_rng_1_1/$stage.gds"

# The layout of version 1.0 stays, except for the cells that the change
# adds, removes or resizes.
[frozen]
start = "build/arabis_rng/10_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO on the released version 1.0 database. The 316 names are the old logic of the changed registers, which the patch leaves without a load and removes (reports/9_patch_removed.txt of the revision's build)."
# The removed cells are written by scripts/frozen_except.py from the patch
# stage's list. The repair rounds hold every other cell (flow/eco_locked.tcl),
# so no cell of version 1.0 moves.
except = [
  "_172929_", "_172931_", "_172934_", "_172936_", "_172937_", "_172938_",
  "_172939_", "_172940_", "_172941_", "_172942_", "_172943_", "_172946_",
  "_172947_", "_172949_", "_172950_", "_172951_", "_172952_", "_172953_",
  "_172954_", "_172955_", "_172956_", "_172957_", "_172958_", "_172959_",
  "_172960_", "_172961_", "_172962_", "_172963_", "_172964_", "_172965_",
  "_172966_", "_172967_", "_172968_", "_172969_", "_172970_", "_172971_",
  "_172972_", "_172973_", "_172974_", "_172976_", "_172977_", "_172978_",
  "_172979_", "_172980_", "_173001_", "_173002_", "_173003_", "_173004_",
  "_173005_", "_173007_", "_173008_", "_173011_", "_173013_", "_173014_",
  "_173015_", "_173016_", "_173018_", "_173019_", "_173020_", "_173022_",
  "_173023_", "_173024_", "_173025_", "_173026_", "_173027_", "_173028_",
  "_173029_", "_173030_", "_173031_", "_173032_", "_173033_", "_173034_",
  "_173035_", "_173036_", "_173037_", "_173038_", "_173039_", "_173040_",
  "_173043_", "_173044_", "_173045_", "_173046_", "_173047_", "_173048_",
  "_173049_", "_173050_", "_173061_", "_173062_", "_173063_", "_173064_",
  "_173065_", "_173066_", "_173067_", "_173069_", "_173071_", "_173073_",
  "_173074_", "_173075_", "_173076_", "_173077_", "_173078_", "_173079_",
  "_173080_", "_173081_", "_173082_", "_173083_", "_173084_", "_173085_",
  "_173086_", "_173087_", "_173088_", "_173089_", "_173090_", "_173091_",
  "_173092_", "_173093_", "_173094_", "_173095_", "_173096_", "_173097_",
  "_173098_", "_173099_", "_173100_", "_173101_", "_173102_", "_173103_",
  "_173104_", "_173105_", "_173108_", "_173109_", "_173110_", "_173111_",
  "_173112_", "_173113_", "_173114_", "_173115_", "_173116_", "_173117_",
  "_173118_", "_173119_", "_173120_", "_173121_", "_173122_", "_173123_",
  "_173124_", "_173125_", "_173126_", "_173127_", "_173128_", "_173129_",
  "_173130_", "_173131_", "_173132_", "_173133_", "_173136_", "_173137_",
  "_173138_", "_173139_", "_173140_", "_173141_", "_173142_", "_173143_",
  "_173144_", "_173147_", "_173148_", "_173149_", "_173150_", "_173151_",
  "_173152_", "_173153_", "_173155_", "_173156_", "_173157_", "_173158_",
  "_173159_", "_173160_", "_173161_", "_173162_", "_173163_", "_173164_",
  "_173165_", "_173166_", "_173167_", "_173168_", "_173170_", "_173171_",
  "_173172_", "_173174_", "_173175_", "_173176_", "_173177_", "_173178_",
  "_173179_", "_173180_", "_173181_", "_173182_", "_173183_", "_173184_",
  "_173185_", "_173186_", "_173187_", "_173188_", "_173189_", "_173190_",
  "_173191_", "_173192_", "_173193_", "_173194_", "_173195_", "_173196_",
  "_173197_", "_173198_", "_173199_", "_173200_", "_173201_", "_173202_",
  "_173205_", "_173212_", "_173213_", "_173220_", "_173221_", "_173222_",
  "_173223_", "_173224_", "_173225_", "_173226_", "_173227_", "_173228_",
  "_173229_", "_173230_", "_173231_", "_173232_", "_173233_", "_173234_",
  "_173235_", "_173237_", "_173238_", "_173239_", "_173240_", "_173241_",
  "_173242_", "_173244_", "_173248_", "_173249_", "_173250_", "_173251_",
  "_173252_", "_173253_", "_173254_", "_173255_", "_173256_", "_173257_",
  "_173258_", "_173259_", "_173260_", "_173262_", "_173263_", "_173264_",
  "_173265_", "_173266_", "_173267_", "_173268_", "_173269_", "_173270_",
  "_173271_", "_173272_", "_173273_", "_173274_", "_173275_", "_173276_",
  "_173277_", "_173278_", "_173279_", "_173280_", "_173281_", "_173282_",
  "_173283_", "_173284_", "_173285_", "_173286_", "_173287_", "_173288_",
  "_173289_", "_173290_", "_173291_", "_173292_", "_173293_", "_173294_",
  "_173295_", "_173296_", "_173297_", "_173298_", "_173299_", "_173300_",
  "_173301_", "_173302_", "_173303_", "_173304_", "_183150_", "_183151_",
  "_183181_", "_183182_", "_183183_", "_199957_", "_199958_", "_199959_",
  "_199960_", "_199961_", "_199962_", "_199963_", "_199964_", "_199965_",
  "_199966_", "_199967_", "_200297_", "_200298_"
]

# Runs of the counter clear
# The bench of design.json holds its twelve runs, the most that it may hold,
# so these runs count for coverage and mutants only. They run on the RTL.
[[extra_bench]]
top = "arabis_rng_tb"
files = ["build/arabis_rng_1_1/src/model/arabis_model_pkg.sv", "build/arabis_rng_1_1/src/tb/arabis_traffic_pkg.sv",
         "build/arabis_rng_1_1/src/tb/arabis_rng_tb.sv"]
plusargs = ["+test=counter_clear", "+test=clear_race", "+test=clear_saturated", "+test=clear_saturated_list",
            "+test=clear_reset"]

# Size of the change. The cell figures come from the patch estimate, with
# room for the repair rounds.
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_removed"
max = 330

[[goal]]
figure = "cells_resized"
max = 40

# nets_rerouted counts every net whose wiring differs from version 1.0's,
# new and removed nets included. At the patch stage the frozen check counted
# 637, the 316 removed nets and 321 kept nets whose pins change, because the
# 481 new nets had no wires yet; routed, the patch itself therefore reroutes
# 1,118 nets, and 1,124 with the repair rounds' buffers on run rel-1.1. The
# first target, 1,000, was set from the 637 and left the new nets out, and
# run rel-1.1 missed it with 1,173. The target is that floor with room for
# 76 kept nets that the held route lets go (49 on run rel-1.1).
[[goal]]
figure = "nets_rerouted"
max = 1200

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
