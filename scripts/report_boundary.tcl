# ============================================================================
# report_boundary.tcl
# Setup and hold slack at the block's ports
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# BOUNDARY_CORNER picks the cell corner (ss or ff) and DESIGN_SPEF the
# parasitics, which the views take from the bus copies: max at SS, min at FF.
set corner $::env(BOUNDARY_CORNER)
if {$corner ni {ss ff}} { error "BOUNDARY_CORNER must be ss or ff, not $corner" }
set libs $slow_libs
if {$corner eq "ff"} { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }

foreach lib $libs { read_liberty $lib }
read_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(DESIGN_SPEF)

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set groups {
    "trk inputs"        -from {trk_valid trk_data[*] trk_eoe}
    "trk_ready"         -to   {trk_ready}
    "vtx outputs"       -to   {vtx_valid vtx_data[*] vtx_last}
    "vtx_ready"         -from {vtx_ready}
    "axi inputs"        -from {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                               axi_bready axi_arvalid axi_araddr[*] axi_rready}
    "axi outputs"       -to   {axi_awready axi_wready axi_bvalid axi_bresp[*]
                               axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
    "scan_in"           -from {scan_in[*]}
    "scan_out"          -to   {scan_out[*]}
}

# Worst slack of the paths through the given ports or clocks, or nothing
# where no path is constrained, as for the constant AXI responses.
proc worst_slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    set slacks [lmap path $paths { get_property $path slack }]
    expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}
}

proc cell {value} { expr {$value eq "" ? "--" : [format %.1f $value]} }

set failures {}
puts "corner: $corner, parasitics: [file tail $::env(DESIGN_SPEF)]"
puts [format "%-22s %11s %11s" paths "setup ps" "hold ps"]
foreach {name direction ports} $groups {
    set objects [get_ports $ports]
    set setup [worst_slack max $direction $objects]
    set hold  [worst_slack min $direction $objects]
    puts [format "%-22s %11s %11s" $name [cell $setup] [cell $hold]]
    foreach {side value} [list setup $setup hold $hold] {
        if {$value ne "" && $value < 0} { lappend failures "$name $side slack [cell $value] ps" }
    }
}

# ----------------------------------------------------------------------------
# Paths between the clocks
# ----------------------------------------------------------------------------
# These carry the chip's 40 ps clock offset in their uncertainty, so their
# hold slack is what the chip has beyond that offset.
foreach {from to} {clk ctl_clk ctl_clk clk} {
    set setup [worst_slack max -from [get_clocks $from] -to [get_clocks $to]]
    set hold  [worst_slack min -from [get_clocks $from] -to [get_clocks $to]]
    puts [format "%-22s %11s %11s" "$from to $to" [cell $setup] [cell $hold]]
    foreach {side value} [list setup $setup hold $hold] {
        if {$value eq ""} { lappend failures "no $side path from $from to $to" }
        if {$value ne "" && $value < 0} { lappend failures "$from to $to $side slack [cell $value] ps" }
    }
}

set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "%-22s %11s %11s" "all paths" [cell $setup] [cell $hold]]

puts ""
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS: no negative slack at the ports or between the clocks"
