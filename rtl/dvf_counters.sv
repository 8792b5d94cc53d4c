// ============================================================================
// dvf_counters.sv
// Event, track, vote, drop and stall counters
// ============================================================================

module dvf_counters #(
    parameter int LANES = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       event_done,
    input  logic                       track_accepted,
    input  logic [3:0]                 bank_write,
    input  logic [LANES-1:0]           lane_drop,
    input  logic [$clog2(LANES+1)-1:0] stall_count,

    output logic [31:0]                cnt_events,
    output logic [31:0]                cnt_tracks,
    output logic [31:0]                cnt_votes,
    output logic [31:0]                cnt_drops,
    output logic [31:0]                cnt_stalls
);

    localparam int CW = $clog2(LANES + 1);

    // ------------------------------------------------------------------------
    // Increment register
    // ------------------------------------------------------------------------
    // The increments are registered first because stall_count comes
    // straight from the arbiter's grant logic. The counters trail by one cycle.
    logic [2:0]    vote_sum;
    logic [CW-1:0] drop_sum;
    logic          event_step_q;
    logic          track_step_q;
    logic [2:0]    vote_step_q;
    logic [CW-1:0] drop_step_q;
    logic [CW-1:0] stall_step_q;

    always_comb begin
        vote_sum = '0;
        for (int b = 0; b < 4; b++) vote_sum = vote_sum + 3'(bank_write[b]);
    end

    always_comb begin
        drop_sum = '0;
        for (int l = 0; l < LANES; l++) drop_sum = drop_sum + CW'(lane_drop[l]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_step_q <= 1'b0;
            track_step_q <= 1'b0;
            vote_step_q  <= '0;
            drop_step_q  <= '0;
            stall_step_q <= '0;
        end else begin
            event_step_q <= event_done;
            track_step_q <= track_accepted;
            vote_step_q  <= vote_sum;
            drop_step_q  <= drop_sum;
            stall_step_q <= stall_count;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    logic [31:0] events_q;
    logic [31:0] tracks_q;
    logic [31:0] votes_q;
    logic [31:0] drops_q;
    logic [31:0] stalls_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            events_q <= '0;
            tracks_q <= '0;
            votes_q  <= '0;
            drops_q  <= '0;
            stalls_q <= '0;
        end else begin
            if (event_step_q)  events_q <= events_q + 32'd1;
            if (track_step_q)  tracks_q <= tracks_q + 32'd1;
            if (|vote_step_q)  votes_q  <= votes_q + 32'(vote_step_q);
            if (|drop_step_q)  drops_q  <= drops_q + 32'(drop_step_q);
            if (|stall_step_q) stalls_q <= stalls_q + 32'(stall_step_q);
        end
    end

    assign cnt_events = events_q;
    assign cnt_tracks = tracks_q;
    assign cnt_votes  = votes_q;
    assign cnt_drops  = drops_q;
    assign cnt_stalls = stalls_q;

endmodule
