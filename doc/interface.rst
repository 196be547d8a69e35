Aosta-PBUF interface specification
==================================

Aosta-PBUF takes 256-bit cells on two ingress ports, holds them in 32 queues and delivers each
queue's cells in order on one of two egress ports. All cell ports run on ``clk`` at 1.05 GHz and
move at most one cell per cycle. Registers are reached over APB on ``apb_pclk``, which is
asynchronous to ``clk``.

Edge k is the rising edge of ``clk`` that ends cycle k. A transfer on a valid/ready pair happens at
an edge at which valid and ready are both high, and at no other edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 952 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, may change at any time, asserted and released through a synchronizer
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``, may stop between transfers
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low, may change at any time, asserted and released through a synchronizer
   * - ``in0_valid``, ``in1_valid``
     - in
     - 1
     - ``clk``
     - a cell is offered
   * - ``in0_ready``, ``in1_ready``
     - out
     - 1
     - ``clk``
     - the port can take a cell at this edge, from a register
   * - ``in0_data``, ``in1_data``
     - in
     - 256
     - ``clk``
     - cell contents, carried unchanged
   * - ``in0_queue``, ``in1_queue``
     - in
     - 5
     - ``clk``
     - queue number, bit 4 selects the egress port
   * - ``in0_eop``, ``in1_eop``
     - in
     - 1
     - ``clk``
     - end of packet, carried unchanged and not interpreted
   * - ``out0_valid``, ``out1_valid``
     - out
     - 1
     - ``clk``
     - a cell is offered, from the output register
   * - ``out0_ready``, ``out1_ready``
     - in
     - 1
     - ``clk``
     - the link takes the cell at this edge
   * - ``out0_data``, ``out1_data``
     - out
     - 256
     - ``clk``
     - cell contents
   * - ``out0_queue``, ``out1_queue``
     - out
     - 5
     - ``clk``
     - queue number of the cell, bit 4 constant (0 on port 0, 1 on port 1)
   * - ``out0_eop``, ``out1_eop``
     - out
     - 1
     - ``clk``
     - end of packet as received
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address, 4 KB window
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - high for exactly the last cycle of each transfer
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses both reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - both
     - chain n on bit n, chains 0 to 6 on ``clk`` and chain 7 on ``apb_pclk``

============ ============ ============== ===================================================
mode         ``scan_en``  ``scan_mode``  clocks
============ ============ ============== ===================================================
``func``     0            0              ``clk`` 952 ps, ``apb_pclk`` 10 ns
``shift``    1            1              both 10 ns
capture      0            1              test patterns only
============ ============ ============== ===================================================

In ``func`` both test inputs must be held at 0. ``scan_out`` has no meaning outside ``shift``.

Queues
------

A cell sent with queue number q is delivered on egress port q[4] with ``out*_queue`` equal to q.
Bits 3:0 select one of the 16 queues of that port. ``out0_queue[4]`` is the constant 0 and
``out1_queue[4]`` the constant 1. Both ingress ports accept all numbers from 0 to 31.

A queue holds at most 64 cells. The buffer holds at most 1,536 cells (six slices of 256), which is
less than 32 full queues, so the buffer can fill before any queue does.

Ingress ports
-------------

* The block samples ``in*_data``, ``in*_queue`` and ``in*_eop`` at the transfer edge.
* ``in*_ready`` comes from a register and never depends on ``in*_valid``. The sender may raise or
  drop ``in*_valid`` in any cycle.
* Each cell taken is delivered exactly once, unless a core reset discards it.
* Each port holds up to three accepted cells that wait for admission (input register, skid entry
  and header register). ``in*_ready`` is set at each edge for the next cycle. It is high when the
  port is enabled and the cells held in the three registers, plus one if ``in*_ready`` was high in
  the ending cycle, less one if the header cell is admitted at this edge, are at most two.
* ``in*_ready`` is low while the core is in reset and while the port is disabled in ``CTRL``, from
  the edge after the one at which ``CTRL`` changes. Cells already accepted on a disabled port are
  still admitted and delivered.
