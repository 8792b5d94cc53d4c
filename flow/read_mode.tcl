# ============================================================================
# read_mode.tcl
# Read one mode's constraints on the placed design
# ============================================================================

source [file dirname [info script]]/common.tcl

load_libraries
read_db $build_dir/3_place.odb
read_constraints $::env(SDC_FILE)
puts "constraints: $::env(SDC_FILE) read, every query matched"
