# ============================================================================
# eco1_apply.tcl
# Functional ECO of release 1.1 on the routed 1.0 layout
# ============================================================================

source [file dirname [info script]]/common.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_flow_constraints
source $rc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source $::env(ECO_CHANGE)
file mkdir $build_dir/reports

set start_cells [llength [$block getInsts]]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets and cells of the change
# ----------------------------------------------------------------------------
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

set new_cells {}
set touched_nets {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    foreach {pin net_name} $pins {
        set net [net_named $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched_nets $net_name 1
    }
    lappend new_cells $inst
}

foreach entry $eco_moved_pins {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [net_named $net_name]
    dict set touched_nets $net_name 1
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the pins that it connects to, new
# cells' pins taken from the previous pass, and is legalized later. A cell
# that reads only start nets starts beside their drivers instead, so that
# the tap adds little wire to nets of the start layout, which may lie on
# the update loop.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Of the start nets that a cell reads, the one whose driver has the least
# setup slack takes the short wire.
proc start_drivers {inst} {
    set points {}
    set least inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[dict exists $::new_nets [$net getName]]} { return {} }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set slack [get_property [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]] slack_max]
            if {$slack < $least} {
                set points [list [pin_center $other]]
                set least $slack
            }
        }
    }
    return $points
}

