# ============================================================================
# image.tcl
# Layout picture from a DEF
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Supply straps and the M7 blockages would cover the cells.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(IMAGE_FILE)
