# ============================================================================
# sbl.tcl : top-level clocks, derates, port budgets and crossings
# ============================================================================
# The mode files set core_period and scan_budget, and hold scan_en, before
# they source this file.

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

# Both resets come from the chip's reset controller beside the learn port, on
# the north edge, so they take the learn port's budget on their own clocks.
set_input_delay  {*}$core_outside -min   0.0 [get_ports rst_n]
set_input_delay  {*}$core_outside -max 420.0 [get_ports rst_n]
set_input_delay  {*}$apb_outside  -min   0.0 [get_ports presetn]
set_input_delay  {*}$apb_outside  -max 420.0 [get_ports presetn]

# scan
set_input_delay  {*}$core_outside -min 0.0          [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -min 0.0          [get_ports scan_out*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]

# ------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------
# Each path into the other clock is bounded to one core period without clock
# latency, which leaves the first synchronizer stage nearly a whole cycle to
# settle. The clocks are asynchronous, so a hold check between them has no
# meaning and is cut.
set crossing_bound 941.0

# The core reset reaches the APB side only through an sbl_sync on pclk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
set_false_path -hold                                -from [get_ports rst_n] -to [get_clocks pclk]

# The APB reset reaches the core only through an sbl_sync on clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
set_false_path -hold                                -from [get_ports presetn] -to [get_clocks clk]

# The handshake request enters the core through the first stage of an sbl_sync.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -through [get_pins *stage1*/D] -to [get_clocks clk]
set_false_path -hold                                -from [get_clocks pclk] -through [get_pins *stage1*/D] -to [get_clocks clk]

# The acknowledge and core_free return to the APB side through the first
# stages of two sbl_sync.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -through [get_pins *stage1*/D] -to [get_clocks pclk]
set_false_path -hold                                -from [get_clocks clk] -through [get_pins *stage1*/D] -to [get_clocks pclk]

# The address, write data and direction are held in pclk registers from before
# the request rises until the acknowledge is seen. The core copies them two clk
# edges after the request reaches its synchronizer at the earliest.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold                                -from [get_clocks pclk] -to [get_clocks clk]

# The read data is held in a core register from before the acknowledge rises
# until the request falls, and the APB side samples it only after its
# synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold                                -from [get_clocks clk] -to [get_clocks pclk]
