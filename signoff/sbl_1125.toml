# ============================================================================
# sbl_1125.toml : sign-off configuration, 1.125 GHz grade (889 ps), of the top level
# ============================================================================
include = "signoff/sbl_1125.limits.toml"
design  = "designs/sbl_1125.json"

[files]
synth = "build/sbl/synth/sbl.v"
def   = "build/sbl/final.def"
gds   = "build/sbl/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sbl_1125.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbl.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name     = ["presetn"]
modes    = ["func"]
input_ns = [0.0, 4.0]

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
# Directed testbench of the entry registers across both resets
# ----------------------------------------------------------------------------
[[extra_bench]]
top       = "sbl_entry_flags_tb"
files     = ["tests/sbl_entry_flags_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=entry_flags"]

# ----------------------------------------------------------------------------
# Faults planted in the RTL
# ----------------------------------------------------------------------------
# CNT_AGED counts the entries that the aging pass and drains delete, and not
# an add's overwrite of an expired entry (specification, sections "Register
# map", "Commands" and "Stash drain"). Each fault breaks one side of that rule
# in the RTL, and the testbench must fail on it.
[[fault]]
name  = "drain_not_aged"
patch = "tests/cases/fault_drain_not_aged.patch"
fails = "bench:run/test=aging"

[[fault]]
name  = "add_counted_aged"
patch = "tests/cases/fault_add_counted_aged.patch"
fails = "bench:run/test=aging"

