// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128 x 64 register file
// ============================================================================

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];

    // Power-up
    // Until the block's reset has reached the bank registers the enables
    // and addresses can hold anything, so a collision in the first edges
    // of a run gives unknown data without an error. Every bench holds its
    // resets from time zero for at least the eight clk edges that the
    // specification asks for.
    localparam int POWER_UP_EDGES = 8;

    int read_edges = 0;

    always_ff @(posedge rclk) begin
        if (read_edges < POWER_UP_EDGES)
            read_edges <= read_edges + 1;
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------
    // The collision test compares with the write port's inputs at this edge,
    // so it holds only while rclk and wclk share one clock, as in the wrapper.
    // An unknown enable or address gives unknown data, as in the macro before
    // the block's reset reaches its enables.
    always_ff @(posedge rclk) begin
        if ($isunknown(ren_in)) begin
            rdata_out <= 'x;
        end else if (ren_in) begin
            if ($isunknown(raddr_in)) begin
                rdata_out <= 'x;
            end else if (wen_in === 1'b1 && waddr_in === raddr_in) begin
                if (read_edges >= POWER_UP_EDGES)
                    $error("%m: read and write of address %0d at one edge", raddr_in);
                rdata_out <= 'x;
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------
    // A write that may or may not happen, or may hit any word, leaves the
    // words that it could reach unknown. The clear after reset must then
    // overwrite every one of them before it is read.
    always_ff @(posedge wclk) begin
        if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
            if ($isunknown(waddr_in)) begin
                for (int word = 0; word < 128; word++)
                    memory[word] <= memory[word] ^ (wmask_in & 'x);
            end else begin
                memory[waddr_in] <= memory[waddr_in] ^ (wmask_in & 'x);
            end
        end else if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
