// Reference model of the buffer as a scoreboard of per-queue order.
module pbuf_ref;

  typedef struct {
    logic [255:0] data;
    logic         eop;
    int           seq;     // acceptance order within the queue
    longint       cycle;   // accepting edge
    int           port;    // ingress port
  } entry_t;

  // CONTENTS
  entry_t pending [32][2][$];   // per queue, per ingress port, oldest first
  int     next_seq [32];
  int     held [32];
  int     total;
  longint delivered;

  initial begin
    delivered = 0;
    clear();
  end

  // RESET
  function automatic void clear();
    for (int q = 0; q < 32; q++) begin
      pending[q][0].delete();
      pending[q][1].delete();
      next_seq[q] = 0;
      held[q] = 0;
    end
    total = 0;
  endfunction

  // ACCEPTED CELL
  function automatic void accept(int port, logic [4:0] queue, logic [255:0] data, logic eop, longint cycle);
    entry_t entry;
    entry.data  = data;
    entry.eop   = eop;
    entry.seq   = next_seq[queue];
    entry.cycle = cycle;
    entry.port  = port;
    next_seq[queue]++;
    held[queue]++;
    total++;
    pending[queue][port].push_back(entry);
  endfunction

  function automatic string describe(entry_t entry);
    return $sformatf("seq %0d serial %0d from ingress %0d at cycle %0d", entry.seq, entry.data[31:0], entry.port,
                     entry.cycle);
  endfunction

  // Where a cell that does not match sits in the model, for the report.
  function automatic string locate(logic [255:0] data);
    for (int q = 0; q < 32; q++) begin
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < pending[q][p].size(); i++) begin
          if (pending[q][p][i].data == data) begin
            return $sformatf("it is queue %0d %s, %0d cells behind its ingress head", q, describe(pending[q][p][i]), i);
          end
        end
      end
    end
    return $sformatf("serial %0d is not held: lost, duplicated or from before a reset", data[31:0]);
  endfunction

  // DELIVERED CELL
  // Returns an empty string when the cell is the one the queue owes, else the reason.
  function automatic string deliver(int port, logic [4:0] queue, logic [255:0] data, logic eop, longint cycle,
                                    output int latency, output int seq);
    int     q;
    int     source;
    bit     head_valid [2];
    entry_t expected;

    latency = -1;
    seq = -1;
    if (queue[4] !== port[0]) begin
      return $sformatf("queue %0d leaves on egress %0d", queue, port);
    end

    q = int'(queue);
    head_valid[0] = pending[q][0].size() > 0;
    head_valid[1] = pending[q][1].size() > 0;
    if (!head_valid[0] && !head_valid[1]) begin
      return $sformatf("queue %0d holds no cell, yet serial %0d left (%s)", q, data[31:0], locate(data));
    end

    // a queue delivers in acceptance order, ingress 0 first within one edge
    if (head_valid[0] && head_valid[1]) begin
      source = (pending[q][1][0].cycle < pending[q][0][0].cycle) ? 1 : 0;
    end else begin
      source = head_valid[0] ? 0 : 1;
    end
    if (pending[q][source][0].data !== data) begin
      return $sformatf("queue %0d expected %s, saw serial %0d (%s)", q, describe(pending[q][source][0]), data[31:0],
                       locate(data));
    end

    expected = pending[q][source].pop_front();
    held[q]--;
    total--;
    delivered++;
    latency = int'(cycle - expected.cycle);
    seq = expected.seq;
    if (expected.eop !== eop) begin
      return $sformatf("queue %0d %s: eop %b, expected %b", q, describe(expected), eop, expected.eop);
    end
    return "";
  endfunction

  // First cells still held, for the report at a time-out.
  function automatic string oldest();
    string text;
    int    shown;
    text = "";
    shown = 0;
    for (int q = 0; q < 32 && shown < 4; q++) begin
      for (int p = 0; p < 2 && shown < 4; p++) begin
        if (pending[q][p].size() > 0) begin
          text = {text, $sformatf(" [queue %0d %s, %0d held]", q, describe(pending[q][p][0]), held[q])};
          shown++;
        end
      end
    end
    return text;
  endfunction

endmodule
