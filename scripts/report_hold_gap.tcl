# ============================================================================
# report_hold_gap.tcl
# Flow hold slack at sign-off's worst FF endpoints
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# HOLD_REPORT is sign-off's FF hold report of the same layout, and
# SIGNOFF_SPEF sign-off's FF extraction. Sign-off's worst endpoints and
# every endpoint under 20 ps on the flow's extraction are timed here at FF
# on the flow's own extraction, plain (DESIGN_SPEF) and as the repair
# rounds see it (BUS_MIN_SPEF), and on sign-off's. The differences are
# listed by whether a hold cell drives the endpoint.
set report_file $::env(HOLD_REPORT)
set design_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]
foreach file [list $report_file $design_db $::env(DESIGN_SPEF) $::env(BUS_MIN_SPEF) $::env(SIGNOFF_SPEF)] {
    if {![file exists $file]} { error "hold gap: missing $file" }
}

# ----------------------------------------------------------------------------
# Sign-off's endpoints
# ----------------------------------------------------------------------------
set channel [open $report_file]
set signoff {}
set endpoint ""
foreach line [split [read $channel] \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} continue
    if {[regexp {\s[v^] (\S+) \(\S+\)$} $line -> pin] && $endpoint ne "" && ![info exists end_pin] && [string first $endpoint/ $pin] == 0} {
        set end_pin $pin
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack] && $endpoint ne ""} {
        if {![info exists end_pin]} { error "hold gap: no pin found for $endpoint" }
        if {![dict exists $signoff $end_pin]} { dict set signoff $end_pin [expr {$slack * 1000.0}] }
        set endpoint ""
        unset end_pin
    }
}
close $channel
if {![dict size $signoff]} { error "hold gap: no paths read from $report_file" }

# ----------------------------------------------------------------------------
# Flow timing at FF
# ----------------------------------------------------------------------------
foreach lib [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] { read_liberty $lib }
read_db $design_db
set ::clock_tree_built 1
read_flow_constraints
source $rc_file

proc end_object {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports $name] }
    return $object
}

proc end_slack {pin} {
    set paths [find_timing_paths -path_delay min -to [end_object $pin] -group_path_count 1]
    if {![llength $paths]} { error "hold gap: no path to $pin" }
    get_property [lindex $paths 0] slack
}

proc hold_cell_driven {pin} {
    set net [get_nets -of_objects [end_object $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match hold* [get_name [get_cells -of_objects $driver]]] || [string match HB* $cell]} { return 1 }
    }
    return 0
}

read_spef $::env(DESIGN_SPEF)
set endpoints [dict keys $signoff]
foreach path [find_timing_paths -path_delay min -slack_max 20 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $endpoints} { lappend endpoints $pin }
}

set results {}
foreach {spef key} [list $::env(DESIGN_SPEF) plain $::env(BUS_MIN_SPEF) bus $::env(SIGNOFF_SPEF) signoff] {
    read_spef $spef
    foreach pin $endpoints {
        dict set results $pin $key [end_slack $pin]
    }
}

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------
# Sign-off's own slack is shown where its report has the endpoint.
puts [format "%-64s %8s %8s %8s %8s %6s" endpoint report signoff plain bus "hold cell"]
set groups {}
foreach pin $endpoints {
    set reported [expr {[dict exists $signoff $pin] ? [format %.1f [dict get $signoff $pin]] : "-"}]
    lassign [lmap key {signoff plain bus} { dict get $results $pin $key }] extracted plain bus
    set cell [hold_cell_driven $pin]
    puts [format "%-64s %8s %8.1f %8.1f %8.1f %6s" $pin $reported $extracted $plain $bus [expr {$cell ? "yes" : "no"}]]
    dict lappend groups $cell [list [expr {$plain - $extracted}] [expr {$bus - $extracted}]]
}
foreach cell {1 0} {
    if {![dict exists $groups $cell]} continue
    set plain [lsort -real [lmap pair [dict get $groups $cell] { lindex $pair 0 }]]
    set bus   [lsort -real [lmap pair [dict get $groups $cell] { lindex $pair 1 }]]
    set count [llength $plain]
    set high  [expr {int(0.95 * ($count - 1))}]
    puts [format "hold gap, %-18s %5d endpoints, flow minus sign-off's extraction: plain %+.1f to %+.1f ps (95%% under %+.1f), bus copy %+.1f to %+.1f ps (95%% under %+.1f)" \
        [expr {$cell ? "behind a hold cell" : "other"}] $count \
        [lindex $plain 0] [lindex $plain end] [lindex $plain $high] [lindex $bus 0] [lindex $bus end] [lindex $bus $high]]
}
