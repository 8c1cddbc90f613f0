# ============================================================================
# sbl.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/sbl.limits.toml"
design  = "designs/sbl.json"

[files]
synth = "build/sbl/synth/sbl.v"
def   = "build/sbl/final.def"
gds   = "build/sbl/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sbl.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbl.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "sbl_way"
lef  = "build/sbl_way/views/sbl_way.lef"
gds  = "build/sbl_way/final.gds"
lib  = { slow = "build/sbl_way/views/sbl_way_slow.lib", typical = "build/sbl_way/views/sbl_way_typical.lib", fast = "build/sbl_way/views/sbl_way_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
