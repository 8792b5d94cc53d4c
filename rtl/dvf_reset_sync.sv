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

    // Reset pin drives the domain directly in test mode
    assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
