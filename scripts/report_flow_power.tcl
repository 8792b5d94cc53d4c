# ============================================================================
# report_flow_power.tcl
# Per-instance power estimate of a stage database
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

foreach name {DESIGN_DB POWER_TSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set design_db $::env(DESIGN_DB)

# ----------------------------------------------------------------------------
# Libraries at TT
# ----------------------------------------------------------------------------
set typical_libs {}
foreach lib $slow_libs {
    if {[string match *_SS_* [file tail $lib]]} {
        lappend typical_libs [string map {_SS_ _TT_} $lib]
    }
}

# The power-free copy charges the register file only its pin switching,
# as sign-off does. The kit's view adds its own internal power tables.
set macro_lib $build_dir/fakeregfile_128x64_nopower.lib
if {[file exists $macro_lib]} {
    puts "register file: $macro_lib"
} else {
    set macro_lib $lib_dir/fakeregfile_128x64.lib
    puts "register file: kit Liberty $macro_lib, with its internal power, since $build_dir has no power-free copy"
}
lappend typical_libs $macro_lib

foreach file [concat $typical_libs [list $design_db $::env(SDC_FILE) $rc_file]] {
    if {![file exists $file]} { error "missing file $file" }
}
foreach lib $typical_libs { read_liberty $lib }
read_db $design_db

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED) eq "1"} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
source $rc_file
if {[info exists ::env(DESIGN_SPEF)] && $::env(DESIGN_SPEF) ne ""} {
    if {![file exists $::env(DESIGN_SPEF)]} { error "missing file $::env(DESIGN_SPEF)" }
    read_spef $::env(DESIGN_SPEF)
    puts "parasitics: $::env(DESIGN_SPEF)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

# scan_en and scan_mode stay at 0 from the SDC's case analysis.
set_power_activity -input -activity 0.1 -duty 0.5

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set missing {}
set rows {}
set totals {0.0 0.0 0.0 0.0}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[$instance liberty_cell] eq "NULL"} {
        lappend missing [get_full_name $instance]
        continue
    }
    set power [sta::instance_power $instance $scene]
    set totals [lmap sum $totals value $power { expr {$sum + $value} }]
    lappend rows [join [list [string map {\\ {}} [get_full_name $instance]] $master {*}$power] \t]
}
if {[llength $missing]} {
    error "[llength $missing] instances have no Liberty cell, first [lrange $missing 0 2]"
}
if {![llength $rows]} { error "no instances in $design_db" }

set power_tsv $::env(POWER_TSV)
set channel [open $power_tsv w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
puts $channel [join $rows \n]
close $channel

puts [format "instances: %d, total %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" [llength $rows] \
    [expr {[lindex $totals 3] * 1e3}] [expr {[lindex $totals 0] * 1e3}] \
    [expr {[lindex $totals 1] * 1e3}] [expr {[lindex $totals 2] * 1e3}]]
puts "wrote $power_tsv"
