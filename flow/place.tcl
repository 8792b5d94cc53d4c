# ============================================================================
# place.tcl
# Global placement, repair and detailed placement
# ============================================================================

source [file dirname [info script]]/common.tcl

load_libraries
read_db $build_dir/2_floorplan.odb
read_constraints $::env(SDC_FILE)
source $rc_file

set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
save_stage 3_1_global

# ----------------------------------------------------------------------------
# Spare flop clocks
# ----------------------------------------------------------------------------
if {$spare_prefix ne ""} { source [file dirname [info script]]/spare_clocks.tcl }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched by location once cells have their global places.
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole design. Each
# tied pin gets its own tie cell beside it, most of them at the register
# files' write masks, and the constant nets must then hold no buffer.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0.5 $port
}

# The constant responses (axi_bresp, axi_rresp) take their tie cells
# straight, without the port buffer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port_net [$bterm getNet]
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set tie_net [[$buffer findITerm A] getNet]
    if {[llength [$tie_net getITerms]] != 2} continue
    set tie_output [lsearch -inline -not [$tie_net getITerms] [$buffer findITerm A]]
    if {![string match TIE* [[[$tie_output getInst] getMaster] getName]]} continue
    odb::dbInst_destroy $buffer
    $tie_output disconnect
    odb::dbNet_destroy $tie_net
    $tie_output connect $port_net
}

# Tie cells and the buffers on their nets, counted through any chain of
# buffers
proc constant_net_cells {} {
    set ties 0
    set buffers 0
    set pins 0
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match TIE* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            incr ties
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                incr pins
            }
        }
        incr pins [llength [$net getBTerms]]
    }
    list $ties $buffers $pins
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis, so its net is buffered only when asked.
estimate_parasitics -placement
repair_design -case_ports
save_stage 3_2_repair

lassign [constant_net_cells] ties buffers pins
puts "place: $ties tie cells and $buffers buffers drive $pins constant pins and ports"
if {$buffers} { error "place: $buffers buffers sit on constant nets" }

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
check_constraints $build_dir/reports/place_constraints.rpt

save_stage 3_place
write_def     $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $build_dir/reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $build_dir/reports/place_paths.rpt
report_cell_usage > $build_dir/reports/place_cells.rpt
