// Read crossbar from the six slices to the two egress ports, with its capture register.
module pbuf_rdxbar
  import pbuf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // CLAIM REGISTER
  input  logic [1:0]                        claim_valid,
  input  logic [1:0][2:0]                   claim_slice,
  input  logic [1:0][3:0]                   claim_queue,
  input  logic [1:0]                        claim_eop,
  input  logic [1:0]                        claim_ahead,

  // SLICE READ DATA
  input  logic [SLICES-1:0][CELL_BITS-1:0]  slice_rdata,

  // CAPTURE REGISTER
  output logic [1:0]                        capture_valid,
  output logic [1:0][CELL_BITS-1:0]         capture_data,
  output logic [1:0][3:0]                   capture_queue,
  output logic [1:0]                        capture_eop,
  output logic [1:0]                        capture_ahead,

  // READS IN FLIGHT
  output logic [1:0][2:0]                   stage_valid,   // capture, SRAM, slice
  output logic [1:0][2:0]                   stage_ahead
);

  // METADATA PIPELINE
  // slice input register loaded, then SRAM read
  logic [1:0]              slice_valid;
  logic [1:0][SLICES-1:0]  slice_select;
  logic [1:0][3:0]         slice_queue;
  logic [1:0]              slice_eop;
  logic [1:0]              slice_ahead;
  logic [1:0]              memory_valid;
  logic [1:0][SLICES-1:0]  memory_select;
  logic [1:0][3:0]         memory_queue;
  logic [1:0]              memory_eop;
  logic [1:0]              memory_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid  <= '0;
      memory_valid <= '0;
    end else begin
      slice_valid  <= claim_valid;
      memory_valid <= slice_valid;
    end
    for (int port = 0; port < 2; port++) begin
      slice_select[port] <= SLICES'(1) << claim_slice[port];
    end
    slice_queue   <= claim_queue;
    slice_eop     <= claim_eop;
    slice_ahead   <= claim_ahead;
    memory_select <= slice_select;
    memory_queue  <= slice_queue;
    memory_eop    <= slice_eop;
    memory_ahead  <= slice_ahead;
  end

  // SLICE SELECT
  logic [1:0][CELL_BITS-1:0] selected;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      selected[port] = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected[port] |= {CELL_BITS{memory_select[port][s]}} & slice_rdata[s];
      end
    end
  end

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= memory_valid;
    end
    capture_data  <= selected;
    capture_queue <= memory_queue;
    capture_eop   <= memory_eop;
    capture_ahead <= memory_ahead;
  end

  for (genvar port = 0; port < 2; port++) begin : g_flight
    assign stage_valid[port] = {capture_valid[port], memory_valid[port], slice_valid[port]};
    assign stage_ahead[port] = {capture_valid[port] & capture_ahead[port],
                                memory_valid[port] & memory_ahead[port],
                                slice_valid[port] & slice_ahead[port]};
  end

endmodule
