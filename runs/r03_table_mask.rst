r03: the mutation run and the table write mask
==============================================

The first mutation run (sign-off's ``mutants`` check) failed before it drew a mutant. With no
mutant on, every bench run failed on the RTL as that check reads it, always at the third cell
of a queue::

    error run: with no mutant on, run test=workload of aosta_pbuf_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL egress 0: queue 0 expected seq 2 serial 12 ...

The same runs passed on the RTL in Verilator. The cause was one construct in
``pbuf_table``: the write mask was built by a part-select write at a variable offset,
``even_mask[16*seq[2:1] +: 16] = 16'hffff``. The check's netlist turns this into a select of a
16-bit constant at a negative offset. By the language that select gives the lane's ones and
unknown bits elsewhere, but Verilator 5.046 reads a partly out-of-range select as offset zero,
so lanes 1 to 3 were never written in that netlist. A side-by-side run of the RTL table
against its netlist showed 1,459 mismatches in 2,000 random cycles, all starting at the mask.

The fix decodes the mask at constant offsets, one compare per lane. The logic is the same, and
the side-by-side run then showed none. After the fix:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - no-mutant runs
     - 12 of 12 fail
     - 12 of 12 pass
   * - mutants over all modules
     - not drawn
     - 28 of 30 caught (26 needed)
   * - mutants in control logic
     - not drawn
     - 18 of 20 caught (14 needed)

Four mutants survived (two in the egress 1 scheduler, the reset of ingress 1's registered
ready, one bit of slice 4's free map). Each gets a better test in the bench.
