# ============================================================================
# settings_lp.tcl
# Settings of release 1.3 that differ from release 1.0
# ============================================================================

# Read last by flow/settings.tcl when GRADE_SETTINGS names this file. The
# outline, macros, power grid and M7 reservation are release 1.0's and are
# not set here.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_abstract views/dvf.lef

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The radius constants and the other configuration registers
set write_gated_registers {u_table.*}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set clock_leaf_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan order after the clock trees
# ----------------------------------------------------------------------------
set scan_reorder 1

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_barred_cells {BUFx4_ASAP7_75t_L}
set hold_swap_cell    HB2xp67_ASAP7_75t_L

# On a trial build with hold cells the flow's extraction, as the repair
# rounds read it, gave at most 1.7 ps more hold slack than sign-off's at the
# 3,695 endpoints under 20 ps, so round 1 keeps 2 ps over sign-off's 10 ps.
set eco_hold_margins {1 12 2 11}
