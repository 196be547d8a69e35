r25: recovery stage, scan order and macro clock lead
====================================================

Three causes kept the hold buffers above 3,800 after r24, and each got a change of its own. Every
trial started from r21's placement and ran the stages from the clock tree to close.

Recovery stage
--------------

Hold buffers that the route stage placed on estimated wires stayed where the extracted wires no
longer needed them. ``flow/recover.tcl`` runs between the final and close stages. It groups the
hold buffers into chains, gives each chain a budget (its worst hold slack less the margin, in both
modes at FF and SS), and then takes out the slowest buffer of a chain while the budget allows,
one at a time and tightest setup first, and after that gives buffers smaller cells. Every change
is timed in both modes and undone if it takes a slack below its margin. The stage then reroutes
around the changes and refuses to save a database with any negative slack.

* On r21's final database it removed 3,778 and shrank 300 of 6,294 buffers, and setup at SS rose
  from +19.1 to +30.4 ps. With a margin of 2 ps the reroute left 0.1 ps, about 2 ps less than the
  removed delays foretold, so the stage keeps 2 ps above the close stage's hold margin.
* A tree net routed again beside a shrunk buffer moved a slice's clock by 5.5 ps at FF, and the
  close stage's reroute moved one tree net by 18.7 ps. Reroutes now keep the wires of clock nets
  unless a cell on the net itself changed.
* With a margin of -1000 ps the stage removed 6,293 buffers and stopped with "recover: slack below
  zero after the reroute", writing no database.

Scan order
----------

In r21, 860 of the 1,164 links between clock leaves crossed near the root, where the two clock
paths share little and on-chip variation takes 16 to 22 ps at FF. ``flow/scan_order.tcl`` now
follows the tree: a chain takes each subtree whole, subtrees in order of clock arrival (one up
to 4 ps later may go first when it is nearer), and flops within a leaf nearest first. Chain
membership and the synchronizer rules are unchanged, and no lock-up latch is needed.
``flow/scan_links.tcl`` reports the links.

=======================================  ===========  ===========
scan links, shift mode at FF (r21 flow)  r21 order    new order
=======================================  ===========  ===========
between leaves, padded                   738 of 1164  131 of 1164
needing padding at a margin of 8 ps      316          52
links of 40 um or more                   25           148
total link length                        55.9 mm      56.3 mm
=======================================  ===========  ===========

Bands of 0, 2, 4 and 8 ps and two other orders were tried. The band trades padded links against
long ones, and 4 ps adds no length in total. The scan shift check passed on all eight chains.

Macro clock lead
----------------

``flow/macro_lead.tcl`` reports the lead of each macro's clock pin over its input registers, one
corner a session. On r21 slice 2 led by -0.1 ps at SS against an aim of 60 and carried 1,490 of the
1,911 macro-input hold buffers. Its nearest early tap lay 87 um away, beyond the reach of 60 um,
and the macro buffer's delay was taken as 30 ps where it measured 66 to 103 ps.

The tree stage now takes branches from nets above most of a macro's feeders, with BUFx8 stages
where the distance needs them, and times each buffer size on the branch before it chooses. Aims
are 85 ps for the slices and 5 ps for the tables at SS, and the measured loss from the tree stage
to the routed layout is added. A first run put a table's clock pins behind a BUFx4 at 148 ps of
slew at SS (r21's BUFx8 gave 81), so no size above 60 ps at SS on the placement estimate is taken.

Leads at SS / FF in ps, r21 against the final trial:

==============  ============  ============
macro           r21           new
==============  ============  ============
table 0 even    -4.4 / -5.9   -8.0 / -7.6
table 0 odd     3.8 / 5.4     11.3 / 3.4
table 1 even    1.1 / 1.7     4.9 / 9.8
table 1 odd     1.7 / 2.2     13.5 / 2.8
slice 0         51.6 / 31.9   79.3 / 43.2
slice 1         47.2 / 28.2   73.0 / 36.1
slice 2         -0.1 / 4.3    78.1 / 40.1
slice 3         25.6 / 18.0   85.3 / 44.9
slice 4         86.9 / 51.1   87.4 / 53.3
slice 5         74.6 / 38.4   82.3 / 42.6
==============  ============  ============

The tables' inputs hold without a lead, so their aim stays small and their write side keeps its
setup.

Trials together
---------------

=====  ========================================  =========  ===============  ==============
trial  flow                                      hold bufs  flow setup/hold  sign-off slack
=====  ========================================  =========  ===============  ==============
a      r24 with recovery and scan order          2,765      +40.6 / +8.6     +56.7 / +4.9
b      a with the macro clock lead               1,917      +15.2 / +8.1     +23.7 / +4.2
c      b with setup aimed at +13.4 plus margins  1,900      +29.4 / +7.9     not run
d      c with the clock-pin slew bound           1,877      +30.8 / +8.5     not run
=====  ========================================  =========  ===============  ==============

The sign-off column is ``signoff run --only slack`` in a checkout whose ``build/`` held the trial.
Trial b also passed ``electrical``. The macro clock lead moved the u_regs event counter's clock, and
its path fell to +15.2 ps in the flow. The setup margins now aim at release 1.0's sign-off figure
of +13.4 ps plus the measured differences (``flow/config.tcl``), which gave trial c. The ECO on
trial a kept 2,786 hold buffers, on b 1,921 and on c 1,904.

On trials a and b sign-off read hold at FF 4.5 ps below the flow on the ingress inputs. The worst
endpoints are the queue ports. On in1_queue[0] in trial b the port net and the buffer behind it
came out 2.3 ps faster in sign-off and the capture branch's last leaf buffer behind the ingress
input gate 3.9 ps slower, which are differences of extraction and delay calculation on those nets.
The hold margin of 8.5 ps covers it.
