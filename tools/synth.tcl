# ============================================================================
# synth.tcl
# gatesyn script: dvf at the SS corner
# ============================================================================

# Words of the form key=value are options, the others RTL files.
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend rtl_files $word
    }
}
set out $option(out)
file mkdir $out/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# LVT is read first, so it gives the time unit (ps) and the preferred flops.
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz   INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz   SEQ_${vt}_SS_nldm_220123.lib \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the
# Q-output flops and the latches are barred. Scan flops and clock gates are
# placed by the flow, not chosen here, but for the one gate named below.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $option(threads)

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the register-level
# checks against the RTL can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top dvf -parameter LANES=$option(lanes) $rtl_files
read_sdc -read_dir $option(helper) $option(sdc)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/synth_stages
write_netlist $out/1_synth.v
write_hints $out/synth_hints

report_results
report_results                                   > $out/reports/synth_results.rpt
report_cell_usage                                > $out/reports/synth_cells.rpt
report_design_area                               > $out/reports/synth_area.rpt
report_estimate -path_count 4                    > $out/reports/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/reports/synth_timing.rpt
