r04: placement at RESEQ_DEPTH 5
===============================

With the depth set to 5 from r01, the netlist has 50,419 cells and 13,219 flip-flops. The same
flow (``make place``) sized the die from 47% starting utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 292.57 x 195.75 um, aspect 1.495
   * - utilization at the start (cells and macros over core)
     - 47.0%
   * - setup WNS at SS, placed
     - +43.9 ps
   * - TNS
     - 0
   * - scan chains
     - 7 of 1,875 or 1,876 flops on clk, 1 of 84 on apb_pclk
   * - slice channel fill
     - 21.9%, 23.9% and 26.4% (limit 40%)

The worst paths at placement::

    in1_ready (output)                                   302.0  258.1   43.9 (MET)
    in0_ready (output)                                   302.0  251.7   50.3 (MET)
    g_egress[0].u_table.u_odd.u_macro/raddr_in[1]       872.0  804.6   67.4 (MET)
    g_slice[4].u_slice.data_q[55]/D                      881.1  810.6   70.4 (MET)
    g_egress[0].u_table.u_odd.u_macro/wen_in             872.0  798.8   73.2 (MET)

The ``in*_ready`` paths run from the core reset synchronizer through the gate that closes the
port at once when a reset begins. Before the tree their budget counts from the ideal clock;
after it, from the mean arrival at the registers.
