Aosta-PBUF design specification
===============================

Aosta-PBUF is the load-balanced cell buffer that sits between the distribution crossbar of the
switch fabric chip and two of its 200 Gb/s output links. The chip holds 32 of these buffers. Two
ingress ports write 256-bit cells into six single-port SRAM slices, and two egress ports read them
back in per-queue order. Each egress port serves 16 queues. The block is built flat in ASAP7 as
one level with top module ``aosta_pbuf``, and it is controlled over APB.

The clock follows from the cell rate. A 200 Gb/s link carries 200 Gb/s / 256 bit = 781.25 M
cells/s, and the fabric's 1.34x speedup raises this to 1.047 G cells/s. We run the core at
1.05 GHz (952 ps), and each port moves one cell per cycle.

Names
-----

======================== ================================================================
item                     name
======================== ================================================================
level, top module        ``aosta_pbuf``
core clock, reset        ``clk`` (952 ps), ``rst_n`` (active low, asynchronous)
APB clock, reset         ``apb_pclk`` (10 ns, asynchronous to ``clk``), ``apb_presetn``
modes                    ``func``, and ``shift`` with both clocks at 10 ns
sizing parameter         ``RESEQ_DEPTH``, 5, accepted range 3 to 6
======================== ================================================================

Ports and sides
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 52 14 20

   * - interface
     - ports
     - side
     - budget in ``func``
   * - ingress 0, 1
     - ``in0_valid``, ``in0_ready``, ``in0_data[255:0]``, ``in0_queue[4:0]``, ``in0_eop``, and
       the same for ``in1_``
     - west, upper half
     - 620 ps input, 620 ps output on ``in*_ready``
   * - egress 0, 1
     - ``out0_valid``, ``out0_ready``, ``out0_data[255:0]``, ``out0_queue[4:0]``,
       ``out0_eop``, and the same for ``out1_``
     - east, lower half
     - 430 ps input and output
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - south
     - 4 ns input and output
   * - clocks, resets
     - ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``
     - south, ``clk`` at the middle
     -
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 4 ns in ``shift``

A queue number has five bits. Bit 4 selects the egress port and bits 3:0 the queue within it, so
the block holds 32 queues. ``out0_queue[4]`` is always 0 and ``out1_queue[4]`` always 1. The
sign-off configuration lists these two constant outputs as allowed, with that reason. Handshakes,
ordering, outcomes and the register map are given in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - count
     - contents
   * - ``pbuf_ingress``
     - 2
     - input register, one skid entry behind a registered ``in*_ready``, header register
   * - ``pbuf_stamp``
     - 1
     - 32 sequence counters of 6 bits, 32 fill counters (0 to 64), admission
   * - ``pbuf_alloc``
     - 1
     - slice choice, per-slice occupancy, free-address bitmaps (256 bits per slice)
   * - ``pbuf_slice``
     - 6
     - slice input register (read or write), lane select of the write data, SRAM wrapper
   * - ``pbuf_table``
     - 2
     - descriptor write queue of eight entries, even and odd descriptor macros
   * - ``pbuf_sched``
     - 2
     - per-queue visible counts and departure pointers, occupancy-ranked pick, descriptor fetch
   * - ``pbuf_claim``
     - 1
     - joint slice claim of both egress ports, head or the cell behind it
   * - ``pbuf_rdxbar``
     - 1
     - read crossbar from six slices to two ports, capture register
   * - ``pbuf_reseq``
     - 2
     - one pool of ``RESEQ_DEPTH`` + 5 entries for cells read ahead and cells waiting for the
       output, output register
   * - ``pbuf_apb``, ``pbuf_regs``
     - 1 each
     - APB bridge on ``apb_pclk``, registers and counters on ``clk``
   * - wrappers
     -
     - ``pbuf_clock_gate``, ``pbuf_sync``, ``pbuf_reset_sync``, ``pbuf_sram_256x256``,
       ``pbuf_rf_128x64``

Pipeline
--------

Edge k is the rising edge of ``clk`` that ends cycle k. A cell accepted at edge 0 (valid and ready
both high) moves as follows when it enters an empty queue and meets no contention.

====== ===================================================================================
edge   step
====== ===================================================================================
0      input register takes the cell
1      header register
2      stamp, slice and slice address chosen together in cycle 2, slice input register loads
       the write, descriptor enters its egress port's write queue
3      SRAM write, descriptor written to the even or odd table macro
4      the queue's visible count includes the cell
5      pick of the queue, head and next descriptors read from both table macros
6      claim register holds the head, or the cell behind it when the head's slice is taken
7      slice input register loads the read, the allocator places this cycle's writes around it
8      SRAM read
9      read crossbar into the capture register
10     output register, ``out*_valid`` high
11     the cell leaves with ``out*_ready`` high
====== ===================================================================================

