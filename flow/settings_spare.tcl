# ============================================================================
# settings_spare.tcl
# Spare cell settings of release 1.4
# ============================================================================

# Read after the settings of release 1.3, which release 1.4 keeps.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_prefix        spare_
set spare_pitch         {14.0 14.0}
set spare_channel_depth {0.25 0.75}
set spare_high_roles    {nand aoi oai}

set spare_grid_cells {
    flop0 SDFHx1_ASAP7_75t_L    flop1 SDFHx1_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L     inv1  INVx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L  nand1 NAND2xp5_ASAP7_75t_L
    nor0  NOR2xp33_ASAP7_75t_L  nor1  NOR2xp33_ASAP7_75t_L
    aoi   AOI22xp5_ASAP7_75t_L  oai   OAI22xp5_ASAP7_75t_L
    xor   XOR2xp5_ASAP7_75t_L   buf   BUFx4_ASAP7_75t_L
    hold1 HB1xp67_ASAP7_75t_L   hold2 HB2xp67_ASAP7_75t_L
    hold4 HB4xp67_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L   tiehi TIEHIx1_ASAP7_75t_L
}

set spare_channel_cells {
    flop0 SDFHx1_ASAP7_75t_L    flop1 SDFHx1_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L     inv1  INVx1_ASAP7_75t_L
    nand0 NAND2xp5_ASAP7_75t_L  nand1 NAND2xp5_ASAP7_75t_L
    nor0  NOR2xp33_ASAP7_75t_L  nor1  NOR2xp33_ASAP7_75t_L
    aoi   AOI22xp5_ASAP7_75t_L  oai   OAI22xp5_ASAP7_75t_L
    hold1 HB1xp67_ASAP7_75t_L   hold2 HB2xp67_ASAP7_75t_L
    hold4 HB4xp67_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L   tiehi TIEHIx1_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The radius table's registers pack denser around the clusters, and the
# tree builder gave its gated tree 38 leaves of 38 to 45 registers, which
# reached 62.4 ps of clock slew at TT in sign-off as BUFx4. Release 1.3's
# largest leaf had 36 registers and 49.7 ps. A BUFx6f on those leaves gave
# 46.0 ps in the flow's estimate at TT.
set clock_leaf_large_buffer BUFx6f_ASAP7_75t_L
set clock_leaf_large_sinks  36