set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set new_nets {}
foreach entry $eco_cells {
    foreach {pin net_name} [lindex $entry 2] {
        if {[[ord::get_db_block] findNet $net_name] ne "NULL" && [string match eco1_* $net_name]} {
            dict set new_nets $net_name 1
        }
    }
}
set position {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        set drivers [start_drivers $inst]
        if {[llength $drivers]} {
            foreach point $drivers {
                lassign $point x y
                lappend xs $x
                lappend ys $y
            }
            dict set position [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $is_new [$other_inst getName]]} {
                    if {![dict exists $position [$other_inst getName]]} continue
                    lassign [dict get $position [$other_inst getName]] x y
                } else {
                    lassign [pin_center $other] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set position [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Legalization in windows of fill
# ----------------------------------------------------------------------------
# The start layout has fill on every free site. Fill is removed only in a
# window around each new cell, and the new cells are legalized with every
# start cell locked.
# A window that holds too little room for its cells, so that a cell would
# land more than 12 um from its start point, is widened. A start point can
# lie on a macro or in a packed region.
proc lock_others {movable state} {
    set names {}
    foreach inst $movable { dict set names [$inst getName] 1 }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} { $inst setPlacementStatus $state }
    }
}

proc legalize {cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set windows [lmap inst $cells { dict get $::position [$inst getName] }]
    set removed 0
    foreach width {3.0 6.0 12.0 24.0} {
        set window_x [expr {int($width * $dbu)}]
        set window_y [expr {int($width / 3 * $dbu)}]
        foreach inst [$block getInsts] {
            if {![string match FILLER* [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            foreach point $windows {
                lassign $point x y
                if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x &&
                    [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
                    odb::dbInst_destroy $inst
                    incr removed
                    break
                }
            }
        }
        foreach inst $cells {
            lassign [dict get $::position [$inst getName]] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        lock_others $cells LOCKED
        set failed [catch {detailed_placement} message]
        lock_others $cells PLACED
        set moved 0
        foreach inst $cells {
            lassign [dict get $::position [$inst getName]] x y
            lassign [$inst getLocation] lx ly
            set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
        }
        puts [format "eco: %d cells placed, %d fill cells removed in windows of +-%.1f um, at most %.1f um away" \
            [llength $cells] $removed $width [expr {$moved / double($dbu)}]]
        if {!$failed && ($moved <= 12 * $dbu || $width == 24.0)} return
    }
    error "eco: new cells cannot be legalized"
}

# The cells that tap start nets go first, each into the run of fill
# nearest to the drivers of what it reads. The legalizer would keep them
# off sites under the start layout's wires, and the detailed router clears
# the few wires that cross their pins.
proc place_in_fill {inst point {reach 4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $point px py
    set width [[$inst getMaster] getWidth]
    set fills {}
    foreach fill [$block getInsts] {
        if {![string match FILLER* [[$fill getMaster] getName]]} continue
        set box [$fill getBBox]
        if {abs([$box yMin] - $py) > $reach * $dbu || abs([$box xMin] - $px) > 2 * $reach * $dbu} continue
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $fill]
    }

    # Runs of abutting fill cells in each row
    set best ""
    set best_distance inf
    dict for {y cells} $fills {
        set runs {}
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            if {[llength $run] && [lindex $run end 1] != [lindex $cell 0]} {
                lappend runs $run
                set run {}
            }
            lappend run $cell
        }
        lappend runs $run
        foreach run $runs {
            foreach cell $run {
                set x0 [lindex $cell 0]
                if {$x0 + $width > [lindex $run end 1]} break
                set distance [expr {abs($x0 + $width / 2 - $px) + abs($y - $py)}]
                if {$distance < $best_distance} {
                    set members [lmap other $run {
                        expr {[lindex $other 1] > $x0 && [lindex $other 0] < $x0 + $width ? [lindex $other 2] : [continue]}
                    }]
                    set best [list $x0 $y $members [[lindex $cell 2] getOrient]]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "" && $reach < 32} { return [place_in_fill $inst $point [expr {2 * $reach}]] }
    if {$best eq ""} { error "eco: no fill near [$inst getName]" }
    lassign $best x y members orient
    foreach fill $members { odb::dbInst_destroy $fill }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: %s placed in fill %.2f um from its drivers" [$inst getName] [expr {$best_distance / double($dbu)}]]
}

set tap_cells [lmap inst $new_cells { expr {[llength [start_drivers $inst]] ? $inst : [continue]} }]
set other_cells [lmap inst $new_cells { expr {[llength [start_drivers $inst]] ? [continue] : $inst} }]
foreach inst $tap_cells { place_in_fill $inst [dict get $position [$inst getName]] }
legalize $other_cells

# ----------------------------------------------------------------------------
# Clock and scan enable of the new registers
# ----------------------------------------------------------------------------
# A new register takes the clock leaf and scan enable net of the nearest
# register whose leaf has no clock gate between it and its clock port, as
# in the resynthesized netlist, where every new register is clocked by the
# port itself.
proc clock_path {net} {
    set gated 0
    while {1} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [list "" $gated] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { set gated 1; set input CLK } else { set input A }
        set net [[$inst findITerm $input] getNet]
    }
}

set leaf_root {}
set ungated_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $is_new [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_root [$leaf getName]]} { dict set leaf_root [$leaf getName] [clock_path $leaf] }
    lassign [dict get $leaf_root [$leaf getName]] root gated
    if {$root eq "clk" && !$gated} { lappend ungated_registers $inst }
}

proc nearest {point candidates} {
    lassign $point x y
    set best ""
    set best_distance inf
    foreach inst $candidates {
        lassign [$inst getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# At most four new registers join one leaf, to keep its load and skew.
set leaf_share {}
foreach name $eco_registers {
    set inst [$block findInst $name]
    set candidates $ungated_registers
    while {1} {
        set neighbour [nearest [$inst getLocation] $candidates]
        set leaf_name [[[$neighbour findITerm CLK] getNet] getName]
        if {![dict exists $leaf_share $leaf_name] || [dict get $leaf_share $leaf_name] < 4} break
        set candidates [lsearch -all -inline -not -exact $candidates $neighbour]
    }
    dict incr leaf_share $leaf_name
    set leaf [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict set touched_nets [$leaf getName] 1
    dict set touched_nets [[[$neighbour findITerm SE] getNet] getName] 1
    puts "eco: $name on clock leaf [$leaf getName] (beside [$neighbour getName])"
}
foreach name $eco_registers {
    if {[[[$block findInst $name] findITerm CLK] getNet] eq [$block findNet clk]} {
        error "eco: $name is left on the clock port's net"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each new register goes between two clk registers of the chain link that
# it lengthens least, at most one more than an even share to a chain, so
# the chains stay balanced and no clock crossing is added.
proc chain_links {} {
    set links {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set si [[$inst findITerm SI] getNet]
        if {$si eq "NULL"} continue
        foreach iterm [$si getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
                lappend links [list [$iterm getInst] $inst]
            }
        }
    }
    return $links
}

set chain_file_in $::env(ECO_START)/scan_chains.txt
set chain_of {}
set chain_length {}
set channel [open $chain_file_in]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || $line eq ""} continue
    lassign $line chain order kind cell parity
    if {$kind eq "flop"} {
        dict set chain_of $cell $chain
        dict incr chain_length $chain
    }
}
close $channel
set chain_count [dict size $chain_length]
set quota [expr {int(ceil([llength $eco_registers] / double($chain_count))) + 1}]

set links {}
foreach link [chain_links] {
    lassign $link from to
    set from_leaf [[$from findITerm CLK] getNet]
    set to_leaf   [[$to findITerm CLK] getNet]
    lassign [clock_path $from_leaf] from_root
    lassign [clock_path $to_leaf] to_root
    if {$from_root eq "clk" && $to_root eq "clk"} { lappend links $link }
}

# A hop longer than 10 um goes through a buffer beside the register that
# drives it, so that the long scan wire doesn't load a functional output.
set scan_buffers {}
proc scan_hop {from to net} {
    lassign [$from getLocation] fx fy
    lassign [$to getLocation] tx ty
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($fx - $tx) + abs($fy - $ty) <= 10 * $dbu} { return $net }
    set index [expr {[llength $::scan_buffers] + 1}]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco1_scan_buffer_$index]
    set output [odb::dbNet_create [ord::get_db_block] eco1_scan_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set ::position [$buffer getName] [list $fx $fy]
    dict set ::touched_nets [$output getName] 1
    lappend ::scan_buffers $buffer
    return $output
}

set taken {}
foreach name $eco_registers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach link $links {
        lassign $link from to
        set chain [dict get $chain_of [string map {\\ ""} [$to getName]]]
        if {[dict exists $taken $chain] && [dict get $taken $chain] >= $quota} continue
        lassign [$from getLocation] fx fy
        lassign [$to getLocation] tx ty
        set distance [expr {abs($fx - $x) + abs($fy - $y) + abs($tx - $x) + abs($ty - $y)
                            - abs($tx - $fx) - abs($ty - $fy)}]
        if {$distance < $best_distance} {
            set best $link
            set best_distance $distance
        }
    }
    lassign $best from to
    set chain [dict get $chain_of [string map {\\ ""} [$to getName]]]
    dict incr taken $chain
    dict set chain_of [string map {\\ ""} $name] $chain
    set si_net [[$to findITerm SI] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    [$to findITerm SI] disconnect
    [$inst findITerm SI] connect [scan_hop $from $inst $si_net]
    [$to findITerm SI] connect [scan_hop $inst $to $qn_net]
    dict set touched_nets [$si_net getName] 1
    dict set touched_nets [$qn_net getName] 1
    set links [lsearch -all -inline -not -exact $links $best]
    lappend links [list $from $inst] [list $inst $to]
    puts [format "eco: %s stitched into chain %d between %s and %s, %.1f um more scan wire" $name $chain [$from getName] [$to getName] [expr {$best_distance / double($dbu)}]]
}

if {[llength $scan_buffers]} { legalize $scan_buffers }
puts "eco: [llength $scan_buffers] scan buffers on long hops"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
global_connect
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [llength [$block getInsts]] - $start_cells cells, [dict size $touched_nets] nets rerouted"

detailed_route -output_drc $build_dir/reports/eco_apply_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {$violations} { error "eco: $violations routing violations, see $build_dir/reports/eco_apply_drc.rpt" }

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Chain listing
# ----------------------------------------------------------------------------
# Traced from each scan input through the SI pins, in the format of the
# stitching stage.
# The scan successor of a net: an SI pin, a lockup latch or the scan output
# buffer, found through the buffers and inverter pairs that the repair put
# on the chain. Returns the pin and the number of inversions on the way.
proc scan_successor {net index} {
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set following {}
        foreach entry $nets {
            lassign $entry current inversions
            foreach iterm [$current getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) ||
                    ([$inst getName] eq "scan_out_buffer_$index" && $pin eq "A")} {
                    return [list $iterm $inversions]
                }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                    set step [string match INV* $master]
                    lappend following [list [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
                }
            }
        }
        set nets $following
    }
    error "eco: chain $index ends at net [$net getName]"
}

set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain order kind cell parity"
for {set index 0} {$index < $chain_count} {incr index} {
    set signal [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    set order 0
    set parity 0
    while {1} {
        lassign [scan_successor $signal $index] iterm inversions
        set inst [$iterm getInst]
        if {$inversions % 2} { set parity [expr {!$parity}] }
        set name [string map {\\ ""} [$inst getName]]
        if {[$inst getName] eq "scan_out_buffer_$index"} {
            puts $listing "$index $order port scan_out\[$index\] $parity"
            break
        }
        if {[string match DLL* [[$inst getMaster] getName]]} {
            puts $listing "$index $order lockup $name $parity"
            set signal [[$inst findITerm Q] getNet]
        } else {
            puts $listing "$index $order flop $name $parity"
            set signal [[$inst findITerm QN] getNet]
            set parity [expr {!$parity}]
        }
        incr order
    }
}
close $listing

save_stage 5_eco_1
write_def $build_dir/5_eco_1.def
write_verilog $build_dir/5_eco_1.v
