--- a/rtl/pbuf_regs.sv
+++ b/rtl/pbuf_regs.sv
@@ -142,10 +142,25 @@
   assign in_enable  = ctrl[1:0];
   assign out_enable = ctrl[3:2];
 
+  // COUNTER HOLD
+  // CTRL bit 4 sits on spare flip-flops of the free clock, so it has an enable of its own
+  // instead of the CTRL clock gate. It is stored inverted, because the flip-flops' QN then
+  // gives the hold to the event gates without an inverter on the counters' paths.
+  logic count_hold_n;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_hold_n <= 1'b1;
+    end else if (ctrl_write) begin
+      count_hold_n <= ~reg_wdata[4];
+    end
+  end
+
   // EVENT COUNTERS
   // Events come from pins with large input delays, so each one is
   // registered before its counter.
   logic [COUNTERS-1:0]       event_q;
+  logic [COUNTERS-1:0]       event_counted;
   logic [COUNTERS-1:0][31:0] count;
 
   always_ff @(posedge clk) begin
@@ -156,15 +171,18 @@
     end
   end
 
+  // The hold drops events after their registers, away from the port paths.
+  assign event_counted = event_q & {COUNTERS{count_hold_n}};
+
   // An event in the clearing cycle counts as the first one after the clear.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         count[i] <= '0;
       end else if (counter_clear && counter_hit[i]) begin
-        count[i] <= {31'd0, event_q[i]};
+        count[i] <= {31'd0, event_counted[i]};
       end else begin
-        count[i] <= count[i] + {31'd0, event_q[i]};
+        count[i] <= count[i] + {31'd0, event_counted[i]};
       end
     end
   end
@@ -179,7 +197,7 @@
       read_value |= ID_VALUE;
     end
     if (ctrl_select) begin
-      read_value |= {28'd0, ctrl};
+      read_value |= {27'd0, ~count_hold_n, ctrl};
     end
     if (scratch_select) begin
       read_value |= scratch;
