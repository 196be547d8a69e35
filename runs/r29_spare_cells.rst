r29: spare cells, macro clock branches, ingress clocks and a trial metal-only patch
==================================================================================

Release 1.2 adds spare cells to the base layers (doc/plan.rst, Spare cells), chooses the macro
clock branches again, clocks the ingress input registers earlier and tries the metal-only ECO that
the spares serve. These are the development
runs. Each ran the stages from the synthesized netlist of r27 at four threads, in a build folder of
its own.

======  ========================================================================================
run     what it is
======  ========================================================================================
a       spare insertion on 230195c's flow with r27's tree stage, to close and through the ECO
b       a, with the macro branch choice of 3fcf244 (fitted stage delays, timed branches kept)
c       the branch choice alone on r27's placement, without spares
d       the ingress input clocks alone on r27's placement, without spares
e       spares, branch choice and ingress input clocks together (55f7628), to close
f       a's close stage again with ``repair_timing -recover_power 100`` after its setup repair
patch   ``make spare-patch-trial`` and ``make spare-patch-signoff`` on a's close database
======  ========================================================================================

Spares
------

The insertion covers 9,481 control registers and 3,770 data registers (a). Among the control units
it places 65 groups, three of them on ``apb_pclk`` among the APB bridge's registers, and along the
data path 5 more, 70 groups and 1,190 cells. Every group landed within 0.4 um of its aim and within
1.5 um of its own middle. Two faults stopped the first attempts:

* Group centres on a register's global place fell on the halos of the back-to-back slices 3 and
  4, and the legalizer carried those groups 31 um away. Registers on a halo now count at the
  nearest point outside every halo, and a group goes to the register nearest the middle of those
  it serves.
* Marking the spare flip-flops dont_touch after the tree stopped the tree stage with ODB-0370 when
  the port buffers took the scan enable off a spare's SE pin. The flip-flops now stay unmarked
  (design review S8).

``make spare-report`` and ``make spare-report-eco`` on a:

==========================  ================================================  ==================
figure                      close                                             ECO
==========================  ================================================  ==================
groups, cells               70, 1,190                                         70, 1,190
spare area                  160.2 um2, 1.61%                                  160.2 um2, 1.51%
control units, worst max    14.3 um (allocator, schedulers)                   14.3 um
data units, worst max       28.9 um (slices)                                  29.0 um
leakage at TT               0.150 uW                                          0.150 uW
flip-flops' clock at TT     257.9 uW (140 flip-flops, 65.2 fF of clock pins)  258.0 uW
pins with an access point   3,780 of 3,780                                    3,780 of 3,780
tie nets routed             70 of 70                                          70 of 70
against the earlier list    0 of 1,190 differ                                 0 of 1,190 differ (both ECO stages)
==========================  ================================================  ==================

Every spare is RVT and none is on the kit update's banned list. The shares count the spares in
the standard-cell area (9,923.1 um2 at close, 10,584.0 um2 after the ECO).

Sign-off and own checks on a
----------------------------

``signoff run signoff/aosta_pbuf.toml --only structure,equiv,rtl,constrained,clocks,slack,electrical,placement,crossings``
on a's close layout passed all nine (SIGNOFF PARTIAL, 45 minutes), with setup +58.5 ps at SS,
hold +4.9 ps at FF, the port registers 26.3 ps from the mean clock arrival and a cell area of
9,923.1 um2. The spares needed no entry in the configuration. The equivalence of the placed
netlist with the RTL (``make equiv``) passed in 33 s, and the scan shift of all eight chains
(chain 7 now 88 flip-flops), the four-state reset and the SLVT share (5.95%) passed on close.v.

Macro clock branches
--------------------

r27's tree stage chose the tables' branches on estimates. It took one delay a stage from the
present branch for every other tap and stage count, although that delay depends on how far apart
the stages stand and the first stage is slowed by the tree net's edge. In r27 egress 0's even
table was sent to ``clknet_0_clk`` with four stages on an estimate of 15.1 ps of lead and measured
70.5 ps, and the sixth and last pass left five macros on untimed choices. The stage now fits the
delay from tap to buffer in stage count and branch length over every staged branch timed so far
(about 30 ps a stage and 0.4 ps an um at SS), keeps the measured delay of every branch that it
timed, and ends on a timed branch.

Lead at SS after routing, ps (aim 5 for the tables, 85 for the slices):

=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
run            t0e     t0o     t1e     t1o     s0      s1      s2      s3      s4      s5
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
r27            58.2    69.8    66.0    -25.5   79.1    78.6    78.1    93.8    84.9    84.1
c              -0.7    -2.1    3.1     2.4     79.8    79.0    81.0    93.2    82.1    80.2
a and b        12.6    9.3     11.8    11.5    83.6    85.9    80.6    85.6    85.9    86.7
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

With the spares in the tree, r27's choice and the new one took the same branches (the same four
passes and leads), so a and b are one layout. In c the close stage held 1,968 hold buffers and
the flow read +30.3 ps of setup and +7.7 ps of hold. c's ECO led slices 3 and 4 by 106.0 and
95.5 ps at SS; the ECO does not choose branches again, and r27's ECO showed the same at FF.

Hold buffers at close in a: 1,943 (1.1: 2,109), of them 1,820 on the ingress inputs, 82 between
registers (78 from the read crossbar), 17 on the scan inputs and 24 on scan links.

Trial metal-only patch
----------------------

