r21: make signoff from a clean checkout, frozen build and ECO
=============================================================

The run
-------

A fresh clone of be8e98f with an empty ``build/`` folder (a new folder under ``/var/cache``), an
empty ``HOME`` and ``THREADS=8`` ran ``make signoff RECORD=--record``. It built the Liberty copies,
synthesis, every layout stage to the close stage, the DEF and merged GDS, the kit update, the
two ECO stages with their DEF and GDS, ran the own checks on ``close.v``, the frozen sign-off,
the own checks on ``eco.v``, the kit test and the ECO's own targets with their self-tests, and the
ECO's sign-off. It took 85 minutes and ended:

::

  SIGNOFF PASS aosta_pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aosta_pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: both sign-offs and all own checks passed

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), so ``record`` was not
applicable in them. The release runs on the commit that holds those figures compared them.

Checks that were not applicable, with the reason that sign-off gave and ours:

=========== ================================================== ============================================
check       sign-off's reason                                  why
=========== ================================================== ============================================
frozen      the configuration freezes nothing                  the frozen build has no earlier database; the
                                                               ECO's configuration freezes the close stage
antenna     the kit has no antenna rules                       ASAP7 states none; the flow's own check
                                                               found no violation after each route
rebuilt     no ``[[rebuilt]]`` view is listed                  no view is committed, so none is compared
levels      no macro is a hardened block with a gds and no     one flat level; the macros are the kit's
            netlist                                            SRAMs and register files
faults      no ``[[fault]]`` is listed for this run            no planted project fault is listed; the
                                                               mutants check judges the bench
record      20 figures were written to runs/signoff.csv, not   ``--record`` writes instead of comparing
            compared
=========== ================================================== ============================================

Stages redone by content
------------------------

Every stage depends on SHA-256 stamps of its script, the settings, the constraints and its input
database, kept in ``build/stamps/``. A first run showed that make took the stage databases'
stamps behind a pattern rule for intermediate files and redid the ECO's reports on every call;
d06e214 names those stamps. Then, on a fresh clone of d06e214 whose ``build/`` pointed at the
finished build of r20's last layout (the same files as r21's):

::

  $ make final eco THREADS=8                # fresh clone, build kept
  real    0m2.555s                          # nothing ran

  $ echo "# note" >> flow/route.tcl         # a changed script
  $ make -n final eco
  layout stage route, final, close, eco_route, eco, with their DEF, GDS and reports
  $ make final eco THREADS=8
  layout stage route took 68 s
  real    1m11.231s

The route stage ran again and wrote a byte-identical database, so the stamps behind it did not
change and no later stage ran. ``make -n`` cannot know that in advance and lists the whole chain.

Frozen build
------------

::

  setup/func/SS    0.01344 ns (at least 0), in1_data[252] to u_ingress1.input_cell[252]$_DFF_P_/D
  hold/func/FF     0.010782 ns (at least 0), g_egress[0].u_reseq.out_data_q[191]$_DFFE_PP_/QN to u_rdxbar.capture_data[401]$_DFF_P_/SI
  port_skew/func/SS/clk  0.025678 ns (at most 0.0476), 0 of 1194 port registers over
  drop/VDD         1.8864 % (at most 2.5), 13.2 mV at g_egress[1].u_table.u_even.u_macro
  mutants all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
  power total      132.3 mW on the run test=workload, mode func, corner TT
  goals die_aspect 1.4952 (at least 1.49, at most 1.51)

The own checks on ``close.v``: scan shift of all eight chains passed in 6 s, four-state reset of
RTL and netlist passed, SLVT 4.54% (limit 32%). Synthesis gave 53,460 cells, the layout 67,214
cells with 10,025 um2 and 49.6% utilization.

ECO build
---------

The kit update banned 37,941 of the frozen build's instances, of 64 types. The largest groups:

=============================== ========= ==================================
banned cell                     instances replaced by
=============================== ========= ==================================
``SDFHx1_ASAP7_75t_R``          12,029    ``SDFHx2_ASAP7_75t_R``
``BUFx2_ASAP7_75t_R``           4,563     ``BUFx3_ASAP7_75t_R``
``AO32x1_ASAP7_75t_R``          3,082     ``AO32x2_ASAP7_75t_R``
``AO21x1_ASAP7_75t_R``          2,827     ``AO21x2_ASAP7_75t_R``
SLVT scan flip-flops            102       LVT, x1 as x2 and the rest unchanged
SLVT clock gates                32        the same drive in LVT
=============================== ========= ==================================

