# ============================================================================
# bus_coupling_timing.tcl
# Setup and hold with the chip's M7 buses switching
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set report_file $build_dir/reports/bus_coupling.rpt
set modes       [list func $::env(SDC_FILE) \
                      shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/dvf_shift.sdc"}]]
set path_count  3

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Without BUS_CORNER the script runs itself once for each corner and mode
# and then gathers their reports. A corner's libraries must have a session
# of their own, and the timer stops with an internal error at a third
# scene, so each session times one mode with and without the buses.
if {![info exists ::env(BUS_CORNER)]} {
    set status 0
    set text {}
    foreach corner {ss ff} {
        foreach {mode sdc_file} $modes {
            set name ${corner}_$mode
            set log $build_dir/logs/bus_timing_$name.log
            set session_report $build_dir/reports/bus_coupling_$name.rpt
            file delete $session_report
            set ::env(BUS_CORNER) $corner
            set ::env(BUS_MODE) $mode
            if {[catch {exec [info nameofexecutable] -exit [info script] >& $log}]} { set status 1 }
            if {![file exists $session_report]} {
                puts "bus_timing: the $corner $mode session stopped early, see $log"
                set status 1
                continue
            }
            set channel [open $session_report]
            set session_text [read $channel]
            close $channel
            append text $session_text
            puts [string trimright [lindex [split $session_text \f] 0]]\n
        }
    }
    set channel [open $report_file w]
    puts -nonewline $channel [string map [list \f ""] $text]
    close $channel
    puts "bus_timing: paths in $report_file"
    exit $status
}

set corner $::env(BUS_CORNER)
set mode   $::env(BUS_MODE)
set name   ${corner}_$mode

# ----------------------------------------------------------------------------
# Design, mode and parasitics
# ----------------------------------------------------------------------------
set libs $slow_libs
if {$corner eq "ff"} { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
foreach lib $libs { read_liberty $lib }
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_constraints [dict get $modes $mode]

read_spef -name plain   $build_dir/6_final.spef
read_spef -name bus_max $build_dir/6_final_bus_max.spef
read_spef -name bus_min $build_dir/6_final_bus_min.spef

# Late paths take the max copy and early paths the min copy, so that a
# hold check also sees its capture clock slowed by the buses. Setup is
# signed off at SS only and is not reported at FF.
define_scene plain -liberty $libs -spef plain
define_scene bus   -liberty $libs -spef_max bus_max -spef_min bus_min
set sides [expr {$corner eq "ss" ? {max min} : {min}}]

# ----------------------------------------------------------------------------
# Coupled nets
# ----------------------------------------------------------------------------
set nets_file $build_dir/6_final_bus_nets.txt
set coupled {}
set missing 0
set channel [open $nets_file]
foreach line [split [read $channel] \n] {
    if {![regexp {^\S+\s+(\S+)$} $line -> net_name]} continue
    set net [get_nets -quiet $net_name]
    if {[llength $net]} { lappend coupled $net } else { incr missing }
}
close $channel
if {![llength $coupled]} { error "bus_timing: no net of $nets_file is in the design" }

# ----------------------------------------------------------------------------
# Slack with and without the buses
# ----------------------------------------------------------------------------
proc worst {scene side args} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc endpoint {name} {
    concat [get_pins -quiet $name] [get_ports -quiet $name]
}

proc slack_text {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

set summary [list [format "%s mode at %s, %d nets coupled to the buses%s, slack in ps" \
    $mode [string toupper $corner] [llength $coupled] [expr {$missing ? ", $missing not found" : ""}]]]
lappend summary [format "  %-5s %10s %10s %8s   %10s %10s %8s" \
    check plain bus change "plain cpl" "bus cpl" change]

set negative 0
foreach side $sides {
    set check     [expr {$side eq "max" ? "setup" : "hold"}]
    set plain     [worst plain $side]
    set bus       [worst bus   $side]
    set plain_cpl [worst plain $side -through $coupled]
    set bus_cpl   [worst bus   $side -through $coupled]
    set change     [expr {$plain ne "" && $bus ne "" ? [format %+.1f [expr {$bus - $plain}]] : "-"}]
    set change_cpl [expr {$plain_cpl ne "" && $bus_cpl ne "" ? [format %+.1f [expr {$bus_cpl - $plain_cpl}]] : "-"}]
    lappend summary [format "  %-5s %10s %10s %8s   %10s %10s %8s" $check [slack_text $plain] \
        [slack_text $bus] $change [slack_text $plain_cpl] [slack_text $bus_cpl] $change_cpl]
    if {$bus ne "" && $bus < 0} { incr negative }
}

# ----------------------------------------------------------------------------
# Worst coupled paths
# ----------------------------------------------------------------------------
# Each path is timed again without the buses, from the same start to the
# same end, so that the change is the buses' alone.
lappend summary [format "  %-5s %9s %9s %8s  %s" check bus plain change "start -> end"]
set details {}
foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side -scenes bus -through $coupled \
                   -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set plain [worst plain $side -from [endpoint $start] -to [endpoint $end]]
        set change [expr {$plain ne "" ? [format %+.1f [expr {$slack - $plain}]] : "-"}]
        lappend summary [format "  %-5s %9.1f %9s %8s  %s -> %s" $check $slack [slack_text $plain] $change $start $end]
    }
    with_output_to_variable text {
        report_checks -path_delay $side -scenes bus -through $coupled \
            -group_path_count 1 -fields {capacitance slew} -digits 1
    }
    lappend details "== $mode $check at [string toupper $corner] with bus coupling" $text
}
lappend summary [format "bus_timing: %s, %s at %s" \
    [expr {$negative ? "NEGATIVE slack with bus coupling in $negative of [llength $sides] checks" : "no negative slack with bus coupling"}] \
    $mode [string toupper $corner]]

set channel [open $build_dir/reports/bus_coupling_$name.rpt w]
puts $channel [join $summary \n]
puts $channel \f[join $details \n]
close $channel
puts [join $summary \n]
exit [expr {$negative ? 1 : 0}]
