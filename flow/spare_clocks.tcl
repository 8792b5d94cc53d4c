# ============================================================================
# spare_clocks.tcl
# Spare flops clocked like the registers around them
# ============================================================================

# Once the logic has its global places, each spare flop's clock pin goes to
# the clock port of its nearest register, ahead of any clock gate, so that
# the tree gives it an ungated leaf of that clock.
source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set registers {}
set spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    lassign [box_center [$inst getBBox]] x y
    if {[is_spare $inst]} {
        lappend spares [list $inst $x $y]
    } else {
        lappend registers [list $inst $x $y]
    }
}
if {![llength $spares]} { error "spare clocks: no spare flops" }

set moved {}
foreach spare $spares {
    lassign $spare inst x y
    set best {}
    foreach register $registers {
        set step [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}]
        if {![llength $best] || $step < [lindex $best 0]} { set best [list $step [lindex $register 0]] }
    }
    set port [lindex [clock_root [[lindex $best 1] findITerm CLK]] 0]
    set net [[$block findBTerm $port] getNet]
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $net} {
        $inst setDoNotTouch 0
        $pin disconnect
        $pin connect $net
        $inst setDoNotTouch 1
    }
    dict incr moved $port
}

puts "spare clocks: [join [lmap {port count} $moved { list $count on $port }] {, }]"