``eco_route`` replaced them all, repaired design rules, hold and setup under the new capacitance,
placed only the 38,491 changed and new cells and rerouted every net that touched them (70,115
nets).
``eco`` then read that database afresh, resized 307 cells on the routed wires and rerouted 11,163
nets. No banned instance is left (``make eco-banned``: "no banned instance"), and nothing fixed
moved (``make frozen-diff``: 10 macros, 6,747 fixed cells, 1,161 pins and 121,855 supply shapes
the same). The ECO has 67,820 cells, 10,772 um2 (+7.5%) and 50.9% utilization.

Sign-off of the ECO, with the updated Liberty and extraction rules at every corner:

::

  frozen ports, logic, pins, pin_order, outline: 0 changes
  cells_added=606 cells_removed=0 cells_resized=38030 cells_moved=17968 nets_rerouted=65081
  setup/func/SS    0.009486 ns (at least 0), in0_data[119] to u_ingress0.input_cell[119]$_DFF_P_/D
  hold/func/FF     0.012742 ns (at least 0), g_egress[1].u_sched.count[21]$_DFF_P_/QN to g_egress[1].u_sched.count[23]$_DFF_P_/SI
  port_skew/func/SS/clk  0.039912 ns (at most 0.0476), 0 of 1194 port registers over
  drop/VDD         1.8894 % (at most 2.5), 13.2 mV at g_egress[1].u_table.u_even.u_macro
  mutants all      96.667 % (at least 85), 29 of 30 caught
  power total      134.2 mW on the run test=workload, mode func, corner TT

Setup at SS fell from +13.4 to +9.5 ps and stays on the ingress inputs. The port registers' spread
from the mean clock arrival grew from 25.7 to 39.9 ps, because the clock gates moved from SLVT to
LVT and the mean arrival rose from 369 to 400 ps at SS. Power rose by 1.9 mW.

The own checks on ``eco.v``: scan shift passed, four-state reset passed, SLVT 4.39%.

Slack by path class
-------------------

Flow figures (``make path-classes path-classes-eco``), setup at SS and hold at FF on extracted
wires, in ps. The frozen build's read about 9 ps above sign-off's on the ingress inputs (+22.2
against +13.4), because the flow resolves the port budgets' mean clock arrival with both corners
loaded.

=============================== =============== =============== ===============
class                           frozen          frozen, new kit ECO
=============================== =============== =============== ===============
ingress inputs                  +22.2 / +23.7   +19.3 / +22.8   +4.4 / +37.4
ingress ready outputs           +42.5 / +57.1   +37.1 / +58.8   +51.0 / +47.1
write crossbar to slices        +351.1 / +20.6  +329.0 / +21.6  +330.2 / +22.6
slices through read crossbar    +125.9 / +145.4 +100.8 / +143.7 +148.0 / +147.4
tables and schedulers           +32.4 / +12.9   +21.5 / +13.2   +8.9 / +12.8
from the tables                 +75.3 / +192.3  +65.8 / +191.8  +36.9 / +181.3
resequencers                    +35.3 / +13.1   +28.9 / +13.4   +15.9 / +13.0
egress outputs                  +92.9 / +32.7   +79.4 / +33.6   +58.2 / +30.1
APB                             +5538.6 / +12.1 +5531.6 / +12.4 +5523.8 / +13.8
=============================== =============== =============== ===============

The new capacitance alone took 3 to 25 ps from each class, most from the read crossbar (-25.1 ps),
whose 256-bit buses are the longest wires. Replacing the banned cells took more on short paths
through many small gates (tables and schedulers, resequencers) and returned time on the crossbar.
No class needed more margin in the frozen flow: the ECO closed by sizing and buffering.

Hold buffers
------------

``make path-classes`` also splits the hold buffers by the path they pad, following each chain
through buffers and inverters to its driver and loads:

=================================== ======== =====
class                               frozen   ECO
=================================== ======== =====
ingress inputs (func)               2,621    2,742
slice and table inputs (func)       1,911    1,938
scan links (shift)                  1,122    1,174
register to register (func)         894      1,297
scan inputs, outputs, egress ready  20       23
total                               6,568    7,174
=================================== ======== =====

The largest class pads the ingress inputs. Their minimum input delay is 0 ps from the mean clock
arrival, while their capture registers sit on gated branches up to about 16 ps later at FF, and
the 8 ps hold uncertainty, the flow's 5 to 8 ps margins and the register's hold time come on top:
about 4 to 5 buffers of 12 to 16 ps for each of the 526 inputs. That cause lies in the budget, and
the buffers sit on the setup-critical ingress path, so it is recorded, not changed. Some inputs
keep more than they need (``in1_data[210]`` kept 42 ps of hold in r19), because each repair pass
adds buffers and none takes them out. The second class is the slices' inputs against the 50 ps
hold time of their typical-only view; the slices' clock lead (r20) brought it from 2,522 to 1,850
in that layout and 1,911 here.
