# ============================================================================
# sbl_way.toml : sign-off configuration of the way partition
# ============================================================================
include = "signoff/sbl_way.limits.toml"
design  = "designs/sbl_way.json"

[files]
synth = "build/sbl_way/synth/sbl_way.v"
def   = "build/sbl_way/final.def"
gds   = "build/sbl_way/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sbl_way.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbl_way.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
