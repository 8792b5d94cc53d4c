# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count    16
set column_width   3.0
set enable_fanout  24
set lockup_cell    DLLx1_ASAP7_75t_L
set enable_cell    BUFx4_ASAP7_75t_L
set chain_file     $::build_dir/scan_chains.txt
set scan_cells     {}

source [file join [file dirname [info script]] scan_procs.tcl]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# The reset synchronizer stages are left plain flops by the swap, so no
# chain passes through them and none ends on a first stage.
set domains {}
set enable_source NULL
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge] || [is_spare $inst]} continue
    lassign [clock_root [$inst findITerm CLK]] port inversions
    if {$edge eq "L" || $inversions % 2} {
        error "scan stitch: [$inst getName] takes the falling edge of $port, which a rising-edge chain can't follow"
    }
    lassign [box_center [$inst getBBox]] x y
    dict lappend domains $port [list $inst $x $y]
    if {$enable_source eq "NULL"} { set enable_source [[$inst findITerm SE] getNet] }
}
if {![dict size $domains]} { error "scan stitch: no scan flops" }

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
# Each domain is cut into vertical slices of one chain each, the largest
# domain first from east to west, the next from west to east, so that the one
# chain that holds two clocks joins them in the west.
set ranked [lsort -integer -decreasing -index 1 \
    [lmap {port flops} $domains { list $port [llength $flops] }]]
set flop_count [tcl::mathop::+ {*}[lmap entry $ranked { lindex $entry 1 }]]
set base       [expr {$flop_count / $chain_count}]
set extra      [expr {$flop_count % $chain_count}]

set queue {}
set descending 1
foreach entry $ranked {
    set port [lindex $entry 0]
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    lappend queue [list $port $descending [lsort -integer $order -index 1 [dict get $domains $port]]]
    set descending [expr {!$descending}]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set need [expr {$base + ($chain < $extra)}]
    set segments {}
    while {$need > 0} {
        lassign [lindex $queue 0] port descending pending
        set take [expr {min($need, [llength $pending])}]
        lappend segments [serpentine [lrange $pending 0 $take-1] [expr {$column_width * $dbu}] $descending]
        set pending [lrange $pending $take end]
        set need [expr {$need - $take}]
        if {[llength $pending]} {
            lset queue 0 [list $port $descending $pending]
        } else {
            set queue [lrange $queue 1 end]
        }
    }
    lappend chains $segments
}

# ----------------------------------------------------------------------------
# Ports to chains
# ----------------------------------------------------------------------------
set port_of [match_ports $chains $chain_count]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The RTL ties scan_out low and leaves scan_in unread. The tie cells and
# their buffers come off first, then each port gets a buffer of its own.
proc inside_core {location} {
    set core [[ord::get_db_block] getCoreArea]
    set margin $::dbu
    list [expr {min(max([lindex $location 0], [$core xMin]), [$core xMax] - $margin)}] \
         [expr {min(max([lindex $location 1], [$core yMin]), [$core yMax] - $margin)}]
}

for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm scan_out\[$index\]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_out_$index]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        drop_dead_driver $driver
    }
    set buffer [add_cell $::port_buffer scan_out_buffer_$index [inside_core [port_center scan_out\[$index\]]]]
    [$buffer findITerm Y] connect $net

    set bterm [$block findBTerm scan_in\[$index\]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$index]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { drop_dead_driver [$iterm getInst] }
    }
    if {[loads_of $net] > 1} { error "scan stitch: scan_in\[$index\] already has loads" }
    set buffer [add_cell $::port_buffer scan_in_buffer_$index [inside_core [port_center scan_in\[$index\]]]]
    [$buffer findITerm A] connect $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so each flop holds the complement of the one before it.
# The parity written for each cell is 1 where the value that it holds (Q)
# is the complement of the bit shifted in at scan_in.
file mkdir [file dirname $chain_file]
set listing [open $chain_file w]
puts $listing "# chain order kind cell parity"

set lockups 0
set chain_wire 0
set lengths {}
set enable_groups {}
set chain_of {}
dict for {chain index} $port_of { dict set chain_of $index $chain }

