# ============================================================================
# eco_hooks.tcl
# laypnr repair calls of the release 1.1 ECO
# ============================================================================

# laypnr pads hold ends that meet the margin narrowly unless told to leave
# them (-hold_missed_only), and its setup repair moves cells and trims the
# clock trees unless told not to (-skip_cell_moves, -skip_last_gasp). The
# ECO keeps every start cell and the trees of release 1.0.
# An end that misses is aimed 3 ps past the margin, because the repaired
# ends lost about 1 ps in the reroute and sign-off read the clk to ctl_clk
# ends about 2 ps lower than the flow's extraction.
proc eco_repair_hold {hold_margin setup_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only \
        -hold_beyond 3
}

proc eco_repair_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp
}
