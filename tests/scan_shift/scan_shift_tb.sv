// Shifts random data through every scan chain of a netlist and checks each flop and scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10ns;

  logic       clk = 1'b0;
  logic       apb_pclk = 1'b0;
  logic       rst_n = 1'b1;
  logic       apb_presetn = 1'b1;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `include "scan_chains.svh"

  // CLOCKS
  // apb_pclk runs at the same period, a quarter period behind clk, since the two are unrelated
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // REFERENCE CHAINS
  // model[c][k] is the bit that entered chain c k+1 edges ago
  logic [LONGEST-1:0] model [CHAINS];
  int                 edges [CHAINS];
  int                 flop_misses [CHAINS];
  int                 out_misses [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = (chain < 7) ? clk : apb_pclk;
    logic [LONGEST-1:0] mask;
    assign mask = (LONGEST'(1) << LENGTH[chain]) - 1;

    initial begin
      model[chain] = '0;
      edges[chain] = 0;
      flop_misses[chain] = 0;
      out_misses[chain] = 0;
    end

    always @(posedge chain_clock) begin
      model[chain] <= {model[chain][LONGEST-2:0], scan_in[chain]};
      edges[chain] <= edges[chain] + 1;
    end

    always @(negedge chain_clock) begin
      scan_in[chain] <= 1'($urandom);
      if (edges[chain] >= LENGTH[chain]) begin
        check_flops(chain, mask);
        if (scan_out[chain] !== (model[chain][LENGTH[chain] - 1] ^ PARITY[chain][LENGTH[chain] - 1] ^ OUT_INVERSION[chain])) begin
          if (out_misses[chain] < 3) begin
            $display("MISS scan_out[%0d] is %b after edge %0d, expected %b", chain, scan_out[chain], edges[chain],
                     model[chain][LENGTH[chain] - 1] ^ PARITY[chain][LENGTH[chain] - 1] ^ OUT_INVERSION[chain]);
          end
          out_misses[chain]++;
        end
      end
    end
  end

  // The first differing positions are named; the count covers them all.
  task automatic check_flops(int chain, logic [LONGEST-1:0] mask);
    logic [LONGEST-1:0] difference;
    difference = (state[chain] ^ model[chain] ^ PARITY[chain]) & mask;
    if (difference !== '0) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (difference[position] !== 1'b0) begin
          if (flop_misses[chain] < 3) begin
            $display("MISS chain %0d position %0d (%s) holds %b after edge %0d, expected %b", chain, position,
                     flop_name(chain, position), state[chain][position], edges[chain],
                     model[chain][position] ^ PARITY[chain][position]);
          end
          flop_misses[chain]++;
        end
      end
    end
  endtask

  // RUN
  // Each chain is filled once and then shifted through once more, with every flop compared
  // after every edge of the second pass.
  initial begin
    int failed;
    wait (edges[0] >= 2 * LONGEST + 2 && edges[7] >= 2 * LONGEST + 2);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d edges, %0d flop misses, %0d scan_out misses", chain, LENGTH[chain],
               edges[chain], flop_misses[chain], out_misses[chain]);
      if (flop_misses[chain] != 0 || out_misses[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL in %0d chains", failed);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  initial begin
    #(PERIOD * (2 * LONGEST + 100));
    $display("SCAN SHIFT FAIL watchdog");
    $error("scan shift watchdog");
    $finish;
  end

endmodule
