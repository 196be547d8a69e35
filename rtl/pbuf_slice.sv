// Cell slice with its input register for a read or a write, and its SRAM macro.
module pbuf_slice (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic              write_lane,
  input  logic [7:0]        write_addr,
  input  logic [1:0][255:0] lane_data,
  input  logic              read_valid,
  input  logic [7:0]        read_addr,
  output logic [255:0]      read_data
);

  // INPUT REGISTER
  logic         enable_q;
  logic         write_q;
  logic [7:0]   addr_q;
  logic [255:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      addr_q   <= '0;
    end else begin
      enable_q <= write_valid | read_valid;
      write_q  <= write_valid;
      addr_q   <= write_valid ? write_addr : read_addr;
    end
  end

  // write data, loaded only for a write
  logic data_clk;

  pbuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_lane ? lane_data[1] : lane_data[0];
  end

  // MACRO
  pbuf_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (enable_q),
    .we    (write_q),
    .addr  (addr_q),
    .wdata (data_q),
    .rdata (read_data)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_access: assert (!(write_valid && read_valid));
    end
  end

endmodule
