include = "signoff/rumonge_bfn.limits.toml"
design = "design.json"

[files]
synth = "build/rumonge_bfn/synth.v"
def = "build/rumonge_bfn/final.def"
gds = "build/rumonge_bfn/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rumonge_bfn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rumonge_bfn.shift.sdc"]

# SRAMs, with the project's models, which overwrite on a write
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the hardened partition
[[macro]]
name = "beam_tile"
lef = "build/beam_tile/handoff/beam_tile.lef"
gds = "build/beam_tile/final.gds"
lib = { slow = "build/beam_tile/handoff/beam_tile_ss.lib", fast = "build/beam_tile/handoff/beam_tile_ff.lib" }

# scan is added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched by location after global placement"
