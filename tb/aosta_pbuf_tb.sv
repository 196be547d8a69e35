// Self-checking top-level testbench of the shared cell buffer.
module aosta_pbuf_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_SCRATCH    = 12'h008;
  localparam logic [11:0] REG_IN0_CELLS  = 12'h010;
  localparam logic [11:0] REG_IN1_CELLS  = 12'h014;
  localparam logic [11:0] REG_OUT0_CELLS = 12'h018;
  localparam logic [11:0] REG_OUT1_CELLS = 12'h01C;
  localparam logic [11:0] REG_OUT0_AHEAD = 12'h020;
  localparam logic [11:0] REG_OUT1_AHEAD = 12'h024;
  localparam logic [11:0] REG_SLICE_OCC  = 12'h040;
  localparam logic [11:0] REG_QUEUE_FILL = 12'h080;
  localparam logic [31:0] ID_VALUE       = 32'h5042_5546;
  localparam logic [31:0] CTRL_RESET     = 32'h0000_000F;

  // LIMITS
  localparam int    SLICE_CELLS      = 256;
  localparam int    BUFFER_CELLS     = 1536;
  localparam int    QUEUE_CELLS      = 64;
  localparam int    LATENCY_LIMIT    = 13;
  localparam real   THROUGHPUT_GOAL  = 99.0;
  localparam int    HELD_OUTSIDE_MAX = 24;     // cells of one port out of the slices: skid, resequencer, reads
  localparam int    RESEQ_MAX        = 6;      // top of the resequencer depth range
  localparam int    POOL_ENTRIES     = 5 + 5;  // RESEQ_DEPTH + 5 at the default depth
  localparam int    PROGRESS_CYCLES  = 10;     // longest wait of a port that holds cells, ready high
  localparam int    MAX_ERRORS       = 20;
  localparam int    ERROR_GRACE      = 200;    // cycles a failing run goes on, to show what follows
  localparam real   APB_PERIOD_NS    = 10.0;
  localparam real   APB_PHASE_NS     = 3.7;    // keeps the two clocks' edges apart at the start

  // Edges from the rise of rst_n to the sample at which in_ready is first seen high. The core leaves
  // reset at the second edge and the ready registers load at the third, so a cell can move at the fourth.
  localparam int    READY_EDGE       = 3;

  // queue choice of the generators
  localparam int PICK_ANY    = 0;
  localparam int PICK_FIXED  = 1;
  localparam int PICK_EGRESS = 2;
  localparam int PICK_STRIDE = 3;
  localparam int PICK_SET    = 4;
  localparam int PICK_HOT    = 5;   // the shorter of two hot queues kept below full, or now and then a filler

  // egress ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // RUN SETTINGS
  real     period_ns;
  string   test_name;
  int      seed;
  realtime half_period;
  realtime apb_half_period;
  realtime start_time;
  longint  cycle;
  longint  watchdog_cycles;

  // CLOCKS AND RESETS
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;

  // PORTS
  logic [1:0]   in_valid;
  logic [1:0]   in_ready;
  logic [255:0] in_data [2];
  logic [4:0]   in_queue [2];
  logic [1:0]   in_eop;

  logic [1:0]   out_valid;
  logic [1:0]   out_ready;
  logic [255:0] out_data [2];
  logic [4:0]   out_queue [2];
  logic [1:0]   out_eop;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [7:0]   scan_out;

  // DESIGN
  aosta_pbuf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .in0_valid   (in_valid[0]),
    .in0_ready   (in_ready[0]),
    .in0_data    (in_data[0]),
    .in0_queue   (in_queue[0]),
    .in0_eop     (in_eop[0]),
    .in1_valid   (in_valid[1]),
    .in1_ready   (in_ready[1]),
    .in1_data    (in_data[1]),
    .in1_queue   (in_queue[1]),
    .in1_eop     (in_eop[1]),
    .out0_valid  (out_valid[0]),
    .out0_ready  (out_ready[0]),
    .out0_data   (out_data[0]),
    .out0_queue  (out_queue[0]),
    .out0_eop    (out_eop[0]),
    .out1_valid  (out_valid[1]),
    .out1_ready  (out_ready[1]),
    .out1_data   (out_data[1]),
    .out1_queue  (out_queue[1]),
    .out1_eop    (out_eop[1]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  pbuf_ref ref_model ();

  pbuf_apb_master apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ERRORS AND VERDICT
  int     errors;
  string  first_error;
  longint first_error_cycle;
  string  trial;                    // case under way, named in every error
  bit     keep_going;               // +keep_going: run to the end and print every error

  function automatic void fail(string why);
    if (trial != "") begin
      why = {why, " [", trial, "]"};
    end
    errors++;
    if (errors == 1) begin
      first_error = why;
      first_error_cycle = cycle;
    end
    if (errors <= MAX_ERRORS || keep_going) begin
      $display("ERROR cycle %0d: %s", cycle, why);
    end
    if (errors == MAX_ERRORS && !keep_going) begin
      end_run();
    end
  endfunction

  function automatic void end_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors, test %s)", first_error, errors, test_name);
    end
    $finish;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a run repeats exactly whatever the simulator seeds.
  logic [63:0] random_state [2];

  function automatic logic [31:0] random32(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic int below(int stream, int limit);
    return int'(random32(stream) % limit);
  endfunction

  function automatic bit chance(int stream, int permille);
    return below(stream, 1000) < permille;
  endfunction

  // STIMULUS SETTINGS
  typedef struct {
    logic [4:0] queue;
    logic       eop;
  } request_t;

  bit       gen_on [2];
  int       gen_permille [2];
  int       gen_pick [2];
  int       gen_queue [2];
  int       gen_step [2];
  int       gen_set [2][$];
  int       hot_queues [2];
  int       hot_filler_permille;
  int       eop_permille;
  int       withdraw_permille;
  request_t requests [2][$];
  int       ready_mode [2];
  int       ready_permille [2];
  int       burst_high [2][2];      // shortest and longest run of ready high
  int       burst_low [2][2];
  int       burst_left [2];
  logic [31:0] next_serial;

  // OBSERVATIONS
  bit     armed;
  bit     apb_armed;
  bit     in_requested [2];
  longint in_count [2];             // mirrors of the cell counters since their last reset or clear
  longint out_count [2];
  longint accepted_total [2];
  longint delivered_total [2];
  longint last_accept_cycle [2];
  longint last_delivery_cycle [2];
  bit     window_on;
  longint window_count [2];
  bit     accept_log_on;
  longint accept_log [2];
  longint same_edge_pairs;
  bit     latency_on;
  int     latency_port;             // -1 logs both egress ports
  int     latency_log [$];
  int     latency_seq_log [$];
  bit     rank_check_on;
  bit     queue_log_on;             // serials leaving queue 5
  logic [31:0] queue_log [$];
  bit     header_watch_on;
  bit     gap_watch_on;
  int     gap_run [2];
  int     longest_gap [2];
  longint header_waits;             // cycles with both ingress ports offering and held off
  int     rank_long_queue;
  int     rank_short_queue;
  int     rank_margin;
  bit     hold_valid [2];
  logic [255:0] hold_data [2];
  logic [4:0]   hold_queue [2];
  logic         hold_eop [2];

  // CLOCKS
  task automatic start_clocks();
    clk = 1'b0;
    apb_pclk = 1'b0;
    half_period = period_ns * 1.0ns / 2.0;
    apb_half_period = APB_PERIOD_NS * 1.0ns / 2.0;

    // a coarse time precision would round the half period away
    start_time = $realtime;
    #(half_period);
    if ($realtime - start_time < 0.99 * half_period || $realtime - start_time > 1.01 * half_period
        || half_period <= 0.0) begin
      $display("BENCH FAIL clock period %0.3f ns cannot be kept at this time precision", period_ns);
      $finish;
    end
    fork
      forever begin
        #(half_period) clk = ~clk;
      end
      begin
        #(APB_PHASE_NS * 1.0ns);
        forever begin
          #(apb_half_period) apb_pclk = ~apb_pclk;
        end
      end
    join_none
  endtask

  // WATCHDOG
  // A run ends soon after its first error, and a run that takes about twice its usual length is stuck.
  always @(posedge clk) begin
    if (errors > 0 && !keep_going && cycle > first_error_cycle + ERROR_GRACE) begin
      end_run();
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      end_run();
    end
  end

  function automatic longint watchdog_for(string name);
    case (name)
      "conflicts":   return 50000;
      "full_buffer": return 30000;
      "registers":   return 30000;
      "workload":    return 12000;
      "stalls":      return 12000;
      "egress_stall": return 16000;
      "core_reset":  return 400000;
      "apb_reset":   return 6000;
      "same_queue":  return 10000;
      "hot_queue":   return 9000;
      default:       return 8000;
    endcase
  endfunction

  // CORE RESET
  // Edge S is the first one that samples rst_n low. Transfers at S and S+1 are normal, the cells taken
  // there are discarded with the rest, and the ports stay closed from S+2 until the release.
  int     reset_edges;              // consecutive clk edges that sampled rst_n low
  longint reset_start_cycle;        // edge S of the last core reset
  longint reset_edge_accepts [2];  // cells taken at edges S and S+1
  longint reset_edge_deliveries [2];
  realtime last_clk_rise;
  realtime reset_edge_time;         // edge S of the last core reset
  realtime release_edge_time;       // first edge after it that samples rst_n high

  function automatic void discard_on_reset();
    ref_model.clear();
    for (int p = 0; p < 2; p++) begin
      in_count[p] = 0;
      out_count[p] = 0;
      hold_valid[p] = 1'b0;
    end
  endfunction

  // EDGE WORK
  always @(posedge clk) begin
    cycle++;
    last_clk_rise = $realtime;
    if (rst_n === 1'b1 && reset_edges > 0) begin
      release_edge_time = $realtime;
    end
    reset_edges = rst_n === 1'b1 ? 0 : reset_edges + 1;
    if (reset_edges == 1) begin
      reset_start_cycle = cycle;
      reset_edge_time = $realtime;
    end

    // outputs known after reset
    if (armed) begin
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        fail($sformatf("unknown handshake output: in_ready %b out_valid %b", in_ready, out_valid));
      end
      for (int p = 0; p < 2; p++) begin
        if (out_valid[p] === 1'b1 && $isunknown({out_data[p], out_queue[p], out_eop[p]})) begin
          fail($sformatf("egress %0d: unknown data, queue or eop while valid", p));
        end
      end
    end

    // no port moves a cell from edge S+2 of a core reset
    if (armed && reset_edges >= 3) begin
      if (in_ready !== 2'b00) begin
        fail($sformatf("in_ready %b during core reset", in_ready));
      end
      if (out_valid !== 2'b00) begin
        fail($sformatf("out_valid %b during core reset", out_valid));
      end
    end

    // Record no handshake before the power-up reset has acted, because a random start leaves the ports
    // arbitrary until just after edge S+1. Cells taken there would be discarded by the reset anyway.
    if (armed) begin
      // ingress handshakes
      for (int p = 0; p < 2; p++) begin
        if (in_valid[p] && in_ready[p] === 1'b1) begin
          ref_model.accept(p, in_queue[p], in_data[p], in_eop[p], cycle);
          if (reset_edges == 1 || reset_edges == 2) begin
            reset_edge_accepts[reset_edges - 1]++;
          end
          in_count[p]++;
          accepted_total[p]++;
          last_accept_cycle[p] = cycle;
          if (accept_log_on) begin
            accept_log[p]++;
          end
        end
      end
      if (in_valid == 2'b11 && in_ready === 2'b11 && in_queue[0] == in_queue[1]) begin
        same_edge_pairs++;
      end
      if (header_watch_on && in_valid == 2'b11 && in_ready === 2'b00) begin
        header_waits++;
      end

      // egress handshakes and stability
      for (int p = 0; p < 2; p++) begin
        if (hold_valid[p]) begin
          if (out_valid[p] !== 1'b1) begin
            fail($sformatf("egress %0d: out_valid fell before the cell was taken (queue %0d serial %0d)", p,
                           hold_queue[p], hold_data[p][31:0]));
          end else if (out_data[p] !== hold_data[p] || out_queue[p] !== hold_queue[p] || out_eop[p] !== hold_eop[p]) begin
            fail($sformatf("egress %0d: cell changed while waiting for ready (serial %0d became %0d)", p,
                           hold_data[p][31:0], out_data[p][31:0]));
          end
        end
        hold_valid[p] = reset_edges < 2 && out_valid[p] === 1'b1 && !out_ready[p];
        hold_data[p]  = out_data[p];
        hold_queue[p] = out_queue[p];
        hold_eop[p]   = out_eop[p];

        if (out_valid[p] === 1'b1 && out_ready[p]) begin
          string why;
          int    latency;
          int    seq;
          if (rank_check_on && p == rank_long_queue / 16 && int'(out_queue[p]) == rank_short_queue
              && ref_model.held[rank_long_queue] > ref_model.held[rank_short_queue] + rank_margin) begin
            fail($sformatf("queue %0d served while queue %0d holds %0d cells against its %0d", rank_short_queue,
                           rank_long_queue, ref_model.held[rank_long_queue], ref_model.held[rank_short_queue]));
          end
          why = ref_model.deliver(p, out_queue[p], out_data[p], out_eop[p], cycle, latency, seq);
          if (why != "") begin
            fail($sformatf("egress %0d: %s", p, why));
          end
          out_count[p]++;
          delivered_total[p]++;
          if (reset_edges == 1 || reset_edges == 2) begin
            reset_edge_deliveries[reset_edges - 1]++;
          end
          last_delivery_cycle[p] = cycle;
          if (window_on) begin
            window_count[p]++;
          end
          if (queue_log_on && out_queue[p] == 5'd5) begin
            queue_log.push_back(out_data[p][31:0]);
          end
          if (latency_on && (latency_port < 0 || latency_port == p)) begin
            latency_log.push_back(latency);
            latency_seq_log.push_back(seq);
          end
        end
      end
    end

    if (reset_edges == 2) begin
      discard_on_reset();
    end

    // cycles in which a port holds cells and is ready, yet sends none
    for (int p = 0; p < 2; p++) begin
      if (gap_watch_on && out_ready[p] && !(out_valid[p] === 1'b1) && held_for(p) > 0) begin
        gap_run[p]++;
        longest_gap[p] = gap_run[p] > longest_gap[p] ? gap_run[p] : longest_gap[p];
      end else begin
        gap_run[p] = 0;
      end
    end

    // next ingress offers: a generated cell may be withdrawn before it is taken, a requested one never
    for (int p = 0; p < 2; p++) begin
      if (in_valid[p] && in_ready[p] !== 1'b1 && !in_requested[p] && chance(0, withdraw_permille)) begin
        in_valid[p] <= 1'b0;
      end else if (!in_valid[p] || in_ready[p] === 1'b1) begin
        request_t request;
        bit       offer;
        offer = 1'b0;
        in_requested[p] = 1'b0;
        if (requests[p].size() > 0) begin
          request = requests[p].pop_front();
          in_requested[p] = 1'b1;
          offer = 1'b1;
        end else if (gen_on[p] && chance(0, gen_permille[p])) begin
          int q;
          q = pick_queue(p);
          request.queue = 5'(q);
          request.eop = chance(0, eop_permille);
          offer = q >= 0;
        end
        if (offer) begin
          logic [255:0] data;
          for (int w = 1; w < 8; w++) begin
            data[32*w +: 32] = random32(0);
          end
          data[31:0] = next_serial;
          next_serial++;
          in_valid[p] <= 1'b1;
          in_data[p]  <= data;
          in_queue[p] <= request.queue;
          in_eop[p]   <= request.eop;
        end else begin
          in_valid[p] <= 1'b0;
        end
      end
    end

    // next egress ready
    for (int p = 0; p < 2; p++) begin
      case (ready_mode[p])
        READY_HIGH:   out_ready[p] <= 1'b1;
        READY_LOW:    out_ready[p] <= 1'b0;
        READY_RANDOM: out_ready[p] <= chance(0, ready_permille[p]);
        default: begin
          if (burst_left[p] <= 0) begin
            if (out_ready[p]) begin
              out_ready[p] <= 1'b0;
              burst_left[p] = burst_low[p][0] + below(0, burst_low[p][1] - burst_low[p][0] + 1) - 1;
            end else begin
              out_ready[p] <= 1'b1;
              burst_left[p] = burst_high[p][0] + below(0, burst_high[p][1] - burst_high[p][0] + 1) - 1;
            end
          end else begin
            burst_left[p]--;
          end
        end
      endcase
    end
  end

  // A negative queue offers nothing in this cycle.
  function automatic int pick_queue(int p);
    int q;
    case (gen_pick[p])
      PICK_FIXED:  q = gen_queue[p];
      PICK_EGRESS: q = gen_queue[p] * 16 + below(0, 16);
      PICK_STRIDE: begin
        q = gen_queue[p];
        gen_queue[p] = (gen_queue[p] + gen_step[p]) % 32;
      end
      PICK_SET:    q = gen_set[p][below(0, gen_set[p].size())];
      PICK_HOT: begin
        if (chance(0, hot_filler_permille)) begin
          q = gen_set[p][below(0, gen_set[p].size())];
        end else begin
          int count [2];
          for (int h = 0; h < 2; h++) begin
            count[h] = ref_model.held[hot_queues[h]] + int'(in_valid[1 - p] && in_queue[1 - p] == 5'(hot_queues[h]));
          end
          q = count[0] == count[1] ? hot_queues[below(0, 2)] : hot_queues[count[0] < count[1] ? 0 : 1];
          if (count[0] >= QUEUE_CELLS - 1 && count[1] >= QUEUE_CELLS - 1) begin
            q = -1;
          end
        end
      end
      default:     q = below(0, 32);
    endcase
    return q;
  endfunction

  // APB MONITOR
  // Edge T is the first apb_pclk edge that samples apb_presetn low. A transfer may still end at T and T+1.
  int apb_reset_edges;

  always @(posedge apb_pclk) begin
    apb_reset_edges = apb_presetn === 1'b1 ? 0 : apb_reset_edges + 1;
    if (apb_armed) begin
      if ($isunknown(apb_pready)) begin
        fail("unknown apb_pready");
      end
      if (apb_reset_edges >= 3 && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready high at edge T+%0d of an APB reset", apb_reset_edges - 1));
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_prdata, apb_pslverr})) begin
        fail("unknown apb_prdata or apb_pslverr at the end of a transfer");
      end
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
        fail($sformatf("apb_pready high outside an access phase (psel %b penable %b)", apb_psel, apb_penable));
      end
    end
  end

  // HANDSHAKE PINS BETWEEN EDGES
  // The value seen just after an edge has settled must hold in the middle of the cycle and just before the
  // next edge, also while a reset falls between edges.
  localparam real PIN_SETTLE_NS = 0.020;
  localparam real PIN_EARLY_NS  = 0.005;

  always @(posedge clk) begin
    logic [3:0] settled;
    #(PIN_SETTLE_NS * 1.0ns);
    settled = {in_ready, out_valid};
    @(negedge clk);
    if (armed && {in_ready, out_valid} !== settled) begin
      fail($sformatf("in_ready/out_valid moved from %b to %b in the middle of a clk cycle", settled,
                     {in_ready, out_valid}));
    end
    #(half_period - PIN_EARLY_NS * 1.0ns);
    if (armed && {in_ready, out_valid} !== settled) begin
      fail($sformatf("in_ready/out_valid moved from %b to %b just before a clk edge", settled, {in_ready, out_valid}));
    end
  end

  always @(posedge apb_pclk) begin
    logic settled;
    #(PIN_SETTLE_NS * 1.0ns);
    settled = apb_pready;
    @(negedge apb_pclk);
    if (apb_armed && apb_pready !== settled) begin
      fail($sformatf("apb_pready moved from %b to %b in the middle of an apb_pclk cycle", settled, apb_pready));
    end
    #(apb_half_period - PIN_EARLY_NS * 1.0ns);
    if (apb_armed && apb_pready !== settled) begin
      fail($sformatf("apb_pready moved from %b to %b just before an apb_pclk edge", settled, apb_pready));
    end
  end

  // TEST STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_pclk);
  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
    apb.transfer(write, addr, wdata);
    if (apb.timed_out) begin
      fail($sformatf("APB %s of 0x%03h never ended", write ? "write" : "read", addr));
    end
    rdata = apb.last_rdata;
    error = apb.last_error;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    logic error;
    reg_access(1'b0, addr, 32'h0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h ended with pslverr", addr));
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    reg_access(1'b1, addr, value, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%03h ended with pslverr", addr));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, value, expected));
    end
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] addr, string name);
    logic [31:0] value;
    logic        error;
    reg_access(write, addr, 32'hFFFF_FFFF, value, error);
    if (error !== 1'b1) begin
      fail($sformatf("%s of %s (0x%03h) ended without pslverr", write ? "write" : "read", name, addr));
    end
    if (!write && value !== 32'h0) begin
      fail($sformatf("read of %s (0x%03h) returned 0x%08h with pslverr, expected 0", name, addr, value));
    end
  endtask

  task automatic stop_traffic();
    gen_on[0] = 1'b0;
    gen_on[1] = 1'b0;
  endtask

  task automatic all_ready(int mode);
    ready_mode[0] = mode;
    ready_mode[1] = mode;
  endtask

  task automatic generate_on(int p, int permille, int pick, int queue);
    gen_pick[p] = pick;
    gen_queue[p] = queue;
    gen_permille[p] = permille;
    gen_on[p] = 1'b1;
  endtask

  task automatic set_bursts(int p, int high_min, int high_max, int low_min, int low_max);
    burst_high[p][0] = high_min;
    burst_high[p][1] = high_max;
    burst_low[p][0] = low_min;
    burst_low[p][1] = low_max;
    burst_left[p] = 0;
    ready_mode[p] = READY_BURSTS;
  endtask

  // Waits until every offered and accepted cell has left, with ready high on both ports.
  task automatic drain(int limit, string where);
    int waited;
    stop_traffic();
    all_ready(READY_HIGH);
    waited = 0;
    while ((ref_model.total > 0 || in_valid != 2'b00 || requests[0].size() > 0 || requests[1].size() > 0)
           && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d cells not delivered after %0d cycles%s", where, ref_model.total, limit,
                     ref_model.oldest()));
    end
    cycles(40);
  endtask

  task automatic send(int p, int queue, bit eop);
    request_t request;
    request.queue = 5'(queue);
    request.eop = eop;
    requests[p].push_back(request);
  endtask

  // Sends one cell and waits until the buffer has placed it.
  task automatic send_one(int p, int queue);
    longint earlier;
    int     waited;
    earlier = accepted_total[p];
    send(p, queue, chance(1, eop_permille));
    waited = 0;
    while (accepted_total[p] == earlier && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("ingress %0d did not take a single cell for queue %0d", p, queue));
    end
    cycles(8);
  endtask

  task automatic wait_blocked(int quiet, int limit, string where);
    int still;
    int waited;
    still = 0;
    waited = 0;
    while (still < quiet && waited < limit) begin
      cycles(1);
      waited++;
      still = (in_ready === 2'b00) ? still + 1 : 0;
    end
    if (still < quiet) begin
      fail($sformatf("%s: ingress still taking cells after %0d cycles", where, limit));
    end
  endtask

  // Reads the cell counters after traffic has stopped and compares them with the pins.
  task automatic check_counters(string where);
    logic [31:0] value;
    logic [11:0] address [4];
    longint      expected [4];
    address = '{REG_IN0_CELLS, REG_IN1_CELLS, REG_OUT0_CELLS, REG_OUT1_CELLS};
    expected = '{in_count[0], in_count[1], out_count[0], out_count[1]};
    for (int i = 0; i < 4; i++) begin
      reg_read(address[i], value);
      if (value !== 32'(expected[i])) begin
        fail($sformatf("%s: cell counter 0x%03h reads %0d, the pins saw %0d", where, address[i], value, expected[i]));
      end
    end
  endtask

  task automatic check_empty(string where);
    for (int s = 0; s < 6; s++) begin
      reg_expect(REG_SLICE_OCC + 12'(4 * s), 32'h0, $sformatf("%s: SLICE_OCC[%0d] after drain", where, s));
    end
  endtask

  task automatic check_fill_empty(string where);
    for (int q = 0; q < 32; q++) begin
      reg_expect(REG_QUEUE_FILL + 12'(4 * q), 32'h0, $sformatf("%s: QUEUE_FILL[%0d] after drain", where, q));
    end
  endtask

  task automatic clear_counters();
    reg_write(REG_IN0_CELLS, 32'h0);
    reg_write(REG_IN1_CELLS, 32'h0);
    reg_write(REG_OUT0_CELLS, 32'h0);
    reg_write(REG_OUT1_CELLS, 32'h0);
    reg_write(REG_OUT0_AHEAD, 32'h0);
    reg_write(REG_OUT1_AHEAD, 32'h0);
    in_count = '{0, 0};
    out_count = '{0, 0};
  endtask

  task automatic measure_window(int length, output longint counts [2]);
    window_count = '{0, 0};
    window_on = 1'b1;
    cycles(length);
    window_on = 1'b0;
    counts = window_count;
  endtask

  function automatic real percent(longint count, int length);
    return 100.0 * real'(count) / real'(length);
  endfunction

  // START
  // Both resets fall after time 0, so that flip-flops with an asynchronous reset see an edge even from
  // a random start. The APB side is judged only once its own clock has run in reset.
  task automatic power_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        repeat (3) @(posedge apb_pclk);
        apb_armed = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk);
    armed = 1'b1;
    #(61.3ns);
    apb_presetn = 1'b1;
    cycles(7);
    #(0.4 * half_period);
    rst_n = 1'b1;
    check_ready_edge("power-up");

    // the APB bridge sees the core leave reset through its own synchronizer
    apb_cycles(4);
  endtask

  // Samples both ingress ready pins between the edges that follow the rise of rst_n.
  task automatic check_ready_edge(string where);
    int rise [2];
    int edges;
    rise = '{-1, -1};
    edges = 0;
    while (edges < READY_EDGE + 4 && (rise[0] < 0 || rise[1] < 0)) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int p = 0; p < 2; p++) begin
        if (rise[p] < 0 && in_ready[p] === 1'b1) begin
          rise[p] = edges;
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (rise[p] != READY_EDGE) begin
        fail($sformatf("%s: in%0d_ready rose after edge %0d from the reset release, expected edge %0d", where, p,
                       rise[p], READY_EDGE));
      end
    end
  endtask

  // TESTS

  // Both ingress ports full over all 32 queues, after the buffer has filled.
  task automatic test_workload();
    longint counts [2];
    real    throughput [2];
    real    figure;
    realtime window_start;
    logic [31:0] ahead;
    int     waited;
    localparam int WINDOW = 4000;

    eop_permille = 250;
    all_ready(READY_LOW);
    generate_on(0, 1000, PICK_ANY, 0);
    generate_on(1, 1000, PICK_ANY, 0);
    waited = 0;
    while (ref_model.total < 1024 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (ref_model.total < 1024) begin
      fail($sformatf("workload: buffer holds %0d cells after %0d stalled cycles", ref_model.total, waited));
    end

    all_ready(READY_HIGH);
    cycles(100);
    window_start = $realtime;
    measure_window(WINDOW, counts);
    throughput[0] = percent(counts[0], WINDOW);
    throughput[1] = percent(counts[1], WINDOW);
    figure = throughput[0] < throughput[1] ? throughput[0] : throughput[1];
    $display("workload: egress 0 %0.2f%%, egress 1 %0.2f%% over %0d cycles from %0.1f ns, %0d cells held at the end",
             throughput[0], throughput[1], WINDOW, window_start / 1.0ns, ref_model.total);
    $display("FIGURE port_throughput_pct %0.2f", figure);
    $display("FIGURE window_start_ns %0.1f", window_start / 1.0ns);
    $display("FIGURE window_end_ns %0.1f", $realtime / 1.0ns);
    if (figure < THROUGHPUT_GOAL) begin
      fail($sformatf("workload: egress throughput %0.2f%% below %0.1f%%", figure, THROUGHPUT_GOAL));
    end

    drain(4000, "workload");
    check_counters("workload");
    for (int p = 0; p < 2; p++) begin
      reg_read(p == 0 ? REG_OUT0_AHEAD : REG_OUT1_AHEAD, ahead);
      $display("workload: egress %0d read %0d cells ahead of their head", p, ahead);
      if (ahead == 0 || longint'(ahead) > out_count[p]) begin
        fail($sformatf("workload: OUT%0d_AHEAD %0d with %0d cells delivered", p, ahead, out_count[p]));
      end
    end
    check_empty("workload");
  endtask

  // Single cells into empty queues, then short bursts into an empty queue.
  task automatic test_latency();
    int worst;
    int burst_sizes [4] = '{2, 3, 4, 8};

    eop_permille = 500;
    all_ready(READY_HIGH);
    latency_on = 1'b1;
    worst = 0;
    for (int i = 0; i < 48; i++) begin
      int q;
      q = below(1, 32);
      latency_log.delete();
      latency_seq_log.delete();
      send(i % 2, q, chance(1, 500));
      drain(100, $sformatf("latency cell %0d", i));
      if (latency_log.size() != 1) begin
        fail($sformatf("latency: cell %0d into queue %0d gave %0d deliveries", i, q, latency_log.size()));
      end else begin
        worst = latency_log[0] > worst ? latency_log[0] : worst;
        if (latency_log[0] > LATENCY_LIMIT) begin
          fail($sformatf("latency: queue %0d seq %0d took %0d cycles", q, latency_seq_log[0], latency_log[0]));
        end
      end
      cycles(below(1, 10));
    end

    // back-to-back cells: a descriptor word is read while a later lane of it is written
    for (int b = 0; b < 8; b++) begin
      int q;
      int size;
      size = burst_sizes[b % 4];
      q = below(1, 32);
      latency_log.delete();
      latency_seq_log.delete();
      for (int k = 0; k < size; k++) begin
        send(b % 2, q, k == size - 1);
      end
      drain(200, $sformatf("latency burst %0d", b));
      if (latency_log.size() != size) begin
        fail($sformatf("latency: burst of %0d into queue %0d gave %0d deliveries", size, q, latency_log.size()));
      end else begin
        worst = latency_log[0] > worst ? latency_log[0] : worst;
        foreach (latency_log[k]) begin
          if (latency_log[k] > LATENCY_LIMIT) begin
            fail($sformatf("latency: burst into queue %0d, seq %0d took %0d cycles", q, latency_seq_log[k],
                           latency_log[k]));
          end
        end
      end
      cycles(5);
    end
    latency_on = 1'b0;
    $display("FIGURE empty_queue_latency_cycles %0d", worst);

    // Lone cells for egress 0 while egress 1 serves a backlogged queue. A read lost at the joint claim delays
    // a visible cell by up to four cycles, 15 from acceptance.
    contended_latency();
    check_counters("latency");
  endtask

  task automatic contended_latency();
    int worst;
    int slowed;
    int waited;
    localparam int CONTENDED_LIMIT = 15;

    hot_queues = '{16 + 3, 16 + 12};
    gen_set[1] = '{16 + 7};
    hot_filler_permille = 100;
    generate_on(1, 1000, PICK_HOT, 0);
    cycles(150);
    latency_port = 0;
    latency_on = 1'b1;
    worst = 0;
    slowed = 0;
    for (int i = 0; i < 80; i++) begin
      latency_log.delete();
      latency_seq_log.delete();
      send(0, below(1, 16), 1'b1);
      waited = 0;
      while (latency_log.size() == 0 && waited < 60) begin
        cycles(1);
        waited++;
      end
      if (latency_log.size() != 1) begin
        fail($sformatf("latency: lone cell %0d for egress 0 gave %0d deliveries in %0d cycles", i,
                       latency_log.size(), waited));
      end else begin
        worst = latency_log[0] > worst ? latency_log[0] : worst;
        slowed += latency_log[0] > 11 ? 1 : 0;
        if (latency_log[0] > CONTENDED_LIMIT) begin
          fail($sformatf("latency: lone cell for egress 0 took %0d cycles beside a busy egress 1", latency_log[0]));
        end
      end
      cycles(below(1, 6));
    end
    latency_on = 1'b0;
    latency_port = -1;
    $display("latency: beside a busy egress 1, %0d of 80 lone cells took more than 11 cycles, the slowest %0d", slowed,
             worst);
    if (slowed == 0) begin
      fail("latency: no lone cell met a slice conflict beside a busy egress 1");
    end
    drain(500, "latency contended");
  endtask

  // One queue per port at one cell per cycle.
  task automatic test_hot_queue();
    longint counts [2];
    localparam int WINDOW = 1000;

    eop_permille = 100;
    all_ready(READY_HIGH);

    // a lone queue
    generate_on(0, 1000, PICK_FIXED, 6);
    cycles(300);
    measure_window(WINDOW, counts);
    $display("hot_queue: lone queue 6 delivered %0d cells in %0d cycles", counts[0], WINDOW);
    if (counts[0] != longint'(WINDOW)) begin
      fail($sformatf("hot_queue: lone queue 6 delivered %0d cells in %0d cycles", counts[0], WINDOW));
    end
    drain(500, "hot_queue lone");

    // one queue on each port, fed across
    generate_on(0, 1000, PICK_FIXED, 16 + 9);
    generate_on(1, 1000, PICK_FIXED, 2);
    cycles(300);
    measure_window(WINDOW, counts);
    $display("hot_queue: queue 25 %0d, queue 2 %0d cells in %0d cycles", counts[1], counts[0], WINDOW);
    for (int p = 0; p < 2; p++) begin
      if (percent(counts[p], WINDOW) < THROUGHPUT_GOAL) begin
        fail($sformatf("hot_queue: egress %0d delivered %0d cells in %0d cycles", p, counts[p], WINDOW));
      end
    end
    drain(500, "hot_queue pair");
    hot_pair_random();
    check_counters("hot_queue");
    check_empty("hot_queue");
  endtask

  // One backlogged queue on each egress port, with filler cells of other queues sent at random among them,
  // so that the allocator places consecutive cells of a queue in irregular slices and the two heads meet in
  // one slice in about a sixth of the cycles. The fillers stay shorter than the hot queues and wait. The hot
  // queues are kept below 64, so that no cell waits in an ingress header.
  task automatic hot_pair_random();
    longint      counts [2];
    logic [31:0] ahead_before [2];
    logic [31:0] ahead_after [2];
    real         share [2];
    real         figure;
    int          waited;
    localparam int WINDOW = 600;

    hot_queues = '{2, 16 + 9};
    gen_set[0].delete();
    for (int q = 0; q < 32; q++) begin
      if (q != hot_queues[0] && q != hot_queues[1]) begin
        gen_set[0].push_back(q);
      end
    end
    gen_set[1] = gen_set[0];
    reg_read(REG_OUT0_AHEAD, ahead_before[0]);
    reg_read(REG_OUT1_AHEAD, ahead_before[1]);

    // fill both queues with the egress ports disabled
    reg_write(REG_CTRL, CTRL_RESET & ~32'hC);
    hot_filler_permille = 150;
    generate_on(0, 1000, PICK_HOT, 0);
    generate_on(1, 1000, PICK_HOT, 0);
    waited = 0;
    while ((ref_model.held[hot_queues[0]] < QUEUE_CELLS - 1 || ref_model.held[hot_queues[1]] < QUEUE_CELLS - 1)
           && waited < 1000) begin
      cycles(1);
      waited++;
    end

    // release and keep both queues topped up, with fewer fillers
    hot_filler_permille = 40;
    reg_write(REG_CTRL, CTRL_RESET);
    cycles(40);
    measure_window(WINDOW, counts);
    stop_traffic();
    reg_read(REG_OUT0_AHEAD, ahead_after[0]);
    reg_read(REG_OUT1_AHEAD, ahead_after[1]);
    for (int p = 0; p < 2; p++) begin
      share[p] = percent(counts[p], WINDOW);
    end
    figure = share[0] < share[1] ? share[0] : share[1];
    $display("hot_queue: random pair, queue %0d %0.2f%%, queue %0d %0.2f%% over %0d cycles, %0d and %0d cells read ahead",
             hot_queues[0], share[0], hot_queues[1], share[1], WINDOW, ahead_after[0] - ahead_before[0],
             ahead_after[1] - ahead_before[1]);
    $display("FIGURE hot_pair_random_pct %0.2f", figure);
    if (figure < THROUGHPUT_GOAL) begin
      fail($sformatf("hot_queue: random pair delivered %0.2f%% on the lower port, below %0.1f%%", figure,
                     THROUGHPUT_GOAL));
    end

    // Reads ahead happen only when the two heads share a slice, so they show that the cells were spread.
    for (int p = 0; p < 2; p++) begin
      if (ahead_after[p] - ahead_before[p] < 10) begin
        fail($sformatf("hot_queue: random pair, egress %0d read only %0d cells ahead, the heads seldom met", p,
                       ahead_after[p] - ahead_before[p]));
      end
    end
    drain(1500, "hot_queue random pair");
  endtask

  // SLICE STEERING
  // With both egress ports stalled and their skids full, no read happens, so a single cell goes to the
  // least-occupied slice, and among equals to the first one after the slice chosen last. The bench follows
  // the slice counts and that choice to place chosen cells, and confirms them over APB.
  int occupancy [6];
  int last_slice;                   // -1 until a placement shows where the tie order stands
  int filler_count [32];
  int filler_next;
  int skid_cells [2];
  int skid_queue [2];
  int steered_queue [$];            // target queues, which the fillers avoid
  longint ahead_seen [2];           // OUT*_AHEAD at the end of the last case
  int conflict_cases;

  task automatic read_occupancy();
    logic [31:0] value;
    for (int s = 0; s < 6; s++) begin
      reg_read(REG_SLICE_OCC + 12'(4 * s), value);
      occupancy[s] = int'(value);
    end
  endtask

  function automatic int least_occupancy();
    int least;
    least = occupancy[0];
    for (int s = 1; s < 6; s++) begin
      least = occupancy[s] < least ? occupancy[s] : least;
    end
    return least;
  endfunction

  // Slice that the next single cell goes to, or -1 while the tie order is unknown.
  function automatic int next_slice();
    int least;
    if (last_slice < 0) begin
      return -1;
    end
    least = least_occupancy();
    for (int k = 1; k <= 6; k++) begin
      if (occupancy[(last_slice + k) % 6] == least) begin
        return (last_slice + k) % 6;
      end
    end
    return -1;
  endfunction

  // Sends one cell and follows it into its slice. Without a known tie order, the least-occupied slices are
  // read until one of them has grown.
  task automatic place_cell(int p, int queue, string where, output int slice);
    logic [31:0] value;
    int          least;
    slice = next_slice();
    send_one(p, queue);
    if (slice >= 0) begin
      occupancy[slice]++;
      last_slice = slice;
      return;
    end
    least = least_occupancy();
    for (int s = 0; s < 6 && slice < 0; s++) begin
      if (occupancy[s] == least) begin
        reg_read(REG_SLICE_OCC + 12'(4 * s), value);
        if (int'(value) == least + 1) begin
          slice = s;
        end else if (int'(value) != least) begin
          fail($sformatf("%s: SLICE_OCC[%0d] moved from %0d to %0d on a single cell", where, s, least, value));
        end
      end
    end
    if (slice < 0) begin
      int earlier [6];
      earlier = occupancy;
      read_occupancy();
      fail($sformatf("%s: a single cell went to a slice that was not least occupied (%p became %p)", where,
                     earlier, occupancy));
      for (int s = 0; s < 6; s++) begin
        slice = occupancy[s] != earlier[s] ? s : slice;
      end
      occupancy = earlier;
    end
    if (slice >= 0) begin
      occupancy[slice]++;
    end
    last_slice = slice;
  endtask

  // Confirms the slice counts that the bench expects.
  task automatic check_occupancy(string where);
    int expected [6];
    expected = occupancy;
    read_occupancy();
    if (occupancy != expected) begin
      fail($sformatf("%s: slices hold %p, expected %p", where, occupancy, expected));
    end
  endtask

  function automatic bit is_steered(int q);
    foreach (steered_queue[i]) begin
      if (steered_queue[i] == q) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic send_filler(string where);
    int q;
    int slice;
    do begin
      q = filler_next;
      filler_next = (filler_next + 1) % 32;
    end while (q == skid_queue[0] || q == skid_queue[1] || is_steered(q));
    filler_count[q]++;
    place_cell(q / 16, q, where, slice);
  endtask

  // Places a cell in the target slice, or away from it, sending fillers until the tie order allows it.
  // A target of -1 takes the slice that the cell goes to.
  task automatic place(int p, int queue, bit in_target, inout int target, input string where);
    int slice;
    int tries;
    tries = 0;
    forever begin
      int choice;
      choice = next_slice();
      if (in_target && (target < 0 || choice == target)) begin
        break;
      end
      if (!in_target && choice >= 0 && choice != target) begin
        break;
      end
      tries++;
      if (tries > 12) begin
        fail($sformatf("%s: could not steer a cell of queue %0d %s slice %0d (%p)", where, queue,
                       in_target ? "into" : "away from", target, occupancy));
        break;
      end
      send_filler(where);
    end
    place_cell(p, queue, where, slice);
    if (in_target && target < 0) begin
      target = slice;
    end
    if (in_target && slice != target) begin
      fail($sformatf("%s: cell of queue %0d went to slice %0d, not to the target %0d", where, queue, slice, target));
    end
    if (!in_target && slice == target) begin
      fail($sformatf("%s: cell of queue %0d went to the target slice %0d", where, queue, slice));
    end
  endtask

  // Cells that a stalled egress port takes out of the slices into its output register, skid and resequencer.
  task automatic measure_skids(string where);
    for (int p = 0; p < 2; p++) begin
      all_ready(READY_LOW);
      for (int k = 0; k < 24; k++) begin
        send(p, p * 16 + 15, 1'b0);
      end
      cycles(80);
      read_occupancy();
      skid_cells[p] = 24 - (occupancy[0] + occupancy[1] + occupancy[2] + occupancy[3] + occupancy[4] + occupancy[5]);
      $display("%s: a stalled egress %0d takes %0d cells out of the slices", where, p, skid_cells[p]);
      // A stalled port may take its pool of RESEQ_DEPTH + 5 entries plus the output register and no more.
      if (skid_cells[p] < 1 || skid_cells[p] > POOL_ENTRIES + 1) begin
        fail($sformatf("%s: stalled egress %0d took %0d of 24 cells out of the slices", where, p, skid_cells[p]));
        skid_cells[p] = 1;
      end
      drain(500, $sformatf("%s calibration", where));
    end
  endtask

  // Fills each stalled port's skid with cells of one queue, so that later cells stay in the slices.
  task automatic fill_skids();
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < skid_cells[p]; k++) begin
        send(p, skid_queue[p], 1'b0);
      end
      cycles(skid_cells[p] + 40);
    end
    occupancy = '{default: 0};
    last_slice = -1;
  endtask

  // Cells a0 and a1 of queue qa on egress 0 and b0 and b1 of queue qb on egress 1, placed in or away from
  // one slice. Both ports then start on the same edge, and both heads meet in that slice.
  task automatic conflict_case(string name, int qa, int qb, bit a_in_target [2], bit b_in_target [2], int order [4],
                               int expected_ahead [2]);
    int          target;
    int          longest;
    logic [31:0] ahead [2];
    int          count_a;
    int          count_b;
    string       where;

    where = $sformatf("conflicts %s, queues %0d and %0d", name, qa, qb);
    steered_queue = '{qa, qb};
    skid_queue = '{(qa + 8) % 16, 16 + (qb + 8) % 16};
    all_ready(READY_LOW);
    fill_skids();
    filler_count = '{default: 0};
    target = -1;

    // order lists the cells a0, a1, b0, b1 as 0..3
    for (int i = 0; i < 4; i++) begin
      int which;
      which = order[i];
      if (which < 2) begin
        place(0, qa, a_in_target[which], target, where);
      end else begin
        place(1, qb, b_in_target[which - 2], target, where);
      end
    end

    // both target queues must outrank every filler queue
    longest = 0;
    foreach (filler_count[q]) begin
      longest = filler_count[q] > longest ? filler_count[q] : longest;
    end
    count_a = 2;
    count_b = 2;
    while (count_a <= longest) begin
      send_one(0, qa);
      count_a++;
    end
    while (count_b <= longest) begin
      send_one(1, qb);
      count_b++;
    end

    // every count in the first case, the target slice's in the others
    if (conflict_cases == 0) begin
      check_occupancy(where);
      reg_expect(REG_QUEUE_FILL + 12'(4 * qa), 32'(count_a), $sformatf("%s: QUEUE_FILL[%0d]", where, qa));
      reg_expect(REG_QUEUE_FILL + 12'(4 * qb), 32'(count_b), $sformatf("%s: QUEUE_FILL[%0d]", where, qb));
    end else if (target >= 0) begin
      reg_expect(REG_SLICE_OCC + 12'(4 * target), 32'(occupancy[target]),
                 $sformatf("%s: SLICE_OCC[%0d] of the target slice", where, target));
    end

    // both ports start picking on the same edge
    all_ready(READY_HIGH);
    drain(2000, where);
    reg_read(REG_OUT0_AHEAD, ahead[0]);
    reg_read(REG_OUT1_AHEAD, ahead[1]);
    // With two cells in each target queue and at most one in each filler queue, the only cell that can be
    // read ahead is the one placed away from the target slice, so the counts are exact.
    for (int p = 0; p < 2; p++) begin
      longint step;
      step = longint'(ahead[p]) - ahead_seen[p];
      ahead_seen[p] = longint'(ahead[p]);
      if (longest <= 1 && step != longint'(expected_ahead[p])) begin
        fail($sformatf("%s: egress %0d read %0d cells ahead of their head, expected %0d", where, p, step,
                       expected_ahead[p]));
      end
      if (longest > 1 && expected_ahead[p] > 0 && step == 0) begin
        fail($sformatf("%s: egress %0d never read the cell behind its head when only it could", where, p));
      end
    end
    conflict_cases++;
  endtask

  // Slice patterns of the egress ordering traces. Each cell goes into the target slice or away from it, in the
  // order listed, while both egress ports are stalled, and both ports start on the same edge. The traces
  // make their cells visible one or two per cycle and set port 1's claims cycle by cycle. Through the pins
  // all cells are visible when the ports start and the ranking chooses the picks, so these cases repeat the
  // slice pattern and the contest and not the exact cycles. Order, loss and duplication are checked by the
  // model, and progress by the time each port takes to send its traced cells.
  typedef struct {
    int queue;
    bit in_target;
  } traced_t;

  task automatic traced_case(string name, traced_t cells [$], int ahead_min [2]);
    int          target;
    int          longest;
    int          count [32];
    logic [31:0] ahead [2];
    longint      release_cycle;
    int          waited;
    string       where;

    where = $sformatf("conflicts trace %s", name);
    steered_queue.delete();
    count = '{default: 0};
    foreach (cells[i]) begin
      if (!is_steered(cells[i].queue)) begin
        steered_queue.push_back(cells[i].queue);
      end
    end
    skid_queue = '{14, 30};
    all_ready(READY_LOW);
    fill_skids();
    filler_count = '{default: 0};
    target = -1;
    foreach (cells[i]) begin
      place(cells[i].queue / 16, cells[i].queue, cells[i].in_target, target, where);
      count[cells[i].queue]++;
    end

    // Fillers outrank nothing: each traced queue is made longer than every filler queue, with cells behind.
    longest = 0;
    foreach (filler_count[q]) begin
      longest = filler_count[q] > longest ? filler_count[q] : longest;
    end
    foreach (steered_queue[i]) begin
      while (count[steered_queue[i]] <= longest) begin
        send_one(steered_queue[i] / 16, steered_queue[i]);
        count[steered_queue[i]]++;
      end
    end

    all_ready(READY_HIGH);
    release_cycle = cycle;
    longest_gap = '{0, 0};
    gap_watch_on = 1'b1;
    waited = 0;
    while (traced_held() > 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    gap_watch_on = 1'b0;
    $display("%s: traced cells sent %0d cycles after the release, longest wait %0d and %0d cycles", where,
             cycle - release_cycle, longest_gap[0], longest_gap[1]);
    if (traced_held() > 0) begin
      fail($sformatf("%s: %0d traced cells left after %0d cycles", where, traced_held(), waited));
    end
    for (int p = 0; p < 2; p++) begin
      if (longest_gap[p] > PROGRESS_CYCLES) begin
        fail($sformatf("%s: egress %0d held cells for %0d cycles with ready high and sent none", where, p,
                       longest_gap[p]));
      end
    end
    drain(1000, where);
    reg_read(REG_OUT0_AHEAD, ahead[0]);
    reg_read(REG_OUT1_AHEAD, ahead[1]);
    for (int p = 0; p < 2; p++) begin
      longint step;
      step = longint'(ahead[p]) - ahead_seen[p];
      ahead_seen[p] = longint'(ahead[p]);
      $display("%s: egress %0d read %0d cells ahead", where, p, step);
      if (step < longint'(ahead_min[p])) begin
        fail($sformatf("%s: egress %0d read %0d cells ahead of their head, expected at least %0d", where, p, step,
                       ahead_min[p]));
      end
    end
    steered_queue.delete();
  endtask

  function automatic int traced_held();
    int total;
    total = 0;
    foreach (steered_queue[i]) begin
      total += ref_model.held[steered_queue[i]];
    end
    return total;
  endfunction

  // Queues Q and R are on egress 0, P on egress 1, and 1 places a cell in the target slice A, 0 in another.
  task automatic traced_cases();
    localparam int Q = 1;
    localparam int R = 2;
    localparam int P = 16 + 5;
    int      queues [5] = '{3, 4, 6, 7, 8};
    traced_t cells [$];

    // case 2: a read ahead, then the re-pick of the head loses again
    cells = '{'{Q, 1}, '{R, 1}, '{P, 1}, '{R, 0}, '{Q, 1}, '{P, 1}, '{R, 1}, '{P, 1}, '{P, 1}};
    traced_case("2, a second lost claim", cells, '{1, 0});

    // case 3: the pick after a read ahead is of the same queue
    cells = '{'{Q, 1}, '{P, 1}, '{Q, 0}, '{P, 1}, '{Q, 1}, '{P, 1}, '{Q, 0}, '{P, 1}};
    traced_case("3, a repeat pick after a read ahead", cells, '{1, 0});

    // case 6: a read ahead held in each of five queues, against heads of port 1 in the same slice
    cells.delete();
    foreach (queues[i]) begin
      cells.push_back('{queues[i], 1'b1});
      cells.push_back('{P, 1'b1});
      cells.push_back('{queues[i], 1'b0});
    end
    foreach (queues[i]) begin
      cells.push_back('{queues[i], 1'b1});
    end
    traced_case("6, every pool entry in use", cells, '{1, 0});

    // case 7: repeated contests on one slice, and both ports progress
    cells = '{'{Q, 1}, '{P, 1}, '{P, 0}, '{R, 1}, '{R, 1}, '{P, 1}, '{Q, 1}, '{P, 1}, '{P, 1}};
    traced_case("7, repeated contests on one slice", cells, '{0, 0});
  endtask

  // The read past a blocked head, on every queue of both egress ports.
  task automatic test_conflicts();
    eop_permille = 300;
    filler_next = 0;
    measure_skids("conflicts");
    clear_counters();
    ahead_seen = '{0, 0};
    conflict_cases = 0;

    conflict_case("all four in one slice", 2, 18, '{1, 1}, '{1, 1}, '{0, 2, 1, 3}, '{0, 0});
    for (int k = 0; k < 16; k++) begin
      conflict_case("port 1 reads ahead", (k + 5) % 16, 16 + k, '{1, 1}, '{1, 0}, '{0, 2, 3, 1}, '{0, 1});
      conflict_case("port 0 reads ahead", k, 16 + (k + 11) % 16, '{1, 0}, '{1, 1}, '{2, 0, 1, 3}, '{1, 0});
    end
    traced_cases();
    $display("conflicts: %0d cells read ahead on egress 0 and %0d on egress 1", ahead_seen[0], ahead_seen[1]);
    check_counters("conflicts");
    check_empty("conflicts");
  endtask

  // Random and long stalls of out*_ready under random traffic.
  task automatic test_stalls();
    eop_permille = 200;
    withdraw_permille = 100;
    generate_on(0, 900, PICK_ANY, 0);
    generate_on(1, 900, PICK_ANY, 0);

    ready_permille = '{500, 500};
    all_ready(READY_RANDOM);
    cycles(1200);

    set_bursts(0, 1, 3, 1, 8);
    ready_mode[1] = READY_LOW;
    cycles(300);
    ready_permille[1] = 300;
    ready_mode[1] = READY_RANDOM;
    cycles(600);

    set_bursts(0, 1, 1, 1, 1);
    set_bursts(1, 1, 1, 1, 1);
    cycles(600);

    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_HIGH;
    cycles(400);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_LOW;
    cycles(400);

    set_bursts(0, 1, 6, 1, 3);
    set_bursts(1, 5, 20, 5, 20);
    cycles(800);

    drain(4000, "stalls");
    check_counters("stalls");
    check_empty("stalls");
  endtask

  // Both egress ports stalled until the slices hold every cell they can.
  int port_cells [2];               // cells sent round each port's queues

  function automatic int held_for(int p);
    int count;
    count = 0;
    for (int q = 16 * p; q < 16 * p + 16; q++) begin
      count += ref_model.held[q];
    end
    return count;
  endfunction

  // Offers four more cells for egress port p on each ingress port of a full buffer, and expects each
  // ingress port to take three.
  task automatic check_full(int p, string where);
    longint taken [2];
    taken = accepted_total;
    for (int k = 0; k < 4; k++) begin
      send(0, 16 * p + k, 1'b0);
      send(1, 16 * p + 4 + k, 1'b0);
    end
    wait_blocked(30, 200, where);
    for (int s = 0; s < 6; s++) begin
      reg_expect(REG_SLICE_OCC + 12'(4 * s), SLICE_CELLS, $sformatf("%s: SLICE_OCC[%0d]", where, s));
    end
    for (int i = 0; i < 2; i++) begin
      if (accepted_total[i] - taken[i] != 3) begin
        fail($sformatf("%s: ingress %0d took %0d of 4 cells offered to a full buffer", where, i,
                       accepted_total[i] - taken[i]));
      end
    end
  endtask

  // Sends cells round the queues of egress port p, alternating between the ingress ports.
  task automatic send_round(int p, int count, int gap);
    for (int k = 0; k < count; k++) begin
      send(k % 2, 16 * p + port_cells[p] % 16, 1'b0);
      port_cells[p]++;
      if (gap > 0) begin
        cycles(gap);
      end
    end
  endtask

  // Delivers every cell of egress port p with the other port stalled.
  task automatic drain_port(int p, int limit, string where);
    int waited;
    stop_traffic();
    ready_mode[p] = READY_HIGH;
    ready_mode[1 - p] = READY_LOW;
    waited = 0;
    while ((held_for(p) > 0 || in_valid != 2'b00 || requests[0].size() > 0 || requests[1].size() > 0)
           && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d cells of egress %0d not delivered after %0d cycles", where, held_for(p), p, limit));
    end
    ready_mode[p] = READY_LOW;
    cycles(20);
  endtask

  // Single cells leave egress 0 of the full buffer, so that exactly one slice place opens at a time. Ingress 0
  // gets two more cells of other queues than ingress 1, so it wins the last contest before both ports reach
  // the shared queue, and the pointer then favours ingress 1 while the older shared cell is on ingress 0.
  task automatic single_places(string where);
    int     shared;
    int     checked;
    int     run;
    int     last_port;
    int     taken [2];
    longint earlier [2];
    longint sent;
    string  trace;

    // a queue of egress 1 that neither port holds or offers
    shared = -1;
    for (int q = 16; q < 32; q++) begin
      bit held;
      held = 1'b0;
      for (int p = 0; p < 2; p++) begin
        for (int k = 1; k <= 4; k++) begin
          held |= q == (gen_queue[p] + 32 * 4 - gen_step[p] * k) % 32;
        end
      end
      if (!held && shared < 0) begin
        shared = q;
      end
    end

    for (int k = 0; k < 6; k++) begin
      send(0, 2 * k, 1'b0);
    end
    for (int k = 0; k < 4; k++) begin
      send(1, 2 * k + 1, 1'b0);
    end
    for (int k = 0; k < 5; k++) begin
      send(0, shared, 1'b0);
      send(1, shared, 1'b0);
    end
    for (int k = 0; k < 3; k++) begin
      send(0, 12 + 2 * k, 1'b0);
      send(1, 9 + 2 * k, 1'b0);
    end

    // one cell out per step, and exactly one cell in while both ports still offer
    trace = "";
    checked = 0;
    run = 0;
    last_port = -1;
    while (in_valid == 2'b11 && checked < 40) begin
      earlier = accepted_total;
      sent = delivered_total[0];
      ready_mode[0] = READY_HIGH;
      cycles(1);
      ready_mode[0] = READY_LOW;
      cycles(29);
      for (int p = 0; p < 2; p++) begin
        taken[p] = int'(accepted_total[p] - earlier[p]);
      end
      trace = {trace, $sformatf(" %0d%0d", taken[0], taken[1])};
      checked++;
      if (delivered_total[0] - sent != 1) begin
        fail($sformatf("%s: egress 0 sent %0d cells for one cycle of ready", where, delivered_total[0] - sent));
      end
      if (taken[0] + taken[1] != 1) begin
        fail($sformatf("%s: %0d cells taken for one free place at step %0d (ingress 0 and 1 per step:%s)", where,
                       taken[0] + taken[1], checked, trace));
      end else begin
        run = taken[0] == 1 && last_port == 0 || taken[1] == 1 && last_port == 1 ? run + 1 : 1;
        last_port = taken[0] == 1 ? 0 : 1;
        if (run > 2) begin
          fail($sformatf("%s: ingress %0d took %0d places in a row while ingress %0d waited (per step:%s)", where,
                         last_port, run, 1 - last_port, trace));
        end
      end
    end
    $display("%s: queue %0d shared, cells taken by ingress 0 and 1 per step:%s", where, shared, trace);
    if (checked < 20) begin
      fail($sformatf("%s: only %0d steps with both ports offering", where, checked));
    end
  endtask

  task automatic test_full_buffer();
    logic [31:0] value;
    int          fill_sum;
    longint      taken;

    eop_permille = 150;
    measure_skids("full_buffer");
    port_cells = '{0, 0};

    // Single cells two cycles apart go round the six slices, so that each slice address holds the cells
    // of one egress port and the next address those of the other.
    all_ready(READY_LOW);
    skid_queue = '{15, 31};
    fill_skids();
    taken = accepted_total[0] + accepted_total[1];
    for (int address = 0; address < SLICE_CELLS; address++) begin
      send_round(address % 2, 6, 2);
    end
    cycles(20);
    if (accepted_total[0] + accepted_total[1] - taken != BUFFER_CELLS) begin
      fail($sformatf("full_buffer: took %0d of %0d cells", accepted_total[0] + accepted_total[1] - taken,
                     BUFFER_CELLS));
    end
    check_full(0, "full_buffer interleaved");
    $display("full_buffer: %0d cells held with the ingress ports stopped", ref_model.total);
    check_counters("full_buffer");

    fill_sum = 0;
    for (int q = 0; q < 32; q++) begin
      reg_read(REG_QUEUE_FILL + 12'(4 * q), value);
      fill_sum += int'(value);
      if (int'(value) > QUEUE_CELLS || int'(value) > ref_model.held[q] || int'(value) < ref_model.held[q] - HELD_OUTSIDE_MAX) begin
        fail($sformatf("full_buffer: QUEUE_FILL[%0d] reads %0d with %0d cells of the queue held", q, value,
                       ref_model.held[q]));
      end
    end
    if (fill_sum < BUFFER_CELLS || fill_sum > BUFFER_CELLS + 2 * RESEQ_MAX) begin
      fail($sformatf("full_buffer: queue fills add up to %0d with every slice full", fill_sum));
    end

    // Each port in turn frees every other address of each slice, and the places are filled again. An
    // address is free in the bitmap while its neighbour is held, so the lowest-free search must find it.
    for (int p = 0; p < 2; p++) begin
      int waited;
      drain_port(p, 3000, $sformatf("full_buffer egress %0d", p));
      taken = accepted_total[0] + accepted_total[1];
      send_round(p, BUFFER_CELLS / 2 + skid_cells[p], 0);
      waited = 0;
      while ((requests[0].size() > 0 || requests[1].size() > 0 || in_valid != 2'b00) && waited < 1000) begin
        cycles(1);
        waited++;
      end
      cycles(20);
      if (accepted_total[0] + accepted_total[1] - taken != BUFFER_CELLS / 2 + skid_cells[p]) begin
        fail($sformatf("full_buffer: took %0d cells for the %0d places that egress %0d freed and its skid",
                       accepted_total[0] + accepted_total[1] - taken, BUFFER_CELLS / 2 + skid_cells[p], p));
      end
      check_full(1 - p, $sformatf("full_buffer refilled after egress %0d", p));
    end

    // empty, then full again from both ports at once
    drain(4000, "full_buffer");
    check_empty("full_buffer drained");
    all_ready(READY_LOW);
    gen_step = '{2, 2};
    generate_on(0, 1000, PICK_STRIDE, 0);
    generate_on(1, 1000, PICK_STRIDE, 1);
    wait_blocked(60, 3000, "full_buffer");
    stop_traffic();
    for (int s = 0; s < 6; s++) begin
      reg_expect(REG_SLICE_OCC + 12'(4 * s), SLICE_CELLS, $sformatf("full_buffer filled again: SLICE_OCC[%0d]", s));
    end

    // single places between both ports
    single_places("full_buffer single places");

    // refill while one port drains
    ready_mode[0] = READY_HIGH;
    gen_step = '{1, 1};
    generate_on(0, 1000, PICK_STRIDE, 0);
    generate_on(1, 1000, PICK_STRIDE, 16);
    cycles(600);

    drain(4000, "full_buffer");
    check_counters("full_buffer");
    check_empty("full_buffer");
    check_fill_empty("full_buffer");
  endtask

  // Queue 5 held full with both ingress ports on it, then drained a few cells at a time.
  task automatic test_queue_limit();
    logic [31:0] value;
    longint      total;

    eop_permille = 100;
    ready_mode[0] = READY_LOW;
    ready_mode[1] = READY_HIGH;
    generate_on(0, 1000, PICK_FIXED, 5);
    generate_on(1, 1000, PICK_FIXED, 5);
    wait_blocked(60, 1000, "queue_limit");
    reg_expect(REG_QUEUE_FILL + 12'(4 * 5), QUEUE_CELLS, "queue_limit: QUEUE_FILL[5] with both ports blocked");
    if (ref_model.held[5] < QUEUE_CELLS || ref_model.held[5] > QUEUE_CELLS + HELD_OUTSIDE_MAX) begin
      fail($sformatf("queue_limit: queue 5 took %0d cells", ref_model.held[5]));
    end

    // leave one or two places at a time
    set_bursts(0, 1, 3, 3, 12);
    accept_log = '{0, 0};
    accept_log_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      cycles(300);
      reg_read(REG_QUEUE_FILL + 12'(4 * 5), value);
      if (int'(value) > QUEUE_CELLS || int'(value) < QUEUE_CELLS - 8) begin
        fail($sformatf("queue_limit: QUEUE_FILL[5] reads %0d while trickling", value));
      end
    end
    accept_log_on = 1'b0;
    total = accept_log[0] + accept_log[1];
    $display("queue_limit: ingress 0 placed %0d, ingress 1 placed %0d cells into the full queue", accept_log[0],
             accept_log[1]);
    if (total < 100 || accept_log[0] * 3 < total || accept_log[1] * 3 < total) begin
      fail($sformatf("queue_limit: ingress ports took %0d and %0d of the places that came free", accept_log[0],
                     accept_log[1]));
    end

    // the other egress port's queues share the ingress meanwhile
    generate_on(1, 1000, PICK_EGRESS, 1);
    cycles(300);

    drain(3000, "queue_limit");
    check_counters("queue_limit");
    check_empty("queue_limit");
  endtask

  // Egress 1 held stalled and released, then the occupancy-ranked order of each egress port.
  task automatic test_egress_stall();
    longint counts [2];
    longint dry;
    longint held_port1;
    longint held [2];
    localparam int  WINDOW = 600;
    localparam real RECOVERY_GOAL = 98.0;

    eop_permille = 200;
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_LOW;
    generate_on(0, 1000, PICK_ANY, 0);
    generate_on(1, 1000, PICK_ANY, 0);
    cycles(2000);
    dry = cycle - last_delivery_cycle[0];
    held_port1 = 0;
    for (int q = 16; q < 32; q++) begin
      held_port1 += longint'(ref_model.held[q]);
    end
    $display("egress_stall: egress 0 idle for the last %0d cycles, %0d cells held for egress 1", dry, held_port1);

    // release: new cells go to egress 0 only, so both ports have work
    generate_on(0, 1000, PICK_EGRESS, 0);
    generate_on(1, 1000, PICK_EGRESS, 0);
    ready_mode[1] = READY_HIGH;
    cycles(150);
    held = '{0, 0};
    for (int q = 0; q < 32; q++) begin
      held[q / 16] += longint'(ref_model.held[q]);
    end
    measure_window(WINDOW, counts);
    $display("egress_stall: after release egress 0 %0d, egress 1 %0d cells in %0d cycles, from %0d and %0d held",
             counts[0], counts[1], WINDOW, held[0], held[1]);
    // Recovery is judged below the throughput goal, which the workload run judges over a longer window,
    // because a 600-cycle window carries about half a percent of sampling noise.
    for (int p = 0; p < 2; p++) begin
      if (percent(counts[p], WINDOW) < RECOVERY_GOAL) begin
        fail($sformatf("egress_stall: egress %0d delivered %0d cells in %0d cycles after release", p, counts[p],
                       WINDOW));
      end
    end
    drain(3000, "egress_stall");

    pool_release();
    ranked_order(0, 7, 12, 3);
    ranked_order(1, 9, 4, 13);
    check_counters("egress_stall");
    check_empty("egress_stall");
  endtask

  // One hot queue per egress port with cells spread over the slices, so that the heads meet and cells are
  // read ahead. Each port in turn is held stalled for long and released. A stalled port takes at most its
  // output register and pool out of the slices, and once released it sends a cell at every edge while it
  // has cells. Whether a read-ahead cell sits in the pool at a given release is left to chance, and the
  // reads ahead are counted over the whole case.
  task automatic pool_release();
    logic [31:0] ahead_before [2];
    logic [31:0] ahead_after [2];
    logic [31:0] value;
    int          gaps;
    localparam int ROUNDS = 8;
    localparam int NO_GAP_CYCLES = 20;

    hot_queues = '{11, 16 + 4};
    gen_set[0].delete();
    for (int q = 0; q < 32; q++) begin
      if (q != hot_queues[0] && q != hot_queues[1]) begin
        gen_set[0].push_back(q);
      end
    end
    gen_set[1] = gen_set[0];
    hot_filler_permille = 60;
    reg_read(REG_OUT0_AHEAD, ahead_before[0]);
    reg_read(REG_OUT1_AHEAD, ahead_before[1]);

    for (int round = 0; round < ROUNDS; round++) begin
      int     p;
      int     waited;
      longint sent;
      string  where;
      p = round % 2;
      where = $sformatf("egress_stall pool round %0d, egress %0d", round, p);
      all_ready(READY_HIGH);
      generate_on(0, 1000, PICK_HOT, 0);
      generate_on(1, 1000, PICK_HOT, 0);
      cycles(60 + below(1, 40));
      ready_mode[p] = READY_LOW;

      // The first round on each port counts the cells out of the slices once the other port is empty.
      if (round < 2) begin
        int in_slices;
        stop_traffic();
        waited = 0;
        while ((held_for(1 - p) > 0 || in_valid != 2'b00) && waited < 400) begin
          cycles(1);
          waited++;
        end
        cycles(20);
        in_slices = 0;
        for (int s = 0; s < 6; s++) begin
          reg_read(REG_SLICE_OCC + 12'(4 * s), value);
          in_slices += int'(value);
        end
        $display("%s: the stalled port took %0d cells out of the slices", where, held_for(p) - in_slices);
        if (held_for(1 - p) > 0 || held_for(p) - in_slices > POOL_ENTRIES + 1 || held_for(p) - in_slices < 1) begin
          fail($sformatf("%s: stalled port took %0d cells out of the slices, with %0d cells of the other port left",
                         where, held_for(p) - in_slices, held_for(1 - p)));
        end
        generate_on(0, 1000, PICK_HOT, 0);
        generate_on(1, 1000, PICK_HOT, 0);
      end
      cycles(150 + below(1, 100));

      // release: one cell per edge from the first edge with ready high
      if (held_for(p) < NO_GAP_CYCLES + 10) begin
        fail($sformatf("%s: only %0d cells held at the release", where, held_for(p)));
      end
      ready_mode[p] = READY_HIGH;
      waited = 0;
      do begin
        cycles(1);
        waited++;
      end while (out_ready[p] !== 1'b1 && waited < 5);
      sent = delivered_total[p];
      cycles(NO_GAP_CYCLES);
      gaps = NO_GAP_CYCLES - int'(delivered_total[p] - sent);
      if (gaps != 0) begin
        fail($sformatf("%s: %0d edges without a cell in the first %0d after the release", where, gaps,
                       NO_GAP_CYCLES));
      end
    end

    drain(1500, "egress_stall pool");
    reg_read(REG_OUT0_AHEAD, ahead_after[0]);
    reg_read(REG_OUT1_AHEAD, ahead_after[1]);
    $display("egress_stall: pool rounds read %0d and %0d cells ahead", ahead_after[0] - ahead_before[0],
             ahead_after[1] - ahead_before[1]);
    for (int p = 0; p < 2; p++) begin
      if (ahead_after[p] == ahead_before[p]) begin
        fail($sformatf("egress_stall: pool rounds read no cell ahead on egress %0d", p));
      end
    end
  endtask

  // Occupancy-ranked service on one egress port: a long queue, a short one and one of two cells, with the
  // other queues of the port empty.
  task automatic ranked_order(int p, int long_queue, int short_queue, int brief_queue);
    all_ready(READY_HIGH);
    ready_mode[p] = READY_LOW;
    for (int k = 0; k < 60; k++) begin
      send(0, 16 * p + long_queue, k % 4 == 3);
    end
    send(1, 16 * p + brief_queue, 1'b0);
    send(1, 16 * p + brief_queue, 1'b1);
    cycles(100);
    for (int k = 0; k < 4; k++) begin
      send(1, 16 * p + short_queue, k == 3);
    end
    cycles(60);
    rank_long_queue = 16 * p + long_queue;
    rank_short_queue = 16 * p + short_queue;
    rank_margin = 4;
    rank_check_on = 1'b1;
    ready_mode[p] = READY_HIGH;
    drain(500, $sformatf("egress_stall ranked on egress %0d", p));
    rank_check_on = 1'b0;
  endtask

  // APB TRANSFERS ACROSS A CORE RESET
  // The core side takes each transfer at one clk edge, which the bench cannot see, so every transfer is judged
  // over the edges where that can be. The request leaves the bridge at the setup edge at the earliest and passes
  // two clk flip-flops before an edge can act on it, so the take comes more than two clk cycles after the setup
  // edge. The answer passes two apb_pclk flip-flops and then the pready register, so the take comes more than
  // three apb_pclk cycles before the edge that ends the transfer. Both bounds are taken inclusive.
  typedef struct {
    realtime     start;             // setup edge
    realtime     finish;            // edge that ended the transfer
    int          waits;             // wait states
    bit          timed_out;
    logic        error;
    logic [31:0] data;
  } apb_outcome_t;

  typedef logic [31:0] word_queue_t [$];

  localparam int WAITS_MIN      = 3;
  localparam int IDLE_WAITS_MAX = 4;         // from an idle bridge
  localparam int WAITS_MAX      = 6;         // right after the previous transfer
  localparam int STILL_IN_RESET = 1 << 30;   // release edge while rst_n is low

  // The setup phase begins at the next apb_pclk edge, or at once for a caller already between edges.
  task automatic timed_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, bit immediate,
                                output apb_outcome_t outcome);
    realtime setup;
    fork
      apb.transfer(write, addr, wdata, immediate);
      begin
        if (!immediate) begin
          @(negedge apb_pclk);
        end
        @(posedge apb_pclk);
        setup = $realtime;
      end
    join
    outcome.start = setup;
    outcome.finish = $realtime - apb_half_period;
    outcome.waits = apb.wait_cycles - 1;
    outcome.timed_out = apb.timed_out;
    outcome.error = apb.last_error;
    outcome.data = apb.last_rdata;
  endtask

  // clk edges counted from edge S of the last core reset
  function automatic int edge_from(realtime t);
    return int'($ceil((t - reset_edge_time) / (2.0 * half_period) - 0.001));
  endfunction

  function automatic int edge_until(realtime t);
    return int'($floor((t - reset_edge_time) / (2.0 * half_period) + 0.001));
  endfunction

  function automatic int first_take(apb_outcome_t outcome);
    return edge_from(outcome.start + 4.0 * half_period);
  endfunction

  function automatic int last_take(apb_outcome_t outcome);
    return edge_until(outcome.finish - 3.0 * APB_PERIOD_NS * 1.0ns);
  endfunction

  function automatic int release_edge();
    if (release_edge_time <= reset_edge_time) begin
      return STILL_IN_RESET;
    end
    return edge_until(release_edge_time);
  endfunction

  // A take at edge S+k, with R the first edge that samples rst_n high, is normal up to S+1 and an error from
  // S+2 to R. The core leaves reset at R+1, or at R+2 when rst_n rose close to an edge, so either outcome fits
  // there, and a take after R+2 is normal.
  function automatic bit outcome_fits(int k, bit error, int release_index);
    if (k <= 1) begin
      return !error;
    end
    if (k <= release_index) begin
      return error;
    end
    if (k <= release_index + 2) begin
      return 1'b1;
    end
    return !error;
  endfunction

  function automatic void add_value(ref word_queue_t values, input logic [31:0] value);
    foreach (values[i]) begin
      if (values[i] === value) begin
        return;
      end
    end
    values.push_back(value);
  endfunction

  // A read of SCRATCH taken up to S+1 finds the value from before the reset, or that of a write taken before it.
  // A read taken after the reset finds 0, or the value of a write that ended normally and was taken after the
  // core left reset. A write that ended with pslverr has no effect, and one that ended normally is judged at every
  // edge where a normal end fits, or over its whole transfer where none does.
  function automatic word_queue_t scratch_values(apb_outcome_t read, logic [31:0] previous, bit has_write,
                                                 apb_outcome_t write, logic [31:0] written);
    word_queue_t values;
    int          release_index;
    int          earliest;
    int          latest;
    bit          acted;
    bit          anywhere;
    release_index = release_edge();
    acted = has_write && !write.timed_out && write.error === 1'b0;
    earliest = first_take(write);
    latest = last_take(write);
    anywhere = 1'b0;
    if (acted) begin
      bit fits;
      fits = 1'b0;
      for (int j = earliest; j <= latest; j++) begin
        fits |= outcome_fits(j, 1'b0, release_index);
      end
      if (!fits) begin
        anywhere = 1'b1;
        earliest = edge_from(write.start);
        latest = edge_until(write.finish);
      end
    end
    for (int k = first_take(read); k <= last_take(read); k++) begin
      if (!outcome_fits(k, 1'b0, release_index)) begin
        continue;
      end
      if (!acted) begin
        add_value(values, k <= 1 ? previous : 32'h0);
        continue;
      end
      for (int j = earliest; j <= latest && j < k; j++) begin
        if (anywhere || outcome_fits(j, 1'b0, release_index)) begin
          if (k <= 1) begin
            add_value(values, written);
          end else begin
            add_value(values, j > release_index ? written : 32'h0);
          end
        end
      end
    end
    // a write that never ended may have acted or not, and has failed already
    if (has_write && write.timed_out) begin
      add_value(values, written);
    end
    return values;
  endfunction

  function automatic string edge_name(int k);
    if (k < 0) begin
      return $sformatf("S-%0d", -k);
    end
    return $sformatf("S+%0d", k);
  endfunction

  function automatic string take_range(apb_outcome_t outcome);
    string release_name;
    release_name = "no edge yet";
    if (release_edge() != STILL_IN_RESET) begin
      release_name = edge_name(release_edge());
    end
    return $sformatf("taken at an edge from %s to %s, with rst_n sampled high again at %s",
                     edge_name(first_take(outcome)), edge_name(last_take(outcome)), release_name);
  endfunction

  function automatic void judge(string what, apb_outcome_t outcome, int waits_most, word_queue_t allowed);
    bit    error_fits;
    bit    normal_fits;
    bit    found;
    int    release_index;
    string expected;
    release_index = release_edge();
    error_fits = 1'b0;
    normal_fits = 1'b0;
    for (int k = first_take(outcome); k <= last_take(outcome); k++) begin
      error_fits |= outcome_fits(k, 1'b1, release_index);
      normal_fits |= outcome_fits(k, 1'b0, release_index);
    end
    found = 1'b0;
    expected = "";
    foreach (allowed[i]) begin
      found |= outcome.data === allowed[i];
      if (i > 0) begin
        expected = {expected, " or "};
      end
      expected = {expected, $sformatf("0x%08h", allowed[i])};
    end
    if (allowed.size() == 0) begin
      expected = "no normal end";
    end

    if (outcome.timed_out) begin
      fail($sformatf("%s did not end within %0d access cycles", what, apb.TIMEOUT_CYCLES));
    end else if (outcome.waits < WAITS_MIN || outcome.waits > waits_most) begin
      fail($sformatf("%s ended after %0d wait states, expected %0d to %0d", what, outcome.waits, WAITS_MIN,
                     waits_most));
    end else if (outcome.error === 1'b1) begin
      if (outcome.data !== 32'h0) begin
        fail($sformatf("%s ended with pslverr and data 0x%08h", what, outcome.data));
      end else if (!error_fits) begin
        fail($sformatf("%s ended with pslverr, yet was %s", what, take_range(outcome)));
      end
    end else if (outcome.error !== 1'b0) begin
      fail($sformatf("%s ended with pslverr %b", what, outcome.error));
    end else if (!normal_fits) begin
      fail($sformatf("%s ended without pslverr, yet was %s", what, take_range(outcome)));
    end else if (!found) begin
      fail($sformatf("%s gave data 0x%08h, expected %s", what, outcome.data, expected));
    end
  endfunction

  // A read of SCRATCH that shows a write's value where none fits names the write that acted wrongly.
  function automatic void judge_scratch(string what, apb_outcome_t read, logic [31:0] previous, bit has_write,
                                        apb_outcome_t write, logic [31:0] written);
    word_queue_t allowed;
    bit          fits;
    allowed = scratch_values(read, previous, has_write, write, written);
    fits = 1'b0;
    foreach (allowed[i]) begin
      fits |= allowed[i] === written;
    end
    if (has_write && !write.timed_out && read.error === 1'b0 && read.data === written && !fits) begin
      if (write.error === 1'b1) begin
        fail($sformatf("%s gave 0x%08h: a write of SCRATCH that ended with pslverr kept its effect", what,
                       read.data));
      end else begin
        fail($sformatf("%s gave 0x%08h: a write of SCRATCH %s acted after the reset", what, read.data,
                       take_range(write)));
      end
    end else begin
      judge(what, read, WAITS_MAX, allowed);
    end
  endfunction

  // A short core reset falls in a chosen clk cycle of a transfer's handshake with the core, and the next two
  // transfers follow back to back.
  localparam int SWEEP_LENGTHS [5] = '{4, 5, 8, 16, 30};
  localparam int SWEEP_LAST_OFFSET = 44;

  // rst_n falls offset whole clk cycles after the next apb_pclk edge, at the given fraction of a clk cycle,
  // and stays low for length clk cycles.
  task automatic pulse_core_reset(int length, int offset, real phase, output realtime fall, output realtime rise);
    realtime period;
    realtime earliest;
    @(posedge apb_pclk);
    period = 2.0 * half_period;
    earliest = $realtime + offset * period;
    fall = last_clk_rise + ($ceil((earliest - last_clk_rise) / period - phase) + phase) * period;
    #(fall - $realtime);
    rst_n = 1'b0;
    #(length * period);
    rst_n = 1'b1;
    rise = $realtime;
  endtask

  function automatic string outcome_text(apb_outcome_t outcome, realtime fall);
    if (outcome.timed_out) begin
      return "no end";
    end
    return $sformatf("pslverr %b data 0x%08h with its access phase %0.1f to %0.1f ns from the fall", outcome.error,
                     outcome.data, (outcome.start - fall) / 1.0ns, (outcome.finish - fall) / 1.0ns);
  endfunction

  int sweep_in_flight;              // transfers still open at the fall
  int sweep_failed;                 // transfers in flight that ended in reset
  int sweep_followers_failed;       // transfers after them that ended in reset
  int sweep_kept;                   // writes in flight whose value SCRATCH held after the reset
  int sweep_failed_total;

  task automatic reset_in_transfer(bit write, int length, int offset, real phase);
    apb_outcome_t outcome [3];
    apb_outcome_t late [2];
    logic [31:0]  previous;
    logic [31:0]  written;
    realtime      fall;
    realtime      rise;
    string        kind;

    kind = "read";
    if (write) begin
      kind = "write";
    end
    trial = $sformatf("%s of SCRATCH, %0d-cycle core reset falling %0d + %0.2f clk cycles into the access phase",
                      kind, length, offset, phase);
    previous = {8'hA5, 8'(length), 8'(offset), 8'(int'(phase * 100.0))};
    written = {8'h3C, 8'(length), 8'(offset), 8'(int'(phase * 100.0))};
    reg_write(REG_SCRATCH, previous);

    // from an idle bridge
    apb_cycles(4);
    fork
      begin
        timed_transfer(write, REG_SCRATCH, written, 1'b1, outcome[0]);
        timed_transfer(1'b0, REG_ID, 32'h0, 1'b1, outcome[1]);
        timed_transfer(1'b0, REG_SCRATCH, 32'h0, 1'b1, outcome[2]);
      end
      pulse_core_reset(length, offset, phase, fall, rise);
    join

    trial = $sformatf("%s; seen: %s, then ID %s, then SCRATCH %s; rst_n low from %0.3f to %0.3f ns", trial,
                      outcome_text(outcome[0], fall), outcome_text(outcome[1], fall), outcome_text(outcome[2], fall),
                      fall / 1.0ns, rise / 1.0ns);

    if (write) begin
      judge("core_reset: write of SCRATCH in flight", outcome[0], IDLE_WAITS_MAX, '{32'h0});
    end else begin
      judge("core_reset: read of SCRATCH in flight", outcome[0], IDLE_WAITS_MAX,
            scratch_values(outcome[0], previous, 1'b0, outcome[0], 32'h0));
    end
    judge("core_reset: read of ID right after", outcome[1], WAITS_MAX, '{ID_VALUE});
    judge_scratch("core_reset: read of SCRATCH after that", outcome[2], previous, write, outcome[0], written);

    sweep_in_flight += outcome[0].finish >= fall ? 1 : 0;
    sweep_failed += !outcome[0].timed_out && outcome[0].error === 1'b1 ? 1 : 0;
    sweep_followers_failed += (outcome[1].error === 1'b1 || outcome[2].error === 1'b1) ? 1 : 0;
    sweep_kept += write && outcome[0].error === 1'b0 && outcome[2].error === 1'b0 && outcome[2].data === written
                  ? 1 : 0;

    // later transfers are normal
    while ($realtime <= rise + 4.0 * APB_PERIOD_NS * 1.0ns) begin
      @(negedge apb_pclk);
    end
    if (outcome[1].error !== 1'b0 || outcome[2].error !== 1'b0) begin
      timed_transfer(1'b0, REG_ID, 32'h0, 1'b1, late[0]);
      timed_transfer(1'b0, REG_SCRATCH, 32'h0, 1'b1, late[1]);
      judge("core_reset: later read of ID", late[0], WAITS_MAX, '{ID_VALUE});
      judge_scratch("core_reset: later read of SCRATCH", late[1], previous, write, outcome[0], written);
    end
  endtask

  // Core reset alone in mid-traffic, three times, with the APB side running. Then short core resets over
  // the whole handshake of a read and of a write, with cells moving.
  task automatic test_core_reset();
    apb_outcome_t flight;
    apb_outcome_t during;
    apb_outcome_t after_release;
    apb_outcome_t read_back;
    logic [31:0]  written;
    longint       first_accept [2];
    longint       release_cycle;
    realtime      phase;
    real          sweep_phases [4] = '{0.02, 0.3, 0.7, 0.98};

    eop_permille = 200;
    generate_on(0, 800, PICK_ANY, 0);
    generate_on(1, 800, PICK_ANY, 0);
    ready_permille = '{700, 700};
    all_ready(READY_RANDOM);
    reg_write(REG_SCRATCH, 32'h1234_5678);
    cycles(400);

    for (int round = 0; round < 3; round++) begin
      // cells offered and taken at the edge after the reset begins; egress 1 stalled in the second round,
      // so that its skid and resequencer hold cells at the reset
      gen_permille = '{1000, 1000};
      ready_mode[0] = READY_HIGH;
      ready_mode[1] = round == 1 ? READY_LOW : READY_HIGH;
      cycles(60);

      // third round: both ingress ports held off by a full queue when the reset begins
      if (round == 2) begin
        all_ready(READY_LOW);
        generate_on(0, 1000, PICK_FIXED, 7);
        generate_on(1, 1000, PICK_FIXED, 7);
        wait_blocked(20, 600, "core_reset back-pressure");
      end

      // a register read in flight when the reset begins
      fork
        timed_transfer(1'b0, REG_SCRATCH, 32'h0, 1'b0, flight);
        begin
          apb_cycles(3 + round % 2);
          @(posedge clk);
          case (round)
            0:       #(2.0 * half_period - 0.010ns);
            1:       #(0.001ns);
            default: #(0.6 * half_period);
          endcase
          rst_n = 1'b0;
        end
      join
      judge("core_reset: read of SCRATCH in flight at the reset", flight, IDLE_WAITS_MAX,
            scratch_values(flight, 32'h1234_5678, 1'b0, flight, 32'h0));

      // a register access while the core is in reset takes its usual wait states and ends with an error
      apb_cycles(4);
      timed_transfer(1'b0, REG_ID, 32'h0, 1'b1, during);
      if (during.timed_out) begin
        fail("core_reset: read during reset never ended");
      end else if (during.error !== 1'b1 || during.data !== 32'h0 || during.waits < WAITS_MIN
                   || during.waits > IDLE_WAITS_MAX) begin
        fail($sformatf("core_reset: read during reset gave pslverr %b data 0x%08h after %0d wait states, expected an error with 0 after %0d to %0d",
                       during.error, during.data, during.waits, WAITS_MIN, IDLE_WAITS_MAX));
      end
      cycles(20);
      if (round == 2) begin
        all_ready(READY_HIGH);
        generate_on(0, 1000, PICK_ANY, 0);
        generate_on(1, 1000, PICK_ANY, 0);
      end

      // release between edges, with cells offered and an APB access in the first cycle after
      @(negedge apb_pclk);
      #(0.3 * APB_PERIOD_NS * 1.0ns);

      // keep the release clear of a clk edge, where the simulator's order would decide the first edge
      phase = $realtime - $floor($realtime / (2.0 * half_period)) * 2.0 * half_period;
      if (phase < 0.1 * half_period || phase > 1.9 * half_period) begin
        #(0.5 * half_period);
      end
      rst_n = 1'b1;
      release_cycle = cycle;
      first_accept = '{-1, -1};
      written = 32'hCAFE_0000 | round;
      fork
        timed_transfer(1'b1, REG_SCRATCH, written, 1'b1, after_release);
        check_ready_edge($sformatf("core_reset round %0d", round));
        begin
          for (int waited = 0; waited < 30 && (first_accept[0] < 0 || first_accept[1] < 0); waited++) begin
            @(negedge clk);
            for (int p = 0; p < 2; p++) begin
              if (first_accept[p] < 0 && last_accept_cycle[p] > release_cycle) begin
                first_accept[p] = last_accept_cycle[p];
              end
            end
          end
        end
      join
      if (first_accept[0] < 0 || first_accept[1] < 0) begin
        fail($sformatf("core_reset: ingress took no offered cell within 30 cycles of the reset ending (%0d, %0d)",
                       first_accept[0], first_accept[1]));
      end
      for (int p = 0; p < 2; p++) begin
        if (first_accept[p] >= 0 && first_accept[p] - release_cycle != READY_EDGE + 1) begin
          fail($sformatf("core_reset: ingress %0d took its first cell at edge %0d after the reset release, expected %0d",
                         p, first_accept[p] - release_cycle, READY_EDGE + 1));
        end
      end
      judge("core_reset: write of SCRATCH in the first cycle after reset", after_release, WAITS_MAX, '{32'h0});
      timed_transfer(1'b0, REG_SCRATCH, 32'h0, 1'b0, read_back);
      judge_scratch("core_reset: SCRATCH after a write in the first cycle", read_back, 32'h1234_5678, 1'b1,
                    after_release, written);
      reg_expect(REG_CTRL, CTRL_RESET, "core_reset: CTRL after core reset");
      cycles(20);
      gen_permille = '{800, 800};
      all_ready(READY_RANDOM);
      cycles(300);
      reg_write(REG_SCRATCH, 32'h1234_5678);
    end

    // short resets falling at other points of the cycle, under traffic
    for (int round = 0; round < 6; round++) begin
      real fall_phase [6] = '{0.15, 0.5, 0.95, 1.05, 1.5, 1.85};
      cycles(40 + 13 * round);
      @(posedge clk);
      #(fall_phase[round] * half_period);
      rst_n = 1'b0;
      cycles(30);
      @(negedge apb_pclk);
      #(0.3 * APB_PERIOD_NS * 1.0ns);
      phase = $realtime - $floor($realtime / (2.0 * half_period)) * 2.0 * half_period;
      if (phase < 0.1 * half_period || phase > 1.9 * half_period) begin
        #(0.5 * half_period);
      end
      rst_n = 1'b1;
      check_ready_edge($sformatf("core_reset short round %0d", round));
    end

    // The ports close only after edge S+1, so over nine resets under traffic both edges see transfers.
    $display("core_reset: cells taken at edges S and S+1: %0d and %0d, delivered: %0d and %0d", reset_edge_accepts[0],
             reset_edge_accepts[1], reset_edge_deliveries[0], reset_edge_deliveries[1]);
    for (int k = 0; k < 2; k++) begin
      if (reset_edge_accepts[k] == 0 || reset_edge_deliveries[k] == 0) begin
        fail($sformatf("core_reset: no cell %s at edge S+%0d of any reset", reset_edge_accepts[k] == 0 ? "taken" : "delivered",
                       k));
      end
    end

    drain(3000, "core_reset");
    check_counters("core_reset");
    check_empty("core_reset");

    // RESETS DURING APB TRANSFERS
    eop_permille = 200;
    generate_on(0, 300, PICK_ANY, 0);
    generate_on(1, 300, PICK_ANY, 0);
    ready_permille = '{800, 800};
    all_ready(READY_RANDOM);
    reg_expect(REG_ID, ID_VALUE, "core_reset: ID before the resets during transfers");

    sweep_failed_total = 0;
    foreach (SWEEP_LENGTHS[l]) begin
      sweep_in_flight = 0;
      sweep_failed = 0;
      sweep_followers_failed = 0;
      sweep_kept = 0;
      for (int offset = 0; offset <= SWEEP_LAST_OFFSET; offset++) begin
        reset_in_transfer(1'b0, SWEEP_LENGTHS[l], offset, 0.5);
        reset_in_transfer(1'b1, SWEEP_LENGTHS[l], offset, 0.5);
      end

      // the fall near either clk edge and off the middle
      foreach (sweep_phases[p]) begin
        for (int offset = p; offset <= SWEEP_LAST_OFFSET; offset += 6) begin
          reset_in_transfer(offset % 2 == 1, SWEEP_LENGTHS[l], offset, sweep_phases[p]);
        end
      end
      trial = "";
      $display("core_reset: %0d-cycle resets, %0d transfers open at the fall, %0d ended in reset", SWEEP_LENGTHS[l],
               sweep_in_flight, sweep_failed);
      $display("core_reset: %0d-cycle resets, %0d cases with a later transfer ended in reset, %0d writes kept",
               SWEEP_LENGTHS[l], sweep_followers_failed, sweep_kept);
      if (sweep_in_flight == 0) begin
        fail($sformatf("core_reset: no reset of %0d clk cycles fell while a transfer was open", SWEEP_LENGTHS[l]));
      end
      sweep_failed_total += sweep_failed;
    end
    if (sweep_failed_total == 0) begin
      fail("core_reset: no transfer open at a reset's fall ended with pslverr");
    end

    reg_expect(REG_ID, ID_VALUE, "core_reset: ID at the end");
    drain(1000, "core_reset");
    check_counters("core_reset");
    check_empty("core_reset");
  endtask

  // APB reset alone while cells keep moving; the reset begins near the end of a transfer.
  task automatic test_apb_reset();
    int     usual;
    int     abandoned;
    longint delivered_before;

    eop_permille = 200;
    generate_on(0, 800, PICK_ANY, 0);
    generate_on(1, 800, PICK_ANY, 0);
    ready_permille = '{900, 900};
    all_ready(READY_RANDOM);
    reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(REG_ID, ID_VALUE, "apb_reset: ID");
    usual = apb.wait_cycles;
    $display("apb_reset: a read takes %0d access cycles", usual);

    abandoned = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      int  edges;
      int  offset [6] = '{-1, 0, 0, 1, -2, -3};
      real fall_ns [6] = '{4.0, 4.0, 9.99, 0.001, 4.0, 9.99};
      @(negedge apb_pclk);
      fork
        apb.transfer(1'b0, REG_SCRATCH, 32'h0, 1'b1);
      join_none

      // the setup edge, then one edge for each access cycle: pready is due at edge usual + 1
      edges = usual + offset[attempt];
      repeat (edges) @(posedge apb_pclk);
      #(fall_ns[attempt] * 1.0ns);
      apb_presetn = 1'b0;
      delivered_before = delivered_total[0] + delivered_total[1];

      // edges T and T+1 may still end the transfer, normally; the requester gives up after them
      repeat (2) @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb.abort = 1'b1;
      wait (apb.busy == 1'b0);
      if (!apb.aborted && (apb.timed_out || apb.last_error !== 1'b0 || apb.last_rdata !== 32'hA5A5_5A5A)) begin
        fail($sformatf("apb_reset: read of SCRATCH ending as the APB reset began gave pslverr %b data 0x%08h",
                       apb.last_error, apb.last_rdata));
      end
      if (apb.aborted) begin
        abandoned++;
        $display("apb_reset: attempt %0d, the read in flight was abandoned", attempt);
      end else begin
        $display("apb_reset: attempt %0d, the read in flight ended normally", attempt);
      end
      apb_cycles(5);
      if (delivered_total[0] + delivered_total[1] == delivered_before) begin
        fail("apb_reset: no cell left the buffer during the APB reset");
      end

      // release between edges and access in the first cycle after
      #(0.3 * APB_PERIOD_NS * 1.0ns);
      apb_presetn = 1'b1;
      apb.abort = 1'b0;
      apb.transfer(1'b0, REG_SCRATCH, 32'h0, 1'b1);
      if (apb.timed_out || apb.last_error !== 1'b0 || apb.last_rdata !== 32'hA5A5_5A5A) begin
        fail($sformatf("apb_reset: read of SCRATCH in the first cycle after APB reset gave pslverr %b data 0x%08h%s",
                       apb.last_error, apb.last_rdata, apb.timed_out ? ", timed out" : ""));
      end
      cycles(50 + 37 * attempt);
    end

    // A fall three edges before pready is due abandons the read, and a fall in its last cycle does not.
    if (abandoned == 0 || abandoned == 6) begin
      fail($sformatf("apb_reset: %0d of 6 reads in flight at the reset were abandoned", abandoned));
    end
    reg_expect(REG_CTRL, CTRL_RESET, "apb_reset: CTRL after APB reset");
    drain(3000, "apb_reset");
    check_counters("apb_reset");
    check_empty("apb_reset");
  endtask

  // Every register: reset values, access types, errors, counters and port enables.
  task automatic test_registers();
    logic [11:0] unmapped [20] = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h058, 12'h05C, 12'h07C,
                                   12'h100, 12'h104, 12'h200, 12'h400, 12'h800, 12'hFFC,
                                   12'h001, 12'h006, 12'h00B, 12'h012, 12'h043, 12'h082};
    logic [11:0] counters [6] = '{REG_IN0_CELLS, REG_IN1_CELLS, REG_OUT0_CELLS, REG_OUT1_CELLS, REG_OUT0_AHEAD,
                                  REG_OUT1_AHEAD};
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001,
                                  32'h0123_4567};
    logic [31:0] values [6];
    logic [31:0] value;
    longint      accepted;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH");
    foreach (counters[i]) begin
      reg_expect(counters[i], 32'h0, $sformatf("counter 0x%03h at reset", counters[i]));
    end
    check_empty("registers reset");
    check_fill_empty("registers reset");

    // unmapped and read-only
    foreach (unmapped[i]) begin
      reg_expect_error(1'b0, unmapped[i], "unmapped offset");
      reg_expect_error(1'b1, unmapped[i], "unmapped offset");
    end
    reg_expect_error(1'b1, REG_ID, "ID");
    reg_expect_error(1'b1, REG_SLICE_OCC, "SLICE_OCC[0]");
    reg_expect_error(1'b1, REG_SLICE_OCC + 12'h014, "SLICE_OCC[5]");
    reg_expect_error(1'b1, REG_QUEUE_FILL, "QUEUE_FILL[0]");
    reg_expect_error(1'b1, REG_QUEUE_FILL + 12'h044, "QUEUE_FILL[17]");
    reg_expect_error(1'b1, REG_QUEUE_FILL + 12'h07C, "QUEUE_FILL[31]");
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after writes elsewhere");
    check_empty("registers after read-only writes");
    reg_expect(REG_QUEUE_FILL + 12'h044, 32'h0, "QUEUE_FILL[17] after a write");

    // read-write
    foreach (patterns[i]) begin
      reg_write(REG_SCRATCH, patterns[i]);
      reg_expect(REG_SCRATCH, patterns[i], "SCRATCH");
    end
    reg_write(REG_CTRL, 32'hFFFF_FFF0);
    reg_expect(REG_CTRL, 32'h0, "CTRL with its enables cleared");
    reg_write(REG_CTRL, 32'hFFFF_FFF5);
    reg_expect(REG_CTRL, 32'h5, "CTRL");
    reg_write(REG_CTRL, 32'h0000_000A);
    reg_expect(REG_CTRL, 32'hA, "CTRL");
    reg_write(REG_CTRL, CTRL_RESET);
    reg_expect(REG_SCRATCH, 32'h0123_4567, "SCRATCH after CTRL writes");

    // counters against the pins, then clear one at a time
    eop_permille = 200;
    all_ready(READY_HIGH);
    generate_on(0, 700, PICK_ANY, 0);
    generate_on(1, 700, PICK_ANY, 0);
    cycles(600);
    drain(1000, "registers counters");
    check_counters("registers");
    foreach (counters[i]) begin
      reg_read(counters[i], values[i]);
    end
    if (longint'(values[4]) > out_count[0] || longint'(values[5]) > out_count[1]) begin
      fail($sformatf("OUT_AHEAD counters %0d and %0d exceed the cells delivered", values[4], values[5]));
    end
    foreach (counters[i]) begin
      reg_write(counters[i], 32'hFFFF_FFFF - i);
      values[i] = 32'h0;
      foreach (counters[j]) begin
        reg_expect(counters[j], values[j], $sformatf("counter 0x%03h after a write to 0x%03h", counters[j],
                                                     counters[i]));
      end
    end
    in_count = '{0, 0};
    out_count = '{0, 0};

    // port enables, one at a time under traffic
    generate_on(0, 1000, PICK_ANY, 0);
    generate_on(1, 1000, PICK_ANY, 0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      longint taken [2];
      longint sent [2];
      reg_write(REG_CTRL, CTRL_RESET & ~(32'h1 << bit_index));
      cycles(4);
      taken = accepted_total;
      sent = delivered_total;
      cycles(300);
      if (bit_index < 2) begin
        if (accepted_total[bit_index] != taken[bit_index]) begin
          fail($sformatf("CTRL bit %0d clear: ingress %0d took %0d cells", bit_index, bit_index,
                         accepted_total[bit_index] - taken[bit_index]));
        end
        if (accepted_total[1 - bit_index] == taken[1 - bit_index]) begin
          fail($sformatf("CTRL bit %0d clear: ingress %0d stopped too", bit_index, 1 - bit_index));
        end
      end else begin
        if (delivered_total[bit_index - 2] != sent[bit_index - 2]) begin
          fail($sformatf("CTRL bit %0d clear: egress %0d delivered %0d cells", bit_index, bit_index - 2,
                         delivered_total[bit_index - 2] - sent[bit_index - 2]));
        end
      end
      reg_write(REG_CTRL, CTRL_RESET);
      taken = accepted_total;
      sent = delivered_total;
      cycles(200);
      if (bit_index < 2 && accepted_total[bit_index] == taken[bit_index]) begin
        fail($sformatf("CTRL bit %0d set again: ingress %0d takes no cell", bit_index, bit_index));
      end
      if (bit_index >= 2 && delivered_total[bit_index - 2] == sent[bit_index - 2]) begin
        fail($sformatf("CTRL bit %0d set again: egress %0d delivers no cell", bit_index, bit_index - 2));
      end
    end
    drain(3000, "registers enables");
    check_counters("registers after enables");
    check_empty("registers");
    check_fill_empty("registers");
  endtask

  // Cell A of queue 5 waits on ingress 0 behind cell X of the full queue 3, and cell B of queue 5 is taken on
  // ingress 1 one edge after A, or at the same edge. A was taken first, so it must leave first.
  task automatic held_behind_full_queue(int b_delay);
    longint      taken;
    longint      a_cycle;
    longint      b_cycle;
    logic [31:0] a_serial;
    logic [31:0] b_serial;
    int          waited;
    string       where;

    where = $sformatf("same_queue behind a full queue, B at A's edge + %0d", b_delay);
    all_ready(READY_HIGH);
    reg_write(REG_CTRL, CTRL_RESET & ~32'h4);
    taken = accepted_total[1];
    for (int k = 0; k < QUEUE_CELLS; k++) begin
      send(1, 3, k % 8 == 7);
    end
    waited = 0;
    while (accepted_total[1] - taken < QUEUE_CELLS && waited < 300) begin
      cycles(1);
      waited++;
    end
    cycles(10);
    reg_expect(REG_QUEUE_FILL + 12'(4 * 3), QUEUE_CELLS, $sformatf("%s: QUEUE_FILL[3]", where));

    // X waits in the header register of ingress 0
    send_one(0, 3);

    // A, and B on the other port
    send(0, 5, 1'b1);
    if (b_delay == 0) begin
      send(1, 5, 1'b0);
    end else begin
      waited = 0;
      do begin
        cycles(1);
        waited++;
      end while (!(in_valid[0] && in_queue[0] == 5'd5 && in_ready[0] === 1'b1) && waited < 50);
      send(1, 5, 1'b0);
    end
    waited = 0;
    while ((requests[0].size() > 0 || requests[1].size() > 0 || in_valid != 2'b00) && waited < 50) begin
      cycles(1);
      waited++;
    end
    a_cycle = ref_model.pending[5][0].size() > 0 ? ref_model.pending[5][0][0].cycle : -1;
    b_cycle = ref_model.pending[5][1].size() > 0 ? ref_model.pending[5][1][0].cycle : -1;
    a_serial = ref_model.pending[5][0].size() > 0 ? ref_model.pending[5][0][0].data[31:0] : '1;
    b_serial = ref_model.pending[5][1].size() > 0 ? ref_model.pending[5][1][0].data[31:0] : '1;
    if (a_cycle < 0 || b_cycle - a_cycle != longint'(b_delay)) begin
      fail($sformatf("%s: A taken at edge %0d and B at edge %0d", where, a_cycle, b_cycle));
    end

    // ingress 0 stays blocked while queue 3 is full, then egress 0 frees it
    cycles(30);
    if (ref_model.held[5] != 2) begin
      fail($sformatf("%s: queue 5 holds %0d cells before the release", where, ref_model.held[5]));
    end
    queue_log_on = 1'b1;
    queue_log.delete();
    reg_write(REG_CTRL, CTRL_RESET);
    drain(1000, where);
    queue_log_on = 1'b0;
    if (queue_log.size() != 2 || queue_log[0] !== a_serial || queue_log[1] !== b_serial) begin
      fail($sformatf("%s: queue 5 sent %0d cells, serial %0d first, expected A (serial %0d) then B (serial %0d)", where,
                     queue_log.size(), queue_log.size() > 0 ? queue_log[0] : '1, a_serial, b_serial));
    end
  endtask

  // Both ingress ports on one queue in one cycle, then on a few shared queues under back-pressure.
  task automatic test_same_queue();
    eop_permille = 250;
    all_ready(READY_HIGH);
    same_edge_pairs = 0;

    held_behind_full_queue(1);
    held_behind_full_queue(0);

    for (int burst = 0; burst < 24; burst++) begin
      int q;
      q = below(1, 32);
      generate_on(0, 1000, PICK_FIXED, q);
      generate_on(1, 1000, PICK_FIXED, q);
      cycles(8 + below(1, 12));
      stop_traffic();
      cycles(30);
    end

    gen_set[0] = '{3, 19, 28};
    gen_set[1] = '{3, 19, 28};
    generate_on(0, 450, PICK_SET, 0);
    generate_on(1, 450, PICK_SET, 0);
    cycles(1000);

    // Long egress stalls fill the shared queues, so cells of one queue wait in the header registers of
    // both ingress ports.
    gen_set[0] = '{3, 5, 19, 28};
    gen_set[1] = '{3, 5, 19, 28};
    generate_on(0, 900, PICK_SET, 0);
    generate_on(1, 900, PICK_SET, 0);
    set_bursts(0, 20, 80, 60, 200);
    set_bursts(1, 20, 80, 60, 200);
    header_waits = 0;
    header_watch_on = 1'b1;
    cycles(1500);
    header_watch_on = 1'b0;
    drain(1500, "same_queue");

    $display("same_queue: %0d edges took one cell for the same queue on both ingress ports", same_edge_pairs);
    $display("same_queue: %0d cycles with both ingress ports held off under back-pressure", header_waits);
    if (same_edge_pairs < 100) begin
      fail($sformatf("same_queue: only %0d edges with both ports on one queue", same_edge_pairs));
    end
    if (header_waits < 50) begin
      fail($sformatf("same_queue: only %0d cycles with both ingress ports held off", header_waits));
    end
    check_counters("same_queue");
    check_empty("same_queue");
  endtask

  // MAIN
  initial begin
    cycle = 0;
    errors = 0;
    first_error = "";
    first_error_cycle = 0;
    trial = "";
    armed = 1'b0;
    apb_armed = 1'b0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    in_valid = 2'b00;
    in_eop = 2'b00;
    out_ready = 2'b00;
    for (int p = 0; p < 2; p++) begin
      in_data[p] = '0;
      in_queue[p] = '0;
      gen_on[p] = 1'b0;
      gen_permille[p] = 0;
      gen_pick[p] = PICK_ANY;
      gen_queue[p] = 0;
      gen_step[p] = 1;
      gen_set[p].delete();
      requests[p].delete();
      ready_mode[p] = READY_HIGH;
      ready_permille[p] = 1000;
      burst_high[p] = '{1, 1};
      burst_low[p] = '{1, 1};
      burst_left[p] = 0;
      in_count[p] = 0;
      out_count[p] = 0;
      accepted_total[p] = 0;
      delivered_total[p] = 0;
      last_accept_cycle[p] = 0;
      last_delivery_cycle[p] = 0;
      window_count[p] = 0;
      accept_log[p] = 0;
      hold_valid[p] = 1'b0;
      hold_data[p] = '0;
      hold_queue[p] = '0;
      hold_eop[p] = 1'b0;
      skid_cells[p] = 1;
      skid_queue[p] = p * 16 + 15;
      ahead_seen[p] = 0;
    end
    eop_permille = 0;
    withdraw_permille = 0;
    hot_queues = '{0, 16};
    hot_filler_permille = 0;
    in_requested = '{1'b0, 1'b0};
    next_serial = 0;
    window_on = 1'b0;
    accept_log_on = 1'b0;
    same_edge_pairs = 0;
    latency_on = 1'b0;
    latency_port = -1;
    rank_check_on = 1'b0;
    queue_log_on = 1'b0;
    header_watch_on = 1'b0;
    header_waits = 0;
    gap_watch_on = 1'b0;
    gap_run = '{0, 0};
    longest_gap = '{0, 0};
    reset_edges = 0;
    reset_start_cycle = 0;
    reset_edge_time = 0.0;
    release_edge_time = 0.0;
    reset_edge_accepts = '{0, 0};
    reset_edge_deliveries = '{0, 0};
    apb_reset_edges = 0;
    rank_long_queue = 0;
    rank_short_queue = 0;
    rank_margin = 0;
    filler_next = 0;
    steered_queue.delete();
    last_slice = -1;
    filler_count = '{default: 0};
    occupancy = '{default: 0};

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    keep_going = $test$plusargs("keep_going");
    random_state[0] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    random_state[1] = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) << 29) ^ 64'(seed * 7 + 1);
    watchdog_cycles = watchdog_for(test_name);
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
    start_clocks();

    power_up();
    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "hot_queue":   test_hot_queue();
      "conflicts":   test_conflicts();
      "stalls":      test_stalls();
      "full_buffer": test_full_buffer();
      "queue_limit": test_queue_limit();
      "egress_stall": test_egress_stall();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "registers":   test_registers();
      "same_queue":  test_same_queue();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
