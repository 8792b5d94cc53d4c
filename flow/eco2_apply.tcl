# ============================================================================
# eco2_apply.tcl
# Metal-only repair of release 1.4 with spare cells
# ============================================================================

source [file dirname [info script]]/common.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_flow_constraints
source $rc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set report [open $build_dir/reports/eco2_change.rpt w]

proc note {text} {
    puts "eco: $text"
    puts $::report $text
}

# ----------------------------------------------------------------------------
# Cells of the change
# ----------------------------------------------------------------------------
# The track port takes the enable ANDed with the control reset's port
# stage. The enable is the first bit of the control register, and the port
# stage is the output of its synchronizer's bypass gate.
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc find_instance {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [plain_name $inst]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] instances named $prefix*" }
    return [lindex $found 0]
}

set enable_register [find_instance {u_table.ctrl_q[0]$}]
set ready_register  [find_instance {u_ingress.ready_q$}]
set port_gate       [find_instance u_ctl_rst.u_port_bypass]
set port_net        [[$port_gate findITerm Y] getNet]
note "enable [plain_name $enable_register], ready [plain_name $ready_register], port stage [$port_net getName]"

# Registers whose data input a pin reaches through logic
proc sequential {inst} {
    regexp {^(SDFH|DFF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]
}

proc cone_registers {start} {
    set found {}
    set seen {}
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set inst [$pin getInst]
        if {[sequential $inst]} {
            if {[[$pin getMTerm] getName] eq "D"} { dict set found [plain_name $inst] 1 }
            continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} { lappend queue $load }
            }
        }
    }
    lsort [dict keys $found]
}

# The enable's nets, through its inverters and buffers, each with its
# polarity. A load whose logic reaches the ready register alone is the
# ready register's own tap and moves to the new signal. A gate that reaches
# it among other registers would need its logic copied, which a spare-cell
# change cannot carry.
set ready_name [plain_name $ready_register]
set taps {}
set enable_nets {}
set queue [list [list [[$enable_register findITerm QN] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    lappend enable_nets $entry
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[sequential $inst]} continue
        set reached [cone_registers $load]
        set master [[$inst getMaster] getName]
        if {$reached eq [list $ready_name]} {
            lappend taps [list $load $polarity]
        } elseif {[regexp {^(INV|BUF|HB)} $master]} {
            set step [string match INV* $master]
            lappend queue [list [[$inst findITerm Y] getNet] [expr {$polarity ^ $step}]]
        } elseif {$ready_name in $reached} {
            error "eco: [plain_name $inst] reaches the ready register and [llength $reached] registers"
        }
    }
}
if {![llength $taps]} { error "eco: the enable has no path to the ready register" }

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A spare is free while every input is on its cluster's tie net. The
# nearest free spare of a kind to a point is claimed.
proc is_free {inst} {
    if {![is_spare $inst]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp "^$::spare_prefix\[a-z0-9\]+_(lo|hi)\$" [$net getName]]} { return 0 }
    }
    return 1
}

proc claim_spare {kind point} {
    lassign $point x y
    set best ""
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $kind || ![is_free $inst]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free $kind" }

    # Spares and their tie nets are kept out of every repair as don't-touch
    # objects, and are marked so again once the change is made.
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
            dict set ::touched_nets [$tie getName] 1
            dict set ::tie_nets [$tie getName] 1
            $tie setDoNotTouch 0
            $iterm disconnect
        }
    }
    note [format "%s claimed, %.1f um from its load" [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $best
}

proc nearest_net {entries polarity point} {
    lassign $point x y
    set best ""
    set best_distance inf
    foreach entry $entries {
        lassign $entry net net_polarity
        if {$net_polarity != $polarity} continue
        set driver [$net getFirstOutput]
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# A tap of the complement takes NAND2(enable, port stage). A tap of the
# enable takes that NAND through a spare inverter. The enable itself comes
# from an existing net of true polarity where there is one.
global_route -start_incremental

set touched_nets {}
set tie_nets {}
set index 0
foreach tap $taps {
    lassign $tap load polarity
    set point [[$load getInst] getLocation]
    dict set touched_nets [[$load getNet] getName] 1

    set enable [nearest_net $enable_nets 1 $point]
    if {$enable eq ""} {
        set inverter [claim_spare INVx1_ASAP7_75t_L $point]
        set enable [odb::dbNet_create $block port_enable_true_$index]
        [$inverter findITerm A] connect [[$enable_register findITerm QN] getNet]
        [$inverter findITerm Y] connect $enable
        dict set touched_nets [[$enable_register findITerm QN] getNet] 1
    }

    set nand [claim_spare NAND2xp5_ASAP7_75t_L $point]
    set complement [odb::dbNet_create $block port_enable_n_$index]
    [$nand findITerm A] connect $enable
    [$nand findITerm B] connect $port_net
    [$nand findITerm Y] connect $complement
    foreach net [list $enable $port_net $complement] { dict set touched_nets [$net getName] 1 }
    set signal $complement

    if {$polarity} {
        set inverter [claim_spare INVx1_ASAP7_75t_L $point]
        set signal [odb::dbNet_create $block port_enable_$index]
        [$inverter findITerm A] connect $complement
        [$inverter findITerm Y] connect $signal
        dict set touched_nets [$signal getName] 1
    }

    set pin [[$load getInst] getName]/[[$load getMTerm] getName]
    note "$pin moved from [[$load getNet] getName] to [$signal getName]"
    $load disconnect
    $load connect $signal
    incr index
}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} { $inst setDoNotTouch 1 }
}
foreach name [dict keys $tie_nets] { [$block findNet $name] setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
note "[dict size $touched_nets] nets rerouted: [lsort [dict keys $touched_nets]]"

detailed_route -output_drc $build_dir/reports/eco2_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set violations [detailed_route_num_drvs]
note "$violations routing violations"
if {$violations} { error "eco: $violations routing violations, see $build_dir/reports/eco2_drc.rpt" }

check_placement
close $report

file copy -force $::env(ECO_START)/scan_chains.txt $build_dir/scan_chains.txt
save_stage 5_eco
