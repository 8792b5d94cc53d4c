--- a/tb/dvf_tb.sv
+++ b/tb/dvf_tb.sv
@@ -2666,6 +2666,301 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Events that begin across a control reset
+    // ------------------------------------------------------------------------
+    // ctl_rst_n falls after clk edge reset_edge - lead, a lead of 7 or 8, so
+    // that ctl_clk edge 4, at which CTRL.enable clears, is clk edge
+    // reset_edge. The reset is held for six ctl_clk edges.
+    task automatic control_reset_at(input longint reset_edge, input longint lead, input string when);
+        if (reset_edge % 2 != 0 || lead < 7 || lead > 8 || cycle >= reset_edge - lead) begin
+            fail($sformatf("%s: ctl_clk edge 4 cannot be placed at clk edge %0d from cycle %0d", when,
+                           reset_edge, cycle));
+            return;
+        end
+        do
+            @(posedge clk_drive);
+        while (cycle < reset_edge - lead);
+        ctl_rst_n = 0;
+        check_control_outputs_low(when);
+        @(posedge ctl_clk);
+        if (cycle != reset_edge)
+            fail($sformatf("%s: ctl_clk edge 4 at clk edge %0d, expected %0d", when, cycle, reset_edge));
+        note($sformatf("%s: ctl_rst_n fell after clk edge %0d, ctl_clk edge 4 at clk edge %0d", when,
+                       reset_edge - lead, cycle));
+        repeat (3)
+            @(posedge ctl_drive);
+        ctl_rst_n = 1;
+    endtask
+
+    // Counts the clk edges after reset_edge at which trk_ready is high, and
+    // the beats taken at them, until the watch is stopped. A beat must be
+    // offered from the first of those edges on.
+    logic   entry_watch       = 0;
+    logic   entry_offered     = 0;
+    int     entry_edges       = 0;
+    int     entry_ready_edges = 0;
+    int     entry_late_beats  = 0;
+    longint entry_first_ready = 0;
+    longint entry_first_late  = 0;
+
+    task automatic start_entry_watch(input longint reset_edge);
+        entry_edges       = 0;
+        entry_ready_edges = 0;
+        entry_late_beats  = 0;
+        entry_watch       = 1;
+        fork
+            while (entry_watch) begin
+                @(posedge clk_sample);
+                if (!entry_watch || cycle + 1 <= reset_edge)
+                    continue;
+                entry_edges++;
+                if (entry_edges == 1)
+                    entry_offered = trk_valid;
+                if (trk_ready) begin
+                    if (entry_ready_edges == 0)
+                        entry_first_ready = cycle + 1 - reset_edge;
+                    entry_ready_edges++;
+                    if (trk_valid) begin
+                        if (entry_late_beats == 0)
+                            entry_first_late = cycle + 1 - reset_edge;
+                        entry_late_beats++;
+                    end
+                end
+            end
+        join_none
+    endtask
+
+    task automatic stop_entry_watch(input string when);
+        entry_watch = 0;
+        if (!entry_offered)
+            fail($sformatf("%s: no track beat offered at the clk edge after ctl_clk edge 4", when));
+        if (entry_ready_edges != 0)
+            fail($sformatf("%s: trk_ready high at %0d of %0d clk edges after ctl_clk edge 4 with CTRL.enable clear, first at edge 4 + %0d",
+                           when, entry_ready_edges, entry_edges, entry_first_ready));
+        if (entry_late_beats != 0)
+            fail($sformatf("%s: %0d track beats taken after ctl_clk edge 4 with CTRL.enable clear, first at edge 4 + %0d",
+                           when, entry_late_beats, entry_first_late));
+        note($sformatf("%s: %0d clk edges watched from ctl_clk edge 4 to the CTRL write, trk_ready high at %0d",
+                       when, entry_edges, entry_ready_edges));
+    endtask
+
+    // The port stays closed while the enable is clear and the case's setup
+    // is written again, and the waiting event goes in once CTRL is written.
+    task automatic reopen_after_reset(input int id, input string when);
+        repeat (300)
+            @(posedge clk_drive);
+        check_register(STATUS, 32'h1);
+        reprogram(id, SETUP_NO_CTRL);
+        stop_entry_watch(when);
+        reprogram(id, SETUP_CTRL);
+        wait_quiet();
+    endtask
+
+    task automatic queue_event(input int id, input int k);
+        for (int r = event_start(id, k); r <= event_end(id, k); r++)
+            if (stim[case_stim_base[id] + r][79:76] == 4'd1)
+                queue_record(id, r);
+    endtask
+
+    // A lone end-of-event beat makes an empty event with one no-vertex word.
+    task automatic queue_empty_event();
+        logic [32:0] empty [$];
+        outcome_t    outcome;
+        beat_t       beat;
+
+        beat.eoe  = 1;
+        beat.data = 66'({random32(), random32(), random32()});
+        trk_queue.push_back(beat);
+        empty.push_back({1'b1, 32'h1000_0000});
+        outcome.exact           = 1;
+        outcome.spy             = 0;
+        outcome.restart         = event_number == 0;
+        outcome.threshold_known = 1;
+        outcome.threshold       = shadow[1][7:0];
+        outcome.number          = 8'(event_number);
+        outcome.first           = 32'(append_words(empty));
+        outcome.count           = 1;
+        event_number++;
+        outcomes.push_back(outcome);
+    endtask
+
+    // Lets the held beats go, the first offered for clk edge first_edge.
+    task automatic release_beats_at(input longint first_edge);
+        do
+            @(posedge clk);
+        while (cycle < first_edge - 1);
+        trk_hold = 0;
+    endtask
+
+    task automatic wait_events_closed(input int count);
+        while (events_closed < count)
+            @(posedge clk_drive);
+    endtask
+
+    task automatic settle_port();
+        wait_quiet();
+        repeat (400)
+            @(posedge clk_drive);
+    endtask
+
+    // Idle port with trk_ready high. The first beat of event k is offered
+    // for the clk edge after ctl_clk edge 4.
+    task automatic entry_idle_port(input int id, input int k);
+        longint reset_edge;
+        string  when = "control reset at an idle port";
+
+        settle_port();
+        take_baseline();
+        @(posedge clk_sample);
+        if (!trk_ready)
+            fail($sformatf("%s: trk_ready low before the reset", when));
+        trk_hold = 1;
+        queue_event(id, k);
+        reset_edge = (cycle + 13) & ~longint'(1);
+        start_entry_watch(reset_edge);
+        fork
+            control_reset_at(reset_edge, 7, when);
+            release_beats_at(reset_edge + 1);
+        join
+        reopen_after_reset(id, when);
+        check_counters(1, tracks_in(id, k, k));
+    endtask
+
+    // Two events of two tracks fill the input, so trk_ready is low after the
+    // second end-of-event beat while the first beat of event k waits behind
+    // them. A first round without a reset finds the edge at which trk_ready
+    // returns, and in the second ctl_clk edge 4 is that edge.
+    task automatic entry_after_stall(input int id, input int pair, input int k);
+        longint start, second_end, back, reset_edge;
+        int     closed;
+        int     tracks = 2 * event_track_count[case_event_base[id] + pair] + tracks_in(id, k, k);
+        string  when   = "control reset as trk_ready returns";
+
+        // calibration
+        settle_port();
+        take_baseline();
+        closed   = events_closed;
+        trk_hold = 1;
+        queue_event(id, pair);
+        queue_event(id, pair);
+        queue_event(id, k);
+        start = cycle + 4;
+        release_beats_at(start);
+        wait_events_closed(closed + 2);
+        second_end = beat_cycle;
+        while (!trk_ready && cycle < second_end + 2000)
+            @(posedge clk_drive);
+        back = cycle;
+        note($sformatf("%s: second end of event at start + %0d, trk_ready back at start + %0d", when,
+                       second_end - start, back - start));
+        if (back - second_end <= 8)
+            fail($sformatf("%s: trk_ready low for only %0d cycles after the second end of event", when,
+                           back - second_end - 1));
+        wait_quiet();
+        check_counters(3, tracks);
+
+        // the same with the reset, both leading events in flight across it
+        settle_port();
+        take_baseline();
+        closed   = events_closed;
+        trk_hold = 1;
+        queue_event(id, pair);
+        queue_event(id, pair);
+        queue_event(id, k);
+        for (int i = 0; i < 2; i++) begin
+            outcomes[i].exact           = 0;
+            outcomes[i].threshold_known = 0;
+        end
+        reset_edge = cycle + 4 + back - start;
+        reset_edge += reset_edge % 2;
+        release_beats_at(reset_edge - (back - start));
+        wait_events_closed(closed + 2);
+        if (beat_cycle != reset_edge - back + second_end)
+            fail($sformatf("%s: second end of event at clk edge %0d, %0d expected from the first round", when,
+                           beat_cycle, reset_edge - back + second_end));
+        start_entry_watch(reset_edge);
+        control_reset_at(reset_edge, 8, when);
+        reopen_after_reset(id, when);
+        check_counters(3, tracks);
+    endtask
+
+    // After a core reset trk_ready rises when the histogram clear ends, and
+    // an empty event waits there with event k behind it. A first round finds
+    // the edge at which its end-of-event beat goes in, and in the second
+    // ctl_clk edge 4 is that edge. The empty event is then in flight if it
+    // goes in at edge 4.
+    task automatic entry_after_clear(input int id, input int k);
+        longint release_edge, opening, reset_edge;
+        int     accepted;
+        string  when = "control reset as the clear ends";
+
+        for (int round = 0; round < 2; round++) begin
+            settle_port();
+            wait_inside_cycle();
+            rst_n = 0;
+            check_core_outputs_low($sformatf("%s, core reset", when));
+            queue_empty_event();
+            queue_event(id, k);
+            repeat (4)
+                @(posedge ctl_clk);
+            release_edge = cycle + 2;
+            if (round == 1 && (release_edge + opening) % 2 != 0)
+                release_edge++;
+            do
+                @(posedge clk_drive);
+            while (cycle < release_edge);
+            rst_n        = 1;
+            counter_base = '{default: '0};
+            accepted     = beats_accepted;
+
+            if (round == 0) begin
+                wait_events_closed(events_closed + 1);
+                opening = beat_cycle - release_edge;
+                note($sformatf("%s: empty event taken %0d cycles after the core reset is released", when,
+                               opening));
+            end else begin
+                reset_edge = release_edge + opening;
+                start_entry_watch(reset_edge);
+                fork
+                    control_reset_at(reset_edge, 7, when);
+                    begin
+                        do
+                            @(posedge clk_drive);
+                        while (cycle < reset_edge);
+                        if (beats_accepted != accepted) begin
+                            note($sformatf("%s: empty event taken at ctl_clk edge 4", when));
+                            relax_oldest(0);
+                        end
+                    end
+                join
+                reopen_after_reset(id, when);
+            end
+            wait_quiet();
+            check_counters(2, tracks_in(id, k, k));
+        end
+    endtask
+
+    // An idle port, trk_ready returning after an end-of-event stall, and an
+    // empty event at the end of the clear after a core reset, each with the
+    // control reset there.
+    task automatic test_reset_entry();
+        int id;
+
+        load_case("peaks", id);
+        if (case_events[id] < 4 || event_track_count[case_event_base[id] + 1] != 2) begin
+            fail("reset_entry: event 1 of the peaks case must hold two tracks");
+            return;
+        end
+        power_up();
+        check_status_zero("after power-up");
+        play_prefix(id);
+        entry_idle_port(id, 0);
+        entry_after_stall(id, 1, 2);
+        entry_after_clear(id, 3);
+        settle();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Scan test mode
     // ------------------------------------------------------------------------
     // With scan_mode set each reset input acts on its domain directly, so a
@@ -2994,6 +3289,7 @@
             "idle_window":        test_idle_window();
             "held_responses":     test_held_responses();
             "saturation":         test_saturation();
+            "reset_entry":        test_reset_entry();
             default:  fail($sformatf("unknown test %s", name));
         endcase
     endtask
