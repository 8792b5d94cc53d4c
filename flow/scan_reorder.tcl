# ============================================================================
# scan_reorder.tcl
# Scan chains stitched again by clock leaf
# ============================================================================

# Chains stitched in placement cross leaf nets at random, so shift-mode hold
# at FF sees the skew between leaves on nearly every hop. Here the
# registers on one leaf net stay together, the leaves are walked by place,
# and each chain is cut only between leaves. Ports, chain count and the scan
# enable tree stay as placement built them, and the lockup latches are put
# in again where a chain changes clock.
set chain_count  16
set column_width 10.0
set lockup_cell  DLLx1_ASAP7_75t_L
set chain_file   $::build_dir/scan_chains.txt
set scan_cells   {}

source [file join [file dirname [info script]] scan_procs.tcl]

# ----------------------------------------------------------------------------
# Old chains off
# ----------------------------------------------------------------------------
# Each SI pin comes off its net. Lockup latches go, and so do buffers that
# repair put on nets which now feed nothing.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![is_spare $inst]} { lappend flops $inst }
}
if {![llength $flops]} { error "scan reorder: no scan flops" }

set loose {}
foreach inst $flops {
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    $pin disconnect
    dict set loose [$net getName] 1
}

foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[$iterm isInputSignal]} { dict set loose [$net getName] 1 }
        if {![$net getITermCount] && ![$net getBTermCount]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
}

for {set index 0} {$index < $chain_count} {incr index} {
    set buffer [$block findInst scan_out_buffer_$index]
    $buffer setDoNotTouch 0
    lappend scan_cells $buffer
    set pin [$buffer findITerm A]
    set net [$pin getNet]
    if {$net ne "NULL"} {
        $pin disconnect
        dict set loose [$net getName] 1
    }
}

foreach name [dict keys $loose] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads_of $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match scan_in_buffer_* [[$driver getInst] getName]]} continue
    if {[string match scan_qn_* $name]} {
        $driver disconnect
        odb::dbNet_destroy $net
    } else {
        drop_dead_driver [$driver getInst]
    }
}

# ----------------------------------------------------------------------------
# Leaf groups by clock
# ----------------------------------------------------------------------------
# A group is the registers on one leaf net. Its place is the mean of theirs.
set domains {}
set groups {}
foreach inst $flops {
    lassign [clock_root [$inst findITerm CLK]] port inversions
    if {$inversions % 2} { error "scan reorder: [$inst getName] takes the falling edge of $port" }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [box_center [$inst getBBox]] x y
    if {![dict exists $groups $leaf]} { dict lappend domains $port $leaf }
    dict lappend groups $leaf [list $inst $x $y]
}

proc group_place {members} {
    set count [llength $members]
    list [expr {round([tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / double($count))}] \
         [expr {round([tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / double($count))}]
}

# Inside a group the registers follow their nearest neighbour from the one
# nearest the group before.
proc walk_group {members from} {
    set ordered {}
    while {[llength $members]} {
        set best 0
        set best_distance {}
        for {set index 0} {$index < [llength $members]} {incr index} {
            set step [distance $from [lrange [lindex $members $index] 1 2]]
            if {$best_distance eq "" || $step < $best_distance} {
                set best $index
                set best_distance $step
            }
        }
        set flop [lindex $members $best]
        lappend ordered $flop
        set from [lrange $flop 1 2]
        set members [lreplace $members $best $best]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Walk of the leaves
# ----------------------------------------------------------------------------
# As in placement, the largest clock goes first from east to west and the
# next from west to east, each in columns walked down and up in turn, so
# the one chain that holds two clocks joins them in the west.
set ranked [lsort -integer -decreasing -index 1 \
    [lmap {port leaves} $domains { list $port [llength $leaves] }]]

set sequence {}
set descending 1
foreach entry $ranked {
    set port [lindex $entry 0]
    set places {}
    foreach leaf [dict get $domains $port] {
        lappend places [list $leaf {*}[group_place [dict get $groups $leaf]]]
    }
    foreach place [serpentine $places [expr {$column_width * $dbu}] $descending] {
        lappend sequence [list $port [lindex $place 0]]
    }
    set descending [expr {!$descending}]
}

# ----------------------------------------------------------------------------
# Chains cut between leaves
# ----------------------------------------------------------------------------
# Chain k ends at the leaf boundary nearest to k+1 sixteenths of all flops,
# so lengths differ by at most about one leaf.
set flop_count [llength $flops]
set chains {}
set segments {}
set segment {}
set segment_port ""
set taken 0
set chain 0
set last {0 0}
foreach entry $sequence {
    lassign $entry port leaf
    set members [dict get $groups $leaf]
    set goal [expr {($chain + 1) * $flop_count / double($chain_count)}]
    if {$chain < $chain_count - 1 && [llength $segment] + [llength $segments] > 0 \
            && abs($taken - $goal) <= abs($taken + [llength $members] - $goal)} {
        if {[llength $segment]} { lappend segments $segment }
        lappend chains $segments
        set segments {}
        set segment {}
        set segment_port ""
        incr chain
    }
    if {$segment_port ne "" && $port ne $segment_port} {
        lappend segments $segment
        set segment {}
    }
    set segment_port $port
    set ordered [walk_group $members $last]
    lappend segment {*}$ordered
    set last [lrange [lindex $ordered end] 1 2]
    incr taken [llength $members]
}
lappend segments $segment
lappend chains $segments
if {[llength $chains] != $chain_count} {
    error "scan reorder: [llength $chains] chains, not $chain_count"
}

set port_of [match_ports $chains $chain_count]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so each flop holds the complement of the one before it.
# The parity written for each cell is 1 where the value that it holds (Q)
# is the complement of the bit shifted in at scan_in.
set listing [open $chain_file w]
puts $listing "# chain order kind cell parity"

set chain_of {}
dict for {chain index} $port_of { dict set chain_of $index $chain }

set lockups 0
set chain_wire 0
set hops 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set segments [lindex $chains [dict get $chain_of $index]]
    set signal [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    set last   [port_center scan_in\[$index\]]
    set leaf   ""
    set order  0
    set parity 0
    set members {}
    foreach segment $segments {
        if {$order > 0} {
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
            set clock_net [[$inst findITerm CLK] getNet]
            if {$leaf ne "" && $clock_net ne $leaf} { incr hops }
            set leaf $clock_net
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
}
close $listing

foreach inst $scan_cells { $inst setDoNotTouch 1 }

puts [format "scan reorder: %d flops in %d leaf groups on %d chains of %d to %d, %d hops between leaves, %d lockup latches, %.0f um from flop to flop" \
    $flop_count [dict size $groups] $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    $hops $lockups [expr {$chain_wire / double($dbu)}]]
