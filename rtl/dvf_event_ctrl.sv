// ============================================================================
// dvf_event_ctrl.sv
// Copy swap, event sequencing and fill time
// ============================================================================

module dvf_event_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_spy,
    input  logic [7:0]  cfg_threshold,

    input  logic        event_done,
    input  logic        first_dispatch,
    input  logic        ingress_idle,
    input  logic [3:0]  bank_write,
    input  logic        readout_idle,

    output logic        fill_copy,
    output logic        fill_start,
    output logic        scan_start,
    output logic        spy_event,
    output logic [7:0]  threshold_event,
    output logic [7:0]  event_number,
    output logic        event_restart,
    output logic        status_idle,

    output logic        init_clear,
    output logic [6:0]  init_addr,

    output logic [31:0] fill_last,
    output logic [31:0] fill_max
);

    // ------------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------------
    logic clearing;
    logic clear_done;

    assign clear_done = clearing & (&init_addr);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing  <= 1'b1;
            init_addr <= '0;
        end else if (clearing) begin
            clearing  <= ~clear_done;
            init_addr <= init_addr + 7'd1;
        end
    end

    assign init_clear = clearing & rst_n;

    // ------------------------------------------------------------------------
    // Copy swap
    // ------------------------------------------------------------------------
    logic       done_pending;
    logic       swap;
    logic [7:0] fill_event;
    logic       restart_pending;

    assign swap = (done_pending | event_done) & readout_idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_pending    <= 1'b0;
            fill_copy       <= 1'b0;
            fill_start      <= 1'b0;
            scan_start      <= 1'b0;
            fill_event      <= '0;
            spy_event       <= 1'b0;
            threshold_event <= '0;
            event_number    <= '0;
            restart_pending <= 1'b1;
            event_restart   <= 1'b0;
            status_idle     <= 1'b1;
        end else begin
            done_pending <= (done_pending | event_done) & ~swap;
            fill_start   <= swap | clear_done;
            scan_start   <= swap;
            status_idle  <= ingress_idle & ~event_done & ~done_pending;
            if (swap) begin
                restart_pending <= 1'b0;
                event_restart   <= restart_pending;
                fill_copy       <= ~fill_copy;
                fill_event      <= fill_event + 8'd1;
                spy_event       <= cfg_spy;
                threshold_event <= cfg_threshold;
                event_number    <= fill_event;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill time
    // ------------------------------------------------------------------------
    // The count in a cycle is the number of edges since the first track
    // entered its lane, so a write in that cycle lands at exactly that count.
    logic        measuring;
    logic [15:0] cycles_low;
    logic [15:0] cycles_high;
    logic        low_full;
    logic [31:0] fill_cycles;
    logic [31:0] fill_recorded;

    always_ff @(posedge clk) begin
        if (!rst_n)
            measuring <= 1'b0;
        else if (first_dispatch)
            measuring <= 1'b1;
        else if (event_done)
            measuring <= 1'b0;
    end

    // The upper half steps on a carry flag registered one count early, to
    // split the 32-bit increment into two short ones.
    always_ff @(posedge clk) begin
        if (first_dispatch) begin
            cycles_low  <= 16'd1;
            cycles_high <= '0;
            low_full    <= 1'b0;
        end else if (measuring) begin
            cycles_low  <= cycles_low + 16'd1;
            low_full    <= (cycles_low == 16'hfffe);
            if (low_full)
                cycles_high <= cycles_high + 16'd1;
        end
    end

    assign fill_cycles = {cycles_high, cycles_low};

    // Last write of the event, published at its end
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_recorded <= '0;
            fill_last     <= '0;
            fill_max      <= '0;
        end else if (event_done) begin
            fill_recorded <= '0;
            fill_last     <= fill_recorded;
            if (fill_recorded > fill_max)
                fill_max <= fill_recorded;
        end else if (|bank_write) begin
            fill_recorded <= fill_cycles;
        end
    end

endmodule
