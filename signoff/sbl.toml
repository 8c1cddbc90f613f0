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
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["rst_n", "presetn"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.420]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req"]
reason = "four-phase request to the core through sbl_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack", "u_regs.core_free"]
reason = "acknowledge and core_free back to the APB side through sbl_sync"

[[crossing]]
scheme = "reset"
from   = ["u_reset.rst_core_n"]
reason = "core reset state synchronised into pclk by sbl_sync"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.req_word", "u_apb.req_write", "u_apb.req_wdata"]
gated_by = ["u_regs.u_sync_req.stage2"]
reason   = "held until the acknowledge; copied after the synchronised request"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.ack_rdata"]
gated_by = ["u_apb.u_sync_ack.stage2"]
reason   = "held until the request falls; sampled after the synchronised acknowledge"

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
