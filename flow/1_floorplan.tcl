# ============================================================================
# 1_floorplan.tcl : outline, macros, pins, taps, power grid, scan flops
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_constraints
check_timing_setup
source $platform/setRC.tcl
run_hook floorplan

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros, blockages and pins
# ----------------------------------------------------------------------------
source $flow_dir/$level.floorplan.tcl
source $flow_dir/$level.pins.tcl
check_macros $macro_spacing

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $flow_dir/$level.pdn.tcl
pdngen
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The SI pins stay open until the chains are stitched after placement.
source $flow_dir/scan_swap.tcl
check_supplies {VDD VSS}

report_stage 1_floorplan
write_stage 1_floorplan
