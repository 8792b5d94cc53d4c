# ============================================================================
# eco.tcl
# Timing repair on the routed, extracted layout
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------------
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
# Round 1 repairs the routed layout, and round 2 repairs round 1's result on
# its own extraction, since the nets that round 1 rerouted were timed on
# estimates.
set round  [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [dict get {1 5_route 2 5_eco_1} $round]
set result [dict get {1 5_eco_1 2 5_eco} $round]
set prefix $build_dir/reports/eco_$round
read_db $build_dir/$source.odb

set ::clock_tree_built 1
read_flow_constraints
source $rc_file
charge_bus_coupling
set_dont_use $dont_use_cells

set block [ord::get_db_block]
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Extracted parasitics with the chip's buses
# ----------------------------------------------------------------------------
# Late paths take the copy with the bus couplings grounded at twice their
# value and early paths the one without them, at both corners, as in the
# bus coupling check. A hold check then also sees its capture clock slowed
# by the buses. Both copies bound the plain extraction, so the repair serves
# sign-off and the bus coupling check alike.
foreach corner {ss ff} {
    read_spef -corner $corner -max $build_dir/${source}_bus_max.spef
    read_spef -corner $corner -min $build_dir/${source}_bus_min.spef
}

write_timing_summary ${prefix}_timing_before.rpt
set classes [open ${prefix}_hold_before.rpt w]
puts $classes [hold_classes ff 10]\n[hold_classes ss 10]
close $classes
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap} > ${prefix}_hold_paths_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sign-off read hold at FF about 5 ps below the margin that the routing
# stage repaired to on its estimates, all of it on scan inputs. Round 1
# takes the margin on extraction, 3 ps above the 10 ps that the block keeps
# for flat timing at the chip, to cover the difference between this
# extraction and sign-off's. Most of its repairs land a few hundredths of a
# ps under that margin once rerouted, so round 2 repairs only what fell
# below 11 ps.
set hold_margin  [dict get $eco_hold_margins $round]
set setup_margin 5

# Pins, places and cell types of every net before the repair, so that only
# the nets that it touches lose their wires.
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $terms]
    }
    return $shapes
}

remove_fillers
set before [net_shapes]
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed_cells $inst
    }
}
set cells_before [llength [$block getInsts]]

# Asked to repair hold, the repair also pads endpoints that meet the margin
# narrowly, for up to 0.6% of the area a call, so it is called only where
# an endpoint lies under the margin.
proc worst_slack {side scene} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

global_route -start_incremental
if {[worst_slack min ff] < $hold_margin || [worst_slack min ss] < $hold_margin} {
    repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
}
if {[worst_slack max ss] < $setup_margin} {
    repair_setup -setup_margin $setup_margin
}
detailed_placement
foreach inst $fixed_cells { $inst setPlacementStatus PLACED }

set after [net_shapes]
set touched 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
global_route -end_incremental
puts "eco round $round: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets rerouted"

# ----------------------------------------------------------------------------
# Detailed route and fillers
# ----------------------------------------------------------------------------
detailed_route -output_drc ${prefix}_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

set violations [detailed_route_num_drvs]
puts "eco round $round: $violations routing violations"
if {$violations} { error "eco: $violations routing violations, see ${prefix}_drc.rpt" }

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage $result
write_def $build_dir/$result.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$result.spef
read_spef -corner ss $build_dir/$result.spef
read_spef -corner ff $build_dir/$result.spef
write_timing_summary ${prefix}_timing_after.rpt
set classes [open ${prefix}_hold_after.rpt w]
puts $classes [hold_classes ff 10]\n[hold_classes ss 10]
close $classes
report_design_area
