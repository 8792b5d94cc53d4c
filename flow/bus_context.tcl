# ============================================================================
# bus_context.tcl
# Extraction with the chip's M7 buses in place
# ============================================================================

source [file dirname [info script]]/common.tcl

# The routed layout is extracted with the buses for the ECO stage, and the
# final one for the views and the bus coupling check.
set source [expr {[info exists ::env(BUS_SOURCE)] ? $::env(BUS_SOURCE) : "6_final"}]
read_db $build_dir/$source.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Bus wires on the reserved tracks
# ----------------------------------------------------------------------------
# The chip runs one bus wire of minimum width on every reserved track for
# the die's full height. The wire ends are pulled in by half a width so
# that their extensions stay inside the die. Extraction skips a net without
# terminals, so each bus net is given a port at its south end.
set layer    [$tech findLayer $reserved_layer]
set width    [$layer getWidth]
set track_xs [[$block findTrackGrid $layer] getGridX]
set die      [$block getDieArea]
set y0       [expr {[$die yMin] + $width / 2}]
set y1       [expr {[$die yMax] - $width / 2}]

set encoder [odb::dbWireEncoder]
set bus_nets 0
set bus_wires 0
for {set index $reserved_phase} {$index < [llength $track_xs]} {incr index $reserved_every} {
    set x   [lindex $track_xs $index]
    set net [odb::dbNet_create $block chip_bus_$index]
    $net setSigType SIGNAL
    incr bus_nets

    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y0
    $encoder addPoint $x $y1
    $encoder end
    incr bus_wires

    set port [odb::dbBTerm_create $net chip_bus_$index]
    $port setIoType INPUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] [expr {$y0 + $width}]
    $pin setPlacementStatus FIRM
}
puts [format "bus_context: %d bus nets and %d %s wires added, %.3f um long" \
    $bus_nets $bus_wires $reserved_layer [expr {($y1 - $y0) / double([$block getDbUnitsPerMicron])}]]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The threshold is far below the default 0.1 fF, so that every short run
# beside a bus wire is kept as a coupling and can be told from ground.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold 0.0001
write_spef $build_dir/${source}_bus.spef
