r26: the flow reads the output budgets as sign-off does
=======================================================

r23 left the egress outputs apart: the flow read their setup at SS 41 to 49 ps and their hold at
FF 14 to 15 ps below sign-off. Both tools take a reference register at the mean clock arrival,
but they read its clock window from opposite sides for an output delay. This run found the side
that sign-off takes, moved the flow's stages onto it, and measured the result on four databases.

Databases
---------

======  =========================================================================================
name    what it is
======  =========================================================================================
base    ``make signoff`` from a fresh clone of commit 074a00c with an empty ``build/``: the flow of
        r25's trial d. It repeated trial d (1,877 hold buffers, flow setup +30.8 ps and hold
        +8.5 ps), and sign-off of the frozen build ended with SIGNOFF PASS (28 passed). Its ECO
        sign-off was stopped before the end once the flow had changed.
A       the flow from the same placement with both output delays as plain values: setup from the
        reference register's late arrival at SS, hold from its early arrival at FF
B       as A, but setup keeps the reference register and only drops its clock window at SS
C       as B, with the reference register of each corner (nearest the mean at SS for ``-max``,
        at FF for ``-min``) on inputs and outputs
D       as B, with the reference register of each corner on the outputs alone
======  =========================================================================================

Each of A to D ran the stages from the placement to close in a build folder of its own. Sign-off's
figures for them come from ``signoff run signoff/aosta_pbuf.toml --only slack`` in that folder.
The comparison is ``scripts/flow_vs_signoff.py`` on the close stage's endpoint slacks (flow minus
sign-off, worst endpoint of each class). ``flow/port_budgets.tcl`` reads one database both ways.

Which side sign-off takes
-------------------------

On database A, endpoint ``out1_data[187]`` at SS read 91.2 ps in the flow against 101.3 ps at
sign-off. Read with the reference register kept and its window taken off the delay (B's form),
it read 99.9 ps. The hold at FF on ``out1_data[18]`` read 48.6 ps in A's plain form, 61.3 ps in
B's form with the register kept, and 46.4 ps at sign-off. So sign-off's setup takes the late
arrival with the reconvergence credit between the launching register's clock path and the
reference register's, and its hold takes the early arrival without credit.

The flow now sets each output delay that names a reference register in that form while the SDC is
read (``flow/setup.tcl``, PORT BUDGETS AS SIGN-OFF READS THEM). The hand-off views keep the SDC's
own form.

Results
-------

Flow minus sign-off in ps, worst endpoint of each class:

========  ===================  ==================  ==================  =================
database  ingress setup at SS  ingress hold at FF  egress setup at SS  egress hold at FF
========  ===================  ==================  ==================  =================
base      +5.7                 +1.2                -46.7               -21.4
base (1)  +5.7                 +1.2                +2.3                -0.0
A         -1.7                 +1.2                -10.2               +2.2
B         +1.7                 +3.7                -1.4                +1.8
D         +2.6                 +3.9                -7.8                +2.3
========  ===================  ==================  ==================  =================

(1) the base database read by ``flow/port_budgets.tcl`` in the stages' new form.

* C stopped in the final stage: with a different reference register for ``-max`` and ``-min``
  on one input, the timer read a worst hold of -69.8 ps on routed wires whose route stage had
  met hold. The timer keeps one reference register per port, so inputs keep the SDC's.
* D's egress setup fell to -7.8 ps. The flow's nearest register at SS
  (``u_rdxbar.capture_data[91]``) was not sign-off's (``g_egress[0].u_reseq.g_entry[6].
  data_held[244]``), and the reconvergence credit depends on where the register stands in the
  tree. The stages therefore keep the SDC's register, chosen with both corners (B's form).
* On the ingress data registers alone (``input_cell``) the base database read setup 5.5 ps above
  sign-off (72.8 against 67.4 ps). The same credit acts on an input delay, and sign-off's register
  at SS differs from the flow's.

Sign-off's slack (setup at SS / hold at FF) on the trial databases: A +42.3 / +7.5 ps, B +37.4 /
+5.3 ps, D +41.8 / +4.5 ps. B kept 2,109 hold buffers and D 2,055, against the base's 1,877; the
changed output delays change the repairs from the clock tree stage on, and with them the ingress
inputs' hold slack before recovery.

What is left
------------

* The egress outputs agree within 2.3 ps on the base database and within 1.8 ps on B. Their
  setup still depends on which of the many registers within a picosecond of the mean each tool
  picks, since the reconvergence credit follows it (D: -7.8 ps).
* The ingress inputs read 1.7 to 5.7 ps above sign-off in setup for the same reason, and up to
  3.9 ps above it in hold at FF. On ``u_ingress0.input_cell[256]`` in B the capture branch's last
  leaf buffer behind the ingress input gate came out 3.0 ps slower in sign-off and the port net
  1.5 ps faster, as r25 found on the queue ports: differences of extraction and delay calculation
  on those nets. The final hold margin of 8.5 ps and the setup margins cover both.
