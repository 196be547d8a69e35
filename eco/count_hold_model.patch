--- a/tb/pbuf_ref.sv
+++ b/tb/pbuf_ref.sv
@@ -16,13 +16,46 @@
   int     total;
   longint delivered;
 
+  // EVENT COUNTERS
+  // Counters 0 to 5 are IN0_CELLS, IN1_CELLS, OUT0_CELLS, OUT1_CELLS, OUT0_AHEAD and OUT1_AHEAD. The pins show
+  // the events of the first four. A read ahead shows at no pin, so an AHEAD counter is known only from a clear,
+  // a reset or a read at a time when no read ahead can happen, and stays known while the counters are held.
+  localparam int COUNTERS     = 6;
+  localparam int HISTORY      = 8192;  // edges kept, many times the longest transfer
+  localparam int AHEAD_SLACK  = 16;    // edges a read ahead may take to reach its counter
+
+  typedef longint counter_set_t [COUNTERS];
+
+  // A write to CTRL or to a counter acts at an edge that the pins do not show, so the model keeps each
+  // outcome that fits every read since. While counting, an outcome gives each counter's offset from the
+  // events seen before an edge; while held, it gives the held values.
+  typedef struct {
+    longint       first;           // edges at which the last write to change the counters may have acted
+    longint       last;
+    counter_set_t value;
+  } outcome_t;
+
+  longint       seen [COUNTERS];
+  longint       seen_before [HISTORY][COUNTERS];
+  longint       current_edge;
+  longint       ahead_until;       // last edge at which a read ahead may still count
+  bit           holding;
+  bit           known [COUNTERS];
+  outcome_t     outcomes [$];
+
   initial begin
     delivered = 0;
+    current_edge = 0;
+    for (int c = 0; c < COUNTERS; c++) begin
+      seen[c] = 0;
+    end
     clear();
   end
 
   // RESET
+  // A core reset clears the cells and the counters, and the hold with them, from edge S+2.
   function automatic void clear();
+    outcome_t start;
     for (int q = 0; q < 32; q++) begin
       pending[q][0].delete();
       pending[q][1].delete();
@@ -30,6 +63,231 @@
       held[q] = 0;
     end
     total = 0;
