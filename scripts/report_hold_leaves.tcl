# ============================================================================
# report_hold_leaves.tcl
# Register data inputs behind hold cells, by clock leaf
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# DESIGN_SPEF is the flow's extraction by default, or sign-off's FF
# extraction. A missing file stops the report rather than falling back to
# estimated wires, which would give another skew and slack.
set design_db   [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]
set design_spef [expr {[info exists ::env(DESIGN_SPEF)] ? $::env(DESIGN_SPEF) : "$build_dir/6_final.spef"}]
set table_file  [expr {[info exists ::env(HOLD_LEAVES_TSV)] ? $::env(HOLD_LEAVES_TSV) : "$build_dir/reports/hold_leaves.tsv"}]
foreach file [list $design_db $design_spef] {
    if {![file isfile $file]} { error "hold leaves: missing $file" }
}

set skew_edges        {0 10 20 30}
set pair_count        15
set unannotated_share 0.01

# ----------------------------------------------------------------------------
# Design at FF
# ----------------------------------------------------------------------------
foreach lib [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] { read_liberty $lib }
read_db $design_db
read_spef $design_spef

# The constraints are read after the parasitics, as sign-off reads them,
# so that the port delays refer to a register clock pin at the mean
# arrival with the wires, not without them.
set ::clock_tree_built 1
read_flow_constraints

# A SPEF of another layout reads without an error but leaves most drivers
# bare, so more than 1% of the nets without parasitics stops the report.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "hold leaves: no annotation count after reading $design_spef"
}
set net_count [llength [get_nets *]]
if {$unannotated > $unannotated_share * $net_count} {
    error "hold leaves: $unannotated of $net_count drivers have no parasitics in $design_spef"
}

# ----------------------------------------------------------------------------
# Hold cells and register data inputs
# ----------------------------------------------------------------------------
set hold_cells {}
foreach cell [get_cells *] {
    if {[regexp {^hold\d+$} [get_name $cell]] || [string match HB* [get_property $cell ref_name]]} {
        dict set hold_cells [get_full_name $cell] $cell
    }
}
if {![dict size $hold_cells]} { error "hold leaves: no hold cells (hold<N> or HB*) in $design_db" }

set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    dict set data_pins [get_full_name $pin] $pin
}
if {![dict size $data_pins]} { error "hold leaves: no register data inputs in $design_db" }

# Each hold cell is charged to every register data input in its fanout.
set cone_cells {}
dict for {name cell} $hold_cells {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
        set end_name [get_full_name $end]
        if {[dict exists $data_pins $end_name]} { dict lappend cone_cells $end_name $name }
    }
}
if {![dict size $cone_cells]} { error "hold leaves: no register data input has a hold cell in its fanin" }

# Cells whose chain ends on register data inputs alone, the class that the
# netlist report of hold cells calls register data
proc chain_loads {cell} {
    set loads {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {![llength $net]} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {[dict exists $::hold_cells [get_full_name $load_cell]]} {
                lappend loads {*}[chain_loads $load_cell]
            } else {
                lappend loads [get_full_name $load]
            }
        }
        foreach port [get_ports -quiet -of_objects $net] { lappend loads port }
    }
    return $loads
}

set data_only 0
dict for {name cell} $hold_cells {
    set loads [chain_loads $cell]
    set others 0
    foreach load $loads {
        if {![dict exists $data_pins $load]} { incr others }
    }
    if {[llength $loads] && !$others} { incr data_only }
}

# ----------------------------------------------------------------------------
# Worst hold path of each endpoint
# ----------------------------------------------------------------------------
# The clock arrivals are read from the path report: the launch arrival is
# early and the capture arrival late, as the hold check takes them, and
# the skew is their difference less the reconvergence credit.
proc path_clocks {text end_name} {
    set edges {}
    set networks {}
    set launch_pin ""
    set crpr 0.0
    set lines [split $text \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            lappend edges $time
        } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock network delay} $line -> time]} {
            lappend networks $time
            if {[llength $networks] == 1} {
                regexp {\s[\^v] (\S+) \(\S+\)$} [lindex $lines [expr {$index + 1}]] -> launch_pin
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            set crpr $value
        }
    }
    if {[llength $edges] != 2 || [llength $networks] != 2} {
        error "hold leaves: no launch and capture clock in the path report of $end_name"
    }
    set launch  [expr {[lindex $networks 0] - [lindex $edges 0]}]
    set capture [expr {[lindex $networks 1] - [lindex $edges 1]}]
    list $launch $capture $crpr $launch_pin
}

proc leaf_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {[llength $net] ? [get_full_name $net] : "-"}
}

