# ============================================================================
# scan_procs.tcl
# Netlist procedures of scan stitching
# ============================================================================

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::scan_cells $inst
    return $inst
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc loads_of {net} {
    expr {[llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] \
          + [llength [$net getBTerms]]}
}

# A buffer, inverter or tie cell left without loads goes, and so does the
# logic behind it that fed nothing else.
proc drop_dead_driver {inst} {
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [loads_of $net]} return
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {![$net getITermCount] && ![$net getBTermCount]} { odb::dbNet_destroy $net }
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[loads_of $net]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { drop_dead_driver [$driver getInst] }
    }
}

# The port that clocks a register pin, through buffers, inverters and clock
# gates, and the count of inversions on the way.
proc clock_root {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan stitch: no clock port found for [[$iterm getInst] getName]"
}

# Columns of one slice, walked down and up in turn. With an even count the
# walk ends on the side where it began, near the scan ports on the north edge.
proc serpentine {flops column_width descending} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set x_min [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min + 1)}]
    set columns [expr {2 * max(1, round($width / (2.0 * $column_width)))}]
    set bins {}
    foreach flop $flops {
        set column [expr {min($columns - 1, int(([lindex $flop 1] - $x_min) * $columns / $width))}]
        if {$descending} { set column [expr {$columns - 1 - $column}] }
        dict lappend bins $column $flop
    }
    set ordered {}
    set walk 0
    foreach column [lsort -integer [dict keys $bins]] {
        set order [expr {$walk % 2 ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lsort -integer $order -index 2 [dict get $bins $column]]
        incr walk
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Ports to chains
# ----------------------------------------------------------------------------
proc port_center {name} {
    box_center [[[ord::get_db_block] findBTerm $name] getBBox]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each chain takes the scan_in and scan_out pair nearest its head and tail,
# by a greedy match and pairwise swaps.
proc match_ports {chains chain_count} {
    set costs {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set segments [lindex $chains $chain]
        set head [lrange [lindex $segments 0 0] 1 2]
        set tail [lrange [lindex $segments end end] 1 2]
        for {set index 0} {$index < $chain_count} {incr index} {
            dict set costs $chain $index [expr {[distance $head [port_center scan_in\[$index\]]] \
                                              + [distance $tail [port_center scan_out\[$index\]]]}]
        }
    }

    set port_of {}
    set taken {}
    for {set round 0} {$round < $chain_count} {incr round} {
        set best {}
        dict for {chain row} $costs {
            if {[dict exists $port_of $chain]} continue
            dict for {index cost} $row {
                if {$index in $taken} continue
                if {![llength $best] || $cost < [lindex $best 2]} { set best [list $chain $index $cost] }
            }
        }
        dict set port_of [lindex $best 0] [lindex $best 1]
        lappend taken [lindex $best 1]
    }

    set improved 1
    while {$improved} {
        set improved 0
        for {set a 0} {$a < $chain_count} {incr a} {
            for {set b [expr {$a + 1}]} {$b < $chain_count} {incr b} {
                set pa [dict get $port_of $a]
                set pb [dict get $port_of $b]
                set now  [expr {[dict get $costs $a $pa] + [dict get $costs $b $pb]}]
                set swap [expr {[dict get $costs $a $pb] + [dict get $costs $b $pa]}]
                if {$swap < $now} {
                    dict set port_of $a $pb
                    dict set port_of $b $pa
                    set improved 1
                }
            }
        }
    }
    return $port_of
}
