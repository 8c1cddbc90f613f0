# ============================================================================
# sbl_way.cfg.tcl : partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set cell_vts      {R L SL}
set macro_masters {fakeram_256x128}
set block_masters {}
set block_lefs    {}
set block_libs    {slow {} typical {} fast {}}
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The eight banks and their channels set the width. The height is sized so
# that the placed cells, taps and banks fill 56% of the core. They took
# 12,394 um2 in run sbl_way_pins_at_centre, and 12,394 / 0.56 / 173.84 um of
# core width gives 127.3 um, which is 471 rows of 0.27 um (56.1%).
set die_width        176.000
set core_margin      1.080
set row_pitch        0.270
set core_rows        471
set die_height       [expr {2 * $core_margin + $core_rows * $row_pitch}]
set site             asap7sc7p5t

set bank_master      fakeram_256x128
set bank_channel     8.000
set bank_grid        0.048
set bank_halo        1.080
set macro_spacing    2.000

set pin_edge         bottom
set pin_span         {126.000 176.000}
set pin_hor_layer    M4
set pin_ver_layer    M5
set pin_min_tracks   2

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer M6
set rail_width       0.018
set rail_pitch       0.540
set strap_m5         {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6         {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set bank_strap_m5    {width 0.120 spacing 0.072 pitch 2.160}
set bank_pin_keepout 8.000

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers    M2-M6
set clock_layers     M4-M6
set layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port scan_en
set scan_in_ports    scan_in
set scan_out_ports   scan_out
set scan_chain_first 0
set scan_chains      8
set scan_max_length  250
set scan_flop        SDFHx
set scan_no_end      {*stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60
# The spare cluster stands beside res_expired, the compare stage's register
# whose D input the static-binding ECO changes. Beside res_match (release
# 1.1) it lay 28 um away, and the ECO's two extra wires left that path 10 ps
# short at 889 ps.
set spare_anchor     res_expired*
set spare_gates      {INVx1 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 XOR2x2 2 AO21x1 2 OAI21x1 2}
set spare_flops      {DFFHQNx1 4}
set spare_vt         R
set spare_clock_port clk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, which has about a third of the resistance
# of the platform's default for clocks.
set clock_wire_layer M5
set cts_max_skew     20.0

# Leaves aim at 46 ps at the registers. The tree builder's own aim (33 ps)
# took 80 buffers at 889 ps against 49 in release 1.1 (0.81 mW of clock
# power against 0.76), which the slower grade's power goal can't carry.
set cts_args {-max_slew 46}

# The bank clock pins stand at the far end of the banks, 84 um from the rows.
# Their wires take the second width of each layer's width table, a fifth of
# the resistance of the narrow wire.
set macro_clock_port       clk
set macro_clock_pin        clk
set macro_clock_buffer     BUFx12f_ASAP7_75t_SL
set macro_clock_root       BUFx16f_ASAP7_75t_SL
set macro_clock_delay      BUFx4f_ASAP7_75t_R
set macro_clock_rule       {width {M4:M5 0.120 M6 0.160} spacing {M4:M6 0.048}}
set macro_clock_row_gap    1.6
set macro_clock_lead       42.0
# The specification's floor, which the route stage holds on the extracted
# wires of the routed layout (flow/sram_leads.tcl).
set routed_sram_lead       35.0
set macro_clock_max_delays 8

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
set port_buffer      BUFx4f_ASAP7_75t_R
set input_port_buffer BUFx2_ASAP7_75t_R

# No input of the partition reaches an output through logic alone.
set port_paths      {}
set port_path_depth 0.540
set setup_margin     5.0
# A register leaves LVT or SLVT for RVT after the tree where its setup
# slack stays at this floor (ps) or above (relax_register_vt in setup.tcl);
# the floor keeps the routing stage's loss covered.
set register_vt_floor 50.0
# Delay cells for the hold repair (repair_hold and repair_setup in setup.tcl)
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}
# The setup repair after the tree may use them too. In trial t6 of release
# 1.4, without them, the global route overflowed by one track.
set setup_repair_delay_cells 1
set hold_margin      8.0
set eco_hold_margin  8.0

# Power recovery after the setup repair on routed estimates: the share of
# paths with slack that give it back (0 for none), and the setup slack that
# they keep. The partition keeps 40 ps for the term of the tied seed that
# flat timing adds inside it (up to 27 ps).
set power_recovery        100
set power_recovery_margin 40.0
set power_recovery_slew_margin 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The bank pins escape upward through the channels on M3 and M5, which the
# placement's 25% reserve left one or two tracks short at the channel mouths.
set route_adjustment {M2 0.25 M3 0.10 M4 0.25 M5 0.00 M6 0.25}
set route_min_slack  -10.0
set antenna_diode    ""

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Decaps take most of the free rows, so the layout holds some 20,000 fillers
# instead of 200,000 one- and two-site ones.
set fill_masters     {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                      DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                      FILLERxp5_ASAP7_75t_*}
