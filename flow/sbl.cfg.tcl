# ============================================================================
# sbl.cfg.tcl : top-level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set cell_vts      {R L SL}
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set block_masters {sbl_way}
set block_lefs    [list $::env(WAY_VIEWS)/sbl_way.lef]
set block_libs    [list slow    [list $::env(WAY_VIEWS)/sbl_way_slow.lib] \
                        typical [list $::env(WAY_VIEWS)/sbl_way_typical.lib] \
                        fast    [list $::env(WAY_VIEWS)/sbl_way_fast.lib]]
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two partitions and an arm wide, two partitions and the bar tall. The
# partition outline is the one in sbl_way.cfg.tcl, and the floorplan stops if
# the partition's abstract does not match it.
set way_width        176.000
set way_height       129.330
set arm_width        12.000
set bar_height       48.000
set die_width        [expr {2 * $way_width + $arm_width}]
set die_height       [expr {2 * $way_height + $bar_height}]
set core_margin      1.080
set site             asap7sc7p5t

set partition_master sbl_way
set partition_pin_layer M5
set partition_corners {u_way0 {north west R0} u_way1 {north east MY}
                       u_way2 {south west MX} u_way3 {south east R180}}
set bar_row_halo     1.080
set arm_head_rows    4

set vlan_master      fakeram_256x64
# The VLAN table stands west of the logic, which spreads over about 80 to
# 300 um of the bar. Inside that span it split the logic and left only M6
# over its 42 um for the traffic across it.
set vlan_pin_x       64.000
set queue_master     fakeregfile_128x64
set queue_x          242.000
set queue_channel    8.000
set macro_grid       0.048
set macro_halo       2.000
set macro_spacing    2.000

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_hor_layers   {M4 M6}
set pin_ver_layers   {M7}
set pin_min_tracks   2
set pin_bar_margin   2.000
set north_span       60.000
set scan_span        10.000
set scan_pin_layers  {M5 M7}
set north_pins       {lrn_* lst_* apb_*}
set clock_pins       {clk rst_n pclk presetn}
set west_pins        {desc_*}
set east_pins        {vrd_*}
set south_pins       {scan_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer M9
set supply_pin_layer_of_blocks M6
set rail_width       0.018
set rail_pitch       0.540
set strap_m5         {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6         {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set strap_m7         {width 0.544 spacing 0.544 pitch 21.600}
set strap_m8         {width 1.600 pitch 5.400}
set strap_m9         {width 1.600 spacing 1.100 pitch 5.400 offset 2.000}
set macro_strap_m5   {width 0.120 spacing 0.072 pitch 2.160}
set macro_strap_m7   {width 0.544 spacing 0.544 pitch 4.320}
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port scan_en
set scan_in_ports    scan_in
set scan_out_ports   scan_out
set scan_chain_first 32
set scan_chains      32
set scan_max_length  250
set scan_flop        SDFHx
set scan_no_end      {*stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60
set spare_anchor     {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_wire_layer M5
set cts_max_skew     20.0

# The tree is built from SLVT buffers. Its latency of about 400 ps in RVT at
# the slow corner cost some 70 ps of derate on the paths between ports.
set cts_args {-buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                         BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
              -root_buf BUFx16f_ASAP7_75t_SL}

set clock_name        clk
set clock_port        clk
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set branch_buffer     BUFx12f_ASAP7_75t_SL
set branch_buffer_gap 2.5
set clock_delay_buffer BUFx6f_ASAP7_75t_SL
set clock_delay_sizes {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                        BUFx24_ASAP7_75t_SL}
set clock_delay_max   12
set top_clock_rule    {width {M4:M5 0.120 M6:M7 0.160} spacing {M4:M7 0.048}}

# Mean clock latency of the partition's registers from its clk pin, on the
# extracted wires of its routed database and with its views' constraints,
# as the views' sessions measure it. The top drives the partition pins
# earlier by this much.
set partition_clock_pin    clk
set partition_latency      {}
foreach corner {slow fast} {
  set handle [open $::env(WAY_VIEWS)/sbl_way_$corner.latency]
  dict set partition_latency $corner [string trim [read $handle]]
  close $handle
}
set partition_offset_limit 30.0

# The SRAMs ask for 50 ps of hold, and their inputs have setup to spare.
set sram_clock_pins {clk rclk wclk}
set sram_lead_min   40.0
set sram_lead_max   55.0
# The specification's floor, which the route stage holds on the extracted
# wires of the routed layout (flow/sram_leads.tcl).
set routed_sram_lead 35.0
# The SRAM branch's delay cells drive their nets at the default width. With
# top_clock's wide wire, the estimates put the long net to the VLAN table at
# 9.3 ps, and it extracted at 18.6 ps (release 1.4; run record "Bank clock
# lead at the top's SRAMs", section 1); at the default width, estimates from
# the extraction rules and the extracted wires agree. 1 gives them top_clock.
set sram_delay_rule  0

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
set port_buffer      BUFx4f_ASAP7_75t_R
# The input buffers are kept from the repairs, which cannot size them. The
# one on rst_n lies on the port-to-port path to lrn_ready, whose input
# comes 180 um from the east pin with a slow edge, and an RVT buffer there
# took 47 ps at the slow corner, so the inputs take the SLVT buffer.
set input_port_buffer BUFx4f_ASAP7_75t_SL

# rst_n and lrn_ready stand side by side on the north edge, and the gate that
# holds lrn_ready low in reset lies between them (specification, "Reset port budgets").
# Its cells go under the two pins, in the row this far into the core (um),
# after the first global placement.
set port_paths      {rst_n lrn_ready}
set port_path_depth 0.540
set setup_margin     5.0
# A register leaves LVT or SLVT for RVT after the tree where its setup
# slack stays at this floor (ps) or above (relax_register_vt in setup.tcl);
# the floor keeps the routing stage's loss covered.
set register_vt_floor 50.0
# Delay cells for the hold repair (repair_hold and repair_setup in setup.tcl)
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}
# The setup repair leaves them alone here: in trial t5 of release 1.4 it
# took 272 of them as its own buffers, and the detailed route of two north
# pins did not converge.
set setup_repair_delay_cells 0
set hold_margin      8.0
set eco_hold_margin  8.0

# Power recovery after the setup repair on routed estimates: the share of
# paths with slack that give it back (0 for none), and the setup slack that
# they keep. The top's own cells draw little beside the partitions and
# SRAMs, so it recovers none.
set power_recovery        0
set power_recovery_margin 40.0
set power_recovery_slew_margin 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The horizontal layers fill up along the top edge of the bar, where the
# partitions' pins come down on M5 and their wires turn along the bar. M7 is
# nearly empty.
set route_adjustment {M2 0.00 M3 0.20 M4 0.00 M5 0.20 M6 0.00 M7 0.00}
set route_min_slack  -10.0
set antenna_diode    ""

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set fill_masters     {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                      DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                      FILLERxp5_ASAP7_75t_*}
