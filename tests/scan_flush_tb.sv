// ============================================================================
// scan_flush_tb.sv
// Shift test of every scan chain in the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    `include "scan_chains.svh"

    // ========================================================================
    // Settings
    // ========================================================================
    localparam real PERIOD      = 5.0;
    localparam real SAMPLE_LEAD = 0.5;
    localparam real DRIVE_DELAY = 1.0;
    localparam int  COMPARED    = 256;
    localparam int  SHOWN       = 4;

    function automatic int longest();
        int length = 0;
        foreach (CHAIN_LENGTH[chain])
            length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
        return length;
    endfunction

    localparam int CYCLES = longest() + COMPARED;

    // ========================================================================
    // Clocks
    // ========================================================================
    // Both clocks run at the shift period with coinciding edges, and edge k
    // comes at (k + 1) periods.
    logic clk     = 0;
    logic ctl_clk = 0;

    initial begin
        #(PERIOD / 2);
        forever begin
            #(PERIOD / 2);
            clk     = 1;
            ctl_clk = 1;
            #(PERIOD / 2);
            clk     = 0;
            ctl_clk = 0;
        end
    end

    // ========================================================================
    // Netlist
    // ========================================================================
    // The resets stay asserted, so the register files see known, low
    // enables while the chains carry random values.
    logic        rst_n       = 0;
    logic        ctl_rst_n   = 0;
    logic        scan_en     = 1;
    logic        scan_mode   = 1;
    logic [15:0] scan_in     = '0;
    logic [15:0] scan_out;

    logic        trk_ready, vtx_valid, vtx_last;
    logic [31:0] vtx_data;
    logic        axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
    logic [1:0]  axi_bresp, axi_rresp;
    logic [31:0] axi_rdata;

    dvf u_dvf (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .trk_valid   (1'b0),
        .trk_ready   (trk_ready),
        .trk_data    (96'd0),
        .trk_eoe     (1'b0),
        .vtx_valid   (vtx_valid),
        .vtx_ready   (1'b0),
        .vtx_data    (vtx_data),
        .vtx_last    (vtx_last),
        .axi_awvalid (1'b0),
        .axi_awready (axi_awready),
        .axi_awaddr  (12'd0),
        .axi_wvalid  (1'b0),
        .axi_wready  (axi_wready),
        .axi_wdata   (32'd0),
        .axi_wstrb   (4'd0),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (1'b0),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (1'b0),
        .axi_arready (axi_arready),
        .axi_araddr  (12'd0),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b0),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Patterns
    // ========================================================================
    // One 32-bit xorshift sequence a chain, each with its own seed.
    bit          sent     [CHAIN_COUNT][CYCLES];
    logic        received [CHAIN_COUNT][CYCLES];
    logic [31:0] state    [CHAIN_COUNT];

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // Count of bits that match the input delayed by the given length
    function automatic int agreeing(input int chain, input int length, input bit parity);
        int count = 0;
        for (int cycle = length; cycle < CYCLES; cycle++)
            count += (received[chain][cycle] === (sent[chain][cycle - length] ^ parity));
        return count;
    endfunction

    // ========================================================================
    // Shift
    // ========================================================================
    // The bit driven before edge k is taken by the first flop at edge k and
    // reaches scan_out after edge k + length - 1, so it is sampled ahead of
    // edge k + length.
    int errors = 0;

    initial begin
        foreach (state[chain])
            state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);

        $display("scan flush: %0d chains, %0d shift cycles at %.1f ns", CHAIN_COUNT, CYCLES, PERIOD);
        #(DRIVE_DELAY);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            foreach (state[chain]) begin
                state[chain]       = xorshift(state[chain]);
                sent[chain][cycle] = state[chain][31];
                scan_in[chain]     = state[chain][31];
            end
            #(PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
            foreach (state[chain])
                received[chain][cycle] = scan_out[chain];
            #(SAMPLE_LEAD + DRIVE_DELAY);
        end

        // ====================================================================
        // Check
        // ====================================================================
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            automatic int length  = CHAIN_LENGTH[chain];
            automatic int checked = CYCLES - length;
            automatic int good    = agreeing(chain, length, CHAIN_PARITY[chain]);
            automatic int shown   = 0;

            $display("chain %2d: %3d flops, %0d lockup, parity %0d, %0d of %0d bits arrive",
                     chain, length, CHAIN_LOCKUP[chain], CHAIN_PARITY[chain], good, checked);
            if (good == checked)
                continue;

            errors++;
            for (int cycle = length; cycle < CYCLES && shown < SHOWN; cycle++) begin
                if (received[chain][cycle] !== (sent[chain][cycle - length] ^ CHAIN_PARITY[chain])) begin
                    $display("  cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain,
                             received[chain][cycle], sent[chain][cycle - length] ^ CHAIN_PARITY[chain]);
                    shown++;
                end
            end

            // A stream that matches another length points at a short or long chain
            for (int other = 1; other < CYCLES - COMPARED / 2; other++)
                for (int parity = 0; parity < 2; parity++)
                    if (agreeing(chain, other, parity) == CYCLES - other)
                        $display("  scan_out[%0d] follows scan_in[%0d] after %0d cycles with parity %0d",
                                 chain, chain, other, parity);
            $display("error: chain %0d: scan_out does not carry scan_in after %0d cycles", chain, length);
        end

        if (errors)
            $error("scan flush: FAIL, %0d of %0d chains", errors, CHAIN_COUNT);
        else
            $display("scan flush: PASS, %0d chains", CHAIN_COUNT);
        $finish;
    end

endmodule