* A port accepts one cell per cycle for as long as its cells are admitted at that rate, which holds
  while their queues, the buffer and the descriptor write queue of their egress port have room.
  That queue writes at most one even and one odd descriptor per cycle, in admission order, so two
  ingress ports that feed one egress port can each be held to about half rate when their cells'
  sequence numbers have equal parity.

Egress ports
------------

* ``out*_valid``, ``out*_data``, ``out*_queue`` and ``out*_eop`` come from the output register.
  No output depends on ``out*_ready`` within the cycle.
* Once ``out*_valid`` is high it stays high, with the same cell, until the cell leaves. Only a core
  reset drops it, and the cell is then discarded.
* ``out*_data``, ``out*_queue[3:0]`` and ``out*_eop`` have no meaning while ``out*_valid`` is low.
* ``out*_ready`` may change in any cycle. While it is low the port holds its cells and loses none.
* Under uniform load over all 32 queues, with both ingress ports full and ``out*_ready`` high, the
  lower of the two egress ports delivers a cell in at least 99% of cycles once the buffer has
  filled (figure ``port_throughput_pct``).
* A single backlogged queue is delivered at one cell per cycle.
* With one backlogged queue on each egress port the two heads often meet in one slice. A port
  that reads the cell behind its head then reads the head in the next cycle, so each port still
  delivers close to one cell per cycle. No figure is required for this load. The estimate with
  independent random slices is 96.4% of cycles per port.
* While a port is disabled in ``CTRL`` it starts no new pick. Cells whose reads are in flight
  still leave, in order. A head whose read was lost to a slice conflict is picked again only after
  the port is enabled, and a cell read ahead of it stays in the resequencer until then.

Order
-----

* The cells of one queue leave in sequence order. Sequence numbers are given at admission.
* The cells of one queue leave in the order in which they were accepted, over both ingress ports.
  Of two cells accepted at the same edge, port 0's cell leaves first.
* This holds under back-pressure as well. A header cell waits while the other ingress port still
  holds a cell of the same queue that was accepted at an earlier edge, or at the same edge on port
  0. Port 1's cell may be admitted at the same edge as that cell of port 0, with the next sequence
  number.
* There is no order between queues, and none between the two egress ports.
* ``in*_eop`` is not interpreted. Packets sent to one queue from both ingress ports at once
  interleave at cell level, and keeping them apart is the sender's job.

Latency
-------

A cell that enters an empty queue and meets no contention leaves 11 cycles after it is accepted.
It is accepted at edge 0, ``out*_valid`` rises after edge 10, and the cell leaves at edge 11 with
``out*_ready`` high. The requirement is at most 13 cycles (figure ``empty_queue_latency_cycles``).

