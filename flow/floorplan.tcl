# ============================================================================
# floorplan.tcl
# Die, macros, pins, M7 reservation, taps, scan, grid
# ============================================================================

source [file dirname [info script]]/common.tcl

load_libraries
read_verilog $build_dir/1_synth.v
link_design dvf
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_width  [expr {$core_height * $core_aspect}]
set core_x0     $core_margin_x
set core_y0     $core_margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_width   [expr {$core_x1 + $core_margin_x}]
set die_height  [expr {$core_y1 + $core_margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Every third M7 track, counted from the die's west edge, is reserved.
set reserved    [$tech findLayer $reserved_layer]
set track_xs    [[$block findTrackGrid $reserved] getGridX]
set track_pitch [expr {([lindex $track_xs 1] - [lindex $track_xs 0]) / double($dbu)}]

set reserved_tracks {}
for {set index $reserved_phase} {$index < [llength $track_xs]} {incr index $reserved_every} {
    lappend reserved_tracks [expr {[lindex $track_xs $index] / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Register file macros
# ----------------------------------------------------------------------------
# Sorted by name, the macros come in bank order, each bank's two copies
# together. Banks 0 and 1 go to the north edge, 2 and 3 to the south edge,
# side by side in the middle of the die. In each pair the west macro is
# mirrored so that both pin edges face the channel between them.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} { error "expected 8 register file macros, found [llength $macros]" }

set macro_master_obj [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {[$macro_master_obj getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_obj getHeight] / double($dbu)}]
set pair_width   [expr {2 * $macro_width + $bank_channel}]
set bank_x0      [snap [expr {$core_x0 + ($core_width - 2 * $pair_width - $bank_pair_gap) / 2}] 0.432]
set bank_x1      [expr {$bank_x0 + 2 * $pair_width + $bank_pair_gap}]

foreach {west east} $macros slot {0 1 2 3} {
    set x [expr {$bank_x0 + ($slot % 2) * ($pair_width + $bank_pair_gap)}]
    set y [expr {$slot < 2 ? $core_y1 - $macro_height : $core_y0}]
    place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
    place_macro -macro_name $east -location [list [expr {$x + $macro_width + $bank_channel}] $y] \
        -orientation R0 -exact
}
foreach name $macros { [$block findInst $name] setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {pattern} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }
}

set clock_x1 [expr {$bank_x0 - 1.0}]
set clock_x0 [expr {$clock_x1 - $clock_pin_span}]
set edges    {west left east right north top south bottom}
foreach {edge pattern} $pin_groups {
    set region [dict get $edges $edge]:*
    if {$edge eq "south"} { set region bottom:$core_x0-[expr {$clock_x0 - 1.0}] }
    set_io_pin_constraint -pin_names [port_names $pattern] -region $region
}
set_io_pin_constraint -pin_names $clock_pins -region bottom:$clock_x0-$clock_x1

# A faster grade keeps the pins of release 1.0: with pin_abstract set, each
# pin is placed on the layer and at the shape that the abstract gives it.
proc abstract_pins {lef_file} {
    set channel [open $lef_file]
    set pins {}
    set name ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} continue
        if {$name eq ""} continue
        # The supply pins come from the power grid, not from here.
        if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} { set name ""; continue }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            lappend pins [list $name $layer $x0 $y0 $x1 $y1]
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} { set name "" }
    }
    close $channel
    return $pins
}

if {[info exists pin_abstract]} {
    set placed {}
    foreach pin [abstract_pins $pin_abstract] {
        lassign $pin name layer x0 y0 x1 y1
        if {$name in $placed} { error "floorplan: $name has more than one shape in $pin_abstract" }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        lappend placed $name
    }
    set ports [llength [$block getBTerms]]
    if {[llength $placed] != $ports} {
        error "floorplan: $pin_abstract places [llength $placed] pins of $ports"
    }
    puts "floorplan: $ports pins placed as in $pin_abstract"
} else {
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Scan flops, clock gates, spare cells and power grid
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_swap.tcl
if {[llength $write_gated_registers]} { source [file dirname [info script]]/clock_gates.tcl }
if {$spare_prefix ne ""} { source [file dirname [info script]]/spares.tcl }
source [file dirname [info script]]/pdn.tcl

# ----------------------------------------------------------------------------
# M7 reservation blockages
# ----------------------------------------------------------------------------
# Made after the grid, whose generator would otherwise move its M7 straps
# off the free tracks that pdn.tcl put them on.
set half_width [expr {[$reserved getWidth] / 2.0 / $dbu}]
foreach center $reserved_tracks {
    create_obstruction -layer $reserved_layer \
        -region [list [expr {$center - $half_width}] 0 [expr {$center + $half_width}] $die_height]
}
puts "floorplan: [llength $reserved_tracks] reserved $reserved_layer tracks blocked"

check_supplies -floorplanning

report_design_area
save_stage 2_floorplan
write_def $build_dir/2_floorplan.def