The latency is 11 cycles against the required 13. The write side has no register between the
header register and the slice input register, and the read side has the capture register only.
The required 13 cycles hold only without contention. A read lost to the other port at the joint
claim can delay a visible cell by up to four more cycles, 15 from acceptance (finding 4 of "Egress
ordering models").

One more register stage on the read crossbar still fits within 13 and can be added if placement
calls for it. A stage on the write side is allowed only together with a matching stage between the
claim register and the slice input register. Without it a write would reach the SRAM one edge
later, on the edge of a later claim's read of the same slice.

Memories and descriptors
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 8 28

   * - role
     - macro
     - size (um)
     - count
     - pins
   * - cell slice, 256 cells of 256 bits, single port
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 6
     - M4, one vertical edge, ``rd_out`` lower half, ``wd_in`` upper half, address, control and
       clock at the top
   * - descriptor table, 128 words of 64 bits, two port
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - M4, one vertical edge

Both macro views are typical-only. Their paths carry a 10% derate, and figures that rest on them
are estimates. The kit has no usable model of the register file, so ``pbuf_rf_128x64`` wraps
a behavioral model of our own with the macro's pins. Both models return unknown data on a read of a
word written at the same edge and do not hold their output between reads, and the design depends on
neither behaviour.

Each egress port has two table macros, one for even and one for odd sequence numbers. A cell's
descriptor is ``{eop, slice[2:0], address[7:0]}`` in bits 11:0 of a 16-bit lane, with bits 15:12
written 0.

* The word address is ``{queue[3:0], seq[5:3]}``.
* The lane is ``seq[2:1]``, written with the lane's write mask.
* ``seq[0]`` selects the even or the odd macro.

Both ingress ports can send a cell for one egress port with the same parity in one cycle, which
would need two writes to one macro. Descriptors therefore pass through an in-order write queue of
eight entries per port that retires up to one even and one odd entry per cycle. Four descriptors
of a queue share a word.

* An entry whose word is read for a head in that cycle is held for one cycle.
* An entry whose word is read for the cell behind a head is written at once, and that read is
  skipped. The cell behind then cannot be read ahead in that claim. Holding the write for this
  read as well would stall a lone queue that is fed every cycle.
* A queue counts a cell as visible only after its descriptor write has completed, so no read meets
  a write on one word.
* The write queue's space flag is a register. It is high when the queued descriptors and those
  arriving at the same edge leave at least two entries free, counting no retirement. No cell for a
  port is admitted while the flag of its write queue is low.

Admission
---------

The stamp, the slice and the slice address of a cell are chosen in one cycle, and its descriptor
enters the write queue at the same edge. A cell that cannot take all of them waits whole in the
header register. Stamping order, slice write order and descriptor order are therefore the same,
and a queue's cells become visible in sequence order.

* A header cell for queue q is admitted when q has room, its egress port's write queue has space,
  a slice can take it and the other ingress port holds no older cell of q.
* When both ingress ports hold a cell for one queue, both are admitted only while the queue holds
  62 or fewer, and port 0's cell takes the lower sequence number.
* Sequence numbers follow the acceptance order over both ports, port 0 first at one edge. Each
  cell in the input, skid and header registers counts the other port's cells that were accepted
  before it and are still held (0 to 3). The count falls when the other port's header is admitted,
  because those cells leave oldest first. A header waits while one of the other port's older
  cells is of its queue. Port 1's header may still go at the same edge as an older port 0 header
  of its queue, since port 0 then takes the lower number, and a single place goes to port 0 in
  that case. Without this rule a full queue that holds a cell on one port lets a later cell of
  another queue on the other port overtake that port's waiting cells.
* A single remaining place wanted by two cells of one queue, in the queue at 63 or in the slices,
  goes to the older cell. A single place in the one writable slice wanted by cells of two queues
  goes to one port by a pointer that moves only on such a contest, to the port that lost it. Port 0
  wins the first contest after reset. Neither ingress port can then hold the other off.
* The fill of a queue rises with each admitted cell and falls only when its head departs. A cell
  read ahead of its head frees no fill place until the head departs, and the fill then falls by
  two. The fill falls at the edge after the claim register shows the departure. Admission in that
  cycle does not yet count the free place.
* A cell that cannot be admitted waits in the header register. ``in*_ready`` for the next cycle
  is high when the port is enabled and the cells in the header, skid and input registers, plus one
  if ``in*_ready`` is high now, less one if the header cell is admitted at this edge, are at most
  two. It therefore follows the port enable one cycle late.

A queue holds at most 64 cells, the depth of its descriptor table, and sequence numbers wrap at 64.
The rule at 63 keeps two cells of one queue from taking numbers 64 apart, which would overwrite the
head's descriptor.

Slice choice
------------

The allocator decides in the cycle in which the slice input registers take the reads of the claim
register. That is cycle 2 of the cell being written and cycle 7 of the cell being read, and both
act on the same SRAM edge.

* It sees both claims, the full flags and its own last choice as they are. Slices are ranked by
  pairwise comparisons registered from the occupancies of the previous cycle.
* It takes the two least-occupied slices that are neither claimed for a read nor full (256 cells).
  The full flag is exact.
* Ties go to the first slice at or after a one-hot pointer, which starts at slice 0 and moves to
  the slice after the last one written. A fixed order would load the first slices and starve the
  last, as the comparison in section IV.1 of "A fully interconnected ATM switch, part 1" shows for
  its fixed polling order.
* Two cells go to two different slices, and no write goes to a claimed slice. Port 0's cell, when
  admitted, takes the best slice. Reads never wait for writes.
* The slice address is the lowest free address of the slice. The allocator keeps the two lowest
  free addresses of each slice in registers, since one slice can take writes on consecutive edges.
* A read frees its address at the claim edge (edge 7). The same address can be written from the
  next decision on, and that write reaches the SRAM after the read.

With two slices claimed, four remain, and two cells need two of them. Because the allocator keeps
the slices evenly filled, fewer than two have room only near the full buffer.

Egress scheduling
-----------------

The scheduler of each port picks, in each cycle, the eligible queue with the highest occupancy and
breaks ties with a rotating pointer. This is the occupancy-ranked service of "A fully
interconnected ATM switch, part 1", section II.2, with its fixed tie order replaced. A queue's
rank is its count of visible cells not yet picked (0 to 64), compared exactly between all 16
queues. Ties go to the first queue at or after a pointer that starts at queue 0 and moves to the
queue after each one picked.

* Both table macros are read in the pick cycle, so the head descriptor and the one behind it
  arrive together.
* The pick advances the queue's departure pointer as it fetches, so one queue can be picked on
  consecutive cycles and a lone backlogged queue runs at one cell per cycle.
* A claim that does not read its head rewinds the queue's pointer to the head, and the head is
  picked again in the cycle in which the claim register shows the failure. No other queue is
  picked in that cycle. A pick of the same queue made in the cycle of the failed claim is dropped.
  Without the drop a cell would be read twice.
* A claim that read the cell behind its head instead (a read ahead) is retried. When the dropped
  pick is of the same queue and the port may pick, the claim unit claims the head again in the
  dropped pick's slot, from the head descriptor that it keeps for one cycle. The queue is then not
  rewound, because the dropped pick has already moved its pointer past the head and the cell read
  ahead. The scheduler picks as usual in that cycle, so one backlogged queue per port keeps its
  claim slots. A retry offers only its head and meets the other port by the rule below. A retry
  that loses again is re-picked as above.
* When picks are stopped in that cycle, or another queue already waits, the queue is marked and
  served first when picks resume. Several marked queues go in queue order, lowest first.
* Each queue has a read-ahead mark. It is set when the cell behind the head is read and cleared
  only when the head is read. Every re-pick then steps over the held cell, also after a second lost
  claim (finding 2 of "Egress ordering models").
* While ``out_enable`` of a port is 0, the port starts no pick. Cells already picked still leave.
  A head that lost its claim is picked again only after the port is enabled, and a cell read ahead
  of it stays held until then.

Joint claim
-----------

``pbuf_claim`` gives each egress port at most one slice per cycle. The rule reads past a blocked
head, as the dual-queue structure of "A Fibre Channel gigabit packet switch", section III.3, routes
a frame from its second input buffer when the head frame's output is busy.

* When the two heads lie in different slices, both heads are read.
* When they share a slice, the port whose cell behind its head lies in another slice reads that
  cell, and the other port reads its head.
* When both ports, or neither, could read the cell behind, the port that lost the last such tie
  reads its head. The other port reads the cell behind if it can, and reads nothing otherwise. The
  last-loser pointer moves only when this tie rule decides. It starts at port 0, which therefore
  keeps its head at the first tie after reset.
* A port can read the cell behind only when its descriptor was read with the head, it lies in
  another slice than the shared head slice, its queue has no read-ahead mark, and the cells of the
  port waiting for their heads plus its reads ahead in the claim, slice input, SRAM and capture
  stages are fewer than ``RESEQ_DEPTH``.

A port then loses a read only when both heads and both cells behind them lie in one slice. With
cells spread over six slices that is about (1/6)^3 = 0.46% of cycles, shared between the two ports,
so about 0.23% per port under uniform load. A read ahead would also cost a claim slot when the next
pick is of the same queue, because that pick is dropped (finding 3 of "Egress ordering models").
With one backlogged queue per port and random slices that gave about 0.917 reads per cycle. The
retry of the head in the dropped slot removes that loss and gives 0.964 by the same estimate. The
rest are ties that neither port can read past. Under uniform load the workload run gives 99.58%. The allocator does not need to avoid the slice of a cell's predecessor in its queue.

Resequencer and output skid
---------------------------

``pbuf_reseq`` holds one pool of ``RESEQ_DEPTH`` + 5 entries per port behind the output register.
An entry holds a cell read ahead of its head or a cell in order that waits for the output
register, and a cell in order may take any free entry. At most ``RESEQ_DEPTH`` entries hold cells
read ahead, one per queue. Cells in order leave oldest first. A head and the held cell it releases
join that order in the same cycle, head first, and a cell read ahead always arrives before its head.

A separate five-entry skid beside ``RESEQ_DEPTH`` resequencer entries, as first planned,
overflows (finding 1 of "Egress ordering models"). Its stop of picks counted the resequencer's
entries as room, but with ``out*_ready`` low and no conflicts every read is in order and needs the
skid. At depth 4 the port could take nine cells against five entries. Five skid entries also miss
one read in flight. ``out*_ready`` reaches the pick only through the registered count of held
entries, so six reads can be past the pick when it falls: the pick of that cycle and the fetch,
claim, slice input, SRAM and capture stages. With one pool the count is exact.

* Picks stop unless the held entries, the reads in the fetch, claim, slice input, SRAM and capture
  stages and one more stay within ``RESEQ_DEPTH`` + 5. Every term comes from a register.
* Six entries cover the reads in flight, which leaves ``RESEQ_DEPTH`` - 1 entries for backlog.
* The pool gives no back-pressure, and an arrival must never find it full.

Each read ahead leaves one cell of backlog behind it, which the pool carries, so the output keeps
sending a cell per cycle. A held entry waits only for the re-pick of its head, a few cycles. The
depth from 3 to 6 therefore changes size and not throughput. The workload run gives 99.40% at
depth 3 and 99.47% at depth 6.

Stated consequences
-------------------

Two consequences of the required service are stated here and tested, not designed away.

* Occupancy ranking gives a short queue no bound on its wait while a longer queue of the same port
  is kept at least as long.
* Valid and ready carry no per-queue back-pressure. An egress port held stalled fills its 16
  queues, the first cell for a full queue then waits in each ingress header register, and the other
  egress port can run dry until the stall ends. Once the stalled port's ready returns, it resumes
  at once, and the other port as soon as the ingress ports bring its cells again.

Model checking
--------------

The ordering protocol of the egress side is model-checked in Murphi, as set out in "Egress
ordering models". One model steps the clock and the other passes the units' messages in any order
and after any delay. Both follow egress port 0 in full against a port 1 that may present any claim,
with two slices and two queues, and check order, loss, duplication, slice and entry ownership,
skid bounds and progress. Each runs at depth 2 and at depth 1. All four runs pass, the largest with
4.0 million states in 124 s, and both models hold the retry of a head after a read ahead. ``make model`` runs them outside CI, and ``model/run planted`` checks
that copies with planted faults fail.

The models leave out ingress, the allocator, slice writes, the descriptor write queue and its hold,
data, ``eop``, ``out_enable``, resets, the sequence wrap and the queue limit. The message model
picks any eligible queue instead of ranking.

The decisions they settle are stated above: the drop of a pick after a failed claim, the rewind and
re-pick, the retry in the dropped pick's slot, the read-ahead mark, the conditions of a read ahead,
the ranking and the order in which a head and its held cell leave. The RTL differs from the models
in three points.

* The models may keep or move the last-loser pointer when only one port can read its cell behind,
  which covers the RTL, where it moves only when the tie rule decides. With a pointer that always
  moved, a retry could never lose its claim. In the RTL a port never loses two ties in a row.
* The models rank several queues waiting for a re-pick by occupancy, and the RTL serves them in
  queue order.
* The models in ``make model`` check separate credits for the output register and skid. Copies
  with the pool of the RTL passed in 9 and 11 minutes, which is over the run limit of
  ``make model``. They check the count of entries and not the order of cells within the pool.

Of the four findings, the skid overflow and the read-ahead mark are fixed as described above, the
claim slot lost after a read ahead is taken back by the retry, and the latency under contention is
stated with the pipeline. With one backlogged queue per port and independent random slices the
models' claim-rate estimate gives 0.964 reads per cycle with the retry and 0.917 without it. The
slots still lost are ties that neither port can read past, which a retry meets more often because
it offers no cell behind its head.

Clocks, resets and test
-----------------------

All core logic runs on ``clk``, and only the APB bridge runs on ``apb_pclk``. A register access
crosses by a four-phase request and acknowledge through two-flop synchronizers. Address, write data
and read data are held stable while the request or the acknowledge is high, and these crossing
paths are constrained to one core period. The core's side of the handshake (request synchronizer and
acknowledge) follows the APB reset through a synchronizer of its own in the core domain, not the
core reset, so a core reset never cuts a handshake short and no request is answered twice.

