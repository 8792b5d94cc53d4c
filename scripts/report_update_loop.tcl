# ============================================================================
# report_update_loop.tcl
# Update-loop paths of every bank at SS
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# DESIGN_DB names the database, the final one by default, and DESIGN_SPEF
# its parasitics. Without a SPEF, wires are estimated from the placement.
set design_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]

foreach lib $slow_libs { read_liberty $lib }
read_db $design_db
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $rc_file
if {[info exists ::env(DESIGN_SPEF)] && [file exists $::env(DESIGN_SPEF)]} {
    read_spef $::env(DESIGN_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Loop registers
# ----------------------------------------------------------------------------
# The loop closes in stage B: the word select, byte select, increment and
# merge into c_word, and the address compares into the word-source flags.
# Every register and macro of the bank is a possible start, grouped by bus.
set loop_stems {c_word b_from_c b_from_d b_from_ram}

proc bus_of {name} {
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\$.*$} $name {} name
    return $name
}

set endpoints {}
set starts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_bank\[(\d+)\]\.u_bank\.(\w+)} $name -> bank stem]} continue
    set cell [get_cells [$inst getName]]
    if {![get_property $cell is_sequential] && ![get_property $cell is_memory]} continue
    dict lappend starts $bank [bus_of $name] $cell
    if {$stem in $loop_stems && [$inst findITerm D] ne "NULL"} {
        dict lappend endpoints $bank [bus_of $name] [get_pins [$inst getName]/D]
    }
}

set failures {}
if {![dict size $endpoints]} {
    lappend failures "no update-loop registers ([join $loop_stems {, }]) found in any bank"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The worst path from each bus of the bank into each loop register bus,
# and the worst from anywhere, so that every way round the loop shows once
# and sources outside the bank are not missed.
set loop_objects [dict create "clocks clk" 1]

proc note_path {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        dict set ::loop_objects "pins [get_full_name $pin]" 1
        if {![get_property $pin is_port]} {
            dict set ::loop_objects "cells [get_full_name [get_property $pin instance]]" 1
        }
        set net [get_property $pin net]
        if {$net ne ""} { dict set ::loop_objects "nets [get_full_name $net]" 1 }
    }
}

puts [format "%-5s %-20s %-34s %10s  %s" bank register "from" "slack ps" "worst path"]
set pairs 0
dict for {bank targets} $endpoints {
    dict for {target pins} $targets {
        foreach pin $pins {
            dict set loop_objects "pins [get_full_name $pin]" 1
            dict set loop_objects "cells [get_full_name [get_property $pin instance]]" 1
        }
        set found {}
        dict for {source cells} [dict get $starts $bank] {
            set paths [find_timing_paths -from $cells -to $pins -path_delay max -group_path_count 1]
            if {[llength $paths]} { dict set found $source [lindex $paths 0] }
        }
        foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 50 -endpoint_path_count 5] {
            set source [bus_of [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}]]
            if {![dict exists $found $source] || [get_property $path slack] < [get_property [dict get $found $source] slack]} {
                dict set found $source $path
            }
        }
        if {![dict size $found]} {
            lappend failures "bank $bank: no constrained path ends at $target"
            continue
        }
        foreach source [lsort [dict keys $found]] {
            set path [dict get $found $source]
            set slack [get_property $path slack]
            note_path $path
            incr pairs
            regsub {^g_bank\[[^]]*\]\.u_bank\.} $target {} register
            regsub {^g_bank\[[^]]*\]\.u_bank\.} $source {} from
            puts [format "%-5s %-20s %-34s %10.1f  %s -> %s" $bank $register $from $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            if {$slack < 0} {
                lappend failures [format "bank %s: %s from %s misses by %.1f ps" $bank $register $from [expr {-$slack}]]
            }
        }
    }
}
puts "$pairs source and register pairs in [dict size $endpoints] banks"

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# The constraints as read are written out with every object named, and
# each exception is replayed in a separate interpreter. One that names a
# loop object on each of its sides (from, through, to) covers loop paths.
set written $build_dir/reports/update_loop_constraints.sdc
file mkdir [file dirname $written]
write_sdc $written

set replay [interp create]
$replay eval {
    set exceptions {}
    proc unknown {args} {}
    proc named {kind names} { lmap name $names { list $kind $name } }
    proc get_pins   {args} { named pins   [lindex $args end] }
    proc get_cells  {args} { named cells  [lindex $args end] }
    proc get_nets   {args} { named nets   [lindex $args end] }
    proc get_ports  {args} { named ports  [lindex $args end] }
    proc get_clocks {args} { named clocks [lindex $args end] }
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
        proc $command {args} "lappend ::exceptions \[list $command \$args\]"
    }
}
set channel [open $written]
$replay eval [read $channel]
close $channel
set exceptions [$replay eval {set exceptions}]
interp delete $replay

proc objects_in {value} {
    if {[llength $value] == 2 && [lindex $value 0] in {pins cells nets ports clocks} && [llength [lindex $value 1]] == 1} {
        return [list $value]
    }
    if {[llength $value] < 2 && $value eq [lindex $value 0]} { return {} }
    set found {}
    foreach item $value { lappend found {*}[objects_in $item] }
    return $found
}

proc touches_loop {objects} {
    foreach object $objects {
        if {[dict exists $::loop_objects "[lindex $object 0] [lindex $object 1]"]} { return 1 }
    }
    return 0
}

set covering 0
foreach exception $exceptions {
    lassign $exception command arguments
    if {$command eq "set_disable_timing"} {
        set covers [touches_loop [objects_in $arguments]]
    } else {
        set sides {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            if {[regexp {^-(rise_|fall_)?(from|through|to)$} [lindex $arguments $index]]} {
                lappend sides [objects_in [lindex $arguments [incr index]]]
            }
        }
        set covers [expr {[llength $sides] > 0}]
        foreach side $sides {
            if {![touches_loop $side]} { set covers 0 }
        }
    }
    if {$covers} {
        incr covering
        lappend failures "$command covers update-loop paths: [string range $arguments 0 120]"
    }
}
puts "[llength $exceptions] exceptions in the constraints, $covering of them on the loop"

puts ""
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS: every update-loop path meets setup at SS, and no exception covers one"
