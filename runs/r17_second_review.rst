r17 and r18: second review of the plan, RTL changes and the close stage
========================================================================

A second review of the plan gave four cases (R13 to R16 in the design review). Run on the design
of aa0b617, three of them failed:

* One backlogged queue per egress port, cells in irregular slices (new case in ``hot_queue``):
  92.50% and 93.00% per port, 46 and 53 reads ahead. The pick dropped after a read ahead left its
  claim slot empty.
* Acceptance order over both ingress ports, checked in every run: ``stalls`` failed with two cells
  taken at one edge and port 1's leaving first, ``egress_stall`` and ``same_queue`` (queue 5's next
  packet overtaking the last cell of the one before behind a full queue) failed as well.
* Resets between edges (``core_reset``, ``apb_reset``): ``in0_ready`` and ``apb_pready`` fell in
  the middle of a cycle, through the gate of the asynchronously asserted reset.

The fourth case, the separate skid, was already fixed as M1, and the new pool check in
``egress_stall`` passed on aa0b617 as well.

Fixes
-----

Commit 515f31a changed the RTL in three places: the reset synchronizers retime the assertion, each
held ingress cell counts the other port's older cells and a header waits behind an older cell of
its queue, and the claim unit retries a head in the slot of the dropped pick. The outline of r16
stays as it is.

r17, the first layout of that RTL, missed setup at the new age count:

::

  u_ingress1.input_older[0]$_DFFE_PP_/D   required 1241.0  arrival 1260.6  slack -19.6 (VIOLATED)
  u_ingress1.input_older[1]$_DFFE_PP_/D   required 1241.0  arrival 1260.3  slack -19.3 (VIOLATED)
  u_ingress0.input_older[1]$_DFFE_PP_/D   required 1226.4  arrival 1228.2  slack  -1.8 (VIOLATED)

The count of a new cell on port 1 waited for ``in0_valid``, which arrives 620 ps into the cycle,
and for the other port's admission. Commit 25261b3 loads the count at every edge with
``in_ready`` high, keeps the other port's cell of the same edge in a flag of its own that is added
a cycle later, and lets admission select between two prepared counts.

r18 then met setup everywhere but at one register. The final stage's last hold pass had put two
hold buffers (84 ps) on ``in1_valid`` to ``u_ingress1.input_new``, whose clock arrives 67 ps before
the launch reference at SS, and the reroute left it 6.0 ps short. The new close stage
(``flow/close.tcl``, be01fc1) sizes and swaps cells on the extracted wires of the routed database,
without removing a buffer or moving a cell, repairs hold again and reroutes what changed. It
resized two cells to a faster threshold voltage and added 321 hold buffers where hold was met too
narrowly. The report stage first timed the close database on estimated wires and showed -5.9 ps;
it now extracts them (25e8c77).

Figures
-------

Setup at SS and hold at FF as the flow reports them, with 5% OCV and the sign-off uncertainties.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (aa0b617)
     - r17 final
     - r18 final
     - r18 close
   * - synthesized cells
     - 50,559
     - 52,694
     - 53,060
     - 53,060
   * - starting utilization
     - 47.0%
     - 47.3%
     - 47.4%
     - 47.4%
   * - WNS (ps)
     - +9.3
     - -19.6
     - -6.0
     - +20.0
   * - TNS (ps)
     - 0
     - -40.7
     - -6.0
     - 0
   * - hold (ps)
     - +8.9
     - +3.9
     - +10.3
     - +10.3
   * - SLVT share
     - 3.1%
     - not read
     - not read
     - 8.1%
   * - port register offset from the mean at SS
     - 24.7 ps
     - -20.7 ps
     - not read
     - +41.1 ps (4.3%)

The synthesized count of 25261b3 is 2,501 cells (4.9%) above aa0b617's while the cell area rose by
0.8%, so the difference is mostly in small cells of a different logic structure. The 38 new
registers are the kept descriptors (24) and the age counts with their flags (14). The plan's table of fixed figures gives the new count, and
the outline of r16 stays.

Bench and models on the RTL of 25261b3: ``workload`` 99.58% (99.50% before), ``hot_queue``'s new
case 100% per port, every run passing. The Murphi models with the retry pass (pipeline 4,047,070
states in 124 s), and their claim-rate estimate for one backlogged queue per port with
independent random slices is 0.964 reads per cycle (0.917 before). The bench's irregular slices
give fewer unresolved ties than independent random slices, so its 100% is not that estimate.

Whole sign-off of r18
---------------------

``signoff run signoff/aosta_pbuf.toml -j 8 --record`` on r18 (commit 25e8c77, 53 minutes) ended
SIGNOFF FAIL with 26 checks passing: setup +27.9 ps at SS, hold +10.1 ps, clocks, port budgets,
equivalence, LVS, DRC (120 of 600 windows), routing, static IR drop, power 132.1 mW, bench
(``port_throughput_pct`` 99.58, ``hot_pair_random_pct`` 100) and mutants. Two checks failed:

::

  FAIL  crossings    6 of 8 items passed
        fail reset/rst_n: u_core_reset.held: matches no crossing that an earlier entry has not taken
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: ... ERROR cycle 2: egress 0: queue 3 holds no cell, yet serial 97055051 left

* The reset entries named both synchronizer flops, and the raw reset now reaches only the first.
  The entries list the first flop alone (ca0201a).
* From a random start the retimed reset leaves the ports arbitrary until just after edge S + 1 of
  the power-up reset, and the bench judged a delivery at cycle 2. It now records no handshake
  before it arms, three edges into that reset (3e7493d), and the specification states the
  power-up state of the ports.

The mutants check passed but left two new survivors in the admission logic, 92 (the contest of a
single place, whose pointer stops) and 103 (port 0's claim of a single place when its cell is the
older one). Both follow from acceptance order, under which two cells of one queue never contest a
place, so only cells of two queues at the last writable slice place move the pointer.

The second whole run on the same layout (commit e7c7981, which adds the bench's single-place case
for those mutants, 55 minutes) ended:

::

  PASS  crossings    8 of 8 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  setup/func/SS   0.027857 ns (at least 0), in1_data[172] to u_ingress1.input_cell[172]$_DFF_P_/D
  port_skew/func/SS/clk  0.037292 ns (at most 0.0476), 0 of 1194 port registers over
  mutants all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
  mutants control  100 % (at least 70), 20 of 20 caught
  SIGNOFF PASS aosta_pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those recorded in ``runs/signoff.csv`` by the first run.

The own checks on ``close.v`` passed (scan shift of all eight chains, four-state reset of RTL and
netlist, SLVT 8.07%). The ECO stage is still untried.
