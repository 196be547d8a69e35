// APB slave that passes each register access to the core clock domain by a four-phase handshake.
module pbuf_apb (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // REQUEST TO THE CORE DOMAIN
  output logic        reg_req,
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // SYNCHRONIZER
  logic ack_seen;

  // Starts at 1 so that no request is raised after an APB reset until the
  // acknowledge of a request cut short by that reset has been seen low.
  pbuf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  // TRANSFER CONTROL
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        waiting;
  logic        launch;

  // A transfer in its setup or access phase that has no answer yet. Every request runs the whole
  // handshake, also while the core is in reset, since the core's side answers it then with an error.
  assign waiting = apb_psel & ~ready_q;
  assign launch  = waiting & ~reg_req & ~ack_seen;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      reg_req <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;

      if (reg_req) begin
        if (ack_seen) begin
          reg_req <= 1'b0;
          ready_q <= 1'b1;
          error_q <= reg_error;
          rdata_q <= reg_write ? '0 : reg_rdata;
        end
      end else if (launch) begin
        reg_req <= 1'b1;
      end
    end
  end

  // REQUEST FIELDS
  // No reset here: the fields must stay steady while the core may still be
  // sampling a request that an APB reset has cut short.
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      reg_addr  <= apb_paddr;
      reg_write <= apb_pwrite;
      reg_wdata <= apb_pwdata;
    end
  end

  // OUTPUTS
  // The synchronized reset closes pready one edge before the bridge takes its reset values.
  assign apb_pready  = ready_q & apb_rst_n;
  assign apb_pslverr = error_q;
  assign apb_prdata  = rdata_q;

endmodule
