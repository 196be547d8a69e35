// Configuration and status registers of the buffer, accessed through the APB bridge.
module pbuf_regs
  import pbuf_pkg::SLICES;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    handshake_rst_n,
  input  logic                    scan_en,

  // REQUEST FROM THE APB DOMAIN
  input  logic                    reg_req,
  input  logic [11:0]             reg_addr,
  input  logic                    reg_write,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    reg_error,

  // CONFIGURATION
  output logic [1:0]              in_enable,
  output logic [1:0]              out_enable,

  // STATUS
  input  logic [1:0]              in_accept,
  input  logic [1:0]              out_deliver,
  input  logic [1:0]              ahead_read,
  input  logic [SLICES-1:0][8:0]  slice_occupancy,
  input  logic [31:0][6:0]        queue_fill
);

  localparam logic [31:0] ID_VALUE   = 32'h5042_5546;
  localparam logic [3:0]  CTRL_RESET = 4'hF;
  localparam int          COUNTERS   = 6;

  // HANDSHAKE
  // The handshake runs on through a core reset, so a request is answered exactly once. A request
  // answered while the core is in reset has no effect and ends with an error.
  logic request_seen;
  logic access;

  pbuf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  // one cycle per request, at the edge that raises reg_ack
  assign access = request_seen & ~reg_ack;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request_seen;
    end
  end

  // ADDRESS DECODE
  logic                id_select;
  logic                ctrl_select;
  logic                scratch_select;
  logic                counter_select;
  logic                slice_select;
  logic                queue_select;
  logic [2:0]          counter_index;
  logic [4:0]          queue_index;
  logic [COUNTERS-1:0] counter_hit;
  logic [SLICES-1:0]   slice_hit;
  logic                mapped;

  assign counter_index = 3'(reg_addr[5:2] - 4'd4);
  assign queue_index   = reg_addr[6:2];

  assign id_select      = reg_addr == 12'h000;
  assign ctrl_select    = reg_addr == 12'h004;
  assign scratch_select = reg_addr == 12'h008;
  assign counter_select = reg_addr[11:6] == 6'h00 && reg_addr[1:0] == 2'b00 &&
                          reg_addr[5:2] >= 4'd4 && reg_addr[5:2] <= 4'd9;
  assign slice_select   = reg_addr[11:5] == 7'h02 && reg_addr[1:0] == 2'b00 &&
                          reg_addr[4:2] < 3'(SLICES);
  assign queue_select   = reg_addr[11:7] == 5'h01 && reg_addr[1:0] == 2'b00;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_hit
    assign counter_hit[i] = counter_select && counter_index == 3'(i);
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_hit
    assign slice_hit[s] = slice_select && reg_addr[4:2] == 3'(s);
  end

  assign mapped = id_select | ctrl_select | scratch_select | counter_select | slice_select | queue_select;

  // WRITE STROBES
  logic ctrl_write;
  logic scratch_write;
  logic counter_clear;

  assign ctrl_write    = access & reg_write & ctrl_select;
  assign scratch_write = access & reg_write & scratch_select;
  assign counter_clear = access & reg_write & counter_select;

  // CONFIGURATION REGISTERS
  logic        ctrl_clk;
  logic        scratch_clk;
  logic [3:0]  ctrl;
  logic [31:0] scratch;

  pbuf_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  pbuf_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
    end else begin
      ctrl <= reg_wdata[3:0];
    end
  end

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= reg_wdata;
    end
  end

  assign in_enable  = ctrl[1:0];
  assign out_enable = ctrl[3:2];

  // EVENT COUNTERS
  // Events come from pins with large input delays, so each one is
  // registered before its counter.
  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS-1:0][31:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {ahead_read, out_deliver, in_accept};
    end
  end

  // An event in the clearing cycle counts as the first one after the clear.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (counter_clear && counter_hit[i]) begin
        count[i] <= {31'd0, event_q[i]};
      end else begin
        count[i] <= count[i] + {31'd0, event_q[i]};
      end
    end
  end

  // READ MUX
  // The selects are one-hot and the groups are joined by OR to keep the mux flat.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (id_select) begin
      read_value |= ID_VALUE;
    end
    if (ctrl_select) begin
      read_value |= {28'd0, ctrl};
    end
    if (scratch_select) begin
      read_value |= scratch;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_hit[i]) begin
        read_value |= count[i];
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (slice_hit[s]) begin
        read_value |= {23'd0, slice_occupancy[s]};
      end
    end
    if (queue_select) begin
      read_value |= {25'd0, queue_fill[queue_index]};
    end
  end

  // RESPONSE
  logic writable;

  assign writable = ctrl_select | scratch_select | counter_select;

  // No reset here: the bridge may still be sampling these when a core reset
  // begins, and they load only together with a rising reg_ack.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= rst_n ? read_value : '0;
      reg_error <= ~rst_n | (reg_write ? ~writable : ~mapped);
    end
  end

endmodule
