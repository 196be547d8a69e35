--- a/tb/aosta_pbuf_tb.sv
+++ b/tb/aosta_pbuf_tb.sv
@@ -258,6 +258,7 @@
   logic [255:0] hold_data [2];
   logic [4:0]   hold_queue [2];
   logic         hold_eop [2];
+  logic [31:0]  ctrl_value;                // CTRL as last written, back to its reset value on a core reset
 
   // CLOCKS
   task automatic start_clocks();
@@ -303,12 +304,12 @@
     case (name)
       "conflicts":   return 50000;
       "full_buffer": return 30000;
-      "registers":   return 30000;
+      "registers":   return 60000;
       "workload":    return 12000;
       "stalls":      return 12000;
       "egress_stall": return 16000;
       "core_reset":  return 400000;
-      "apb_reset":   return 6000;
+      "apb_reset":   return 12000;
       "same_queue":  return 10000;
       "hot_queue":   return 9000;
       default:       return 8000;
@@ -333,12 +334,14 @@
       out_count[p] = 0;
       hold_valid[p] = 1'b0;
     end
+    ctrl_value = CTRL_RESET;
   endfunction
 
   // EDGE WORK
   always @(posedge clk) begin
     cycle++;
     last_clk_rise = $realtime;
+    ref_model.start_edge(cycle);
     if (rst_n === 1'b1 && reset_edges > 0) begin
       release_edge_time = $realtime;
     end
@@ -381,6 +384,7 @@
             reset_edge_accepts[reset_edges - 1]++;
           end
           in_count[p]++;
+          ref_model.count(p);
           accepted_total[p]++;
           last_accept_cycle[p] = cycle;
           if (accept_log_on) begin
@@ -425,6 +429,7 @@
             fail($sformatf("egress %0d: %s", p, why));
           end
           out_count[p]++;
+          ref_model.count(2 + p);
           delivered_total[p]++;
           if (reset_edges == 1 || reset_edges == 2) begin
             reset_edge_deliveries[reset_edges - 1]++;
@@ -772,6 +777,8 @@
   endtask
 
   task automatic clear_counters();
+    longint first;
+    first = cycle + 1;
     reg_write(REG_IN0_CELLS, 32'h0);
     reg_write(REG_IN1_CELLS, 32'h0);
     reg_write(REG_OUT0_CELLS, 32'h0);
@@ -780,6 +787,9 @@
     reg_write(REG_OUT1_AHEAD, 32'h0);
     in_count = '{0, 0};
     out_count = '{0, 0};
+    for (int c = 0; c < 6; c++) begin
+      ref_model.clear_counter(c, first, cycle);
+    end
   endtask
 
   task automatic measure_window(int length, output longint counts [2]);
@@ -2329,6 +2339,343 @@
     end
   endtask
 
+  // COUNTER HOLD
+  // A write to CTRL or to a counter acts at a clk edge inside its transfer that the pins do not show. The model
+  // keeps every edge that fits the reads so far, and reads of all six counters after the write keep only the
+  // edges at which all six fit at once.
+  localparam logic [31:0] CTRL_HOLD    = 32'h0000_0010;
+  localparam int          HELD_CYCLES  = 400;      // traffic on both egress ports during a hold
+  localparam int          EMPTY_CYCLES = 3000;
+
+  apb_outcome_t hold_write;                         // last write that set or cleared the hold
+  logic [31:0]  last_read [6];                      // counters as last read
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      0:       return "IN0_CELLS";
+      1:       return "IN1_CELLS";
+      2:       return "OUT0_CELLS";
+      3:       return "OUT1_CELLS";
+      4:       return "OUT0_AHEAD";
+      default: return "OUT1_AHEAD";
+    endcase
+  endfunction
+
+  // clk edges at or after, and at or before, a time
+  function automatic longint edge_after(realtime t);
+    return cycle + longint'($ceil((t - last_clk_rise) / (2.0 * half_period) - 0.001));
+  endfunction
+
+  function automatic longint edge_before(realtime t);
+    return cycle + longint'($floor((t - last_clk_rise) / (2.0 * half_period) + 0.001));
+  endfunction
+
+  task automatic write_ctrl(logic [31:0] value, string where);
+    apb_outcome_t outcome;
+    timed_transfer(1'b1, REG_CTRL, value, 1'b0, outcome);
+    if (outcome.timed_out || outcome.error !== 1'b0) begin
+      fail($sformatf("%s: write of 0x%08h to CTRL gave pslverr %b%s", where, value, outcome.error,
+                     outcome.timed_out ? ", no end" : ""));
+      return;
+    end
+    if (value[4] !== ctrl_value[4]) begin
+      if (value[4]) begin
+        ref_model.set_hold(edge_after(outcome.start), edge_before(outcome.finish));
+      end else begin
+        ref_model.release_hold(edge_after(outcome.start), edge_before(outcome.finish));
+      end
+      hold_write = outcome;
+    end
+    ctrl_value = value & (CTRL_RESET | CTRL_HOLD);
+  endtask
+
+  task automatic expect_counter(int counter, string where, input bit immediate = 0);
+    apb_outcome_t outcome;
+    string        why;
+    timed_transfer(1'b0, REG_IN0_CELLS + 12'(4 * counter), 32'h0, immediate, outcome);
+    last_read[counter] = outcome.data;
+    if (outcome.timed_out || outcome.error !== 1'b0) begin
+      fail($sformatf("%s: read of %s gave pslverr %b%s", where, counter_name(counter), outcome.error,
+                     outcome.timed_out ? ", no end" : ""));
+      return;
+    end
+    why = ref_model.check_read(counter, outcome.data, edge_after(outcome.start), edge_before(outcome.finish));
+    if (why != "") begin
+      fail($sformatf("%s: %s reads %0d, %s", where, counter_name(counter), outcome.data, why));
+    end
+  endtask
+
+  task automatic expect_six(string where);
+    for (int c = 0; c < 6; c++) begin
+      expect_counter(c, where);
+    end
+  endtask
+
+  task automatic clear_counter(int counter, string where);
+    apb_outcome_t outcome;
+    timed_transfer(1'b1, REG_IN0_CELLS + 12'(4 * counter), 32'hFFFF_FFFF, 1'b0, outcome);
+    if (outcome.timed_out || outcome.error !== 1'b0) begin
+      fail($sformatf("%s: write to %s gave pslverr %b%s", where, counter_name(counter), outcome.error,
+                     outcome.timed_out ? ", no end" : ""));
+      return;
+    end
+    ref_model.clear_counter(counter, edge_after(outcome.start), edge_before(outcome.finish));
+  endtask
+
+  // The edge of the last hold write that fits every read must also lie where the core can take a transfer,
+  // at least two clk cycles after its setup edge and three apb_pclk cycles before its end.
+  task automatic check_hold_edge(string where);
+    longint first;
+    longint last;
+    first = edge_after(hold_write.start);
+    last = edge_before(hold_write.finish);
+    $display("%s: hold write acted at %s, transfer edges %0d to %0d", where, ref_model.acted_text(), first, last);
+    if (ref_model.outcome_count() > 1) begin
+      fail($sformatf("%s: the reads leave %0d outcomes of the hold write", where, ref_model.outcome_count()));
+    end
+    first = edge_after(hold_write.start + 4.0 * half_period);
+    last = edge_before(hold_write.finish - 3.0 * APB_PERIOD_NS * 1.0ns);
+    if (!ref_model.acted_within(first, last)) begin
+      fail($sformatf("%s: the counters fit the hold write only at %s, outside the take window %0d to %0d",
+                     where, ref_model.acted_text(), first, last));
+    end
+  endtask
+
+  function automatic void follow_model();
+    for (int p = 0; p < 2; p++) begin
+      in_count[p] = ref_model.value_now(p);
+      out_count[p] = ref_model.value_now(2 + p);
+    end
+  endfunction
+
+  // Cells for egress 0 alone. A read ahead needs a head on each egress port, so the AHEAD counters stand still.
+  task automatic one_egress(int permille0, int permille1);
+    generate_on(0, permille0, PICK_EGRESS, 0);
+    generate_on(1, permille1, PICK_EGRESS, 0);
+    all_ready(READY_HIGH);
+  endtask
+
+  // Cells for both egress ports, which back up enough for a few reads ahead in every hundred cycles.
+  task automatic both_egress();
+    generate_on(0, 900, PICK_ANY, 0);
+    generate_on(1, 900, PICK_ANY, 0);
+    ready_permille = '{700, 700};
+    all_ready(READY_RANDOM);
+  endtask
+
+  task automatic empty_egress1(string where);
+    int waited;
+    ready_mode[1] = READY_HIGH;
+    waited = 0;
+    while ((held_for(1) > 0 || (in_valid[0] && in_queue[0][4]) || (in_valid[1] && in_queue[1][4]))
+           && waited < EMPTY_CYCLES) begin
+      cycles(1);
+      waited++;
+    end
+    if (waited >= EMPTY_CYCLES) begin
+      fail($sformatf("%s: egress 1 still holds %0d cells after %0d cycles", where, held_for(1), waited));
+    end
+    cycles(ref_model.AHEAD_SLACK + 4);
+  endtask
+
+  // Round 0 holds the six counters under traffic, round 1 clears three of them during the hold. The hold is
+  // set and cleared with cells for egress 0 alone, so that the AHEAD counters are known at both writes, and
+  // both egress ports run in between, so that the held counters have events to drop.
+  task automatic hold_under_traffic();
+    logic [31:0] ahead [2];
+    int          cleared [3] = '{1, 2, 4};
+
+    trial = "counter hold under traffic";
+    eop_permille = 200;
+    expect_six("hold: idle block");
+    for (int round = 0; round < 2; round++) begin
+      string where;
+      where = $sformatf("hold round %0d", round);
+      one_egress(700, 250);
+      cycles(200 + below(1, 40));
+      write_ctrl(CTRL_RESET | CTRL_HOLD, where);
+      expect_six($sformatf("%s, set under traffic", where));
+      check_hold_edge($sformatf("%s, set", where));
+      if (round == 1) begin
+        foreach (cleared[i]) begin
+          clear_counter(cleared[i], where);
+        end
+        expect_six($sformatf("%s, cleared during the hold", where));
+      end
+
+      // both egress ports, with a write that keeps the bit set
+      both_egress();
+      cycles(HELD_CYCLES / 2);
+      write_ctrl(CTRL_RESET | CTRL_HOLD, where);
+      cycles(HELD_CYCLES / 2);
+      reg_expect(REG_CTRL, CTRL_RESET | CTRL_HOLD, $sformatf("%s: CTRL during the hold", where));
+      expect_six($sformatf("%s, still held", where));
+
+      // release under traffic
+      one_egress(700, 250);
+      empty_egress1(where);
+      expect_six($sformatf("%s, still held with egress 1 empty", where));
+      write_ctrl(CTRL_RESET, where);
+      cycles(100 + below(1, 40));
+      expect_six($sformatf("%s, counting again under traffic", where));
+      drain(2000, where);
+      expect_six($sformatf("%s, after the release", where));
+      check_hold_edge($sformatf("%s, release", where));
+      follow_model();
+    end
+
+    // The same traffic without the hold reads cells ahead on both ports, so the holds above dropped some.
+    ahead = '{last_read[4], last_read[5]};
+    both_egress();
+    cycles(HELD_CYCLES);
+    one_egress(700, 250);
+    empty_egress1("hold witness");
+    expect_counter(4, "hold witness");
+    expect_counter(5, "hold witness");
+    $display("hold: %0d and %0d cells read ahead in %0d cycles of traffic without the hold",
+             last_read[4] - ahead[0], last_read[5] - ahead[1], HELD_CYCLES);
+    if (last_read[4] == ahead[0] || last_read[5] == ahead[1]) begin
+      fail($sformatf("hold: %0d and %0d cells read ahead without the hold, so the hold had none to drop",
+                     last_read[4] - ahead[0], last_read[5] - ahead[1]));
+    end
+    drain(2000, "hold witness");
+    follow_model();
+    trial = "";
+  endtask
+
+  // An interval taken on an empty block (hold, read all six, clear all six, release), then unequal traffic: the
+  // ingress sums must equal the egress sums once the block is empty again.
+  task automatic hold_interval();
+    logic [31:0] value;
+    logic [31:0] cells [4];
+
+    trial = "counter interval";
+    reg_read(REG_CTRL, value);
+    write_ctrl(value | CTRL_HOLD, "interval");
+    expect_six("interval, held");
+    for (int c = 0; c < 6; c++) begin
+      clear_counter(c, "interval");
+    end
+    reg_read(REG_CTRL, value);
+    if (value !== (CTRL_RESET | CTRL_HOLD)) begin
+      fail($sformatf("interval: CTRL reads 0x%08h during the hold, expected 0x%08h", value, CTRL_RESET | CTRL_HOLD));
+    end
+    write_ctrl(value & ~CTRL_HOLD, "interval");
+    expect_six("interval, cleared and released");
+
+    // ingress 0 three times as busy as ingress 1, and most cells for egress 1
+    eop_permille = 200;
+    generate_on(0, 900, PICK_ANY, 0);
+    generate_on(1, 300, PICK_EGRESS, 1);
+    ready_permille = '{600, 900};
+    all_ready(READY_RANDOM);
+    cycles(1500);
+    drain(3000, "interval");
+    for (int c = 0; c < 6; c++) begin
+      expect_counter(c, "interval, block empty again");
+    end
+    cells = '{last_read[0], last_read[1], last_read[2], last_read[3]};
+    $display("interval: ingress %0d + %0d, egress %0d + %0d, read ahead %0d and %0d", cells[0], cells[1], cells[2],
+             cells[3], last_read[4], last_read[5]);
+    if (cells[0] + cells[1] != cells[2] + cells[3]) begin
+      fail($sformatf("interval: ingress sum %0d, egress sum %0d on an empty block", cells[0] + cells[1],
+                     cells[2] + cells[3]));
+    end
+    if (cells[0] == cells[1] || cells[2] == cells[3]) begin
+      fail("interval: the traffic was not unequal on the ports");
+    end
+    if (last_read[4] > cells[2] || last_read[5] > cells[3]) begin
+      fail($sformatf("interval: %0d and %0d cells read ahead, more than delivered", last_read[4], last_read[5]));
+    end
+    follow_model();
+    trial = "";
+  endtask
+
+  // A core reset during the hold under traffic clears the bit and the counters, which then count as usual.
+  task automatic hold_core_reset();
+    apb_outcome_t first_read;
+    realtime      phase;
+
+    trial = "counter hold across a core reset";
+    eop_permille = 200;
+    both_egress();
+    cycles(HELD_CYCLES);
+    one_egress(700, 250);
+    empty_egress1("core_reset hold");
+    expect_six("core_reset hold, before the hold");
+    $display("core_reset hold: %0d and %0d cells read ahead before the hold", last_read[4], last_read[5]);
+    write_ctrl(CTRL_RESET | CTRL_HOLD, "core_reset hold");
+    expect_six("core_reset hold, set under traffic");
+    check_hold_edge("core_reset hold, set");
+    both_egress();
+    cycles(HELD_CYCLES);
+
+    // Offers for egress 1 are withdrawn during the reset, so that no read ahead follows it.
+    @(posedge clk);
+    #(0.6 * half_period);
+    rst_n = 1'b0;
+    one_egress(700, 250);
+    withdraw_permille = 1000;
+    cycles(20);
+    withdraw_permille = 0;
+    @(negedge apb_pclk);
+    #(0.3 * APB_PERIOD_NS * 1.0ns);
+    phase = $realtime - $floor($realtime / (2.0 * half_period)) * 2.0 * half_period;
+    if (phase < 0.1 * half_period || phase > 1.9 * half_period) begin
+      #(0.5 * half_period);
+    end
+    rst_n = 1'b1;
+    fork
+      timed_transfer(1'b0, REG_CTRL, 32'h0, 1'b1, first_read);
+      check_ready_edge("core_reset hold");
+    join
+    judge("core_reset hold: read of CTRL in the first cycle after the reset", first_read, WAITS_MAX, '{CTRL_RESET});
+    reg_expect(REG_CTRL, CTRL_RESET, "core_reset hold: CTRL after the reset");
+    cycles(100);
+    expect_six("core_reset hold, counting after the reset");
+    drain(2000, "core_reset hold");
+    expect_six("core_reset hold, after a drain");
+    trial = "";
+  endtask
+
+  // An APB reset during the hold under traffic keeps the bit and the held counters.
+  task automatic hold_apb_reset();
+    trial = "counter hold across an APB reset";
+    eop_permille = 200;
+    one_egress(700, 250);
+    empty_egress1("apb_reset hold");
+    expect_six("apb_reset hold, before the hold");
+    write_ctrl(CTRL_RESET | CTRL_HOLD, "apb_reset hold");
+    expect_six("apb_reset hold, set under traffic");
+    check_hold_edge("apb_reset hold, set");
+    both_egress();
+    cycles(HELD_CYCLES / 2);
+
+    // the reset between apb_pclk edges, and a read of a held counter in the first cycle after it
+    @(negedge apb_pclk);
+    #(0.2 * APB_PERIOD_NS * 1.0ns);
+    apb_presetn = 1'b0;
+    apb_cycles(6);
+    #(0.3 * APB_PERIOD_NS * 1.0ns);
+    apb_presetn = 1'b1;
+    expect_counter(2, "apb_reset hold, first transfer after the reset", 1'b1);
+    reg_expect(REG_CTRL, CTRL_RESET | CTRL_HOLD, "apb_reset hold: CTRL after the APB reset");
+    cycles(HELD_CYCLES / 2);
+    expect_six("apb_reset hold, after the APB reset");
+
+    // release under traffic for egress 0
+    one_egress(700, 250);
+    empty_egress1("apb_reset hold");
+    write_ctrl(CTRL_RESET, "apb_reset hold");
+    cycles(100);
+    expect_six("apb_reset hold, counting again under traffic");
+    drain(2000, "apb_reset hold");
+    expect_six("apb_reset hold, after the release");
+    check_hold_edge("apb_reset hold, release");
+    follow_model();
+    trial = "";
+  endtask
+
   // Core reset alone in mid-traffic, three times, with the APB side running. Then short core resets over
   // the whole handshake of a read and of a write, with cells moving.
   task automatic test_core_reset();
@@ -2481,6 +2828,10 @@
     check_counters("core_reset");
     check_empty("core_reset");
 
+    hold_core_reset();
+    check_counters("core_reset after the hold");
+    check_empty("core_reset after the hold");
+
     // RESETS DURING APB TRANSFERS
     eop_permille = 200;
     generate_on(0, 300, PICK_ANY, 0);
@@ -2595,6 +2946,7 @@
     if (abandoned == 0 || abandoned == 6) begin
       fail($sformatf("apb_reset: %0d of 6 reads in flight at the reset were abandoned", abandoned));
     end
+    hold_apb_reset();
     reg_expect(REG_CTRL, CTRL_RESET, "apb_reset: CTRL after APB reset");
     drain(3000, "apb_reset");
     check_counters("apb_reset");
@@ -2613,6 +2965,7 @@
     logic [31:0] values [6];
     logic [31:0] value;
     longint      accepted;
+    longint      first;
 
     // reset values
     reg_expect(REG_ID, ID_VALUE, "ID");
@@ -2645,13 +2998,22 @@
       reg_write(REG_SCRATCH, patterns[i]);
       reg_expect(REG_SCRATCH, patterns[i], "SCRATCH");
     end
-    reg_write(REG_CTRL, 32'hFFFF_FFF0);
-    reg_expect(REG_CTRL, 32'h0, "CTRL with its enables cleared");
-    reg_write(REG_CTRL, 32'hFFFF_FFF5);
-    reg_expect(REG_CTRL, 32'h5, "CTRL");
-    reg_write(REG_CTRL, 32'h0000_000A);
+    write_ctrl(32'hFFFF_FFF0, "CTRL");
+    reg_expect(REG_CTRL, CTRL_HOLD, "CTRL with its enables cleared and the hold set");
+    write_ctrl(32'hFFFF_FFF5, "CTRL");
+    reg_expect(REG_CTRL, CTRL_HOLD | 32'h5, "CTRL");
+    write_ctrl(32'h0000_000A, "CTRL");
     reg_expect(REG_CTRL, 32'hA, "CTRL");
-    reg_write(REG_CTRL, CTRL_RESET);
+    write_ctrl(32'hFFFF_FFE0, "CTRL");
+    reg_expect(REG_CTRL, 32'h0, "CTRL with ones above bit 4");
+    write_ctrl(CTRL_HOLD, "CTRL");
+    reg_expect(REG_CTRL, CTRL_HOLD, "CTRL with the hold alone");
+    write_ctrl(32'hFFFF_FFEF, "CTRL");
+    reg_expect(REG_CTRL, 32'hF, "CTRL with ones above bit 4 and the hold clear");
+    write_ctrl(32'h0000_001F, "CTRL");
+    reg_expect(REG_CTRL, 32'h1F, "CTRL");
+    write_ctrl(CTRL_RESET, "CTRL");
+    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the hold");
     reg_expect(REG_SCRATCH, 32'h0123_4567, "SCRATCH after CTRL writes");
 
     // counters against the pins, then clear one at a time
@@ -2669,7 +3031,9 @@
       fail($sformatf("OUT_AHEAD counters %0d and %0d exceed the cells delivered", values[4], values[5]));
     end
     foreach (counters[i]) begin
+      first = cycle + 1;
       reg_write(counters[i], 32'hFFFF_FFFF - i);
+      ref_model.clear_counter(i, first, cycle);
       values[i] = 32'h0;
       foreach (counters[j]) begin
         reg_expect(counters[j], values[j], $sformatf("counter 0x%03h after a write to 0x%03h", counters[j],
@@ -2719,6 +3083,12 @@
     check_counters("registers after enables");
     check_empty("registers");
     check_fill_empty("registers");
+
+    hold_under_traffic();
+    hold_interval();
+    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the counter holds");
+    check_counters("registers after the counter holds");
+    check_empty("registers after the counter holds");
   endtask
 
   // Cell A of queue 5 waits on ingress 0 behind cell X of the full queue 3, and cell B of queue 5 is taken on
@@ -2915,6 +3285,7 @@
     rank_long_queue = 0;
     rank_short_queue = 0;
     rank_margin = 0;
+    ctrl_value = CTRL_RESET;
     filler_next = 0;
     steered_queue.delete();
     last_slice = -1;
