// Reset synchronizer: both assertion and release are taken on clock edges.
module pbuf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  // The reset pin reaches only the first flop, so the ports that the synchronized reset closes change
  // just after a clock edge, never between edges where a neighbour could see half a transfer.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    held <= meta;
  end

  // scan controls the reset directly
  assign rst_out_n = scan_mode ? rst_in_n : held;

endmodule
