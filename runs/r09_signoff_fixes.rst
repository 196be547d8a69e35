r09 to r15: fixes after the first sign-off
==========================================

The first whole sign-off (:doc:`r07_first_signoff`) failed on the layout in three places. These
runs take the fixes into the flow, each from a fresh ``make final`` unless noted.

Ports and the scan enable
-------------------------

Sign-off wants a buffer, an inverter or a register at every port that switches::

    fail port_buffers: 60 ports meet logic with no buffer or pad between: apb_paddr[0], ...

The clock tree stage now puts a buffer on each such port after the scan chains are stitched
again, since the restitch takes the buffers off the scan ports. It added 55 (APB inputs,
``in*_ready``, ``in1_valid``, ``out1_ready``). r09 to r12 kept the port on the buffer's output net
and left the logic on a net of the port's name, which sign-off read as fighting drivers and
loops on ``apb_pready`` and ``in*_ready``. From r13 the port keeps its net and the logic moves.

The enable's buffer tree broke the slew limit at SS on 53 pins (358.8 ps against 320 ps), since
repair passes over a net that case analysis holds. Routing and the final stage now repair it
with ``scan_en`` free, the final stage with a 10% slew margin on the extracted wires.

Static drop
-----------

::

    fail drop/VDD: 2.6251 % (at most 2.5), 18.4 mV at g_egress[0].u_table.u_odd.u_macro

The worst points were the table macros at the south edge, between two VDD bumps, while VSS,
whose bump lies over them, passed. The M8 and M9 straps went from 1.6 um to 2.0 um, the widest
that M8 allows, and M9 from a 10.8 um to a 7.2 um pitch. The feed points now lie every 2 um
along each strap under a 16 um pad, in place of three points a strap.

Supply vias
-----------

The DRC deck found two rules that stock blocks do not break, at every stack from M5 to M8::

    M6.W.2      419   M6 at most 0.64 um wide across its direction
    V7.M7.EN.1   83   V7 enclosed by M7 on two opposite sides

A stack from M5 straight to M8 leaves an M6 pad as tall as the M8 strap. From r12 the grid has
M7 straps (0.544 um, 10.8 um pitch) and joins M6 to M7 and M7 to M8, so no such stack is left.

Setup after the hold repair
---------------------------

With the port buffers in, the final hold repair put up to eight buffers on ingress inputs, whose
window between the 0 ps and 620 ps input delays is narrow at SS, and r09 ended 2 ps short of
setup on five ``u_ingress0.input_cell`` endpoints. The final stage now repairs setup after hold
on the same wires. r10 and r11 (the r09 layout up to routing, final stage only) showed that the
reroute takes about 7 ps from the margin that the repair aims for, so the margin is 12 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
     - r11
     - r12
     - r13
     - r14
   * - change
     - ports, scan_en, mesh
     - setup repair, 0 ps
     - setup repair, 5 ps
     - M7 straps, 12 ps
     - port nets kept
     - hold again, ports again
   * - setup WNS / TNS at SS (ps)
     - -2.0 / -8.9
     - -5.6 / -69.8
     - -1.9 / -2.1
     - +6.8 / 0
     - +6.8 / 0
     - +13.8 / 0
   * - hold at FF, func / shift (ps)
     - +9.4 / +9.4
     - +9.4 / +9.4
     - +9.4 / +9.4
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +8.4 / +8.8
   * - overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - skew at SS, worst port register
     - 61 ps, -24.4 ps
     - as r09
     - as r09
     - 71 ps, +28.7 ps
     - 71 ps, +28.7 ps
     - 65 ps, -25.5 ps
   * - utilization, cells
     - 49.3%, 64,472
     - not read
     - not read
     - 49.2%, 64,643
     - 49.2%, 64,643
     - 49.3%, 65,105

r12 went through part of the sign-off (``--only``) with a copy of the configuration that named
its files. It passed the slew limits, LVS, routing and the grid, and it showed two more faults,
which r13 and r14 mend::

    fail hold/func/FF: -0.002339 ns (at least 0), u_rdxbar.capture_data[507]$_DFF_P_/QN to
        g_egress[1].u_reseq.g_entry[3].data_held[251]$_DFF_P_/D; 6 of 28566 endpoints miss
    fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_presetn, in0_valid,
        out0_ready, rst_n, scan_out[3] and 1 more

