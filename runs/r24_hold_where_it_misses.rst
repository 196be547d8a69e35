r24: hold repaired on routed wires, where it misses
===================================================

Release 1.0 carried 6,568 hold buffers in the frozen build and 7,174 in the ECO. Hold was repaired
at the clock tree on placement estimates, after global routing, twice in the final stage and once
in the close stage, and no pass took a buffer out. The router's hold repair also keeps slack in
hand at endpoints that already meet the margin, about their clock skew. On r21's close database
only 98 of the 894 register-to-register buffers sat on paths that would miss the 8 ps margin
without them. In the ECO no hold pass found a violation at all: its 606 new buffers were all
padding of endpoints that met the margin, most of them after the swap of the SLVT clock gates and
flip-flops had moved the gated branches by about 2 ps. Repeating the ECO's first hold pass with
padding of missed endpoints only gave no buffer.

Register to register
--------------------

The class held 894 buffers in r21's frozen build and 1,297 in its ECO. ``flow/hold_buffers.tcl``
now splits each class by source and destination unit. The largest pairs, read on r21's databases
at FF in functional mode (medians):

=====================================  =====  =====  ============  ===============
launch to capture                      close  ECO    skew (ps)     unpadded slack
=====================================  =====  =====  ============  ===============
u_rdxbar to g_egress[*].u_reseq        354    659    44.2 / 45.0   17.5 / 17.4
u_ingress1 input to skid registers     169    205    30.5 / 33.1   18.2 / 19.5
u_ingress0 input to skid registers     143    169    29.8 / 34.9   18.1 / 17.5
u_ingress0 to g_slice[*].u_slice       77     89     41.9 / 44.8   25.4 / 22.5
=====================================  =====  =====  ============  ===============

Each is a single-cycle copy between registers (clock-to-output, one inverter and a short wire, 54
to 72 ps at FF) that crosses between clock branches. The read crossbar's capture registers sit on
ungated leaves, and each resequencer entry captures behind its own clock gate and two buffer
levels, so half the skew is the tree (21 ps) and half is the 5% derate on 180 to 220 ps of latency
that the two paths do not share. The ingress input and skid gates hang on different leaves. These
causes lie in the clock tree, but none of the paths missed the 8 ps margin without its buffers:
their unpadded slack was 17 to 25 ps, and the buffers were the repair's own padding. With padding
of missed endpoints only the class fell to 7 buffers here and to one in r26.

The ECO added 403 of its 606 new buffers to this class, and none of its hold passes found a
violation. Repeating its first hold pass on r21's close database with one change at a time gave
86 buffers on the unchanged layout, 83 with the new capacitance alone, 196 with the 32 SLVT clock
gates swapped to LVT (gate delay 14.0 to 16.4 ps), 315 with the 12,600 flip-flop swaps and 490
with every banned cell, as in the ECO. The swaps moved the gated capture branches about 2 ps later,
which put endpoints that the frozen build had padded to just above the repair's own target back
under it. The ECO's reroute also rerouted the clock root net, whose resistance rose from 2,809 to
4,155 ohm, and branch 2_0 then ran about 10 ps ahead of 2_1 and 2_2 (97 buffers in the eco
stage). Reroutes now keep clock nets' wires (r25).

Change
------

* The clock tree stage no longer repairs hold. The route stage repairs it on the global routes
  with a margin of 0, and the final and close stages on extracted wires.
* Every hold pass pads only the endpoints that miss its margin. The option is the router's own
  and comes from ``tools/router_options.tcl``.
* The stages write their endpoint slacks before and after each reroute, and
  ``scripts/slack_shift.py`` gives the shift. The margins in ``flow/config.tcl`` come from these
  shifts and from r23's comparison with sign-off.

Results
-------

The run started from r21's placement, with r23's constraint order and r21's final margins:

===============================  =========  =========
                                 r21        r24
===============================  =========  =========
hold buffers, frozen build       6,568      3,821
  ingress inputs                 2,621      2,093
  slice and table inputs         1,911      1,461
  scan links in shift            1,122      246
  register to register           894        7
  scan inputs and other          20         14
hold buffers, ECO                7,174      3,857
flow setup at SS, close          +22.2      +21.6
flow hold at FF, close           +10.3      +6.4
===============================  =========  =========

The route stage placed 3,643 of the buffers, the final stage 121 and the close stage 12.

Reroute shifts, rerouted minus repaired, on endpoints within the window of failing (ps):

::

  detailed route after the route stage, window 20 (r23's layout)
  func   SS     setup        192    192     1.3     7.0    17.4    29.6    61.3
  func   FF     hold         283    250    -8.5    -6.4     0.0     4.8     5.4
  final stage, window 20
  func   FF     hold        1380   1129    -6.0    -3.1     0.0     3.1     6.1
  close stage, window 20
  func   FF     hold        1402   1012    -4.7    -1.6     0.0     2.1     6.0
  ECO, first reroute (about 67,000 nets), window 30
  func   SS     setup        161    161   -36.8   -36.4    -6.4    17.5    19.6
  ECO, eco stage, window 30
  func   SS     setup        169    166    -4.7    -4.3     3.2    15.6    17.1

(columns: endpoints, moved, min, 1st percentile, median, 99th percentile, max)

Not checked here: sign-off was not run on this layout. The hold at FF of +6.4 ps in the flow is
below the 8 ps margin of that run after the close stage's reroute, which r25 addressed by keeping
clock nets' wires.
