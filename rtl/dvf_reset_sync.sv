// ============================================================================
// dvf_reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ============================================================================

module dvf_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            stage <= 2'b00;
        else
            stage <= {stage[0], 1'b1};
    end

    // Test bypass
    // The select is built from library cells, so that case analysis on
    // scan_mode cuts the raw reset pin off the reset net in functional mode.
    logic functional;

    INVx1_ASAP7_75t_L u_mode_inverter (
        .A (scan_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_L u_bypass (
        .A1 (scan_mode),
        .A2 (rst_in_n),
        .B1 (functional),
        .B2 (stage[1]),
        .Y  (rst_out_n)
    );

endmodule
