// ============================================================================
// dvf_scanner.sv
// Peak scanner with line buffer, clear and spy reads
// ============================================================================

module dvf_scanner (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // event from the controller
    input  logic         start,
    input  logic         spy,
    input  logic [7:0]   threshold,
    output logic         idle,

    // scan copy of the four banks
    output logic         scan_ren,
    output logic [6:0]   scan_addr,
    input  logic [255:0] scan_data,
    output logic         clear_wen,
    output logic [6:0]   clear_addr,

    // candidates to the ranker, one tile per cycle
    output logic         cand_valid,
    output logic         cand_last,
    output logic [159:0] cand_keys,

    // spy words to the egress
    output logic         spy_valid,
    output logic [31:0]  spy_word,
    output logic         spy_last,
    input  logic         spy_pop
);

    // Six words cover the loop from a read decision to the pop of its word,
    // so spy mode runs at one word per cycle when the output does.
    localparam int SPY_DEPTH = 6;

    // Count of phi q of the half on ring row r0 of a tile
    function automatic logic [7:0] tile_bin(input logic [255:0] tile, input int r0, input int q);
        return tile[64 * (2 * r0 + q % 2) + 8 * (q / 2) +: 8];
    endfunction

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------
    logic gclk;
    logic active;

    dvf_clock_gate u_gate (
        .clk     (clk),
        .enable  (active | start),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Event state
    // ------------------------------------------------------------------------
    logic        busy;
    logic        spy_mode;
    logic [7:0]  phase;
    logic [10:0] read_count;
    logic [9:0]  push_count;
    logic [2:0]  owed;
    logic [2:0]  fifo_count;

    logic        can_read;
    logic        tile_valid_1;
    logic        tile_valid_2;
    logic        tile_valid_3;
    logic        spy_push;
    logic        spy_push_last;
    logic        normal_done;
    logic        evaluate;

    assign can_read = busy & (spy_mode ? ~read_count[10] & (owed < 3'(SPY_DEPTH))
                                       : ~read_count[7]);

    assign spy_push      = spy_mode & tile_valid_3;
    assign spy_push_last = &push_count;
    assign normal_done   = ~spy_mode & (phase == 8'd134);
    assign evaluate      = busy & ~spy_mode & (phase >= 8'd7);

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            spy_mode <= 1'b0;
        end else if (start) begin
            busy     <= 1'b1;
            spy_mode <= spy;
        end else if (normal_done | (spy_push & spy_push_last)) begin
            busy     <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (start) begin
            phase      <= '0;
            read_count <= '0;
            push_count <= '0;
        end else begin
            if (busy & ~spy_mode)
                phase <= phase + 8'd1;
            if (can_read)
                read_count <= read_count + 11'd1;
            if (spy_push)
                push_count <= push_count + 10'd1;
        end
    end

    // Spy credits, words read and not yet popped
    always_ff @(posedge gclk) begin
        if (!rst_n)
            owed <= '0;
        else
            owed <= owed + 3'(can_read & spy_mode) - 3'(spy_pop);
    end

    // ------------------------------------------------------------------------
    // Read and clear sequence
    // ------------------------------------------------------------------------
    // Normal reads walk z slowest, then the ring pair, then the phi half. Spy
    // reads follow the word order and fetch each tile eight times, so a tile
    // is cleared only after its last word (odd ring, last quarter).
    logic       read_valid;
    logic [6:0] read_addr;
    logic       read_final;
    logic       clear_1;
    logic [6:0] clear_addr_1;
    logic       clear_2;
    logic [6:0] clear_addr_2;

    always_ff @(posedge gclk) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= can_read;
    end

    always_ff @(posedge gclk) begin
        if (can_read) begin
            if (spy_mode) begin
                read_addr  <= {read_count[7:4], read_count[9:8], read_count[2]};
                read_final <= read_count[3] & (&read_count[1:0]);
            end else begin
                read_addr  <= {read_count[4:1], read_count[6:5], read_count[0]};
                read_final <= 1'b1;
            end
        end
    end

    // The clear trails its read by two cycles, so it never meets a read of
    // the same address even if the bank delays one of the two by a cycle.
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            clear_1 <= 1'b0;
            clear_2 <= 1'b0;
        end else begin
            clear_1 <= read_valid & read_final;
            clear_2 <= clear_1;
        end
    end

    always_ff @(posedge gclk) begin
        if (read_valid)
            clear_addr_1 <= read_addr;
        if (clear_1)
            clear_addr_2 <= clear_addr_1;
    end

    assign scan_ren   = read_valid;
    assign scan_addr  = read_addr;
    assign clear_wen  = clear_2;
    assign clear_addr = clear_addr_2;

    // ------------------------------------------------------------------------
    // Tile register and line buffer
    // ------------------------------------------------------------------------
    // Bank data is valid two cycles after the read. tile_0 holds tile n at
    // phase n + 4, and evaluation e sees tiles e + 3 down to e in tile_0 to
    // tile_3, with the phi 15 bytes of tile e - 1 in left_column.
    logic [255:0] tile_0;
    logic [255:0] tile_1;
    logic [255:0] tile_2;
    logic [255:0] tile_3;
    logic [7:0]   left_column [2];

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            tile_valid_1 <= 1'b0;
            tile_valid_2 <= 1'b0;
            tile_valid_3 <= 1'b0;
        end else begin
            tile_valid_1 <= read_valid;
            tile_valid_2 <= tile_valid_1;
            tile_valid_3 <= tile_valid_2;
        end
    end

    always_ff @(posedge gclk) begin
        if (tile_valid_2)
            tile_0 <= scan_data;
    end

    always_ff @(posedge gclk) begin
        if (busy & ~spy_mode) begin
            tile_1      <= tile_0;
            tile_2      <= tile_1;
            tile_3      <= tile_2;
            left_column[0] <= tile_bin(tile_3, 0, 15);
            left_column[1] <= tile_bin(tile_3, 1, 15);
        end
    end

    // ------------------------------------------------------------------------
    // Evaluation window
    // ------------------------------------------------------------------------
    // Evaluation e = {z, k, h} tests rings 2k and 2k + 1 (rows 1 and 2) over
    // phi 16h to 16h + 15 (columns 1 to 16). Row 3 is ring 2k + 2. Column 0
    // holds phi 15 and column 17 phi 16, and each is used only in the half
    // where it lies inside the plane. Row 0 (ring 2k - 1) is not held,
    // because its compares are those of row 2 against row 3 two evaluations
    // earlier. Rows 0 and 3 fall outside the slice when k is 0 or 15.
    logic [6:0] eval_count;
    logic [5:0] pair;
    logic       half;
    logic       force_col_0;
    logic       force_col_17;
    logic       force_row_0;
    logic       force_row_3;
    logic [7:0] window [1:3][18];

    assign pair         = eval_count[6:1];
    assign half         = eval_count[0];
    assign force_col_0  = ~half;
    assign force_col_17 = half;
    assign force_row_0  = (pair[3:0] == 4'd0);
    assign force_row_3  = (pair[3:0] == 4'd15);

    always_ff @(posedge gclk) begin
        if (start)
            eval_count <= '0;
        else if (evaluate)
            eval_count <= eval_count + 7'd1;
    end

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            window[1][q + 1] = tile_bin(tile_3, 0, q);
            window[2][q + 1] = tile_bin(tile_3, 1, q);
            window[3][q + 1] = tile_bin(tile_1, 0, q);
        end
        window[1][0]  = left_column[0];
        window[2][0]  = left_column[1];
        window[3][0]  = tile_bin(tile_2, 0, 15);
        window[1][17] = tile_bin(tile_2, 0, 0);
        window[2][17] = tile_bin(tile_2, 1, 0);
        window[3][17] = tile_bin(tile_0, 0, 0);
    end

    // ------------------------------------------------------------------------
    // Neighbour compares
    // ------------------------------------------------------------------------
    // Each link between two neighbours is one compare, true when the bin of
    // higher index is strictly greater. The higher bin needs the link true
    // and the lower bin needs it false. A link to a bin outside the plane or
    // the slice is forced to pass for both ends.
    logic right      [1:2][0:16];    // (r, c + 1) > (r, c)
    logic up         [1:2][1:16];    // (r + 1, c) > (r, c)
    logic up_right   [1:2][0:16];    // (r + 1, c + 1) > (r, c)
    logic up_left    [1:2][1:17];    // (r + 1, c - 1) > (r, c)
    logic up_0       [1:16];
    logic up_right_0 [0:15];
    logic up_left_0  [2:17];

    logic [47:0] row_3_links;
    logic [47:0] row_3_links_1;
    logic [47:0] row_3_links_2;

    always_comb begin
        for (int r = 1; r <= 2; r++) begin
            for (int c = 0; c <= 16; c++) begin
                right[r][c]    = window[r][c + 1] > window[r][c];
                up_right[r][c] = window[r + 1][c + 1] > window[r][c];
            end
            for (int c = 1; c <= 16; c++)
                up[r][c] = window[r + 1][c] > window[r][c];
            for (int c = 1; c <= 17; c++)
                up_left[r][c] = window[r + 1][c - 1] > window[r][c];
        end
    end

    // Row 2 against row 3 now is row 0 against row 1 two evaluations later
    always_comb begin
        for (int c = 1; c <= 16; c++)
            row_3_links[c - 1] = up[2][c];
        for (int c = 0; c <= 15; c++)
            row_3_links[16 + c] = up_right[2][c];
        for (int c = 2; c <= 17; c++)
            row_3_links[30 + c] = up_left[2][c];
    end

    always_ff @(posedge gclk) begin
        if (evaluate) begin
            row_3_links_1 <= row_3_links;
            row_3_links_2 <= row_3_links_1;
        end
    end

    always_comb begin
        for (int c = 1; c <= 16; c++)
            up_0[c] = row_3_links_2[c - 1];
        for (int c = 0; c <= 15; c++)
            up_right_0[c] = row_3_links_2[16 + c];
        for (int c = 2; c <= 17; c++)
            up_left_0[c] = row_3_links_2[30 + c];
    end

    // ------------------------------------------------------------------------
    // Local-maximum test
    // ------------------------------------------------------------------------
    logic [15:0] peak [1:2];

    always_comb begin
        for (int r = 1; r <= 2; r++) begin
            for (int c = 1; c <= 16; c++) begin
                logic edge_left;
                logic edge_right;
                logic below;
                logic below_left;
                logic below_right;
                logic above;
                logic above_left;
                logic above_right;

                edge_left  = (c == 1)  & force_col_0;
                edge_right = (c == 16) & force_col_17;

                if (r == 1) begin
                    below       = up_0[c] | force_row_0;
                    below_left  = up_right_0[c - 1] | force_row_0 | edge_left;
                    below_right = up_left_0[c + 1] | force_row_0 | edge_right;
                    above       = ~up[1][c];
                    above_left  = ~up_left[1][c] | edge_left;
                    above_right = ~up_right[1][c] | edge_right;
                end else begin
                    below       = up[1][c];
                    below_left  = up_right[1][c - 1] | edge_left;
                    below_right = up_left[1][c + 1] | edge_right;
                    above       = ~up[2][c] | force_row_3;
                    above_left  = ~up_left[2][c] | force_row_3 | edge_left;
                    above_right = ~up_right[2][c] | force_row_3 | edge_right;
                end

                peak[r][c - 1] = (window[r][c] != 8'd0)
                               & (window[r][c] >= threshold)
                               & (right[r][c - 1] | edge_left)
                               & (~right[r][c] | edge_right)
                               & below & below_left & below_right
                               & above & above_left & above_right;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidate keys
    // ------------------------------------------------------------------------
    // A 2 x 2 block of rows 1 and 2 holds at most one peak, because its four
    // bins are all neighbours. Key = {count, ~bin}, so a larger key ranks
    // higher, and an empty slot is zero.
    logic [159:0] keys;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            logic [3:0]  flags;
            logic [7:0]  count;
            logic [11:0] bin;

            flags = {peak[2][2 * j + 1], peak[2][2 * j], peak[1][2 * j + 1], peak[1][2 * j]};
            count = ({8{flags[0]}} & window[1][2 * j + 1])
                  | ({8{flags[1]}} & window[1][2 * j + 2])
                  | ({8{flags[2]}} & window[2][2 * j + 1])
                  | ({8{flags[3]}} & window[2][2 * j + 2]);
            bin   = {pair, flags[2] | flags[3], half, 3'(j), flags[1] | flags[3]};
            keys[20 * j +: 20] = (|flags) ? {count, ~bin} : 20'd0;
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_last  <= 1'b0;
        end else begin
            cand_valid <= evaluate;
            cand_last  <= evaluate & (&eval_count);
        end
    end

    always_ff @(posedge gclk) begin
        if (evaluate)
            cand_keys <= keys;
    end

    // ------------------------------------------------------------------------
    // Spy words
    // ------------------------------------------------------------------------
    // Word w holds bins 4w to 4w + 3, all on ring row w[3] of the tile, at
    // bytes 2m and 2m + 1 of the even and odd phi banks (m = w[1:0]).
    logic [31:0] push_word;
    logic [32:0] fifo [SPY_DEPTH];
    logic [2:0]  fifo_read;
    logic [2:0]  fifo_write;

    always_comb begin
        logic [63:0] even_bank;
        logic [63:0] odd_bank;

        even_bank = push_count[3] ? tile_0[128 +: 64] : tile_0[0 +: 64];
        odd_bank  = push_count[3] ? tile_0[192 +: 64] : tile_0[64 +: 64];
        push_word = {odd_bank[16 * push_count[1:0] + 8 +: 8], even_bank[16 * push_count[1:0] + 8 +: 8],
                     odd_bank[16 * push_count[1:0] +: 8],     even_bank[16 * push_count[1:0] +: 8]};
    end

    // The pop comes from the egress, so it moves only the read pointer
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            fifo_count <= '0;
            fifo_read  <= '0;
            fifo_write <= '0;
        end else begin
            fifo_count <= fifo_count + 3'(spy_push) - 3'(spy_pop);
            if (spy_pop)
                fifo_read <= (fifo_read == 3'(SPY_DEPTH - 1)) ? 3'd0 : fifo_read + 3'd1;
            if (spy_push)
                fifo_write <= (fifo_write == 3'(SPY_DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (spy_push)
            fifo[fifo_write] <= {spy_push_last, push_word};
    end

    // The pointer never passes the last entry, but its code space does, and
    // an unguarded read there is unknown to the equivalence proof.
    logic [32:0] fifo_head;

    assign fifo_head = (fifo_read < 3'(SPY_DEPTH)) ? fifo[fifo_read] : fifo[0];
    assign spy_valid = (fifo_count != 3'd0);
    assign spy_word  = fifo_head[31:0];
    assign spy_last  = fifo_head[32];

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    assign idle   = ~busy;
    assign active = busy | read_valid | clear_1 | clear_2 | tile_valid_1 | tile_valid_2
                  | tile_valid_3 | cand_valid | spy_valid;

endmodule