* ``rst_n`` and ``apb_presetn`` each reach their domain through a two-flop reset synchronizer that
  retimes both the assertion and the release. A reset that asserts between edges therefore
  changes no port before the next edge, where a neighbour on the same clock could see a transfer
  that the block does not complete. Each clock must run while its reset is asserted, and the
  ports are defined only from just after the second edge that samples the reset low. At power-up
  the neighbours keep ``in*_valid``, ``out*_ready`` and ``apb_psel`` low until then.
* All units use synchronous resets from the synchronized reset, because ASAP7 scan flip-flops
  have no reset pin. Data registers need no reset, and control bits do.
* ``in*_ready``, ``out*_valid`` and ``apb_pready`` are also gated by the synchronized reset just
  before their pins. They fall at the edge after which the units take their reset values, so no
  port takes a transfer while the logic behind it is in reset. The second synchronizer flop is
  then a start point of those port paths, with the same budget as the port registers.
* During a core reset the ports take no transfer and buffered cells are discarded. APB accesses go
  on with their usual wait states, and the core's side answers each one taken during the reset
  with ``apb_pslverr`` and no effect. During an APB reset the core keeps moving cells with its
  present configuration. The interface specification gives each domain's reset at the ports.

Clock gates sit behind ``pbuf_clock_gate`` on the slice input data registers, the resequencer
entries, the input, skid and header registers of the ingress ports and the configuration
registers. ``scan_en`` drives their test enable. Each gate's enable includes the synchronized
reset, so gated registers take their reset values while the reset is held.

All flip-flops except those of the two reset synchronizers are scanned, the spare flip-flops
(Spare cells) included. Chains 0 to 6 run on
``clk`` and chain 7 on ``apb_pclk``, so no chain changes clock, and no chain ends on the first stage
of a synchronizer. In ``scan_mode`` the reset synchronizers are bypassed and the reset pins control
the resets directly. Flip-flops are swapped to scan flip-flops after floorplanning and stitched by
location after global placement. Once the clock tree is built, each chain is ordered again along
the tree: it takes each subtree whole, subtrees in order of clock arrival and flops within a leaf
nearest first. A link between leaves then mostly joins two leaves whose clock paths part late, so
on-chip variation acts only on their last levels. By the estimate the seven ``clk`` chains hold about 1,770
flip-flops each, and chain 7 about 90.

Floorplan
---------

The outline is a rectangle, east-west 1.5 times north-south, derived below at about 295 x 197 um
and fixed at RTL freeze from the measured synthesis area at 292.68 x 195.75 um.

* The six slices stand in one row across the middle, from y 56 to 140 um. They form three pairs.
  The west macro of each pair is mirrored, so the pins of both macros face a shared channel of
  about 20 um. The row takes 260 of the 295 um, and the rest is split between the gaps between
  pairs and the two ends, which pass the north-south wires other than the buses.
