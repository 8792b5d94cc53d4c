# ============================================================================
# route.tcl
# Global and detailed routing, antennas, filler cells
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------------
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_db $build_dir/4_cts.odb

set ::clock_tree_built 1
read_flow_constraints
source $rc_file
set_dont_use $dont_use_cells

charge_bus_coupling

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------
# The floorplan puts a routing blockage over every reserved track for the
# die's full height. A missing one would let the router take the track.
set layer      [$tech findLayer $reserved_layer]
set track_xs   [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set die        [$block getDieArea]

set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    lappend covered [list [$box xMin] [$box xMax]]
}

set missing {}
set reserved_count 0
for {set index $reserved_phase} {$index < [llength $track_xs]} {incr index $reserved_every} {
    set x [lindex $track_xs $index]
    incr reserved_count
    set found 0
    foreach span $covered {
        if {[lindex $span 0] <= $x - $half_width && [lindex $span 1] >= $x + $half_width} { set found 1; break }
    }
    if {!$found} { lappend missing [expr {$x / double($dbu)}] }
}
if {[llength $missing]} {
    error "route: [llength $missing] of $reserved_count reserved $reserved_layer tracks lack a blockage, first at x = [lrange $missing 0 4] um"
}
puts "route: $reserved_count reserved $reserved_layer tracks, all blocked"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 loses most to pin access in the ASAP7 rows, M3 some. Above M3 the cut
# stays small, because the scanner's buses cross the band between the banks.
# At 0.45 and 0.40 on M2 single-track overflows were left on edges that the
# router reported as still holding free tracks, so M2 keeps 0.35.
set congestion_report $build_dir/reports/route_congestion.rpt

# Clock nets stay off M7, so that no bus on a reserved track couples into
# a clock.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-M6
set_global_routing_layer_adjustment M2    0.35
set_global_routing_layer_adjustment M3    0.25
set_global_routing_layer_adjustment M4-M7 0.10

# The router leaves its overflow in the congestion report, one entry for
# each crowded gcell edge.
proc check_overflow {report} {
    set overflow 0
    set edges 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {congestion:(\d+)} $line -> tracks]} {
                incr overflow $tracks
                incr edges
            }
        }
        close $channel
    }
    if {$overflow > 0} {
        error "route: global route overflows by $overflow tracks on $edges gcell edges, see $report"
    }
}

file delete $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
check_overflow $congestion_report

estimate_parasitics -global_routing
write_timing_summary $build_dir/reports/route_timing_global.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
set hold_margin 10

global_route -start_incremental
repair_setup
repair_hold -hold_margin $hold_margin
detailed_placement
file delete $congestion_report
global_route -end_incremental
check_overflow $congestion_report

estimate_parasitics -global_routing
write_timing_summary $build_dir/reports/route_timing_repaired.rpt
set classes [open $build_dir/reports/route_hold_repaired.rpt w]
puts $classes [hold_classes ff 10]
close $classes
report_checks -path_delay max -scenes ss -group_path_count 5 > $build_dir/reports/route_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $build_dir/reports/route_hold_ff.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so this normally finds
# nothing. The kit has no diode cell, so repairs use metal bridges.
if {[check_antennas]} { repair_antennas -jumper_only }

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fillers only, as decap cells put in after routing can break spacing
# to the wires beside them. Each threshold voltage needs its own.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 5_route
write_def $build_dir/5_route.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the saved database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_summary $build_dir/reports/route_timing_extracted.rpt