Contention adds cycles. A cell can wait for a place in its queue or in the slices, for its
descriptor write (one cycle when a read of the same table word falls in that cycle), for a read
lost to a slice conflict, behind queues ranked above it, and for ``out*_ready``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two ingress cells for one queue in one cycle, queue at 62 or fewer
     - Both are admitted at one edge when the write queue of their egress port has space and two
       slices can take a write. Port 0's cell takes the lower sequence number and leaves first.
   * - two ingress cells for one queue, queue at 63
     - The older one is admitted, port 0's when both were accepted at one edge. The other waits
       for the next place. No cell is overwritten.
   * - a queue held at 63 with both ingress ports waiting on it
     - A single free place goes to the older of the two waiting cells, and when two places are
       free both cells are admitted. Both ports progress, in acceptance order.
   * - a queue at 64
     - Its next cell waits in the header register of its ingress port. Later cells on that port
       wait behind it, for any queue and either egress port. The other ingress port is held only
       by its cells of queues that have an older cell waiting on the first port.
   * - a cell of one queue on each ingress port, the older one held up
     - The younger cell waits in its header register until the older one is admitted, so the
       queue keeps the acceptance order. Both are admitted at one edge when the older one is port
       0's header cell and both fit.
   * - one slice place left for two admissible cells
     - For cells of two queues, one is admitted by a rotating pointer between the ports, which
       moves to the port that lost each such contest. Port 0 wins the first after reset. For one
       queue, the older cell is admitted. The other waits.
   * - two cells admitted in one cycle
     - They go to two different slices, the two least occupied that are neither claimed nor full.
   * - the buffer full (1,536 cells)
     - No cell is admitted. Each ingress port's ready falls once its three places are taken.
       Admission resumes as reads free places, and no cell is lost.
   * - two egress heads in one slice
     - The port whose cell behind its head lies in another slice reads that cell, and the other
       port reads its head. When both or neither could, the port that lost the last such conflict
       reads its head, and the other reads its cell behind if it can. A port loses its read only
       when both heads and both cells behind them lie in one slice. After a reset, port 0 keeps
       its head at the first tie. A port that read the cell behind its head claims the head
       again in the next cycle, by the same rule, when its next pick is of the same queue.
   * - a read and a write on one slice in one cycle
     - The read goes ahead and the write is placed in another slice. Reads never wait for writes.
   * - a write to an address freed by a read
     - The address is free from the read's claim edge, and any later write to it reaches the SRAM
       after the read.
   * - a descriptor write and a read of one table word in one cycle
     - When the word is read for a head, the write waits one cycle, the read returns the word as
       it was, and the cell becomes visible one cycle later. When it is read for the cell behind a
       head, the write goes ahead and that cell is not read ahead in that cycle.
   * - two descriptors for one egress port with equal parity in one cycle
     - They are written on consecutive cycles, in admission order.
   * - a cell read ahead of its head
     - It waits in the resequencer until its head has left. Its queue's fill falls by two when the
       head departs.
   * - an egress port stalled (``out*_ready`` low)
     - The output register holds its cell, and at most ``RESEQ_DEPTH`` + 5 more (10 at the
       default depth of 5) enter the resequencer's entries. The port then starts no read, and its
       queues fill up to 64 cells each. The first cell for a full queue then holds its ingress
       port, so both ingress ports can stop and the other egress port can run dry. When
       ``out*_ready`` returns, the stalled port resumes at once, and the other port as soon as
       the ingress ports bring its cells again. No cell is lost.
   * - a short queue beside a longer one on one port
     - The longer queue is served first. A short queue has no bound on its wait while a longer
       queue of its port stays at least as long.
   * - an APB access during or right after a reset
     - See the reset section below.

Resets
------

Each reset acts with its clock running and may be asserted at any time, also between clock
edges. Each is sampled by its own clock through two flip-flops, so that assertion and release both
take effect at clock edges and no output changes between edges. A reset must stay low for at
least four cycles of its clock.

Core reset alone (``rst_n`` low, ``apb_presetn`` high):

* Let edge S be the first ``clk`` edge that samples ``rst_n`` low. This is the first edge after
  the fall, or the next one when the fall comes within a setup time of that edge.
* Transfers at edges up to S + 1 are normal. A cell accepted at S or S + 1 is then discarded by
  the reset, and a cell that left at S or S + 1 has left.
* ``in*_ready`` and ``out*_valid`` fall just after edge S + 1 and stay low until the reset ends.
  No cell transfers at edge S + 2 or later while ``rst_n`` is low. The core's registers take their
  reset values from edge S + 2.
* All cells in the block are discarded. Queues, slices and sequence numbers return to empty and 0,
  the counters to 0, ``CTRL`` to 0x0000_000F and ``SCRATCH`` to 0.
* APB transfers go on through a core reset with their usual wait states. The core side takes
  each transfer at one ``clk`` edge, at least two ``clk`` cycles after the transfer's setup edge
  and at least three ``apb_pclk`` cycles before the edge at which it ends. A transfer taken at an
  edge from S + 2 up to the edge at which the core leaves reset ends with ``apb_pslverr`` high
  and ``apb_prdata`` 0, and has no effect. A transfer taken at an edge up to S + 1, or after the
  core leaves reset, ends normally, and a read taken up to S + 1 returns the value from before
  the reset.