* The write buses run east in the northern region (57 um) and drop into each channel next to
  ``wd_in``. The read data leaves ``rd_out`` down the channels into the southern region (56 um) and
  runs east. The read crossbar is an AND-OR select, so placement can spread its first levels along
  the row and only two 256-bit buses need to reach the east.
* The ingress pins, both ingress units and the stamp sit in the north-west. The allocator sits in
  the middle of the northern region, between the ingress units and the channels that it feeds. The
  slice input registers sit in the channels next to their macros.
* The four table macros, both schedulers, the claim unit, the last level of the read crossbar and
  the resequencers sit in the south-east next to the egress pins.
* The APB bridge and registers sit in the south next to their pins.
* Ingress pins are on the west edge, upper half, and egress pins on the east edge, lower half, both
  on the horizontal layers. APB, clock, reset and scan pins are on the south edge on the vertical
  layers, with ``clk`` at its middle.
* Signals use M1 to M7. M8 and M9 carry power only.

The ingress budgets leave about a third of the period inside the block. The input registers and
the ``in*_ready`` registers are therefore placed at the west pins, and the output registers at the
east pins.

.. figure:: units.png
   :width: 100%

   Routed design of r21 with the cells coloured by unit (``scripts/unit_picture.sh``). Registers
   carry their unit in their names. Other cells take the unit of most of their neighbours on nets
   of up to 20 pins, so the colours of logic cells are inferred.

The routed design follows this plan for the slices, the ingress units, the resequencers and the
tables. The placer put the stamp, most of the allocator and both schedulers south of the slice
row in the west half rather than in the northern region, and the read crossbar's first levels in
the channels beside the eastern slices.

Clock tree
----------

``clk`` enters at the middle of the south edge and is distributed by a balanced tree across the
die. The port budgets count from the mean clock arrival at the block's registers, so the tree's
insertion delay (about 200 to 240 ps by estimate) does not eat into them. What counts is the offset
of a port register's arrival from the mean, which must stay within 5% of the period (48 ps). The
port registers sit at opposite edges of the die, so the tree is balanced across the whole die and
not only within each region.

* Each macro's clock pin has a branch of its own, taken from a tree net above most of the
  registers that feed its inputs. The slices need 50 ps of hold on each input (55 ps with the
  typical-view derate), and a scan flip-flop at FF gives about 40 ps, so a slice's clock leads its
  input registers by 85 ps at SS, about 45 ps at FF. The tables' inputs hold without a lead, so
  theirs leads by 5 ps. The branch's buffer size is chosen from the lead measured on the placed
  tree, with no size that gives the clock pin more than 60 ps of slew at SS.
* The lead gives the SRAM read path 85 ps more and the slice input register to macro path 85 ps
  less. That path runs from a register next to the macro and kept over 330 ps of setup, so it has
  room. In r25 no macro input needed a hold buffer.
* The tree stage chooses each macro's tap, stage count and buffer size from measured leads. The
  delay of a branch that was not timed yet is estimated from a fit, over the branches timed so
  far, in stage count and branch length, because one stage delay taken from the present branch
  misjudged other branches by up to 55 ps (r29). The last pass takes a timed branch only.
* Clock gates are placed at the leaf level next to their register groups, so gated and ungated
  registers see the same insertion delay. The ingress input and skid gates may be the exception:
  one buffer on the tree net above them drives all four, sized for a lead of 20 ps at SS, because
  the input registers' hold against the ingress budget otherwise needs three to five hold buffers
  an input. The lead keeps the input registers within the 47.6 ps that the port budgets allow. The
  stage takes the buffer only where it gives at least 10 ps on its estimate. On r27's tree it gave
  20 ps, and on release 1.2's tree 5.4 ps, which routed to more hold buffers than none, so 1.2's
  gates stay on their own tree nets (r29).
* ``apb_pclk`` has a small separate tree in the south.

Power grid and IR drop
----------------------

M1 and M2 carry the followpin rails. Sparse M5, M6 and M7 straps join them, and the macros' M4
power pins, to an M8 and M9 mesh. The M7 straps, 0.544 um wide in pairs 1.0 um apart at a 10.8 um
pitch and joined to M6 and M8, take the current from M6 up to M8. The mesh is fed at the chip's
bumps, which we assume on a 50 um pitch for each rail. Static drop must stay within 2.5% per rail
at the workload's power, with 9 mW for each slice macro and 2 mW for each table macro. The budget
is split in the derivation below, and the widths and pitches of the straps are set by the power
grid script to meet it.

Kit update by ECO
-----------------

After the frozen design signs off, a kit update arrives. A script in ``eco/`` writes an updated
copy of the installed kit into the build folder.

* In each Vt it bans the smallest drive of each logic function that also comes larger, and all
  SLVT flip-flops and latches.
* It raises wire capacitance by 10% on M1 to M5 and 6% on M6 and M7, in the extraction rules and in
  the flow's layer RC.

The ban is read on the library's own cell list (the 202 cells of each Vt in the AO, INVBUF, OA,
SIMPLE and SEQ Liberty files), not on the flow's don't-use list. A function is a family of cells
with one name stem, the same pins and the same logic, and a letter after the drive (``BUFx4f``,
``ICGx4DC``) marks a layout variant of the same family.

* Scan flip-flops (SDFH, SDFL) are families of their own, so their x1 is banned in RVT and LVT,
  and every SLVT one is banned as a flip-flop.
* Clock gates hold a latch, so every SLVT ICG is banned, and ICGx1 in RVT and LVT.
* The hold buffers HB1 to HB4, TIEHI and TIELO come in one drive and are kept. Tap, filler and
  decap cells have no logic function and are kept.

.. list-table:: Cells banned by ``eco/kit_update.py`` (its ``banned_summary.txt``)
   :header-rows: 1

   * - cells
     - RVT
     - LVT
     - SLVT
   * - smallest drive of 46 functions (AND2x2, AO21x1, BUFx2, INVxp33, NAND2xp33, OR2x2,
       SDFHx1, ICGx1 and others)
     - 46
     - 46
     - 46
   * - further SLVT flip-flops, latches and clock gates
     - 0
     - 0
     - 26
   * - total
     - 46
     - 46
     - 72

By function, with the drives banned (in SLVT all listed drives, in RVT and LVT the first):

