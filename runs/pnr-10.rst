Layouts of the mended RTL
=========================

Run ``pnr-10`` laid out both levels from the RTL that mends faults P14 to
P19 (design review, "Review of release 1.1's RTL"), at commit e043622, in
one ``make handoff NUM_THREADS=7`` in an empty build folder. The flow is that
of ``pnr-09``. Its layouts are the ones that sign-off judged in record-13
(``record-13.rst``).

The standard short codes add a zero test to every lane's two-chip code
step and six 512-chip jump tables to the grant arbiter (about 800 cells
each). The slice grew from 42,710 to 43,795 cells at synthesis, so its
floorplan, which had been sized from the netlist at 52% utilization, came
out 7.7 um wider and 7.6 um taller, and the top's die over the die area
limit and off the pin order note. The slice now keeps the released outline
of 1,397.76 by 1,379.70 um, at 52.4% utilization, and the floorplan check
holds that outline and a ceiling of 56%.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``srch_slice``
     - ``nanay_srch``
   * - synthesized cells, registers
     - 43,795, 8,797
     - 36,214, 5,507
   * - synthesis estimate of the clock's margin
     - +0.002 ns (a lane's ``pn_q`` to its accumulator)
     - +0.07 ns (finger datapath)
   * - logic cells at finish (check_spares)
     - 52,378
     - 42,372
   * - spare clusters, spares, ties
     - 86, 774, 258
     - 116, 1,044, 348
   * - spare flops clocked, tied
     - 2, 84
     - 6, 110
   * - pin diodes
     - 272
     - 664 beside the slices
   * - flow setup at global route, before repair
     - -0.435 ns
     - -0.098 ns
   * - flow setup, slow, routed
     - +0.158 ns
     - +0.754 ns
   * - flow hold, fast, routed
     - +0.063 ns
     - +0.060 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - clock spread and insertion delay (check_clocks)
     - 0.377, 1.820 ns
     - 0.501, 2.408 ns

The own checks of floorplan, spares, clocks, taps and pin order pass on
these layouts at both levels. The slice's setup margin is the flow's
estimate after its own extraction; sign-off's comes out higher (+0.263 ns
in record-13, ``record-13.rst``).

Far fewer spare flops keep a clock than in ``pnr-09`` (top 6 against 89),
because the tree of the new netlist puts the spare clusters' ungated leaves
farther away. The rule is unchanged: a tied spare flop takes its clock in
the metal fix that uses it.

Stage times at seven threads: synthesis 13 s and 8 s, layout and views
about six minutes for both levels, the hand-off SDC of three modes 105 s.
