// Applies both resets from an unknown start, then runs traffic and watches the control outputs for X.
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 0.952ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam int RESET_CYCLES = 40;            // of clk, covering four apb_pclk edges
  localparam int TRAFFIC_CYCLES = 800;
  localparam int SECOND_RESET_AT = 400;        // a core reset in the middle of the traffic
  localparam int SECOND_RESET_CYCLES = 30;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         in0_valid = 1'b0, in1_valid = 1'b0;
  wire          in0_ready, in1_ready;
  logic [255:0] in0_data = '0, in1_data = '0;
  logic [4:0]   in0_queue = '0, in1_queue = '0;
  logic         in0_eop = 1'b0, in1_eop = 1'b0;
  wire          out0_valid, out1_valid;
  logic         out0_ready = 1'b0, out1_ready = 1'b0;
  wire  [255:0] out0_data, out1_data;
  wire  [4:0]   out0_queue, out1_queue;
  wire          out0_eop, out1_eop;
  wire          apb_psel, apb_penable, apb_pwrite;
  wire  [11:0]  apb_paddr;
  wire  [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready, apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  aosta_pbuf dut (.*);

  pbuf_apb_master apb (
    .apb_pclk, .apb_presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // WATCH
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int cells_in = 0;
  int cells_out = 0;

  // The cell outputs are also counted apart while their valid is high, where they carry a cell.
  typedef enum int {IN0_READY, IN1_READY, OUT0_VALID, OUT1_VALID, OUT0_EOP, OUT1_EOP, OUT0_QUEUE, OUT1_QUEUE,
                    APB_PREADY, APB_PSLVERR, OUT0_EOP_WITH_VALID, OUT1_EOP_WITH_VALID, OUT0_QUEUE_WITH_VALID,
                    OUT1_QUEUE_WITH_VALID, OUTPUTS} output_index_t;
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];

  initial for (int index = 0; index < OUTPUTS; index++) unknown_count[index] = 0;

  task automatic watch(output_index_t index, logic [4:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
      unknown_count[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      watch(IN0_READY, 5'(in0_ready));
      watch(IN1_READY, 5'(in1_ready));
      watch(OUT0_VALID, 5'(out0_valid));
      watch(OUT1_VALID, 5'(out1_valid));
      watch(OUT0_EOP, 5'(out0_eop));
      watch(OUT1_EOP, 5'(out1_eop));
      watch(OUT0_QUEUE, out0_queue);
      watch(OUT1_QUEUE, out1_queue);
      if (out0_valid === 1'b1) begin
        watch(OUT0_EOP_WITH_VALID, 5'(out0_eop));
        watch(OUT0_QUEUE_WITH_VALID, out0_queue);
      end
      if (out1_valid === 1'b1) begin
        watch(OUT1_EOP_WITH_VALID, 5'(out1_eop));
        watch(OUT1_QUEUE_WITH_VALID, out1_queue);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_watch) begin
      apb_samples++;
      watch(APB_PREADY, 5'(apb_pready));
      watch(APB_PSLVERR, 5'(apb_pslverr));
    end
  end

  // TRAFFIC
  // Inputs change at the falling edge. Both ingress ports offer cells to random queues most of the
  // time, and the egress ports take cells in about three cycles of four.
  bit traffic = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      if (in0_valid === 1'b0 || in0_ready === 1'b1) begin
        in0_valid <= ($urandom_range(9) < 7);
        in0_queue <= 5'($urandom);
        in0_eop   <= 1'($urandom);
        in0_data  <= {8{$urandom}};
      end
      if (in1_valid === 1'b0 || in1_ready === 1'b1) begin
        in1_valid <= ($urandom_range(9) < 7);
        in1_queue <= 5'($urandom);
        in1_eop   <= 1'($urandom);
        in1_data  <= {8{$urandom}};
      end
      out0_ready <= ($urandom_range(3) != 0);
      out1_ready <= ($urandom_range(3) != 0);
    end
  end

  always @(posedge clk) begin
    cells_in  <= cells_in + int'((in0_valid & in0_ready) === 1'b1) + int'((in1_valid & in1_ready) === 1'b1);
    cells_out <= cells_out + int'((out0_valid & out0_ready) === 1'b1) + int'((out1_valid & out1_ready) === 1'b1);
  end

  // Register accesses run throughout: identification, scratch, control and counters.
  initial begin
    wait (traffic);
    forever begin
      apb.transfer(1'b0, 12'h000, '0);
      apb.transfer(1'b1, 12'h008, $urandom);
      apb.transfer(1'b0, 12'h008, '0);
      apb.transfer(1'b1, 12'h004, 32'hF);
      apb.transfer(1'b0, 12'h010 + 12'(4 * $urandom_range(5)), '0);
      apb.transfer(1'b0, 12'h0FC + 12'h100, '0);
    end
  end

  // RUN
  initial begin
    int failed;
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    core_watch = 1'b1;
    apb_watch = 1'b1;
    traffic = 1'b1;

    repeat (SECOND_RESET_AT) @(negedge clk);
    rst_n = 1'b0;
    repeat (SECOND_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (TRAFFIC_CYCLES - SECOND_RESET_AT) @(negedge clk);

    $display("clk samples %0d, apb_pclk samples %0d, cells in %0d, cells out %0d", core_samples, apb_samples,
             cells_in, cells_out);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      automatic output_index_t name = output_index_t'(index);
      if (unknown_count[index] != 0) begin
        $display("MISS %s unknown in %0d samples, from %0t to %0t", name.name(), unknown_count[index],
                 first_unknown[index], last_unknown[index]);
        failed++;
      end
    end
    if (failed != 0 || cells_out == 0) begin
      $display("RESET X FAIL: %0d outputs unknown after reset, %0d cells out", failed, cells_out);
      $error("unknown control outputs");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (RESET_CYCLES + TRAFFIC_CYCLES + 200) + APB_PERIOD * 4);
    $display("RESET X FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
