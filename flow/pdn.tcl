# ============================================================================
# pdn.tcl
# Power grid: rails, straps, M8/M9 mesh, macro straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

foreach {layer width spacing pitch} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset [expr {$pitch / 4.0}]
}

# M7 straps are single tracks, VDD and VSS on the two free tracks between
# reserved ones, so that no strap or via lands on a reserved track.
set m7_width  [expr {[$reserved getWidth] / double($dbu)}]
set m7_offset [expr {[lindex $reserved_tracks 0] + $track_pitch - $m7_width / 2.0 - $core_x0}]
while {$m7_offset < 0} {
    set m7_offset [expr {$m7_offset + $reserved_every * $track_pitch}]
}

add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$track_pitch - $m7_width}] \
    -pitch $m7_strap_pitch -offset $m7_offset -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 and V8 spacing rules: set the cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register file macros
# ----------------------------------------------------------------------------
# The macros' M4 straps are joined by M5 straps of their own, which then
# meet the core M6 straps.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4.0}]

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
