# ============================================================================
# sbl_way.tcl : partition clock, derates and port budgets
# ============================================================================
# The mode files set core_period and scan_budget, and hold scan_en, before
# they source this file. The two speed grades differ in core_period only
# (941 ps and 889 ps); every maximum budget below follows it.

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
# period, which sets every maximum delay: 565 ps at 941 ps, 533 ps at 889 ps.
# The shift file sets its own values for both grades.
#
# The minimum delays are derived from the top's side at the fast corner
# (specification, "Partition minimum budgets"): an input's is the earliest
# launch at its pin (the top register's clock lead on the partition's mean,
# its clock-to-output and the inverter that the top puts behind it; the
# repair buffers of the top are not counted), an output's is the partition's
# hold uncertainty less the latest hold requirement of the top registers that
# it feeds, with no wire counted; both less 10 ps of margin, in whole ps
# toward the tighter side. cfg_seed is tied at the top in every instance and
# never switches, so its minimum is its maximum.
# The minimum budgets are the same at both speed grades: they rest on the
# fast corner's hold, which the period does not change.
if {![info exists top_side]} {
  set top_side [expr {round(0.6 * $core_period)}]
}
if {![info exists seed_min]} {
  set seed_min $top_side
}
set outside [at_mean_arrival clk]

set min_input_ps [subst {
  rst_n           22.0
  srch_valid      37.0
  srch_probe      38.0
  srch_key*       19.0
  acc_valid       20.0
  acc_write       35.0
  acc_bank*       38.0
  acc_row*        28.0
  acc_wdata*      19.0
  cfg_epoch*      26.0
  cfg_lease_limit* 27.0
  cfg_seed*       $seed_min
}]
set min_output_ps {
  acc_done        -31.0
  res_valid       -31.0
  res_probe       -23.0
  res_match       -23.0
  res_expired     -23.0
  res_static      -23.0
  res_free        -23.0
  res_bank*       -23.0
  res_row*        -23.0
  res_ecc_corr    -23.0
  res_ecc_fail    -23.0
  rd_valid        -31.0
  rd_data*        -36.0
  init_done       -31.0
}

set boundary_inputs [get_ports [dict keys $min_input_ps]]
set_input_delay  {*}$outside -max $top_side $boundary_inputs
dict for {ports delay} $min_input_ps {
  set_input_delay {*}$outside -min $delay [get_ports $ports]
}

set boundary_outputs [get_ports [dict keys $min_output_ps]]
set_output_delay {*}$outside -max $top_side $boundary_outputs
dict for {ports delay} $min_output_ps {
  set_output_delay {*}$outside -min $delay [get_ports $ports]
}

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
