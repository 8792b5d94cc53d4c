# ============================================================================
# report_clock_trees.tcl
# Clock tree skew, insertion and balance at SS or FF
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set tree_gap_limit 40.0

# DESIGN_DB names the database, the final one by default, and DESIGN_SPEF
# its parasitics. Without a SPEF, wires are estimated from the placement.
set design_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]

# CLOCK_CORNER picks the cell corner, ss by default. The register file has
# a typical view only, which serves both.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
if {$corner ni {ss ff}} { error "CLOCK_CORNER must be ss or ff, not $corner" }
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
# Measures
# ----------------------------------------------------------------------------
# Arrival is the mean of early and late at the register's clock pin, with
# derates, as signoff takes it for the port budgets.
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        error "no rising $clock edge at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set failures {}
set means {}

puts "corner: $corner"
puts [format "%-8s %9s %11s %11s %11s %11s" clock registers "min ps" "mean ps" "max ps" "skew ps"]
foreach clock {clk ctl_clk} {
    set latencies [lmap pin [register_clock_pins $clock] { clock_arrival $pin $clock }]
    if {![llength $latencies]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    dict set means $clock [mean $latencies]
    puts [format "%-8s %9d %11.1f %11.1f %11.1f %11.1f" $clock [llength $latencies] \
        $low [dict get $means $clock] $high [expr {$high - $low}]]
}

if {[dict size $means] == 2} {
    set gap [expr {[dict get $means clk] - [dict get $means ctl_clk]}]
    puts [format "tree gap: clk mean later than ctl_clk mean by %.1f ps, limit %.0f ps" $gap $tree_gap_limit]
    if {abs($gap) > $tree_gap_limit} {
        lappend failures [format "the trees' mean insertion differs by %.1f ps, over %.0f ps" $gap $tree_gap_limit]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
set bank_means {}
foreach pin [register_clock_pins clk] {
    if {[regexp {^(.*u_bank)\.} [get_full_name $pin] -> bank]} {
        dict lappend bank_means $bank [clock_arrival $pin clk]
    }
}

puts ""
puts [format "%-48s %11s %11s %11s" macro "bank ps" "pins ps" "lead ps"]
foreach cell [get_cells -filter "is_memory"] {
    set name [get_full_name $cell]
    if {![regexp {^(.*u_bank)\.} $name -> bank] || ![dict exists $bank_means $bank]} continue
    set registers [mean [dict get $bank_means $bank]]
    set tapped [mean [lmap pin {rclk wclk} { clock_arrival [get_pins $name/$pin] clk }]]
    puts [format "%-48s %11.1f %11.1f %11.1f" $name $registers $tapped [expr {$registers - $tapped}]]
}

puts ""
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS: both trees built, and within $tree_gap_limit ps of each other"
