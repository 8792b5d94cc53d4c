# ============================================================================
# scan_swap.tcl
# Swap every flop for its scan twin
# ============================================================================

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same size and
# threshold, under the same name. Until the chains are stitched, SE follows
# scan_en and SI takes the flop's own D net, so the function is unchanged
# whatever scan_en does.
set db         [ord::get_db]
set block      [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable_net
}

proc synchronizer_stage {inst} {
    foreach prefix $::reset_synchronizers {
        if {[string match $prefix.* [$inst getName]]} { return 1 }
    }
    return 0
}

set flops {}
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF[HL]QNx\d+_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    if {[synchronizer_stage $inst]} { incr kept; continue }
    lappend flops $inst
}
if {$kept != 8} { error "scan swap: $kept reset synchronizer stages found, 8 expected" }

# The twin has two pins more, so the instance is made anew under its name.
foreach inst $flops {
    set master [[$inst getMaster] getName]
    regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $master -> edge size vt
    set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan swap: no scan twin for $master" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable_net
    if {[dict exists $nets D]} { [$scan findITerm SI] connect [dict get $nets D] }
}
puts "scan swap: [llength $flops] flops swapped, $kept reset synchronizer stages kept"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. They take
# scan_en as well, and tie cells left without loads go.
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && [tie_driver $net] eq "NULL"} continue
    if {$net ne "NULL"} { dict set ties [tie_driver $net] $net }
    $enable disconnect
    $enable connect $enable_net
    incr gates
}
dict for {tie net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan swap: $gates clock gate test enables joined to scan_en"
