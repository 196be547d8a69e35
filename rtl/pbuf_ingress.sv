// Ingress port with its input register, skid entry and the header register that waits for admission.
module pbuf_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [4:0]   in_queue,
  input  logic         in_eop,
  output logic         hdr_valid,
  output logic [255:0] hdr_data,
  output logic [4:0]   hdr_queue,
  output logic         hdr_eop,
  input  logic         hdr_take,

  // ORDER AGAINST THE OTHER PORT
  input  logic [1:0]      other_held,      // cells held by the other port
  input  logic            other_tie,       // the other port accepts a cell at this edge that goes first
  input  logic            older_drop,      // other port's header admitted at this edge
  output logic [1:0]      held_count,
  output logic [2:0]      entry_valid,     // header, skid, input
  output logic [2:0][4:0] entry_queue,
  output logic [1:0]      hdr_older        // other port's cells ahead of the header cell
);

  // CELL REGISTERS
  typedef struct packed {
    logic         eop;
    logic [4:0]   queue_id;
    logic [255:0] data;
  } cell_t;

  cell_t input_cell;
  cell_t skid_cell;
  cell_t header_cell;

  logic  ready_q;
  logic  input_new;      // accepted at the last edge
  logic  input_held;     // kept from an earlier edge
  logic  input_valid;
  logic  skid_valid;
  logic  header_valid;

  assign input_valid = input_new | input_held;
  assign in_ready    = ready_q;

  // MOVES
  // Cells leave in order, and the skid entry always holds an older cell than the input register.
  logic header_free;
  logic header_load;
  logic skid_load;
  logic skid_next;
  logic input_moves;

  assign header_free = !header_valid | hdr_take;
  assign header_load = header_free & (skid_valid | input_valid);
  assign input_moves = input_valid & (header_free | !skid_valid);
  assign skid_load   = input_valid & (header_free ? skid_valid : !skid_valid);
  assign skid_next   = header_free ? (skid_valid & input_valid) : (skid_valid | input_valid);

  // INPUT REGISTER
  // The pins go straight into these flops, which load only in cycles with in_ready high.
  logic input_clk;

  pbuf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_cell.data     <= in_data;
    input_cell.queue_id <= in_queue;
    input_cell.eop      <= in_eop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_new  <= 1'b0;
      input_held <= 1'b0;
    end else begin
      input_new  <= in_valid & ready_q;
      input_held <= input_valid & !input_moves;
    end
  end

  // SKID ENTRY
  logic skid_clk;

  pbuf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_cell <= input_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  // HEADER REGISTER
  logic header_clk;

  pbuf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // Queue and end-of-packet reset to zero so that admission never looks up an unknown queue.
  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      header_cell.queue_id <= '0;
      header_cell.eop      <= 1'b0;
    end else begin
      header_cell.queue_id <= skid_valid ? skid_cell.queue_id : input_cell.queue_id;
      header_cell.eop      <= skid_valid ? skid_cell.eop : input_cell.eop;
    end
    header_cell.data <= skid_valid ? skid_cell.data : input_cell.data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= header_load | (header_valid & !hdr_take);
    end
  end

  assign hdr_valid = header_valid;
  assign hdr_data  = header_cell.data;
  assign hdr_queue = header_cell.queue_id;
  assign hdr_eop   = header_cell.eop;

  // AGE AGAINST THE OTHER PORT
  // Each cell counts the other port's cells that were accepted before it and are still held. Those
  // leave oldest first, so the count falls by one whenever the other port's header is admitted.
  // The count of a new cell loads at every edge with in_ready high, and a cell of the other port
  // accepted at the same edge is kept apart for a cycle, so that no late pin decides the load.
  logic [1:0] input_older;
  logic       input_tie;
  logic [1:0] input_count;
  logic [1:0] skid_older;
  logic [1:0] header_older;
  logic [1:0] skid_older_kept;
  logic [1:0] header_older_kept;
  logic [1:0] other_left;

  assign input_count       = input_older + 2'(input_tie);
  assign skid_older_kept   = skid_load ? input_count : skid_older;
  assign header_older_kept = !header_load ? header_older : (skid_valid ? skid_older : input_count);
  assign other_left        = other_held - 2'd1;

  function automatic logic [1:0] after_drop(logic [1:0] count, logic drop);
    return (drop && count != 2'd0) ? count - 2'd1 : count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_older  <= '0;
      input_tie    <= 1'b0;
      skid_older   <= '0;
      header_older <= '0;
    end else begin
      if (ready_q) begin
        input_older <= older_drop ? other_left : other_held;
        input_tie   <= other_tie;
      end else begin
        input_older <= after_drop(input_count, older_drop);
        input_tie   <= 1'b0;
      end
      skid_older   <= after_drop(skid_older_kept, older_drop);
      header_older <= after_drop(header_older_kept, older_drop);
    end
  end

  assign held_count     = 2'(header_valid) + 2'(skid_valid) + 2'(input_valid);
  assign entry_valid    = {input_valid, skid_valid, header_valid};
  assign entry_queue[0] = header_cell.queue_id;
  assign entry_queue[1] = skid_cell.queue_id;
  assign entry_queue[2] = input_cell.queue_id;
  assign hdr_older      = header_older;

  // READY
  // Ready is registered and the take at the next edge is not known yet. It stays high only while
  // the cells held, the one that may arrive at this edge and one more still fit into three registers.
  logic [2:0] cells_counted;
  logic       ready_room;

  assign cells_counted = {2'b00, header_valid} + {2'b00, skid_valid} + {2'b00, input_valid} + {2'b00, ready_q};
  assign ready_room    = (cells_counted <= 3'd2) | ((cells_counted == 3'd3) & hdr_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & ready_room;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      take_needs_header: assert (!(hdr_take && !header_valid));
      input_not_overwritten: assert (!(ready_q && input_valid && !input_moves));
    end
  end

endmodule