========= ==== ==== ==== =======================================================================================
function  RVT  LVT  SLVT banned drives
========= ==== ==== ==== =======================================================================================
AND2      1    1    1    AND2x2
AND3      1    1    1    AND3x1
AND4      1    1    1    AND4x1
AND5      1    1    1    AND5x1
AO21      1    1    1    AO21x1
AO22      1    1    1    AO22x1
AO221     1    1    1    AO221x1
AO32      1    1    1    AO32x1
AO331     1    1    1    AO331x1
AO332     1    1    1    AO332x1
AO333     1    1    1    AO333x1
AOI21     1    1    1    AOI21xp33
AOI211    1    1    1    AOI211xp5
AOI22     1    1    1    AOI22xp33
AOI221    1    1    1    AOI221xp5
AOI31     1    1    1    AOI31xp33
BUF       1    1    1    BUFx2
CKINVDC   1    1    1    CKINVDCx5p33
DFFASRHQN 0    0    1    DFFASRHQNx1
DFFHQ     0    0    1    DFFHQx4
DFFHQN    1    1    3    DFFHQNx1, DFFHQNx2, DFFHQNx3
DFFLQ     0    0    1    DFFLQx4
DFFLQN    1    1    3    DFFLQNx1, DFFLQNx2, DFFLQNx3
DHL       1    1    3    DHLx1, DHLx2, DHLx3
DLL       1    1    3    DLLx1, DLLx2, DLLx3
ICG       1    1    10   ICGx1, ICGx2, ICGx2p67DC, ICGx3, ICGx4, ICGx4DC, ICGx5, ICGx5p33DC, ICGx6p67DC, ICGx8DC
INV       1    1    1    INVxp33
MAJ       1    1    1    MAJx2
NAND2     1    1    1    NAND2xp33
NAND3     1    1    1    NAND3xp33
NAND4     1    1    1    NAND4xp25
NOR2      1    1    1    NOR2xp33
NOR3      1    1    1    NOR3xp33
NOR4      1    1    1    NOR4xp25
O2A1O1I   1    1    1    O2A1O1Ixp33
OA331     1    1    1    OA331x1
OA332     1    1    1    OA332x1
OA333     1    1    1    OA333x1
OAI21     1    1    1    OAI21xp33
OAI22     1    1    1    OAI22xp33
OAI31     1    1    1    OAI31xp33
OR2       1    1    1    OR2x2
OR3       1    1    1    OR3x1
OR4       1    1    1    OR4x1
OR5       1    1    1    OR5x1
SDFH      1    1    4    SDFHx1, SDFHx2, SDFHx3, SDFHx4
SDFL      1    1    4    SDFLx1, SDFLx2, SDFLx3, SDFLx4
XNOR2     1    1    1    XNOR2xp5
XOR2      1    1    1    XOR2xp5
========= ==== ==== ==== =======================================================================================

Because the flow already keeps the xp drives out, the ban falls on the x1 and x2 drives in use:
37,941 of the 67,214 instances of r21, of 64 types, mostly ``SDFHx1`` (12,029 in RVT),
``BUFx2`` and ``AO32x1``.

The ECO's first stage reads the frozen routed database, resizes the banned instances, repairs
timing under the new RC and reroutes only what changed. The second reads that database afresh, so
that the port budgets follow the resized clock tree, and sizes the last misses. The frozen design's RTL and scripts stay as they are. Any
RTL or test change is a patch in ``eco/`` applied to a copy. Macros, pins and power straps stay
where they are, which the ECO's sign-off configuration checks with its frozen table and a diff
against the frozen database. The frozen design keeps the setup margin derived below, mostly on the
crossbar wires where the added capacitance lands hardest.

Spare cells
-----------

The base layers carry groups of spare cells, so that a late functional change costs metal masks
only. We size a group for the changes that a control unit typically takes after tape-out: a few
gates in a control path, one or two register bits, a changed decode or reset value, an inverted or
added enable, and a new status bit that software reads over APB. Every spare is RVT, the flavor
with the least leakage, and no spare is of a type that the kit update bans (the smallest drive of
a function, SLVT flip-flops, latches and clock gates), so the ECO build keeps every spare with its
master and place.

==================== ===== ===================================================================
cell                 count use
==================== ===== ===================================================================
``NAND2x1``          2     decode, enables
``NOR2x1``           2     decode, resets
``INVx2``            2     inverted enable or reset value
``AOI21x1``          1     enable on a register's next state
``OAI21x1``          1     clear or set on a register's next state
``AOI22x1``          1     two-way select, read multiplexer bit
``NAND3x1``          1     wider decode
``NOR3x1``           1     wider decode
``XOR2x1``           1     compare or toggle
``BUFx4``            1     drive for a longer new net
``SDFHx2``           2     register bits, scanned
``TIELOx1``          1     ties every input of the group
``TIEHIx1``          1     constant 1 for a new connection, output left open
==================== ===== ===================================================================

A group takes 2.29 um2 of cell area, and we aim at about 2% of the standard-cell area.

* Groups are placed from the registers of each unit, read from the database after global
  placement. Among the control units (allocator, claim, schedulers, table logic, resequencers,
  stamp, registers and the APB bridge) every register must lie within 30 um of a complete group.
  The ingress units, the slice input registers and the read crossbar carry data, and take fewer
  groups.
* The cover takes the register farthest from any group until every register lies within a radius,
  and each group then moves to the register nearest the middle of those that it serves, so that
  no group lands on a macro. A radius of 20 um among the control units gave 47 groups, 1.1% of the
  cell area, so we use 15 um there and 35 um along the data path, which gives about 70 groups and
  1.7%. A register that global placement left on a macro's halo counts at the halo's edge.
* A group's flip-flops take the clock of the registers that it serves. The APB bridge's registers
  on ``apb_pclk`` are covered by groups of their own, so that a change in the bridge finds
  flip-flops on its clock, and all other groups run on ``clk``.
* One ``TIELOx1`` in each group drives every spare input of the group, the flip-flops' data
  inputs included. Spare outputs are left unconnected, except the flip-flops' ``QN``, which the
  chains use. The tie nets are dont_touch, so repair never buffers them.
* The spare flip-flops are scan flip-flops of a drive that the kit update keeps. Their scan enable
  is ``scan_en``, and to the chain stitcher they are ordinary scan flip-flops of their clock, so
  they are stitched by location into a chain of that clock after global placement and ordered
  again along the tree. The plan's rule that every flip-flop but the reset synchronizers is
  scanned therefore holds, and the scan shift check passes through them.
* Their clock pins join the clock port's net before the tree is built, so the tree builder hangs
  them on leaves like any register. About 140 spare flip-flops add 1% to the sinks of ``clk``.
  Their clock power and the skew are measured in the release run record.

The insertion legalizes the whole design once, fixes the spares on the sites that they got and
puts every other cell back to its place from global placement, so that the placement stage
legalizes the rest round them. Every spare therefore keeps its name, master and place from
insertion to the end of both builds. What each later step does with them:

* Synthesis never sees them, because they are inserted after global placement.
* The gates and the tie cells are dont_touch, so repair neither sizes nor removes them. The
  flip-flops are not, because the tree builder stops on a dont_touch sink (ODB-0370) and the
  chains' restitching, the port buffers and the repair of the scan enable rebuild their SI and SE
  nets, which a dont_touch instance refuses. No repair sizes them either: their data inputs are
  tied, and their outputs drive only a scan link within a clock leaf.
* The detailed placer, the final and close stages' legalization and filler insertion leave fixed
  cells where they are.
* Hold recovery takes out or shrinks only the hold buffers that repair inserted.
* The kit-update ECO replaces banned cells only, and no spare is banned.
* The views contain the spares in the netlist and SPEF. The LEF abstract does not change. A list of
  the spares with their places is written as a hand-off view.
* A spare report on the close and ECO databases compares every spare's name, master and place with
  the list written at insertion, and fails on any change.
* The database writes fixed cells as ``FIXED`` in the DEF, so the comparison of the abstract with
  the previous release takes the spares out of the fixed cells and compares their places with the
  hand-off list instead. The comparison of the ECO with the frozen build keeps them among the fixed
  cells, so a spare that the ECO moved fails it.

A metal-only ECO keeps the base layers, which are every layer up to and including M1, where the
cells have their pins. It may change V1 to V6 and the signal layers M2 to M7. M8 and M9 carry only
power and stay. The ECO proceeds as follows (``make spare-patch-trial`` runs it on a trial change):

