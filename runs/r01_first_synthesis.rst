r01: first synthesis and the choice of RESEQ_DEPTH
==================================================

The whole RTL was synthesized at the slow corner with the functional constraints, once at each
resequencer depth in the accepted range (``make synth`` with the top parameter's default
changed, same script and constraints). Registers keep their names and polarity, and flops map
to types that have a scan twin.

.. list-table::
   :header-rows: 1

   * - RESEQ_DEPTH
     - cells
     - flip-flops
     - cell area (um2)
     - SLVT share
     - setup slack, estimate
   * - 3
     - 48,170
     - 12,135
     - 7,131.7
     - 7.3%
     - +4 ps
   * - 4
     - 49,333
     - 12,685
     - 7,373.4
     - 5.0%
     - +3 ps
   * - 5
     - 50,419
     - 13,219
     - 7,582.6
     - 5.3%
     - +3 ps
   * - 6
     - 51,303
     - 13,753
     - 7,779.5
     - 4.6%
     - +5 ps

One depth step moves about 1,100 cells, less than the plan's 1,300, because the resequencer
and output skid share one pool of entries. Depth 5 comes nearest the 50,000-cell estimate
(0.8% over), so the top's default is 5. The plan's estimate of 54,000 after buffering at depth
4 was high, mostly in the ingress units (1,603 cells each against 2,000) and the resequencers.

The slack estimate is the synthesis tool's own, with wires by fan-out. Timed as written, with
ideal clocks and no buffering, the netlist misses by 496 ps, all on the table write masks
driven from the write queue's head pointer (one gate drives 16 mask pins). Placement buffers
these nets, so this figure does not bind.

Not run at this stage: hold, power, equivalence of every depth (only depth 4 and 5 were
proved).
