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
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched by location once cells have their global places.
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis, so its net is buffered only when asked.
estimate_parasitics -placement
repair_design -case_ports
save_stage 3_2_repair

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
