# ============================================================================
# clock_gates.tcl
# Clock gate for registers that only writes change
# ============================================================================

# Synthesis gates registers with a plain enable, but none whose synchronous
# reset overrides the enable, so the register-mapped constants are clocked
# on every ctl_clk edge. They load only on a register write or in reset,
# so one gate that opens for either keeps every value that they hold. The
# gate opens in shift as the others do.
set block       [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set nand_master [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]

proc only_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "clock gates: [llength $found] instances match $pattern, 1 expected" }
    return [lindex $found 0]
}

set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $write_gated_registers {
        if {[string match $pattern $name]} { lappend registers $inst; break }
    }
}
if {![llength $registers]} { error "clock gates: no register matches $write_gated_registers" }

set clock_net [[[lindex $registers 0] findITerm CLK] getNet]
foreach inst $registers {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        error "clock gates: [$inst getName] is not on [$clock_net getName]"
    }
}

# ----------------------------------------------------------------------------
# Enable
# ----------------------------------------------------------------------------
# The write flop holds its value inverted (QN), and the reset is active low,
# so a NAND of the two is high for a write or a reset.
set write_flop  [only_instance $write_enable_register]
set reset_gate  [only_instance $write_reset_driver]
set write_net   [[$write_flop findITerm QN] getNet]
set reset_net   [[$reset_gate findITerm Y] getNet]
if {$write_net eq "NULL" || $reset_net eq "NULL"} { error "clock gates: write or reset net missing" }

set nand [odb::dbInst_create $block $nand_master write_gate_nand]
set enable_net [odb::dbNet_create $block write_gate_enable]
[$nand findITerm A] connect $write_net
[$nand findITerm B] connect $reset_net
[$nand findITerm Y] connect $enable_net

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------
set gate [odb::dbInst_create $block $gate_master write_gate]
set gated_net [odb::dbNet_create $block write_gated_clock]
[$gate findITerm CLK]  connect $clock_net
[$gate findITerm ENA]  connect $enable_net
[$gate findITerm SE]   connect [[$block findBTerm scan_en] getNet]
[$gate findITerm GCLK] connect $gated_net
foreach inst $registers {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $gated_net
}
puts "clock gates: [llength $registers] registers on [$clock_net getName] behind one gate"
