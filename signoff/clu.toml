include = "signoff/clu.limits.toml"
design = "design.json"

[files]
synth = "build/clu/synth/clu.v"
def = "build/clu/final/clu.def"
gds = "build/clu/final/clu.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/clu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_shift.sdc"]

# Macros with their own models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Port budgets in shift, drivers and loads
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "cl_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "halo_*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, 40% of the clk period
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# sector strap, tied at chip level
[[timing.port]]
name = "sector_id*"
input_pct = [0, 10]

# drivers and loads
[[timing.port]]
name = "halo_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 18

[[timing.port]]
name = "cl_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 18

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and scan_out is tied low in the RTL"
