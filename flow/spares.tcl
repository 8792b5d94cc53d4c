# ============================================================================
# spares.tcl
# Spare cell clusters placed and fixed at the floorplan
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Macros, halos and bank channels
# ----------------------------------------------------------------------------
# A cluster stays out of every macro and its halo. Each bank's channel lies
# between its two macros and gets clusters of its own.
set keepouts {}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [um $macro_halo_x]}] [expr {[$box yMin] - [um $macro_halo_y]}] \
                           [expr {[$box xMax] + [um $macro_halo_x]}] [expr {[$box yMax] + [um $macro_halo_y]}]]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { error "spares: macro [$inst getName] is in no bank" }
    dict lappend banks $bank $box
}

set channels {}
foreach bank [lsort -integer [dict keys $banks]] {
    set boxes [lsort -integer -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} [dict get $banks $bank]]
    if {[llength $boxes] != 2} { error "spares: bank $bank has [llength $boxes] macros" }
    lassign $boxes west east
    set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    # The open end faces the middle of the die.
    set north [expr {[$west yMax] == [$core yMax]}]
    dict set channels $bank [list $channel $north]
    lappend keepouts $channel
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc blocked {x y} {
    foreach box $::keepouts {
        if {[inside $x $y $box]} { return $box }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Row occupancy
# ----------------------------------------------------------------------------
# Rows are cut around the halos. Taps and end caps are in place already.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_span {y x0 x1} {
    if {![dict exists $::taken $y]} { return 1 }
    foreach span [dict get $::taken $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
    }
    return 1
}

# The row segment at height y that holds x, or {}
proc segment_at {y x} {
    if {![dict exists $::rows $y]} { return {} }
    foreach entry [dict get $::rows $y] {
        if {$x >= [lindex $entry 1] && $x < [lindex $entry 2]} { return $entry }
    }
    return {}
}

# Left ends of each cell on one row from x on, stepping past taken sites, or
# {} where the segment ends first.
proc fit_row {y x widths} {
    set spots {}
    set segment [segment_at $y $x]
    if {![llength $segment]} { return {} }
    lassign $segment row x_min x_max
    set x [expr {$x_min + (($x - $x_min) / $::site_width) * $::site_width}]
    foreach width $widths {
        while {$x + $width <= $x_max && ![free_span $y $x [expr {$x + $width}]]} { incr x $::site_width }
        if {$x + $width > $x_max} { return {} }
        lappend spots $x
        incr x $width
    }
    return $spots
}

# ----------------------------------------------------------------------------
# Cluster placement
# ----------------------------------------------------------------------------
# A cluster takes two rows, its members split between them in turn, centred
# on its spot. Where the rows there are short or taken, nearby rows serve.
proc row_below {y} {
    set heights [lsort -integer [dict keys $::rows]]
    set best [lindex $heights 0]
    foreach height $heights {
        if {$height <= $y} { set best $height }
    }
    return $best
}

proc place_cluster {name members x y} {
    set halves {{} {}}
    set index 0
    foreach member $members {
        lset halves [expr {$index % 2}] end+1 $member
        incr index
    }
    set base [row_below [expr {$y - $::row_height}]]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
        foreach slide {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set low [expr {$base + 2 * $shift * $::row_height}]
            set plan {}
            foreach half $halves offset {0 1} {
                set widths [lmap member $half { [[lindex $member 1] getMaster] getWidth }]
                set width [tcl::mathop::+ {*}$widths]
                set start [expr {$x - $width / 2 + $slide * [um 0.5]}]
                set row_y [expr {$low + $offset * $::row_height}]
                set spots [fit_row $row_y $start $widths]
                if {![llength $spots]} { set plan {}; break }
                foreach member $half spot $spots { lappend plan [list [lindex $member 1] $spot $row_y] }
            }
            if {![llength $plan]} continue
            foreach entry $plan {
                lassign $entry inst spot row_y
                lassign [segment_at $row_y $spot] row
                $inst setOrient [$row getOrient]
                $inst setLocation $spot $row_y
                $inst setPlacementStatus FIRM
                dict lappend ::taken $row_y [list $spot [expr {$spot + [[$inst getMaster] getWidth]}]]
            }
            return
        }
    }
    error "spares: no room for cluster $name near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
}

