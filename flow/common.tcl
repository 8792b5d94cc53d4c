# ============================================================================
# common.tcl
# Procedures shared by the flow stages
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

proc load_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A query in the SDC that finds nothing stops the flow, not only warns,
# unless it was written with -quiet.
proc read_constraints {sdc_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc_file} message options]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { return -options $options $message }
}

# A timing view reads a copy of a mode's SDC without set_driving_cell,
# since write_timing_model counts the clock port's driving cell into every
# arc. A file that the SDC reads from its own folder is copied in its place.
proc copy_sdc_without_driving_cell {sdc_file copy_file} {
    set copy [open $copy_file w]
    copy_sdc_lines $sdc_file $copy
    close $copy
}

proc copy_sdc_lines {sdc_file copy} {
    set source [open $sdc_file]
    set lines [split [read $source] \n]
    close $source
    foreach line $lines {
        if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            copy_sdc_lines [file join [file dirname $sdc_file] $name] $copy
        } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $copy $line
        }
    }
}

# The asynchronous resets and the synchronizer inputs that they feed are
# bounded by set_max_delay alone, and are the only endpoints allowed
# without a port delay.
proc bounded {name} {
    foreach pattern $::bounded_ports {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    check_setup -verbose -no_input_delay -no_output_delay > $report.ports
    set faults {}
    foreach file [list $report $report.ports] {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            set line [string trim $line]
            if {$line eq "" || [bounded $line]} continue
            if {[string match "Warning: There are*" $line]} continue
            lappend faults $line
        }
        close $channel
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "constraint check failed, see $report"
    }
}

# Hold on the scan paths is repaired in the functional mode: scan_en is
# left free, so the SI pins are timed at the functional clocks.
proc read_flow_constraints {} {
    read_constraints $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
}

# Every M7 track of the block lies beside a reserved one, on which the chip
# runs a bus that can switch against the block's wire. Extraction gives
# about 0.14 fF/um of coupling to that neighbour, so the SS estimate charges
# M7 twice that on top of its own capacitance, and setup repair sees the
# worst case. FF keeps the plain value, since a quiet bus is the hold case
# and the extra load there would hide hold misses on long nets.
proc charge_bus_coupling {} {
    set channel [open $::rc_file]
    regexp {set_layer_rc -layer M7 -resistance (\S+) -capacitance (\S+)} [read $channel] -> resistance capacitance
    close $channel
    set_layer_rc -layer M7 -resistance $resistance -capacitance [expr {$capacitance + 2 * 0.14}] -corner ss
}

# ----------------------------------------------------------------------------
# Timing summaries
# ----------------------------------------------------------------------------
# Worst and total slack at each corner
proc corner_summary {scene} {
    set lines {}
    foreach side {max min} {
        set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
        set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set total 0.0
        foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
        set wns [expr {[llength $worst] ? [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]] : 0.0}]
        lappend lines [format "%-3s %-5s worst %9.1f ps  total %11.1f ps  failing %6d" \
            $scene [expr {$side eq "max" ? "setup" : "hold"}] $wns $total [llength $failing]]
    }
    return [join $lines \n]
}

proc write_timing_summary {file} {
    set text [join [lmap scene {ss ff} { corner_summary $scene }] \n]
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts $text
}

# Hold endpoints at one corner by class, with their worst slack and the
# count under the margin. Register-file inputs and the paths between clk
# and ctl_clk carry 50 ps of hold in the constraints.
proc hold_classes {scene margin} {
    set worst {}
    set under {}
    set paths [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$margin + 20}] \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set pin   [get_property $path endpoint]
        set slack [get_property $path slack]
        set start [get_property $path startpoint_clock]
        set end   [get_property $path endpoint_clock]
        if {[get_property $pin is_port]} {
            set class "output port"
        } elseif {[get_property [get_cells -of_objects $pin] is_memory]} {
            set class "register file"
        } elseif {$start ne "" && $end ne "" && [get_name $start] ne [get_name $end]} {
            set class "clk and ctl_clk"
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
            set class "scan input"
        } else {
            set class "register"
        }
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
        if {$slack < $margin} { dict incr under $class }
    }
    set lines [list [format "%-3s %-16s %10s %14s" $scene class "worst (ps)" "under $margin ps"]]
    foreach class {"register file" "clk and ctl_clk" "scan input" "output port" "register"} {
        if {![dict exists $worst $class]} {
            lappend lines [format "%-3s %-16s %10s %14s" $scene $class "-" 0]
            continue
        }
        lappend lines [format "%-3s %-16s %10.1f %14d" $scene $class [dict get $worst $class] \
            [expr {[dict exists $under $class] ? [dict get $under $class] : 0}]]
    }
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The hold cells may serve hold repair alone, so they are freed for each
# call and barred again after it, while the barred cells stay out of it.
proc repair_hold {args} {
    if {![llength $::hold_barred_cells]} {
        if {[llength $::hold_cells]} { unset_dont_use $::hold_cells }
        repair_timing -hold {*}$args
        if {[llength $::hold_cells]} { set_dont_use $::hold_cells }
        return
    }
    set before [instance_names]
    if {[llength $::hold_cells]} { unset_dont_use $::hold_cells }
    set_dont_use $::hold_barred_cells
    repair_timing -hold {*}$args
    unset_dont_use $::hold_barred_cells
    if {[llength $::hold_cells]} { set_dont_use $::hold_cells }
    swap_barred_hold_buffers hold $before
}

# Setup repair mends the hold misses that its own changes cause, with
# buffers named as hold repair names its own, and it picks them without
# regard to the don't-use list.
proc repair_setup {args} {
    if {![llength $::hold_barred_cells]} {
        repair_timing -setup {*}$args
        return
    }
    set before [instance_names]
    repair_timing -setup {*}$args
    swap_barred_hold_buffers setup $before
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# A new hold buffer of a barred kind becomes the hold cell that the
# settings name in its place, which delays at least as much.
proc swap_barred_hold_buffers {repair before} {
    set swap_master [[ord::get_db] findMaster $::hold_swap_cell]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] || ![regexp {^hold\d+$} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ni $::hold_barred_cells} continue
        $inst swapMaster $swap_master
        incr swapped
    }
    puts "$repair repair: $swapped new hold buffers of a barred kind became [$swap_master getName]"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {args} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
    foreach net {VDD VSS} { check_power_grid -net $net {*}$args }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
proc is_spare {inst} {
    expr {$::spare_prefix ne "" && [string match "$::spare_prefix*" [$inst getName]]}
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}