for {set index 0} {$index < $chain_count} {incr index} {
    set segments [lindex $chains [dict get $chain_of $index]]
    set previous [[$block findInst scan_in_buffer_$index] findITerm Y]
    set signal   [net_of $previous scan_in_${index}_buffered]
    set last     [port_center scan_in\[$index\]]
    set order    0
    set parity   0
    set members  {}
    foreach segment $segments {
        if {$order > 0} {
            # Clocks meet here: the latch passes the last bit of the launching
            # clock's flop while that clock is low, which keeps hold at the
            # next clock's first flop.
            set launch [[lindex $members end 0] findITerm CLK]
            set latch [add_cell $lockup_cell scan_lockup_${index}_$order [lrange [lindex $segment 0] 1 2]]
            [$latch findITerm CLK] connect [$launch getNet]
            [$latch findITerm D] connect $signal
            set signal [net_of [$latch findITerm Q] scan_lockup_${index}_${order}_q]
            puts $listing "$index $order lockup [plain_name $latch] $parity"
            incr order
            incr lockups
        }
        foreach flop $segment {
            lassign $flop inst x y
            move_pin [$inst findITerm SI] $signal
            puts $listing "$index $order flop [plain_name $inst] $parity"
            set signal [net_of [$inst findITerm QN] scan_qn_[$inst getId]]
            set parity [expr {!$parity}]
            set chain_wire [expr {$chain_wire + [distance $last [list $x $y]]}]
            set last [list $x $y]
            lappend members $flop
            incr order
        }
    }
    [[$block findInst scan_out_buffer_$index] findITerm A] connect $signal
    puts $listing "$index $order port scan_out\[$index\] $parity"
    lappend lengths [llength $members]
    dict set enable_groups $index $members
}
close $listing

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# One leaf buffer for each run of neighbouring flops along a chain, one
# buffer for each chain, and a root on the net that fed SE so far.
proc centroid {points} {
    set count [llength $points]
    list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count))}] \
         [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count))}]
}

set old_enable_nets {}
set chain_buffers {}
dict for {index members} $enable_groups {
    set leaves {}
    for {set first 0} {$first < [llength $members]} {incr first $enable_fanout} {
        set group [lrange $members $first [expr {$first + $enable_fanout - 1}]]
        set spot  [centroid [lmap flop $group { lrange $flop 1 2 }]]
        set leaf  [add_cell $enable_cell scan_enable_leaf_buffer_${index}_[llength $leaves] $spot]
        set net   [odb::dbNet_create $block scan_enable_leaf_${index}_[llength $leaves]]
        [$leaf findITerm Y] connect $net
        foreach flop $group {
            set pin [[lindex $flop 0] findITerm SE]
            if {[$pin getNet] ne "NULL"} { dict set old_enable_nets [[$pin getNet] getName] [$pin getNet] }
            move_pin $pin $net
        }
        lappend leaves [list $leaf {*}$spot]
    }
    set buffer [add_cell $enable_cell scan_enable_chain_buffer_$index [centroid [lmap leaf $leaves { lrange $leaf 1 2 }]]]
    set net [odb::dbNet_create $block scan_enable_chain_$index]
    [$buffer findITerm Y] connect $net
    foreach leaf $leaves { [[lindex $leaf 0] findITerm A] connect $net }
    lappend chain_buffers [list $buffer {*}[box_center [$buffer getBBox]]]
}

# The root takes the enable from the scan_en port's own buffer, above any
# buffers that placement repair put on the old SE nets.
while {1} {
    set driver [$enable_source getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {$upstream eq "NULL" || [$upstream getBTermCount]} break
    set enable_source $upstream
}

set root [add_cell $enable_cell scan_enable_root_buffer [centroid [lmap entry $chain_buffers { lrange $entry 1 2 }]]]
[$root findITerm A] connect $enable_source
set net [odb::dbNet_create $block scan_enable_root]
[$root findITerm Y] connect $net
foreach entry $chain_buffers { [[lindex $entry 0] findITerm A] connect $net }

dict for {name net} $old_enable_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq $enable_source || [loads_of $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { drop_dead_driver [$driver getInst] }
}

# Repairs would size or drop cells put in by hand, so the new ones are kept
# as built once they are wired.
foreach inst $scan_cells { $inst setDoNotTouch 1 }

puts [format "scan stitch: %d flops on %d chains of %d to %d, %d lockup latches, %.0f um from flop to flop" \
    $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    $lockups [expr {$chain_wire / double($dbu)}]]
