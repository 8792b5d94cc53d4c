// ============================================================================
// dvf_clock_gate.sv
// Unit clock gate with test enable
// ============================================================================

module dvf_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic rst_n,
    input  logic scan_en,
    output logic gclk
);

    // The gate is held open in reset so that the registers behind it see the
    // reset edges.
    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable | ~rst_n),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
