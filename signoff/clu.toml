include = "signoff/clu.limits.toml"
design = "design.json"
# The timing audit of the flat block runs in one thread: 40 minutes on release 1.0's layout,
# 49 to 54 on release 1.1's, and one release run of 1.1 stopped at the 60-minute time-out.
# On release 1.2's layout it took 73 minutes in the recorded run and 81 to 88 in the release
# runs, against 120 at twice the time-outs, so three times leave room for the spare cells.
patience = 3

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
input_ns = [0.0, 0.111]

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

# Structure
[[allow]]
what = "constant_output"
names = ["cl_data[127]"]
reason = "bit 127 of the cluster record is zero by its layout"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "APB byte-address bits 1:0 and write-data bits 31:16 are ignored, since every register is word-aligned and at most 16 bits wide"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.stages"]
reason = "core reset, asserted asynchronously and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_pclk.stages"]
reason = "APB reset, asserted asynchronously and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.counter_request", "u_config_sync.acknowledge", "u_config_sync.core_ready", "u_counter_sync.acknowledge", "u_config_sync.core_reset_report", "u_apb_regs.core_reset_taken"]
reason = "request and acknowledge levels of the configuration and counter handshakes, the core's ready flag, and the core's reset report with its return, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_cell_threshold", "u_apb_regs.held_seed_threshold", "u_apb_regs.held_latency", "u_apb_regs.held_clear"]
reason = "configuration held still by the APB side while its request is up, loaded in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.counter_select"]
reason = "counter address held still while the counter request is up, sampled in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counter_sync.counter_data"]
reason = "counter snapshot held still by the core from its synchronized request until the APB side has dropped the request. After a core reset the core takes no snapshot until the APB side has taken the reset report and dropped the request it had up, so a core reset never changes the word while the APB side can sample it"

[[crossing]]
scheme = "static"
from = ["sector_id"]
reason = "sector number tied at chip level, read into the ID register on pclk"
