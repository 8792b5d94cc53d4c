# ============================================================================
# finish.tcl
# Final layout files, abstract and timing views
# ============================================================================

source [file dirname [info script]]/common.tcl

set block_name dvf

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# With VIEW_CORNER set (ss or ff), the script writes that corner's view
# and nothing else. With both corners in one session the fast view gets the
# slow clock-to-output, and write_timing_model counts the clock port's
# driving cell into every arc, so each view has a session of its own and a
# copy of the SDC without set_driving_cell. The views take the parasitics
# with the chip's M7 buses beside the block, switching against it at SS
# (max copy) and with it at FF (min copy).
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set libs $slow_libs
    if {$corner eq "ff"} { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    foreach lib $libs { read_liberty $lib }
    read_db $build_dir/6_final.odb

    set source [open $::env(SDC_FILE)]
    set view_sdc $build_dir/${block_name}_views.sdc
    set copy [open $view_sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
    }
    close $source
    close $copy

    set ::clock_tree_built 1
    read_constraints $view_sdc
    set side [dict get {ss max ff min} $corner]
    read_spef $build_dir/6_final_bus_$side.spef
    write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
        $build_dir/${block_name}_$corner.lib
    exit
}

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The kit has no metal density rules, so fill means filler cells, which the
# routing stage put in. Every row must be covered end to end.
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set gaps 0
set gap_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set cursor [$box xMin]
    set row_spans [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $row_spans] {
        lassign $span x0 x1
        if {$x1 <= $cursor || $x0 >= [$box xMax]} continue
        if {$x0 > $cursor} {
            incr gaps
            incr gap_width [expr {$x0 - $cursor}]
        }
        set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < [$box xMax]} {
        incr gaps
        incr gap_width [expr {[$box xMax] - $cursor}]
    }
}
if {$gaps} {
    error [format "finish: %d gaps in the rows, %.3f um in all" $gaps [expr {$gap_width / double($dbu)}]]
}
puts "finish: [llength [$block getRows]] rows filled"

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the layout is written first.
save_stage 6_final
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The chip routes its inter-sector buses over the block on the reserved M7
# tracks and nowhere else on M7. The abstract blocks every layer in use,
# and its M7 blockage is then cut open along each reserved track, wide
# enough for one wire at minimum spacing.
set lef_file $build_dir/$block_name.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set layer    [$tech findLayer $reserved_layer]
set width    [$layer getWidth]
set spacing  [$layer getSpacing]
set track_xs [[$block findTrackGrid $layer] getGridX]
set die      [$block getDieArea]

set openings {}
for {set index $reserved_phase} {$index < [llength $track_xs]} {incr index $reserved_every} {
    set x [lindex $track_xs $index]
    lappend openings [list [expr {$x - $width / 2 - $spacing}] [expr {$x + $width / 2 + $spacing}]]
}

proc microns {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set rects {}
set cursor [$die xMin]
foreach opening $openings {
    lassign $opening x0 x1
    if {$x0 > $cursor} {
        lappend rects "      RECT [microns $cursor] [microns [$die yMin]] [microns $x0] [microns [$die yMax]] ;"
    }
    set cursor [expr {max($cursor, $x1)}]
}
if {$cursor < [$die xMax]} {
    lappend rects "      RECT [microns $cursor] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
}

set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

set edited {}
set in_obstruction 0
set layer_name ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        lappend edited "    LAYER $reserved_layer ;" {*}$rects
        set in_obstruction 0
        set layer_name ""
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
        if {$layer_name eq $reserved_layer} continue
    } elseif {$in_obstruction && $layer_name eq $reserved_layer} {
        continue
    }
    lappend edited $line
}

set channel [open $lef_file w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "finish: $lef_file keeps [llength $openings] $reserved_layer tracks open"
