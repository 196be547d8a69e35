// Resequencer and output register of one egress port.
module pbuf_reseq
  import pbuf_pkg::*;
#(
  parameter int RESEQ_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CAPTURE REGISTER
  input  logic                 capture_valid,
  input  logic [CELL_BITS-1:0] capture_data,
  input  logic [3:0]           capture_queue,
  input  logic                 capture_eop,
  input  logic                 capture_ahead,

  // OUTPUT REGISTER
  input  logic                 out_ready,
  output logic                 out_valid_q,
  output logic [CELL_BITS-1:0] out_data_q,
  output logic [3:0]           out_queue_q,
  output logic                 out_eop_q,

  // CREDIT
  output logic [3:0]           cells_held,
  output logic [2:0]           waiting_count
);

  // The entries form one pool. Up to RESEQ_DEPTH of them hold cells read ahead of their heads and the
  // rest act as the output skid. A cell in order may take any free entry, because the scheduler stops
  // picks on the count of all entries, and a stall can leave six reads for the skid.
  localparam int ENTRIES = RESEQ_DEPTH + SKID_CELLS;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // ENTRIES
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_ready;    // in order, waiting for the output
  logic [ENTRIES-1:0][3:0]           entry_queue;
  logic [ENTRIES-1:0]                entry_eop;
  logic [ENTRIES-1:0][CELL_BITS-1:0] entry_data;

  // release order of the ready entries, oldest first
  logic [ENTRIES-1:0][INDEX_BITS-1:0] order;
  logic [3:0]                         order_count;

  // ARRIVAL
  logic                  in_order;
  logic [ENTRIES-1:0]    release_hit;
  logic                  release_valid;
  logic [INDEX_BITS-1:0] release_index;
  logic [ENTRIES-1:0]    free_first;
  logic [INDEX_BITS-1:0] free_index;

  assign in_order = capture_valid & !capture_ahead;

  // the waiting cell of a queue follows its head out
  always_comb begin
    release_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      release_hit[e] = entry_valid[e] & !entry_ready[e] & entry_queue[e] == capture_queue;
      if (release_hit[e]) begin
        release_index = INDEX_BITS'(e);
      end
    end
  end

  assign release_valid = in_order & |release_hit;

  always_comb begin
    free_first = '0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_first = '0;
        free_first[e] = 1'b1;
        free_index = INDEX_BITS'(e);
      end
    end
  end

  // OUTPUT
  // out_ready arrives late, so every next state is formed for a free and for a held output register,
  // and out_ready only chooses between them.
  logic have_ready;
  logic out_free;

  assign have_ready = order_count != 4'd0;
  assign out_free   = !out_valid_q | out_ready;

  // Queue and eop load only with a cell and reset to 0, so they are never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_queue_q <= '0;
      out_eop_q   <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= have_ready | in_order;
      if (have_ready | in_order) begin
        out_queue_q <= have_ready ? entry_queue[order[0]] : capture_queue;
        out_eop_q   <= have_ready ? entry_eop[order[0]] : capture_eop;
      end
    end
    if (out_free) begin
      out_data_q <= have_ready ? entry_data[order[0]] : capture_data;
    end
  end

  // ENTRY STATE
  logic [1:0][ENTRIES-1:0]                 valid_next;
  logic [1:0][ENTRIES-1:0]                 ready_next;
  logic [1:0][ENTRIES-1:0][INDEX_BITS-1:0] order_next;
  logic [1:0][3:0]                         order_count_next;
  logic [1:0][3:0]                         held_next;
  logic [1:0]                              store_case;

  always_comb begin
    for (int free = 0; free < 2; free++) begin
      logic       take;
      logic       store;
      logic [3:0] position;

      // a free output register takes the oldest ready entry, or else an arriving head directly
      take  = free == 1 && have_ready;
      store = capture_valid && !(free == 1 && !have_ready && in_order);
      store_case[free] = store;

      valid_next[free] = entry_valid;
      ready_next[free] = entry_ready;
      if (take) begin
        valid_next[free][order[0]] = 1'b0;
      end
      if (store) begin
        valid_next[free][free_index] = 1'b1;
        ready_next[free][free_index] = !capture_ahead;
      end
      if (release_valid) begin
        ready_next[free][release_index] = 1'b1;
      end

      order_next[free] = order;
      position         = order_count;
      if (take) begin
        for (int k = 0; k < ENTRIES - 1; k++) begin
          order_next[free][k] = order[k + 1];
        end
        position = order_count - 4'd1;
      end
      if (store && !capture_ahead) begin
        order_next[free][position[INDEX_BITS-1:0]] = free_index;
        position = position + 4'd1;
      end
      if (release_valid) begin
        order_next[free][position[INDEX_BITS-1:0]] = release_index;
        position = position + 4'd1;
      end
      order_count_next[free] = position;
      held_next[free]        = cells_held + 4'(store) - 4'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_ready   <= '0;
      order_count   <= '0;
      cells_held    <= '0;
      waiting_count <= '0;
    end else begin
      entry_valid   <= valid_next[out_free];
      entry_ready   <= ready_next[out_free];
      order_count   <= order_count_next[out_free];
      cells_held    <= held_next[out_free];
      waiting_count <= waiting_count + 3'(capture_valid & capture_ahead) - 3'(release_valid);
    end
    order <= order_next[out_free];
  end

  // ENTRY DATA
  // The free entry loads every arriving cell, also one that goes straight to the output, so the
  // gate enables do not wait for out_ready.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [3:0]           queue_held;
    logic                 eop_held;
    logic [CELL_BITS-1:0] data_held;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((capture_valid & free_first[e]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_held <= capture_queue;
      eop_held   <= capture_eop;
      data_held  <= capture_data;
    end

    assign entry_queue[e] = queue_held;
    assign entry_eop[e]   = eop_held;
    assign entry_data[e]  = data_held;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      entry_free: assert (!store_case[out_free] || !entry_valid[free_index]);
      order_bound: assert (order_count_next[out_free] <= 4'(ENTRIES));
      ahead_bound: assert (waiting_count <= 3'(RESEQ_DEPTH));
      head_follows: assert (!(capture_valid && capture_ahead && |release_hit));
    end
  end

endmodule
