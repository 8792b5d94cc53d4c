# ============================================================================
# report_worst_paths.tcl
# Worst setup paths at SS, with the hold buffers and the SLVT cells on them
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# DESIGN_DB and DESIGN_SPEF name the layout and its parasitics, the final
# ones by default; SDC_FILE the functional constraints to read it with,
# which may be another grade's. PATH_COUNT paths are shown in full.
set design_db   [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]
set design_spef [expr {[info exists ::env(DESIGN_SPEF)] ? $::env(DESIGN_SPEF) : "$build_dir/6_final.spef"}]
set path_count  [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 3}]

foreach lib $slow_libs { read_liberty $lib }
read_db $design_db
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $rc_file
read_spef $design_spef

puts [format "worst_paths: %s read with %s" $design_db $::env(SDC_FILE)]
puts [format "worst_paths: clk period %.1f ps" [get_property [get_clocks clk] period]]

# ----------------------------------------------------------------------------
# Endpoints under 0 and under 20 ps, by register bus
# ----------------------------------------------------------------------------
proc bus_of {name} {
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\$.*$} $name {} name
    regsub {/[A-Z0-9]+$} $name {} name
    return $name
}

foreach limit {0 20} {
    set buses {}
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $limit] {
        incr count
        dict incr buses [bus_of [get_full_name [get_property $path endpoint]]]
    }
    puts [format "worst_paths: %d endpoints under %d ps" $count $limit]
    foreach {bus number} [lsort -stride 2 -index 1 -integer -decreasing $buses] {
        puts [format "worst_paths:   %5d %s" $number $bus]
    }
}

# ----------------------------------------------------------------------------
# Hold buffers and Vt on paths
# ----------------------------------------------------------------------------
# The repair names its hold buffers hold*. A cell's Vt is its library
# cell's suffix: _L for LVT, _SL for SLVT. Each list gives the cells whose
# outputs the path passes, hold buffers, SLVT cells and the hold buffers'
# delay.
proc path_cells {path} {
    set holds 0
    set hold_delay 0.0
    set cells 0
    set slvt 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} { set previous $point; continue }
        set cell [get_cells -of_objects $pin]
        incr cells
        if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
        if {[string match hold* [get_full_name $cell]] && $previous ne ""} {
            incr holds
            set hold_delay [expr {$hold_delay + [get_property $point arrival] - [get_property $previous arrival]}]
        }
        set previous $point
    }
    list $cells $holds $slvt $hold_delay
}

# Setup-critical paths: the worst path to each endpoint within CRITICAL_PS
# of failing, and how many of them pass a hold buffer.
set critical [expr {[info exists ::env(CRITICAL_PS)] ? $::env(CRITICAL_PS) : 50}]
set ends 0
set with_holds 0
set hold_total 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $critical] {
    incr ends
    lassign [path_cells $path] cells holds slvt hold_delay
    if {$holds} {
        incr with_holds
        set hold_total [expr {$hold_total + $hold_delay}]
        if {$with_holds <= 10} {
            puts [format "worst_paths:   slack %.1f ps to %s: %d hold buffers of %.1f ps" [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] $holds $hold_delay]
        }
    }
}
puts [format "worst_paths: %d endpoints within %d ps of setup, %d of their worst paths pass hold buffers, %.1f ps of them in all" \
    $ends $critical $with_holds $hold_total]

# ----------------------------------------------------------------------------
# The worst paths
# ----------------------------------------------------------------------------
set index 0
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                  -sort_by_slack] {
    incr index
    lassign [path_cells $path] cells holds slvt hold_delay
    puts [format "worst_paths: path %d slack %.1f ps from %s to %s: %d cells, %d SLVT, %d hold buffers of %.1f ps" \
        $index [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $cells $slvt $holds $hold_delay]
}
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -fields {cap slew fanout} -digits 1

# ----------------------------------------------------------------------------
# Named endpoints
# ----------------------------------------------------------------------------
# ENDPOINTS lists register names, as the paths print them without the pin,
# whose worst setup path is summed up as above, to follow one path from
# one layout to another.
if {[info exists ::env(ENDPOINTS)]} {
    foreach name $::env(ENDPOINTS) {
        set pins [get_pins -quiet "$name/D"]
        if {![llength $pins]} { puts "worst_paths: no register $name"; continue }
        set path [find_timing_paths -path_delay max -to $pins -group_path_count 1]
        lassign [path_cells $path] cells holds slvt hold_delay
        puts [format "worst_paths: endpoint %s slack %.1f ps from %s: %d cells, %d SLVT, %d hold buffers of %.1f ps" \
            $name [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            $cells $slvt $holds $hold_delay]
    }
}
