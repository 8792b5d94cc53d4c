# ============================================================================
# settings_1200.tcl
# Settings of the 1.2 GHz grade that differ from those of release 1.0
# ============================================================================

# Read last by flow/settings.tcl when GRADE_SETTINGS names this file. The
# clock periods stand in the grade's constraints, constraints/dvf_1200_func.sdc.
# The outline, pins, macros, power grid and M7 reservation are release 1.0's
# and are not set here.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin is placed on the layer and at the shape that the release 1.0
# abstract gives it, so that the chip can take either grade.
set pin_abstract views/dvf.lef