* In a session on the released database, the dont_touch marks are cleared on each spare that the
  change uses and on that group's tie net, because a dont_touch instance or net refuses a new
  connection (ODB-0369, ODB-0370, ODB-0372). The spares' inputs leave the tie net, the new
  connections are made, the marks are set again on what stays spare, and the changed nets lose
  their wiring. The patched netlist and a DEF are written from this session.
* The router also moves neighbouring wires and clock trunks, whatever their wire type, so the
  changed nets are routed in a second session read from that DEF, in which every other net is
  special with its shapes as special wiring. Each changed net is routed again whole, the tie net
  that lost loads included, and its wiring is merged into a copy of the released DEF, from which
  the GDS is made. The changed nets' new wiring changes their load, so the patched layout is
  timed again before sign-off.
* The patched DEF differs from the released one only in the changed nets, which keep to V1 to V6
  and M2 to M7. Sign-off's frozen check with ``base_layers`` shows that no cell or fill changed.
  The DEF writes each V1 via with M1, so M1 is shown unchanged by an XOR of M1 and the layers
  below it between the released and the patched GDS.

The ECO build keeps every spare at the same place, so the same procedure serves both builds.

Metal-only change of release 1.3: the counter hold
--------------------------------------------------

Release 1.3 adds ``COUNT_HOLD``, bit 4 of ``CTRL`` (doc/interface.rst, "Counter hold"), on 1.2's
kit-updated layout, which is the layout that goes to manufacture. The frozen design's RTL, bench
and scripts stay as they are, so make still rebuilds 1.2's databases. The RTL, reference-model and
bench changes are patches in ``eco/`` that make applies to a copy (``build/metal/src``) with its own
``design.json``, and the metal configuration signs off that copy against the patched layout.

Logic at the registers
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's equivalence compares register by register, so the patched RTL states the change where
the patch makes it:

* ``count_hold_n`` is a register on ``clk`` with an enable of its own, loaded with the inverse of
  write data bit 4 on a ``CTRL`` write and set by the core reset. The spare flip-flops run on the
  free clock, so it does not sit behind the ``CTRL`` clock gate. It holds the bit inverted, so that
  a flip-flop's QN gives the hold itself to the event gates.
* ``event_counted = event_q & count_hold_n`` feeds the six counters, on both the count and the clear
  path. The hold acts after the event registers. Four of them take port pins
  (``in*_valid & in*_ready`` and ``out*_valid & out*_ready``), which leave 302 ps (952 - 620 - 30)
  and 492 ps (952 - 430 - 30) inside the block, and a gate before them would cost port slack. The
  two ``AHEAD`` events come from internal registers.
* The read multiplexer returns ``~count_hold_n`` in bit 4 of ``CTRL``.

Each counter is a ripple incrementer, and its path from the event register to the top bit had
about 100 ps of setup slack at SS on 1.2's ECO layout. The NOR and inverter that the hold adds
cost about 60 ps of it. A first patch kept ``count_hold`` uninverted in one flip-flop, whose
inverter drove seven gates over 40 um, and its path to ``count[159]`` missed setup by 31.8 ps
(``make metal-timing``). So the register is stored inverted and cloned into two flip-flops of
group 15, one for the gates of group 15 and one for those of group 2, which gives the hold the
same two gates to the counters as the event itself. On the way, the ``AHEAD`` events read 4.0 ps with
a NAND3 as an inverter, and 20.5 ps with an inverter. The tightest path left, 17.5 ps at SS by the
flow's timing and 26.0 ps by sign-off's, runs from the second flip-flop over 20 um to group 2 and
on to ``count[95]``, the top bit of ``OUT0_CELLS``. The hold there takes the NOR's A input, which
read 1.8 ps faster than B.

Because the hold gates ``event_q``, which the counter takes one edge after the port transfer, the
setting write's own edge W drops the transfer at W and counts the one at W - 1. The release edge R
drops the transfer at R - 1 and counts the one at R.

The patch
~~~~~~~~~

``eco/count_hold_patch.txt`` lists each spare pin and the net that it joins. Net names are those
of 1.2's ECO netlist, which ``eco/release_1_2.sha256`` pins: the patch stops before it connects
anything if a DEF or netlist of the base differs. The two hold flip-flops and the next state take group 15
on ``clk``. The events of the ingress and ``AHEAD`` counters take group 15, and those of
``OUT0_CELLS`` and ``OUT1_CELLS`` and the read-back take group 2. Group 2 serves the APB bridge and
its flip-flops run on ``apb_pclk``, so only its gates are used, with the hold from the second
flip-flop of group 15. Group 6, which lies among the counters, was tried for the ``AHEAD`` events
first, but its tie net's wiring, which stays, hems its gates in, and the router left 14 shorts
there.

==================== ========== ======================================================================
spare                master     pins and nets
==================== ========== ======================================================================
``g015_nand3_0``     NAND3x1    A, B and C ``_033294_`` (enable of the ``CTRL`` clock gate),
                                Y ``count_hold_keep``
``g015_aoi22_0``     AOI22x1    A1 ``_033294_``, A2 ``_033325_`` (data of ``SCRATCH`` bit 4, write data
                                with the reset), B1 ``count_hold_keep``, B2 hold (QN of
                                ``g015_flop_0``), Y ``count_hold_n_d``
``g015_flop_0``      SDFHx2     D ``count_hold_n_d``, QN to the event gates of group 15
``g015_flop_1``      SDFHx2     D ``count_hold_n_d``, QN to the gates of group 2
``g015_nor2_0``      NOR2x1     A ``_013199_`` (QN of ``event_q[0]``), B hold, Y ``event_counted_0``
``g015_nand2_0``     NAND2x1    A and B ``event_counted_0``, Y ``event_counted_n_0``, which takes the
                                counter's loads ``_064014_/A`` and ``_080035_/B3``
``g015_nor2_1``      NOR2x1     A ``_013200_`` (``event_q[1]``), B hold, Y ``event_counted_1``
``g015_nand2_1``     NAND2x1    A and B ``event_counted_1``, Y ``event_counted_n_1``, loads
                                ``_064015_/A`` and ``_080054_/B3``
``g002_nor2_0``      NOR2x1     A ``_000889_`` (``event_q[2]``), B hold, Y ``event_counted_2``
``g002_inv_0``       INVx2      Y ``event_counted_n_2``, loads ``_069967_/A2``, ``_069968_/C``,
                                ``_073588_/B``
``g002_nor2_1``      NOR2x1     A ``net997`` (``event_q[3]`` after its buffer), B hold,
                                Y ``event_counted_3``
``g002_inv_1``       INVx2      Y ``event_counted_n_3``, loads ``_060435_/A2``, ``_067493_/A``,
                                ``_072887_/B``
``g015_nor3_0``      NOR3x1     A ``_000891_`` (``event_q[4]``), B hold, C stays tied low,
                                Y ``event_counted_4``
``g015_inv_1``       INVx2      Y ``event_counted_n_4``, loads ``_063707_/A`` and ``_079870_/B3``
``g015_aoi21_0``     AOI21x1    A1 and A2 ``_000892_`` (``event_q[5]``), B hold, Y ``event_counted_5``
``g015_inv_0``       INVx2      Y ``event_counted_n_5``, loads ``_063708_/A`` and ``_079894_/B3``
``g002_nand2_0``     NAND2x1    A and B ``_039913_``, Y ``read_terms_4``
``g002_aoi21_0``     AOI21x1    A1 hold, A2 ``_029702_`` (decode of offset 0x004), B ``read_terms_4``,
                                Y ``read_terms_4_n``, which takes ``_082100_/C2`` from ``_039913_``