The patch (``eco/spare_patch_trial.txt``) feeds spare flip-flop ``spare_g006_flop_0`` from spare
NAND2 ``spare_g006_nand2_0``, whose inputs take two counter bits of the register unit 0.85 um
away. The connections were made in the close database with the marks of the NAND2 and its tie
net cleared (without that, ODB-0369, ODB-0370 and ODB-0372 refuse them), and the four changed
nets were routed in a session from its DEF that held the other 66,164 nets as special wiring
(11 s, no violation).

* The patched DEF differs from the released one in those four nets only. They use V1 41, V2 33,
  V3 17 and V4 9 vias on M2 to M5. The tie net was routed again whole, with its 28 other loads.
* The XOR of the released and the patched GDS is empty on all 30 layers up to M1. With the NAND2
  moved by one site it differs on 11, and the DEF check fails on a held wire moved by a track.
* ``signoff run signoff/aosta_pbuf_spare_patch.toml --only frozen,placement,routing,lvs``:
  SIGNOFF PARTIAL, 4 passed (``base_layers`` and M8 to M9 unchanged, 4 nets rerouted, no open,
  short or rule violation, LVS as sign-off traces it).
* A frozen check with M1, V1 and M2 among its layers failed on the four new V1 vias, because the
  DEF writes each V1 via with M1 (design review S11).

Not run on the patch: timing and electrical sign-off, the SPEF, an equivalence or simulation of
the changed function and the DRC deck. A one-mode timing of the new path alone read +741.1 ps of
setup at SS and +32.4 ps of hold at FF.

Ingress input clocks
--------------------

``make ingress-clock`` on r27's close database found that the ingress input registers do not
capture late: their median offset from the mean clock arrival was 0.0 ps (ingress 0) and +4.8 ps
(ingress 1) at FF. The hold check itself asks for the padding. On ``in0_data[2]`` at FF the data
leaves at the reference register's early clock (182.1 ps) and the input register captures at its
own late clock (206.0 ps), and 8 ps of uncertainty, 6.6 ps of library hold and the flow's 8.5 ps
come on top. Without buffers the data inputs read -25.5 to -49.2 ps of hold (median -42.5), and a
buffer gives about 13.8 ps.

The report bounds how much earlier the input registers may clock (ps, at the corner where each
bound binds):

=====================================  ============  ===========  =========  =============  ==========
gates moved                            skew SS / FF  setup SS     enable SS  hold launched  gain at FF
=====================================  ============  ===========  =========  =============  ==========
ingress 0 input gate                   31.0 / 41.4   42.9         266.6      3.0            3.0
ingress 0 input and skid gates         31.6 / 42.2   42.9         78.0       3.4            3.4
ingress 1 input gate                   42.5 / 45.3   44.0         217.3      4.6            4.6
ingress 1 input and skid gates         43.4 / 46.2   44.0         71.8       6.9            6.9
=====================================  ============  ===========  =========  =============  ==========

The input registers' shortest launch is a copy into the skid registers, which kept 11.5 ps of
hold, so the skid gates lead with the input gates. The tree stage now hangs both ports' input and
skid gates on one buffer on the tree net above them, sized for 20 ps of lead at SS (a BUFx4f in
SLVT in d). A lead from faster cells gains about half as much at FF: 24 ps at SS gave 10 to 12 ps.

==========================================  ==================  ==================
figure (d against r27)                      r27                 d
==========================================  ==================  ==================
hold buffers on the ingress inputs          2,066               1,741
inputs with 0 / 1 / 2 / 3 / 4 / 5 buffers   7/5/2/117/269/126   12/1/82/167/245/19
hold buffers, frozen / ECO                  2,109 / 2,116       1,783 / 1,803
sign-off setup / hold, frozen               +37.4 / +5.3 ps     +41.7 / +7.5 ps
port registers from the mean at SS          24.3 ps             38.6 ps
ingress setup at SS, sign-off               +60.7 ps            +59.9 ps
==========================================  ==================  ==================

d's sign-off figures come from ``signoff run --only slack,clocks`` on its close layout. The ready
outputs' setup at sign-off fell from +58.2 to +42.7 ps on a path from ``u_ingress1.ready_q``,
which is not among the moved registers, and the cause was not found. d's ECO was checked in the
flow only: input registers 36.3 ps before the mean at SS, worst setup +19.4 ps.

With the spares' tree (e) the tap net above the ingress gates was ``clknet_2_1__f_clk``, and the
strongest buffer gave the input gates 5.4 ps of lead at SS on the tree stage's estimate. After
routing the ingress inputs needed 2,134 hold buffers, against 1,820 in a, where the gates stayed
where the tree builder hung them, and the design 2,287, above release 1.1's 2,109. The stage now
takes the lead buffer only where it gives at least 10 ps (19d50b0), so 1.2's gates stay on their
tree nets. Its tree stage then equals a's in its macro branches and tap pins.

Power
-----

The frozen build of release 1.2 (r30, the layout of a) reads 132.29 mW on the workload against
1.1's 131.61 mW. The spares' own share is 0.26 mW: 140 flip-flops at 1.6 uW each with their
clock pins, and 0.15 uW of leakage. The rest is the logic round them. The spares take sites among
the control units, and the wiring grew by 3.0% (788.7 against 765.6 mm, 132.9 against 128.0 pF
at TT), with 0.45 mW more combinational power.

f gives all setup slack above the close stage's margin of 24 ps to power. It changed 5,858
instances and rerouted 57,123 nets, and ``signoff run --only power,slack`` read 131.99 mW, with
setup +24.9 ps at SS (a: +58.5) and hold +4.3 ps at FF. It gave back 0.30 mW for 33.6 ps of setup,
and still lay 0.13 mW above 1.1's figure with the spares' share, so it was not taken.
