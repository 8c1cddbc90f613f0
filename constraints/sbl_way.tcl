# ============================================================================
# sbl_way.tcl : partition clock, derates and port budgets
# ============================================================================
# The mode files set core_period and scan_budget, and hold scan_en, before
# they source this file.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The banks have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------
# The timing views are written without these set_driving_cell lines.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------
# Boundary budgets
# ------------------------------------------------------------------------
# Every port meets a register on both sides. The top side takes 60% of the
# period, and cfg_seed (tied at the top) is timed like the rest.
set outside [at_mean_arrival clk]

set boundary_inputs [get_ports {rst_n srch_* acc_valid acc_write acc_bank* acc_row* acc_wdata* cfg_*}]
set_input_delay  {*}$outside -min   0.0 $boundary_inputs
set_input_delay  {*}$outside -max 565.0 $boundary_inputs

set boundary_outputs [get_ports {acc_done res_* rd_* init_done}]
set_output_delay {*}$outside -min   0.0 $boundary_outputs
set_output_delay {*}$outside -max 565.0 $boundary_outputs

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
