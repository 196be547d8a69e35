r16: RTL freeze and the outline
===============================

The RTL is frozen at commit aa0b617, the last RTL change (the reset of the egress queue and eop
outputs). The runs since r06 were built from it, and none of their reports calls for another RTL
change: the one structural finding of r07, the unread ``apb_penable``, is listed with its reason in
the sign-off configuration.

The outline follows from the frozen netlist (50,559 cells) at 47% starting utilization and 1.5 to
1, and ``flow/config.tcl`` now fixes it. A placement with the fixed outline (``make place`` into a
scratch folder) gave the same die as r15:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 292.68 x 195.75 um, 57,292 um2
   * - core
     - 290.52 x 193.59 um, 56,242 um2
   * - cells, scan flip-flops counted at their scan twins
     - 8,564.2 um2
   * - macros
     - 17,881.6 um2
   * - starting utilization
     - 47.0%

The plan keeps 50 ps of setup slack on the crossbar paths and 25 ps elsewhere for the kit
update's capacitance. The frozen layout keeps less: sign-off read +20.1 ps at SS on r15 (timing
only) and +26.0 ps on r07. The ECO will start from that margin, so its repair has to find the
difference on the crossbar wires.