==================== ========== ======================================================================

* The event registers' QN nets keep their scan links. ``_039913_`` is an AND of inverted read
  terms of bit 4 inside the OR term that the core reset forces, so a read in reset still returns 0.
* Ties broken: every input of the 18 gates and flip-flops above leaves its group's tie net, the
  two flip-flops' D inputs included, except C of ``g015_nor3_0``. An OAI21 with B on the group's
  tie-high cell made a faster NOR (24.8 against 20.5 ps on the ``AHEAD`` path), but sign-off's
  frozen check counts a cell that had no connected signal pin as added once it drives a net, and
  ``cells_added`` must stay 0. Nets cut: the six event nets and ``_039913_`` lose the loads listed.
  Nets that gain loads: ``_033294_``, ``_033325_``, ``_029702_`` and the two hold flip-flops' QN
  nets, which keep their scan links. With the 16 new nets and the tie nets of groups 2 and 15, 30
  nets change (``build/metal/patch/changed_nets.txt``). No other net changes.
* Distances, from the middle of each used group (um): group 15 lies 5.6 and 6.3 from
  ``event_q[0]`` and ``event_q[1]``, 7.0 and 6.1 from ``event_q[4]`` and ``event_q[5]``, 5.9 from the
  driver of the clock gate's enable and 8.3 from ``scratch[4]``. Group 2 lies 8.7 from ``event_q[2]``,
  5.5 from the read multiplexer cell ``_082100_``, 3.5 from ``reg_rdata[4]`` and 4.6 to 22.2 from the
  registers of ``OUT0_CELLS`` and ``OUT1_CELLS``, and 19.8 from group 15's second flip-flop.
  ``event_q[3]`` sits at the east egress, 111.5 from group 2, and its buffer ``rebuffer997`` already
  carries the event to the counter.
* Each net that gains a pin is routed whole on M2 to M7 and V1 to V6 with every other wire held,
  with the updated kit's layer RC. A tie net only loses pins. It keeps its wiring but for the V1
  via onto each pin that left it and the wiring that then leads nowhere, because routed again
  whole it moved its vias on the spares that stay, and a V1 via's M1 enclosure is 22 nm tall
  against a horizontal pin bar of 18 nm. For the same reason each new V1 via must lie inside
  its pin. The first routing of the patch changed M1 in five places by up to 18 x 22 nm. No cell is added, removed, moved or resized. A setup or hold miss on a
  patched path is mended with unused spares (a buffer, an inverter pair) or wiring.

Stages
~~~~~~

``make metal`` checks the base against its hashes, connects the spares in the ECO database
(``flow/metal_eco_connect.tcl``), cuts the tie nets back (``scripts/metal_eco_def.py prune``), routes
the nets that gained pins (``flow/metal_eco_route.tcl``), splices their wiring into a copy of the
ECO DEF and checks that nothing else changed (``scripts/metal_eco_def.py``),
and reads the patched DEF into a database (``flow/metal_db.tcl``). A DEF carries no dont_touch
marks, so that session sets them again on the spares that stay spare and on the 70 tie nets. The
views, the spare list with the function of each used spare, and a later metal-only change start
from that database. ``make metal-timing`` times each changed net's worst setup and hold path at SS
and FF in both modes, one session each, against the same paths on the base.

Verification
------------

This specification and a SystemVerilog reference model come before the RTL. The self-checking
top-level testbench compares each cell that leaves with the model, per queue, and checks that no
cell is lost or duplicated. Its runs are workload, latency, hot_queue, conflicts, stalls,
full_buffer, queue_limit, egress_stall, core_reset, apb_reset, registers and same_queue. The
workload run prints the throughput figure and gives the activity for power. The specification's
limit for that figure is 99.0% of one cell per cycle on each egress port under uniform load, which
the sign-off goal ``bench_port_throughput_pct`` holds. The rest of a cycle in a hundred is ties
that neither port can read past. A short test outside
the sign-off bench repeats the workload at ``RESEQ_DEPTH`` 3 and 6. The design review table names
the run that covers each finding.

Derivation of sizes and margins
-------------------------------

Cell estimate
~~~~~~~~~~~~~

=========================================================== =========== ==================
unit                                                        flip-flops  cells (estimate)
=========================================================== =========== ==================
ingress, two                                                1,580       4,000
stamp                                                       420         2,500
allocator with bitmaps                                      1,650       9,000
slices, six                                                 1,610       5,000
tables, two                                                 200         1,200
schedulers and claim                                        630         6,300
read crossbar                                               540         3,500
resequencers at depth 4, skids and output registers         5,260       13,000
APB and registers                                           600         3,000
total                                                       12,490      47,500
=========================================================== =========== ==================

* The resequencers dominate. Each port holds ``RESEQ_DEPTH`` plus five skid entries plus the output
  register, ten cells of about 262 bits at depth 4, which gives about 5,240 flip-flops for both.
* Buffering brings the total to about 54,000 cells, 12,500 of them scan flip-flops.
* One step of ``RESEQ_DEPTH`` adds one 262-bit entry per port and its select, about 1,300 cells.
  Depth 3 gives about 52,700 by this estimate, so no depth in the range reaches 50,000.
* The first synthesis (r01) gave 48,170 to 51,303 cells over depths 3 to 6, about 1,100 cells per
  step, less than estimated because the resequencer and the skid share one pool. Depth 5 comes
  nearest 50,000, with 50,419 cells, so ``RESEQ_DEPTH`` is 5. The design is neither padded nor
  cut.

The planned size of the frozen RTL is 53,460 cells at ``RESEQ_DEPTH`` 5 (synthesis of run r21),
13,257 of them flip-flops. The fixes of review findings R13 to R16 took the RTL at freeze from
50,559 to 53,060 cells (commit 25261b3), and the fix of R17 added 400 more for the third reset
synchronizer and the core side of the register handshake (commit 03bdd09). R18 to R20 changed no RTL.
Each cell serves the function, so this size is kept rather than the estimate of about 50,000.

Outline
~~~~~~~

* Macros take 6 x 33.25 x 84.0 + 4 x 8.36 x 33.6 = 17,880 um2.
* Cells take about 9,300 um2, from 12,500 scan flip-flops at 0.38 um2 and 41,500 other cells at
  0.11 um2.
* At 47% starting utilization the core is (17,880 + 9,300) / 0.47 = about 58,000 um2.
* At 1.5 to 1 that is about 295 x 197 um.
* The row of slices is 6 x 33.25 + 3 x 20 = 260 um long and 84 um tall, which leaves 57 um to the
  north and 56 um to the south.

The cells alone fill about 23% of the area outside the macros. The low density is deliberate. It
leaves room for the four 256-bit buses, the hold buffers at the macro inputs and the ECO's
upsizing.

Channels and buses
~~~~~~~~~~~~~~~~~~

* A channel serves two macros. Its upper half carries both write lanes (512 wires) down from the
  northern region, and its lower half carries both macros' read data (512 wires) down to the
  southern region. Splitting ``wd_in`` and ``rd_out`` between the halves keeps the two groups from
  sharing tracks.
