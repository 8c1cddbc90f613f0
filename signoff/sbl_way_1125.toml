# ============================================================================
# sbl_way_1125.toml : sign-off configuration, 1.125 GHz grade (889 ps), of the way partition
# ============================================================================
include = "signoff/sbl_way_1125.limits.toml"
design  = "designs/sbl_way_1125.json"

[files]
synth = "build/sbl_way/synth/sbl_way.v"
def   = "build/sbl_way/final.def"
gds   = "build/sbl_way/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sbl_way_1125.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbl_way.shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets (60% of the period on the top's side; minimum
# delays derived from the top's side, as in constraints/sbl_way.tcl)
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["rst_n"]
input_ns = [0.022, 0.533]

[[timing.port]]
name     = ["srch_valid"]
input_ns = [0.037, 0.533]

[[timing.port]]
name     = ["srch_probe", "acc_bank"]
input_ns = [0.038, 0.533]

[[timing.port]]
name     = ["srch_key", "acc_wdata"]
input_ns = [0.019, 0.533]

[[timing.port]]
name     = ["acc_valid"]
input_ns = [0.020, 0.533]

[[timing.port]]
name     = ["acc_write"]
input_ns = [0.035, 0.533]

[[timing.port]]
name     = ["acc_row"]
input_ns = [0.028, 0.533]

[[timing.port]]
name     = ["cfg_epoch"]
input_ns = [0.026, 0.533]

[[timing.port]]
name     = ["cfg_lease_limit"]
input_ns = [0.027, 0.533]

[[timing.port]]
name     = ["cfg_seed"]
input_ns = [0.533, 0.533]

[[timing.port]]
name      = ["acc_done", "res_valid", "rd_valid", "init_done"]
output_ns = [-0.031, 0.533]

[[timing.port]]
name      = ["rd_data"]
output_ns = [-0.036, 0.533]

[[timing.port]]
name      = ["res_*"]
output_ns = [-0.023, 0.533]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# the top's memories, for the testbench that runs the partition in place
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
