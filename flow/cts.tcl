# ============================================================================
# cts.tcl
# Clock trees, SRAM clock taps, post-tree repair
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Corners and design
# ----------------------------------------------------------------------------
# The register file has a typical view only, which serves both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_db $build_dir/3_place.odb

read_flow_constraints
source $rc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Clock measures
# ----------------------------------------------------------------------------
# Mean of early and late arrival of the rising edge, as signoff takes it.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        error "no rising $clock edge at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Clock pins of the tree's own sinks: registers and latches, not macros or
# clock gates.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_latency {pins clock scene} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_arrival $pin $clock $scene]}] }
    expr {$total / [llength $pins]}
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# Built with the registers, the tree puts the macros on a branch of their
# own and clocks them well before the flops. They are taken off now and
# hung on the register tree afterwards.
set macros [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]]

foreach inst $macros {
    foreach pin {rclk wclk} { [$inst findITerm $pin] disconnect }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The platform estimates clock wire at 51 ohm/um. The tree is routed on M4
# to M6, so its wire is estimated as M5 (19 ohm/um).
set clock_skew 30

set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_tree_buffer -buf_list $clock_tree_buffer -max_skew $clock_skew
report_cts -out_file $build_dir/reports/cts_trees.rpt

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# A leaf buffer drives one group of registers over a short span, so a
# smaller cell than the tree's own serves it within the clock slew limit.
# Each leaf changes alike, and the SRAM taps and the balance of the two
# trees below are measured after it.
if {$clock_leaf_buffer ne ""} {
    set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
    if {$clock_leaf_large_buffer ne ""} { set large_master [[ord::get_db] findMaster $clock_leaf_large_buffer] }
    set leaves 0
    set large_leaves 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_tree_buffer} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {!$registers} continue
        if {$clock_leaf_large_buffer ne "" && $registers > $clock_leaf_large_sinks} {
            $inst swapMaster $large_master
            incr large_leaves
            continue
        }
        $inst swapMaster $leaf_master
        incr leaves
    }
    puts "clock leaves: $leaves leaf buffers are $clock_leaf_buffer"
    if {$clock_leaf_large_buffer ne ""} {
        puts "clock leaves: $large_leaves leaf buffers of more than $clock_leaf_large_sinks registers are $clock_leaf_large_buffer"
    }
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# The macros' clock pins weigh 25 fF each, so every macro gets a buffer
# beside them, and the eight buffers hang on one branch that leaves the clk
# tree at a single net. Taps spread over the tree would load its upper
# levels with long wires and make every register later. The branch net is
# chosen so that the pins see the clock about 60 ps before the banks'
# registers, which helps the read path and the macros' 50 ps input hold.
# The branch delay is measured and the choice made again until it lands
# within 8 ps.
set tap_lead       60.0
set tap_buffer     BUFx16f_ASAP7_75t_L
set tap_delay      80.0
set tap_distance   0.2
set tap_tolerance  8.0

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the tree that carry the clock upright, with arrival and place of
# their drivers. Clock gates end the search, and so does the branch.
proc tree_nets {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set queue [list [list [$bterm getNet] 0 [get_ports $port] [box_center [$bterm getBBox]]]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions driver location
        if {$inversions % 2 == 0} {
            lappend found [list $net [clock_arrival $driver $port ss] $location]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV)} $master] || [string match sram_clock* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lappend queue [list [$output getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}] \
                [get_pins [$inst getName]/Y] [box_center [$inst getBBox]]]
        }
    }
    return $found
}

proc tap_choice {candidates spot delay target tried} {
    set best {}
    foreach candidate $candidates {
        lassign $candidate net arrival location
        if {$net in $tried} continue
        set distance [expr {(abs([lindex $location 0] - [lindex $spot 0]) \
                           + abs([lindex $location 1] - [lindex $spot 1])) / double($::dbu)}]
        set score [expr {abs($arrival + $delay - $target) + $::tap_distance * $distance}]
        if {![llength $best] || $score < [lindex $best 0]} { set best [list $score $net $arrival] }
    }
    lrange $best 1 2
}

proc move_input {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
}

# Mean latency of each bank's registers
set bank_latency {}
foreach inst $macros {
    if {![regexp {^(.*u_bank)\.} [$inst getName] -> bank]} {
        error "macro [$inst getName] belongs to no bank"
    }
    set bank [string map {\\ {}} $bank]
    if {[dict exists $bank_latency $bank]} continue
    set registers {}
    foreach pin [register_clock_pins clk] {
        if {[string first "$bank." [get_full_name $pin]] == 0} { lappend registers $pin }
    }
    if {![llength $registers]} { error "no registers found for $bank" }
    dict set bank_latency $bank [mean_latency $registers clk ss]
}
set target [expr {[tcl::mathop::+ {*}[dict values $bank_latency]] / [dict size $bank_latency] - $tap_lead}]

