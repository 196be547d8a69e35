// Descriptor table of one egress port, held in an even and an odd register file macro.
module pbuf_table
  import pbuf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // DESCRIPTORS FROM ADMISSION
  input  logic [1:0]      desc_valid,
  input  logic [1:0][3:0] desc_queue,
  input  logic [1:0][5:0] desc_seq,
  input  desc_t [1:0]     desc,
  output logic            table_space,

  // READS OF THE SCHEDULER
  input  logic            read_valid,
  input  logic            read_head_odd,
  input  logic            read_next,
  input  logic [6:0]      read_even_addr,
  input  logic [6:0]      read_odd_addr,
  input  logic [2:0]      head_position,    // low bits of the fetched head's sequence number
  output desc_t           head_desc,
  output desc_t           next_desc,
  output logic            next_fetched,

  // OLDEST QUEUED WRITES AND THEIR CONFLICTS WITH THE READ
  output logic [1:0]      queued_valid,
  output logic [1:0][6:0] queued_word,      // {queue, seq[5:3]}
  output logic [1:0]      queued_odd,
  input  logic [1:0]      write_hold,
  input  logic            next_blocked,

  // COMPLETED WRITES
  output logic [1:0]      written_valid,
  output logic [1:0][3:0] written_queue
);

  localparam int SLOTS = 8;

  typedef struct packed {
    logic [3:0] queue_number;
    logic [5:0] seq;
    desc_t      desc;
  } entry_t;

  // WRITE QUEUE
  entry_t [SLOTS-1:0] slot;
  logic [2:0]         head;
  logic [3:0]         count;

  entry_t     first;
  entry_t     second;
  logic       first_odd;
  logic       first_hold;
  logic       second_hold;
  logic       first_retire;
  logic       second_retire;
  logic [1:0] enqueue_count;
  logic [2:0] tail;

  assign first     = slot[head];
  assign second    = slot[head + 3'd1];
  assign first_odd = first.seq[0];

  // The scheduler compares these with the words of its read, since it knows them before the pick.
  assign queued_valid = {count >= 4'd2, count != 4'd0};
  assign queued_word  = {{second.queue_number, second.seq[5:3]}, {first.queue_number, first.seq[5:3]}};
  assign queued_odd   = {second.seq[0], first.seq[0]};
  assign first_hold   = write_hold[0];
  assign second_hold  = write_hold[1];

  // READ ENABLES
  logic read_even;
  logic read_odd;
  logic next_read;

  assign next_read = read_valid & read_next & !next_blocked;
  assign read_even = read_head_odd ? next_read : read_valid;
  assign read_odd  = read_head_odd ? read_valid : next_read;

  // RETIRE
  // in order, at most one even and one odd entry per cycle
  assign first_retire  = count != 4'd0 && !first_hold;
  assign second_retire = first_retire && count >= 4'd2 && second.seq[0] != first_odd && !second_hold;

  assign enqueue_count = {1'b0, desc_valid[0]} + {1'b0, desc_valid[1]};
  assign tail          = head + count[2:0];

  always_ff @(posedge clk) begin
    if (desc_valid[0]) begin
      slot[tail] <= '{queue_number: desc_queue[0], seq: desc_seq[0], desc: desc[0]};
    end
    if (desc_valid[1]) begin
      slot[tail + 3'(desc_valid[0])] <= '{queue_number: desc_queue[1], seq: desc_seq[1], desc: desc[1]};
    end
  end

  // The retire decision comes late, so it only chooses among sums formed from registered state.
  logic [3:0] count_kept;
  logic [3:0] count_one;
  logic [3:0] count_two;

  assign count_kept = count + 4'(enqueue_count);
  assign count_one  = count_kept - 4'd1;
  assign count_two  = count_kept - 4'd2;

  // Space assumes nothing retires this cycle, so it needs no input from the read address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      count       <= '0;
      table_space <= 1'b0;
    end else begin
      if (second_retire) begin
        head  <= head + 3'd2;
        count <= count_two;
      end else if (first_retire) begin
        head  <= head + 3'd1;
        count <= count_one;
      end else begin
        count <= count_kept;
      end
      table_space <= count_kept <= 4'(SLOTS - 2);
    end
  end

  // WRITE PORTS
  entry_t      even_entry;
  entry_t      odd_entry;
  logic        even_write;
  logic        odd_write;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [63:0] even_mask;
  logic [63:0] odd_mask;

  assign even_entry = first_odd ? second : first;
  assign odd_entry  = first_odd ? first : second;
  assign even_write = first_odd ? second_retire : first_retire;
  assign odd_write  = first_odd ? first_retire : second_retire;

  // each lane holds {4'b0, eop, slice, addr}
  assign even_data = {4{{4'b0}, even_entry.desc}};
  assign odd_data  = {4{{4'b0}, odd_entry.desc}};

  // Decode the lane at constant offsets. A part-select write at a variable offset becomes a shift by
  // a negative amount in the netlist form, which the simulator reads at offset zero, so lanes 1 to 3
  // would lose their mask.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      even_mask[16*lane +: 16] = {16{even_entry.seq[2:1] == 2'(lane)}};
      odd_mask[16*lane +: 16]  = {16{odd_entry.seq[2:1] == 2'(lane)}};
    end
  end

  // MACROS
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  pbuf_rf_128x64 u_even (
    .wclk  (clk),
    .we    (even_write),
    .waddr ({even_entry.queue_number, even_entry.seq[5:3]}),
    .wdata (even_data),
    .wmask (even_mask),
    .rclk  (clk),
    .re    (read_even),
    .raddr (read_even_addr),
    .rdata (even_rdata)
  );

  pbuf_rf_128x64 u_odd (
    .wclk  (clk),
    .we    (odd_write),
    .waddr ({odd_entry.queue_number, odd_entry.seq[5:3]}),
    .wdata (odd_data),
    .wmask (odd_mask),
    .rclk  (clk),
    .re    (read_odd),
    .raddr (read_odd_addr),
    .rdata (odd_rdata)
  );

  // COMPLETED WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
      next_fetched  <= 1'b0;
    end else begin
      written_valid <= {second_retire, first_retire};
      next_fetched  <= next_read;
    end
    written_queue <= {second.queue_number, first.queue_number};
  end

  // LANE SELECT
  logic [1:0]  next_lane;
  logic [63:0] head_word;
  logic [63:0] next_word;

  assign next_lane = head_position[2:1] + 2'(head_position[0]);
  assign head_word = head_position[0] ? odd_rdata : even_rdata;
  assign next_word = head_position[0] ? even_rdata : odd_rdata;
  assign head_desc = head_word[16*head_position[2:1] +: 12];
  assign next_desc = next_word[16*next_lane +: 12];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_room: assert (count_kept <= 4'(SLOTS));
    end
  end

endmodule
