// ============================================================================
// dvf_egress.sv
// Vertex list sequencer and output register
// ============================================================================

module dvf_egress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,

    // sorted list from the ranker
    input  logic [7:0]   event_number,
    input  logic         restart,
    input  logic         list_valid,
    input  logic [159:0] list_keys,
    output logic         list_take,

    // spy words from the scanner
    input  logic         spy_valid,
    input  logic [31:0]  spy_word,
    input  logic         spy_last,
    output logic         spy_pop,

    // vertex output port
    output logic         vtx_valid,
    input  logic         vtx_ready,
    output logic [31:0]  vtx_data,
    output logic         vtx_last
);

    // ------------------------------------------------------------------------
    // List sequencer
    // ------------------------------------------------------------------------
    // A list is taken only when no spy word is waiting, and is then sent
    // whole before any later spy word, so events leave in order.
    logic        listing;
    logic [19:0] entry [8];
    logic [7:0]  event_q;
    logic        restart_q;
    logic        room;
    logic        push;
    logic        push_list;
    logic [31:0] list_word;
    logic        list_last;
    logic        no_vertex;

    assign list_take = list_valid & ~listing & ~spy_valid;
    assign push_list = listing & room;
    assign spy_pop   = ~listing & spy_valid & room;
    assign push      = push_list | spy_pop;

    assign no_vertex = (entry[0][19:12] == 8'd0);
    assign list_last = (entry[1][19:12] == 8'd0);
    assign list_word = {2'b00, restart_q, no_vertex, event_q, entry[0][19:12],
                        no_vertex ? 12'd0 : ~entry[0][11:0]};

    always_ff @(posedge clk) begin
        if (!rst_n)
            listing <= 1'b0;
        else if (list_take)
            listing <= 1'b1;
        else if (push_list & list_last)
            listing <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (list_take) begin
            for (int i = 0; i < 8; i++)
                entry[i] <= list_keys[20 * i +: 20];
            event_q   <= event_number;
            restart_q <= restart;
        end else if (push_list) begin
            for (int i = 0; i < 7; i++)
                entry[i] <= entry[i + 1];
            entry[7] <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------
    logic [32:0] skid [2];
    logic [1:0]  skid_count;
    logic        skid_read;
    logic        skid_write;
    logic        load;
    logic        pop;

    assign room = ~skid_count[1];
    assign pop  = load & (skid_count != 2'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= '0;
            skid_read  <= 1'b0;
            skid_write <= 1'b0;
        end else begin
            skid_count <= skid_count + 2'(push) - 2'(pop);
            skid_read  <= skid_read ^ pop;
            skid_write <= skid_write ^ push;
        end
    end

    always_ff @(posedge clk) begin
        if (push)
            skid[skid_write] <= listing ? {list_last, list_word} : {spy_last, spy_word};
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // vtx_ready reaches the load enable through one gate and nothing else
    // but the skid pop, so a stalled word is held and never sent twice.
    logic        valid_q;
    logic [31:0] data_q;
    logic        last_q;

    assign load = ~valid_q | vtx_ready;

    // The valid register takes the reset one edge ahead of the logic, so
    // it falls at a clock edge while the skid buffer still holds its words.
    always_ff @(posedge clk) begin
        if (!port_rst_n)
            valid_q <= 1'b0;
        else if (load)
            valid_q <= (skid_count != 2'd0);
    end

    always_ff @(posedge clk) begin
        if (load)
            {last_q, data_q} <= skid[skid_read];
    end

    assign vtx_valid = valid_q;
    assign vtx_data  = data_q;
    // The skid entries have no reset, so last is only driven with valid
    assign vtx_last  = last_q & vtx_valid;

endmodule