# Branch root in the middle of the macros, one tap beside each
set pins  {}
set spots {}
foreach inst $macros {
    foreach pin {rclk wclk} { lappend pins [get_pins [$inst getName]/$pin] }
    lappend spots [box_center [[$inst findITerm rclk] getBBox]]
}
set spot [list [expr {[tcl::mathop::+ {*}[lmap xy $spots { lindex $xy 0 }]] / [llength $spots]}] \
               [expr {[tcl::mathop::+ {*}[lmap xy $spots { lindex $xy 1 }]] / [llength $spots]}]]

set candidates [tree_nets clk]
lassign [tap_choice $candidates $spot $tap_delay $target {}] net arrival
foreach inst $macros {
    foreach pin {rclk wclk} { [$inst findITerm $pin] connect $net }
}
set added [insert_buffer -buffer_cell $tap_buffer -load_pins $pins \
    -buffer_name sram_clock_root -net_name sram_clock_branch \
    -location [lmap value $spot { expr {$value / double($dbu)} }]]
set root [$block findInst [get_name $added]]

foreach inst $macros location $spots {
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    set added [insert_buffer -buffer_cell $tap_buffer \
        -load_pins [lmap pin {rclk wclk} { get_pins [$inst getName]/$pin }] \
        -buffer_name sram_clock_tap_$name -net_name sram_clock_$name \
        -location [lmap value $location { expr {$value / double($dbu)} }]]
    [$block findInst [get_name $added]] setDoNotTouch 1
}
estimate_parasitics -placement

set tried {}
set results {}
for {set round 0} {$round < 5} {incr round} {
    set tapped [mean_latency $pins clk ss]
    lappend tried $net
    lappend results [list [expr {abs($tapped - $target)}] $net]
    puts [format "sram clock: branch from %s, %.1f ps against %.1f" [$net getName] $tapped $target]
    if {abs($tapped - $target) < $tap_tolerance} break
    set delay [expr {$tapped - $arrival}]
    lassign [tap_choice [tree_nets clk] $spot $delay $target $tried] net arrival
    if {$net eq ""} break
    move_input $root $net
}
set net [lindex [lsort -real -index 0 $results] 0 1]
if {[[$root findITerm A] getNet] ne $net} { move_input $root $net }
$root setDoNotTouch 1

set tap_report [open $build_dir/reports/cts_sram_taps.rpt w]
puts $tap_report "branch from [$net getName]"
puts $tap_report [format "%-40s %10s %10s %10s" macro registers tap lead]
foreach inst $macros {
    regexp {^(.*u_bank)\.} [$inst getName] -> bank
    set registers [dict get $bank_latency [string map {\\ {}} $bank]]
    set tapped [mean_latency [lmap pin {rclk wclk} { get_pins [$inst getName]/$pin }] clk ss]
    puts $tap_report [format "%-40s %10.1f %10.1f %10.1f" [string map {\\ {}} [$inst getName]] \
        $registers $tapped [expr {$registers - $tapped}]]
}
close $tap_report

# ----------------------------------------------------------------------------
# ctl_clk against clk
# ----------------------------------------------------------------------------
# The chip delivers both clocks within 40 ps at the pins and the constraints
# spend that on the crossing paths, so the trees themselves must agree.
# Buffers go in at the root of the earlier tree while each brings the means
# closer, so the gap ends within half a buffer's delay.
set balance_buffer  BUFx4_ASAP7_75t_L
set balance_step    25.0

set core_pins    [register_clock_pins clk]
set control_pins [register_clock_pins ctl_clk]
set gap [expr {[mean_latency $core_pins clk ss] - [mean_latency $control_pins ctl_clk ss]}]
set first_gap $gap
for {set step 0} {$step < 12 && abs($gap) > $balance_step / 2} {incr step} {
    set port [expr {$gap > 0 ? "ctl_clk" : "clk"}]
    set added [insert_buffer -buffer_cell $balance_buffer -net [[$block findBTerm $port] getNet] \
        -buffer_name clock_balance_$port -net_name clock_balance_$port]
    [$block findInst [get_name $added]] setDoNotTouch 1
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_latency $core_pins clk ss] - [mean_latency $control_pins ctl_clk ss]}]
    set balance_step [expr {abs($before - $gap)}]
}
puts [format "tree balance: clk later than ctl_clk by %.1f ps, %.1f ps after %d buffers" $first_gap $gap $step]

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
if {$scan_reorder} { source [file dirname [info script]]/scan_reorder.tcl }

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

report_clock_skew       > $build_dir/reports/cts_skew_before_repair.rpt
report_clock_latency    > $build_dir/reports/cts_latency_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Both corners are loaded: setup binds at SS and hold at FF. The 10 ps hold
# margin stays in the block because flat timing at the chip reads hold
# inside a block a few ps worse than the block alone.
set hold_margin 10

repair_setup
repair_hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_timing_summary $build_dir/reports/cts_timing.rpt
report_clock_skew    > $build_dir/reports/cts_skew.rpt
report_clock_latency > $build_dir/reports/cts_latency.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 > $build_dir/reports/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $build_dir/reports/cts_hold_ff.rpt
report_design_area

save_stage 4_cts
write_def $build_dir/4_cts.def
