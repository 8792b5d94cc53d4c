--- a/rtl/dvf.sv
+++ b/rtl/dvf.sv
@@ -120,6 +120,7 @@
     logic [31:0]   cnt_votes;
     logic [31:0]   cnt_drops;
     logic [31:0]   cnt_stalls;
+    logic [31:0]   cnt_sat;
     logic [31:0]   fill_last;
     logic [31:0]   fill_max;
     logic          status_idle;
@@ -157,6 +158,7 @@
         .cnt_votes   (cnt_votes),
         .cnt_drops   (cnt_drops),
         .cnt_stalls  (cnt_stalls),
+        .cnt_sat     (cnt_sat),
         .fill_last   (fill_last),
         .fill_max    (fill_max),
         .status_idle (status_idle)
@@ -201,6 +203,7 @@
     logic          init_clear;
     logic [6:0]    init_addr;
     logic [BANKS-1:0] bank_write;
+    logic [BANKS-1:0] bank_sat;
     logic [BANKS-1:0] bank_busy;
 
     dvf_event_ctrl u_ctrl (
@@ -340,6 +343,7 @@
             .vote_byte  (bank_vote_byte[bank*3 +: 3]),
             .busy       (bank_busy[bank]),
             .write      (bank_write[bank]),
+            .sat        (bank_sat[bank]),
             .scan_ren   (scan_ren),
             .scan_addr  (scan_addr),
             .scan_data  (scan_data[bank*64 +: 64]),
@@ -386,13 +390,15 @@
         .event_done     (event_done),
         .track_accepted (track_accepted),
         .bank_write     (bank_write),
+        .bank_sat       (bank_sat),
         .lane_drop      (lane_drop),
         .stall_count    (stall_count),
         .cnt_events     (cnt_events),
         .cnt_tracks     (cnt_tracks),
         .cnt_votes      (cnt_votes),
         .cnt_drops      (cnt_drops),
-        .cnt_stalls     (cnt_stalls)
+        .cnt_stalls     (cnt_stalls),
+        .cnt_sat        (cnt_sat)
     );
 
 endmodule
--- a/rtl/dvf_axi_slave.sv
+++ b/rtl/dvf_axi_slave.sv
@@ -46,6 +46,7 @@
     input  logic [31:0] cnt_votes,
     input  logic [31:0] cnt_drops,
     input  logic [31:0] cnt_stalls,
+    input  logic [31:0] cnt_sat,
     input  logic [31:0] fill_last,
     input  logic [31:0] fill_max,
     input  logic        status_idle
@@ -155,6 +156,7 @@
                 3'd4:    read_data = cnt_stalls;
                 3'd5:    read_data = fill_last;
                 3'd6:    read_data = fill_max;
+                3'd7:    read_data = cnt_sat;
                 default: read_data = '0;
             endcase
         end
--- a/rtl/dvf_bank.sv
+++ b/rtl/dvf_bank.sv
@@ -14,6 +14,7 @@
     input  logic [2:0]  vote_byte,
     output logic        busy,
     output logic        write,
+    output logic        sat,
 
     // scan copy
     input  logic        scan_ren,
@@ -150,6 +151,20 @@
     assign busy  = a_valid | b_valid | c_valid;
     assign write = c_valid;
 
+    // A vote on a bin that already holds 255 leaves the count at 255. The
+    // saturation term of the increment is registered beside c_valid, so
+    // that it counts in the cycle where the vote counts in bank_write.
+    logic c_sat;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            c_sat <= 1'b0;
+        else
+            c_sat <= b_valid & (&count);
+    end
+
+    assign sat = c_sat;
+
     // ------------------------------------------------------------------------
     // Scan read
     // ------------------------------------------------------------------------
--- a/rtl/dvf_counters.sv
+++ b/rtl/dvf_counters.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // dvf_counters.sv
-// Event, track, vote, drop and stall counters
+// Event, track, vote, drop, stall and saturation counters
 // ============================================================================
 
 module dvf_counters #(
@@ -12,6 +12,7 @@
     input  logic                       event_done,
     input  logic                       track_accepted,
     input  logic [3:0]                 bank_write,
+    input  logic [3:0]                 bank_sat,
     input  logic [LANES-1:0]           lane_drop,
     input  logic [$clog2(LANES+1)-1:0] stall_count,
 
@@ -19,7 +20,8 @@
     output logic [31:0]                cnt_tracks,
     output logic [31:0]                cnt_votes,
     output logic [31:0]                cnt_drops,
-    output logic [31:0]                cnt_stalls
+    output logic [31:0]                cnt_stalls,
+    output logic [31:0]                cnt_sat
 );
 
     localparam int CW = $clog2(LANES + 1);
@@ -30,10 +32,12 @@
     // The increments are registered first because stall_count comes
     // straight from the arbiter's grant logic. The counters trail by one cycle.
     logic [2:0]    vote_sum;
+    logic [2:0]    sat_sum;
     logic [CW-1:0] drop_sum;
     logic          event_step_q;
     logic          track_step_q;
     logic [2:0]    vote_step_q;
+    logic [2:0]    sat_step_q;
     logic [CW-1:0] drop_step_q;
     logic [CW-1:0] stall_step_q;
 
@@ -43,6 +47,11 @@
     end
 
     always_comb begin
+        sat_sum = '0;
+        for (int b = 0; b < 4; b++) sat_sum = sat_sum + 3'(bank_sat[b]);
+    end
+
+    always_comb begin
         drop_sum = '0;
         for (int l = 0; l < LANES; l++) drop_sum = drop_sum + CW'(lane_drop[l]);
     end
@@ -52,12 +61,14 @@
             event_step_q <= 1'b0;
             track_step_q <= 1'b0;
             vote_step_q  <= '0;
+            sat_step_q   <= '0;
             drop_step_q  <= '0;
             stall_step_q <= '0;
         end else begin
             event_step_q <= event_done;
             track_step_q <= track_accepted;
             vote_step_q  <= vote_sum;
+            sat_step_q   <= sat_sum;
             drop_step_q  <= drop_sum;
             stall_step_q <= stall_count;
         end
@@ -69,6 +80,7 @@
     logic [31:0] events_q;
     logic [31:0] tracks_q;
     logic [31:0] votes_q;
+    logic [31:0] sats_q;
     logic [31:0] drops_q;
     logic [31:0] stalls_q;
 
@@ -77,12 +89,14 @@
             events_q <= '0;
             tracks_q <= '0;
             votes_q  <= '0;
+            sats_q   <= '0;
             drops_q  <= '0;
             stalls_q <= '0;
         end else begin
             if (event_step_q)  events_q <= events_q + 32'd1;
             if (track_step_q)  tracks_q <= tracks_q + 32'd1;
             if (|vote_step_q)  votes_q  <= votes_q + 32'(vote_step_q);
+            if (|sat_step_q)   sats_q   <= sats_q + 32'(sat_step_q);
             if (|drop_step_q)  drops_q  <= drops_q + 32'(drop_step_q);
             if (|stall_step_q) stalls_q <= stalls_q + 32'(stall_step_q);
         end
@@ -93,5 +107,6 @@
     assign cnt_votes  = votes_q;
     assign cnt_drops  = drops_q;
     assign cnt_stalls = stalls_q;
+    assign cnt_sat    = sats_q;
 
 endmodule
