# ============================================================================
# eco1_repair.tcl
# Timing repair of the release 1.1 ECO on extracted parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Corners, design and parasitics
# ----------------------------------------------------------------------------
# As in the second 1.0 repair round: late paths read the bus copy with the
# couplings doubled and early paths the one without them, at both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_db $build_dir/5_eco_1.odb

set ::clock_tree_built 1
read_flow_constraints
source $rc_file
charge_bus_coupling
set_dont_use $dont_use_cells

foreach corner {ss ff} {
    read_spef -corner $corner -max $build_dir/5_eco_1_bus_max.spef
    read_spef -corner $corner -min $build_dir/5_eco_1_bus_min.spef
}

set block  [ord::get_db_block]
set prefix $build_dir/reports/eco1_repair
write_timing_summary ${prefix}_timing_before.rpt
set classes [open ${prefix}_hold_before.rpt w]
puts $classes [hold_classes ff 10]\n[hold_classes ss 10]
close $classes
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} > ${prefix}_setup_paths_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} > ${prefix}_hold_paths_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The margins of the first 1.0 round, 13 ps of hold and 5 ps of setup,
# which cover the difference between this extraction and sign-off's. The
# new clock sinks move their leaves' latency by a few ps, so start paths
# may need repair too. Only ends under the margin are repaired, with no
# padding of ends that meet it, no cell moves and no change of the clock
# trees. The repair calls stand in the hooks that ECO_HOOKS names.
set hold_margin  13
set setup_margin 5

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

proc worst_slack {side scene} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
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

global_route -start_incremental
# New nets only can break the slew, load or fanout limits, such as the
# word decode that drives the 32 read data bits.
repair_design
source $::env(ECO_HOOKS)
if {[worst_slack min ff] < $hold_margin || [worst_slack min ss] < $hold_margin} {
    eco_repair_hold $hold_margin $setup_margin
}
if {[worst_slack max ss] < $setup_margin} {
    eco_repair_setup $setup_margin
}

# The new read paths from clk to ctl_clk are two gates long, and sign-off
# read them about 2 ps lower than these copies. The ECO's own nets are
# therefore held to a margin 2 ps higher, with every start net untouched.
set_dont_touch [get_nets *]
unset_dont_touch [get_nets eco1_*]
if {[worst_slack min ff] < $hold_margin + 2} {
    eco_repair_hold [expr {$hold_margin + 2}] $setup_margin
}
unset_dont_touch [get_nets *]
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
puts "eco repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets rerouted"

# ----------------------------------------------------------------------------
# Detailed route and fillers
# ----------------------------------------------------------------------------
detailed_route -output_drc ${prefix}_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

set violations [detailed_route_num_drvs]
puts "eco repair: $violations routing violations"
if {$violations} { error "eco repair: $violations routing violations, see ${prefix}_drc.rpt" }

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 5_eco
write_def $build_dir/5_eco.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef -corner ss $build_dir/5_eco.spef
read_spef -corner ff $build_dir/5_eco.spef
write_timing_summary ${prefix}_timing_after.rpt
set classes [open ${prefix}_hold_after.rpt w]
puts $classes [hold_classes ff 10]\n[hold_classes ss 10]
close $classes
report_design_area