* A 20 um channel offers 416 vertical tracks on M5 and 312 on M7. The M5 and M7 power straps take
  about 30 and 37 of them, so 512 wires use about 77% of the 661 left, with M3 left for the cells
  in the channel.
* The write lanes (512 wires) running east in the 57 um northern region use about 25% of its M4 and
  M6 tracks (1,187 and 890). The two read buses use about the same share of the southern region.
* Each ingress or egress side places 528 signal pins on 98.5 um of edge, a pitch of 187 nm,
  about one pin per four M4 tracks. The south edge takes 103 pins.

Latency
~~~~~~~

From the accepting edge, one cycle each goes to the header register, the admission decision, the
SRAM and descriptor writes, visibility, the pick and table read, the claim, the slice input
register, the SRAM read, the capture register and the output register. The cell leaves at the next
edge, 11 edges after it was accepted. The requirement is 13, which leaves room for one read
crossbar stage.

Port budgets
~~~~~~~~~~~~

* Ingress inputs have 952 - 620 - 30 = 302 ps for the wire and setup of the input register, so
  the input registers sit at the pins.
* ``in*_ready`` has the same 302 ps for clock-to-output and wire, so it comes straight from a
  register at the pin. The core reset synchronizer's second flop closes it through one gate at the
  pin and must meet the same budget, so its path to the pins is timed with the port budgets and
  its clock arrival is held to the port registers' offset from the mean.
* Egress ports have 952 - 430 - 30 = 492 ps. ``out*_ready`` feeds only a short path into
  registers, and ``out*_valid``, ``out*_data``, ``out*_queue`` and ``out*_eop`` come straight from
  the output register.

IR budget
~~~~~~~~~

The macros draw 6 x 9 + 4 x 2 = 62 mW. We estimate the standard cells at about 40 mW at the
workload's activity, of which about half is the clock network and flip-flops of 12,500 registers
at 1.05 GHz and the rest the logic and the four 256-bit buses. The block then draws about 100 mW,
about 145 mA per rail at the nominal 0.7 V. These figures are estimates, and the IR check uses the
workload's activity and the macro figures above.

* Over the block a 50 um bump grid gives about 24 bumps per rail, about 6 mA each.
* A slice macro draws 12.9 mA from 2,793 um2, about twice the block's mean current density, so the
  worst drop lies on the row of slices and the straps over the macros are the densest.
* 2.5% of 0.7 V is 17.5 mV per rail. We split it as follows.

=================================================== ========== ===========
stretch                                             share      at 0.7 V
=================================================== ========== ===========
bump to the worst point of the M8 and M9 mesh       1.0%       7.0 mV
mesh through M7 straps to M5 and M6 straps          0.5%       3.5 mV
straps to M1 and M2 rails, macro M4 pins and cells  0.75%      5.25 mV
reserve                                             0.25%      1.75 mV
total                                               2.5%       17.5 mV
=================================================== ========== ===========

The block is flat and its mesh is fed at the bumps, so the whole 2.5% belongs to this level. A chip
grid between the bumps and this mesh would add further drop and must take its share from this
budget.

Flow margins and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's margins cover what its own timing can miss, measured on whole layouts rather than
estimated.

* Against sign-off on the same database, the flow read setup at SS up to 6.0 ps and hold at FF up
  to 5.4 ps too high on endpoints within 20 ps of failing (r23). The flow chooses the port
  budgets' reference register once the SDC is read on extracted wires, and reads an output delay
  from the side of that register's clock window that sign-off takes: setup from the late arrival
  at SS with reconvergence credit, hold from the early arrival at FF (r26). The ports then agree
  with sign-off within 2.3 ps on the egress outputs and 5.7 ps on the ingress inputs, where the
  rest is the reconvergence credit of the register that each tool picks.
* A reroute after a repair moves slack. The final stage's reroute took up to 7.5 ps of setup, the
  close stage's up to 4.4 ps, and hold moved by 3.1 ps either way at the 1st and 99th percentiles
  (r23, r24).
* Hold is repaired on routed wires only, to 8.5 ps (5.4 + 3.1), and only where it misses.
* Setup repair aims at 27 ps in the final stage and 24 ps in the close stage: release 1.0's
  sign-off slack of 13.4 ps plus the two differences above.
* A recovery stage after the final stage takes out or shrinks hold buffers whose paths keep more
  than the margin plus 2 ps, the shift that its own reroute showed (r25).

The hold buffers that remain pad the ingress inputs. Their minimum input delay of 0 ps counts from
the reference register's early clock arrival, and an input register captures on its own late
arrival. In r27 the input registers clocked at the mean arrival (median offset 0 to 5 ps at FF),
so the hold check itself asks for the padding: the early and late derates between the two clock
paths, 8 ps of hold uncertainty, about 7 ps of library hold time and the 8.5 ps margin. Without
buffers an input's hold at FF read -25 to -49 ps, and a buffer gives about 14 ps. The ingress input
and skid gates can lead the rest of the tree (Clock tree), which gave back about 10 ps at FF on
r27's tree. A larger lead would take the input registers past the port budgets' limit of 47.6 ps
at SS, because a lead from faster cells gains about half as much at FF (``make ingress-clock``,
r29).

ECO margin
~~~~~~~~~~

* A crossbar path runs about 300 um on M4 to M6, and we estimate that wire load and wire RC make
  about 40% of its delay. A 10% rise in capacitance then adds about 4% of an 850 ps path, about
  35 ps.
* On other paths wire makes about 15% of the delay, and they gain about 13 ps.
* Replacing SLVT flip-flops by LVT adds about 12 ps of clock-to-output and setup at SS. Replacing
  the smallest drives by the next size speeds their outputs and loads their drivers more, about
  even on a path.
* We therefore keep 50 ps of setup slack (35 + 12 ps, about 5% of the period) on the crossbar
  paths and 25 ps (13 + 12 ps) elsewhere in the frozen design. These are estimates, and the
  margin kept is recorded in runs/ at freeze.
* The upsizing needs about 1% of the core area, which the 47% utilization leaves in place. Hold is
  checked again at FF after the ECO, because the larger drives shorten some paths by a few ps.

Figures fixed later
~~~~~~~~~~~~~~~~~~~

======================== ==========================================================================
figure                   value
======================== ==========================================================================
cell count               50,419 at the first synthesis (r01), 53,460 planned for the frozen RTL (r21)
``RESEQ_DEPTH``          5, from the first synthesis (r01)
die                      292.68 x 195.75 um (57,292 um2)
core                     290.52 x 193.59 um (56,242 um2), 1.08 um margin
starting utilization     47.0%, (8,564 + 17,882 um2) over the core
RTL freeze               the RTL of commit aa0b617 (50,559 cells)
RTL after R13 to R16     the RTL of commit 25261b3 (53,060 cells, 47.4% starting utilization)
======================== ==========================================================================

The outline comes from the frozen netlist, with scan flip-flops counted at their scan twins, at
47% starting utilization and 1.5 to 1, on whole sites and rows. From the freeze on it is fixed in
the floorplan settings and no longer follows the netlist, and an RTL change needs a reason from a
report, a review or a failing test. The fixes of R13 to R16 were such changes. They added 38
registers and 2,501 cells, mostly small ones, and 0.8% of cell area, so the outline stays.
