--- a/tb/dvf_tb.sv
+++ b/tb/dvf_tb.sv
@@ -34,6 +34,7 @@
     localparam logic [11:0] STALL_COUNT = 12'h050;
     localparam logic [11:0] FILL_LAST   = 12'h054;
     localparam logic [11:0] FILL_MAX    = 12'h058;
+    localparam logic [11:0] SAT_COUNT   = 12'h05C;
 
     string test_name = "random";
     string case_dir  = "tests/cases";
@@ -476,6 +477,7 @@
             STALL_COUNT: return "STALL_COUNT";
             FILL_LAST:   return "FILL_LAST";
             FILL_MAX:    return "FILL_MAX";
+            SAT_COUNT:   return "SAT_COUNT";
             default:     return $sformatf("register %03h", address & 12'hFFC);
         endcase
     endfunction
@@ -2746,6 +2748,178 @@
         settle();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Saturation counter
+    // ------------------------------------------------------------------------
+    // SAT_COUNT after event k, from the first read of it that follows the
+    // end-of-event beat in the case
+    task automatic sat_after(input int id, input int k, output logic [31:0] value);
+        logic [79:0] record;
+
+        for (int r = event_end(id, k) + 1; r < case_records[id]; r++) begin
+            record = stim[case_stim_base[id] + r];
+            if (record[79:76] == 4'd3 && record[43:32] == SAT_COUNT) begin
+                value = record[31:0];
+                return;
+            end
+        end
+        fail($sformatf("saturation: no SAT_COUNT read after event %0d", k));
+        value = 32'h0;
+    endtask
+
+    // SAT_COUNT and VOTE_COUNT are polled in turn through event k. Each
+    // SAT_COUNT sample must lie between the counts before and after the
+    // event and never fall, and its rise since the previous sample cannot
+    // exceed the rise of VOTE_COUNT across the two samples around them,
+    // because every saturated vote also counts as a vote. A rise of more
+    // than one a cycle shows banks saturating in the same cycle.
+    task automatic saturation_event(input int id, input int k, input logic [31:0] low,
+                                    input logic [31:0] high);
+        int          first_beat = find_record(id, event_start(id, k), 4'd1);
+        int          reads, crowded, most;
+        logic [31:0] value, previous, settled;
+        longint      span;
+
+        play(id, event_start(id, k), first_beat - 1);
+        start_poll(SAT_COUNT, VOTE_COUNT);
+        play(id, first_beat, event_end(id, k));
+        wait_quiet();
+        stop_poll();
+        reads = read_edges.size() & ~1;
+
+        // samples against the model's counts
+        previous = low;
+        crowded  = 0;
+        most     = 0;
+        for (int i = 0; i < reads; i += 2) begin
+            value = axi.read_log[i];
+            if (value < previous || value > high)
+                fail($sformatf("event %0d: SAT_COUNT %0d at cycle %0d after %0d, between %0d and %0d expected",
+                               k, value, sample_cycle(i), previous, low, high));
+            if (i >= 4 && value - previous > axi.read_log[i + 1] - axi.read_log[i - 3])
+                fail($sformatf("event %0d: SAT_COUNT rose by %0d up to cycle %0d, VOTE_COUNT by only %0d around it",
+                               k, value - previous, sample_cycle(i), axi.read_log[i + 1] - axi.read_log[i - 3]));
+            if (i >= 2) begin
+                span = sample_cycle(i) - sample_cycle(i - 2);
+                if (longint'(value - previous) > span)
+                    crowded++;
+                if (int'(value - previous) > most)
+                    most = int'(value - previous);
+            end
+            previous = value;
+        end
+        if (reads == 0 || axi.read_log[reads - 2] !== high)
+            fail($sformatf("event %0d: SAT_COUNT %0d once the event is out, expected %0d", k,
+                           reads == 0 ? 32'h0 : axi.read_log[reads - 2], high));
+        if (high != low && crowded == 0)
+            fail($sformatf("event %0d: SAT_COUNT never rose by more than one a cycle", k));
+        note($sformatf("event %0d: SAT_COUNT %0d to %0d, %0d samples, at most %0d between samples, %0d windows above one a cycle",
+                       k, low, high, reads / 2, most, crowded));
+
+        // A saturated vote is the last write of every bank, and the count
+        // must hold while the banks stand idle.
+        if (high != low) begin
+            repeat (300)
+                @(posedge clk_drive);
+            read_register(SAT_COUNT, settled);
+            if (settled !== high)
+                fail($sformatf("event %0d: SAT_COUNT %0d after 300 idle cycles, %0d at the end of the event",
+                               k, settled, high));
+        end
+    endtask
+
+    // Releases one reset with a read of SAT_COUNT already offered, which must
+    // be taken at the first ctl_clk edge that has the readies back.
+    task automatic release_and_read_sat(input logic control, input string when, input logic [31:0] expected);
+        side_read_done = 0;
+        fork
+            begin
+                axi.read(SAT_COUNT, side_read_value, side_read_ok);
+                side_read_done = 1;
+            end
+        join_none
+        wait_inside_cycle();
+        if (control)
+            ctl_rst_n = 1;
+        else
+            rst_n = 1;
+        check_first_access(when);
+        while (!side_read_done)
+            @(posedge clk_drive);
+        if (!side_read_ok)
+            fail($sformatf("%s: SAT_COUNT read did not complete", when));
+        else if (side_read_value !== expected)
+            fail($sformatf("%s: SAT_COUNT reads %0d in the first control cycle, expected %0d", when,
+                           side_read_value, expected));
+        note($sformatf("%s: SAT_COUNT reads %0d in the first control cycle", when, side_read_value));
+    endtask
+
+    task automatic saturation_case(input int id);
+        logic [31:0] low, high;
+
+        play_prefix(id);
+        high = 32'h0;
+        for (int k = 0; k < case_events[id]; k++) begin
+            low = high;
+            sat_after(id, k, high);
+            saturation_event(id, k, low, high);
+        end
+        play(id, event_end(id, case_events[id] - 1) + 1, case_records[id] - 1);
+        wait_quiet();
+    endtask
+
+    // The saturation case is played with SAT_COUNT polled through each
+    // event. A control reset between events must leave the count alone,
+    // and a core reset in a saturating event must clear it, after which
+    // the case is played again from the start.
+    task automatic test_saturation();
+        int          id;
+        logic [31:0] total, value;
+        int          closed;
+
+        load_case("saturation", id);
+        if (case_events[id] < 4 || event_track_count[case_event_base[id]] < 256) begin
+            fail("saturation: the case has no event of 256 tracks or more");
+            return;
+        end
+        vtx_stall_pct = 10;
+        power_up();
+        check_status_zero("after power-up");
+        saturation_case(id);
+        sat_after(id, case_events[id] - 1, total);
+
+        // control reset between events
+        wait_inside_cycle();
+        ctl_rst_n = 0;
+        check_control_outputs_low("control reset after the saturation case");
+        repeat (3)
+            @(posedge ctl_drive);
+        release_and_read_sat(1, "control reset between events", total);
+        reprogram(id, SETUP_ALL);
+
+        // core reset once event 0 saturates again
+        closed = events_closed;
+        play_background(id, 0, 0);
+        do
+            read_register(SAT_COUNT, value);
+        while (value == total && events_closed == closed);
+        if (events_closed != closed)
+            fail("saturation: event 0 ended before SAT_COUNT rose");
+        wait_inside_cycle();
+        note($sformatf("core reset in event 0 at SAT_COUNT %0d, %0d tracks in", value, open_tracks));
+        rst_n = 0;
+        check_core_outputs_low("core reset in a saturating event");
+        stop_play();
+        flush_tracks();
+        repeat (4)
+            @(posedge ctl_drive);
+        counter_base = '{default: '0};
+        release_and_read_sat(0, "core reset in a saturating event", 32'h0);
+
+        saturation_case(id);
+        settle();
+    endtask
+
     // ========================================================================
     // Main
     // ========================================================================
@@ -2819,6 +2993,7 @@
             "restart":            test_restart();
             "idle_window":        test_idle_window();
             "held_responses":     test_held_responses();
+            "saturation":         test_saturation();
             default:  fail($sformatf("unknown test %s", name));
         endcase
     endtask
