r19: r18 rebuilt on a new machine, path classes and the first ECO
=================================================================

The build folder of r18 did not survive a change of machine, so r19 rebuilt everything from a
fresh clone of c2ab870 with the locked outline goals taken in (``die_area_um2`` and
``die_aspect``), by ``make final`` and then ``signoff run signoff/aosta_pbuf.toml -j 8 --record``.
Synthesis gave the same 53,060 cells, and every stage repeated r18 to the picosecond: final
-6.0 ps, close +20.0 ps setup and +10.3 ps hold in the flow. Sign-off took 33 minutes:

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... setup_slack_ns=0.027857 hold_slack_ns=0.01007 power_mw=132.14 die_aspect=1.4952
  SIGNOFF PASS aosta_pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All figures equal r18's, and ``die_aspect`` (1.495, goal 1.49 to 1.51) was recorded for the first
time.

Slack by path class
-------------------

``flow/path_classes.tcl`` times the close database at SS and FF on extracted wires and reports the
worst endpoint of each class (report ``close_path_classes.rpt``, flow's figures, which read about
8 ps below sign-off's):

========================== ========== ========= ================================================
class                      setup SS   hold FF   worst setup endpoint
========================== ========== ========= ================================================
ingress inputs             +20.0      +28.8     ``u_regs.event_q[1]``
ingress ready outputs      +83.4      +30.9     ``in0_ready``
write crossbar to slices   +434.4     +18.4     ``g_slice[4]`` macro ``addr_in[2]``
slices through read xbar   +153.4     +176.1    ``u_rdxbar.capture_data[187]``
tables and schedulers      +45.8      +10.6     ``g_egress[1].u_sched.count[34]``
from the tables            +121.2     +196.2    ``u_claim.read_addr[9]``
resequencers               +43.2      +11.2     ``g_egress[1].u_reseq.out_data_q[0]``
egress outputs             +59.6      +29.8     ``out0_data[109]``
APB                        +5443.1    +12.8     ``u_apb.reg_wdata[8]``
========================== ========== ========= ================================================

The crossbars keep far more than the plan's 50 ps for the kit update, because their registers sit
at the slices' pins. The narrowest class is the ingress inputs, whose 620 ps input delay leaves a
third of the period in the block.

First ECO
---------

The kit update (``eco/kit_update.py``) bans 164 cells and raises wire capacitance. It bans 38,414
of r19's 67,055 instances: 12,097 ``SDFHx1_ASAP7_75t_R``, 5,101 ``BUFx2_ASAP7_75t_R``, 2,889
``AO32x1_ASAP7_75t_R`` and 60 more types. The flow's own list had kept the xp drives out, so the
ban falls on the x1 and x2 drives. The first ECO stage, in one session on a copy of r19's close
database, replaced all of them, repaired and rerouted in 179 s and reported +13.9 ps setup and
+11.8 ps hold. Under the new capacitance alone, before any replacement, the frozen layout read
+11.9 ps, 8 ps below its own.

Nothing of this ECO was kept. A review of the changed architecture then changed the RTL, and r20
showed that an ECO in one session misjudges the port budgets.
