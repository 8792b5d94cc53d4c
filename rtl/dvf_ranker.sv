// ============================================================================
// dvf_ranker.sv
// Top-eight peak ranker with interleaved merge
// ============================================================================

module dvf_ranker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // event start in normal mode
    input  logic         start,
    output logic         idle,

    // candidates from the scanner
    input  logic         cand_valid,
    input  logic         cand_last,
    input  logic [159:0] cand_keys,

    // sorted list to the egress, highest first
    output logic         list_valid,
    output logic [159:0] list_keys,
    input  logic         list_take
);

    typedef logic [19:0] key_t;

    // Compare and swap, larger key to the lower position
    function automatic logic [39:0] ordered(input key_t high, input key_t low);
        return (low > high) ? {low, high} : {high, low};
    endfunction

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------
    logic gclk;

    dvf_clock_gate u_gate (
        .clk     (clk),
        .enable  (~idle | start),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Event state
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        IDLE,
        RUN,
        DRAIN,
        HOLD
    } state_t;

    state_t     state;
    logic [3:0] step;
    logic [2:0] merged;
    logic       tile_valid;
    logic       tile_last;
    logic       fresh;

    assign fresh = ~merged[2];

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:    if (start) state <= RUN;
                RUN:     if (tile_valid & tile_last) state <= DRAIN;
                DRAIN:   if (step == 4'd10) state <= HOLD;
                HOLD:    if (list_take) state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        if (state == RUN)
            step <= '0;
        else if (state == DRAIN)
            step <= step + 4'd1;
    end

    always_ff @(posedge gclk) begin
        if (start)
            merged <= '0;
        else if (tile_valid & fresh)
            merged <= merged + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Tile sort, odd-even merge network in three stages
    // ------------------------------------------------------------------------
    key_t stage_0 [8];
    key_t stage_1 [8];
    key_t stage_2 [8];
    key_t sort_1  [8];
    key_t sort_2  [8];
    key_t sort_3  [8];
    logic valid_1;
    logic valid_2;
    logic last_1;
    logic last_2;

    always_comb begin
        for (int i = 0; i < 8; i++)
            stage_0[i] = cand_keys[20 * i +: 20];
        {stage_0[0], stage_0[1]} = ordered(stage_0[0], stage_0[1]);
        {stage_0[2], stage_0[3]} = ordered(stage_0[2], stage_0[3]);
        {stage_0[4], stage_0[5]} = ordered(stage_0[4], stage_0[5]);
        {stage_0[6], stage_0[7]} = ordered(stage_0[6], stage_0[7]);
        {stage_0[0], stage_0[2]} = ordered(stage_0[0], stage_0[2]);
        {stage_0[1], stage_0[3]} = ordered(stage_0[1], stage_0[3]);
        {stage_0[4], stage_0[6]} = ordered(stage_0[4], stage_0[6]);
        {stage_0[5], stage_0[7]} = ordered(stage_0[5], stage_0[7]);
    end

    always_comb begin
        stage_1 = sort_1;
        {stage_1[1], stage_1[2]} = ordered(stage_1[1], stage_1[2]);
        {stage_1[5], stage_1[6]} = ordered(stage_1[5], stage_1[6]);
        {stage_1[0], stage_1[4]} = ordered(stage_1[0], stage_1[4]);
        {stage_1[1], stage_1[5]} = ordered(stage_1[1], stage_1[5]);
        {stage_1[2], stage_1[6]} = ordered(stage_1[2], stage_1[6]);
        {stage_1[3], stage_1[7]} = ordered(stage_1[3], stage_1[7]);
    end

    always_comb begin
        stage_2 = sort_2;
        {stage_2[2], stage_2[4]} = ordered(stage_2[2], stage_2[4]);
        {stage_2[3], stage_2[5]} = ordered(stage_2[3], stage_2[5]);
        {stage_2[1], stage_2[2]} = ordered(stage_2[1], stage_2[2]);
        {stage_2[3], stage_2[4]} = ordered(stage_2[3], stage_2[4]);
        {stage_2[5], stage_2[6]} = ordered(stage_2[5], stage_2[6]);
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            valid_1    <= 1'b0;
            valid_2    <= 1'b0;
            tile_valid <= 1'b0;
        end else begin
            valid_1    <= cand_valid;
            valid_2    <= valid_1;
            tile_valid <= valid_2;
        end
    end

    always_ff @(posedge gclk) begin
        last_1    <= cand_last;
        last_2    <= last_1;
        tile_last <= last_2;
        if (cand_valid)
            sort_1 <= stage_0;
        if (valid_1)
            sort_2 <= stage_1;
    end

    // ------------------------------------------------------------------------
    // Merge ring
    // ------------------------------------------------------------------------
    // Four partial lists circulate through a bitonic merge of four stages,
    // one compare level each, and each meets a new tile once per turn. When
    // the scan ends they are merged pairwise on the same ring, with sort_3
    // holding the list that waits for its partner.
    key_t ring_1  [8];
    key_t ring_2  [8];
    key_t ring_3  [8];
    key_t ring_4  [8];
    key_t bitonic [8];
    key_t level_1 [8];
    key_t level_2 [8];
    key_t level_3 [8];
    logic ring_move;
    logic use_list;
    logic use_hold;
    logic capture;

    // The first four tiles of an event meet the lists left by the previous
    // event, which are dropped. The drain captures a list in sort_3 at steps
    // 0, 2 and 5 and merges it with the next list out at steps 1, 3 and 7,
    // so the final list stands in ring_4 from step 11.
    always_comb begin
        ring_move = 1'b0;
        use_list  = 1'b0;
        use_hold  = 1'b0;
        capture   = 1'b0;
        if (state == RUN && tile_valid) begin
            ring_move = 1'b1;
            use_list  = ~fresh;
            use_hold  = 1'b1;
        end else if (state == DRAIN) begin
            ring_move = 1'b1;
            use_list  = (step == 4'd1) | (step == 4'd3) | (step == 4'd7);
            use_hold  = use_list;
            capture   = (step == 4'd0) | (step == 4'd2) | (step == 4'd5);
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            key_t from_list;
            key_t from_hold;

            from_list = use_list ? ring_4[i] : 20'd0;
            from_hold = use_hold ? sort_3[7 - i] : 20'd0;
            bitonic[i]   = (from_list > from_hold) ? from_list : from_hold;
        end
    end

    always_comb begin
        level_1 = ring_1;
        for (int i = 0; i < 4; i++)
            {level_1[i], level_1[i + 4]} = ordered(level_1[i], level_1[i + 4]);
        level_2 = ring_2;
        for (int i = 0; i < 8; i += 4) begin
            {level_2[i], level_2[i + 2]} = ordered(level_2[i], level_2[i + 2]);
            {level_2[i + 1], level_2[i + 3]} = ordered(level_2[i + 1], level_2[i + 3]);
        end
        level_3 = ring_3;
        for (int i = 0; i < 8; i += 2)
            {level_3[i], level_3[i + 1]} = ordered(level_3[i], level_3[i + 1]);
    end

    always_ff @(posedge gclk) begin
        if (ring_move) begin
            ring_1 <= bitonic;
            ring_2 <= level_1;
            ring_3 <= level_2;
            ring_4 <= level_3;
        end
    end

    always_ff @(posedge gclk) begin
        if (capture)
            sort_3 <= ring_4;
        else if (valid_2)
            sort_3 <= stage_2;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    always_comb begin
        for (int i = 0; i < 8; i++)
            list_keys[20 * i +: 20] = ring_4[i];
    end

    assign list_valid = (state == HOLD);
    assign idle       = (state == IDLE);

endmodule