# ----------------------------------------------------------------------------
# Cluster cells and tie nets
# ----------------------------------------------------------------------------
# Every input but a flop's clock is tied, and the outputs stay open. Spare
# flops are clocked like the logic around them once that is placed.
set clock_net [[$block findBTerm clk] getNet]

proc make_cluster {name cells} {
    set block [ord::get_db_block]
    set low  [odb::dbNet_create $block ${::spare_prefix}${name}_lo]
    set high [odb::dbNet_create $block ${::spare_prefix}${name}_hi]
    set members {}
    foreach {role cell} $cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        set inst [odb::dbInst_create $block $master ${::spare_prefix}${name}_$role]
        lappend members [list $role $inst]
    }
    foreach member $members {
        lassign $member role inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                $iterm connect $low
            } elseif {[string match TIEHI* [[$inst getMaster] getName]]} {
                $iterm connect $high
            } elseif {![$iterm isInputSignal]} {
                continue
            } elseif {$pin eq "CLK"} {
                $iterm connect $::clock_net
            } elseif {[regsub {\d+$} $role {}] in $::spare_high_roles} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
    }
    foreach net [list $low $high] {
        if {[$net getITermCount] < 2} { error "spares: [$net getName] ties nothing" }
        $net setDoNotTouch 1
    }
    return $members
}

# ----------------------------------------------------------------------------
# Grid clusters
# ----------------------------------------------------------------------------
# Points on the grid that fall on a macro move out of its halo, to the nearer
# side in x, unless they lie between two macros. Those and the points in a
# channel are dropped, as are moved points that come within a third of a
# pitch of another cluster. The moved ones cover the macros' flanks.
lassign $spare_pitch pitch_x pitch_y
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / double([um $pitch_x])))}]
set lines   [expr {max(1, round($core_height / double([um $pitch_y])))}]
set step_x  [expr {$core_width / double($columns)}]
set step_y  [expr {$core_height / double($lines)}]
set grid_width [tcl::mathop::+ {*}[lmap {role cell} $spare_grid_cells { [$db findMaster $cell] getWidth }]]
set clearance [expr {$grid_width / 4 + [um 0.5]}]

set spots {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
        set box [blocked $x $y]
        set moved 0
        if {[llength $box]} {
            lassign $box x0 y0 x1 y1
            set west [expr {$x0 - $clearance}]
            set east [expr {$x1 + $clearance}]
            set x [expr {$x - $x0 < $x1 - $x ? $west : $east}]
            if {[llength [blocked $x $y]] || $x < [$core xMin] || $x > [$core xMax]} continue
            set moved 1
        }
        lappend spots [list [format "g%02dr%02d" $column $line] $x $y $moved]
    }
}

set kept {}
foreach spot $spots {
    lassign $spot name x y moved
    if {$moved} {
        set near 0
        foreach other $spots {
            if {[lindex $other 0] eq $name || [lindex $other 3]} continue
            if {abs([lindex $other 1] - $x) < $step_x / 3 && abs([lindex $other 2] - $y) < $step_y / 3} { set near 1 }
        }
        if {$near} continue
    }
    lappend kept $spot
}

set grid_count 0
foreach spot $kept {
    lassign $spot name x y
    place_cluster $name [make_cluster $name $spare_grid_cells] $x $y
    incr grid_count
}

# ----------------------------------------------------------------------------
# Channel clusters
# ----------------------------------------------------------------------------
set channel_count 0
dict for {bank entry} $channels {
    lassign $entry channel north
    lassign $channel x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach depth $spare_channel_depth end {a b} {
        set fraction [expr {$north ? $depth : 1.0 - $depth}]
        set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
        set name ch$bank$end
        place_cluster $name [make_cluster $name $spare_channel_cells] $x $y
        incr channel_count
    }
}

set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d grid and %d channel clusters, %d cells, %.1f um2" \
    $grid_count $channel_count $spare_cells $spare_area]
