# ============================================================================
# report_change_paths.tcl
# Paths of the release 1.5 change at one corner
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# REPORT_CORNER is ss (setup) or ff (hold), one corner a session, on the
# final database and the flow's extraction. The functional SDC times the
# track port's new path, and the shift SDC of the release the scan enable.
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "ss"}]
if {$corner ni {ss ff}} { error "REPORT_CORNER must be ss or ff, not $corner" }
set side [dict get {ss max ff min} $corner]
set mode $::env(REPORT_MODE)

set libs $slow_libs
if {$corner eq "ff"} { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
foreach lib $libs { read_liberty $lib }
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Track port
# ----------------------------------------------------------------------------
# Every path through the claimed spare's output, from the control register
# and from the control reset's port stage, ends at the ready register.
if {$mode eq "func"} {
    set nets [get_nets -quiet port_enable_n_*]
    if {![llength $nets]} { error "report_change_paths: no net of the change" }
    foreach start [list {u_table.ctrl_q[0]*} {u_ctl_rst.second_stage*}] {
        report_checks -path_delay $side -from [get_cells $start] -through $nets -format end
        report_checks -path_delay $side -from [get_cells $start] -through $nets -digits 1
    }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The worst end at a scan flop and at a clock gate.
if {$mode eq "shift"} {
    set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    foreach ends [list $flops $gates] {
        report_checks -path_delay $side -from [get_ports scan_en] -to $ends -format end -group_path_count 3
    }
    report_checks -path_delay $side -from [get_ports scan_en] -to $flops -digits 1
}
