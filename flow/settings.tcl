# ============================================================================
# settings.tcl
# Flow settings for dvf, by stage
# ============================================================================

set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dvf"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list $platform_dir/lef/fakeregfile_128x64.lef]

set slow_libs {}
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz   INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz   SEQ_${vt}_SS_nldm_220123.lib \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        lappend slow_libs $lib_dir/asap7sc7p5t_$name
    }
}
lappend slow_libs $lib_dir/fakeregfile_128x64.lib

set rc_file      $platform_dir/setRC.tcl
set site_name    asap7sc7p5t
set macro_master fakeregfile_128x64

# Ports and synchronizer inputs that are bounded by set_max_delay instead
# of a port delay
set bounded_ports {rst_n ctl_rst_n *.first_stage*/D}

# Repair may not use the cells that synthesis was barred from either.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is frozen with the RTL. Its core was sized for 54% starting
# utilization of the frozen netlist (5,700.7 um2 of cells and 2,247.2 um2 of
# macros), with the height snapped to a 2.16 um grid, which is both a whole
# number of rows (0.27) and of M4 tracks (0.048), so macros flush with the
# core edge have their pins on track. That gives 53.7%. Margins keep the die
# at the same 3:2 ratio: 155.52 x 103.68 um, 16,124.3 um2.
set core_utilization 0.54
set core_aspect      1.5
set core_grid        2.16
set core_height      99.36
set core_margin_x    3.24
set core_margin_y    2.16

# Bank pairs: two macros facing across a channel, pins inward
set bank_channel     14.04
set bank_pair_gap    0.0
set macro_halo_x     1.08
set macro_halo_y     0.54

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The reset synchronizers stay plain flops and off the chains, so that no
# chain passes through or ends on a first stage.
set reset_synchronizers {u_core_rst u_core_rst_ctl u_ctl_rst}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Registers that only a register write or the control reset loads can be
# put behind one clock gate of their own, which the write flop and the
# reset open. None are by default.
set write_gated_registers {}
set write_enable_register {u_axi.wr_en_q*}
set write_reset_driver    u_ctl_rst.g_logic.u_logic_bypass

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_hor_layer    M4
set pin_ver_layer    M5
set clock_pin_span   8.0
set pin_groups {
    west   {trk_*}
    east   {vtx_*}
    north  {scan_*}
    south  {axi_*}
}
set clock_pins       {clk ctl_clk rst_n ctl_rst_n}

# ----------------------------------------------------------------------------
# Routing layers and the M7 reservation
# ----------------------------------------------------------------------------
set min_route_layer  M2
set max_route_layer  M7

# Every third M7 track over the whole die is kept for the chip's buses.
set reserved_layer   M7
set reserved_every   3
set reserved_phase   0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
#                    layer  width  spacing  pitch
set grid_straps {
                     M5     0.12   0.072    5.4
                     M6     0.288  0.096    5.4
                     M8     1.6    1.6      10.8
                     M9     1.6    1.6      10.8
}
set m7_strap_pitch   5.376
set macro_m5_pitch   2.16
set grid_pin_layer   M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.62
set port_buffer      BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# With a leaf buffer named, each buffer of the tree that drives registers
# is changed to it once the tree is built.
set clock_tree_buffer BUFx12_ASAP7_75t_L
set clock_leaf_buffer {}

# A leaf of more registers than this takes the larger cell in place of the
# leaf buffer, for the clock slew limit. None does by default.
set clock_leaf_large_buffer {}
set clock_leaf_large_sinks  {}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Cells freed for each hold repair alone and barred again after it, and
# cells barred during hold repair alone. Empty lists leave the don't-use
# list above in force throughout.
set hold_cells        {}
set hold_barred_cells {}

# Repair still picks a barred buffer now and then as a hold buffer. Each
# new one is changed to this cell.
set hold_swap_cell    {}

# Hold margins of the two repair rounds on the routed layout, in ps. Round 1
# keeps 3 ps above the 10 ps of sign-off for the difference between the
# flow's extraction and sign-off's, as measured with buffers.
set eco_hold_margins {1 13 2 11}

# ----------------------------------------------------------------------------
# Scan order after the clock trees
# ----------------------------------------------------------------------------
# At 1 the chains stitched in placement are stitched again once the trees
# stand, with each leaf's registers kept together.
set scan_reorder 0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Instances whose names begin with the prefix are spare cells for later
# metal-only changes, placed and fixed at the floorplan. Scan, the tie and
# constant-net steps, the clock gates and the repairs leave them alone. An
# empty prefix places none and excludes nothing.
set spare_prefix        {}

# Grid clusters at about this pitch in x and y (um) over the rows, and
# clusters in each bank channel at these fractions of its depth
set spare_pitch         {}
set spare_channel_depth {}

# Role and cell of each member of a grid cluster and of a channel cluster
set spare_grid_cells    {}
set spare_channel_cells {}

# Inputs of these roles are tied high, all others low.
set spare_high_roles    {}

# ----------------------------------------------------------------------------
# Later releases
# ----------------------------------------------------------------------------
# The settings of a later layout that differ from these (the 1.2 GHz grade,
# release 1.3, release 1.4) stand in files of their own, which GRADE_SETTINGS
# names and which are read last, in order. The builds of releases 1.0 and
# 1.1 read none.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach file $::env(GRADE_SETTINGS) { source $file }
}
