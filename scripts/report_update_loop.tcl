# ============================================================================
# report_update_loop.tcl
# Update-loop paths of every bank at one corner
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# REPORT_CORNER is ss (setup, the default) or ff (hold), one corner a
# session. DESIGN_DB names the database, the final one by default, and
# DESIGN_SPEF its parasitics. Without a SPEF, wires are estimated from the
# placement.
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "ss"}]
if {$corner ni {ss ff}} { error "REPORT_CORNER must be ss or ff, not $corner" }
set side  [dict get {ss max ff min} $corner]
set check [dict get {ss setup ff hold} $corner]
set design_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]

set libs $slow_libs
if {$corner eq "ff"} { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
foreach lib $libs { read_liberty $lib }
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
set loop_stems {c_word b_from_c b_from_d b_from_ram}

proc bus_of {name} {
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\$.*$} $name {} name
    return $name
}

proc short {name} {
    regsub {^g_bank\[[^]]*\]\.u_bank\.} $name {} name
    return $name
}

# dict lappend takes a single key, so two-level lists are kept with this.
proc add_to {table_name key bus item} {
    upvar 1 $table_name table
    set items [expr {[dict exists $table $key $bus] ? [dict get $table $key $bus] : {}}]
    dict set table $key $bus [lappend items $item]
}

set endpoints {}
set loop_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_bank\[(\d+)\]\.u_bank\.(\w+)} $name -> bank stem]} continue
    if {$stem ni $loop_stems || [$inst findITerm D] eq "NULL"} continue
    set cell [get_cells [$inst getName]]
    add_to endpoints $bank [bus_of $name] [get_pins [$inst getName]/D]
    dict set loop_registers "cells [get_full_name $cell]" 1
    foreach pin [get_pins -of_objects $cell] {
        dict set loop_registers "pins [get_full_name $pin]" 1
    }
}

set failures {}
if {![dict size $endpoints]} {
    lappend failures "no update-loop registers ([join $loop_stems {, }]) found in any bank"
}

set loop_objects [dict merge [dict create "clocks clk" 1] $loop_registers]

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

# ----------------------------------------------------------------------------
# Worst path of each pair
# ----------------------------------------------------------------------------
# The start points of each loop register bus are all those in its fan-in,
# grouped by bus, wherever they lie. A pair without a timed path fails,
# because an exception or a broken arc has taken it out.
puts "update loop at [string toupper $corner], $check"
puts ""
puts [format "%-5s %-20s %-34s %10s  %s" bank register "from" "slack ps" "worst path"]
set pairs 0
set worst_pair ""
dict for {bank targets} $endpoints {
    dict for {target pins} $targets {
        set sources {}
        foreach start [get_fanin -to $pins -startpoints_only -flat] {
            set name [get_full_name $start]
            dict lappend sources [bus_of [regsub {/[^/]+$} $name {}]] $start
            dict set loop_objects "pins $name" 1
            if {![get_property $start is_port]} {
                dict set loop_objects "cells [get_full_name [get_property $start instance]]" 1
            }
        }
        foreach source [lsort [dict keys $sources]] {
            set paths [find_timing_paths -from [dict get $sources $source] -to $pins \
                           -path_delay $side -group_path_count 1]
            incr pairs
            if {![llength $paths]} {
                puts [format "%-5s %-20s %-34s %10s" $bank [short $target] [short $source] none]
                lappend failures "bank $bank: no timed path from [short $source] into [short $target]"
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            note_path $path
            if {$worst_pair eq "" || $slack < $worst_pair} { set worst_pair $slack }
            puts [format "%-5s %-20s %-34s %10.1f  %s -> %s" $bank [short $target] [short $source] $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            if {$slack < 0} {
                lappend failures [format "bank %s: %s from %s misses %s by %.1f ps" \
                    $bank [short $target] [short $source] $check [expr {-$slack}]]
            }
        }
    }
}
puts [format "%d source and register pairs in %d banks, worst %s ps" $pairs [dict size $endpoints] \
    [expr {$worst_pair eq "" ? "none" : [format %.1f $worst_pair]}]]

# ----------------------------------------------------------------------------
# Enumerated paths
# ----------------------------------------------------------------------------
# Up to path_limit paths that differ in their pins are taken into each loop
# register input, and every one is counted and its slack checked.
set path_limit 50

puts ""
puts [format "%-5s %-20s %9s %9s %10s %9s" bank register endpoints paths "worst ps" negative]
set total 0
set total_negative 0
dict for {bank targets} $endpoints {
    dict for {target pins} $targets {
        set paths [find_timing_paths -to $pins -path_delay $side -unique_paths_to_endpoint \
                       -endpoint_path_count $path_limit -group_path_count [expr {$path_limit * [llength $pins]}]]
        set worst ""
        set negative 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { incr negative }
            note_path $path
        }
        incr total [llength $paths]
        incr total_negative $negative
        puts [format "%-5s %-20s %9d %9d %10s %9d" $bank [short $target] [llength $pins] [llength $paths] \
            [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $negative]
        if {![llength $paths]} {
            lappend failures "bank $bank: no path enumerated into [short $target]"
        } elseif {$negative} {
            lappend failures "bank $bank: $negative of [llength $paths] paths into [short $target] miss $check"
        }
    }
}
puts "$total paths enumerated into the loop registers, at most $path_limit an input, $total_negative negative"

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# The constraints as read are written out with every object named, and
# each exception is replayed in a separate interpreter. One that names a
# loop register on any side, or a loop object on each of its sides (from,
# through, to), covers loop paths.
set written $build_dir/reports/update_loop_constraints_$corner.sdc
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

proc touches {objects table} {
    foreach object $objects {
        if {[dict exists $table "[lindex $object 0] [lindex $object 1]"]} { return 1 }
    }
    return 0
}

set covering 0
foreach exception $exceptions {
    lassign $exception command arguments
    if {$command eq "set_disable_timing"} {
        set covers [touches [objects_in $arguments] $loop_objects]
    } else {
        set sides {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            if {[regexp {^-(rise_|fall_)?(from|through|to)$} [lindex $arguments $index]]} {
                lappend sides [objects_in [lindex $arguments [incr index]]]
            }
        }
        set covers [expr {[llength $sides] > 0}]
        foreach side_objects $sides {
            if {![touches $side_objects $loop_objects]} { set covers 0 }
        }
        foreach side_objects $sides {
            if {[touches $side_objects $loop_registers]} { set covers 1 }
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
puts "PASS: every update-loop path meets $check at [string toupper $corner], and no exception covers one"
