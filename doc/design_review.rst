Aosta-PBUF design review
========================

The review was made against the requirements and the plan before design work began. Concrete
cases were worked through the plan cycle by cycle and its budgets were recomputed. Only faults that
could be shown with a failing case were kept, and the plan carries the fixes below. Items M1 to M3
came later from the Murphi models of the egress side ("Egress ordering models"), items R13 to
R16 from a second review of the plan, and items R17 to R20 from a review of the changed
architecture (R13 to R16) against the requirements and the plan. The cases of both later reviews
were run on the design as built. Bench runs
are named by their ``+test=NAME`` argument, and model runs by their names in ``model/run``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A queue picked at edge 5 and again at edge 6. The second pick cannot see the first claim, so
       advancing the pointer at the claim reads cell 0 twice, and advancing it at the pick reads
       cell 1 twice after a read ahead. Forbidding back-to-back picks halves a lone queue's rate,
       below the link's 781 M cells/s.
     - serious
     - The pick advances the departure pointer. When a claim does not read its head, the queue's
       pick in flight is cancelled and the queue picks its head again first.
     - ``make model`` (pipeline, messages), ``model/run planted`` (pipeline_no_cancel,
       messages_no_cancel), ``+test=hot_queue`` (a lone queue picked every cycle),
       ``+test=conflicts`` (a read ahead followed by a pick of the same queue, on every queue of
       both ports)
   * - R2
     - Sequence numbers 0, 1 and 2 enter an empty queue on consecutive edges. The pick of 0 reads
       word ``{q, 000}`` at the edge where the descriptor of 2 is written into another lane of it.
     - serious
     - A descriptor write whose word is read in that cycle waits one cycle, and visibility follows
       the completed write.
     - ``+test=latency`` (bursts of 2, 3, 4 and 8 cells into an empty queue, with the register
       file model returning unknown data on a read of a word written at that edge),
       ``+test=hot_queue`` and ``+test=same_queue`` (queues fed every cycle). The models leave the
       write queue out.
   * - R3
     - Both heads in one slice and the winner's cell behind its head in the same slice. The
       last-conflict rule leaves one port without a read in about 1.4% of cycles, so it delivers in
       about 98.6% of cycles, below the 99% goal.
     - serious
     - The port whose cell behind is readable reads it, and the other reads its head. The
       last-conflict rule decides only when both or neither can. The loss falls to about 0.23% per
       port.
     - ``+test=conflicts`` (all four cells in one slice, and each port reading ahead, with exact
       ``OUT*_AHEAD`` counts), ``+test=workload`` (``port_throughput_pct`` at least 99),
       ``make depth`` (``RESEQ_DEPTH`` 3 and 6), ``model/run planted`` (pipeline_shared_slice)
   * - R4
     - A two-entry output skid. When ``out*_ready`` falls at edge t, the picks of edges t-4 to t are
       in flight, and each read ahead leaves one cell of backlog, so cells are lost. Credits for two
       entries halve the rate.
     - serious
     - Five skid entries per port beside the resequencer. Picks stop when the cells held plus the
       reads in flight would exceed them. The size estimate was corrected. M1 replaced this fix.
     - as M1
   * - R5
     - A queue at 63 with both ingress ports on it. A "holds 64" check admits both, the second cell
       takes a sequence number 64 above the head's and overwrites its descriptor. Giving the place
       to port 0 every time starves ingress 1.
     - serious
     - Two cells for one queue only at 62 or fewer. A single place goes by a rotating pointer, and
       since R15 to the older cell when both are of one queue. Fill falls only when the head
       departs.
     - ``+test=queue_limit`` (queue 5 held at 64 with both ingress ports on it, single places
       shared between the ports), ``+test=same_queue`` (both ports into one queue at one edge)
   * - R6
     - Registers behind clock gates enabled only by their load see no edge during reset.
       Configuration stays unknown after power-up, and a valid skid or read-ahead entry survives a
       core reset, so a cell from before the reset leaves after it.
     - serious
     - Every clock gate's enable includes the synchronized reset.
     - ``make four-state-reset`` (RTL and placed netlist from an unknown state, with a core reset
       under traffic), ``+test=core_reset`` (with egress 1 stalled, so that its entries hold cells
       at the reset)
   * - R7
     - The 620 ps budget on ``in*_ready`` seemed to leave no room for a 200 to 240 ps clock
       insertion delay from the south edge.
     - no fault
     - None needed. Port budgets count from the mean clock arrival at the block's registers, so the
       insertion delay cancels. A port register must stay within 5% of the period of the mean.
     - ``make early`` (port budgets at placement), clock reports of the routed runs r05, r07 and
       r08 (port registers within 34 ps of the mean). The whole sign-off has not run.
   * - R8
     - ``in*_ready`` and ``out*_valid`` registers with synchronous reset fall only at the first edge
       after the reset asserts, so one transfer is taken into the reset.
     - minor
     - These outputs and ``apb_pready`` are gated by the synchronized reset before their pins. The
       first fix gated them with the asynchronously asserted reset, which R16 replaced.
     - ``+test=core_reset`` (reset asserted between edges with cells offered and accepted),
       ``+test=apb_reset`` (APB reset between edges near the end of a transfer)
   * - R9
     - With ``out1_ready`` held low, port 1's queues fill, both ingress ports stop at the first cell
       for a full queue, and egress 0 runs dry. Ranking also gives a short queue no bound.
     - minor
     - None in the design. Both are consequences of the required service and are stated in the
       specification.
     - ``+test=egress_stall`` (egress 0 runs dry while egress 1 is stalled, both ports deliver in
       at least 98% of 600 cycles after the release, then the ranked order of each port)
   * - R10
     - Macro inputs need 50 ps of hold (55 ps with the derate) plus 8 ps of uncertainty, and a scan
       flip-flop at FF gives about 40 ps, so about 2,170 macro inputs miss hold by 15 to 27 ps.
     - minor
     - Each macro's clock pin is driven one tree level above its input registers' leaf, about 25 ps
       earlier, and the channels keep room for hold buffers.
     - hold at FF in the routed runs r05, r07 and r08 (+4.8 ps or more). The macro clocks did
       not come 25 ps early there, and hold repair covers the macro inputs. The whole sign-off has
       not run.
   * - R11
     - With a five-entry skid and cells at 0.11 um2, the estimate is about 54,000 cells at depth 4
       and 52,700 at depth 3, so no depth reaches 50,000, and the core grows to about 295 x 197 um.
     - minor
     - Estimate and outline corrected. The first synthesis sets the depth nearest 50,000, and any
       remaining difference corrects the planned size.
     - r01 (``RESEQ_DEPTH`` 5 at 50,419 cells), r04 (outline at 47% starting utilization)
   * - R12
     - A register stage added on the write crossbar makes a write reach the SRAM one edge later, on
       the edge of a later claim's read of the same slice.
     - minor
     - An extra stage goes on the read crossbar. A write-side stage needs a matching stage between
       the claim and the slice input register. The specification states which stages exist.
     - all bench runs at the pipeline as built, ``+test=latency`` (11 cycles)
   * - M1
     - ``out*_ready`` low with no conflicts. Every read is in order and needs the skid, but the stop
       of picks also counts the resequencer's entries, so at depth 4 the port takes nine cells
       against five skid entries (case 1 of the models). Six reads can also be past the pick when
       ``out*_ready`` falls.
     - serious
     - One pool of ``RESEQ_DEPTH`` + 5 entries per port for cells read ahead and cells in order.
       Picks stop unless the held entries, the reads from the fetch to the capture stage and one
       more fit in the pool.
     - ``model/run planted`` (pipeline_pooled_credits, messages_pooled_credits). The runs of
       ``make model`` check separate credits, not the pool. ``+test=stalls``,
       ``+test=egress_stall`` and ``+test=conflicts`` hold ``out*_ready`` low without loss, but no
       bench run checks the pool's bound exactly.
   * - M2
     - A re-pick after a read ahead loses its claim again without a read. When the read-ahead mark
       travels only with the drop of the read ahead, the next re-pick does not step over the held
       cell and reads it twice (case 2 of the models).
     - serious
     - A read-ahead mark per queue, set when the cell behind the head is read and cleared only when
       the head is read. A failed claim restores it.
     - ``make model``, ``model/run planted`` (pipeline_mark_cleared, messages_mark_dropped). The
       bench does not set up case 2 on purpose.
   * - M3
     - A read ahead makes the pick of the same queue in that cycle stale, and its drop leaves the
       next cycle without a claim (case 3 of the models). With one backlogged queue per port and
       cells in random slices, the models' claim-rate estimate gives 0.917 reads per cycle.
     - minor
     - First accepted, since the uniform workload met the goal. R13 showed the loss and the fix.
     - as R13
   * - R13
     - Port 0 reads the cell behind its head because port 1 took the head's slice. Its pick of the
       same queue in the next cycle is dropped, and the re-picked head claims a cycle later, so one
       claim slot stays empty. With one backlogged queue per port and random slices the heads meet
       in about a sixth of cycles, and a port reaches about 92%. Under uniform load the next pick
       is rarely of the same queue, and the workload gives 99.50%.
     - serious
     - The claim unit keeps the head descriptor for a cycle and retries the head in the dropped
       pick's slot. The dropped pick has already moved the queue past both cells, so nothing is
       rewound. The models' estimate with random slices rises from 0.917 to 0.964 reads per cycle,
       and the rest are ties that neither port can read past.
     - ``+test=hot_queue`` (one queue per port with cells in irregular slices, figure
       ``hot_pair_random_pct``, at least 99%, which the design before the fix missed with 92.5%),
       ``make model`` (retry in both models), ``+test=workload`` (99.58%)
   * - R14
     - ``out0_ready`` low at depth 4. With a separate five-entry skid the stop of picks either lets
       four more in-order reads in than the entries hold, or, counting the skid alone, stops picks
       at full rate and leaves a gap after each read ahead.
     - serious
     - Already fixed as M1. One pool of ``RESEQ_DEPTH`` + 5 entries holds cells read ahead and cells
       in order, picks stop on the pool's count, and reads ahead stay limited to ``RESEQ_DEPTH``.
     - ``+test=egress_stall`` (the pool's bound), ``+test=stalls`` (release after a long stall with
       reads ahead), ``+test=workload``, ``make depth``
   * - R15
     - Queue 3 is full. Ingress 0 takes X for queue 3 and then A, the last cell of a packet for queue
       5. Ingress 1 takes B, the first cell of the next packet for queue 5, a cycle later. X holds
       A in ingress 0, and B is stamped first, so queue 5 delivers B before A.
     - serious
     - Every held ingress cell counts the other port's older cells. A header waits while one of
       them is of its queue, port 0 first at one edge. The order is specified at the ports.
     - ``+test=same_queue`` (the case as given, and shared queues under back-pressure), strict
       acceptance order checked in every run
   * - R16
     - The block is reset alone while its neighbours run. With the reset asserted asynchronously
       and gated at the pins, ``out0_valid`` and ``in0_ready`` change between edges and can reach a
       neighbour's flip-flops inside their setup window, so one counts a transfer and another does
       not.
     - serious
     - The reset synchronizers retime the assertion as well. The ports close just after the edge
       before the units take their reset values, from a flip-flop.
     - ``+test=core_reset`` and ``+test=apb_reset`` (resets at several points in a cycle, pins
       stable between edges), timing of the closed ports in both modes
   * - R17
     - A core reset alone of 4 to 16 ``clk`` cycles falls while an APB write's handshake is in flight.
       The bridge sees the reset through its synchronizer and ends the write with
       ``apb_pslverr``, but the core leaves reset while the request is still high and performs the
       write, so ``SCRATCH`` keeps a value whose write was reported as failed. The reset also
       clears the core's acknowledge while the request is high, so a request can be answered twice.
     - serious
     - The core's side of the handshake follows the APB reset, through a synchronizer of its own in
       the core domain, and no longer the core reset. The bridge no longer watches the core reset
       and ends every transfer on the acknowledge. During a core reset the core's side answers
       each request with an error and no effect.
     - ``+test=core_reset`` (core resets of 4, 5, 8, 16 and 30 cycles falling at every cycle of a
       read's or write's handshake, then back-to-back reads of ``ID`` and ``SCRATCH``; 30 of 610
       cases failed before the fix)
   * - R18
     - ``in*_ready`` and ``out*_valid`` are gated by the synchronized core reset at the pins. The
       second synchronizer flop is then a start point of the ingress ready path, whose budget is
       302 ps, and the plan gave that path no budget.
     - minor
     - The path is timed with the port budgets and its flop's clock arrival is held with the port
       registers. It meets them (r19: 83.4 ps of setup slack at SS to ``in0_ready``, 125.8 ps to
       ``out1_valid``). The plan's port budgets now name it.
     - sign-off timing (port budgets and clock offsets at the port registers)
   * - R19
     - The workload run gives 99.58% at depth 5 (99.40% at 3 and 99.47% at 6), while the plan
       asked for one cell per cycle and gave no pass figure.
     - minor
     - The pass figure is the specification's limit, at least 99.0% on each egress port under
       uniform load, held by the sign-off goal. Full rate would need the allocator to avoid the slice
       of a cell's predecessor, which the plan declines.
     - ``+test=workload`` (goal ``bench_port_throughput_pct``), ``make depth``
   * - R20
     - At power-up with ``rst_n`` low, both synchronizer flops start unknown, so ``in*_ready`` and
       ``out*_valid`` are unknown through the second edge, and the plan did not say so.
     - minor
     - The plan and the interface specification state that each clock must run during its reset,
       that the ports are defined from just after the second edge that samples the reset low, and
       that the neighbours hold ``valid`` and ``psel`` low until then.
     - ``+test=core_reset`` and ``+test=apb_reset`` (the bench judges the ports from that edge on),
       four-state reset check