* A write that ends normally and was taken at an edge up to S + 1 loses its effect to the reset,
  since the reset clears all core registers. No transfer is taken twice, however short the reset.
* After ``rst_n`` rises, the core leaves reset at the second ``clk`` edge and ``in*_ready`` rises
  at the third, so the first cell can transfer at the fourth edge. When ``rst_n`` rises close to an
  edge, each of these can come one edge later. A sender must wait for ``in*_ready`` as usual.
* An APB transfer taken by the core side in the edges around the release ends either as in reset
  or normally, never partly. Later transfers are normal.

APB reset alone (``apb_presetn`` low, ``rst_n`` high):

* ``apb_presetn`` is sampled by ``apb_pclk`` in the same way. A transfer that completes at an
  ``apb_pclk`` edge up to the second one that samples ``apb_presetn`` low completes normally.
  ``apb_pready`` falls just after that edge, and no transfer completes at a later edge while
  ``apb_presetn`` is low.
* The core keeps moving cells with its present ``CTRL``, and counters keep counting. While
  ``COUNT_HOLD`` is set they stay held, and the bit stays set.
* A transfer in progress is abandoned. The master may drop its transfer at any ``apb_pclk`` edge
  while ``apb_presetn`` is low, and does not continue it after ``apb_presetn`` rises. A write that
  the core had already performed keeps its effect, and one that it had not is lost. A write
  therefore acts once or not at all.
* The first transfer after ``apb_presetn`` rises completes normally. It can take extra wait
  states while the core side finishes the previous handshake.

Both resets together act as a core reset and an APB reset. At power-up both resets must be asserted
with both clocks running. Until just after edge S + 1 of that first reset (and the matching
``apb_pclk`` edge) the block's outputs, ``in*_ready``, ``out*_valid`` and ``apb_pready`` included,
are undefined, and the neighbours must not take a transfer from them.

APB transfers
-------------

The APB port follows APB3 with wait states and ``apb_pslverr``. Each access crosses to the core
domain and back. A transfer has three or four wait states, depending on the phase of the two
clocks, and up to six when its setup phase starts in the cycle right after the previous transfer
ends. A master must rely only on ``apb_pready``.

* ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers on ``apb_pclk``.
  ``apb_prdata`` is 0 except with ``apb_pready`` on a read, and in the ``apb_pclk`` cycle after
  the second edge that samples ``apb_presetn`` low, when it can hold the data of the read that the
  reset abandons.
* Accesses are 32 bits. An address with ``apb_paddr[1:0]`` other than 0 is unmapped.
* A read of an unmapped offset returns 0 and ends with ``apb_pslverr`` high.
* A write to an unmapped offset or to a read-only register is ignored and ends with
  ``apb_pslverr`` high.
* Any write to a counter clears it and ends without error, whatever the write data. An event in
  the cycle of the clear counts after it, and the counter then reads 1.
* Bits of ``CTRL`` above bit 4 read 0 and ignore writes without error. Release 1.2 has no bit 4,
  and ignores bits above bit 3 in the same way.
* A change of ``CTRL`` has taken effect on the ports by the time its write transfer completes.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 14 38

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5042_5546
     - identification, "PBUF" in ASCII
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_000F
     - bit 0 ingress 0 enable, bit 1 ingress 1 enable, bit 2 egress 0 enable, bit 3 egress 1
       enable, bit 4 ``COUNT_HOLD`` (release 1.3)
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0x0000_0000
     - free for software
   * - 0x010
     - ``IN0_CELLS``
     - RO, write clears
     - 0
     - cells accepted on ingress 0
   * - 0x014
     - ``IN1_CELLS``
     - RO, write clears
     - 0
     - cells accepted on ingress 1
   * - 0x018
     - ``OUT0_CELLS``
     - RO, write clears
     - 0
     - cells delivered on egress 0
   * - 0x01C
     - ``OUT1_CELLS``
     - RO, write clears
     - 0
     - cells delivered on egress 1
   * - 0x020
     - ``OUT0_AHEAD``
     - RO, write clears
     - 0
     - reads of the cell behind the head on egress 0
   * - 0x024
     - ``OUT1_AHEAD``
     - RO, write clears
     - 0
     - reads of the cell behind the head on egress 1
   * - 0x040 + 4 s, s = 0 to 5
     - ``SLICE_OCC[s]``
     - RO
     - 0
     - cells held in slice s, 0 to 256
   * - 0x080 + 4 q, q = 0 to 31
     - ``QUEUE_FILL[q]``
     - RO
     - 0
     - fill of queue q, 0 to 64, with q = {port, queue}

