// ============================================================================
// dvf_ingress.sv
// Track input, FIFO, lane dispatch and event barrier
// ============================================================================

module dvf_ingress #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             port_rst_n,

    // track port
    input  logic             trk_valid,
    output logic             trk_ready,
    input  logic [65:0]      trk_data,
    input  logic             trk_eoe,

    // control
    input  logic             cfg_enable,
    input  logic             fill_start,
    input  logic             votes_idle,

    // lanes
    input  logic [LANES-1:0] lane_free,
    output logic [LANES-1:0] lane_start,
    output logic [65:0]      lane_track,

    // event pulses
    output logic             first_dispatch,
    output logic             event_done,
    output logic             track_accepted,
    output logic             idle
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    logic        ready_q;
    logic        accept;
    logic        in_valid;
    logic        in_eoe;
    logic [65:0] in_data;

    assign accept = trk_valid & ready_q;

    always_ff @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    // Data is captured at every edge, which keeps the pins off any enable.
    // It is read only in the cycle after an accepted beat, so whatever the
    // pins carry at other edges is never used.
    always_ff @(posedge clk) begin
        in_data <= trk_data;
        in_eoe  <= trk_eoe;
    end

    assign trk_ready      = ready_q;
    assign track_accepted = in_valid & ~in_eoe;

    // ------------------------------------------------------------------------
    // Beat FIFO
    // ------------------------------------------------------------------------
    logic [65:0] fifo_data [4];
    logic [3:0]  fifo_eoe;
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [2:0]  fifo_count;
    logic [2:0]  count_next;
    logic        head_valid;
    logic        head_eoe;
    logic        pop;

    assign head_valid = (fifo_count != 3'd0);
    assign head_eoe   = fifo_eoe[read_ptr];
    assign lane_track = fifo_data[read_ptr];
    assign count_next = fifo_count + {2'd0, in_valid} - {2'd0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr  <= 2'd0;
            read_ptr   <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (in_valid)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
            fifo_count <= count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            fifo_data[write_ptr] <= in_data;
            fifo_eoe[write_ptr]  <= in_eoe;
        end
    end

    // ------------------------------------------------------------------------
    // Ready and event framing
    // ------------------------------------------------------------------------
    // Ready is registered, so a beat can still arrive in the cycle after it
    // falls. It stays high only while the FIFO and the input register
    // together leave a slot for that beat.
    logic primed;
    logic event_open;
    logic open_next;
    logic room_next;

    assign open_next = accept ? ~trk_eoe : event_open;
    assign room_next = accept ? (count_next <= 3'd2) : (count_next <= 3'd3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            primed     <= 1'b0;
            event_open <= 1'b0;
        end else begin
            primed     <= primed | fill_start;
            event_open <= open_next;
        end
    end

    // The ready register takes the reset one edge ahead of the logic, so
    // a beat taken at its last high edge still finds the logic running.
    always_ff @(posedge clk) begin
        if (!port_rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= (primed | fill_start) & (open_next | cfg_enable) & room_next;
    end

    // ------------------------------------------------------------------------
    // Dispatch and end-of-event barrier
    // ------------------------------------------------------------------------
    logic filling;
    logic dispatched;
    logic idle_q;
    logic dispatch;

    assign dispatch       = head_valid & ~head_eoe & filling & (|lane_free);
    assign lane_start     = dispatch ? (lane_free & (~lane_free + 1'b1)) : '0;
    assign first_dispatch = dispatch & ~dispatched;
    assign event_done     = head_valid & head_eoe & filling & idle_q;
    assign pop            = dispatch | event_done;

    // A lane that starts now only reports busy from the next cycle, so the
    // idle sample taken in a dispatch cycle is discarded.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filling    <= 1'b0;
            dispatched <= 1'b0;
            idle_q     <= 1'b0;
        end else begin
            if (fill_start)
                filling <= 1'b1;
            else if (event_done)
                filling <= 1'b0;

            if (event_done)
                dispatched <= 1'b0;
            else if (dispatch)
                dispatched <= 1'b1;

            idle_q <= votes_idle & ~dispatch;
        end
    end

    assign idle = ~in_valid & ~head_valid & ~event_open & votes_idle;

endmodule
