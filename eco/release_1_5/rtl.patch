--- a/rtl/dvf.sv
+++ b/rtl/dvf.sv
@@ -242,6 +242,14 @@
 
     assign votes_idle = ~(|lane_busy) & ~arb_busy & ~(|bank_busy);
 
+    // The track port takes the enable together with the control reset's
+    // port stage, which falls two ctl_clk edges before the configuration
+    // registers take their reset values. trk_ready is therefore low before
+    // they reset, and no new event enters with the reset values.
+    logic port_enable;
+
+    assign port_enable = cfg_enable & ctl_port_rst_n;
+
     dvf_ingress #(
         .LANES (LANES)
     ) u_ingress (
@@ -252,7 +260,7 @@
         .trk_ready      (trk_ready),
         .trk_data       (trk_data[65:0]),
         .trk_eoe        (trk_eoe),
-        .cfg_enable     (cfg_enable),
+        .cfg_enable     (port_enable),
         .fill_start     (fill_start),
         .votes_idle     (votes_idle),
         .lane_free      (lane_free),
