Second synthesis: the lane cut in half, LANES set
=================================================

Runs ``synth-02a`` to ``synth-02c``, commit ``09b1f74``, slow_1p08V_125C at
8.477 ns, the flow's synthesis settings (registers kept), slice alone.

The first synthesis (``synth-01``) gave 105,667 cells a slice at LANES = 32.
The causes and the changes:

* Enable multiplexers. Every register group of a lane (pending and active
  grant, codes, accumulators, dump) now sits behind an instantiated clock gate
  with ``scan_en`` as its test enable, so no register keeps a multiplexer.
* Despreading. Each lane adds +-I or +-Q of rotated sums (u = (I+Q)/2,
  v = (I-Q)/2) with the negation in the carry-in, so a chip costs an 8-bit
  select and no pre-adder. The energy unit turns u and v back into I and Q,
  then rounds and saturates, once per slice.
* Dump chain. It gives way to a dump register per lane read by the energy
  unit through one multiplexer (about 0.65 cells a bit against 2).
* Grant decode. Done once per slice in ``slice_input``, one bit per lane.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - slice cells
     - registers
     - worst slack, ideal clocks (ns)
   * - synth-01
     - 32
     - 105,667
     - 12,656
     - -1.84
   * - synth-02a
     - 24
     - 42,900
     - 8,796
     - -1.27
   * - synth-02b
     - 28
     - 48,644
     - 9,976
     - -1.30
   * - synth-02c
     - 32
     - 54,253
     - 11,156
     - -1.13

One lane alone is 1,348 cells (290 registers), against 2,949 before. Each
lane added to the slice costs about 1,419 cells, since the energy unit's
read multiplexer grows with it. The rest of the slice is about 8,800 cells,
of which the energy unit's squaring pipeline and result queue are most.

LANES is set to 24, the count nearest the planned 17,000. The slice is still
2.5 times the plan: at 24 lanes the lane registers alone are about 7,000
cells. LANES = 32 would exceed the 51,000 cells that the size check accepts.
The slack figures are synthesis estimates before repair; the synthesis's own
layout estimate met the period at every count with less than 0.06 ns spare,
so the lane's accumulator path (mode and phase registers through the term
select and the 18-bit add) is the one to watch at placement.
