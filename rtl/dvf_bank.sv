// ============================================================================
// dvf_bank.sv
// Accumulator bank with update pipeline
// ============================================================================

module dvf_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fill_copy,

    // votes from the crossbar
    input  logic        vote_valid,
    input  logic [6:0]  vote_addr,
    input  logic [2:0]  vote_byte,
    output logic        busy,
    output logic        write,

    // scan copy
    input  logic        scan_ren,
    input  logic [6:0]  scan_addr,
    output logic [63:0] scan_data,
    input  logic        clear_wen,
    input  logic [6:0]  clear_addr,

    // clear after reset
    input  logic        init_clear,
    input  logic [6:0]  init_addr
);

    logic [1:0]        ram_ren;
    logic [1:0][6:0]   ram_raddr;
    logic [1:0][63:0]  ram_rdata;
    logic [1:0]        ram_wen;
    logic [1:0][6:0]   ram_waddr;
    logic [1:0][63:0]  ram_wdata;

    // ------------------------------------------------------------------------
    // Stage A: vote register, read address, bypass compares
    // ------------------------------------------------------------------------
    logic       a_valid;
    logic [6:0] a_addr;
    logic [2:0] a_byte;

    logic       b_valid;
    logic [6:0] b_addr;
    logic       c_valid;
    logic [6:0] c_addr;

    always_ff @(posedge clk) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else
            a_valid <= vote_valid;
    end

    always_ff @(posedge clk) begin
        if (vote_valid) begin
            a_addr <= vote_addr;
            a_byte <= vote_byte;
        end
    end

    // Compare with the votes one and two slots ahead
    logic hit_one;
    logic hit_two;
    logic vote_ren;

    assign hit_one = a_valid & b_valid & (a_addr == b_addr);
    assign hit_two = a_valid & c_valid & (a_addr == c_addr);

    // C writes this word at the edge where the read would land, which the
    // macro leaves undefined, so the read is dropped and D supplies the word.
    assign vote_ren = a_valid & ~hit_two;

    // ------------------------------------------------------------------------
    // Stage B: word select, increment, merge
    // ------------------------------------------------------------------------
    logic [1:0]  b_from_ram;
    logic        b_from_c;
    logic        b_from_d;
    logic [7:0]  b_lane;

    logic [63:0] c_word;
    logic [63:0] d_word;

    always_ff @(posedge clk) begin
        if (!rst_n)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;
    end

    // One-hot word source and byte lane
    always_ff @(posedge clk) begin
        if (a_valid) begin
            b_addr        <= a_addr;
            b_from_c      <= hit_one;
            b_from_d      <= hit_two & ~hit_one;
            b_from_ram[0] <= ~hit_one & ~hit_two & ~fill_copy;
            b_from_ram[1] <= ~hit_one & ~hit_two &  fill_copy;
            b_lane        <= 8'b1 << a_byte;
        end
    end

    logic [63:0] word;
    logic [7:0]  count;
    logic [7:0]  count_next;
    logic [63:0] word_next;

    assign word = ({64{b_from_ram[0]}} & ram_rdata[0])
                | ({64{b_from_ram[1]}} & ram_rdata[1])
                | ({64{b_from_c}}      & c_word)
                | ({64{b_from_d}}      & d_word);

    always_comb begin
        count = '0;
        for (int lane = 0; lane < 8; lane++)
            count |= {8{b_lane[lane]}} & word[8*lane +: 8];
    end

    assign count_next = count + {7'd0, ~&count};

    always_comb begin
        for (int lane = 0; lane < 8; lane++)
            word_next[8*lane +: 8] = b_lane[lane] ? count_next : word[8*lane +: 8];
    end

    // ------------------------------------------------------------------------
    // Stage C write and stage D
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n)
            c_valid <= 1'b0;
        else
            c_valid <= b_valid;
    end

    always_ff @(posedge clk) begin
        if (b_valid) begin
            c_addr <= b_addr;
            c_word <= word_next;
        end
    end

    always_ff @(posedge clk) begin
        if (c_valid)
            d_word <= c_word;
    end

    assign busy  = a_valid | b_valid | c_valid;
    assign write = c_valid;

    // ------------------------------------------------------------------------
    // Scan read
    // ------------------------------------------------------------------------
    logic scan_pending;
    logic scan_copy;

    always_ff @(posedge clk) begin
        if (!rst_n)
            scan_pending <= 1'b0;
        else
            scan_pending <= scan_ren;
    end

    always_ff @(posedge clk) begin
        if (scan_ren)
            scan_copy <= ~fill_copy;
    end

    always_ff @(posedge clk) begin
        if (scan_pending)
            scan_data <= scan_copy ? ram_rdata[1] : ram_rdata[0];
    end

    // ------------------------------------------------------------------------
    // Histogram copies
    // ------------------------------------------------------------------------
    // Enables are held low in reset because the registers that drive them are
    // unknown until the first reset edge.
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic filling;

        assign filling = (fill_copy == 1'(copy));

        assign ram_ren[copy]   = rst_n & (filling ? vote_ren : scan_ren);
        assign ram_raddr[copy] = filling ? a_addr : scan_addr;
        assign ram_wen[copy]   = rst_n & (init_clear | (filling ? c_valid : clear_wen));
        assign ram_waddr[copy] = init_clear ? init_addr : filling ? c_addr : clear_addr;
        assign ram_wdata[copy] = (filling & ~init_clear) ? c_word : 64'd0;

        dvf_sram_2p u_sram (
            .clk   (clk),
            .ren   (ram_ren[copy]),
            .raddr (ram_raddr[copy]),
            .rdata (ram_rdata[copy]),
            .wen   (ram_wen[copy]),
            .waddr (ram_waddr[copy]),
            .wdata (ram_wdata[copy])
        );
    end

endmodule
