// Slice and address choice for admitted cells, with per-slice occupancy and free-address bitmaps.
module pbuf_alloc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [5:0]      read_valid,
  input  logic [5:0][7:0] read_addr,
  output logic [1:0]      place_count,
  input  logic [1:0]      admit,
  output logic [1:0][2:0] admit_slice,
  output logic [1:0][7:0] admit_addr,
  output logic [5:0]      write_valid,
  output logic [5:0]      write_lane,
  output logic [5:0][7:0] write_addr,
  output logic [5:0][8:0] slice_occupancy
);

  import pbuf_pkg::*;

  // STATE
  // The two lowest free addresses of a slice sit in registers and are not in its bitmap.
  logic [SLICES-1:0][8:0]             occupancy;
  logic [SLICES-1:0][SLICE_WORDS-1:0] free_map;
  logic [SLICES-1:0][7:0]             first_free;
  logic [SLICES-1:0][7:0]             second_free;
  logic [SLICES-1:0]                  first_valid;    // low when the slice is full
  logic [SLICES-1:0]                  second_valid;
  logic [SLICES-1:0]                  pointer;        // one-hot, first slice in tie order

  // Occupancy order for pairs i < j, registered one cycle after the counts it compares
  logic [SLICES-1:0][SLICES-1:0] fewer;     // slice i holds fewer cells than slice j
  logic [SLICES-1:0][SLICES-1:0] equal;

  // PLACES
  logic [SLICES-1:0] available;
  logic              any_available;
  logic              two_available;

  assign available = ~read_valid & first_valid;

  always_comb begin
    any_available = |available;
    two_available = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      for (int j = i + 1; j < SLICES; j++) begin
        two_available = two_available | (available[i] & available[j]);
      end
    end
  end

  assign place_count = {two_available, any_available & !two_available};

  // RANKING
  // Slice j outranks slice i when it holds fewer cells, or as many and comes earlier after the pointer.
  logic [SLICES-1:0][SLICES-1:0] outranks;  // slice j goes before slice i
  logic [SLICES-1:0]             best;
  logic [SLICES-1:0]             next_best;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        logic earlier;
        earlier = 1'b0;
        if (j < i) begin
          for (int k = j + 1; k <= i; k++) begin
            earlier = earlier | pointer[k];
          end
          earlier = !earlier;
        end else begin
          for (int k = i + 1; k <= j; k++) begin
            earlier = earlier | pointer[k];
          end
        end
        if (j < i) begin
          outranks[i][j] = available[j] & (fewer[j][i] | (equal[j][i] & earlier));
        end else if (j > i) begin
          outranks[i][j] = available[j] & ((!fewer[i][j] & !equal[i][j]) | (equal[i][j] & earlier));
        end else begin
          outranks[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      logic some;
      logic several;
      some    = 1'b0;
      several = 1'b0;
      for (int j = 0; j < SLICES; j++) begin
        several = several | (some & outranks[i][j]);
        some    = some | outranks[i][j];
      end
      best[i]      = available[i] & !some;
      next_best[i] = available[i] & some & !several;
    end
  end

  // WRITES
  logic one_admitted;
  logic two_admitted;

  assign one_admitted = admit[0] | admit[1];
  assign two_admitted = admit[0] & admit[1];

  // Lane 0 takes the best slice when it is admitted, otherwise lane 1 does.
  assign write_valid = (best & {SLICES{one_admitted}}) | (next_best & {SLICES{two_admitted}});
  assign write_lane  = ~(best & {SLICES{admit[0]}});
  assign write_addr  = first_free;

  logic [2:0] best_slice;
  logic [2:0] next_slice;
  logic [7:0] best_addr;
  logic [7:0] next_addr;

  always_comb begin
    best_slice = '0;
    next_slice = '0;
    best_addr  = '0;
    next_addr  = '0;
    for (int s = 0; s < SLICES; s++) begin
      best_slice = best_slice | ({3{best[s]}} & 3'(s));
      next_slice = next_slice | ({3{next_best[s]}} & 3'(s));
      best_addr  = best_addr | ({8{best[s]}} & first_free[s]);
      next_addr  = next_addr | ({8{next_best[s]}} & first_free[s]);
    end
  end

  assign admit_slice[0] = best_slice;
  assign admit_slice[1] = admit[0] ? next_slice : best_slice;
  assign admit_addr[0]  = best_addr;
  assign admit_addr[1]  = admit[0] ? next_addr : best_addr;

  // TIE POINTER
  // The pointer moves to the slice after the last one written in this cycle.
  logic [SLICES-1:0] last_choice;

  assign last_choice = two_admitted ? next_best : best;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= SLICES'(1);
    end else if (one_admitted) begin
      pointer <= {last_choice[SLICES-2:0], last_choice[SLICES-1]};
    end
  end

  // OCCUPANCY ORDER
  for (genvar i = 0; i < SLICES; i++) begin : g_order_row
    for (genvar j = 0; j < SLICES; j++) begin : g_order
      if (i < j) begin : g_pair
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            fewer[i][j] <= 1'b0;
            equal[i][j] <= 1'b1;
          end else begin
            fewer[i][j] <= occupancy[i] < occupancy[j];
            equal[i][j] <= occupancy[i] == occupancy[j];
          end
        end
      end else begin : g_none
        assign fewer[i][j] = 1'b0;
        assign equal[i][j] = 1'b0;
      end
    end
  end

  // LOWEST FREE ADDRESS
  // A tree of pairs, eight levels deep. Each level is written in place, node n from nodes 2n and 2n+1 below it.
  function automatic logic [8:0] lowest_free(input logic [SLICE_WORDS-1:0] map);
    logic [SLICE_WORDS-1:0]      valid;
    logic [SLICE_WORDS-1:0][7:0] index;
    valid = map;
    index = '0;
    for (int level = 1; level <= 8; level++) begin
      for (int n = 0; n < (SLICE_WORDS >> level); n++) begin
        index[n] = valid[2*n] ? index[2*n] : (index[2*n+1] | 8'(1 << (level - 1)));
        valid[n] = valid[2*n] | valid[2*n+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  // PER-SLICE ADDRESSES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    logic       map_any;
    logic [7:0] map_lowest;

    assign {map_any, map_lowest} = lowest_free(free_map[s]);

    // freed address goes below, between or above the held pair
    logic [7:0] freed;
    logic       below_first;
    logic       below_second;
    logic [7:0] returned;
    logic       return_valid;

    assign freed        = read_addr[s];
    assign below_first  = !first_valid[s] | (freed < first_free[s]);
    assign below_second = !second_valid[s] | (freed < second_free[s]);
    assign returned     = below_second ? second_free[s] : freed;
    assign return_valid = below_second ? second_valid[s] : 1'b1;

    // bitmap update
    // Write and read meet only the upper half of each address decode, which keeps their fan-out at 16.
    logic [15:0]            take_row;
    logic [15:0]            take_column;
    logic [15:0]            return_row;
    logic [15:0]            return_column;
    logic [SLICE_WORDS-1:0] map_next;

    for (genvar n = 0; n < 16; n++) begin : g_decode
      assign take_row[n]      = write_valid[s] & map_any & (map_lowest[7:4] == 4'(n));
      assign take_column[n]   = map_lowest[3:0] == 4'(n);
      assign return_row[n]    = read_valid[s] & return_valid & (returned[7:4] == 4'(n));
      assign return_column[n] = returned[3:0] == 4'(n);
    end

    for (genvar n = 0; n < SLICE_WORDS; n++) begin : g_map
      assign map_next[n] = (free_map[s][n] & !(take_row[n/16] & take_column[n%16])) | (return_row[n/16] & return_column[n%16]);
    end

    // occupancy update
    // The bits that a step up or down would flip come from the register, so the late enables only select.
    logic [8:0] flip_up;
    logic [8:0] flip_down;
    logic [8:0] occupancy_next;

    assign flip_up[0]   = 1'b1;
    assign flip_down[0] = 1'b1;

    for (genvar b = 1; b < 9; b++) begin : g_flip
      assign flip_up[b]   = &occupancy[s][b-1:0];
      assign flip_down[b] = ~|occupancy[s][b-1:0];
    end

    assign occupancy_next = occupancy[s] ^ ((flip_up & {9{write_valid[s]}}) | (flip_down & {9{read_valid[s]}}));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy[s]    <= '0;
        free_map[s]     <= {{254{1'b1}}, 2'b00};
        first_free[s]   <= 8'd0;
        second_free[s]  <= 8'd1;
        first_valid[s]  <= 1'b1;
        second_valid[s] <= 1'b1;
      end else begin
        occupancy[s] <= occupancy_next;
        free_map[s]  <= map_next;
        if (write_valid[s]) begin
          first_free[s]   <= second_free[s];
          second_free[s]  <= map_lowest;
          first_valid[s]  <= second_valid[s];
          second_valid[s] <= map_any;
        end else if (read_valid[s]) begin
          first_free[s]   <= below_first ? freed : first_free[s];
          second_free[s]  <= below_first ? first_free[s] : (below_second ? freed : second_free[s]);
          first_valid[s]  <= 1'b1;
          second_valid[s] <= below_first ? first_valid[s] : 1'b1;
        end
      end
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        no_write_on_read: assert (!(write_valid[s] && read_valid[s]));
        no_write_when_full: assert (!(write_valid[s] && !first_valid[s]));
        no_read_when_empty: assert (!(read_valid[s] && occupancy[s] == 9'd0));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      admit_within_places: assert (({1'b0, admit[0]} + {1'b0, admit[1]}) <= place_count);
    end
  end

  assign slice_occupancy = occupancy;

endmodule
