# ============================================================================
# report_spare_leaves.tcl
# Slew of the clock leaves that carry spare flops
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# DESIGN_DB names the database, the final one by default, and DESIGN_SPEF
# its parasitics. Without a SPEF, wires are estimated from the placement.
set design_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]
if {![info exists ::env(SPARE_SLEWS)]} { error "SPARE_SLEWS must name the output file" }

# CLOCK_CORNER picks the cell corner, tt by default, where sign-off judges
# clock slew and where a metal-only change reads the 52 ps rule.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "tt"}]
if {$corner ni {ss tt ff}} { error "CLOCK_CORNER must be ss, tt or ff, not $corner" }
set libs [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }]

foreach lib $libs { read_liberty $lib }
read_db $design_db
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $rc_file
if {[info exists ::env(DESIGN_SPEF)] && [file exists $::env(DESIGN_SPEF)]} {
    read_spef $::env(DESIGN_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Spare flops and their leaves
# ----------------------------------------------------------------------------
# The settings of release 1.4 name the prefix. Earlier settings have none,
# and the convention's own prefix serves.
set prefix spare_
if {[info exists spare_prefix] && $spare_prefix ne ""} { set prefix $spare_prefix }

set leaves {}
set flops 0
foreach cell [get_cells -quiet "${prefix}*"] {
    if {![get_property $cell is_sequential]} continue
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin]} { error "spare flop $name has no CLK pin" }
    # An open pin gives a NULL handle here rather than an empty list.
    set net [get_nets -quiet -of_objects $clock_pin]
    if {![llength $net] || $net eq "NULL"} { error "spare flop $name has no net on CLK" }
    dict set leaves [get_full_name $net] $net
    incr flops
}
if {!$flops} { error "no spare flop (${prefix}*) in $design_db" }

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------
# The slew of a leaf is the worst late slew at any of its sink pins, rising
# or falling. A net that a port drives, as before the clock trees, names the
# port as its driver, so that the spare report can say why it is no leaf.
set rows {}
foreach leaf [lsort -dictionary [dict keys $leaves]] {
    set net [dict get $leaves $leaf]
    set drivers [lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        get_full_name [get_cells -of_objects $pin]
    }]
    if {![llength $drivers]} { set drivers [lmap port [get_ports -quiet -of_objects $net] { get_full_name $port }] }
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    set slew 0.0
    foreach pin $sinks {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
        }
    }
    lappend rows [list $leaf [expr {[llength $drivers] ? [join $drivers ,] : "-"}] [llength $sinks] [format %.2f $slew]]
}

set channel [open $::env(SPARE_SLEWS) w]
puts $channel [join {leaf driver sinks slew_ps} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "spare leaves: $flops spare flops on [llength $rows] leaves at $corner, written to $::env(SPARE_SLEWS)"
