// ============================================================================
// dvf_reset_sync.sv
// Reset synchronizer with port and logic outputs
// ============================================================================

module dvf_reset_sync #(
    parameter bit LOGIC_STAGE = 1'b1
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic port_rst_n,
    output logic rst_out_n
);

    // Assertion is synchronized as well as release, so no output of the
    // domain changes between edges. The valid and ready registers take the
    // second stage, and the logic behind them the third, one edge later.
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage  <= rst_in_n;
        second_stage <= first_stage;
    end

    // Test bypass
    // The select is built from library cells, so that case analysis on
    // scan_mode cuts the raw reset pin off the reset nets in functional mode.
    logic functional;

    INVx1_ASAP7_75t_L u_mode_inverter (
        .A (scan_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_L u_port_bypass (
        .A1 (scan_mode),
        .A2 (rst_in_n),
        .B1 (functional),
        .B2 (second_stage),
        .Y  (port_rst_n)
    );

    if (LOGIC_STAGE) begin : g_logic
        logic logic_stage;

        always_ff @(posedge clk) begin
            logic_stage <= second_stage;
        end

        AO22x1_ASAP7_75t_L u_logic_bypass (
            .A1 (scan_mode),
            .A2 (rst_in_n),
            .B1 (functional),
            .B2 (logic_stage),
            .Y  (rst_out_n)
        );
    end else begin : g_port_only
        assign rst_out_n = port_rst_n;
    end

endmodule
