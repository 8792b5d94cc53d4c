# ============================================================================
# check_floorplan.tcl
# Hold a layout to the floorplan and scan targets
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} { read_def $design } else { read_db $design }

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set faults 0
proc judge {passed what} {
    if {$passed} {
        puts "check: ok    $what"
    } else {
        puts "FAIL: $what"
        incr ::faults
    }
}
proc require {passed what} {
    if {!$passed} { judge 0 $what }
}

# A summary line is printed only when no fault was found since the mark.
proc mark {} { set ::marked $::faults }
proc summary {what} {
    if {$::faults == $::marked} { judge 1 $what }
}
proc um {value} { expr {$value / $::dbu} }
proc near {a b {tolerance 0.002}} { expr {abs($a - $b) <= $tolerance} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_x0     [um [$core xMin]]
set core_y0     [um [$core yMin]]
set core_x1     [um [$core xMax]]
set core_y1     [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# ----------------------------------------------------------------------------
# Outline and starting utilization
# ----------------------------------------------------------------------------
judge [near [expr {$die_width / $die_height}] $core_aspect 0.01] \
    [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
judge [near [expr {$core_width / $core_height}] $core_aspect 0.01] \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]

# The starting utilization counts the synthesized cells, before scan
# flops, taps and repair grew them.
set synth_area 0.0
set channel [open $::env(SYNTH_NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master ne "NULL"} {
            set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $channel
set starting [expr {$synth_area / ($core_width * $core_height)}]
judge [expr {abs($starting - $core_utilization) <= 0.015}] \
    [format "starting utilization %.1f%% (target %.0f%%)" [expr {100 * $starting}] [expr {100 * $core_utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge [expr {[llength $macros] == 8}] "[llength $macros] register file macros"

# The pin edge of a macro is found from its pins as placed.
proc pin_edge {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        return [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}]
    }
}

mark
set by_name {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    dict set by_name $name $inst
    require [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is not fixed"
    require [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                   [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name leaves the core"
    require [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}] \
        "$name is not flush with the north or south core edge"
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        require [expr {!([$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
                         [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax])}] \
            "$name overlaps [$other getName]"
    }
}
summary "macros fixed, in the core, flush with its north or south edge, apart"

# Each bank's two macros: west one mirrored, pins facing across the channel
mark
set names [lsort -dictionary [dict keys $by_name]]
set bank_x0 Inf
set bank_x1 -Inf
foreach {west_name east_name} $names {
    set west [dict get $by_name $west_name]
    set east [dict get $by_name $east_name]
    if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} { lassign [list $east $west] west east }
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set pair "[$west getName] and [$east getName]"
    require [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
        "$pair are [$west getOrient] and [$east getOrient], not MY and R0"
    require [expr {[pin_edge $west] eq "east" && [pin_edge $east] eq "west"}] \
        "$pair have their pins on the [pin_edge $west] and [pin_edge $east] edges"
    require [near $gap $bank_channel 0.1] [format "$pair leave a channel of %.2f um" $gap]
    require [expr {[[$west getBBox] yMin] == [[$east getBBox] yMin]}] "$pair are not side by side"
    set bank_x0 [expr {min($bank_x0, [um [[$west getBBox] xMin]])}]
    set bank_x1 [expr {max($bank_x1, [um [[$east getBBox] xMax]])}]
}
summary "bank pairs mirrored, pins facing a $bank_channel um channel"
set bank_middle [expr {($bank_x0 + $bank_x1) / 2}]
judge [expr {abs($bank_middle - ($core_x0 + $core_x1) / 2) < 2.0}] \
    [format "bank pairs span %.1f to %.1f um, centred on the core" $bank_x0 $bank_x1]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No row, and so no cell, may enter a macro's halo.
set intruders 0
foreach inst $macros {
    set box  [$inst getBBox]
    set x0 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "no row within the macro halos ($intruders found)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return none
}

mark
set south_macro_x Inf
foreach inst $macros {
    if {[[$inst getBBox] yMin] == [$core yMin]} {
        set south_macro_x [expr {min($south_macro_x, [um [[$inst getBBox] xMin]])}]
    }
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted none
    foreach {edge pattern} $pin_groups {
        if {[string match $pattern $name]} { set wanted $edge }
    }
    if {$name in $clock_pins} {
        set x [um [[$bterm getBBox] xMin]]
        require [expr {[side $bterm] eq "south" && $x < $south_macro_x && $x > $south_macro_x - $clock_pin_span - 2.0}] \
            [format "%s is on the %s edge at %.1f um, not just west of the south banks at %.1f um" \
                $name [side $bterm] $x $south_macro_x]
    } else {
        require [expr {[side $bterm] eq $wanted}] "$name is on the [side $bterm] edge, not $wanted"
    }
}
summary "port groups on their edges, clocks and resets west of the south banks"

# ----------------------------------------------------------------------------
# Routing layers and the M7 reservation
# ----------------------------------------------------------------------------
mark
require [expr {$min_route_layer eq "M2" && $max_route_layer eq "M7"}] \
    "signal routing on $min_route_layer to $max_route_layer, not M2 to M7"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set power [expr {[$bterm getSigType] in {POWER GROUND}}]
            require [expr {$power ? [[$box getTechLayer] getName] eq $grid_pin_layer : $level <= 7}] \
                "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
    }
}
summary "signal routing and signal pins on M2 to M7, supply pins on $grid_pin_layer"

set reserved   [$tech findLayer $reserved_layer]
set track_xs   [[$block findTrackGrid $reserved] getGridX]
set half_width [expr {[$reserved getWidth] / 2}]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set missing 0
set expected 0
for {set index $reserved_phase} {$index < [llength $track_xs]} {incr index $reserved_every} {
    incr expected
    if {![dict exists $blocked [lindex $track_xs $index]]} { incr missing }
}
judge [expr {$missing == 0 && [dict size $blocked] == $expected}] \
    "$expected reserved $reserved_layer tracks, [dict size $blocked] blocked over the die, $missing missing"

set clashes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $reserved || [$wire isVia]} continue
            foreach x [dict keys $blocked] {
                if {[$wire xMin] < $x + $half_width && $x - $half_width < [$wire xMax]} { incr clashes }
            }
        }
    }
}
judge [expr {$clashes == 0}] "no supply wire on a reserved track ($clashes found)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# A flop that is not a scan flop is allowed only as a reset synchronizer
# stage, and a latch only as a lockup latch, whose output feeds scan inputs
# and scan outputs alone.
proc lockup {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {[[$load getMTerm] getName] ne "SI"} { return 0 }
        }
        foreach port [[$iterm getNet] getBTerms] {
            if {![string match scan_out* [$port getName]]} { return 0 }
        }
    }
    return 1
}

mark
set scan_flops 0
set lockups 0
set unscanned {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]} { incr spare_flops; continue }
    if {[string match SDF* [$master getName]]} { incr scan_flops; continue }
    if {[regexp {^D[HL]Lx} [$master getName]] && [lockup $inst]} { incr lockups; continue }
    set stage 0
    foreach prefix $reset_synchronizers {
        if {[string match $prefix.* [$inst getName]]} { set stage 1 }
    }
    if {$stage} {
        lappend unscanned [$inst getName]
        continue
    }
    require 0 "[$inst getName] ([$master getName]) is not a scan flop"
}
require [expr {$scan_flops > 0}] "no scan flops"
summary "$scan_flops scan flops, $lockups lockup latches, [llength $unscanned] synchronizer stages: [join $unscanned {, }]"
if {$spare_prefix ne ""} { summary "$spare_flops spare flops" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$faults} {
    puts "check: $faults faults in $design"
    exit 1
}
puts "check: $design meets the floorplan and scan targets"
