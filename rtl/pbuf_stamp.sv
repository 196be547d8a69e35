// Admission of the two header cells with per-queue sequence numbers and fill counts.
module pbuf_stamp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       hdr_valid,
  input  logic [1:0][4:0]  hdr_queue,
  input  logic [1:0][1:0]  hdr_older,
  input  logic [1:0][2:0]  entry_valid,
  input  logic [1:0][2:0][4:0] entry_queue,
  input  logic [1:0]       place_count,
  input  logic [1:0]       table_space,
  input  logic [1:0]       depart_valid,
  input  logic [1:0][3:0]  depart_queue,
  input  logic [1:0][1:0]  depart_count,
  output logic [1:0]       admit,
  output logic [1:0][5:0]  admit_seq,
  output logic [31:0][6:0] queue_fill
);

  import pbuf_pkg::*;

  localparam int QUEUE_COUNT = PORTS * QUEUES;

  logic [QUEUE_COUNT-1:0][5:0] seq;
  logic [QUEUE_COUNT-1:0][6:0] fill;
  logic [QUEUE_COUNT-1:0]      room_one;   // fill <= 63
  logic [QUEUE_COUNT-1:0]      room_two;   // fill <= 62
  logic                        favor;      // lane that gets a single remaining place

  // ORDER BETWEEN THE PORTS
  // A header waits while the other port still holds an older cell of its queue. The other port's cells
  // are ranked oldest first (header, skid, input), and the header counts how many of them are older.
  logic [1:0][2:0] older_hit;
  logic            after_header;    // port 0's header is older and of the same queue
  logic [1:0]      order_hold;

  for (genvar lane = 0; lane < 2; lane++) begin : g_order
    localparam int OTHER = 1 - lane;

    logic [2:0][1:0] rank;

    assign rank[0] = 2'd0;
    assign rank[1] = 2'd1;
    assign rank[2] = 2'(entry_valid[OTHER][0]) + 2'(entry_valid[OTHER][1]);

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      assign older_hit[lane][entry] = entry_valid[OTHER][entry] & entry_queue[OTHER][entry] == hdr_queue[lane]
                                    & rank[entry] < hdr_older[lane];
    end
  end

  // Port 1 may follow an older port 0 header of its queue at the same edge, since port 0 takes the lower number.
  assign after_header  = older_hit[1][0];
  assign order_hold[0] = |older_hit[0];
  assign order_hold[1] = older_hit[1][1] | older_hit[1][2];

  // ELIGIBILITY
  // These come from registers alone and settle while the allocator counts its places.
  logic [1:0] eligible;
  logic       same_queue;
  logic       both_fit;

  assign eligible[0] = hdr_valid[0] & room_one[hdr_queue[0]] & table_space[hdr_queue[0][4]] & !order_hold[0];
  assign eligible[1] = hdr_valid[1] & room_one[hdr_queue[1]] & table_space[hdr_queue[1][4]] & !order_hold[1]
                     & !(after_header & !eligible[0]);

  assign same_queue = hdr_queue[0] == hdr_queue[1];
  assign both_fit   = eligible[0] & eligible[1] & (!same_queue | room_two[hdr_queue[0]]);

  // ADMISSION
  logic one_place;
  logic two_places;
  logic contest;

  assign one_place  = |place_count;
  assign two_places = place_count[1];

  assign admit[0] = eligible[0] & ((two_places & both_fit) | (one_place & (!eligible[1] | !favor | after_header)));
  assign admit[1] = eligible[1] & ((two_places & both_fit) | (one_place & (!eligible[0] | favor) & !after_header));

  // Both lanes want the only place left, in the queue or in the slices, and neither has to wait for the other.
  assign contest = eligible[0] & eligible[1] & one_place & !(two_places & both_fit) & !after_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor <= 1'b0;
    end else if (contest) begin
      favor <= admit[0];
    end
  end

  // SEQUENCE NUMBERS
  logic [5:0] lane0_base;
  logic [5:0] lane1_base;

  assign lane0_base   = seq[hdr_queue[0]];
  assign lane1_base   = seq[hdr_queue[1]];
  assign admit_seq[0] = lane0_base;
  assign admit_seq[1] = (same_queue & admit[0]) ? lane1_base + 6'd1 : lane1_base;

  // next values, selected late by admission
  logic [5:0] lane0_next;
  logic [5:0] lane1_next;

  assign lane0_next = lane0_base + 6'd1;
  assign lane1_next = (same_queue & admit[0]) ? lane1_base + 6'd2 : lane1_base + 6'd1;

  // PER-QUEUE UPDATE
  for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue
    localparam logic [4:0] QUEUE = q[4:0];
    localparam int         PORT  = q / QUEUES;

    logic            lane0_hit;
    logic            lane1_hit;
    logic [1:0]      departures;
    logic [6:0]      fill_base;        // after the departures
    logic [6:0]      fill_at_most;     // fill <= 59 + index
    logic [2:0][6:0] fill_after;       // with 0, 1 or 2 cells admitted
    logic [2:0]      room_one_after;
    logic [2:0]      room_two_after;

    assign lane0_hit  = admit[0] & (hdr_queue[0] == QUEUE);
    assign lane1_hit  = admit[1] & (hdr_queue[1] == QUEUE);
    assign departures = (depart_valid[PORT] && depart_queue[PORT] == QUEUE[3:0]) ? depart_count[PORT] : 2'd0;

    assign fill_base     = fill[q] - {5'd0, departures};
    assign fill_after[0] = fill_base;
    assign fill_after[1] = fill_base + 7'd1;
    assign fill_after[2] = fill_base + 7'd2;

    // Every outcome is prepared from the registers and the departures, and admission only selects one.
    // The room flags compare the fill register with constants, which is quicker than comparing fill_base.
    always_comb begin
      for (int k = 0; k < 7; k++) begin
        fill_at_most[k] = fill[q] <= 7'(59 + k);
      end
      for (int cells = 0; cells < 3; cells++) begin
        case (departures)
          2'd1: begin
            room_one_after[cells] = fill_at_most[5 - cells];
            room_two_after[cells] = fill_at_most[4 - cells];
          end
          2'd2: begin
            room_one_after[cells] = fill_at_most[6 - cells];
            room_two_after[cells] = fill_at_most[5 - cells];
          end
          default: begin
            room_one_after[cells] = fill_at_most[4 - cells];
            room_two_after[cells] = fill_at_most[3 - cells];
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[q]     <= '0;
        room_one[q] <= 1'b1;
        room_two[q] <= 1'b1;
      end else if (lane0_hit & lane1_hit) begin
        fill[q]     <= fill_after[2];
        room_one[q] <= room_one_after[2];
        room_two[q] <= room_two_after[2];
      end else if (lane0_hit | lane1_hit) begin
        fill[q]     <= fill_after[1];
        room_one[q] <= room_one_after[1];
        room_two[q] <= room_two_after[1];
      end else begin
        fill[q]     <= fill_after[0];
        room_one[q] <= room_one_after[0];
        room_two[q] <= room_two_after[0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seq[q] <= '0;
      end else if (lane1_hit) begin
        seq[q] <= lane1_next;
      end else if (lane0_hit) begin
        seq[q] <= lane0_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        fill_in_range: assert (fill_after[0] + {6'd0, lane0_hit} + {6'd0, lane1_hit} <= 7'(QUEUE_CELLS));
        departure_held: assert (fill[q] >= {5'd0, departures});
      end
    end
  end

  assign queue_fill = fill;

endmodule