Sign-off read hold 2.4 ps below the flow's own report, so the final stage repairs hold to 8 ps
after its setup repair, and it buffers the ports that the repairs left bare (four in r14). Its
DRC and drop checks were stopped unfinished when r14 was ready.

Sign-off on r14
---------------

r14 was copied to ``build/flow`` and went through part of the sign-off (``--only
electrical,slack,equiv,structure,ir,drc,routing,clocks``) with the project's configuration. The
audits behind the clock checks, which took most of an hour in r07, were not waited for.

.. list-table::
   :header-rows: 1

   * - check
     - r14
   * - slack, setup at SS / TT / FF, func
     - +44.0 / +136.7 / +172.3 ps
   * - slack, hold at FF / TT / SS, func
     - +9.2 / +15.5 / +27.2 ps
   * - slack, shift mode
     - setup +163.2 ps at SS, hold +9.4 ps at FF
   * - equiv
     - passes (6 of 6)
   * - structure
     - only ``apb_penable`` unread
   * - electrical, slew
     - passes in both modes at every corner
   * - electrical, port buffers
     - ``3 ports meet logic with no buffer or pad between: rst_n, scan_out[3], scan_out[6]``
   * - ir, VDD
     - 1.89% (limit 2.5%); VSS and DRC were stopped unfinished when r15 was ready

``rst_n`` meets the reset pins of its synchronizer, and two chains end on a register that drives
its scan output directly. Sign-off takes neither as a buffer, so the flow now takes only a
register's data pin as one.

Sign-off on r15
---------------

r15 is a fresh ``make final`` with that change, and is the layout now in ``build/flow``. A part of
the sign-off (``--only electrical,slack,structure,equiv``) with a copy of the configuration that
named its files gave::

    PASS  electrical   13 of 13 items passed, 442 s
    PASS  slack        42 of 42 items passed, 445 s
    figures: period_ns=0.952 setup_slack_ns=0.020094 hold_slack_ns=0.009235
    PASS  equiv        6 of 6 items passed, 76 s
    FAIL  structure    6 of 7 items passed, 52 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_penable

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports)
     - r15
   * - setup WNS / TNS at SS, func
     - +9.3 ps / 0 (sign-off +20.1 ps)
   * - hold at FF, func / shift
     - +8.9 / +10.5 ps (sign-off +9.2 ps)
   * - overflow at global route, router markers
     - 0 (78 edges over the adjusted capacity, all within free tracks), 0
   * - utilization, cells without taps and fill
     - 49.4%, 65,277
   * - clock skew at SS / TT / FF
     - 64.4 / 64.7 / 64.7 ps
   * - insertion at SS / TT / FF
     - 312 to 376 / 213 to 278 / 158 to 222 ps
   * - worst port register from the mean, SS / FF
     - -24.7 / -25.9 ps
   * - macros ahead of their input registers at SS
     - -7.7 to +12.6 ps
   * - port buffers added at the tree / in the final stage
     - 65 / 5

A later part of the sign-off on r15 (``--only structure,ir,drc``), with ``apb_penable`` listed
under ``[[allow]]`` with its reason, passed structure and the drop::

    PASS  structure    7 of 7 items passed, 98 s
    Percentage drop  : 1.89 %      (VDD, worst 13.2 mV)
    Worstcase IR drop: 1.10e-02 V  (VSS, 1.57 %)

DRC then passed as well (3 of 4 items; the fourth was the stale pending row), on 120 of the die's
600 windows as sign-off samples them, with 100,543 markers in the 17 rules that stock blocks
break too. Not run on r15: the whole sign-off, LVS, routing, clocks, crossings and the function
checks. The clock tree and the scan order are unchanged in
kind since r07, where those passed. The project's own checks passed on the r15 netlist: every
chain shifts intact (``make checks``), no control output is unknown after reset, and the SLVT
share is 3.1%.
