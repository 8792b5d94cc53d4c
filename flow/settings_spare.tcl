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
