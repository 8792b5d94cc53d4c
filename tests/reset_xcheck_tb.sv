// ============================================================================
// reset_xcheck_tb.sv
// Four-state check of the outputs around each reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    parameter int LANES = 5;

    // ========================================================================
    // Settings
    // ========================================================================
    localparam real PERIOD       = 0.8928;
    localparam real SAMPLE_LEAD  = 0.020;
    localparam real DRIVE_DELAY  = 0.050;
    localparam real RESET_DELAY  = 0.100;
    localparam real STEP         = 0.001;
    localparam int  HOLD_EDGES   = 4;
    localparam int  SETTLE_EDGES = 200;
    localparam int  WAIT_LIMIT   = 2000;
    localparam int  SHOWN        = 20;

    localparam logic [11:0] CTRL        = 12'h000;
    localparam logic [11:0] THRESHOLD   = 12'h004;
    localparam logic [11:0] EVENT_COUNT = 12'h040;

    // ========================================================================
    // Clocks
    // ========================================================================
    // ctl_clk changes only at rising edges of clk and rises on every second
    // one. Outputs are sampled SAMPLE_LEAD ahead of each rising edge.
    logic   clk     = 0;
    logic   ctl_clk = 0;
    longint edges   = 0;
    real    edge_time;
    event   clk_sample;
    event   ctl_sample;

    initial forever begin
        edge_time = real'(edges + 1) * PERIOD;
        #(edge_time - SAMPLE_LEAD - $realtime);
        -> clk_sample;
        if ((edges + 1) % 2 == 0)
            -> ctl_sample;
        #(edge_time - $realtime);
        edges++;
        clk     = 1;
        ctl_clk = edges % 2 == 0;
        #(edge_time + PERIOD / 2.0 - $realtime);
        clk     = 0;
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    logic        rst_n       = 1;
    logic        ctl_rst_n   = 1;

    logic        trk_valid   = 0;
    logic        trk_ready;
    logic [95:0] trk_data    = '0;
    logic        trk_eoe     = 0;

    logic        vtx_valid;
    logic        vtx_ready   = 1;
    logic [31:0] vtx_data;
    logic        vtx_last;

    logic        axi_awvalid = 0;
    logic        axi_awready;
    logic [11:0] axi_awaddr  = '0;
    logic        axi_wvalid  = 0;
    logic        axi_wready;
    logic [31:0] axi_wdata   = '0;
    logic [3:0]  axi_wstrb   = '0;
    logic        axi_bvalid;
    logic        axi_bready  = 1;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 0;
    logic        axi_arready;
    logic [11:0] axi_araddr  = '0;
    logic        axi_rvalid;
    logic        axi_rready  = 1;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    logic [15:0] scan_out;

    dvf #(
        .LANES (LANES)
    ) u_dvf (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .trk_valid   (trk_valid),
        .trk_ready   (trk_ready),
        .trk_data    (trk_data),
        .trk_eoe     (trk_eoe),
        .vtx_valid   (vtx_valid),
        .vtx_ready   (vtx_ready),
        .vtx_data    (vtx_data),
        .vtx_last    (vtx_last),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Errors
    // ========================================================================
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= SHOWN)
            $display("error: %s", message);
        else if (errors == SHOWN + 1)
            $display("further errors are counted, not shown");
    endfunction

    // ========================================================================
    // Ready and valid outputs
    // ========================================================================
    localparam int OUTPUTS = 7;
    localparam logic [OUTPUTS-1:0] CLK_OUTPUTS  = 7'b0000011;
    localparam logic [OUTPUTS-1:0] CORE_OUTPUTS = 7'b0011111;
    localparam logic [OUTPUTS-1:0] CTL_OUTPUTS  = 7'b1111100;
    localparam logic [OUTPUTS-1:0] AXI_READIES  = 7'b0011100;

    const string OUTPUT_NAME [OUTPUTS] = '{"trk_ready", "vtx_valid", "axi_awready", "axi_wready",
                                          "axi_arready", "axi_bvalid", "axi_rvalid"};

    logic [OUTPUTS-1:0] ready_valid;
    realtime            changed [OUTPUTS];

    assign ready_valid = {axi_rvalid, axi_bvalid, axi_arready, axi_wready, axi_awready, vtx_valid, trk_ready};

    // Every change of a ready or valid output, once its domain has been
    // reset, must fall on a rising edge of its own clock.
    bit      core_seen;
    bit      ctl_seen;
    realtime last_clk_edge;
    realtime last_ctl_edge;
    int      off_edge;

    always @(posedge clk)
        last_clk_edge = $realtime;

    always @(posedge ctl_clk)
        last_ctl_edge = $realtime;

    for (genvar i = 0; i < OUTPUTS; i++) begin : g_changed
        always @(ready_valid[i]) begin
            changed[i] = $realtime;
            if ((CLK_OUTPUTS[i] ? core_seen : ctl_seen && core_seen) &&
                $realtime != (CLK_OUTPUTS[i] ? last_clk_edge : last_ctl_edge)) begin
                off_edge++;
                fail($sformatf("%s changed to %b at %.4f ns, between edges of its clock",
                               OUTPUT_NAME[i], ready_valid[i], $realtime));
            end
        end
    end

    // ========================================================================
    // Reset state
    // ========================================================================
    // Both edges of a reset pass a two-stage synchronizer, so the ready and
    // valid outputs are low from the third edge of their clock after the
    // reset input falls until the third edge after it rises. Edges are
    // counted from each fall and from each release. An output is first
    // expected known once its domain's reset has reached it.
    localparam int REACH_EDGES = 3;

    int      core_clk_edges;
    int      core_ctl_edges;
    int      ctl_edges;
    int      core_clk_low;
    int      core_ctl_low;
    int      ctl_low;
    int      core_reset_edges;
    int      assertions;
    int      outputs_high;

    always @(posedge clk) begin
        core_clk_edges = rst_n ? core_clk_edges + 1 : 0;
        core_clk_low   = rst_n ? 0 : core_clk_low + 1;
        if (core_seen && rst_n === 1'b0)
            core_reset_edges++;
    end

    always @(posedge ctl_clk) begin
        core_ctl_edges = rst_n ? core_ctl_edges + 1 : 0;
        core_ctl_low   = rst_n ? 0 : core_ctl_low + 1;
        ctl_edges      = ctl_rst_n ? ctl_edges + 1 : 0;
        ctl_low        = ctl_rst_n ? 0 : ctl_low + 1;
        if (ctl_low >= REACH_EDGES && core_ctl_low >= REACH_EDGES)
            ctl_seen = 1;
    end

    always @(posedge clk) begin
        if (core_clk_low >= REACH_EDGES)
            core_seen = 1;
    end

    // Low from the third edge after the fall until the third after the release
    function automatic bit held_low(logic reset_n, int low_edges, int high_edges);
        return reset_n !== 1'b1 ? low_edges >= REACH_EDGES : high_edges < REACH_EDGES;
    endfunction

    // ========================================================================
    // Sampled checks
    // ========================================================================
    int clk_samples;
    int ctl_samples;
    int unknown;

    logic sampled_trk_ready;
    logic sampled_awready;
    logic sampled_wready;
    logic sampled_arready;

    function automatic void must_be_known(string name, logic [31:0] value);
        if ($isunknown(value)) begin
            unknown++;
            fail($sformatf("%s is %0h at the sample before the edge at %.4f ns", name, value, edge_time));
        end
    endfunction

    function automatic void must_be_low(logic [OUTPUTS-1:0] which, string reason);
        for (int i = 0; i < OUTPUTS; i++)
            if (which[i] && ready_valid[i] !== 1'b0)
                fail($sformatf("%s is %b at the sample before the edge at %.4f ns, %s",
                               OUTPUT_NAME[i], ready_valid[i], edge_time, reason));
    endfunction

    always @(clk_sample) begin
        sampled_trk_ready = trk_ready;
        if (core_seen && ctl_seen) begin
            clk_samples++;
            must_be_known("trk_ready", trk_ready);
            must_be_known("vtx_valid", vtx_valid);
            must_be_known("vtx_last", vtx_last);
            if (vtx_valid === 1'b1)
                must_be_known("vtx_data", vtx_data);
            if (held_low(rst_n, core_clk_low, core_clk_edges))
                must_be_low(CLK_OUTPUTS, "within the core reset");
        end
    end

    always @(ctl_sample) begin
        sampled_awready = axi_awready;
        sampled_wready  = axi_wready;
        sampled_arready = axi_arready;
        if (core_seen && ctl_seen) begin
            ctl_samples++;
            must_be_known("axi_awready", axi_awready);
            must_be_known("axi_wready", axi_wready);
            must_be_known("axi_arready", axi_arready);
            must_be_known("axi_bvalid", axi_bvalid);
            must_be_known("axi_rvalid", axi_rvalid);
            if (axi_bvalid === 1'b1)
                must_be_known("axi_bresp", axi_bresp);
            if (axi_rvalid === 1'b1) begin
                must_be_known("axi_rdata", axi_rdata);
                must_be_known("axi_rresp", axi_rresp);
            end
            if (held_low(ctl_rst_n, ctl_low, ctl_edges))
                must_be_low(CTL_OUTPUTS, "within the control reset");
            if (held_low(rst_n, core_ctl_low, core_ctl_edges))
                must_be_low(AXI_READIES, "within the core reset");
        end
    end

    // ========================================================================
    // Reset assertion
    // ========================================================================
    // The reset input is asserted inside a clock period. No ready or valid
    // output may change then, and each affected one must be low after the
    // third edge of its own clock. A handshake can lower it earlier, so the
    // edge at which it falls is left to the testbench, and only the rule
    // that it changes at edges of its clock is held here.
    task automatic assert_resets(bit core, bit control, string label);
        logic [OUTPUTS-1:0] previous = ready_valid;
        logic [OUTPUTS-1:0] affected = (core ? CORE_OUTPUTS : '0) | (control ? CTL_OUTPUTS : '0);
        realtime            asserted = $realtime;
        realtime            clk_reach;
        realtime            ctl_reach;
        int                 clk_count;
        int                 ctl_count;
        string              high     = "";
        string              unset    = "";

        if (core)
            rst_n = 0;
        if (control)
            ctl_rst_n = 0;
        assertions++;

        for (int i = 0; i < OUTPUTS; i++) begin
            if (affected[i] && previous[i] === 1'b1) begin
                high = {high, " ", OUTPUT_NAME[i]};
                outputs_high++;
            end else if (affected[i] && previous[i] !== 1'b0) begin
                unset = {unset, " ", OUTPUT_NAME[i]};
            end
        end
        $display("reset %s: asserted at %.4f ns, high before:%s%s%s", label, asserted,
                 high.len() ? high : " none", unset.len() ? ", unknown before:" : "", unset);

        #(STEP);
        for (int i = 0; i < OUTPUTS; i++)
            if (changed[i] == asserted && previous[i] !== 1'bx)
                fail($sformatf("%s: %s changed at the assertion, %.4f ns, between clock edges",
                               label, OUTPUT_NAME[i], asserted));

        // ctl_clk rises with every second clk edge, so its third edge after
        // the assertion is also the last of the clk edges counted here.
        clk_count = 0;
        ctl_count = 0;
        while (ctl_count < REACH_EDGES) begin
            @(posedge clk);
            #(STEP);
            clk_count++;
            if (clk_count == REACH_EDGES)
                clk_reach = last_clk_edge;
            if (last_ctl_edge == last_clk_edge)
                ctl_count++;
        end
        ctl_reach = last_ctl_edge;

        for (int i = 0; i < OUTPUTS; i++) begin
            realtime reach = CLK_OUTPUTS[i] ? clk_reach : ctl_reach;
            if (!affected[i])
                continue;
            if (ready_valid[i] !== 1'b0)
                fail($sformatf("%s: %s is %b after the third edge of its clock, at %.4f ns",
                               label, OUTPUT_NAME[i], ready_valid[i], reach));
        end
    endtask

    task automatic release_resets(bit core, bit control);
        if (core)
            rst_n = 1;
        if (control)
            ctl_rst_n = 1;
    endtask

    // ========================================================================
    // Port sequences
    // ========================================================================
    task automatic after_clk_edges(int count, real delay = DRIVE_DELAY);
        repeat (count) @(posedge clk);
        #(delay);
    endtask

    task automatic after_ctl_edges(int count, real delay = DRIVE_DELAY);
        repeat (count) @(posedge ctl_clk);
        #(delay);
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        int waited = 0;

        after_ctl_edges(1);
        axi_awvalid = 1;
        axi_awaddr  = address;
        axi_wvalid  = 1;
        axi_wdata   = data;
        axi_wstrb   = '1;
        do begin
            @(posedge ctl_clk);
            waited++;
        end while (!(sampled_awready === 1'b1 && sampled_wready === 1'b1) && waited < WAIT_LIMIT);
        if (waited == WAIT_LIMIT)
            fail($sformatf("write to %h not accepted", address));
        #(DRIVE_DELAY);
        axi_awvalid = 0;
        axi_wvalid  = 0;
    endtask

    task automatic read_taken();
        int waited = 0;

        do begin
            @(posedge ctl_clk);
            waited++;
        end while (sampled_arready !== 1'b1 && waited < WAIT_LIMIT);
        if (waited == WAIT_LIMIT)
            fail($sformatf("read of %h not accepted", axi_araddr));
        #(DRIVE_DELAY);
        axi_arvalid = 0;
    endtask

    task automatic axi_read(logic [11:0] address);
        after_ctl_edges(1);
        axi_arvalid = 1;
        axi_araddr  = address;
        read_taken();
    endtask

    task automatic end_of_event();
        int waited = 0;

        after_clk_edges(1);
        trk_valid = 1;
        trk_eoe   = 1;
        do begin
            @(posedge clk);
            waited++;
        end while (sampled_trk_ready !== 1'b1 && waited < WAIT_LIMIT);
        if (waited == WAIT_LIMIT)
            fail("end-of-event beat not accepted");
        #(DRIVE_DELAY);
        trk_valid = 0;
        trk_eoe   = 0;
    endtask

    // Waits, RESET_DELAY after each ctl_clk edge, until every named output is high
    task automatic until_high(logic [OUTPUTS-1:0] which, string label);
        int waited = 0;

        do begin
            after_ctl_edges(1, RESET_DELAY);
            waited++;
        end while ((ready_valid & which) !== which && waited < WAIT_LIMIT);
        if (waited == WAIT_LIMIT)
            fail($sformatf("%s: outputs %b never all high", label, which));
    endtask

    // A new empty event leaves its no-vertex word waiting on vtx_valid
    task automatic vertex_word_waiting();
        axi_write(CTRL, 32'h1);
        until_high(7'b0000001, "enable");
        vtx_ready = 0;
        end_of_event();
        until_high(7'b0000011, "vertex word");
    endtask

    // ========================================================================
    // Unit clock gates
    // ========================================================================
    event wrap_up;
    int   gates;
    int   gates_open;

    bind dvf_clock_gate gate_reset_check u_reset_check (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (enable),
        .gclk   (gclk)
    );

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        // both resets from the unknown start
        #(0.2 - $realtime);
        assert_resets(0, 1, "ctl_rst_n alone from X");
        #(0.3);
        assert_resets(1, 0, "rst_n with ctl_rst_n from X");
        after_ctl_edges(HOLD_EDGES, RESET_DELAY);
        release_resets(0, 1);
        after_ctl_edges(2, RESET_DELAY);
        release_resets(1, 0);
        after_clk_edges(SETTLE_EDGES);

        // control reset with a write offered
        axi_write(CTRL, 32'h1);
        after_ctl_edges(1);
        axi_awvalid = 1;
        axi_awaddr  = THRESHOLD;
        axi_wvalid  = 1;
        axi_wdata   = 32'h3;
        until_high(7'b0001100, "write offered");
        assert_resets(0, 1, "ctl_rst_n alone, write offered");
        axi_awvalid = 0;
        axi_wvalid  = 0;
        after_ctl_edges(HOLD_EDGES, RESET_DELAY);
        release_resets(0, 1);
        after_clk_edges(SETTLE_EDGES);

        // control reset with both responses held
        axi_bready = 0;
        axi_rready = 0;
        axi_write(THRESHOLD, 32'h5);
        axi_read(THRESHOLD);
        until_high(7'b1100000, "responses held");
        assert_resets(0, 1, "ctl_rst_n alone, responses held");
        axi_bready = 1;
        axi_rready = 1;
        after_ctl_edges(HOLD_EDGES, RESET_DELAY);
        release_resets(0, 1);
        after_clk_edges(SETTLE_EDGES);

        // core reset with trk_ready, vtx_valid and axi_arready high
        vertex_word_waiting();
        axi_arvalid = 1;
        axi_araddr  = EVENT_COUNT;
        until_high(7'b0010011, "read offered");
        assert_resets(1, 0, "rst_n alone, read offered");
        after_ctl_edges(HOLD_EDGES, RESET_DELAY);
        release_resets(1, 0);
        read_taken();
        vtx_ready = 1;
        after_clk_edges(SETTLE_EDGES);

        // both resets at once with trk_ready, vtx_valid and axi_bvalid high
        vertex_word_waiting();
        axi_bready = 0;
        axi_write(THRESHOLD, 32'h7);
        until_high(7'b0100011, "write response held");
        assert_resets(1, 1, "both at once, write response held");
        after_ctl_edges(HOLD_EDGES, RESET_DELAY);
        release_resets(1, 1);
        axi_bready = 1;
        vtx_ready  = 1;
        after_clk_edges(SETTLE_EDGES);

        // ====================================================================
        // Summary
        // ====================================================================
        -> wrap_up;
        #(STEP);
        $display("four-state: %0d clk and %0d ctl_clk samples checked, %0d unknown outputs",
                 clk_samples, ctl_samples, unknown);
        $display("reset steps: %0d assertions, %0d outputs high before them, %0d changes between edges",
                 assertions, outputs_high, off_edge);
        $display("clock gates: %0d of %0d open at all %0d clk edges in core reset",
                 gates_open, gates, core_reset_edges);
        if (gates == 0)
            fail("no unit clock gate found");
        if (errors)
            $error("reset xcheck: FAIL, %0d errors", errors);
        else
            $display("reset xcheck: PASS");
        $finish;
    end

endmodule

// ============================================================================
// Unit clock gate in reset
// ============================================================================
// Every clk edge while the gate's reset is low must reach the registers
// behind it. An X on the gated clock fails too. Four-state simulation takes
// 0 to X as a rising edge and resets the registers anyway, so the outputs
// alone would not show a gate that stays shut.
module gate_reset_check (
    input logic clk,
    input logic rst_n,
    input logic enable,
    input logic gclk
);

    int reset_edges;

    initial reset_xcheck_tb.gates++;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            #(reset_xcheck_tb.STEP);
            if (gclk === 1'b1)
                reset_edges++;
            else
                reset_xcheck_tb.fail($sformatf("%m: gated clock is %b 1 ps after the clk edge at %.4f ns in reset",
                                               gclk, $realtime - reset_xcheck_tb.STEP));
        end
    end

    always @(reset_xcheck_tb.clk_sample)
        if (reset_edges > 0 && $isunknown(enable))
            reset_xcheck_tb.fail($sformatf("%m: enable is %b after the gate saw reset", enable));

    always @(reset_xcheck_tb.wrap_up)
        if (reset_edges >= reset_xcheck_tb.core_reset_edges)
            reset_xcheck_tb.gates_open++;
        else
            reset_xcheck_tb.fail($sformatf("%m: open at %0d of %0d clk edges in reset",
                                           reset_edges, reset_xcheck_tb.core_reset_edges));

endmodule