Release 1.2 plan
----------------

The plan's section on spare cells, with the macro clock lead and the ingress hold buffers that
release 1.2 also takes up, was reviewed against the specification and release 1.1. Items S1 to S5
were found in the plan before the insertion script was written, items S6 to S13 by a review of
the written section that worked concrete changes and every later flow stage through it, and items
S14 and S15 by a trial patch on the close database.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A spare flip-flop with a tied clock fails sign-off's constrained check, and one off the scan
       chains fails the scan shift check and the rule that every flip-flop but the reset
       synchronizers is scanned.
     - serious
     - Spare flip-flops are scan flip-flops of a drive that the kit update keeps, clocked from the
       tree and stitched into a chain of their clock. They are never dont_touch (S8).
     - scan shift of every chain on both final netlists, sign-off constrained and timing checks
       (r30)
   * - S2
     - The database writes FIRM and LOCKED cells as FIXED in the DEF, so the comparison of the
       abstract with the previous release counts the spares as added fixed cells and fails.
     - serious
     - The comparison takes the fixed cells other than the spares, and compares the spares'
       places with their hand-off list.
     - ``make release-compare`` against 1.1, ``make release-compare-selftest`` (r30)
   * - S3
     - Recording the figures and then committing them makes the release commit a child of the
       recorded run's commit. A release run on the earlier commit compares against 1.1's figures,
       and the spares' area alone exceeds the record's tolerance.
     - serious
     - The commit of the recorded figures is the release commit, and a fresh clone of it runs
       ``make signoff`` with the release bars end to end.
     - the release run record
   * - S4
     - A setup target within 5 ps of 1.1's +37.4 ps asks for about 19 ps more than the flow's
       margins keep (+13.4 ps at sign-off), and raising the margins runs into the cell-area cap.
     - serious
     - The target is release 1.0's +13.4 / +9.5 ps, which the margins are derived to keep. A loss
       of more than 5 ps against 1.1 is explained path by path in the run record.
     - the release run record
   * - S5
     - The plan said the slices reach their clock lead within 7 ps. In r27 slice 3 was 8.8 ps off.
     - minor
     - Figure corrected. The bound of 10 ps covers all ten macros after the tree changes.
     - ``make macro-lead`` at SS and FF (r30)
   * - S6
     - The metal-only ECO routed its new nets with every other net held as fixed wiring. The
       router also moves neighbouring wires and clock trunks whatever their wire type, so a new
       status bit would rewire nets that must stay.
     - serious
     - The changed nets are routed in a scratch session read from the released DEF, in which every
       other net is special with its shapes as special wiring, and their wiring is merged into the
       patched DEF.
     - ``make spare-patch-trial`` and ``make spare-patch-signoff`` on the close database (r29)
   * - S7
     - The spare gates and the tie nets are dont_touch, and a dont_touch instance or net refuses a
       new connection (ODB-0370, ODB-0372), so the ECO could not reconnect a spare.
     - serious
     - The ECO clears the marks on each spare that it uses and on that group's tie net, and sets
       them again on what stays spare. The marks live in the database only, so the connections
       are made there and the routing session reads the DEF written from it.
     - ``make spare-patch-trial`` (r29)
   * - S8
     - The plan marked the spare flip-flops dont_touch once the tree was built. The tree stage
       restitches the chains and buffers the ports after that, and both stopped with ODB-0370 on
       a spare flip-flop's SI or SE pin.
     - serious
     - Spare flip-flops are never dont_touch. They keep their master and place because they are
       fixed and no repair sizes them, and the spare report compares every spare with the list
       written at insertion.
     - tree stage and ``make spare-report``, ``make spare-report-eco`` (r29, r30)
   * - S9
     - With a majority vote for each group's clock, the three groups among the APB bridge's
       registers all took ``clk`` (184 to 29 and similar), so a change in the bridge had no spare
       flip-flop on ``apb_pclk``.
     - serious
     - The registers on ``apb_pclk`` are covered by groups of their own.
     - spares stage report (three groups on ``apb_pclk``) and chain 7's length (r29)
   * - S10
     - The plan's cover at 20 um gives 47 groups, 1.1% of the cell area and 0.7% more clock sinks,
       not the 2% and 1.5% that it stated.
     - minor
     - The radius is set from the area aim, 15 um among the control units and 35 um along the data
       path, and the figures come from the insertion run.
     - spares stage report, ``make spare-report`` (r29, r30)
   * - S11
     - Sign-off's ``base_layers`` comparison covers cells and fill only, and the DEF writes every
       V1 via with M1, so no check showed M1 unchanged after a metal-only ECO.
     - minor
     - M1 and the layers below it are compared by an XOR of the released and the patched GDS.
     - ``make spare-patch-trial`` (r29)
   * - S12
     - Taking the spares out of the fixed cells in every use of the layout comparison would also
       take them out of the comparison of the ECO with the frozen build, which then misses a spare
       that the ECO moved.
     - minor
     - Only the comparison with the previous release takes them out. The ECO comparison keeps
       them among the fixed cells.
     - ``make frozen-diff``, ``make release-compare`` (r30)
   * - S13
     - The plan let a metal-only ECO change V1 and M2 to M7 only. A new net across a unit runs on
       M3 to M5 through V2 to V4.
     - minor
     - The ECO may change V1 to V6 and M2 to M7.
     - ``make spare-patch-trial`` (r29)
   * - S14
     - The trial patch found that the routing session, read from the released DEF, has neither the
       dont_touch marks nor the new connections, which live in the database only.
     - minor
     - The connections are made in a session on the database, and the routing session reads the
       DEF written from it. The plan names both sessions.
     - ``make spare-patch-trial`` (r29)
   * - S15
     - Each changed net is routed again whole. In the trial the tie net's 28 other loads got new
       wiring and both register nets moved from M2 and M3 to M2 to M5, which changes their load.
     - minor
     - The plan asks for timing of the patched layout before its sign-off.
     - ``make metal-timing``, a scripted stage since release 1.3 (r32); r29 had timed the trial's
       new path alone (+741.1 ps setup at SS, +32.4 ps hold at FF)

