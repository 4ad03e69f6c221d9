# beam_tile, low-power version: release 1.2's tile implemented again from
# synthesis for power at 1.125 GHz, in the outline of release 1.2
include = "signoff/beam_tile_lp.limits.toml"
design = "designs/beam_tile_lp.json"

[files]
synth = "build/lp/beam_tile/synth.v"
def = "build/lp/beam_tile/final.def"
gds = "build/lp/beam_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/beam_tile_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_tile_lp.shift.sdc"]

# The top's SRAMs, for the bench in which the tile is tested where it
# stands; the project's models overwrite on a write.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# unit testbench, which checks res_valid that the top leaves unconnected
[[extra_bench]]
top = "beam_tile_tb"
files = ["tb/unit/beam_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# scan is added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Tile port budgets, derived from the top's floorplan in the plan's budget
# section. The spine register drives bc_* and wt_* across up to about 250 um,
# and res_* reach the top's first gather register within about 300 um.
[[timing.port]]
name = ["bc_*", "wt_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports in functional mode, half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