+
+    start.first = current_edge + 1;
+    start.last = current_edge + 1;
+    for (int c = 0; c < COUNTERS; c++) begin
+      start.value[c] = -seen[c];
+      known[c] = 1'b1;
+    end
+    outcomes.delete();
+    outcomes.push_back(start);
+    holding = 1'b0;
+    ahead_until = -1;
+  endfunction
+
+  // EDGES
+  // Called at each clk edge ahead of its transfers. A read ahead needs a head on both egress ports.
+  function automatic void start_edge(longint index);
+    int port_cells [2];
+    current_edge = index;
+    seen_before[index % HISTORY] = seen;
+    port_cells = '{0, 0};
+    for (int q = 0; q < 32; q++) begin
+      port_cells[q / 16] += held[q];
+    end
+    if (port_cells[0] > 0 && port_cells[1] > 0) begin
+      ahead_until = index + AHEAD_SLACK;
+      if (!holding) begin
+        known[4] = 1'b0;
+        known[5] = 1'b0;
+      end
+    end
+  endfunction
+
+  function automatic void count(int counter);
+    seen[counter]++;
+  endfunction
+
+  // events of a counter at edges before the given one
+  function automatic longint events_before(int counter, longint index);
+    if (index > current_edge) begin
+      return seen[counter];
+    end
+    return seen_before[index % HISTORY][counter];
+  endfunction
+
+  function automatic bit within_history(longint first);
+    return first > current_edge - HISTORY + 1;
+  endfunction
+
+  // Edges that give the same values join one outcome.
+  function automatic void keep_outcome(ref outcome_t list [$], input outcome_t next);
+    foreach (list[i]) begin
+      bit same;
+      same = 1'b1;
+      for (int c = 0; c < COUNTERS; c++) begin
+        same &= list[i].value[c] == next.value[c];
+      end
+      if (same) begin
+        list[i].first = next.first < list[i].first ? next.first : list[i].first;
+        list[i].last = next.last > list[i].last ? next.last : list[i].last;
+        return;
+      end
+    end
+    list.push_back(next);
+  endfunction
+
+  // HOLD
+  // The write that sets the hold acts at one edge W from first to last, and events from W on are dropped.
+  function automatic void set_hold(longint first, longint last);
+    outcome_t next [$];
+    foreach (outcomes[i]) begin
+      for (longint w = first; w <= last; w++) begin
+        outcome_t choice;
+        choice.first = w;
+        choice.last = w;
+        for (int c = 0; c < COUNTERS; c++) begin
+          choice.value[c] = outcomes[i].value[c] + events_before(c, w);
+        end
+        keep_outcome(next, choice);
+      end
+    end
+    outcomes = next;
+    holding = 1'b1;
+    if (ahead_until >= first) begin
+      known[4] = 1'b0;
+      known[5] = 1'b0;
+    end
+  endfunction
+
+  // The write that clears the hold acts at one edge R from first to last, and events from R on count.
+  function automatic void release_hold(longint first, longint last);
+    outcome_t next [$];
+    foreach (outcomes[i]) begin
+      for (longint r = first; r <= last; r++) begin
+        outcome_t choice;
+        choice.first = r;
+        choice.last = r;
+        for (int c = 0; c < COUNTERS; c++) begin
+          choice.value[c] = outcomes[i].value[c] - events_before(c, r);
+        end
+        keep_outcome(next, choice);
+      end
+    end
+    outcomes = next;
+    holding = 1'b0;
+    if (ahead_until >= first) begin
+      known[4] = 1'b0;
+      known[5] = 1'b0;
+    end
+  endfunction
+
+  // A clear during the hold reads 0 until the release. Otherwise the event at the clearing edge counts.
+  function automatic void clear_counter(int counter, longint first, longint last);
+    outcome_t next [$];
+    if (holding) begin
+      foreach (outcomes[i]) begin
+        outcomes[i].value[counter] = 0;
+      end
+      known[counter] = 1'b1;
+      return;
+    end
+    foreach (outcomes[i]) begin
+      for (longint x = first; x <= last; x++) begin
+        outcome_t choice;
+        choice = outcomes[i];
+        choice.first = x;
+        choice.last = x;
+        choice.value[counter] = -events_before(counter, x);
+        keep_outcome(next, choice);
+      end
+    end
+    outcomes = next;
+    if (counter >= 4) begin
+      known[counter] = ahead_until < first;
+    end
+  endfunction
+
+  // READS
+  // A read taken between first and last returns the events before one edge from first to last + 1. An
+  // empty string means that some outcome fits, and the outcomes that do not are dropped.
+  function automatic longint value_at(outcome_t choice, int counter, longint index);
+    return holding ? choice.value[counter] : choice.value[counter] + events_before(counter, index);
+  endfunction
+
+  function automatic string check_read(int counter, logic [31:0] value, longint first, longint last);
+    outcome_t kept [$];
+    longint   lowest;
+    longint   highest;
+    string    why;
+
+    // an AHEAD counter that may have moved unseen is learned
+    if (!known[counter]) begin
+      foreach (outcomes[i]) begin
+        outcomes[i].value[counter] = longint'(value) - (holding ? 0 : events_before(counter, last + 1));
+      end
+      known[counter] = holding || ahead_until < first;
+      return "";
+    end
+
+    if (!within_history(first)) begin
+      return $sformatf("the read began at edge %0d, before the %0d edges that the model keeps", first, HISTORY);
+    end
+    lowest = 0;
+    highest = 0;
+    foreach (outcomes[i]) begin
+      bit fits;
+      fits = 1'b0;
+      for (longint t = first; t <= last + 1 && !fits; t++) begin
+        longint expected;
+        expected = value_at(outcomes[i], counter, t);
+        fits = 32'(expected) == value;
+        if ((i == 0 && t == first) || expected < lowest) begin
+          lowest = expected;
+        end
+        if ((i == 0 && t == first) || expected > highest) begin
+          highest = expected;
+        end
+      end
+      if (fits) begin
+        kept.push_back(outcomes[i]);
+      end
+    end
+    if (kept.size() > 0) begin
+      outcomes = kept;
+      return "";
+    end
+
+    why = lowest == highest ? $sformatf("expected %0d", lowest) : $sformatf("expected %0d to %0d", lowest, highest);
+    why = $sformatf("%s, with the last write acting at %s", why, acted_text());
+
+    // The model takes the value read, so that one fault is reported once.
+    foreach (outcomes[i]) begin
+      outcomes[i].value[counter] = longint'(value) - (holding ? 0 : events_before(counter, last + 1));
+    end
+    return why;
+  endfunction
+
+  function automatic string acted_text();
+    longint lowest;
+    longint highest;
+    lowest = outcomes[0].first;
+    highest = outcomes[0].last;
+    foreach (outcomes[i]) begin
+      lowest = outcomes[i].first < lowest ? outcomes[i].first : lowest;
+      highest = outcomes[i].last > highest ? outcomes[i].last : highest;
+    end
+    return lowest == highest ? $sformatf("edge %0d", lowest) : $sformatf("one of edges %0d to %0d", lowest, highest);
+  endfunction
+
+  // Whether some outcome that fits all reads so far may have acted from first to last.
+  function automatic bit acted_within(longint first, longint last);
+    foreach (outcomes[i]) begin
+      if (outcomes[i].first <= last && outcomes[i].last >= first) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // value of a counter now, by the first outcome that fits
+  function automatic longint value_now(int counter);
+    return value_at(outcomes[0], counter, current_edge + 1);
+  endfunction
+
+  function automatic int outcome_count();
+    return outcomes.size();
   endfunction
 
   // ACCEPTED CELL
