r07: the first whole sign-off
=============================

The whole sign-off (``signoff run signoff/aosta_pbuf.toml -j 8 --record``) ran on the r07 layout
(:doc:`r05_routed_layouts`): the final DEF and merged GDS in ``build/flow``, the netlist of
``make synth`` at depth 5 (50,559 cells) as ``files.synth``, both modes, every corner. The
configuration gained the crossings, the bump feed points and the final files for this run.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - r07
   * - setup WNS / TNS at SS, func (sign-off: +26.0 ps)
     - +33.0 ps / 0
   * - hold at FF, func / shift (sign-off: +4.3 ps)
     - +4.8 ps / +4.8 ps
   * - overflow at global route, router markers at the end
     - 0, 0
   * - utilization, cells without taps and fill
     - 49.5%, 66,232
   * - clock skew at SS / TT / FF (registers)
     - 70 / 67 / 68 ps
   * - insertion at SS / TT / FF (mean)
     - 343 / 243 / 188 ps
   * - worst port register from the mean, SS / TT / FF
     - -33.5 / -31.0 / -31.8 ps

Verdict
-------

The run took 64 minutes beside other jobs on the machine, most of it in the audit of the
exceptions at SS, and ended::

    SIGNOFF FAIL aosta_pbuf (not signed off): 22 passed; failed: structure, lvs, slack, electrical;
    open: ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing itself passed in both modes at every corner, as did the clock checks, the gate-level bench,
equivalence with the synthesized netlist and with the RTL, the crossings, routing, power and the
mutants. The failures by class:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - check
     - report
     - what it needs
   * - lvs, slack
     - ``nothing fails under the pending row ...: remove the row``
     - The rows of the earlier trial are removed.
   * - structure
     - ``1 unread inputs ...: apb_penable``
     - The APB bridge starts on ``apb_psel`` alone. The RTL either reads the enable or lists it
       under ``[[allow]]`` with its reason. This is not a layout change.
   * - electrical
     - ``slew/func/SS: 53 pins over; worst u_regs.event_q[2]$_SDFF_PP0_/SE 0.3588 ns (at most 0.32)``
     - Repair of the ``scan_en`` tree with the enable free of its case analysis (r09 on).
   * - electrical
     - ``port_buffers: 60 ports meet logic with no buffer or pad between: apb_paddr[0], ...``
     - A buffer at each such port after the scan restitch and after the final repair (r09, r14).
   * - ir
     - ``drop/VDD: 2.6251 % (at most 2.5), 18.4 mV at g_egress[0].u_table.u_odd.u_macro``
     - A stronger M8 and M9 mesh (r09 on). VSS passed.
   * - drc
     - ``rule/M6.W.2: 419 of 'Max. vertical width of M6 : 640nm'`` and
       ``rule/V7.M7.EN.1: 83``, on 120 of the 600 windows
     - M7 straps in place of the M5 to M8 via stacks (r12 on).

Sign-off figures of this run, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +26.0 / +118.7 / +160.6 ps
   * - hold slack, func FF / TT / SS
     - +4.3 / +14.2 / +25.0 ps
   * - clock latency at SS, skew, slew at TT
     - 340.8 ps, 68.0 ps, 27.6 ps
   * - port registers from the mean, worst
     - 34.7 ps (limit 47.6 ps)
   * - power at the workload
     - 132.1 mW, of it 104.0 mW in the macros
   * - static drop, VDD
     - 2.63% (18.4 mV)
   * - DRC markers outside the stock rules
     - 502 on the sampled windows
   * - router violations, utilization
     - 0, 49.9%

Not judged in this run: the faults (none listed), the record (first written here) and DRC
outside the 120 windows that the deck drew.
