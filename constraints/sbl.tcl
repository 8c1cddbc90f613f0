# ============================================================================
# sbl.tcl : top-level clocks, derates, port budgets and crossings
# ============================================================================
# The mode files set core_period and scan_budget, and hold scan_en, before
# they source this file. The two speed grades differ in core_period only
# (941 ps and 889 ps); the shift file sets crossing_bound as well.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000.0      [get_ports pclk]

set_clock_uncertainty -setup 28.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk pclk}]

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The VLAN table and the learn queue have typical views only, so they take
# twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 6.0 [all_outputs]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# descriptor in
set_input_delay  {*}$core_outside -min   0.0 [get_ports desc_*]
set_input_delay  {*}$core_outside -max 330.0 [get_ports desc_*]

# verdict out
set_output_delay {*}$core_outside -min   0.0 [get_ports vrd_*]
set_output_delay {*}$core_outside -max 470.0 [get_ports vrd_*]

# learn command
set_input_delay  {*}$core_outside -min   0.0 [get_ports {lrn_valid lrn_data*}]
set_input_delay  {*}$core_outside -max 420.0 [get_ports {lrn_valid lrn_data*}]
set_output_delay {*}$core_outside -min   0.0 [get_ports lrn_ready]
set_output_delay {*}$core_outside -max 420.0 [get_ports lrn_ready]

# learn status
set_output_delay {*}$core_outside -min   0.0 [get_ports lst_*]
set_output_delay {*}$core_outside -max 420.0 [get_ports lst_*]

# APB
set_input_delay  {*}$apb_outside  -min    0.0 [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay  {*}$apb_outside  -max 4000.0 [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_output_delay {*}$apb_outside  -min    0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb_outside  -max 4000.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# resets
# rst_n passes one gate to lrn_ready, whose own budget is 420 ps, so its
# budget of 300 ps leaves that port-to-port path about 190 ps. presetn reaches
# only pclk registers and takes the APB inputs' budget.
set_input_delay  {*}$core_outside -min    0.0 [get_ports rst_n]
set_input_delay  {*}$core_outside -max  300.0 [get_ports rst_n]
set_input_delay  {*}$apb_outside  -min    0.0 [get_ports presetn]
set_input_delay  {*}$apb_outside  -max 4000.0 [get_ports presetn]

# scan
# The last chain holds the pclk registers, so its two ports are timed on pclk.
# Timed on clk, their shift budget would fall under the crossing bound below.
set pclk_chain    63
set clk_scan_in   [list scan_en]
set clk_scan_out  [list]
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in   [get_ports $clk_scan_in]
set clk_scan_out  [get_ports $clk_scan_out]
set pclk_scan_in  [get_ports "scan_in\[$pclk_chain\]"]
set pclk_scan_out [get_ports "scan_out\[$pclk_chain\]"]

set_input_delay  {*}$core_outside -min 0.0          $clk_scan_in
set_input_delay  {*}$core_outside -max $scan_budget $clk_scan_in
set_output_delay {*}$core_outside -min 0.0          $clk_scan_out
set_output_delay {*}$core_outside -max $scan_budget $clk_scan_out
set_input_delay  {*}$apb_outside  -min 0.0          $pclk_scan_in
set_input_delay  {*}$apb_outside  -max $scan_budget $pclk_scan_in
set_output_delay {*}$apb_outside  -min 0.0          $pclk_scan_out
set_output_delay {*}$apb_outside  -max $scan_budget $pclk_scan_out

# ------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------
# Each path into the other clock is bounded to one core period without clock
# latency, which leaves the first synchronizer stage nearly a whole cycle to
# settle. The clocks are asynchronous, so a hold check between them has no
# meaning and is cut. In shift mode, where clk runs at the tester's period,
# the shift file keeps the bound at the faster grade's core period.
if {![info exists crossing_bound]} {
  set crossing_bound $core_period
}

# The handshake request enters the core through an sbl_sync.
set core_synchronizer [get_cells u_regs.u_sync_req.stage1*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizer
set_false_path -hold                                -from [get_clocks pclk] -to $core_synchronizer

# The acknowledge, core_free and the core reset (from its first register)
# return to the APB side through three sbl_sync.
set apb_synchronizers [get_cells {u_apb.u_sync_ack.stage1* u_apb.u_sync_free.stage1* u_reset.u_sync_core.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
set_false_path -hold                                -from [get_clocks clk] -to $apb_synchronizers

# The address, write data and direction are loaded with the rising request and
# held until the acknowledge is seen. The core copies them after its
# synchronized request, two clk edges after the request at the earliest.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold                                -from [get_clocks pclk] -to [get_clocks clk]

# The read data is held in a core register from before the acknowledge rises
# until the request falls, and the APB side samples it only after its
# synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold                                -from [get_clocks clk] -to [get_clocks pclk]
