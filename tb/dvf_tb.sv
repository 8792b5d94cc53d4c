// ============================================================================
// dvf_tb.sv
// Self-checking top-level testbench of the vertex finder
// ============================================================================

`timescale 1ns/1ps

module dvf_tb;

    // ========================================================================
    // Settings
    // ========================================================================
    localparam int  STIM_DEPTH  = 65536;
    localparam int  WORD_DEPTH  = 262144;
    localparam int  EVENT_DEPTH = 16384;
    localparam int  CASE_DEPTH  = 4;
    localparam int  IDLE_LIMIT  = 20000;
    localparam int  CYCLE_LIMIT = 200000;
    localparam int  SPY_WORDS   = 1024;
    localparam int  LIST_WORDS  = 8;
    localparam real SAMPLE_LEAD = 0.020;
    localparam real DRIVE_DELAY = 0.050;
    localparam real RESET_LEAD  = 0.100;

    localparam logic [11:0] CTRL        = 12'h000;
    localparam logic [11:0] THRESHOLD   = 12'h004;
    localparam logic [11:0] PHI_BINNING = 12'h008;
    localparam logic [11:0] Z_BINNING   = 12'h00C;
    localparam logic [11:0] STATUS      = 12'h010;
    localparam logic [11:0] EVENT_COUNT = 12'h040;
    localparam logic [11:0] TRACK_COUNT = 12'h044;
    localparam logic [11:0] VOTE_COUNT  = 12'h048;
    localparam logic [11:0] DROP_COUNT  = 12'h04C;
    localparam logic [11:0] STALL_COUNT = 12'h050;
    localparam logic [11:0] FILL_LAST   = 12'h054;
    localparam logic [11:0] FILL_MAX    = 12'h058;

    string test_name = "random";
    string case_dir  = "tests/cases";
    int    seed      = 1;
    real   period_ns = 0.8928;

    // ========================================================================
    // Clocks
    // ========================================================================
    // Both clocks and the sample and drive strobes come from one loop, so
    // ctl_clk rises exactly on every second rising edge of clk. Outputs are
    // sampled SAMPLE_LEAD before an edge and inputs change DRIVE_DELAY after.
    logic   clk        = 0;
    logic   ctl_clk    = 0;
    logic   clk_sample = 0;
    logic   clk_drive  = 0;
    logic   ctl_sample = 0;
    logic   ctl_drive  = 0;
    longint cycle      = 0;

    initial begin
        real edge_time;

        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            edge_time = real'(cycle + 1) * period_ns;
            #(edge_time - SAMPLE_LEAD - $realtime);
            clk_sample = 1;
            ctl_sample = (cycle + 1) % 2 == 0;
            #(edge_time - $realtime);
            cycle++;
            clk        = 1;
            ctl_clk    = cycle % 2 == 0;
            clk_sample = 0;
            ctl_sample = 0;
            #(edge_time + DRIVE_DELAY - $realtime);
            clk_drive = 1;
            ctl_drive = ctl_clk;
            #(edge_time + period_ns / 2.0 - $realtime);
            clk       = 0;
            clk_drive = 0;
            ctl_drive = 0;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    // Resets fall shortly after time zero, ahead of the first clock edge,
    // so the synchronizers see an asserting edge from any start state.
    logic        rst_n     = 1;
    logic        ctl_rst_n = 1;
    logic        scan_mode = 0;

    initial begin
        #0.1;
        rst_n     = 0;
        ctl_rst_n = 0;
    end

    logic        trk_valid = 0;
    logic        trk_ready;
    logic [95:0] trk_data  = '0;
    logic        trk_eoe   = 0;

    logic        vtx_valid;
    logic        vtx_ready = 0;
    logic [31:0] vtx_data;
    logic        vtx_last;

    logic        axi_awvalid, axi_awready;
    logic [11:0] axi_awaddr;
    logic        axi_wvalid, axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_bvalid, axi_bready;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid, axi_arready;
    logic [11:0] axi_araddr;
    logic        axi_rvalid, axi_rready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    logic [15:0] scan_out;

    dvf dut (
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
        .scan_mode   (scan_mode),
        .scan_in     (16'h0000),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Reset synchronizer models
    // ========================================================================
    // Each flag is high after an edge at which the valid and ready registers
    // of its domain take the reset: the third edge after the reset input
    // falls, or in scan mode the first. The edge times serve the check that
    // those outputs change only at an edge of their own clock.
    logic [1:0] core_stages     = 2'b11;
    logic [1:0] control_stages  = 2'b11;
    logic [1:0] core_ctl_stages = 2'b11;
    logic       core_clear      = 0;
    logic       control_clear   = 0;
    logic       core_ctl_clear  = 0;
    realtime    clk_edge_time   = 0;
    realtime    ctl_edge_time   = 0;

    always @(posedge clk) begin
        clk_edge_time = $realtime;
        core_clear    = scan_mode ? !rst_n : !core_stages[1];
        core_stages   = {core_stages[0], rst_n};
    end

    always @(posedge ctl_clk) begin
        ctl_edge_time   = $realtime;
        control_clear   = scan_mode ? !ctl_rst_n : !control_stages[1];
        core_ctl_clear  = scan_mode ? !rst_n : !core_ctl_stages[1];
        control_stages  = {control_stages[0], ctl_rst_n};
        core_ctl_stages = {core_ctl_stages[0], rst_n};
    end

    // ========================================================================
    // AXI master
    // ========================================================================
    logic checks_on         = 0;
    int   axi_stall_pct     = 0;
    logic axi_force_ready   = 0;
    logic axi_hold          = 0;
    logic axi_wait_valid    = 0;
    logic axi_abort         = 0;
    int   axi_errors;
    int   axi_handshakes;

    dvf_tb_axi axi (
        .ctl_sample  (ctl_sample),
        .ctl_drive   (ctl_drive),
        .control_clear (control_clear),
        .core_clear  (core_ctl_clear),
        .checks_on   (checks_on),
        .seed        (seed),
        .stall_pct   (axi_stall_pct),
        .force_ready (axi_force_ready),
        .hold_responses (axi_hold),
        .wait_valid  (axi_wait_valid),
        .abort       (axi_abort),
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
        .errors      (axi_errors),
        .handshakes  (axi_handshakes)
    );

    // Cycles of the latest write response and read address handshakes, and
    // of every read address handshake while read_edges_on is set
    longint b_cycle       = 0;
    longint ar_cycle      = 0;
    int     r_handshakes  = 0;
    logic   read_edges_on = 0;
    longint read_edges [$];

    initial forever begin
        @(posedge ctl_sample);
        if (axi_bvalid && axi_bready)
            b_cycle = cycle + 1;
        if (axi_arvalid && axi_arready) begin
            ar_cycle = cycle + 1;
            if (read_edges_on)
                read_edges.push_back(cycle + 1);
        end
        if (axi_rvalid && axi_rready)
            r_handshakes++;
    end

    // ========================================================================
    // Errors and random numbers
    // ========================================================================
    int errors   = 0;
    int progress = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 100)
            $display("[%0.3f ns, cycle %0d] ERROR %s", $realtime, cycle, text);
        else if (errors == 101)
            $display("[%0.3f ns, cycle %0d] ERROR more errors follow, not printed", $realtime, cycle);
    endtask

    logic [63:0] random_state = 64'h0;

    function automatic logic [31:0] random32();
        if (random_state == 0)
            random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0] ^ random_state[63:32];
    endfunction

    // Mostly independent stalls, with an occasional long burst.
    function automatic logic stall_now(input int percent, inout int burst);
        if (percent == 0)
            return 0;
        if (burst > 0) begin
            burst--;
            return 1;
        end
        if (random32() % 128 == 0) begin
            burst = 8 + int'(random32() % 32);
            return 1;
        end
        return (random32() % 100) < percent;
    endfunction

    // ========================================================================
    // Test cases
    // ========================================================================
    logic [79:0] stim  [STIM_DEPTH];
    logic [32:0] words [WORD_DEPTH];
    int          record_event       [STIM_DEPTH];
    int          event_first_word   [EVENT_DEPTH];
    int          event_word_count   [EVENT_DEPTH];
    int          event_last_record  [EVENT_DEPTH];
    int          event_track_count  [EVENT_DEPTH];
    int          case_stim_base     [CASE_DEPTH];
    int          case_records       [CASE_DEPTH];
    int          case_event_base    [CASE_DEPTH];
    int          case_events        [CASE_DEPTH];
    int          case_prefix        [CASE_DEPTH];
    int          stim_used   = 0;
    int          words_used  = 0;
    int          events_used = 0;
    int          cases_used  = 0;

    task automatic load_case(input string name, output int id);
        string       stim_file;
        string       word_file;
        int          file;
        int          count;
        int          base;
        int          found;
        int          first;
        int          tracks;
        logic        open;
        logic [79:0] record;

        stim_file = {case_dir, "/", name, ".stim.hex"};
        word_file = {case_dir, "/", name, ".expect.hex"};
        id = cases_used++;
        case_records[id]    = 0;
        case_events[id]     = 0;
        case_prefix[id]     = 0;
        case_stim_base[id]  = stim_used + 1;
        case_event_base[id] = events_used;

        file = $fopen(stim_file, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", stim_file));
            return;
        end
        $fclose(file);
        file = $fopen(word_file, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", word_file));
            return;
        end
        $fclose(file);

        // stimulus records
        $readmemh(stim_file, stim, stim_used);
        count = int'(stim[stim_used]);
        if (stim_used + 1 + count > STIM_DEPTH) begin
            fail($sformatf("%s: %0d records do not fit", stim_file, count));
            return;
        end
        base  = stim_used + 1;
        found = 0;
        open  = 0;
        case_prefix[id] = -1;
        for (int r = 0; r < count; r++) begin
            record = stim[base + r];
            record_event[base + r] = -1;
            if (record[79:76] != 4'd1)
                continue;
            if (case_prefix[id] < 0)
                case_prefix[id] = r;
            if (!open) begin
                tracks = 0;
                open   = 1;
            end
            record_event[base + r] = found;
            if (record[66]) begin
                event_last_record[events_used + found] = r;
                event_track_count[events_used + found] = tracks;
                open = 0;
                found++;
            end else
                tracks++;
        end
        if (case_prefix[id] < 0)
            case_prefix[id] = count;
        if (open)
            fail($sformatf("%s ends inside an event", stim_file));
        case_records[id] = count;
        case_events[id]  = found;
        stim_used        = base + count;

        // expected words, split into events at vtx_last
        $readmemh(word_file, words, words_used);
        count = int'(words[words_used]);
        if (words_used + 1 + count > WORD_DEPTH) begin
            fail($sformatf("%s: %0d words do not fit", word_file, count));
            return;
        end
        base  = words_used + 1;
        first = base;
        found = 0;
        for (int i = 0; i < count; i++) begin
            if (!words[base + i][32])
                continue;
            if (found < case_events[id]) begin
                event_first_word[events_used + found] = first;
                event_word_count[events_used + found] = base + i + 1 - first;
            end
            found++;
            first = base + i + 1;
        end
        if (first != base + count)
            fail($sformatf("%s ends inside an event", word_file));
        if (found != case_events[id])
            fail($sformatf("case %s: %0d events in the stimulus, %0d in the expected words",
                           name, case_events[id], found));
        words_used   = base + count;
        events_used += case_events[id];
        $display("case %s: %0d records, %0d events, %0d expected words",
                 name, case_records[id], case_events[id], count);
    endtask

    function automatic int tracks_in(input int id, input int first, input int last);
        int total = 0;
        for (int k = first; k <= last; k++)
            total += event_track_count[case_event_base[id] + k];
        return total;
    endfunction

    // ========================================================================
    // Register shadow
    // ========================================================================
    logic [31:0] shadow [1024];

    initial begin
        for (int i = 0; i < 1024; i++)
            shadow[i] = '0;
        forever begin
            @(posedge control_clear);
            for (int i = 0; i < 1024; i++)
                shadow[i] = '0;
        end
    end

    function automatic logic [31:0] register_mask(input logic [11:0] address);
        logic [9:0] word = address[11:2];
        if (word == 10'h000)                     return 32'h0000_0003;
        if (word == 10'h001)                     return 32'h0000_00FF;
        if (word == 10'h002 || word == 10'h003)  return 32'h000F_FFFF;
        if (word >= 10'h040 && word < 10'h060)   return 32'hFFFF_FFFF;
        if (word >= 10'h060 && word < 10'h080)   return 32'h0000_FFFF;
        return 32'h0;
    endfunction

    function automatic logic is_counter(input logic [11:0] address);
        return address[11:2] >= 10'h010 && address[11:2] <= 10'h016;
    endfunction

    function automatic logic is_read_only(input logic [11:0] address);
        return is_counter(address) || address[11:2] == STATUS[11:2];
    endfunction

    function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data,
                                         input logic [3:0] strobes);
        logic [31:0] bytes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
        logic [9:0]  word  = address[11:2];
        shadow[word] = ((shadow[word] & ~bytes) | (data & bytes)) & register_mask(address);
    endfunction

    function automatic string register_name(input logic [11:0] address);
        case (address & 12'hFFC)
            CTRL:        return "CTRL";
            THRESHOLD:   return "THRESHOLD";
            PHI_BINNING: return "PHI_BINNING";
            Z_BINNING:   return "Z_BINNING";
            STATUS:      return "STATUS";
            EVENT_COUNT: return "EVENT_COUNT";
            TRACK_COUNT: return "TRACK_COUNT";
            VOTE_COUNT:  return "VOTE_COUNT";
            DROP_COUNT:  return "DROP_COUNT";
            STALL_COUNT: return "STALL_COUNT";
            FILL_LAST:   return "FILL_LAST";
            FILL_MAX:    return "FILL_MAX";
            default:     return $sformatf("register %03h", address & 12'hFFC);
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    logic [31:0] counter_base [4] = '{default: '0};

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes);
        logic ok;
        axi.write(address, data, strobes, ok);
        if (!ok)
            fail($sformatf("write of %h to %s did not complete", data, register_name(address)));
        shadow_write(address, data, strobes);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic ok;
        axi.read(address, data, ok);
        if (!ok)
            fail($sformatf("read of %s did not complete", register_name(address)));
    endtask

    // Counters are checked against the case plus the values they held when
    // the case started, because a control reset alone does not clear them.
    task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        logic [9:0]  word = address[11:2];

        if (word >= 10'h010 && word <= 10'h013)
            expected += counter_base[int'(word) - 16];
        read_register(address, value);
        if (value !== expected)
            fail($sformatf("%s reads %h, expected %h", register_name(address), value, expected));
    endtask

    task automatic take_baseline();
        for (int i = 0; i < 4; i++)
            read_register(EVENT_COUNT + 12'(4 * i), counter_base[i]);
    endtask

    // Every track makes 32 points, each a vote or a drop, whatever the setup.
    task automatic check_counters(input int events, input int tracks);
        logic [31:0] event_count, track_count, vote_count, drop_count;

        read_register(EVENT_COUNT, event_count);
        read_register(TRACK_COUNT, track_count);
        read_register(VOTE_COUNT,  vote_count);
        read_register(DROP_COUNT,  drop_count);
        if (event_count !== counter_base[0] + 32'(events))
            fail($sformatf("EVENT_COUNT %0d, expected %0d", event_count, counter_base[0] + 32'(events)));
        if (track_count !== counter_base[1] + 32'(tracks))
            fail($sformatf("TRACK_COUNT %0d, expected %0d", track_count, counter_base[1] + 32'(tracks)));
        if (vote_count + drop_count !== counter_base[2] + counter_base[3] + 32'(32 * tracks))
            fail($sformatf("VOTE_COUNT %0d + DROP_COUNT %0d, expected a sum of %0d",
                           vote_count, drop_count, counter_base[2] + counter_base[3] + 32'(32 * tracks)));
    endtask

    // Every counter and fill register reads 0 after a core reset, and
    // STATUS.idle is set.
    task automatic check_status_zero(input string when);
        logic [31:0] value;

        read_register(STATUS, value);
        if (value !== 32'h1)
            fail($sformatf("STATUS reads %h %s", value, when));

        for (int i = 0; i < 7; i++) begin
            read_register(EVENT_COUNT + 12'(4 * i), value);
            if (value !== 0)
                fail($sformatf("%s reads %0d %s", register_name(EVENT_COUNT + 12'(4 * i)), value, when));
        end
    endtask

    // ------------------------------------------------------------------------
    // Register polling
    // ------------------------------------------------------------------------
    // Two registers are read in turn, each read offered as soon as the slave
    // can take it, and every value is logged with the cycle of its address
    // handshake. The slave takes one read every third ctl_clk edge, so
    // successive samples lie six clk cycles apart.
    logic poll_on   = 0;
    logic poll_busy = 0;

    task automatic start_poll(input logic [11:0] first, input logic [11:0] second);
        axi.read_log.delete();
        read_edges.delete();
        read_edges_on = 1;
        poll_on       = 1;
        poll_busy     = 1;
        fork
            begin
                logic taken;

                for (int i = 0; poll_on; i++)
                    axi.post_read(i % 2 == 0 ? first : second, taken);
                poll_busy = 0;
            end
        join_none
    endtask

    task automatic stop_poll();
        logic ok;

        poll_on = 0;
        while (poll_busy)
            @(posedge ctl_drive);
        axi.drain(ok);
        read_edges_on = 0;
        if (axi.read_log.size() != read_edges.size())
            fail($sformatf("polling: %0d responses to %0d reads", axi.read_log.size(), read_edges.size()));
    endtask

    // A read returns its register as it stands at the next ctl_clk edge.
    function automatic longint sample_cycle(input int index);
        return read_edges[index] + 2;
    endfunction

    // ========================================================================
    // Track driver
    // ========================================================================
    typedef struct packed {
        logic        eoe;
        logic [65:0] data;
    } beat_t;

    beat_t trk_queue [$];
    logic  trk_busy       = 0;
    logic  trk_flush      = 0;
    logic  trk_hold       = 0;
    int    trk_stall_pct  = 0;
    int    trk_burst      = 0;
    int    beats_accepted = 0;
    int    events_closed  = 0;
    int    open_tracks    = 0;
    longint beat_cycle    = 0;

    initial forever begin
        beat_t beat;

        @(posedge clk_sample);
        if (trk_valid && trk_ready) begin
            trk_busy = 0;
            beat_cycle = cycle + 1;
            beats_accepted++;
            progress++;
            if (trk_eoe) begin
                events_closed++;
                open_tracks = 0;
            end else
                open_tracks++;
        end

        @(posedge clk_drive);
        if (trk_flush) begin
            trk_queue.delete();
            trk_busy = 0;
        end
        if (!trk_busy && !trk_hold && trk_queue.size() != 0 && !stall_now(trk_stall_pct, trk_burst)) begin
            beat      = trk_queue.pop_front();
            trk_data  = {random32(), random32(), random32()};
            trk_data[65:0] = beat.data;
            trk_eoe   = beat.eoe;
            trk_valid = 1;
            trk_busy  = 1;
        end else if (!trk_busy) begin
            trk_valid = 0;
            trk_data  = {random32(), random32(), random32()};
            trk_eoe   = random32() % 2 == 0;
        end
    end

    // ========================================================================
    // Vertex monitor
    // ========================================================================
    typedef struct packed {
        logic        exact;
        logic        restart;
        logic        spy;
        logic        threshold_known;
        logic [7:0]  threshold;
        logic [7:0]  number;
        logic [31:0] first;
        logic [31:0] count;
    } outcome_t;

    outcome_t    outcomes [$];
    int          vtx_stall_pct = 0;
    int          vtx_burst     = 0;
    int          vtx_force     = 0;
    logic        vtx_held      = 0;
    logic [32:0] vtx_held_word = '0;
    int          word_index    = 0;
    logic [11:0] list_bin   [LIST_WORDS];
    logic [7:0]  list_count [LIST_WORDS];
    int          lists_done     = 0;
    longint      first_end_cycle = 0;
    longint      last_end_cycle  = 0;

    function automatic string bin_text(input logic [11:0] bin);
        return $sformatf("%0d (z %0d ring %0d phi %0d)", bin, bin[11:10], bin[9:5], bin[4:0]);
    endfunction

    function automatic logic neighbours(input logic [11:0] a, input logic [11:0] b);
        int ring_step = int'(a[9:5]) - int'(b[9:5]);
        int phi_step  = int'(a[4:0]) - int'(b[4:0]);
        return a[11:10] == b[11:10] && ring_step >= -1 && ring_step <= 1
            && phi_step >= -1 && phi_step <= 1;
    endfunction

    task automatic check_spy_word(input outcome_t outcome, input logic [32:0] word);
        logic [32:0] expected;
        logic [7:0]  want, got;

        if (word[32] != (word_index == SPY_WORDS - 1))
            fail($sformatf("event %0d: spy word %0d has vtx_last %b", outcome.number, word_index, word[32]));
        if (!outcome.exact)
            return;
        if (word_index >= int'(outcome.count)) begin
            fail($sformatf("event %0d: spy word %0d beyond the %0d expected", outcome.number,
                           word_index, outcome.count));
            return;
        end
        expected = words[outcome.first + 32'(word_index)];
        for (int b = 0; b < 4; b++) begin
            want = expected[8 * b +: 8];
            got  = word[8 * b +: 8];
            if (want != got)
                fail($sformatf("event %0d: bin %s counts %0d, expected %0d", outcome.number,
                               bin_text(12'(4 * word_index + b)), got, want));
        end
    endtask

    task automatic check_list_word(input outcome_t outcome, input logic [32:0] word);
        logic [32:0] expected;
        logic [11:0] bin   = word[11:0];
        logic [7:0]  count = word[19:12];
        logic        none  = word[28];

        if (outcome.exact) begin
            if (word_index >= int'(outcome.count))
                fail($sformatf("event %0d: word %0d %h beyond the %0d expected", outcome.number,
                               word_index, word[31:0], outcome.count));
            else begin
                expected = words[outcome.first + 32'(word_index)];
                expected[27:20] = outcome.number;
                expected[29]    = outcome.restart;
                if (word !== expected)
                    fail($sformatf("event %0d word %0d: got last %b bin %s count %0d none %b (%h), expected last %b bin %s count %0d none %b (%h)",
                                   outcome.number, word_index, word[32], bin_text(bin), count, none,
                                   word[31:0], expected[32], bin_text(expected[11:0]),
                                   expected[19:12], expected[28], expected[31:0]));
            end
        end

        // list rules that hold whatever the counts
        if (word[31:30] != 2'b00)
            fail($sformatf("event %0d word %0d: reserved bits %b", outcome.number, word_index, word[31:30]));
        if (word[29] != outcome.restart)
            fail($sformatf("event %0d word %0d: restart flag %b, expected %b", outcome.number, word_index,
                           word[29], outcome.restart));
        if (word[27:20] != outcome.number)
            fail($sformatf("event %0d word %0d: event field %0d", outcome.number, word_index, word[27:20]));
        if (none) begin
            if (word_index != 0 || !word[32] || bin != 0 || count != 0)
                fail($sformatf("event %0d word %0d: malformed no-vertex word %h (last %b)",
                               outcome.number, word_index, word[31:0], word[32]));
            return;
        end
        if (count == 0)
            fail($sformatf("event %0d word %0d: vertex %s with count 0", outcome.number, word_index, bin_text(bin)));
        if (outcome.threshold_known && count < outcome.threshold)
            fail($sformatf("event %0d word %0d: count %0d below threshold %0d", outcome.number,
                           word_index, count, outcome.threshold));
        if (word_index > 0 && (count > list_count[word_index - 1] ||
                               (count == list_count[word_index - 1] && bin <= list_bin[word_index - 1])))
            fail($sformatf("event %0d word %0d: %s count %0d ranked after %s count %0d", outcome.number,
                           word_index, bin_text(bin), count, bin_text(list_bin[word_index - 1]),
                           list_count[word_index - 1]));
        for (int i = 0; i < word_index && i < LIST_WORDS; i++)
            if (neighbours(bin, list_bin[i]))
                fail($sformatf("event %0d: vertices %s and %s touch", outcome.number, bin_text(bin),
                               bin_text(list_bin[i])));
        if (word_index < LIST_WORDS) begin
            list_bin[word_index]   = bin;
            list_count[word_index] = count;
        end
    endtask

    task automatic take_word(input logic [32:0] word);
        outcome_t outcome;
        logic     closed;

        progress++;
        if (outcomes.size() == 0) begin
            fail($sformatf("word %h (last %b) with no event outstanding", word[31:0], word[32]));
            return;
        end
        outcome = outcomes[0];
        if (outcome.spy)
            check_spy_word(outcome, word);
        else
            check_list_word(outcome, word);

        // close the event at its last word, or where the last word is overdue
        closed = word[32];
        if (!closed && outcome.spy && word_index == SPY_WORDS - 1)
            closed = 1;
        if (!closed && !outcome.spy && word_index == LIST_WORDS - 1) begin
            fail($sformatf("event %0d: list runs past %0d words", outcome.number, LIST_WORDS));
            closed = 1;
        end
        if (!closed) begin
            word_index++;
            return;
        end
        if (outcome.exact && word_index + 1 != int'(outcome.count))
            fail($sformatf("event %0d: %0d words, expected %0d", outcome.number, word_index + 1, outcome.count));
        void'(outcomes.pop_front());
        word_index = 0;
        if (lists_done == 0)
            first_end_cycle = cycle;
        last_end_cycle = cycle;
        lists_done++;
    endtask

    initial forever begin
        @(posedge clk_sample);
        if (checks_on && vtx_held && !core_clear && (!vtx_valid || {vtx_last, vtx_data} != vtx_held_word))
            fail($sformatf("vertex word %h (last %b) withdrawn or changed before it was taken, now valid %b %h",
                           vtx_held_word[31:0], vtx_held_word[32], vtx_valid, vtx_data));
        if (checks_on && vtx_valid && vtx_ready)
            take_word({vtx_last, vtx_data});
        vtx_held      = vtx_valid & ~vtx_ready;
        vtx_held_word = {vtx_last, vtx_data};

        @(posedge clk_drive);
        case (vtx_force)
            1:       vtx_ready = 1;
            2:       vtx_ready = 0;
            default: vtx_ready = !stall_now(vtx_stall_pct, vtx_burst);
        endcase
    end

    // ========================================================================
    // Reset rules of the core domain
    // ========================================================================
    int core_release = 0;

    initial forever begin
        @(posedge clk_sample);
        if (!rst_n)
            core_release = 0;
        else if (core_release < 100000)
            core_release++;
        if (checks_on && core_clear && (vtx_valid || trk_ready))
            fail($sformatf("core reset: vtx_valid %b trk_ready %b", vtx_valid, trk_ready));
        if (checks_on && rst_n && core_release <= 128 && trk_ready)
            fail($sformatf("trk_ready high %0d edges after the core reset, before the clear ends", core_release));
    end

    // Valid and ready outputs move only at an edge of their own clock.
    always @(trk_ready or vtx_valid or vtx_last)
        if (checks_on && !scan_mode && $realtime != clk_edge_time)
            fail($sformatf("core output changed %0.3f ns after the last clk edge: trk_ready %b vtx_valid %b vtx_last %b",
                           $realtime - clk_edge_time, trk_ready, vtx_valid, vtx_last));

    always @(axi_awready or axi_wready or axi_arready or axi_bvalid or axi_rvalid)
        if (checks_on && !scan_mode && $realtime != ctl_edge_time)
            fail($sformatf("AXI output changed %0.3f ns after the last ctl_clk edge: awready %b wready %b arready %b bvalid %b rvalid %b",
                           $realtime - ctl_edge_time, axi_awready, axi_wready, axi_arready, axi_bvalid,
                           axi_rvalid));

    // ========================================================================
    // Case player
    // ========================================================================
    int   event_number = 0;
    logic play_abort   = 0;
    logic play_busy    = 0;

    task automatic expect_event(input int id, input int k);
        outcome_t outcome;
        int       e = case_event_base[id] + k;

        outcome.exact           = 1;
        outcome.spy             = shadow[0][1];
        outcome.restart         = event_number == 0 && !outcome.spy;
        outcome.threshold_known = 1;
        outcome.threshold       = shadow[1][7:0];
        outcome.number          = 8'(event_number);
        outcome.first           = 32'(event_first_word[e]);
        outcome.count           = 32'(event_word_count[e]);
        event_number++;
        if (outcome.spy != (event_word_count[e] == SPY_WORDS))
            fail($sformatf("case event %0d has %0d expected words with CTRL.spy %b",
                           k, event_word_count[e], outcome.spy));
        outcomes.push_back(outcome);
    endtask

    task automatic queue_record(input int id, input int r);
        logic [79:0] record = stim[case_stim_base[id] + r];
        beat_t       beat;

        beat.eoe  = record[66];
        beat.data = record[65:0];
        trk_queue.push_back(beat);
        if (beat.eoe)
            expect_event(id, record_event[case_stim_base[id] + r]);
    endtask

    task automatic wait_quiet();
        while ((trk_queue.size() != 0 || trk_busy || outcomes.size() != 0) && !play_abort)
            @(posedge clk_drive);
    endtask

    task automatic play(input int id, input int first, input int last);
        logic [79:0] record;

        for (int r = first; r <= last && !play_abort; r++) begin
            record = stim[case_stim_base[id] + r];
            case (record[79:76])
                4'd1: queue_record(id, r);
                4'd2: begin
                    wait_quiet();
                    if (!play_abort)
                        write_register(record[43:32], record[31:0], 4'hF);
                end
                4'd3: begin
                    wait_quiet();
                    if (!play_abort)
                        check_register(record[43:32], record[31:0]);
                end
                4'd4: wait_quiet();
                default: fail($sformatf("record %0d has kind %0d", r, record[79:76]));
            endcase
        end
    endtask

    function automatic int event_start(input int id, input int k);
        return k == 0 ? case_prefix[id] : event_last_record[case_event_base[id] + k - 1] + 1;
    endfunction

    function automatic int event_end(input int id, input int k);
        return event_last_record[case_event_base[id] + k];
    endfunction

    task automatic play_prefix(input int id);
        play(id, 0, case_prefix[id] - 1);
    endtask

    task automatic play_events(input int id, input int first, input int last);
        play(id, event_start(id, first), event_end(id, last));
    endtask

    task automatic play_background(input int id, input int first, input int last);
        play_busy = 1;
        fork
            begin
                play_events(id, first, last);
                play_busy = 0;
            end
        join_none
    endtask

    task automatic stop_play();
        play_abort = 1;
        while (play_busy)
            @(posedge clk_drive);
        play_abort = 0;
    endtask

    task automatic wait_play();
        while (play_busy)
            @(posedge clk_drive);
    endtask

    // Writes the setup records of a case again: every one, all but CTRL, or
    // CTRL alone.
    localparam int SETUP_ALL     = 0;
    localparam int SETUP_NO_CTRL = 1;
    localparam int SETUP_CTRL    = 2;

    task automatic reprogram(input int id, input int part);
        logic [79:0] record;
        logic        is_ctrl;

        for (int r = 0; r < case_prefix[id]; r++) begin
            record  = stim[case_stim_base[id] + r];
            is_ctrl = record[43:34] == 10'h000;
            if (record[79:76] != 4'd2)
                continue;
            if ((part == SETUP_NO_CTRL && is_ctrl) || (part == SETUP_CTRL && !is_ctrl))
                continue;
            write_register(record[43:32], record[31:0], 4'hF);
        end
    endtask

    task automatic settle();
        wait_quiet();
        repeat (300)
            @(posedge clk_drive);
        if (outcomes.size() != 0)
            fail($sformatf("%0d events still without their last word", outcomes.size()));
    endtask

    // ========================================================================
    // Reset tasks
    // ========================================================================
    logic        side_write_done = 0;
    logic        side_write_ok   = 0;
    logic        side_read_done  = 0;
    logic        side_read_ok    = 0;
    logic [31:0] side_read_value = '0;

    // Issues one write and one read together, to be offered at the next ctl_clk drive point.
    task automatic side_access(input logic [11:0] write_address, input logic [31:0] data,
                               input logic [11:0] read_address);
        side_write_done = 0;
        side_read_done  = 0;
        fork
            begin
                axi.write(write_address, data, 4'hF, side_write_ok);
                side_write_done = 1;
            end
            begin
                axi.read(read_address, side_read_value, side_read_ok);
                side_read_done = 1;
            end
        join_none
    endtask

    task automatic wait_side_access();
        while (!side_write_done || !side_read_done)
            @(posedge clk_drive);
    endtask

    // Offers a write and a read, waits for the ctl_clk drive point after
    // which the slave would take one of them, and returns RESET_LEAD before
    // that edge. With streams set, the held track beat and the waiting vertex
    // word are offered for the same edge.
    task automatic arm_reset_edge(input logic [11:0] write_address, input logic [31:0] data,
                                  input logic [11:0] read_address, input logic streams);
        int waited = 0;

        side_access(write_address, data, read_address);
        forever begin
            @(posedge ctl_drive);
            #0.001;
            if ((axi_awvalid && axi_awready && axi_wvalid && axi_wready) || (axi_arvalid && axi_arready))
                break;
            waited++;
            if (waited == 100) begin
                fail("AXI slave not ready for 100 ctl_clk cycles");
                break;
            end
        end
        if (streams) begin
            trk_hold  = 0;
            vtx_force = 1;
        end
        #(2.0 * period_ns - DRIVE_DELAY - 0.001 - RESET_LEAD);
    endtask

    // Waits until the held track port has stayed ready for four cycles.
    task automatic wait_track_ready();
        int ready_cycles = 0;

        for (int i = 0; i < 400 && ready_cycles < 4; i++) begin
            @(posedge clk_sample);
            ready_cycles = trk_ready && !trk_busy ? ready_cycles + 1 : 0;
        end
        if (ready_cycles < 4)
            note("trk_ready stayed low, so the reset edge offers a beat that is not ready");
    endtask

    task automatic wait_inside_cycle();
        @(posedge clk_drive);
        #((0.15 + 0.6 * real'(random32() % 1000) / 1000.0) * period_ns);
    endtask

    // Waits for the edge at which a core reset clears the outputs, checks
    // them and forgets the events that the reset cuts. Words taken up to
    // that edge still belong to the list in progress. A one-edge reset in
    // scan mode may miss every ctl_clk edge, so the AXI readies are then
    // left to the monitor.
    task automatic check_core_outputs_low(input string when);
        wait (core_clear);
        if (!scan_mode)
            wait (core_ctl_clear);
        #0.001;
        if (trk_ready || vtx_valid || (core_ctl_clear && (axi_awready || axi_wready || axi_arready)))
            fail($sformatf("%s: trk_ready %b vtx_valid %b awready %b wready %b arready %b", when,
                           trk_ready, vtx_valid, axi_awready, axi_wready, axi_arready));
        core_reset_cut();
    endtask

    task automatic check_control_outputs_low(input string when);
        wait (control_clear);
        #0.001;
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
            fail($sformatf("%s: awready %b wready %b arready %b bvalid %b rvalid %b", when,
                           axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    endtask

    task automatic note(input string text);
        $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, text);
    endtask

    task automatic note_ports(input string when);
        note($sformatf("%s: trk %b/%b vtx %b/%b aw %b/%b w %b/%b ar %b/%b b %b/%b r %b/%b (valid/ready)",
                       when, trk_valid, trk_ready, vtx_valid, vtx_ready, axi_awvalid, axi_awready,
                       axi_wvalid, axi_wready, axi_arvalid, axi_arready, axi_bvalid, axi_bready,
                       axi_rvalid, axi_rready));
    endtask

    task automatic check_all_offered(input string when);
        if (!trk_valid || !vtx_ready || !axi_awvalid || !axi_wvalid || !axi_arvalid
            || !axi_bready || !axi_rready)
            fail($sformatf("%s: bench offers trk %b vtx %b aw %b w %b ar %b b %b r %b", when,
                           trk_valid, vtx_ready, axi_awvalid, axi_wvalid, axi_arvalid,
                           axi_bready, axi_rready));
    endtask

    // Forgets every event that a core reset has cut.
    task automatic core_reset_cut();
        outcomes.delete();
        word_index   = 0;
        event_number = 0;
    endtask

    task automatic flush_tracks();
        trk_flush = 1;
        repeat (2)
            @(posedge clk_drive);
        trk_flush   = 0;
        open_tracks = 0;
    endtask

    // Marks the newest outstanding event as one whose counts are not specified.
    task automatic relax_newest(input logic spy);
        outcome_t outcome = outcomes.pop_back();
        outcome.exact           = 0;
        outcome.spy             = spy;
        outcome.restart         = outcome.restart && !spy;
        outcome.threshold_known = 0;
        outcomes.push_back(outcome);
    endtask

    task automatic relax_oldest(input logic spy);
        outcome_t outcome = outcomes.pop_front();
        outcome.exact           = 0;
        outcome.spy             = spy;
        outcome.restart         = outcome.restart && !spy;
        outcome.threshold_known = 0;
        outcomes.push_front(outcome);
    endtask

    // With CTRL.enable clear the first beat of the case must wait, and go in
    // only once CTRL is written again, after the rest of the setup.
    task automatic restart_disabled(input int id);
        int taken;

        queue_record(id, case_prefix[id]);
        taken = beats_accepted;
        repeat (200) begin
            @(posedge clk_sample);
            if (trk_ready)
                fail("trk_ready high while CTRL.enable is clear");
        end
        reprogram(id, SETUP_NO_CTRL);
        if (beats_accepted != taken)
            fail("track beat taken before CTRL.enable was set again");
        reprogram(id, SETUP_CTRL);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================
    // From a random start the outputs mean nothing until the resets have
    // cleared them at the third edge of each clock, so checks begin after
    // the fourth ctl_clk edge.
    task automatic power_up();
        rst_n     = 0;
        ctl_rst_n = 0;
        repeat (4)
            @(posedge ctl_drive);
        checks_on = 1;
        flush_tracks();
        core_reset_cut();
        counter_base = '{default: '0};
        repeat (3)
            @(posedge clk_drive);
        @(posedge ctl_drive);
        ctl_rst_n = 1;
        rst_n     = 1;
    endtask

    task automatic run_case(input string name);
        int id;

        load_case(name, id);
        power_up();
        check_status_zero("after power-up");
        play(id, 0, case_records[id] - 1);
        settle();
    endtask

    // After each event: no vote means a fill time of 0, FILL_MAX follows the
    // longest FILL_LAST, and STALL_COUNT never falls.
    logic [31:0] last_votes  = 0;
    logic [31:0] last_max    = 0;
    logic [31:0] last_stalls = 0;

    task automatic check_fill();
        logic [31:0] votes, fill_last, fill_max, stalls;

        wait_quiet();
        read_register(VOTE_COUNT,  votes);
        read_register(FILL_LAST,   fill_last);
        read_register(FILL_MAX,    fill_max);
        read_register(STALL_COUNT, stalls);
        if ((votes == last_votes) != (fill_last == 0))
            fail($sformatf("event %0d: %0d votes and FILL_LAST %0d", event_number - 1,
                           votes - last_votes, fill_last));
        if (fill_max !== (fill_last > last_max ? fill_last : last_max))
            fail($sformatf("event %0d: FILL_MAX %0d after FILL_MAX %0d and FILL_LAST %0d",
                           event_number - 1, fill_max, last_max, fill_last));
        if (stalls < last_stalls)
            fail($sformatf("event %0d: STALL_COUNT fell from %0d to %0d", event_number - 1,
                           last_stalls, stalls));
        last_votes  = votes;
        last_max    = fill_max;
        last_stalls = stalls;
    endtask

    // Appends words made by the bench to the expected words and returns the
    // index of the first.
    function automatic int append_words(input logic [32:0] list [$]);
        int first = words_used;

        foreach (list[i])
            words[words_used + i] = list[i];
        words_used += list.size();
        return first;
    endfunction

    // Plays event k up to half of its tracks and holds the track port there,
    // so that a write completes before the rest of the event goes in.
    task automatic hold_mid_event(input int id, input int k);
        play_background(id, k, k);
        while (open_tracks < event_track_count[case_event_base[id] + k] / 2)
            @(posedge clk_drive);
        trk_hold = 1;
        while (trk_busy)
            @(posedge clk_drive);
        wait_play();
    endtask

    // A higher THRESHOLD written before the end-of-event beat is taken keeps
    // the expected vertices at or above it, in the same order.
    task automatic raise_threshold(input int id, input int k);
        logic [32:0] kept [$];
        logic [32:0] word;
        logic [7:0]  restore;
        logic [7:0]  raised;
        int          e = case_event_base[id] + k;
        outcome_t    outcome;

        raised = words[event_first_word[e] + event_word_count[e] - 1][19:12] + 8'd1;
        for (int i = 0; i < event_word_count[e]; i++) begin
            word = words[event_first_word[e] + i];
            word[32] = 0;
            if (word[19:12] >= raised)
                kept.push_back(word);
        end
        if (kept.size() == 0)
            kept.push_back({1'b1, 32'h1000_0000});
        kept[kept.size() - 1][32] = 1;

        hold_mid_event(id, k);
        restore = shadow[1][7:0];
        outcome = outcomes.pop_back();
        outcome.first     = 32'(append_words(kept));
        outcome.count     = 32'(kept.size());
        outcome.threshold = raised;
        outcomes.push_back(outcome);
        note($sformatf("THRESHOLD %0d raised to %0d in event %0d, %0d of %0d words kept", restore,
                       raised, outcome.number, kept.size(), event_word_count[e]));
        write_register(THRESHOLD, 32'(raised), 4'hF);
        trk_hold = 0;
        wait_quiet();
        write_register(THRESHOLD, 32'(restore), 4'hF);
    endtask

    // CTRL.enable cleared in mid-event lets that event finish. A lone
    // end-of-event beat must then wait until the enable is set again, and
    // makes an empty event with one no-vertex word.
    task automatic clear_enable(input int id, input int k);
        logic [31:0] control;
        logic [32:0] empty [$];
        outcome_t    outcome;
        beat_t       beat;
        int          taken;

        hold_mid_event(id, k);
        control = shadow[0];
        write_register(CTRL, control & ~32'h1, 4'hF);
        trk_hold = 0;
        wait_quiet();
        note($sformatf("CTRL.enable cleared inside event %0d", event_number - 1));
        check_fill();

        beat.eoe  = 1;
        beat.data = {random32(), random32(), random32()};
        trk_queue.push_back(beat);
        taken = beats_accepted;
        repeat (200) begin
            @(posedge clk_sample);
            if (trk_ready)
                fail("trk_ready high while CTRL.enable is clear");
        end
        if (beats_accepted != taken)
            fail("end-of-event beat taken while CTRL.enable is clear");

        empty.push_back({1'b1, 32'h1000_0000});
        outcome.exact           = 1;
        outcome.spy             = control[1];
        outcome.restart         = event_number == 0 && !outcome.spy;
        outcome.threshold_known = 1;
        outcome.threshold       = shadow[1][7:0];
        outcome.number          = 8'(event_number);
        outcome.first           = 32'(append_words(empty));
        outcome.count           = 1;
        event_number++;
        outcomes.push_back(outcome);
        counter_base[0]++;
        write_register(CTRL, control, 4'hF);
        wait_quiet();
    endtask

    // Plays a case one event at a time and checks the fill and stall
    // registers after each. One event has its THRESHOLD raised and a later
    // one its CTRL.enable cleared in mid-event.
    task automatic test_random();
        int          id;
        int          raise_event = -1;
        int          gate_event  = -1;
        int          e;

        load_case("random", id);
        for (int k = 2; k < case_events[id]; k++) begin
            e = case_event_base[id] + k;
            if (event_track_count[e] < 16)
                continue;
            if (raise_event < 0 && event_word_count[e] >= 3)
                raise_event = k;
            else if (raise_event >= 0 && gate_event < 0)
                gate_event = k;
        end
        power_up();
        check_status_zero("after power-up");
        play_prefix(id);
        for (int k = 0; k < case_events[id]; k++) begin
            if (k == raise_event)
                raise_threshold(id, k);
            else if (k == gate_event)
                clear_enable(id, k);
            else
                play_events(id, k, k);
            check_fill();
        end
        if (raise_event < 0 || gate_event < 0)
            fail("random: no event long enough for the mid-event writes");
        if (case_events[id] > 0)
            play(id, event_end(id, case_events[id] - 1) + 1, case_records[id] - 1);
        settle();
    endtask

    // The two-bank events of the corner case leave more lanes than banks
    // busy, so some lane must wait.
    task automatic check_stalled();
        logic [31:0] stalls;

        read_register(STALL_COUNT, stalls);
        if (stalls == 0)
            fail("STALL_COUNT is 0 after the two-bank events");
    endtask

    // EVENT_COUNT and FILL_LAST are polled in turn through the workload. A
    // FILL_LAST sample between two EVENT_COUNT samples of equal value n is
    // the fill time of event n - 1, because FILL_LAST changes when an event
    // ends and no counter trails it by the six cycles between samples.
    task automatic test_workload();
        int          id;
        logic [31:0] fill_max, fill_last, count;
        logic [31:0] fill_of [int];
        longint      span, interval, total;
        int          least, most;

        load_case("workload", id);
        power_up();
        check_status_zero("after power-up");
        play_prefix(id);
        start_poll(EVENT_COUNT, FILL_LAST);
        play_events(id, 0, case_events[id] - 1);
        wait_quiet();
        stop_poll();
        play(id, event_end(id, case_events[id] - 1) + 1, case_records[id] - 1);
        settle();

        read_register(FILL_MAX,  fill_max);
        read_register(FILL_LAST, fill_last);
        if (fill_max == 0 || fill_last > fill_max)
            fail($sformatf("FILL_LAST %0d and FILL_MAX %0d", fill_last, fill_max));
        $display("FIGURE fill_cycles %0d", fill_max);

        // fill time per event
        for (int i = 1; i + 1 < read_edges.size(); i += 2) begin
            count = axi.read_log[i - 1];
            if (count != 0 && count == axi.read_log[i + 1] && !fill_of.exists(int'(count)))
                fill_of[int'(count)] = axi.read_log[i];
        end
        total = 0;
        least = -1;
        most  = 0;
        foreach (fill_of[n]) begin
            total += fill_of[n];
            if (least < 0 || int'(fill_of[n]) < least)
                least = int'(fill_of[n]);
            if (int'(fill_of[n]) > most)
                most = int'(fill_of[n]);
        end
        if (fill_of.num() != case_events[id])
            fail($sformatf("fill time of %0d of %0d events measured", fill_of.num(), case_events[id]));
        else if (32'(most) != fill_max)
            fail($sformatf("longest fill of the events %0d, FILL_MAX %0d", most, fill_max));
        if (fill_of.num() > 0) begin
            $display("FIGURE fill_cycles_min %0d", least);
            $display("FIGURE fill_cycles_mean %0.1f", real'(total) / real'(fill_of.num()));
            $display("FIGURE fill_events %0d", fill_of.num());
        end

        if (lists_done > 1) begin
            span     = last_end_cycle - first_end_cycle;
            interval = (span + (longint'(lists_done) - 1) / 2) / (longint'(lists_done) - 1);
            $display("FIGURE event_cycles %0d", interval);
            if (interval > 672)
                fail($sformatf("one 48-track event every %0d cycles, 672 at most", interval));
        end
    endtask

    // Straight tracks stay in one phi bin, so an event of straight tracks on
    // one phi bin votes into the two banks of that phi parity, one for each
    // ring parity. The longest such event of a case is returned.
    function automatic int two_bank_event(input int id);
        logic [79:0] record;
        int          best = -1;
        int          best_tracks = 0;
        int          tracks, phi_bin, first_bin;
        logic        straight;
        int          origin = int'($signed(shadow[PHI_BINNING[11:2]][15:0]));
        int          shift  = int'(shadow[PHI_BINNING[11:2]][19:16]);

        for (int k = 0; k < case_events[id]; k++) begin
            straight  = 1;
            tracks    = 0;
            first_bin = 0;
            for (int r = event_start(id, k); r < event_end(id, k); r++) begin
                record = stim[case_stim_base[id] + r];
                if (record[79:76] != 4'd1 || record[66])
                    continue;
                phi_bin = (int'($signed(record[26:15])) - origin) >>> shift;
                if (tracks == 0)
                    first_bin = phi_bin;
                if (record[14:0] != 0 || record[39:27] != 0 || record[65:52] != 0 || phi_bin != first_bin)
                    straight = 0;
                tracks++;
            end
            if (straight && tracks > best_tracks) begin
                best        = k;
                best_tracks = tracks;
            end
        end
        return best;
    endfunction

    // The two-bank event of the corner case is played on its own and prints
    // its fill time and whether its list stayed exact. With one vote per
    // bank and cycle it cannot fill in fewer than half its votes in cycles.
    task automatic test_corner();
        int          id, k, errors_before;
        logic [31:0] votes_before, votes, fill;
        logic        exact;

        load_case("corner", id);
        power_up();
        check_status_zero("after power-up");
        play_prefix(id);
        k = two_bank_event(id);
        if (k < 1) begin
            fail("corner: no event after the first votes into two banks only");
            play(id, case_prefix[id], case_records[id] - 1);
        end else begin
            play(id, case_prefix[id], event_end(id, k - 1));
            wait_quiet();
            read_register(VOTE_COUNT, votes_before);
            errors_before = errors + axi_errors;
            play_events(id, k, k);
            wait_quiet();
            exact = errors + axi_errors == errors_before;
            read_register(VOTE_COUNT, votes);
            read_register(FILL_LAST, fill);
            votes -= votes_before;
            note($sformatf("two-bank event %0d: %0d tracks, %0d votes, fill %0d cycles, list exact %b", k,
                           event_track_count[case_event_base[id] + k], votes, fill, exact));
            $display("FIGURE two_bank_fill_cycles %0d", fill);
            $display("FIGURE two_bank_list_exact %0d", exact);
            if (votes == 0 || 2 * fill < votes)
                fail($sformatf("two-bank event: fill of %0d cycles for %0d votes", fill, votes));
            play(id, event_end(id, k) + 1, case_records[id] - 1);
        end
        settle();
        check_stalled();
    endtask

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    function automatic logic [11:0] pick_address(input logic rw_only);
        int          choice = int'(random32() % 100);
        int          index;
        logic [9:0]  word;

        if (rw_only || choice < 60) begin
            index = int'(random32() % 68);
            word  = index < 4 ? 10'(index) : index < 36 ? 10'(64 + index - 4) : 10'(96 + index - 36);
        end else if (choice < 75)
            word = random32() % 8 == 0 ? STATUS[11:2] : 10'(12'h010 + random32() % 7);
        else begin
            word = 10'(random32());
            while (register_mask({word, 2'b00}) != 0 || is_read_only({word, 2'b00}))
                word = 10'(random32());
        end
        return {word, 2'(random32())};
    endfunction

    task automatic check_shadow_all();
        logic [31:0] value;
        logic [11:0] address;

        for (int index = 0; index < 68; index++) begin
            address = index < 4 ? 12'(4 * index) : index < 36 ? 12'(12'h100 + 4 * (index - 4))
                                                             : 12'(12'h180 + 4 * (index - 36));
            read_register(address, value);
            if (value !== shadow[address[11:2]])
                fail($sformatf("%s reads %h, expected %h", register_name(address), value, shadow[address[11:2]]));
        end
        repeat (24) begin
            address = pick_address(0);
            if (register_mask(address) != 0 || is_read_only(address))
                continue;
            read_register(address, value);
            if (value !== 0)
                fail($sformatf("unused %s reads %h", register_name(address), value));
        end
    endtask

    // Random strobes and addresses over the whole map, with the counters
    // frozen and STATUS.idle set because no event runs.
    task automatic register_sweep();
        logic [31:0] status [7];
        logic [31:0] value, data, expected;
        logic [11:0] address;
        logic [3:0]  strobes;

        check_shadow_all();
        for (int i = 0; i < 7; i++)
            read_register(EVENT_COUNT + 12'(4 * i), status[i]);
        repeat (160) begin
            address = pick_address(0);
            data    = random32();
            strobes = 4'(random32());
            write_register(address, data, strobes);
            if (random32() % 2 == 0)
                address = pick_address(0);
            read_register(address, value);
            expected = is_counter(address) ? status[int'(address[11:2]) - 16]
                     : address[11:2] == STATUS[11:2] ? 32'h1 : shadow[address[11:2]];
            if (value !== expected)
                fail($sformatf("%s reads %h, expected %h", register_name(address), value, expected));
        end
        check_shadow_all();
    endtask

    // A read offered at the same edge as a write of the same register must
    // return the written value.
    task automatic same_edge_sweep();
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0]  strobes;
        int          saved = axi_stall_pct;

        axi_stall_pct = 0;
        repeat (16) begin
            address = pick_address(1);
            data    = random32();
            strobes = 4'(random32() | 1);
            side_write_done = 0;
            side_read_done  = 0;
            fork
                begin
                    axi.write(address, data, strobes, side_write_ok);
                    side_write_done = 1;
                end
                begin
                    axi.read({address[11:2], 2'(random32())}, side_read_value, side_read_ok);
                    side_read_done = 1;
                end
            join
            shadow_write(address, data, strobes);
            if (!side_write_ok || !side_read_ok)
                fail($sformatf("write and read of %s at one edge did not complete", register_name(address)));
            else if (side_read_value !== shadow[address[11:2]])
                fail($sformatf("%s read at the edge of its write returned %h, expected the written %h",
                               register_name(address), side_read_value, shadow[address[11:2]]));
        end
        axi_stall_pct = saved;
    endtask

    // Requests back to back while the responses are held off for a while,
    // so that every response must still arrive exactly once and in order.
    task automatic pipelined_sweep();
        logic [11:0] write_address [6];
        logic [11:0] read_address  [6];
        logic [31:0] data          [6];
        logic [3:0]  strobes       [6];
        logic [31:0] expected      [6];
        logic        written       [6];
        logic        asked         [6];
        logic        ok;
        int          saved = axi_stall_pct;

        // reads use CTRL to Z_BINNING, writes the radius table
        for (int i = 0; i < 6; i++) begin
            write_address[i] = 12'h100 + 12'(4 * (random32() % 64));
            read_address[i]  = 12'(4 * (random32() % 4));
            data[i]          = random32();
            strobes[i]       = 4'(random32());
            expected[i]      = shadow[read_address[i][11:2]];
        end
        repeat (2) begin
            axi.read_log.delete();
            axi_hold = 1;
            fork
                for (int i = 0; i < 6; i++)
                    axi.post_write(write_address[i], data[i], strobes[i], written[i]);
                for (int i = 0; i < 6; i++)
                    axi.post_read(read_address[i], asked[i]);
                begin
                    repeat (40)
                        @(posedge ctl_drive);
                    axi_hold = 0;
                end
            join
            axi.drain(ok);
            for (int i = 0; i < 6; i++) begin
                if (!written[i] || !asked[i])
                    fail($sformatf("pipelined request %0d not taken", i));
                shadow_write(write_address[i], data[i], strobes[i]);
            end
            if (axi.read_log.size() != 6)
                fail($sformatf("%0d read responses to 6 pipelined reads", axi.read_log.size()));
            else
                for (int i = 0; i < 6; i++)
                    if (axi.read_log[i] !== expected[i])
                        fail($sformatf("pipelined read %0d of %s returned %h, expected %h", i,
                                       register_name(read_address[i]), axi.read_log[i], expected[i]));
            axi_stall_pct = 0;
        end
        axi_stall_pct = saved;
        check_shadow_all();
    endtask

    // A master may hold bready and rready low until it sees the valid, so
    // neither response may wait for its ready.
    task automatic ready_after_valid();
        logic [11:0] address;
        logic [31:0] value;

        axi_wait_valid = 1;
        repeat (24) begin
            address = pick_address(1);
            write_register(address, random32(), 4'(random32()));
            address = pick_address(1);
            read_register(address, value);
            if (value !== shadow[address[11:2]])
                fail($sformatf("%s reads %h with readies after valid, expected %h", register_name(address),
                               value, shadow[address[11:2]]));
        end
        check_shadow_all();
        axi_wait_valid = 0;
    endtask

    // Each read-write register is the last one written before a control
    // reset, and reads 0 after it.
    task automatic control_reset_sweep();
        logic [11:0] address;
        logic [31:0] value;

        for (int index = 0; index < 8; index++) begin
            address = index < 4 ? 12'(4 * index) : 12'h100 + 12'(4 * (random32() % 64));
            write_register(address, random32() | 32'h0101_0101, 4'hF);
            wait_inside_cycle();
            ctl_rst_n = 0;
            check_control_outputs_low("control reset after a write");
            repeat (3)
                @(posedge ctl_drive);
            wait_inside_cycle();
            ctl_rst_n = 1;
            read_register(address, value);
            if (value !== 32'h0)
                fail($sformatf("%s reads %h after a control reset", register_name(address), value));
        end
        check_shadow_all();
    endtask

    task automatic test_axi();
        int          id;
        logic [31:0] first_value, second_value;

        load_case("axi", id);
        trk_stall_pct = 20;
        vtx_stall_pct = 20;
        axi_stall_pct = 50;
        power_up();
        play(id, 0, case_records[id] - 1);
        settle();
        register_sweep();
        same_edge_sweep();
        pipelined_sweep();

        // status registers ignore writes
        read_register(EVENT_COUNT, first_value);
        write_register(EVENT_COUNT, ~first_value, 4'hF);
        read_register(EVENT_COUNT, second_value);
        if (second_value !== first_value)
            fail($sformatf("EVENT_COUNT changed by a write, %h then %h", first_value, second_value));

        ready_after_valid();
        control_reset_sweep();
    endtask

    // ------------------------------------------------------------------------
    // Resets in mid-traffic
    // ------------------------------------------------------------------------
    task automatic test_resets();
        int w, s;
        int start, list_event, spy_event, last_replay;

        load_case("workload", w);
        load_case("spy", s);
        if (case_events[w] < 6 || case_events[s] < 1) begin
            fail("resets: the workload and spy cases are too short");
            return;
        end
        trk_stall_pct = 10;
        vtx_stall_pct = 20;
        axi_stall_pct = 20;
        power_up();
        play_prefix(w);
        play_events(w, 0, 0);
        wait_quiet();

        // core reset just before a ctl_clk edge, in mid-event, with a list
        // waiting and a transfer offered on every port
        trk_stall_pct   = 0;
        axi_stall_pct   = 0;
        axi_force_ready = 1;
        vtx_force       = 2;
        start           = events_closed;
        play_background(w, 1, 3);
        while (!(events_closed == start + 1 && open_tracks >= 8 && vtx_valid))
            @(posedge clk_drive);
        trk_hold = 1;
        wait_track_ready();
        arm_reset_edge(THRESHOLD, shadow[1], PHI_BINNING, 1);
        note_ports("core reset edge, before rst_n falls");
        check_all_offered("core reset edge");
        if (events_closed != start + 1 || open_tracks == 0)
            fail("core reset edge: not inside an event");
        rst_n = 0;
        check_core_outputs_low("core reset asserted");
        stop_play();
        repeat (3)
            @(posedge clk_drive);
        flush_tracks();
        trk_hold = 0;
        repeat (4)
            @(posedge clk_drive);
        rst_n = 1;
        play_background(w, 0, 2);
        wait_side_access();
        if (!side_write_ok || !side_read_ok)
            fail("AXI access held over a core reset did not complete");
        else if (side_read_value !== shadow[PHI_BINNING[11:2]])
            fail($sformatf("PHI_BINNING reads %h after a core reset, expected %h",
                           side_read_value, shadow[PHI_BINNING[11:2]]));
        vtx_force       = 0;
        axi_force_ready = 0;
        wait_play();
        wait_quiet();
        counter_base = '{default: '0};
        check_counters(3, tracks_in(w, 0, 2));

        // core reset at a random point inside a cycle, in the middle of a list
        list_event = 3;
        while (list_event < case_events[w] - 1 && event_word_count[case_event_base[w] + list_event] < 3)
            list_event++;
        if (list_event >= case_events[w] - 1)
            fail("resets: no workload event sends three words or more");
        else begin
            trk_stall_pct = 10;
            start = event_number + list_event - 3;
            play_background(w, 3, list_event + 1);
            while (!(outcomes.size() != 0 && outcomes[0].number == 8'(start) && word_index >= 1))
                @(posedge clk_drive);
            vtx_force = 2;
            repeat (60) begin
                @(posedge clk_sample);
                if (vtx_valid)
                    break;
            end
            if (!vtx_valid)
                fail("resets: no vertex word waiting after the list began");
            wait_inside_cycle();
            note_ports($sformatf("core reset after word %0d of event %0d", word_index, start));
            rst_n = 0;
            check_core_outputs_low("core reset during a list");
            stop_play();
            flush_tracks();
            vtx_force = 0;
            repeat (5)
                @(posedge clk_drive);
            wait_inside_cycle();
            rst_n = 1;
            check_status_zero("after a core reset");
            play_prefix(w);
            play_events(w, 0, 1);
            wait_quiet();
            check_counters(2, tracks_in(w, 0, 1));
        end

        // control reset just before a ctl_clk edge after track 20 of an event
        take_baseline();
        trk_stall_pct = 10;
        vtx_stall_pct = 10;
        play_background(w, 2, 2);
        while (open_tracks < 20)
            @(posedge clk_drive);
        wait_play();
        relax_newest(0);
        axi_stall_pct   = 0;
        axi_force_ready = 1;
        arm_reset_edge(THRESHOLD, 32'h0000_00A5, CTRL, 0);
        note_ports($sformatf("control reset edge after track %0d, before ctl_rst_n falls", open_tracks));
        if (!axi_awvalid || !axi_wvalid || !axi_arvalid || !axi_bready || !axi_rready)
            fail("control reset edge: AXI transfers not offered");
        ctl_rst_n = 0;
        check_control_outputs_low("control reset asserted");
        repeat (2)
            @(posedge ctl_drive);
        axi_abort = 1;
        wait_side_access();
        axi_abort = 0;
        @(posedge ctl_drive);
        ctl_rst_n = 1;
        side_access(THRESHOLD, shadow[1], CTRL);
        wait_side_access();
        if (!side_write_ok || !side_read_ok)
            fail("AXI access in the first cycle after the control reset did not complete");
        else if (side_read_value !== 32'h0)
            fail($sformatf("CTRL reads %h after the control reset", side_read_value));
        axi_force_ready = 0;
        axi_stall_pct   = 20;
        wait_quiet();
        restart_disabled(w);
        play(w, case_prefix[w] + 1, event_end(w, 1));
        wait_quiet();
        check_counters(3, tracks_in(w, 2, 2) + tracks_in(w, 0, 1));

        // control reset in the middle of a spy dump
        spy_event = 0;
        while (spy_event < case_events[s] && event_word_count[case_event_base[s] + spy_event] != SPY_WORDS)
            spy_event++;
        if (spy_event == case_events[s])
            fail("resets: the spy case has no spy event");
        else begin
            play_prefix(s);
            take_baseline();
            vtx_stall_pct = 30;
            start = event_number + spy_event;
            play_background(s, 0, spy_event);
            while (!(outcomes.size() != 0 && outcomes[0].number == 8'(start) && word_index >= 300))
                @(posedge clk_drive);
            relax_oldest(1);
            wait_inside_cycle();
            note_ports($sformatf("control reset at spy word %0d of event %0d", word_index, start));
            ctl_rst_n = 0;
            check_control_outputs_low("control reset during a spy dump");
            repeat (3)
                @(posedge ctl_drive);
            wait_inside_cycle();
            ctl_rst_n = 1;
            wait_play();
            wait_quiet();
            restart_disabled(s);
            last_replay = spy_event + 1 < case_events[s] ? spy_event + 1 : spy_event;
            play(s, case_prefix[s] + 1, event_end(s, last_replay));
            wait_quiet();
            check_counters(spy_event + 1 + last_replay + 1,
                           tracks_in(s, 0, spy_event) + tracks_in(s, 0, last_replay));
        end

        // the whole workload once more, exact, counters against the case
        reprogram(w, SETUP_ALL);
        take_baseline();
        vtx_stall_pct = 20;
        trk_stall_pct = 10;
        play(w, case_prefix[w], case_records[w] - 1);
        settle();
    endtask

    // ------------------------------------------------------------------------
    // Directed reset and enable cases
    // ------------------------------------------------------------------------
    function automatic int find_record(input int id, input int first, input logic [3:0] kind);
        for (int r = first; r < case_records[id]; r++)
            if (stim[case_stim_base[id] + r][79:76] == kind)
                return r;
        return -1;
    endfunction

    // Waits for a clk edge that is (or is not) a ctl_clk edge and then for
    // the given fraction of the clk period.
    task automatic wait_phase(input logic on_ctl_edge, input real fraction);
        do
            @(posedge clk);
        while (ctl_clk != on_ctl_edge);
        #(fraction * period_ns);
    endtask

    function automatic string phase_text(input logic on_ctl_edge, input real fraction);
        return $sformatf("%0.0f ps after a %s edge", fraction * period_ns * 1000.0,
                         on_ctl_edge ? "ctl_clk" : "clk-only");
    endfunction

    // Forgets the outstanding events whose end-of-event beat is still queued.
    task automatic drop_queued_events();
        int queued = 0;

        foreach (trk_queue[i])
            if (trk_queue[i].eoe)
                queued++;
        if (trk_busy && trk_eoe)
            queued++;
        flush_tracks();
        repeat (queued) begin
            if (outcomes.size() != 0)
                void'(outcomes.pop_back());
            event_number--;
        end
    endtask

    // Reads and writes of THRESHOLD with its own value, so that the traffic
    // changes nothing unless a control reset discards it. A result is checked
    // only where no control reset came during the access.
    logic axi_traffic      = 0;
    logic axi_traffic_busy = 0;

    task automatic start_axi_traffic();
        axi_traffic      = 1;
        axi_traffic_busy = 1;
        fork
            begin
                logic [31:0] value;
                logic        ok;
                int          start_epoch;

                while (axi_traffic) begin
                    start_epoch = axi.epoch;
                    axi.write(THRESHOLD, shadow[1], 4'hF, ok);
                    if (!ok && axi.epoch == start_epoch && !axi_abort)
                        fail("THRESHOLD write in the traffic did not complete");
                    start_epoch = axi.epoch;
                    axi.read(THRESHOLD, value, ok);
                    if (axi.epoch == start_epoch && !axi_abort) begin
                        if (!ok)
                            fail("THRESHOLD read in the traffic did not complete");
                        else if (value !== shadow[1])
                            fail($sformatf("THRESHOLD reads %h in the traffic, expected %h", value, shadow[1]));
                    end
                end
                axi_traffic_busy = 0;
            end
        join_none
    endtask

    task automatic stop_axi_traffic();
        axi_traffic = 0;
        while (axi_traffic_busy)
            @(posedge ctl_drive);
    endtask

    task automatic note_edge_transfers(input int beats, input int taken, input int accesses);
        note($sformatf("up to the clearing edge: %0d track beats, %0d vertex words, %0d AXI handshakes",
                       beats_accepted - beats, progress - beats_accepted - taken, axi_handshakes - accesses));
    endtask

    // The first ctl_clk edge with a ready high after a reset must take the
    // access that has waited for it.
    task automatic check_first_access(input string when);
        do
            @(posedge ctl_sample);
        while (!axi_awready && !axi_arready);
        if (!(axi_awvalid && axi_wvalid && axi_awready) && !(axi_arvalid && axi_arready))
            fail($sformatf("%s: no access taken at the first edge with the readies back (aw %b/%b w %b/%b ar %b/%b)",
                           when, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_arvalid, axi_arready));
    endtask

    // Each reset alone is asserted and released at points spread over the
    // clk period while every port carries traffic, and the valid and ready
    // outputs must move only at edges and fall at the third one.
    task automatic test_reset_timing();
        int          id;
        logic        assert_edge   [4] = '{1, 0, 1, 0};
        real         assert_point  [4];
        logic        release_edge  [4] = '{0, 1, 0, 1};
        real         release_point [4];
        logic        control;
        logic [31:0] threshold;
        string       where;
        int          beats, taken, accesses, quiet;

        assert_point  = '{0.1, 0.5, 0.9, 1.0 - 0.003 / period_ns};
        release_point = '{0.5, 0.9, 1.0 - 0.003 / period_ns, 0.1};
        load_case("peaks", id);
        trk_stall_pct = 10;
        vtx_stall_pct = 30;
        axi_stall_pct = 30;
        power_up();
        play_prefix(id);
        threshold = shadow[1];

        for (int step = 0; step < 8; step++) begin
            control = step % 2 == 1;
            where   = $sformatf("%s reset asserted %s, released %s", control ? "control" : "core",
                                phase_text(assert_edge[step / 2], assert_point[step / 2]),
                                phase_text(release_edge[step / 2], release_point[step / 2]));

            // traffic on every port, with a list on its way out
            take_baseline();
            play_background(id, 0, 3);
            start_axi_traffic();
            for (int i = 0; i < 2000; i++) begin
                @(posedge clk_sample);
                if (vtx_valid && open_tracks > 0 && trk_queue.size() != 0)
                    break;
            end
            wait_phase(assert_edge[step / 2], assert_point[step / 2]);
            note_ports(where);
            beats    = beats_accepted;
            taken    = progress - beats_accepted;
            accesses = axi_handshakes;

            // The traffic goes on through a core reset, so its next access
            // waits for the readies. A control reset ends it, and a write
            // and a read of THRESHOLD wait instead.
            if (!control) begin
                rst_n = 0;
                check_core_outputs_low(where);
                note_edge_transfers(beats, taken, accesses);
                axi_stall_pct = 0;
                stop_play();
                flush_tracks();
                core_reset_cut();
                repeat (4)
                    @(posedge ctl_clk);
                wait_phase(release_edge[step / 2], release_point[step / 2]);
                rst_n = 1;
                check_first_access(where);
                repeat (20)
                    @(posedge ctl_drive);
                stop_axi_traffic();
            end else begin
                ctl_rst_n = 0;
                check_control_outputs_low(where);
                note_edge_transfers(beats, taken, accesses);
                axi_abort = 1;
                stop_axi_traffic();
                axi_abort     = 0;
                axi_stall_pct = 0;
                repeat (2)
                    @(posedge ctl_clk);
                wait_phase(release_edge[step / 2], release_point[step / 2]);
                ctl_rst_n = 1;
                side_access(THRESHOLD, threshold, THRESHOLD);
                check_first_access(where);
                wait_side_access();
                if (!side_write_ok || !side_read_ok)
                    fail($sformatf("%s: first AXI access after the reset did not complete", where));
                else if (side_read_value !== threshold)
                    fail($sformatf("%s: THRESHOLD reads %h after its write of %h", where, side_read_value,
                                   threshold));
                shadow_write(THRESHOLD, threshold, 4'hF);
            end
            axi_stall_pct = 30;

            if (!control) begin
                check_status_zero($sformatf("after a core reset (%s)", where));
                counter_base = '{default: '0};
            end else begin
                // the event that had begun finishes, and no other starts
                quiet = 0;
                for (int i = 0; quiet < 40 && i < 4000; i++) begin
                    @(posedge clk_sample);
                    quiet = open_tracks == 0 && !trk_ready ? quiet + 1 : 0;
                end
                stop_play();
                drop_queued_events();
                foreach (outcomes[i]) begin
                    outcomes[i].exact           = 0;
                    outcomes[i].threshold_known = 0;
                end
                wait_quiet();
                check_shadow_all();
                reprogram(id, SETUP_ALL);
                take_baseline();
            end

            // a whole exact replay shows that no beat of the cut traffic remains
            play_events(id, 0, 3);
            wait_quiet();
            check_counters(4, tracks_in(id, 0, 3));
        end
        settle();
    endtask

    // CTRL.enable is cleared during an event whose successor follows at
    // once, and the successor must wait for STATUS.idle and the new setup.
    task automatic enable_gap_round(input int id, input int k, input logic by_reset);
        int          first_next, setup_end, closed, accepted, reads;
        int          beats = event_track_count[case_event_base[id] + k] + 1;
        logic [31:0] value, tracks, votes, drops;
        logic [79:0] record;
        logic        watching;
        string       how = by_reset ? "control reset" : "CTRL write";

        first_next = find_record(id, event_end(id, k) + 1, 4'd1);
        setup_end  = first_next - 1;
        for (int r = find_record(id, event_start(id, k), 4'd1); r <= event_end(id, k); r++)
            queue_record(id, r);
        for (int r = first_next; r <= event_end(id, k + 1); r++) begin
            record = stim[case_stim_base[id] + r];
            if (record[79:76] == 4'd1)
                trk_queue.push_back(beat_t'({record[66], record[65:0]}));
        end
        closed   = events_closed;
        accepted = beats_accepted;
        while (open_tracks < 8)
            @(posedge clk_drive);

        // clear the enable
        if (!by_reset)
            write_register(CTRL, shadow[0] & ~32'h1, 4'hF);
        else begin
            relax_newest(0);
            wait_inside_cycle();
            ctl_rst_n = 0;
            check_control_outputs_low("control reset during an event");
            repeat (3)
                @(posedge ctl_drive);
            wait_inside_cycle();
            ctl_rst_n = 1;
        end
        if (events_closed != closed)
            fail($sformatf("%s: the end-of-event beat went in before the enable was cleared", how));

        // no beat after the end of event while the enable is clear
        watching = 1;
        fork
            while (watching) begin
                @(posedge clk_sample);
                if (watching && events_closed != closed && trk_ready)
                    fail($sformatf("%s: trk_ready high after the end of event with CTRL.enable clear", how));
            end
        join_none

        // STATUS.idle while the event is open, then until it is done
        reads = 0;
        do begin
            logic open_before;

            open_before = events_closed == closed;
            read_register(STATUS, value);
            reads++;
            if (events_closed == closed && value !== 32'h0)
                fail($sformatf("%s: STATUS reads %h with the event still open", how, value));
            else if (open_before && value !== 32'h0)
                fail($sformatf("%s: STATUS reads %h for a read issued while the event was open", how, value));
        end while (value !== 32'h1 && reads < 400);
        if (value !== 32'h1)
            fail($sformatf("%s: STATUS.idle not set after %0d reads", how, reads));
        note($sformatf("%s: STATUS.idle set at read %0d, %0d beats in, %0d events closed", how, reads,
                       beats_accepted - accepted, events_closed - closed));

        // every vote is written once idle is set
        read_register(TRACK_COUNT, tracks);
        read_register(VOTE_COUNT,  votes);
        read_register(DROP_COUNT,  drops);
        if (votes + drops !== 32 * tracks)
            fail($sformatf("%s: VOTE_COUNT %0d + DROP_COUNT %0d with STATUS.idle set after %0d tracks",
                           how, votes, drops, tracks));
        read_register(STATUS, value);
        if (value !== 32'h1)
            fail($sformatf("%s: STATUS reads %h again while idle", how, value));

        // new setup, then the enable
        for (int r = event_end(id, k) + 1; r <= setup_end; r++) begin
            record = stim[case_stim_base[id] + r];
            if (record[79:76] != 4'd2)
                continue;
            if (!by_reset && r == event_end(id, k) + 1)
                continue;
            if (record[43:32] == CTRL && record[0]) begin
                watching = 0;
                if (beats_accepted != accepted + beats)
                    fail($sformatf("%s: %0d beats of the next event went in while CTRL.enable was clear", how,
                                   beats_accepted - accepted - beats));
                expect_event(id, k + 1);
            end
            write_register(record[43:32], record[31:0], 4'hF);
        end
        wait_quiet();
    endtask

    // A beat offered around the write that clears CTRL.enable either goes in
    // before the enable takes effect, and then a STATUS read issued after
    // the write response must see it, or waits until the enable is set.
    task automatic enable_race(input int delay);
        logic [31:0] control = shadow[0];
        logic [31:0] value;
        logic [32:0] empty [$];
        int          accepted = beats_accepted;
        logic        taken;
        beat_t       beat;
        outcome_t    outcome;

        beat.eoe  = 0;
        beat.data = '0;
        fork
            write_register(CTRL, control & ~32'h1, 4'hF);
            begin
                repeat (delay)
                    @(posedge clk_drive);
                trk_queue.push_back(beat);
            end
        join
        read_register(STATUS, value);
        repeat (40)
            @(posedge clk_drive);
        taken = beats_accepted != accepted;
        note($sformatf("beat offered %0d cycles into the CTRL write: %s, STATUS %h", delay,
                       taken ? $sformatf("taken at cycle %0d, response at %0d", beat_cycle, b_cycle) : "waiting",
                       value));
        if (taken && beat_cycle > ar_cycle + 2)
            fail($sformatf("beat taken at cycle %0d with CTRL.enable clear, after the STATUS read at %0d",
                           beat_cycle, ar_cycle));
        else if (taken && value !== 32'h0)
            fail($sformatf("STATUS reads %h after the enable was cleared, with a beat taken at cycle %0d",
                           value, beat_cycle));
        if (!taken && value !== 32'h1)
            fail($sformatf("STATUS reads %h after the enable was cleared with the block empty", value));

        // one track under THRESHOLD 3 or more leaves no vertex
        empty.push_back({1'b1, 32'h1000_0000});
        outcome.exact           = 1;
        outcome.spy             = 0;
        outcome.restart         = event_number == 0;
        outcome.threshold_known = 1;
        outcome.threshold       = shadow[1][7:0];
        outcome.number          = 8'(event_number);
        outcome.first           = 32'(append_words(empty));
        outcome.count           = 1;
        event_number++;
        outcomes.push_back(outcome);
        beat.eoe = 1;
        trk_queue.push_back(beat);
        write_register(CTRL, control, 4'hF);
        wait_quiet();
    endtask

    task automatic test_enable_gap();
        int id;

        load_case("gap", id);
        if (case_events[id] != 5)
            fail("enable_gap: the gap case must hold five events");
        else
            run_enable_gap(id);
    endtask

    task automatic run_enable_gap(input int id);
        int delays [8] = '{2, 4, 6, 7, 8, 9, 10, 12};

        trk_stall_pct = 0;
        vtx_stall_pct = 20;
        axi_stall_pct = 0;
        power_up();
        check_status_zero("after power-up");
        play_prefix(id);
        play_events(id, 0, 0);
        wait_quiet();
        enable_gap_round(id, 1, 0);
        play(id, event_end(id, 2) + 1, find_record(id, event_start(id, 3), 4'd1) - 1);

        // the race, with the setup of event 2 and its THRESHOLD of 3
        if (shadow[1] < 3)
            fail("enable_gap: the race needs THRESHOLD 3 or more");
        take_baseline();
        foreach (delays[i])
            enable_race(delays[i]);
        check_counters(8, 8);

        enable_gap_round(id, 3, 1);
        settle();
    endtask

    // Counter reads taken around the arrival of a core reset, some with
    // axi_rready held low, are each answered once with the old count or 0.
    task automatic test_counter_read_reset();
        int          id;
        real         offsets [10] = '{-6.5, -5.9, -4.1, -2.1, -1.9, -0.5, -0.1, 0.05, 1.0, 3.0};
        logic [31:0] counts [4];
        logic [31:0] value;
        logic [11:0] address;
        realtime     accept_edge, released;
        int          responses;
        longint      limit;

        load_case("peaks", id);
        vtx_stall_pct = 20;
        power_up();
        play_prefix(id);

        foreach (offsets[i]) begin
            play_events(id, 1, 3);
            wait_quiet();
            for (int c = 0; c < 4; c++)
                read_register(EVENT_COUNT + 12'(4 * c), counts[c]);
            if (counts[0] == 0 || counts[1] == 0)
                fail("counter_read_reset: counters still 0 before the reset");
            address = EVENT_COUNT + 12'(4 * (i % 4));
            axi_hold = i % 2 == 1;

            // The read is offered two ctl_clk cycles ahead of accept_edge,
            // because the slave raises axi_arready one cycle after the valid.
            @(posedge ctl_drive);
            accept_edge = $realtime - DRIVE_DELAY + 8.0 * period_ns;
            responses   = r_handshakes;
            fork
                begin
                    #(accept_edge - 5.0 * period_ns - $realtime);
                    side_read_done = 0;
                    axi.read(address, side_read_value, side_read_ok);
                    side_read_done = 1;
                end
                begin
                    #(accept_edge + offsets[i] * period_ns - $realtime);
                    rst_n = 0;
                    check_core_outputs_low($sformatf("core reset %0.2f clk periods from a read", offsets[i]));
                    stop_play();
                    flush_tracks();
                    core_reset_cut();
                    repeat (4)
                        @(posedge ctl_clk);
                    wait_inside_cycle();
                    rst_n = 1;
                    released = $realtime;
                end
            join_any
            wait (rst_n);
            repeat (10)
                @(posedge ctl_drive);
            axi_hold = 0;

            limit = cycle + 60;
            while (!side_read_done && cycle < limit)
                @(posedge clk_drive);
            if (!side_read_done) begin
                fail($sformatf("%s read %0.2f clk periods from the reset: no response", register_name(address),
                               offsets[i]));
                axi_abort = 1;
                wait (side_read_done);
                axi_abort = 0;
            end else begin
                if (r_handshakes != responses + 1)
                    fail($sformatf("%s read: %0d responses", register_name(address), r_handshakes - responses));
                if (!side_read_ok)
                    fail($sformatf("%s read %0.2f clk periods from the reset did not complete",
                                   register_name(address), offsets[i]));
                else if (side_read_value !== counts[i % 4] && side_read_value !== 32'h0)
                    fail($sformatf("%s read %0.2f clk periods from the reset returned %0d, expected %0d or 0",
                                   register_name(address), offsets[i], side_read_value, counts[i % 4]));
                else if (real'(ar_cycle) * period_ns > released && side_read_value !== 32'h0)
                    fail($sformatf("%s read taken after the core reset returned %0d", register_name(address),
                                   side_read_value));
                note($sformatf("%s read %0.2f clk periods from the reset: offered for cycle %0d, taken at %0d, returned %0d of %0d",
                               register_name(address), offsets[i], longint'(accept_edge / period_ns),
                               ar_cycle, side_read_value, counts[i % 4]));
            end

            // right after the reset
            read_register(address, value);
            if (value !== 32'h0)
                fail($sformatf("%s reads %0d after the core reset", register_name(address), value));
            counter_base = '{default: '0};
        end
        play_events(id, 1, 3);
        settle();
        check_counters(3, tracks_in(id, 1, 3));
    endtask

    // A core reset after track 20 of 48 cuts the list going out, and the
    // remaining tracks form event 0 with the restart flag and their own counts.
    task automatic test_restart();
        int id, reset_record;

        load_case("restart", id);
        reset_record = find_record(id, 0, 4'd5);
        if (reset_record < 0 || case_events[id] < 3)
            fail("restart: the case has no core reset");
        else
            run_restart(id, reset_record);
    endtask

    task automatic run_restart(input int id, input int reset_record);
        int lists;

        trk_stall_pct = 0;
        vtx_stall_pct = 20;
        axi_stall_pct = 20;
        power_up();
        check_status_zero("after power-up");
        play_prefix(id);

        // one word of the list of event 0 goes out, the rest waits
        vtx_force = 2;
        play(id, case_prefix[id], reset_record - 1);
        do
            @(posedge clk_sample);
        while (!vtx_valid);
        vtx_force = 1;
        @(posedge clk_sample);
        vtx_force = 2;
        @(posedge clk_drive);
        while (open_tracks < 20 || trk_busy)
            @(posedge clk_drive);
        lists = lists_done;
        if (outcomes.size() != 1 || word_index != 1 || open_tracks != 20)
            fail($sformatf("restart: %0d events outstanding, %0d words of event 0 out, %0d tracks open",
                           outcomes.size(), word_index, open_tracks));

        wait_inside_cycle();
        rst_n = 0;
        check_core_outputs_low("core reset after track 20");
        if (lists_done != lists)
            fail("restart: the list of event 0 ended with its last word despite the reset");
        vtx_force = 0;
        open_tracks = 0;
        repeat (5)
            @(posedge ctl_clk);
        wait_inside_cycle();
        rst_n = 1;

        // the finder sends the rest once trk_ready returns
        play(id, reset_record + 1, case_records[id] - 1);
        settle();
    endtask

    // ------------------------------------------------------------------------
    // STATUS.idle after an end-of-event beat
    // ------------------------------------------------------------------------
    // STATUS and VOTE_COUNT are polled in turn from shortly before the
    // end-of-event beat until STATUS has read 1 four times, and each STATUS
    // sample is judged against the VOTE_COUNT samples on either side of it,
    // six clk cycles away. A count short of the final one after a STATUS
    // sample means that a vote was still unwritten when STATUS was sampled,
    // because a counter trails its writes by less than those six cycles.
    // STATUS may trail the last write by the copy swap and its own register,
    // so the STATUS sample between the last short and the first full count
    // may read either value, and every later one must read 1.
    task automatic idle_window_round(input int id, input int k);
        int          e = case_event_base[id] + k;
        int          closed, ones, window, last_short, first_full, first_idle, count, reads;
        longint      end_cycle;
        logic [31:0] final_votes, value;

        wait_quiet();
        closed = events_closed;
        play_background(id, k, k);
        while (open_tracks < event_track_count[e] - 12 && events_closed == closed)
            @(posedge clk_drive);
        start_poll(STATUS, VOTE_COUNT);
        while (events_closed == closed)
            @(posedge clk_drive);
        end_cycle = beat_cycle;

        ones = 0;
        for (int i = 0; ones < 4 && i < 4000; i++) begin
            @(posedge ctl_drive);
            ones  = 0;
            count = axi.read_log.size();
            for (int j = (count - 1) & ~1; j >= 0 && axi.read_log[j] === 32'h1; j -= 2)
                ones++;
        end
        stop_poll();
        reads = read_edges.size();
        wait_play();
        wait_quiet();
        read_register(VOTE_COUNT, final_votes);

        // counts, rising to the final one
        last_short = -1;
        first_full = -1;
        for (int i = 1; i < reads; i += 2) begin
            value = axi.read_log[i];
            if (value > final_votes || (i > 1 && value < axi.read_log[i - 2]))
                fail($sformatf("event %0d: VOTE_COUNT %0d at cycle %0d after %0d, final %0d", k, value,
                               sample_cycle(i), i > 1 ? axi.read_log[i - 2] : 0, final_votes));
            if (value < final_votes)
                last_short = i;
            else if (first_full < 0)
                first_full = i;
        end
        if (last_short < 0 || first_full < 0 || sample_cycle(last_short) <= end_cycle) begin
            fail($sformatf("event %0d: the polling missed the last vote (end of event at cycle %0d, %0d reads)",
                           k, end_cycle, reads));
            return;
        end

        // STATUS against the counts
        window     = 0;
        first_idle = -1;
        for (int i = 0; i < reads; i += 2) begin
            value = axi.read_log[i];
            if (value !== 32'h0 && value !== 32'h1)
                fail($sformatf("event %0d: STATUS reads %h at cycle %0d", k, value, sample_cycle(i)));
            else if (i < last_short && value !== 32'h0)
                fail($sformatf("event %0d: STATUS.idle 1 at cycle %0d, VOTE_COUNT %0d of %0d at cycle %0d (end of event at %0d)",
                               k, sample_cycle(i), axi.read_log[last_short], final_votes,
                               sample_cycle(last_short), end_cycle));
            else if (i > first_full && value !== 32'h1)
                fail($sformatf("event %0d: STATUS.idle 0 at cycle %0d, VOTE_COUNT final since cycle %0d",
                               k, sample_cycle(i), sample_cycle(first_full)));
            if (i < last_short && sample_cycle(i) > end_cycle)
                window++;
            if (first_idle < 0 && value === 32'h1)
                first_idle = i;
        end
        if (window == 0)
            fail($sformatf("event %0d: no STATUS sample between the end of event and the last vote", k));
        note($sformatf("event %0d: end of event at cycle %0d, %0d STATUS samples from there to the last short count at %0d, final count at %0d, idle read from %0d",
                       k, end_cycle, window, sample_cycle(last_short), sample_cycle(first_full),
                       first_idle < 0 ? 0 : sample_cycle(first_idle)));
    endtask

    task automatic test_idle_window();
        int id;

        load_case("workload", id);
        power_up();
        check_status_zero("after power-up");
        play_prefix(id);
        for (int k = 0; k < 4; k++)
            idle_window_round(id, k);
        settle();
        check_counters(4, tracks_in(id, 0, 3));
    endtask

    // ------------------------------------------------------------------------
    // Responses held over a reset
    // ------------------------------------------------------------------------
    // A write and a read response wait with bready and rready low while one
    // reset falls at the given point of the clk period. A control reset must
    // withdraw both at the third ctl_clk edge and not before, and a core
    // reset must leave both standing with their data until they are taken.
    task automatic held_responses_round(input logic control, input logic on_ctl_edge, input real fraction);
        logic [11:0] address   = 12'h100 + 12'(4 * (random32() % 32));
        logic [31:0] data      = random32() | 32'h8000_0001;
        logic [31:0] threshold = 32'(8'(random32()));
        string       where;
        logic        taken, ok, standing;
        int          waited;

        where = {"core reset ", phase_text(on_ctl_edge, fraction)};
        if (control)
            where = {"control reset ", phase_text(on_ctl_edge, fraction)};
        write_register(address, data, 4'hF);
        axi_hold = 1;
        axi.post_write(THRESHOLD, threshold, 4'hF, taken);
        axi.post_read(address, taken);
        waited = 0;
        do begin
            @(posedge ctl_sample);
            waited++;
        end while (!(axi_bvalid && axi_rvalid) && waited < 20);
        if (!axi_bvalid || !axi_rvalid || axi_rdata !== data) begin
            fail($sformatf("%s: responses not held before the reset (bvalid %b rvalid %b rdata %h)", where,
                           axi_bvalid, axi_rvalid, axi_rdata));
            return;
        end

        wait_phase(on_ctl_edge, fraction);
        if (control)
            ctl_rst_n = 0;
        else
            rst_n = 0;
        for (int edge_number = 1; edge_number <= 6; edge_number++) begin
            @(posedge ctl_clk);
            #0.001;
            standing = !control || edge_number < 3;
            if (axi_bvalid !== standing || axi_rvalid !== standing)
                fail($sformatf("%s: bvalid %b rvalid %b after ctl_clk edge %0d, expected %b", where,
                               axi_bvalid, axi_rvalid, edge_number, standing));
            else if (standing && (axi_bresp !== 2'b00 || axi_rresp !== 2'b00 || axi_rdata !== data))
                fail($sformatf("%s: after ctl_clk edge %0d bresp %b rresp %b rdata %h, expected rdata %h", where,
                               edge_number, axi_bresp, axi_rresp, axi_rdata, data));
        end

        wait_inside_cycle();
        if (control)
            ctl_rst_n = 1;
        else
            rst_n = 1;
        repeat (6) begin
            @(posedge ctl_clk);
            #0.001;
            if (control && (axi_bvalid || axi_rvalid))
                fail($sformatf("%s: bvalid %b rvalid %b after the release, with nothing owed", where,
                               axi_bvalid, axi_rvalid));
            if (!control && (!axi_bvalid || !axi_rvalid || axi_rdata !== data))
                fail($sformatf("%s: bvalid %b rvalid %b rdata %h after the release, expected both held with %h",
                               where, axi_bvalid, axi_rvalid, axi_rdata, data));
        end
        axi_hold = 0;
        axi.drain(ok);
        if (!control) begin
            if (axi.read_log.size() == 0 || axi.read_log[axi.read_log.size() - 1] !== data)
                fail($sformatf("%s: held read taken with %h, expected %h", where,
                               axi.read_log.size() == 0 ? 32'h0 : axi.read_log[axi.read_log.size() - 1], data));
            shadow_write(THRESHOLD, threshold, 4'hF);
            core_reset_cut();
            counter_base = '{default: '0};
        end
        if (control)
            note($sformatf("%s: responses withdrawn at edge 3", where));
        else
            note($sformatf("%s: responses held through the reset", where));
    endtask

    task automatic test_held_responses();
        logic on_ctl_edge [4] = '{1, 0, 0, 1};
        real  point       [4];

        point = '{0.1, 0.5, 1.0 - 0.003 / period_ns, 1.0 - 0.003 / period_ns};
        power_up();
        check_status_zero("after power-up");
        for (int i = 0; i < 4; i++) begin
            held_responses_round(0, on_ctl_edge[i], point[i]);
            held_responses_round(1, on_ctl_edge[i], point[i]);
        end
        check_status_zero("after the core resets");
        check_shadow_all();
    endtask

    // ------------------------------------------------------------------------
    // Scan test mode
    // ------------------------------------------------------------------------
    // With scan_mode set each reset input acts on its domain directly, so a
    // core reset can cover a single clk edge. Event 0 of the peaks case has
    // vertices in every tile and events 1 to 3 only a few, so that anything
    // left in the scanner or ranker by a reset shows in their lists.
    task automatic test_scan();
        int          id;
        int          closed;
        logic [31:0] value;

        load_case("peaks", id);
        if (case_events[id] < 4) begin
            fail("scan: the peaks case is too short");
            return;
        end
        scan_mode         = 1;
        trk_stall_pct     = 0;
        vtx_stall_pct     = 20;
        axi_stall_pct     = 20;
        power_up();
        check_status_zero("after power-up in scan mode");
        play_prefix(id);
        play_events(id, 0, 3);
        wait_quiet();
        check_counters(4, tracks_in(id, 0, 3));

        // both resets at once
        wait_inside_cycle();
        rst_n     = 0;
        ctl_rst_n = 0;
        check_core_outputs_low("both resets in scan mode");
        check_control_outputs_low("both resets in scan mode");
        repeat (2)
            @(posedge clk_drive);
        wait_inside_cycle();
        rst_n     = 1;
        ctl_rst_n = 1;
        check_status_zero("after both resets in scan mode");
        check_shadow_all();

        // control reset over one ctl_clk edge
        play_prefix(id);
        @(posedge ctl_drive);
        #(period_ns);
        ctl_rst_n = 0;
        check_control_outputs_low("control reset in scan mode");
        @(posedge ctl_drive);
        #(period_ns);
        ctl_rst_n = 1;
        read_register(THRESHOLD, value);
        if (value !== 32'h0)
            fail($sformatf("THRESHOLD reads %h after a one-edge control reset", value));
        check_shadow_all();
        play_prefix(id);
        play_events(id, 1, 3);
        wait_quiet();
        check_counters(3, tracks_in(id, 1, 3));

        // one-edge core resets from the end of event 0 to past its list
        for (int delay = 0; delay < 320; delay += 8) begin
            closed = events_closed;
            play_background(id, 0, 0);
            while (events_closed == closed)
                @(posedge clk_drive);
            repeat (delay)
                @(posedge clk_drive);
            wait_inside_cycle();
            rst_n = 0;
            check_core_outputs_low($sformatf("core reset %0d cycles after an end of event", delay));
            wait_inside_cycle();
            rst_n = 1;
            stop_play();
            flush_tracks();
            play_events(id, 1, 3);
            wait_quiet();
            counter_base = '{default: '0};
            check_counters(3, tracks_in(id, 1, 3));
        end
        settle();
    endtask

    // ========================================================================
    // Main
    // ========================================================================
    logic finished = 0;

    // A list of tests separated by commas runs them one after another in one
    // simulation, each from its own power-up.
    initial begin
        string names [$];
        int    start = 0;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_dir));
        $display("dvf_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
                names.push_back(test_name.substr(start, i - 1));
                start = i + 1;
            end
        foreach (names[i])
            run_test(names[i]);
        finished = 1;
        $finish;
    end

    task automatic run_test(input string name);
        trk_stall_pct   = 0;
        vtx_stall_pct   = 0;
        axi_stall_pct   = 0;
        axi_force_ready = 0;
        axi_hold        = 0;
        vtx_force       = 0;
        trk_hold        = 0;
        scan_mode       = 0;

        case (name)
            "random": begin
                trk_stall_pct = 30;
                vtx_stall_pct = 30;
                axi_stall_pct = 30;
                test_random();
            end
            "workload": test_workload();
            "spy": begin
                vtx_stall_pct = 25;
                run_case("spy");
            end
            "r1":     run_case("r1");
            "corner": begin
                trk_stall_pct = 10;
                vtx_stall_pct = 20;
                test_corner();
            end
            "axi":    test_axi();
            "resets": test_resets();
            "peaks": begin
                vtx_stall_pct = 20;
                axi_stall_pct = 20;
                run_case("peaks");
            end
            "binning": begin
                vtx_stall_pct = 10;
                run_case("binning");
            end
            "scan":   test_scan();
            "reset_timing":       test_reset_timing();
            "enable_gap":         test_enable_gap();
            "counter_read_reset": test_counter_read_reset();
            "restart":            test_restart();
            "idle_window":        test_idle_window();
            "held_responses":     test_held_responses();
            default:  fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    initial begin : watchdog
        int     seen;
        longint since;

        seen  = 0;
        since = 0;
        forever begin
            @(posedge clk_drive);
            if (progress + axi_handshakes != seen) begin
                seen  = progress + axi_handshakes;
                since = cycle;
            end else if (cycle - since > longint'(IDLE_LIMIT)) begin
                fail($sformatf("watchdog: no transfer on any port for %0d cycles", IDLE_LIMIT));
                $finish;
            end
            if (cycle > longint'(CYCLE_LIMIT)) begin
                fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
                $finish;
            end
        end
    end

    final begin : verdict
        int total;

        total = errors + axi_errors;
        $display("dvf_tb: %0d cycles, %0d events closed, %0d event outputs checked, %0d errors",
                 cycle, events_closed, lists_done, total);
        if (!finished && total == 0) begin
            $display("ERROR run ended before the test finished");
            total = 1;
        end
        if (total != 0) begin
            $error("%0d checks failed", total);
            $display("BENCH FAIL");
        end else
            $display("BENCH PASS");
    end

endmodule
