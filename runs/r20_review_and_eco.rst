r20: third review, the handshake fix, the ECO in two stages and the slices' clock lead
======================================================================================

Review
------

A review of the changed architecture (R13 to R16) against the requirements and the plan alone
reported four faults, R17 to R20 in the design review. Three were gaps in the plan, which now
states the reset gate's start point, the throughput limit and the ports at power-up. The fourth
was run on the design. The bench's new sweep of core resets of 4, 5, 8, 16 and 30 cycles over
every cycle of an APB read's and write's handshake (610 cases, then back-to-back reads of ``ID``
and ``SCRATCH``) failed 30 cases on the RTL of 25261b3:

::

  core_reset: read of SCRATCH after that gave 0x3c040532: a write of SCRATCH that ended with
  pslverr kept its effect [write of SCRATCH, 4-cycle core reset falling 5 + 0.50 clk cycles into
  the access phase; seen: pslverr 1 data 0x00000000 ...]

The bridge saw the reset and ended the write with an error, but the core left reset while the
request was still high and performed it. With all checks of the final bench the old RTL also
showed 66 writes performed twice. Commit 03bdd09 keeps the core's side of the handshake on the
APB reset, through a third reset synchronizer in the core domain, ends every transfer on the
acknowledge, and answers requests taken during a core reset with an error. The sweep is now part
of the ``core_reset`` run, since sign-off takes at most 12 runs. All 12 runs pass, and the
mutants check passes with the same survivor (28, proved to change no output). Synthesis of the
new RTL gives 53,460 cells, 400 more than before.

ECO in two stages
-----------------

On the new RTL the frozen flow closed at +9.4 ps. The one-session ECO reported +9.3 ps, but the
report of its saved database showed a miss:

::

  Startpoint: u_core_reset.held$_DFF_P_ ...
  Endpoint: in1_ready (output port clocked by clk)
                               681.9   data arrival time
                      -620.0  675.3   output external delay
                               -6.6   slack (VIOLATED)

The port budgets count from the mean clock arrival, which the SDC fixes when it is read. The ECO
resizes clock gates and tree buffers, so the references of the frozen tree were stale for the
rest of the session. The ECO is now two stages: ``eco_route`` replaces, repairs and reroutes, and
``eco`` reads that database afresh, sizes the last misses and adds fill. The same layout then
ended at +9.7 ps, and the report of the saved database agreed.

Port buffer
-----------

A partial sign-off of that ECO failed one item:

::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn

The new synchronizer gave ``apb_presetn`` an inverter as its first load, which the final stage's
port buffer rule took for a buffer. An inverter now counts as logic behind an input (beac40a), and
the final stage added 8 port buffers.

Slices' clock lead
------------------

The hold buffers of the close database padded the slices' inputs most (2,522 of 6,689 buffers;
the split is in r21). The slices' view asks 50 ps of hold on every input, and the clock tree aimed
the slices' clock 25 ps ahead of their input registers but reached about 2 ps after routing. With
60 ps aimed at (be8e98f), slices 0, 1, 4 and 5 came 58 to 88 ps ahead and slice 3 21 ps, while
slice 2 found no earlier tap within 60 um. The slices' inputs then carried 1,850 buffers, and the
write paths kept over 330 ps of setup. The total fell less (6,446) because the ingress inputs
took more in that layout.

========================================== ============ ============ ============
figure (flow, SS setup and FF hold)        RTL fix      + two-stage  + lead 60 ps
                                                        ECO          and port buf.
========================================== ============ ============ ============
close setup (ps)                           +9.4         +9.4         +22.2
ECO setup, report of the saved database    -6.6         +9.7         +4.4
ECO hold (ps)                              +12.0        +12.1        +12.8
hold buffers in the close database         6,689        6,689        see r21
========================================== ============ ============ ============

The last column is the layout that r21 rebuilt from a clean checkout. Its partial sign-off
(``--only logic,timing,layout``) passed for both configurations, 19 and 20 checks.
