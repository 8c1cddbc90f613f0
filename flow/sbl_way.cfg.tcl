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
set block_libs    {slow {} fast {}}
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
set spare_anchor     res_match*
set spare_gates      {INVx1 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 XOR2x2 2 AO21x1 2 OAI21x1 2}
set spare_flops      {DFFHQNx1 4}
set spare_vt         R
set spare_clock_port clk
