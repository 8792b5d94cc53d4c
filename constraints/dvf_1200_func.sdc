# ============================================================================
# dvf_1200_func.sdc
# Functional mode of the 1.2 GHz grade, times in ps and loads in fF
# ============================================================================

# The grade's periods are set here and nowhere else: clk at 1.2 GHz, and
# ctl_clk at half of it, which the functional constraints derive. The scan
# ports keep half a period outside the block, in whole ps. The external
# delays of the other ports stay as they are in picoseconds, so less time
# is left inside the block.
set core_period  833.3
set scan_outside [expr {floor($core_period / 2)}]

source [file join [file dirname [info script]] dvf_func.sdc]
