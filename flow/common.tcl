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

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}