# ENTRY_CMD reads 0x0 after a core reset (specification, sections "Register
# map" and "Effect of each reset"). The fault keeps the ecc_fail flag of the
# last entry read through the reset, and the directed testbench must fail on
# it.
[[fault]]
name    = "entry_fail_not_reset"
patch   = "tests/cases/fault_entry_fail_not_reset.patch"
command = "make entry-flags"
says    = "ENTRY_CMD after the core reset"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "byte offset of a 32-bit APB access: every register is a whole word, so the interface ignores bits [1:0]"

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
report = "build/signoff/sbl_way_1125/report.json"
lib  = { slow = "build/sbl_way/views/sbl_way_slow.lib", typical = "build/sbl_way/views/sbl_way_typical.lib", fast = "build/sbl_way/views/sbl_way_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The top is fed only where the bump pads stand over its M9 straps, not over
# every strap end, as the chip's bump array will feed it.
[power]
# --- feed points: generated by scripts/bump_sources.py, do not edit ---
# 42 bumps a rail, 16 um pads at a 50 um pitch
sources.VDD = [
  ["M9", 16.580, 7.830],
  ["M9", 16.580, 15.830],
  ["M9", 16.580, 23.830],
  ["M9", 16.580, 57.830],
  ["M9", 16.580, 65.830],
  ["M9", 16.580, 73.830],
  ["M9", 16.580, 107.830],
  ["M9", 16.580, 115.830],
  ["M9", 16.580, 123.830],
  ["M9", 16.580, 157.830],
  ["M9", 16.580, 165.830],
  ["M9", 16.580, 173.830],
  ["M9", 16.580, 207.830],
  ["M9", 16.580, 215.830],
  ["M9", 16.580, 223.830],
  ["M9", 16.580, 257.830],
  ["M9", 16.580, 265.830],
  ["M9", 16.580, 273.830],
  ["M9", 21.980, 7.830],
  ["M9", 21.980, 15.830],
  ["M9", 21.980, 23.830],
  ["M9", 21.980, 57.830],
  ["M9", 21.980, 65.830],
  ["M9", 21.980, 73.830],
  ["M9", 21.980, 107.830],
  ["M9", 21.980, 115.830],
  ["M9", 21.980, 123.830],
  ["M9", 21.980, 157.830],
  ["M9", 21.980, 165.830],
  ["M9", 21.980, 173.830],
  ["M9", 21.980, 207.830],
  ["M9", 21.980, 215.830],
  ["M9", 21.980, 223.830],
  ["M9", 21.980, 257.830],
  ["M9", 21.980, 265.830],
  ["M9", 21.980, 273.830],
  ["M9", 65.180, 7.830],
  ["M9", 65.180, 15.830],
  ["M9", 65.180, 23.830],
  ["M9", 65.180, 57.830],
  ["M9", 65.180, 65.830],
  ["M9", 65.180, 73.830],
  ["M9", 65.180, 107.830],
  ["M9", 65.180, 115.830],
  ["M9", 65.180, 123.830],
  ["M9", 65.180, 157.830],
  ["M9", 65.180, 165.830],
  ["M9", 65.180, 173.830],
  ["M9", 65.180, 207.830],
  ["M9", 65.180, 215.830],
  ["M9", 65.180, 223.830],
  ["M9", 65.180, 257.830],
  ["M9", 65.180, 265.830],
  ["M9", 65.180, 273.830],
  ["M9", 70.580, 7.830],
  ["M9", 70.580, 15.830],
  ["M9", 70.580, 23.830],
  ["M9", 70.580, 57.830],
  ["M9", 70.580, 65.830],
  ["M9", 70.580, 73.830],
  ["M9", 70.580, 107.830],
  ["M9", 70.580, 115.830],
  ["M9", 70.580, 123.830],
  ["M9", 70.580, 157.830],
  ["M9", 70.580, 165.830],
  ["M9", 70.580, 173.830],
  ["M9", 70.580, 207.830],
  ["M9", 70.580, 215.830],
  ["M9", 70.580, 223.830],
  ["M9", 70.580, 257.830],
  ["M9", 70.580, 265.830],
  ["M9", 70.580, 273.830],
  ["M9", 75.980, 7.830],
  ["M9", 75.980, 15.830],
  ["M9", 75.980, 23.830],
  ["M9", 75.980, 57.830],
  ["M9", 75.980, 65.830],
  ["M9", 75.980, 73.830],
  ["M9", 75.980, 107.830],
  ["M9", 75.980, 115.830],
  ["M9", 75.980, 123.830],
  ["M9", 75.980, 157.830],
  ["M9", 75.980, 165.830],
  ["M9", 75.980, 173.830],
  ["M9", 75.980, 207.830],
  ["M9", 75.980, 215.830],
  ["M9", 75.980, 223.830],
  ["M9", 75.980, 257.830],
  ["M9", 75.980, 265.830],
  ["M9", 75.980, 273.830],
  ["M9", 113.780, 7.830],
  ["M9", 113.780, 15.830],
  ["M9", 113.780, 23.830],
  ["M9", 113.780, 57.830],
  ["M9", 113.780, 65.830],
  ["M9", 113.780, 73.830],
  ["M9", 113.780, 107.830],
  ["M9", 113.780, 115.830],
  ["M9", 113.780, 123.830],
  ["M9", 113.780, 157.830],
  ["M9", 113.780, 165.830],
  ["M9", 113.780, 173.830],
  ["M9", 113.780, 207.830],
  ["M9", 113.780, 215.830],
  ["M9", 113.780, 223.830],
  ["M9", 113.780, 257.830],
  ["M9", 113.780, 265.830],
  ["M9", 113.780, 273.830],
  ["M9", 119.180, 7.830],
  ["M9", 119.180, 15.830],
  ["M9", 119.180, 23.830],
  ["M9", 119.180, 57.830],
  ["M9", 119.180, 65.830],
  ["M9", 119.180, 73.830],
  ["M9", 119.180, 107.830],
  ["M9", 119.180, 115.830],
  ["M9", 119.180, 123.830],
  ["M9", 119.180, 157.830],
  ["M9", 119.180, 165.830],
  ["M9", 119.180, 173.830],
  ["M9", 119.180, 207.830],
  ["M9", 119.180, 215.830],
  ["M9", 119.180, 223.830],
  ["M9", 119.180, 257.830],
  ["M9", 119.180, 265.830],
  ["M9", 119.180, 273.830],
  ["M9", 124.580, 7.830],
  ["M9", 124.580, 15.830],
  ["M9", 124.580, 23.830],
  ["M9", 124.580, 57.830],
  ["M9", 124.580, 65.830],
  ["M9", 124.580, 73.830],
  ["M9", 124.580, 107.830],
  ["M9", 124.580, 115.830],
  ["M9", 124.580, 123.830],
  ["M9", 124.580, 157.830],
  ["M9", 124.580, 165.830],
  ["M9", 124.580, 173.830],
  ["M9", 124.580, 207.830],
  ["M9", 124.580, 215.830],
  ["M9", 124.580, 223.830],
  ["M9", 124.580, 257.830],
  ["M9", 124.580, 265.830],
  ["M9", 124.580, 273.830],
  ["M9", 162.380, 7.830],
  ["M9", 162.380, 15.830],
  ["M9", 162.380, 23.830],
  ["M9", 162.380, 57.830],
  ["M9", 162.380, 65.830],
  ["M9", 162.380, 73.830],
  ["M9", 162.380, 107.830],
  ["M9", 162.380, 115.830],
  ["M9", 162.380, 123.830],
  ["M9", 162.380, 157.830],
  ["M9", 162.380, 165.830],
  ["M9", 162.380, 173.830],
  ["M9", 162.380, 207.830],
  ["M9", 162.380, 215.830],
  ["M9", 162.380, 223.830],
  ["M9", 162.380, 257.830],
  ["M9", 162.380, 265.830],
  ["M9", 162.380, 273.830],
  ["M9", 167.780, 7.830],
  ["M9", 167.780, 15.830],
  ["M9", 167.780, 23.830],
  ["M9", 167.780, 57.830],
  ["M9", 167.780, 65.830],
  ["M9", 167.780, 73.830],
  ["M9", 167.780, 107.830],
  ["M9", 167.780, 115.830],
  ["M9", 167.780, 123.830],
  ["M9", 167.780, 157.830],
  ["M9", 167.780, 165.830],
  ["M9", 167.780, 173.830],
  ["M9", 167.780, 207.830],
  ["M9", 167.780, 215.830],
  ["M9", 167.780, 223.830],
  ["M9", 167.780, 257.830],
  ["M9", 167.780, 265.830],
  ["M9", 167.780, 273.830],
  ["M9", 173.180, 7.830],
  ["M9", 173.180, 15.830],
  ["M9", 173.180, 23.830],
  ["M9", 173.180, 57.830],
  ["M9", 173.180, 65.830],
  ["M9", 173.180, 73.830],
  ["M9", 173.180, 107.830],
  ["M9", 173.180, 115.830],
  ["M9", 173.180, 123.830],
  ["M9", 173.180, 157.830],
  ["M9", 173.180, 165.830],
  ["M9", 173.180, 173.830],
  ["M9", 173.180, 207.830],
  ["M9", 173.180, 215.830],
  ["M9", 173.180, 223.830],
  ["M9", 173.180, 257.830],
  ["M9", 173.180, 265.830],
  ["M9", 173.180, 273.830],
  ["M9", 216.380, 7.830],
  ["M9", 216.380, 15.830],
  ["M9", 216.380, 23.830],
  ["M9", 216.380, 57.830],
  ["M9", 216.380, 65.830],
  ["M9", 216.380, 73.830],
  ["M9", 216.380, 107.830],
  ["M9", 216.380, 115.830],
  ["M9", 216.380, 123.830],
  ["M9", 216.380, 157.830],
  ["M9", 216.380, 165.830],
  ["M9", 216.380, 173.830],
  ["M9", 216.380, 207.830],
  ["M9", 216.380, 215.830],
  ["M9", 216.380, 223.830],
  ["M9", 216.380, 257.830],
  ["M9", 216.380, 265.830],
  ["M9", 216.380, 273.830],
  ["M9", 221.780, 7.830],
  ["M9", 221.780, 15.830],
  ["M9", 221.780, 23.830],
  ["M9", 221.780, 57.830],
  ["M9", 221.780, 65.830],
  ["M9", 221.780, 73.830],
  ["M9", 221.780, 107.830],
  ["M9", 221.780, 115.830],
  ["M9", 221.780, 123.830],
  ["M9", 221.780, 157.830],
  ["M9", 221.780, 165.830],
  ["M9", 221.780, 173.830],
  ["M9", 221.780, 207.830],
  ["M9", 221.780, 215.830],
  ["M9", 221.780, 223.830],
  ["M9", 221.780, 257.830],
  ["M9", 221.780, 265.830],
  ["M9", 221.780, 273.830],
  ["M9", 264.980, 7.830],
  ["M9", 264.980, 15.830],
  ["M9", 264.980, 23.830],
  ["M9", 264.980, 57.830],
  ["M9", 264.980, 65.830],
  ["M9", 264.980, 73.830],
  ["M9", 264.980, 107.830],
  ["M9", 264.980, 115.830],
  ["M9", 264.980, 123.830],
  ["M9", 264.980, 157.830],
  ["M9", 264.980, 165.830],
  ["M9", 264.980, 173.830],
  ["M9", 264.980, 207.830],
  ["M9", 264.980, 215.830],
  ["M9", 264.980, 223.830],
  ["M9", 264.980, 257.830],
  ["M9", 264.980, 265.830],
  ["M9", 264.980, 273.830],
  ["M9", 270.380, 7.830],
  ["M9", 270.380, 15.830],
  ["M9", 270.380, 23.830],
  ["M9", 270.380, 57.830],
  ["M9", 270.380, 65.830],
  ["M9", 270.380, 73.830],
  ["M9", 270.380, 107.830],
  ["M9", 270.380, 115.830],
  ["M9", 270.380, 123.830],
  ["M9", 270.380, 157.830],
  ["M9", 270.380, 165.830],
  ["M9", 270.380, 173.830],
  ["M9", 270.380, 207.830],
  ["M9", 270.380, 215.830],
  ["M9", 270.380, 223.830],
  ["M9", 270.380, 257.830],
  ["M9", 270.380, 265.830],
  ["M9", 270.380, 273.830],
  ["M9", 275.780, 7.830],
  ["M9", 275.780, 15.830],
  ["M9", 275.780, 23.830],
  ["M9", 275.780, 57.830],
  ["M9", 275.780, 65.830],
  ["M9", 275.780, 73.830],
  ["M9", 275.780, 107.830],
  ["M9", 275.780, 115.830],
  ["M9", 275.780, 123.830],
  ["M9", 275.780, 157.830],
  ["M9", 275.780, 165.830],
  ["M9", 275.780, 173.830],
  ["M9", 275.780, 207.830],
  ["M9", 275.780, 215.830],
  ["M9", 275.780, 223.830],
  ["M9", 275.780, 257.830],
  ["M9", 275.780, 265.830],
  ["M9", 275.780, 273.830],
  ["M9", 313.580, 7.830],
  ["M9", 313.580, 15.830],
  ["M9", 313.580, 23.830],
  ["M9", 313.580, 57.830],
  ["M9", 313.580, 65.830],
  ["M9", 313.580, 73.830],
  ["M9", 313.580, 107.830],
  ["M9", 313.580, 115.830],
  ["M9", 313.580, 123.830],
  ["M9", 313.580, 157.830],
  ["M9", 313.580, 165.830],
  ["M9", 313.580, 173.830],
  ["M9", 313.580, 207.830],
  ["M9", 313.580, 215.830],
  ["M9", 313.580, 223.830],
  ["M9", 313.580, 257.830],
  ["M9", 313.580, 265.830],
  ["M9", 313.580, 273.830],
  ["M9", 318.980, 7.830],
  ["M9", 318.980, 15.830],
  ["M9", 318.980, 23.830],
  ["M9", 318.980, 57.830],
  ["M9", 318.980, 65.830],
  ["M9", 318.980, 73.830],
  ["M9", 318.980, 107.830],
  ["M9", 318.980, 115.830],
  ["M9", 318.980, 123.830],
  ["M9", 318.980, 157.830],
  ["M9", 318.980, 165.830],
  ["M9", 318.980, 173.830],
  ["M9", 318.980, 207.830],
  ["M9", 318.980, 215.830],
  ["M9", 318.980, 223.830],
  ["M9", 318.980, 257.830],
  ["M9", 318.980, 265.830],
  ["M9", 318.980, 273.830],
  ["M9", 324.380, 7.830],
  ["M9", 324.380, 15.830],
  ["M9", 324.380, 23.830],
  ["M9", 324.380, 57.830],
  ["M9", 324.380, 65.830],
  ["M9", 324.380, 73.830],
  ["M9", 324.380, 107.830],
  ["M9", 324.380, 115.830],
  ["M9", 324.380, 123.830],
  ["M9", 324.380, 157.830],
  ["M9", 324.380, 165.830],
  ["M9", 324.380, 173.830],
  ["M9", 324.380, 207.830],
  ["M9", 324.380, 215.830],
  ["M9", 324.380, 223.830],
  ["M9", 324.380, 257.830],
  ["M9", 324.380, 265.830],
  ["M9", 324.380, 273.830],
]
sources.VSS = [
  ["M9", 40.880, 32.830],
  ["M9", 40.880, 40.830],
  ["M9", 40.880, 48.830],
  ["M9", 40.880, 82.830],
  ["M9", 40.880, 90.830],
  ["M9", 40.880, 98.830],
  ["M9", 40.880, 132.830],
  ["M9", 40.880, 140.830],
  ["M9", 40.880, 148.830],
  ["M9", 40.880, 182.830],
  ["M9", 40.880, 190.830],
  ["M9", 40.880, 198.830],
  ["M9", 40.880, 232.830],
  ["M9", 40.880, 240.830],
  ["M9", 40.880, 248.830],
  ["M9", 40.880, 282.830],
  ["M9", 40.880, 290.830],
  ["M9", 40.880, 298.830],
  ["M9", 46.280, 32.830],
  ["M9", 46.280, 40.830],
  ["M9", 46.280, 48.830],
  ["M9", 46.280, 82.830],
  ["M9", 46.280, 90.830],
  ["M9", 46.280, 98.830],
  ["M9", 46.280, 132.830],
  ["M9", 46.280, 140.830],
  ["M9", 46.280, 148.830],
  ["M9", 46.280, 182.830],
  ["M9", 46.280, 190.830],
  ["M9", 46.280, 198.830],
  ["M9", 46.280, 232.830],
  ["M9", 46.280, 240.830],
  ["M9", 46.280, 248.830],
  ["M9", 46.280, 282.830],
  ["M9", 46.280, 290.830],
  ["M9", 46.280, 298.830],
  ["M9", 51.680, 32.830],
  ["M9", 51.680, 40.830],
  ["M9", 51.680, 48.830],
  ["M9", 51.680, 82.830],
  ["M9", 51.680, 90.830],
  ["M9", 51.680, 98.830],
  ["M9", 51.680, 132.830],
  ["M9", 51.680, 140.830],
  ["M9", 51.680, 148.830],
  ["M9", 51.680, 182.830],
  ["M9", 51.680, 190.830],
  ["M9", 51.680, 198.830],
  ["M9", 51.680, 232.830],
  ["M9", 51.680, 240.830],
  ["M9", 51.680, 248.830],
  ["M9", 51.680, 282.830],
  ["M9", 51.680, 290.830],
  ["M9", 51.680, 298.830],
  ["M9", 89.480, 32.830],
  ["M9", 89.480, 40.830],
  ["M9", 89.480, 48.830],
  ["M9", 89.480, 82.830],
  ["M9", 89.480, 90.830],
  ["M9", 89.480, 98.830],
  ["M9", 89.480, 132.830],
  ["M9", 89.480, 140.830],
  ["M9", 89.480, 148.830],
  ["M9", 89.480, 182.830],
  ["M9", 89.480, 190.830],
  ["M9", 89.480, 198.830],
  ["M9", 89.480, 232.830],
  ["M9", 89.480, 240.830],
  ["M9", 89.480, 248.830],
  ["M9", 89.480, 282.830],
  ["M9", 89.480, 290.830],
  ["M9", 89.480, 298.830],
  ["M9", 94.880, 32.830],
  ["M9", 94.880, 40.830],
  ["M9", 94.880, 48.830],
  ["M9", 94.880, 82.830],
  ["M9", 94.880, 90.830],
  ["M9", 94.880, 98.830],
  ["M9", 94.880, 132.830],
  ["M9", 94.880, 140.830],
  ["M9", 94.880, 148.830],
  ["M9", 94.880, 182.830],
  ["M9", 94.880, 190.830],
  ["M9", 94.880, 198.830],
  ["M9", 94.880, 232.830],
  ["M9", 94.880, 240.830],
  ["M9", 94.880, 248.830],
  ["M9", 94.880, 282.830],
  ["M9", 94.880, 290.830],
  ["M9", 94.880, 298.830],
  ["M9", 100.280, 32.830],
  ["M9", 100.280, 40.830],
  ["M9", 100.280, 48.830],
  ["M9", 100.280, 82.830],
  ["M9", 100.280, 90.830],
  ["M9", 100.280, 98.830],
  ["M9", 100.280, 132.830],
  ["M9", 100.280, 140.830],
  ["M9", 100.280, 148.830],
  ["M9", 100.280, 182.830],
  ["M9", 100.280, 190.830],
  ["M9", 100.280, 198.830],
  ["M9", 100.280, 232.830],
  ["M9", 100.280, 240.830],
  ["M9", 100.280, 248.830],
  ["M9", 100.280, 282.830],
  ["M9", 100.280, 290.830],
  ["M9", 100.280, 298.830],
  ["M9", 138.080, 32.830],
  ["M9", 138.080, 40.830],
  ["M9", 138.080, 48.830],
  ["M9", 138.080, 82.830],
  ["M9", 138.080, 90.830],
  ["M9", 138.080, 98.830],
  ["M9", 138.080, 132.830],
  ["M9", 138.080, 140.830],
  ["M9", 138.080, 148.830],
  ["M9", 138.080, 182.830],
  ["M9", 138.080, 190.830],
  ["M9", 138.080, 198.830],
  ["M9", 138.080, 232.830],
  ["M9", 138.080, 240.830],
  ["M9", 138.080, 248.830],
  ["M9", 138.080, 282.830],
  ["M9", 138.080, 290.830],
  ["M9", 138.080, 298.830],
  ["M9", 143.480, 32.830],
  ["M9", 143.480, 40.830],
  ["M9", 143.480, 48.830],
  ["M9", 143.480, 82.830],
  ["M9", 143.480, 90.830],
  ["M9", 143.480, 98.830],
  ["M9", 143.480, 132.830],
  ["M9", 143.480, 140.830],
  ["M9", 143.480, 148.830],
  ["M9", 143.480, 182.830],
  ["M9", 143.480, 190.830],
  ["M9", 143.480, 198.830],
  ["M9", 143.480, 232.830],
  ["M9", 143.480, 240.830],
  ["M9", 143.480, 248.830],
  ["M9", 143.480, 282.830],
  ["M9", 143.480, 290.830],
  ["M9", 143.480, 298.830],
  ["M9", 148.880, 32.830],
  ["M9", 148.880, 40.830],
  ["M9", 148.880, 48.830],
  ["M9", 148.880, 82.830],
  ["M9", 148.880, 90.830],
  ["M9", 148.880, 98.830],
  ["M9", 148.880, 132.830],
  ["M9", 148.880, 140.830],
  ["M9", 148.880, 148.830],
  ["M9", 148.880, 182.830],
  ["M9", 148.880, 190.830],
  ["M9", 148.880, 198.830],
  ["M9", 148.880, 232.830],
  ["M9", 148.880, 240.830],
  ["M9", 148.880, 248.830],
  ["M9", 148.880, 282.830],
  ["M9", 148.880, 290.830],
  ["M9", 148.880, 298.830],
  ["M9", 192.080, 32.830],
  ["M9", 192.080, 40.830],
  ["M9", 192.080, 48.830],
  ["M9", 192.080, 82.830],
  ["M9", 192.080, 90.830],
  ["M9", 192.080, 98.830],
  ["M9", 192.080, 132.830],
  ["M9", 192.080, 140.830],
  ["M9", 192.080, 148.830],
  ["M9", 192.080, 182.830],
  ["M9", 192.080, 190.830],
  ["M9", 192.080, 198.830],
  ["M9", 192.080, 232.830],
  ["M9", 192.080, 240.830],
  ["M9", 192.080, 248.830],
  ["M9", 192.080, 282.830],
  ["M9", 192.080, 290.830],
  ["M9", 192.080, 298.830],
  ["M9", 197.480, 32.830],
  ["M9", 197.480, 40.830],
  ["M9", 197.480, 48.830],
  ["M9", 197.480, 82.830],
  ["M9", 197.480, 90.830],
  ["M9", 197.480, 98.830],
  ["M9", 197.480, 132.830],
  ["M9", 197.480, 140.830],
  ["M9", 197.480, 148.830],
  ["M9", 197.480, 182.830],
  ["M9", 197.480, 190.830],
  ["M9", 197.480, 198.830],
  ["M9", 197.480, 232.830],
  ["M9", 197.480, 240.830],
  ["M9", 197.480, 248.830],
  ["M9", 197.480, 282.830],
  ["M9", 197.480, 290.830],
  ["M9", 197.480, 298.830],
  ["M9", 240.680, 32.830],
  ["M9", 240.680, 40.830],
  ["M9", 240.680, 48.830],
  ["M9", 240.680, 82.830],
  ["M9", 240.680, 90.830],
  ["M9", 240.680, 98.830],
  ["M9", 240.680, 132.830],
  ["M9", 240.680, 140.830],
  ["M9", 240.680, 148.830],
  ["M9", 240.680, 182.830],
  ["M9", 240.680, 190.830],
  ["M9", 240.680, 198.830],
  ["M9", 240.680, 232.830],
  ["M9", 240.680, 240.830],
  ["M9", 240.680, 248.830],
  ["M9", 240.680, 282.830],
  ["M9", 240.680, 290.830],
  ["M9", 240.680, 298.830],
  ["M9", 246.080, 32.830],
  ["M9", 246.080, 40.830],
  ["M9", 246.080, 48.830],
  ["M9", 246.080, 82.830],
  ["M9", 246.080, 90.830],
  ["M9", 246.080, 98.830],
  ["M9", 246.080, 132.830],
  ["M9", 246.080, 140.830],
  ["M9", 246.080, 148.830],
  ["M9", 246.080, 182.830],
  ["M9", 246.080, 190.830],
  ["M9", 246.080, 198.830],
  ["M9", 246.080, 232.830],
  ["M9", 246.080, 240.830],
  ["M9", 246.080, 248.830],
  ["M9", 246.080, 282.830],
  ["M9", 246.080, 290.830],
  ["M9", 246.080, 298.830],
  ["M9", 251.480, 32.830],
  ["M9", 251.480, 40.830],
  ["M9", 251.480, 48.830],
  ["M9", 251.480, 82.830],
  ["M9", 251.480, 90.830],
  ["M9", 251.480, 98.830],
  ["M9", 251.480, 132.830],
  ["M9", 251.480, 140.830],
  ["M9", 251.480, 148.830],
  ["M9", 251.480, 182.830],
  ["M9", 251.480, 190.830],
  ["M9", 251.480, 198.830],
  ["M9", 251.480, 232.830],
  ["M9", 251.480, 240.830],
  ["M9", 251.480, 248.830],
  ["M9", 251.480, 282.830],
  ["M9", 251.480, 290.830],
  ["M9", 251.480, 298.830],
  ["M9", 289.280, 32.830],
  ["M9", 289.280, 40.830],
  ["M9", 289.280, 48.830],
  ["M9", 289.280, 82.830],
  ["M9", 289.280, 90.830],
  ["M9", 289.280, 98.830],
  ["M9", 289.280, 132.830],
  ["M9", 289.280, 140.830],
  ["M9", 289.280, 148.830],
  ["M9", 289.280, 182.830],
  ["M9", 289.280, 190.830],
  ["M9", 289.280, 198.830],
  ["M9", 289.280, 232.830],
  ["M9", 289.280, 240.830],
  ["M9", 289.280, 248.830],
  ["M9", 289.280, 282.830],
  ["M9", 289.280, 290.830],
  ["M9", 289.280, 298.830],
  ["M9", 294.680, 32.830],
  ["M9", 294.680, 40.830],
  ["M9", 294.680, 48.830],
  ["M9", 294.680, 82.830],
  ["M9", 294.680, 90.830],
  ["M9", 294.680, 98.830],
  ["M9", 294.680, 132.830],
  ["M9", 294.680, 140.830],
  ["M9", 294.680, 148.830],
  ["M9", 294.680, 182.830],
  ["M9", 294.680, 190.830],
  ["M9", 294.680, 198.830],
  ["M9", 294.680, 232.830],
  ["M9", 294.680, 240.830],
  ["M9", 294.680, 248.830],
  ["M9", 294.680, 282.830],
  ["M9", 294.680, 290.830],
  ["M9", 294.680, 298.830],
  ["M9", 300.080, 32.830],
  ["M9", 300.080, 40.830],
  ["M9", 300.080, 48.830],
  ["M9", 300.080, 82.830],
  ["M9", 300.080, 90.830],
  ["M9", 300.080, 98.830],
  ["M9", 300.080, 132.830],
  ["M9", 300.080, 140.830],
  ["M9", 300.080, 148.830],
  ["M9", 300.080, 182.830],
  ["M9", 300.080, 190.830],
  ["M9", 300.080, 198.830],
  ["M9", 300.080, 232.830],
  ["M9", 300.080, 240.830],
  ["M9", 300.080, 248.830],
  ["M9", 300.080, 282.830],
  ["M9", 300.080, 290.830],
  ["M9", 300.080, 298.830],
  ["M9", 337.880, 32.830],
  ["M9", 337.880, 40.830],
  ["M9", 337.880, 48.830],
  ["M9", 337.880, 82.830],
  ["M9", 337.880, 90.830],
  ["M9", 337.880, 98.830],
  ["M9", 337.880, 132.830],
  ["M9", 337.880, 140.830],
  ["M9", 337.880, 148.830],
  ["M9", 337.880, 182.830],
  ["M9", 337.880, 190.830],
  ["M9", 337.880, 198.830],
  ["M9", 337.880, 232.830],
  ["M9", 337.880, 240.830],
  ["M9", 337.880, 248.830],
  ["M9", 337.880, 282.830],
  ["M9", 337.880, 290.830],
  ["M9", 337.880, 298.830],
  ["M9", 343.280, 32.830],
  ["M9", 343.280, 40.830],
  ["M9", 343.280, 48.830],
  ["M9", 343.280, 82.830],
  ["M9", 343.280, 90.830],
  ["M9", 343.280, 98.830],
  ["M9", 343.280, 132.830],
  ["M9", 343.280, 140.830],
  ["M9", 343.280, 148.830],
  ["M9", 343.280, 182.830],
  ["M9", 343.280, 190.830],
  ["M9", 343.280, 198.830],
  ["M9", 343.280, 232.830],
  ["M9", 343.280, 240.830],
  ["M9", 343.280, 248.830],
  ["M9", 343.280, 282.830],
  ["M9", 343.280, 290.830],
  ["M9", 343.280, 298.830],
  ["M9", 348.680, 32.830],
  ["M9", 348.680, 40.830],
  ["M9", 348.680, 48.830],
  ["M9", 348.680, 82.830],
  ["M9", 348.680, 90.830],
  ["M9", 348.680, 98.830],
  ["M9", 348.680, 132.830],
  ["M9", 348.680, 140.830],
  ["M9", 348.680, 148.830],
  ["M9", 348.680, 182.830],
  ["M9", 348.680, 190.830],
  ["M9", 348.680, 198.830],
  ["M9", 348.680, 232.830],
  ["M9", 348.680, 240.830],
  ["M9", 348.680, 248.830],
  ["M9", 348.680, 282.830],
  ["M9", 348.680, 290.830],
  ["M9", 348.680, 298.830],
]
# --- end of generated feed points ---
