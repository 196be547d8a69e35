// Shared cell buffer: two ingress ports, six SRAM slices, two egress ports in per-queue order.
module aosta_pbuf #(
  parameter int RESEQ_DEPTH = 5
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // INGRESS 0
  input  logic         in0_valid,
  output logic         in0_ready,
  input  logic [255:0] in0_data,
  input  logic [4:0]   in0_queue,
  input  logic         in0_eop,

  // INGRESS 1
  input  logic         in1_valid,
  output logic         in1_ready,
  input  logic [255:0] in1_data,
  input  logic [4:0]   in1_queue,
  input  logic         in1_eop,

  // EGRESS 0
  output logic         out0_valid,
  input  logic         out0_ready,
  output logic [255:0] out0_data,
  output logic [4:0]   out0_queue,
  output logic         out0_eop,

  // EGRESS 1
  output logic         out1_valid,
  input  logic         out1_ready,
  output logic [255:0] out1_data,
  output logic [4:0]   out1_queue,
  output logic         out1_eop,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import pbuf_pkg::*;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  pbuf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  pbuf_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // The core's side of the register handshake follows the APB reset, so that a core reset never
  // cuts a handshake short.
  logic handshake_rst_n;

  pbuf_reset_sync u_handshake_reset (
    .clk       (clk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (handshake_rst_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CONFIGURATION
  logic [1:0] in_enable;
  logic [1:0] out_enable;

  // INGRESS PORTS
  logic [1:0]                  ingress_ready;
  logic [1:0]                  hdr_valid;
  logic [1:0][CELL_BITS-1:0]   hdr_data;
  logic [1:0][4:0]             hdr_queue;
  logic [1:0]                  hdr_eop;
  logic [1:0]                  admit;
  logic [1:0][1:0]             held_count;
  logic [1:0][2:0]             entry_valid;
  logic [1:0][2:0][4:0]        entry_queue;
  logic [1:0][1:0]             hdr_older;
  logic [1:0]                  other_tie;

  // A cell accepted on port 1 also counts port 0's cell of the same edge as older.
  assign other_tie[0] = 1'b0;
  assign other_tie[1] = in0_valid & ingress_ready[0];

  pbuf_ingress u_ingress0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (in_enable[0]),
    .in_valid  (in0_valid),
    .in_ready  (ingress_ready[0]),
    .in_data   (in0_data),
    .in_queue  (in0_queue),
    .in_eop    (in0_eop),
    .hdr_valid (hdr_valid[0]),
    .hdr_data  (hdr_data[0]),
    .hdr_queue (hdr_queue[0]),
    .hdr_eop   (hdr_eop[0]),
    .hdr_take  (admit[0]),
    .other_held  (held_count[1]),
    .other_tie   (other_tie[0]),
    .older_drop  (admit[1]),
    .held_count  (held_count[0]),
    .entry_valid (entry_valid[0]),
    .entry_queue (entry_queue[0]),
    .hdr_older   (hdr_older[0])
  );

  pbuf_ingress u_ingress1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (in_enable[1]),
    .in_valid  (in1_valid),
    .in_ready  (ingress_ready[1]),
    .in_data   (in1_data),
    .in_queue  (in1_queue),
    .in_eop    (in1_eop),
    .hdr_valid (hdr_valid[1]),
    .hdr_data  (hdr_data[1]),
    .hdr_queue (hdr_queue[1]),
    .hdr_eop   (hdr_eop[1]),
    .hdr_take  (admit[1]),
    .other_held  (held_count[0]),
    .other_tie   (other_tie[1]),
    .older_drop  (admit[0]),
    .held_count  (held_count[1]),
    .entry_valid (entry_valid[1]),
    .entry_queue (entry_queue[1]),
    .hdr_older   (hdr_older[1])
  );

  // The synchronized reset closes the ports at the edge before the units take their reset values.
  assign in0_ready = ingress_ready[0] & core_rst_n;
  assign in1_ready = ingress_ready[1] & core_rst_n;

  // STAMP AND SLICE CHOICE
  logic [1:0]       place_count;
  logic [1:0][5:0]  admit_seq;
  logic [1:0][2:0]  admit_slice;
  logic [1:0][7:0]  admit_addr;
  logic [1:0]       table_space;
  logic [1:0]       depart_valid;
  logic [1:0][3:0]  depart_queue;
  logic [1:0][1:0]  depart_count;
  logic [31:0][6:0] queue_fill;

  pbuf_stamp u_stamp (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hdr_valid    (hdr_valid),
    .hdr_queue    (hdr_queue),
    .hdr_older    (hdr_older),
    .entry_valid  (entry_valid),
    .entry_queue  (entry_queue),
    .place_count  (place_count),
    .table_space  (table_space),
    .depart_valid (depart_valid),
    .depart_queue (depart_queue),
    .depart_count (depart_count),
    .admit        (admit),
    .admit_seq    (admit_seq),
    .queue_fill   (queue_fill)
  );

  logic [SLICES-1:0]        read_valid;
  logic [SLICES-1:0][7:0]   read_addr;
  logic [SLICES-1:0]        write_valid;
  logic [SLICES-1:0]        write_lane;
  logic [SLICES-1:0][7:0]   write_addr;
  logic [SLICES-1:0][8:0]   slice_occupancy;

  pbuf_alloc u_alloc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .place_count     (place_count),
    .admit           (admit),
    .admit_slice     (admit_slice),
    .admit_addr      (admit_addr),
    .write_valid     (write_valid),
    .write_lane      (write_lane),
    .write_addr      (write_addr),
    .slice_occupancy (slice_occupancy)
  );

  // DESCRIPTORS
  logic [1:0]       desc_valid;
  logic [1:0]       desc_port;
  logic [1:0][3:0]  desc_queue;
  logic [1:0][5:0]  desc_seq;
  desc_t [1:0]      desc;

  for (genvar lane = 0; lane < 2; lane++) begin : g_desc
    assign desc_valid[lane]      = admit[lane];
    assign desc_port[lane]       = hdr_queue[lane][4];
    assign desc_queue[lane]      = hdr_queue[lane][3:0];
    assign desc_seq[lane]        = admit_seq[lane];
    assign desc[lane].eop        = hdr_eop[lane];
    assign desc[lane].slice      = admit_slice[lane];
    assign desc[lane].addr       = admit_addr[lane];
  end

  // SLICES
  logic [SLICES-1:0][CELL_BITS-1:0] slice_rdata;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    pbuf_slice u_slice (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .write_valid (write_valid[s]),
      .write_lane  (write_lane[s]),
      .write_addr  (write_addr[s]),
      .lane_data   (hdr_data),
      .read_valid  (read_valid[s]),
      .read_addr   (read_addr[s]),
      .read_data   (slice_rdata[s])
    );
  end

  // EGRESS SIDE
  logic [1:0]                out_valid_q;
  logic [1:0][CELL_BITS-1:0] out_data_q;
  logic [1:0][3:0]           out_queue_q;
  logic [1:0]                out_eop_q;
  logic [1:0]                ahead_read;

  // egress units: tables, schedulers, claim, read crossbar, resequencers
  logic [1:0]                table_read;
  logic [1:0]                table_head_odd;
  logic [1:0]                table_next;
  logic [1:0][6:0]           read_even_addr;
  logic [1:0][6:0]           read_odd_addr;
  desc_t [1:0]               head_desc;
  desc_t [1:0]               next_desc;
  logic [1:0]                next_fetched;
  logic [1:0][1:0]           queued_valid;
  logic [1:0][1:0][6:0]      queued_word;
  logic [1:0][1:0]           queued_odd;
  logic [1:0][1:0]           write_hold;
  logic [1:0]                next_blocked;
  logic [1:0][1:0]           written_valid;
  logic [1:0][1:0][3:0]      written_queue;
  logic [1:0]                fetch_valid;
  logic [1:0]                fetch_repeat;
  logic [1:0][3:0]           fetch_queue;
  logic [1:0][5:0]           fetch_seq;
  logic [1:0]                fetch_ahead;
  logic [1:0]                fetch_next;
  logic [1:0]                fail_valid;
  logic [1:0][5:0]           fail_seq;
  logic [1:0]                fail_ahead;
  logic [1:0]                fail_next;
  logic [1:0]                retry;
  logic [1:0]                claim_valid;
  logic [1:0][2:0]           claim_slice;
  logic [1:0][3:0]           claim_queue;
  logic [1:0]                claim_eop;
  logic [1:0]                claim_ahead;
  logic [1:0]                capture_valid;
  logic [1:0][CELL_BITS-1:0] capture_data;
  logic [1:0][3:0]           capture_queue;
  logic [1:0]                capture_eop;
  logic [1:0]                capture_ahead;
  logic [1:0][2:0]           stage_valid;
  logic [1:0][2:0]           stage_ahead;
  logic [1:0][3:0]           cells_held;
  logic [1:0][2:0]           waiting_count;

  for (genvar port = 0; port < 2; port++) begin : g_egress
    logic [1:0] port_desc_valid;

    assign port_desc_valid[0] = desc_valid[0] & desc_port[0] == 1'(port);
    assign port_desc_valid[1] = desc_valid[1] & desc_port[1] == 1'(port);

    pbuf_table u_table (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .desc_valid     (port_desc_valid),
      .desc_queue     (desc_queue),
      .desc_seq       (desc_seq),
      .desc           (desc),
      .table_space    (table_space[port]),
      .read_valid     (table_read[port]),
      .read_head_odd  (table_head_odd[port]),
      .read_next      (table_next[port]),
      .read_even_addr (read_even_addr[port]),
      .read_odd_addr  (read_odd_addr[port]),
      .head_position  (fetch_seq[port][2:0]),
      .head_desc      (head_desc[port]),
      .next_desc      (next_desc[port]),
      .next_fetched   (next_fetched[port]),
      .queued_valid   (queued_valid[port]),
      .queued_word    (queued_word[port]),
      .queued_odd     (queued_odd[port]),
      .write_hold     (write_hold[port]),
      .next_blocked   (next_blocked[port]),
      .written_valid  (written_valid[port]),
      .written_queue  (written_queue[port])
    );

    pbuf_sched #(
      .RESEQ_DEPTH (RESEQ_DEPTH)
    ) u_sched (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .out_enable      (out_enable[port]),
      .written_valid   (written_valid[port]),
      .written_queue   (written_queue[port]),
      .read_valid      (table_read[port]),
      .read_head_odd   (table_head_odd[port]),
      .read_next       (table_next[port]),
      .read_even_addr  (read_even_addr[port]),
      .read_odd_addr   (read_odd_addr[port]),
      .queued_valid    (queued_valid[port]),
      .queued_word     (queued_word[port]),
      .queued_odd      (queued_odd[port]),
      .write_hold      (write_hold[port]),
      .next_blocked    (next_blocked[port]),
      .fetch_valid     (fetch_valid[port]),
      .fetch_repeat    (fetch_repeat[port]),
      .fetch_queue     (fetch_queue[port]),
      .fetch_seq       (fetch_seq[port]),
      .fetch_ahead     (fetch_ahead[port]),
      .fetch_next      (fetch_next[port]),
      .fail_valid      (fail_valid[port]),
      .fail_queue      (claim_queue[port]),
      .fail_seq        (fail_seq[port]),
      .fail_ahead      (fail_ahead[port]),
      .fail_next       (fail_next[port]),
      .fail_fresh      (claim_ahead[port]),
      .retry           (retry[port]),
      .reads_in_flight ({stage_valid[port], claim_valid[port]}),
      .cells_held      (cells_held[port])
    );

    pbuf_reseq #(
      .RESEQ_DEPTH (RESEQ_DEPTH)
    ) u_reseq (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .capture_valid (capture_valid[port]),
      .capture_data  (capture_data[port]),
      .capture_queue (capture_queue[port]),
      .capture_eop   (capture_eop[port]),
      .capture_ahead (capture_ahead[port]),
      .out_ready     (port == 0 ? out0_ready : out1_ready),
      .out_valid_q   (out_valid_q[port]),
      .out_data_q    (out_data_q[port]),
      .out_queue_q   (out_queue_q[port]),
      .out_eop_q     (out_eop_q[port]),
      .cells_held    (cells_held[port]),
      .waiting_count (waiting_count[port])
    );

    // the claim register holds the queue of every read, failure and departure
    assign depart_queue[port] = claim_queue[port];
    assign ahead_read[port]   = claim_valid[port] & claim_ahead[port];
  end

  pbuf_claim #(
    .RESEQ_DEPTH (RESEQ_DEPTH)
  ) u_claim (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fetch_valid     (fetch_valid),
    .fetch_repeat    (fetch_repeat),
    .fetch_queue     (fetch_queue),
    .fetch_seq       (fetch_seq),
    .fetch_ahead     (fetch_ahead),
    .fetch_next      (fetch_next),
    .head_desc       (head_desc),
    .next_desc       (next_desc),
    .next_fetched    (next_fetched),
    .retry           (retry),
    .waiting_count   (waiting_count),
    .ahead_in_flight (stage_ahead),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .claim_valid     (claim_valid),
    .claim_slice     (claim_slice),
    .claim_queue     (claim_queue),
    .claim_eop       (claim_eop),
    .claim_ahead     (claim_ahead),
    .fail_valid      (fail_valid),
    .fail_seq        (fail_seq),
    .fail_ahead      (fail_ahead),
    .fail_next       (fail_next),
    .depart_valid    (depart_valid),
    .depart_count    (depart_count)
  );

  pbuf_rdxbar u_rdxbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .claim_valid   (claim_valid),
    .claim_slice   (claim_slice),
    .claim_queue   (claim_queue),
    .claim_eop     (claim_eop),
    .claim_ahead   (claim_ahead),
    .slice_rdata   (slice_rdata),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .capture_queue (capture_queue),
    .capture_eop   (capture_eop),
    .capture_ahead (capture_ahead),
    .stage_valid   (stage_valid),
    .stage_ahead   (stage_ahead)
  );

  assign out0_valid = out_valid_q[0] & core_rst_n;
  assign out0_data  = out_data_q[0];
  assign out0_queue = {1'b0, out_queue_q[0]};
  assign out0_eop   = out_eop_q[0];

  assign out1_valid = out_valid_q[1] & core_rst_n;
  assign out1_data  = out_data_q[1];
  assign out1_queue = {1'b1, out_queue_q[1]};
  assign out1_eop   = out_eop_q[1];

  // REGISTER ACCESS
  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  pbuf_apb u_apb (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  pbuf_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_write       (reg_write),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .in_enable       (in_enable),
    .out_enable      (out_enable),
    .in_accept       ({in1_valid & in1_ready, in0_valid & in0_ready}),
    .out_deliver     ({out1_valid & out1_ready, out0_valid & out0_ready}),
    .ahead_read      (ahead_read),
    .slice_occupancy (slice_occupancy),
    .queue_fill      (queue_fill)
  );

  // CHECKS
  // A master abandons its transfer as soon as apb_presetn falls, two edges before the bridge sees the reset.
  always @(posedge apb_pclk) begin
    if (apb_presetn && apb_pready) begin
      answer_in_access_phase: assert (apb_psel && apb_penable);
    end
  end

endmodule
