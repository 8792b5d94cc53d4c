# ============================================================================
# dvf_shift_1_5.sdc
# Scan shift mode of release 1.5, times in ps and loads in fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 5000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name ctl_clk -period $shift_period [get_ports ctl_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The two clock pins may be up to 40 ps apart at chip level, so every path
# between the domains carries that offset on top of the uncertainty.
set_clock_uncertainty -setup 65 -from clk     -to ctl_clk
set_clock_uncertainty -setup 65 -from ctl_clk -to clk
set_clock_uncertainty -hold  50 -from clk     -to ctl_clk
set_clock_uncertainty -hold  50 -from ctl_clk -to clk

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Test mode: the reset synchronizers are bypassed. scan_en is timed from
# its pin below, so the switch between shift and capture is checked at
# every scan flop and clock gate.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only, so its own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Scan chain ports, clk, north edge
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]
set shift_budget 2000

set_input_delay  {*}$core_outside -max $shift_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0             [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $shift_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0             [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Scan enable, clk, north edge
# ----------------------------------------------------------------------------
# The enable takes the scan inputs' budget (plan, section "Scan and test").
set_input_delay  {*}$core_outside -max $shift_budget [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0             [get_ports scan_en]

# The enable's paths form a group of their own, so that the reports show
# its tree apart from the chains.
group_path -name scan_en -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets and functional ports
# ----------------------------------------------------------------------------
set held_inputs  [get_ports {rst_n ctl_rst_n trk_valid trk_data[*] trk_eoe vtx_ready axi_awvalid
                             axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
                             axi_arvalid axi_araddr[*] axi_rready}]
set held_outputs [get_ports {trk_ready vtx_valid vtx_data[*] vtx_last axi_awready axi_wready
                             axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# The tester holds the resets and the functional inputs still and ignores
# the functional outputs while it shifts, so these ports keep only a bound
# of half the shift period and no hold check.
set_max_delay 2500 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs
set_max_delay 2500 -ignore_clock_latency -to $held_outputs
set_false_path -hold -to $held_outputs