set rows {}
set untimed {}
dict for {end_name cells} $cone_cells {
    set pin [dict get $data_pins $end_name]
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        lappend untimed $end_name
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]

    set path_cells {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $point_pin]]
        if {[dict exists $hold_cells $name] && $name ni $path_cells} { lappend path_cells $name }
    }

    with_output_to_variable text { report_checks -path_delay min -to $pin -format full -digits 3 }
    lassign [path_clocks $text $end_name] launch capture crpr launch_pin_name
    set skew [expr {$capture + $crpr - $launch}]

    set capture_leaf [leaf_of [get_property $path endpoint_clock_pin]]
    set launch_clock [get_property $path startpoint_clock]
    set capture_clock [get_property $path endpoint_clock]
    set launch_clock  [expr {[llength $launch_clock] ? [get_name $launch_clock] : "-"}]
    set capture_clock [expr {[llength $capture_clock] ? [get_name $capture_clock] : "-"}]

    # Launch side by kind of start
    if {[get_property $start is_port]} {
        set launch_leaf "input port"
        set relation "input port"
    } else {
        set start_cell [get_cells -of_objects $start]
        set clock_pins [get_pins -of_objects $start_cell -filter "is_register_clock"]
        set clock_pin ""
        foreach candidate $clock_pins {
            if {[llength $clock_pins] == 1 || [get_full_name $candidate] eq $launch_pin_name} { set clock_pin $candidate }
        }
        if {$clock_pin eq ""} { error "hold leaves: no clock pin found for [get_full_name $start]" }
        set launch_leaf [leaf_of $clock_pin]
        if {[get_property $start_cell is_memory]} {
            set relation "register file"
        } elseif {$launch_clock ne $capture_clock} {
            set relation "other clock"
        } elseif {$launch_leaf eq $capture_leaf} {
            set relation "same leaf"
        } else {
            set relation "other leaf"
        }
    }

    lappend rows [dict create endpoint $end_name capture_leaf $capture_leaf launch_leaf $launch_leaf \
        relation $relation startpoint [get_full_name $start] launch_clock $launch_clock \
        capture_clock $capture_clock launch $launch capture $capture crpr $crpr skew $skew slack $slack \
        cone [llength $cells] path [llength $path_cells] cells [lsort -dictionary $cells] \
        path_cells [lsort -dictionary $path_cells]]
}
if {![llength $rows]} { error "hold leaves: no timed register data input behind a hold cell" }

# ----------------------------------------------------------------------------
# Table of every endpoint
# ----------------------------------------------------------------------------
file mkdir [file dirname $table_file]
set channel [open $table_file w]
set columns {endpoint capture_leaf launch_leaf relation startpoint launch_clock capture_clock \
             launch capture crpr skew slack cone path path_cells cells}
puts $channel [join {endpoint capture_leaf launch_leaf relation startpoint launch_clock capture_clock
    launch_arrival_ps capture_arrival_ps crpr_ps skew_ps hold_slack_ps hold_cells_fanin
    hold_cells_worst_path worst_path_hold_cells fanin_hold_cells} \t]
