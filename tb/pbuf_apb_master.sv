// APB requester for the testbench, one transfer at a time.
module pbuf_apb_master (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int TIMEOUT_CYCLES = 32;   // the longest transfer, right after an APB reset, takes eight

  // Outcome of the last transfer. wait_cycles counts access-phase edges, so 1 means it ended at once.
  logic [31:0] last_rdata;
  logic        last_error;
  int          wait_cycles;
  bit          timed_out;
  bit          aborted;
  bit          busy;

  // A test sets abort to end a transfer early, as a requester does on its own reset.
  bit          abort;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    last_rdata  = '0;
    last_error  = 1'b0;
    wait_cycles = 0;
    timed_out   = 1'b0;
    aborted     = 1'b0;
    busy        = 1'b0;
    abort       = 1'b0;
  end

  // TRANSFER
  // Inputs of the bridge change at the falling edge, because a simulator may let the bridge sample a
  // value that a task drives at the same rising edge. With immediate set, the setup phase starts at
  // once, for a caller that is already between edges.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit immediate = 0);
    busy = 1'b1;
    timed_out = 1'b0;
    aborted = 1'b0;
    wait_cycles = 0;

    // setup phase
    if (!immediate) begin
      @(negedge apb_pclk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge apb_pclk);

    // access phase
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (abort) begin
        aborted = 1'b1;
        break;
      end
      wait_cycles++;
      if (apb_pready === 1'b1) begin
        last_rdata = apb_prdata;
        last_error = apb_pslverr;
        break;
      end
      if (wait_cycles >= TIMEOUT_CYCLES) begin
        timed_out = 1'b1;
        break;
      end
    end

    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    busy = 1'b0;
  endtask

endmodule
