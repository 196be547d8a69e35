// Occupancy-ranked scheduler of one egress port, with the fetch of its head descriptors.
module pbuf_sched
  import pbuf_pkg::*;
#(
  parameter int RESEQ_DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            out_enable,

  // COMPLETED TABLE WRITES
  input  logic [1:0]      written_valid,
  input  logic [1:0][3:0] written_queue,

  // TABLE READS
  output logic            read_valid,
  output logic            read_head_odd,
  output logic            read_next,
  output logic [6:0]      read_even_addr,
  output logic [6:0]      read_odd_addr,

  // OLDEST QUEUED TABLE WRITES
  input  logic [1:0]      queued_valid,
  input  logic [1:0][6:0] queued_word,       // {queue, seq[5:3]}
  input  logic [1:0]      queued_odd,
  output logic [1:0]      write_hold,
  output logic            next_blocked,

  // FETCH REGISTER
  output logic            fetch_valid,
  output logic            fetch_repeat,      // same queue as the fetch before it
  output logic [3:0]      fetch_queue,
  output logic [5:0]      fetch_seq,         // head sequence number
  output logic            fetch_ahead,       // cell behind the head already read
  output logic            fetch_next,        // cell behind the head visible and wanted

  // HEADS NOT READ BY THE CLAIM
  input  logic            fail_valid,
  input  logic [3:0]      fail_queue,
  input  logic [5:0]      fail_seq,
  input  logic            fail_ahead,
  input  logic            fail_next,
  input  logic            fail_fresh,        // the failed claim read the cell behind instead
  output logic            retry,

  // CREDIT
  input  logic [3:0]      reads_in_flight,   // claim, slice, SRAM and capture stages
  input  logic [3:0]      cells_held
);

  localparam int ENTRIES = RESEQ_DEPTH + SKID_CELLS;

  // QUEUE STATE
  logic [QUEUES-1:0][6:0] count;      // visible cells from the pointer on
  logic [QUEUES-1:0][5:0] pointer;    // next sequence number to pick
  logic [QUEUES-1:0]      ahead;      // cell behind the pointer read ahead
  logic [QUEUES-1:0]      pending;    // re-pick waiting for a free cycle
  logic [3:0]             turn;       // first queue in the tie order

  // RANKING
  logic [QUEUES-1:0]             eligible;
  logic [QUEUES-1:0]             upper;
  logic [QUEUES-1:0][QUEUES-1:0] beats;
  logic [QUEUES-1:0]             win;

  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      eligible[i] = count[i] != 7'd0;
      upper[i]    = 4'(i) >= turn;
    end
  end

  always_comb begin
    beats = '1;
    for (int i = 0; i < QUEUES; i++) begin
      for (int j = i + 1; j < QUEUES; j++) begin
        beats[i][j] = count[i] > count[j] || (count[i] == count[j] && (upper[i] || !upper[j]));
        beats[j][i] = !beats[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      win[i] = eligible[i];
      for (int j = 0; j < QUEUES; j++) begin
        if (j != i) begin
          win[i] = win[i] & (!eligible[j] | beats[i][j]);
        end
      end
    end
  end

  // CREDIT
  logic [3:0] flight;
  logic       credit;
  logic       allowed;

  assign flight  = 4'(reads_in_flight[0]) + 4'(reads_in_flight[1]) + 4'(reads_in_flight[2])
                 + 4'(reads_in_flight[3]) + 4'(fetch_valid);
  assign credit  = 5'(cells_held) + 5'(flight) < 5'(ENTRIES);
  assign allowed = out_enable & credit;

  // PICK
  logic              any_pending;
  logic [QUEUES-1:0] pending_first;
  logic              immediate;
  logic [QUEUES-1:0] select;

  assign any_pending   = |pending;
  assign pending_first = pending & (~pending + 16'd1);

  // A claim that read the cell behind instead of its head tries the head again in the slot of the dropped
  // repeat pick. That pick has already moved the queue past both cells, so the queue state stays as it is.
  assign retry = fail_valid & fail_fresh & fetch_repeat & allowed;

  // Any other head that the claim did not read is picked again at once, ahead of every other queue.
  assign immediate = fail_valid & !retry & !any_pending & allowed;

  always_comb begin
    select = '0;
    if (allowed && any_pending) begin
      select = pending_first;
    end else if (allowed && (!fail_valid || retry)) begin
      select = win;
    end
  end

  logic [3:0] select_queue;
  logic [5:0] select_seq;
  logic [2:0] select_even_word;
  logic       select_ahead;
  logic       select_next;
  logic       select_valid;

  always_comb begin
    select_queue     = '0;
    select_seq       = '0;
    select_even_word = '0;
    select_ahead     = 1'b0;
    select_next      = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      select_queue     |= {4{select[q]}} & 4'(q);
      select_seq       |= {6{select[q]}} & pointer[q];
      select_even_word |= {3{select[q]}} & (pointer[q][5:3] + 3'(pointer[q][2:0] == 3'd7));
      select_ahead     |= select[q] & ahead[q];
      select_next      |= select[q] & !ahead[q] & count[q] >= 7'd2;
    end
  end

  assign select_valid = |select;

  logic       pick_valid;
  logic [3:0] pick_queue;
  logic [5:0] pick_seq;
  logic [2:0] pick_even_word;
  logic       pick_ahead;
  logic       pick_next;

  assign pick_valid     = immediate | select_valid;
  assign pick_queue     = immediate ? fail_queue : select_queue;
  assign pick_seq       = immediate ? fail_seq : select_seq;
  assign pick_even_word = immediate ? fail_seq[5:3] + 3'(fail_seq[2:0] == 3'd7) : select_even_word;
  assign pick_ahead     = immediate ? fail_ahead : select_ahead;
  assign pick_next      = immediate ? fail_next & !fail_ahead : select_next;

  // the cell behind an odd head at place 7 lies in the next even word
  assign read_valid     = pick_valid;
  assign read_head_odd  = pick_seq[0];
  assign read_next      = pick_next;
  assign read_odd_addr  = {pick_queue, pick_seq[5:3]};
  assign read_even_addr = {pick_queue, pick_even_word};

  // WRITES AGAINST THE READ
  // A queued write to the word of the head read waits a cycle. The read of the next descriptor gives way
  // to a queued write of its word instead, because holding writes for it as well stalls a lone queue that
  // is fed every cycle. Both comparisons start from registered state, so the pick only selects the result.
  always_comb begin
    next_blocked = 1'b0;
    for (int c = 0; c < 2; c++) begin
      logic [3:0] queue_number;
      logic [2:0] word;
      logic [5:0] head;
      logic [2:0] even_word;
      logic       head_hit;
      logic       next_hit;
      logic       picked;

      queue_number = queued_word[c][6:3];
      word         = queued_word[c][2:0];
      head         = (immediate && fail_queue == queue_number) ? fail_seq : pointer[queue_number];
      even_word    = head[5:3] + 3'(head[2:0] == 3'd7);
      head_hit     = queued_odd[c] == head[0] && word == head[5:3];
      next_hit     = queued_odd[c] != head[0] && word == (queued_odd[c] ? head[5:3] : even_word);
      picked       = immediate ? fail_queue == queue_number : select[queue_number];

      write_hold[c] = queued_valid[c] & picked & head_hit;
      next_blocked  = next_blocked | (queued_valid[c] & picked & next_hit);
    end
  end

  // FETCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_repeat <= 1'b0;
    end else begin
      fetch_valid  <= pick_valid;
      fetch_repeat <= pick_valid & fetch_valid & pick_queue == fetch_queue;
    end
    fetch_queue <= pick_queue;
    fetch_seq   <= pick_seq;
    fetch_ahead <= pick_ahead;
    fetch_next  <= pick_next;
  end

  // QUEUE UPDATE
  logic [QUEUES-1:0][6:0] count_next;
  logic [QUEUES-1:0][5:0] pointer_next;
  logic [QUEUES-1:0]      ahead_next;
  logic [QUEUES-1:0]      pending_next;

  // The pick comes late, so it only chooses among sums formed from registered state.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic       restore;
      logic       picked;
      logic [5:0] base_pointer;
      logic [6:0] base_count;
      logic       base_ahead;
      logic [1:0] arrivals;
      logic [6:0] count_kept;
      logic [6:0] count_one;
      logic [6:0] count_two;

      // a failed claim winds the pointer back to its head, which undoes the picks behind it
      restore      = fail_valid && !retry && fail_queue == 4'(q);
      picked       = immediate ? restore : select[q];
      base_pointer = restore ? fail_seq : pointer[q];
      base_count   = restore ? count[q] + 7'(2'(pointer[q] - fail_seq)) : count[q];
      base_ahead   = restore ? fail_ahead : ahead[q];
      arrivals     = 2'(written_valid[0] && written_queue[0] == 4'(q))
                   + 2'(written_valid[1] && written_queue[1] == 4'(q));
      count_kept   = base_count + 7'(arrivals);
      count_one    = count_kept - 7'd1;
      count_two    = count_kept - 7'd2;

      if (!picked) begin
        pointer_next[q] = base_pointer;
        count_next[q]   = count_kept;
      end else if (base_ahead) begin
        pointer_next[q] = base_pointer + 6'd2;
        count_next[q]   = count_two;
      end else begin
        pointer_next[q] = base_pointer + 6'd1;
        count_next[q]   = count_one;
      end
      ahead_next[q]   = base_ahead & !picked;
      pending_next[q] = (pending[q] & !picked) | (restore & !immediate);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      pointer <= '0;
      ahead   <= '0;
      pending <= '0;
      turn    <= '0;
    end else begin
      count   <= count_next;
      pointer <= pointer_next;
      ahead   <= ahead_next;
      pending <= pending_next;
      if (pick_valid) begin
        turn <= pick_queue + 4'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        count_bound: assert (count[q] <= 7'(QUEUE_CELLS));
      end
      rewind_bound: assert (!fail_valid || 6'(pointer[fail_queue] - fail_seq) inside {[6'd1 : 6'd3]});
      pick_visible: assert (!pick_valid || immediate || |(select & eligible));
      retry_in_place: assert (!retry || (pointer[fail_queue] == fail_seq + 6'd2 && !ahead[fail_queue]));
    end
  end

endmodule
