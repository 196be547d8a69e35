// Joint slice claim of both egress ports, reading each head or the cell behind it.
module pbuf_claim
  import pbuf_pkg::*;
#(
  parameter int RESEQ_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // FETCH REGISTERS AND DESCRIPTORS
  input  logic [1:0]             fetch_valid,
  input  logic [1:0]             fetch_repeat,
  input  logic [1:0][3:0]        fetch_queue,
  input  logic [1:0][5:0]        fetch_seq,
  input  logic [1:0]             fetch_ahead,
  input  logic [1:0]             fetch_next,
  input  desc_t [1:0]            head_desc,
  input  desc_t [1:0]            next_desc,
  input  logic [1:0]             next_fetched,
  input  logic [1:0]             retry,             // head of the last failed claim, in a dropped pick's slot

  // RESEQUENCER ENTRIES
  input  logic [1:0][2:0]        waiting_count,
  input  logic [1:0][2:0]        ahead_in_flight,   // capture, SRAM and slice stages

  // CLAIM REGISTER
  output logic [SLICES-1:0]      read_valid,
  output logic [SLICES-1:0][7:0] read_addr,
  output logic [1:0]             claim_valid,
  output logic [1:0][2:0]        claim_slice,
  output logic [1:0][3:0]        claim_queue,
  output logic [1:0]             claim_eop,
  output logic [1:0]             claim_ahead,

  // HEADS NOT READ
  output logic [1:0]             fail_valid,
  output logic [1:0][5:0]        fail_seq,
  output logic [1:0]             fail_ahead,
  output logic [1:0]             fail_next,

  // DEPARTURES
  output logic [1:0]             depart_valid,
  output logic [1:0][1:0]        depart_count
);

  // KEPT HEADS
  desc_t [1:0] kept_desc;
  desc_t [1:0] head_used;

  always_ff @(posedge clk) begin
    kept_desc <= head_desc;
  end

  assign head_used[0] = retry[0] ? kept_desc[0] : head_desc[0];
  assign head_used[1] = retry[1] ? kept_desc[1] : head_desc[1];

  // PORT REQUESTS
  logic [1:0]      cancel;
  logic [1:0]      active;
  logic [1:0]      ahead_room;
  logic [1:0]      next_ok;
  logic [1:0][2:0] head_slice;
  logic [1:0][2:0] next_slice;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [3:0] ahead_held;

    // The pick behind a failed claim of the same queue is dropped, because it fetched cells after the head.
    assign cancel[port] = fetch_repeat[port] & fail_valid[port];
    assign active[port] = retry[port] | (fetch_valid[port] & !cancel[port]);

    assign ahead_held = 4'(waiting_count[port]) + 4'(ahead_in_flight[port][0]) + 4'(ahead_in_flight[port][1])
                      + 4'(ahead_in_flight[port][2]) + 4'(claim_valid[port] & claim_ahead[port]);
    assign ahead_room[port] = ahead_held < 4'(RESEQ_DEPTH);

    assign next_ok[port]    = active[port] & next_fetched[port] & !fetch_ahead[port] & ahead_room[port] & !retry[port];
    assign head_slice[port] = head_used[port].slice;
    assign next_slice[port] = next_desc[port].slice;
  end

  // ARBITRATION
  logic       shared;
  logic [1:0] behind;
  logic       tie;
  logic       keeper;
  logic       last_loser;
  logic [1:0] read_head;
  logic [1:0] read_next;

  assign shared    = active[0] & active[1] & head_slice[0] == head_slice[1];
  assign behind[0] = next_ok[0] & next_slice[0] != head_slice[0];
  assign behind[1] = next_ok[1] & next_slice[1] != head_slice[1];
  assign tie       = behind[0] == behind[1];

  // A port that can read behind its head gives the slice up; otherwise the last loser keeps its head.
  assign keeper = tie ? last_loser : behind[0];

  assign read_head[0] = active[0] & (!shared | !keeper);
  assign read_head[1] = active[1] & (!shared | keeper);
  assign read_next[0] = shared & keeper & behind[0];
  assign read_next[1] = shared & !keeper & behind[1];

  // SLICE REQUESTS
  logic [SLICES-1:0]      read_valid_next;
  logic [SLICES-1:0][7:0] read_addr_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [1:0] head_hit;
      logic [1:0] next_hit;
      for (int port = 0; port < 2; port++) begin
        head_hit[port] = read_head[port] & head_slice[port] == 3'(s);
        next_hit[port] = read_next[port] & next_slice[port] == 3'(s);
      end
      read_valid_next[s] = |{head_hit, next_hit};
      read_addr_next[s]  = ({8{head_hit[0]}} & head_used[0].addr) | ({8{next_hit[0]}} & next_desc[0].addr)
                         | ({8{head_hit[1]}} & head_used[1].addr) | ({8{next_hit[1]}} & next_desc[1].addr);
    end
  end

  // CHOSEN READS
  logic [1:0]      reading;
  logic [1:0][2:0] chosen_slice;

  assign reading         = read_head | read_next;
  assign chosen_slice[0] = read_next[0] ? next_slice[0] : head_slice[0];
  assign chosen_slice[1] = read_next[1] ? next_slice[1] : head_slice[1];

  // CLAIM REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= '0;
      claim_valid  <= '0;
      fail_valid   <= '0;
      depart_valid <= '0;
      last_loser   <= 1'b0;
    end else begin
      read_valid   <= read_valid_next;
      claim_valid  <= reading;
      fail_valid   <= active & ~read_head;
      depart_valid <= read_head;
      if (shared && tie) begin
        last_loser <= !keeper;
      end
    end
    read_addr <= read_addr_next;
    for (int port = 0; port < 2; port++) begin
      claim_slice[port]  <= chosen_slice[port];
      claim_eop[port]    <= read_next[port] ? next_desc[port].eop : head_used[port].eop;
      claim_ahead[port]  <= read_next[port];
      claim_queue[port]  <= fetch_queue[port];
      fail_seq[port]     <= retry[port] ? fail_seq[port] : fetch_seq[port];
      fail_ahead[port]   <= retry[port] | fetch_ahead[port] | read_next[port];
      fail_next[port]    <= fetch_next[port] & !retry[port];
      depart_count[port] <= (retry[port] | fetch_ahead[port]) ? 2'd2 : 2'd1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_port_per_slice: assert (!(&reading && chosen_slice[0] == chosen_slice[1]));
      slice_in_range: assert ((!reading[0] || chosen_slice[0] < 3'(SLICES))
                              && (!reading[1] || chosen_slice[1] < 3'(SLICES)));
    end
  end

endmodule
