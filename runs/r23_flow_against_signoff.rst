r23: flow and sign-off read the port budgets alike
==================================================

The flow read the ingress inputs about 9 ps above sign-off in r21 (+22.2 against +13.4 ps at SS).
The cause was the order in which a stage loads its constraints. The SDC finds the port budgets'
reference register (the one nearest the mean clock arrival) while it is read, and every stage read
it before any parasitics were loaded. The reference was then chosen on timing without wires, and on
r21's close database it sat 15 ps late at SS (a register at 385.1 ps mid-arrival against a mean of
371.4 ps). Sign-off reads its SPEF first and then the SDC. Loading one corner or two made no
difference of note.

Fix
---

``extract_wires`` in ``flow/setup.tcl`` now reads the SDC of every loaded mode again once the
extracted parasitics are in, and then the parasitics once more, since the SDC sets the port loads.
The route stage does the same after its global-route estimate. Each stage that extracts also writes
the slack of every endpoint within 150 ps of failing, in both modes at both corners
(``write_endpoint_slacks``). ``scripts/flow_vs_signoff.py`` compares such a table with the
``sta.tsv`` files that sign-off leaves in its timing folder, endpoint by endpoint and by port class.

Results
-------

On r21's close database (``flow/endpoint_slacks.tcl``, then the comparison with r21's sign-off run):

=================  ======  =====  ===============  ===============  =========
port class         corner  check  flow, SDC first  flow, SDC after  sign-off
=================  ======  =====  ===============  ===============  =========
ingress inputs     SS      setup  +22.2            +14.7            +13.4
ingress inputs     FF      hold   +23.7            +23.3            +24.2
egress outputs     SS      setup  not read         +97.6            +138.9
egress outputs     FF      hold   not read         +32.5            +47.8
=================  ======  =====  ===============  ===============  =========

A full layout from r21's placement with the new order (cts to close, margins of r21) was then run
through sign-off's timing alone (``signoff run --only slack`` in a checkout whose ``build/`` held
that layout). Sign-off gave setup +9.5 ps and hold +10.2 ps. Flow minus sign-off, in ps:

::

  mode   corner check  endpoints     min      p1  median     p99     max
  func   SS     setup       1290   -65.6   -27.5    -6.0     0.9     6.6
  func   FF     hold       27225   -26.2   -15.3     0.7     5.4     9.7
  shift  FF     hold       26279   -24.4    -8.3     0.8     5.4     9.7

  port class       corner check      flow  sign-off difference  endpoint
  ingress inputs   SS     setup      11.8       9.5        2.3  u_ingress1.input_cell[164]$_DFF_P_/D
  egress outputs   SS     setup      82.3     131.6      -49.3  out0_data[155]
  ingress inputs   FF     hold       25.2      25.7       -0.5  u_ingress1.input_cell[112]$_DFF_P_/D
  egress outputs   FF     hold       34.1      48.7      -14.6  out1_data[135]

On the endpoints that sign-off puts within 20 ps of failing, the flow reads hold at FF from -1.2
to +5.4 ps above sign-off (median +0.3, 304 endpoints) and setup at SS from -2.3 to +6.0 ps. These
two maxima set the margins (``flow/config.tcl``, FINAL).

What is left
------------

* The ingress inputs agree within 1.3 ps on r21's database and 2.3 ps on this one. The rest is the
  clock tree's extraction: the two extractors put the mean arrival at SS 2.0 ps apart (372.1 ps in
  the flow, 370.1 ps for sign-off's reference register) and at FF 0.3 ps apart.
* The egress outputs do not agree, and the difference is not the reference. Both tools take the
  same reference register, but they read its clock arrival on opposite sides of the early and late
  window for an output delay. Sign-off takes the late arrival for setup and the early one for hold.
  The flow takes the early arrival for setup, with reconvergence credit, and the late one for hold.
  On out1_valid at SS that is 396.2 against 343.8 + 8.9 ps, which is the 42 ps. The flow is the
  more pessimistic of the two at every output, and its egress slack (+82 ps setup, +34 ps hold)
  stays well above every margin, so no repair follows from it. No setting of the router's output
  delays changes this, so the item stays open.
* The endpoints with the largest differences in the whole table (up to 66 ps) are slow paths with
  over 100 ps of slack, where the two extractors differ on long nets.