Release 1.3 plan
----------------

The counter hold of release 1.3 and its metal-only patch were reviewed against the specification,
the plan and release 1.2. Items C1 to C10 were found in the plan before the patch was written,
items C11 to C16 by a review of the written specification, plan and patch that worked the
gates of the patch through the netlist of 1.2's ECO layout, and the patch's timing, item C17 by
the XOR of the patched layout's base layers and item C18 by sign-off's frozen check.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The plan edited the RTL and bench in place. Make would then synthesize the new RTL, global
       placement and the spare groups would move, and make would no longer rebuild the database that
       1.3 is patched on. The frozen and ECO configurations would fail ``rtl`` and gate simulation
       on it.
     - serious
     - The RTL, bench and scripts stay 1.2's and the bench stays locked. The RTL, reference-model
       and bench changes are patches in ``eco/`` applied to a copy, whose ``design.json`` and
       synthesis the metal configuration reads. The base is the project's own ``make final eco``,
       checked against 1.2's hashes, and ``make signoff`` runs all three configurations.
     - the hash check before the patch (``make metal``), passing in r33 and r34; the release run of
       1.3 (r34)
   * - C2
     - Events during a hold are dropped. A hold while the egress ports drain 300 cells leaves
       ``OUT0_CELLS + OUT1_CELLS`` and ``IN0_CELLS + IN1_CELLS`` 300 apart on an empty block from then
       on.
     - serious
     - The specification states the drop and the interval sequence: set the hold, read all six,
       clear all six, release.
     - ``+test=registers`` of the copy: equal sums on an empty block after the sequence with unequal
       traffic
   * - C3
     - The bench already has twelve runs, sign-off's maximum, and the core edge that performs a
       write is not visible at the ports.
     - minor
     - The new cases join the ``registers``, ``core_reset`` and ``apb_reset`` runs, and the hold is
       checked as one common edge inside the write's transfer.
     - the copy's bench in the metal sign-off
   * - C4
     - The plan gave 332 and 522 ps inside the block for the port paths, without the 30 ps
       uncertainty, and said that all six event registers take pins. The two ``AHEAD`` events come
       from internal registers.
     - minor
     - 302 and 492 ps, and four event registers take pins.
     - none needed
   * - C5
     - 1.2 ignored ones in ``CTRL[31:4]``, and its bench writes 0xFFFF_FFF0 and 0xFFFF_FFF5. On 1.3
       such writes set the hold, and any whole-word write that changes an enable rewrites it.
     - minor
     - The specification and the integration notes require a read-modify-write of ``CTRL``. The
       bench's checks change only as 1.3's specification needs.
     - ``+test=registers`` of the copy
   * - C6
     - The release comparison reads macros, fixed cells and the listed spares only, so it does not
       compare every cell's master and place.
     - minor
     - ``base_layers`` in the metal configuration's ``[frozen]`` does, and its cell figures carry
       the target.
     - ``frozen`` in the metal sign-off
   * - C7
     - Sign-off draws the mutants from the text, so the plan cannot put the new logic among them.
     - minor
     - The new logic is covered by tests and coverage, and the run record says whether the draw hit
       it.
     - r33: the metal sign-off's draw put no mutant in the counter hold
   * - C8
     - ASAP7's DRC checks a fifth of the windows on this die, so the changed wiring may go
       unchecked.
     - minor
     - The run record says whether the checked windows hold the changed wiring.
     - r33: 28 of the 30 changed nets have wiring in the 120 checked windows
   * - C9
     - The views are written from a database, the patch yields a DEF, and the spares' dont_touch
       marks live in the database only.
     - minor
     - The patched DEF is read into a database with the marks set again on the spares that stay and
       on their tie nets.
     - ``make metal`` (``flow/metal_db.tcl``), the views of the patched layout read back
   * - C10
     - The table's M rows (the ordering models) collide with a new M prefix.
     - minor
     - This review's rows take the prefix C.
     - this table
   * - C11
     - The first patch kept the hold uninverted in one flip-flop of group 15, whose inverter drove
       seven gates over 40 um. Its path to ``count[159]`` missed setup at SS by 31.8 ps and to
       ``count[95]`` by 26.7 ps, and three more kept 3 to 9 ps. The event paths themselves lose
       about 60 ps to the NOR and inverter. A buffer or an inverter pair cannot mend such a miss.
     - serious
     - The hold is stored inverted and cloned into two flip-flops, so each QN gives the hold to its
       gates through no more gates than the event takes.
     - ``make metal-timing`` (r32): worst setup through a changed net 38.7 ps at SS, hold 33.0 ps at
       FF
   * - C12
     - The bench and model patches were empty, so ``+test=registers`` failed on 1.3 (``CTRL`` read
       0x0000_0010 after the write of 0xFFFF_FFF0) and no test exercised the hold.
     - serious
     - The bench and model patches add the hold cases and change the two ``CTRL`` checks as 1.3
       needs.
     - the copy's bench (``make metal-bench``, r32): 16 of 16 items; a copy whose hold drops nothing
       fails ``registers``, ``core_reset`` and ``apb_reset``
   * - C13
     - The plan said that no net but the cut ones changes. The patch also routes again the nets that
       gain loads (the clock gate enable, ``SCRATCH`` bit 4's data, the ``CTRL`` decode, three QN
       nets) and the tie nets, 30 nets in all.
     - minor
     - The plan lists the nets that gain loads and the tie nets.
     - ``build/metal/patch/changed_nets.txt`` of ``make metal``
   * - C14
     - The specification said that a hold while cells drain leaves the egress sum above the ingress
       sum. Cells accepted before the hold that leave during it leave it below, so the statement
       held in one direction only. The register table's rules on what a read includes did not
       mention the hold.
     - minor
     - Both directions are stated, and the two rules name the events that the hold drops.
     - ``doc/interface.rst``
   * - C15
     - The edge of an ``OUT*_AHEAD`` event was undefined. The event register takes a read ahead one
       edge after its claim, so by claim edge the hold covers W - 1 to R - 2.
     - minor
     - An ``AHEAD`` event's edge is the one at which its read enters the slice, one edge after the
       claim.
     - ``doc/interface.rst``
   * - C16
     - The timing step of the patch scaled the slacks by 10^12, so its table could not be read.
     - minor
     - The slacks are printed in ps as the timer gives them.
     - ``make metal-timing`` (r32)
   * - C17
     - The first routing of the patch routed each tie net again whole. Its V1 vias on spares that
       stay moved, and a V1 via's M1 enclosure (18 x 22 nm) sticks out of an 18 nm horizontal pin
       bar, so the XOR of M1 against 1.2's ECO GDS found five differences. New vias that stuck out
       of their pins changed M1 in the same way.
     - serious
     - A tie net keeps its wiring but for the V1 vias onto the pins that left it and the wiring
       that then leads nowhere, and every new V1 via must lie inside its pin.
     - ``make metal-xor`` (r32): 30 layers up to M1 equal
   * - C18
     - A NOR made of an OAI21 with B on group 15's tie-high cell, whose output had been open, made
       sign-off's frozen check count one cell added, since a cell without a connected signal pin is
       not counted in the start layout.
     - minor
     - The ``AHEAD`` event takes a NOR3 with C tied low, and no tie-high cell is used.
     - ``frozen`` in the metal sign-off (r32): ``cells_added`` 0