foreach entry [lsort -real -index 0 [lmap row $rows { list [dict get $row slack] $row }]] {
    set row [lindex $entry 1]
    set fields {}
    foreach column $columns {
        set value [dict get $row $column]
        if {$column in {launch capture crpr skew slack}} { set value [format %.2f $value] }
        if {$column in {cells path_cells}} { set value [expr {[llength $value] ? [join $value ,] : "-"}] }
        lappend fields $value
    }
    puts $channel [join $fields \t]
}
close $channel

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
proc bin_of {skew} {
    set edges $::skew_edges
    if {$skew < [lindex $edges 0]} { return "< [lindex $edges 0]" }
    for {set index 1} {$index < [llength $edges]} {incr index} {
        if {$skew < [lindex $edges $index]} { return "[lindex $edges [expr {$index - 1}]] to [lindex $edges $index]" }
    }
    return ">= [lindex $edges end]"
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc select {rows key value} {
    set found {}
    foreach row $rows {
        if {[dict get $row $key] eq $value} { lappend found $row }
    }
    return $found
}

# Distinct hold cells of a group of rows, on the worst paths and in the
# fanin. A cell shared by several endpoints counts once in each group that
# holds one of them, so the groups can add up to more than the whole.
proc group_stats {rows} {
    set path_cells {}
    set fanin_cells {}
    set skews {}
    set slacks {}
    foreach row $rows {
        foreach cell [dict get $row path_cells] { dict set path_cells $cell 1 }
        foreach cell [dict get $row cells] { dict set fanin_cells $cell 1 }
        lappend skews [dict get $row skew]
        lappend slacks [dict get $row slack]
    }
    list [llength $rows] [dict size $path_cells] [dict size $fanin_cells] $skews $slacks
}

proc range_text {values} {
    format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set all_path {}
set all_fanin {}
foreach row $rows {
    foreach cell [dict get $row path_cells] { dict set all_path $cell 1 }
    foreach cell [dict get $row cells] { dict set all_fanin $cell 1 }
}

puts "hold leaves: [file tail $design_db] with [file tail $design_spef], FF libraries, flow constraints"
puts [format "hold cells %d: %d drive register data inputs alone, %d lie in the fanin of one, %d on a worst hold path to one" \
    [dict size $hold_cells] $data_only [dict size $all_fanin] [dict size $all_path]]
puts [format "register data inputs %d, of which %d with a hold cell in the fanin (%d untimed)" \
    [dict size $data_pins] [expr {[llength $rows] + [llength $untimed]}] [llength $untimed]]
puts "skew: capture arrival (late) less launch arrival (early) less the reconvergence credit, in ps"
puts ""

# By launch
set relations {"same leaf" "other leaf" "other clock" "input port" "register file"}
set title [format "%-14s %9s %10s %11s %12s %18s %11s" launch endpoints "path cells" "fanin cells" \
    "skew median" "skew range" "worst slack"]
puts $title
puts [string repeat - [string length $title]]
foreach relation [concat $relations all] {
    set group [expr {$relation eq "all" ? $rows : [select $rows relation $relation]}]
    if {$relation eq "all"} { puts [string repeat - [string length $title]] }
    if {![llength $group]} {
        puts [format "%-14s %9d %10d %11d %12s %18s %11s" $relation 0 0 0 - - -]
        continue
    }
    lassign [group_stats $group] count path_count fanin_count skews slacks
    puts [format "%-14s %9d %10d %11d %12.1f %18s %11.1f" $relation $count $path_count $fanin_count \
        [median $skews] [range_text $skews] [tcl::mathfunc::min {*}$slacks]]
}
puts ""

# By skew
set bins [list "< [lindex $skew_edges 0]"]
for {set index 1} {$index < [llength $skew_edges]} {incr index} {
    lappend bins "[lindex $skew_edges [expr {$index - 1}]] to [lindex $skew_edges $index]"
}
lappend bins ">= [lindex $skew_edges end]"
set rows [lmap row $rows { dict set row bin [bin_of [dict get $row skew]] }]
set title [format "%-10s %9s %9s %10s %11s %10s %11s %14s %11s" "skew (ps)" endpoints "same leaf" "other leaf" \
    "other kinds" "path cells" "fanin cells" "path cells/end" "worst slack"]
puts $title
puts [string repeat - [string length $title]]
foreach bin $bins {
    set group [select $rows bin $bin]
    set same  [llength [select $group relation "same leaf"]]
    set other [llength [select $group relation "other leaf"]]
    if {![llength $group]} {
        puts [format "%-10s %9d %9d %10d %11d %10d %11d %14s %11s" $bin 0 0 0 0 0 0 - -]
        continue
    }
    lassign [group_stats $group] count path_count fanin_count skews slacks
    set per_end [expr {[tcl::mathop::+ {*}[lmap row $group { dict get $row path }]] / double($count)}]
    puts [format "%-10s %9d %9d %10d %11d %10d %11d %14.2f %11.1f" $bin $count $same $other \
        [expr {$count - $same - $other}] $path_count $fanin_count $per_end [tcl::mathfunc::min {*}$slacks]]
}
puts ""

# Hold cells of each endpoint
foreach {key label} {path "on the worst hold path" cone "in the fanin"} {
    set counts {}
    foreach row $rows {
        set count [dict get $row $key]
        dict incr counts [expr {$count >= 4 ? "4 or more" : $count}]
    }
    puts "endpoints by hold cells $label: [join [lmap count {0 1 2 3 {4 or more}} {
        format "%s: %d" $count [expr {[dict exists $counts $count] ? [dict get $counts $count] : 0}] }] {, }]"
}
puts ""

# Leaf pairs, ranked by hold cells on the worst paths
set pairs {}
foreach row $rows { dict lappend pairs [list [dict get $row launch_leaf] [dict get $row capture_leaf]] $row }
set ranked {}
dict for {pair group} $pairs {
    lassign [group_stats $group] count path_count fanin_count skews slacks
    lappend ranked [list $pair $count $path_count $fanin_count [range_text $skews] [tcl::mathfunc::min {*}$slacks]]
}
set ranked [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]]]
puts "[llength $ranked] leaf pairs, the $pair_count with the most hold cells on worst paths:"
set title [format "%-34s %-34s %9s %10s %11s %16s %11s" "launch leaf" "capture leaf" endpoints "path cells" \
    "fanin cells" "skew range" "worst slack"]
puts $title
puts [string repeat - [string length $title]]
foreach entry [lrange $ranked 0 [expr {$pair_count - 1}]] {
    lassign $entry pair count path_count fanin_count skews slack
    puts [format "%-34s %-34s %9d %10d %11d %16s %11.1f" {*}$pair $count $path_count $fanin_count $skews $slack]
}
puts ""
puts "hold leaves: [llength $rows] endpoints in $table_file"
