# ============================================================================
# dvf_func.sdc
# Functional mode, times in ps and loads in fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core period is set in one place for each speed grade. Releases 1.0
# and 1.1 run clk at 892.8 ps; a faster grade's constraints set
# core_period, and the scan ports' budget below, before they read this
# file. ctl_clk is clk divided by two.
set core_period    [expr {[info exists core_period] ? $core_period : 892.8}]
set control_period [expr {2 * $core_period}]

create_clock -name clk     -period $core_period    [get_ports clk]
create_clock -name ctl_clk -period $control_period -waveform [list 0 $core_period] [get_ports ctl_clk]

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
# Scan shift and test mode are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously into their own two-stage synchronizers,
# so they keep only a bound on the wire to those stages and no hold check.
# The bound names the clear pins, because synthesis does not follow the
# case analysis through the test bypass and would else time that too.
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}] -to [get_pins {*.first_stage*/D}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# ----------------------------------------------------------------------------
# Track input, clk, west edge
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]
set track_inputs [get_ports {trk_valid trk_data[*] trk_eoe}]

set_input_delay  {*}$core_outside -max 400 $track_inputs
set_input_delay  {*}$core_outside -min 0   $track_inputs
set_output_delay {*}$core_outside -max 400 [get_ports trk_ready]
set_output_delay {*}$core_outside -min 0   [get_ports trk_ready]

# ----------------------------------------------------------------------------
# Vertex output, clk, east edge
# ----------------------------------------------------------------------------
set vertex_outputs [get_ports {vtx_valid vtx_data[*] vtx_last}]

set_output_delay {*}$core_outside -max 490 $vertex_outputs
set_output_delay {*}$core_outside -min 0   $vertex_outputs
set_input_delay  {*}$core_outside -max 490 [get_ports vtx_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports vtx_ready]

# ----------------------------------------------------------------------------
# Scan chain ports, clk, north edge
# ----------------------------------------------------------------------------
# The chains stay timed at speed, with half a period outside the block,
# in whole ps.
set scan_outside [expr {[info exists scan_outside] ? $scan_outside : 446}]
set_input_delay  {*}$core_outside -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# AXI4-Lite slave, ctl_clk, south edge
# ----------------------------------------------------------------------------
set control_outside [at_mean_arrival ctl_clk]
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                            axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

set_input_delay  {*}$control_outside -max 700 $axi_inputs
set_input_delay  {*}$control_outside -min 0   $axi_inputs
set_output_delay {*}$control_outside -max 700 $axi_outputs
set_output_delay {*}$control_outside -min 0   $axi_outputs