Every other offset is unmapped.

* The counters are 32 bits wide and wrap. A read includes all events that completed before the
  transfer began, and none that completed after it ended, except the events that the counter hold
  drops (release 1.3, below).
* After a clearing write, a counter holds the events since the core performed the write, which
  lies between the start and the end of that transfer, less those dropped by the hold.
* ``SLICE_OCC[s]`` counts a cell from its admission edge until the edge at which its read enters
  the slice.
* ``QUEUE_FILL[q]`` counts a cell from its admission edge until its read is claimed. A cell read
  ahead stays counted until its head is read. Cells waiting in the ingress ports are in neither
  count.
* When no cell moves, the sum of ``QUEUE_FILL`` exceeds the sum of ``SLICE_OCC`` by the cells held
  in the resequencers, and a full buffer shows 256 in each ``SLICE_OCC``.

Counter hold
------------

Release 1.3 adds bit 4 of ``CTRL``, ``COUNT_HOLD``. The six event counters cannot be read at one
instant, since each read is a transfer of its own while cells keep moving. While ``COUNT_HOLD`` is
1 the six counters keep their values and the events of that time are dropped, not counted later.
The bit resets to 0, so ``CTRL`` still resets to 0x0000_000F.

Let W be the ``clk`` edge at which the core performs the write that sets the bit, and R the edge
at which it performs the write that clears it. Each lies between the start and the end of its
transfer, as for any write.

* An event at an edge up to W - 1 is counted. An event at edges W to R - 1 is dropped, so an event
  at the edge that performs the setting write is not counted. Counting resumes with the events at
  edge R.
* An event of ``IN*_CELLS`` and ``OUT*_CELLS`` is a cell transfer on its port, at the edge of the
  transfer. An event of ``OUT*_AHEAD`` is a read of the cell behind the head, at the edge at which
  that read enters the slice, one edge after its claim.
* A write to a counter during the hold clears it, and the counter reads 0 until the release. Unlike
  a clear without the hold, no event in the clearing cycle counts.
* ``CTRL`` reads the bit back in bit 4. A write of the bit that keeps its value changes nothing.
* A core reset alone clears the bit, with the counters, from edge S + 2. An APB reset alone keeps
  the bit and the held counters.
* The first transfer after either reset ends acts as described in the reset section, also when it
  accesses ``CTRL`` or a counter.

Every write to ``CTRL`` sets the four enables and the hold together, so software changes ``CTRL``
by read-modify-write. A write of 0xFFFF_FFF0 disables all four ports and sets the hold, which a
1.2 block ignored. A consistent interval is taken in four steps:

#. Set the hold (read ``CTRL``, write it back with bit 4 set).
#. Read the six counters.
#. Clear the six counters.
#. Release the hold (write ``CTRL`` back with bit 4 clear).

All six counters then count from the same edge R. Taken on an empty block, the sum of
``IN0_CELLS`` and ``IN1_CELLS`` equals the sum of ``OUT0_CELLS`` and ``OUT1_CELLS`` whenever the
block is empty again. Events during a hold are lost and the sums then disagree until the
counters are cleared: cells accepted during a hold leave the egress sum above the ingress sum
once they leave, and cells that leave during a hold leave it below.
