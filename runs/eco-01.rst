Functional patch of release 1.0 (release 1.1)
=============================================

Release 1.1 carries the fixes of the design review's faults P1 to P3 and the
spare cells as a patch on release 1.0's routed databases, not as a new
layout. This record gives what the patch stage did at each level, from its
reports (``build/LEVEL/reports/patch.rpt`` and ``patch_generator.rpt``) of
the build at commit ``fca8a87``, ``NUM_THREADS=7``.

Start
-----

``make base`` extracts commit ``dbefbc8`` (release 1.0) into
``build/base/src`` and runs its own ``make`` there at ``NUM_THREADS=7``, up
to the top's routed database and the slice's finished one. The start
databases are these routed databases, with the start's own extraction. The
flow's slack at the start equals release 1.0's route reports (top: slow
setup +0.949 ns, fast hold +0.054 ns; slice: +0.368 ns and +0.083 ns), so
the rebuild repeated the release.

Stage
-----

``flow/LEVEL/patch.tcl`` with ``flow/common/patch.tcl`` and
``flow/common/eco_patch.py``:

1. Load the start database and its parasitics, report the slack, and
   snapshot every start cell and every net's pins.
2. Compare the start's synthesized netlist with the new one, endpoint by
   endpoint (register inputs and output ports), as and-inverter graphs, with
   a SAT proof where the structure differs. An endpoint proved equal keeps
   its start logic. For a changed endpoint, the new netlist's fan-in cone is
   copied into the database, with every gate that a proof shows equal to an
   existing net taken from the database instead. A new register takes its
   clock from the leaf net of the nearest register of its clock.
3. Sweep the start gates that drove only the changed endpoints and are now
   dead.
4. Insert the spare-cell clusters and, in the slice, a diode beside each
   input pin that faces a channel (``flow/common/spares.tcl``; the plan's
   section on spare cells).
5. Place the new cells at their pins' centroid and legalize them with every
   start cell locked, then repair (design rules, setup, hold) with start
   cells and the start nets that kept their pins held, so that only new cells
   are sized or buffered.
6. Destroy the wires of every net whose pins changed and route them again
   (global route incremental, then detailed route with antenna repair, in
   rounds with a time limit), leaving every other wire as it was.
7. Write the database that the finish stage reads; finish fills the new
   gaps and writes the GDS, netlists, parasitics and views as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``srch_slice``
     - ``nanay_srch``
   * - endpoints changed (proved equal of those restructured)
     - 0
     - 246 (3,005 of 3,252)
   * - gates taken from the database by proof
     - 0
     - 116
   * - cells of the functional patch, with repair
     - 0
     - 821
   * - spare gates and flops, spare ties
     - 774, 258
     - 990, 330
   * - channel pin diodes
     - 272
     - 0
   * - cells added in all
     - 1,304
     - 2,275
   * - start cells removed (swept dead)
     - 0
     - 745
   * - start cells resized or moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 608
     - 2,088
   * - new registers
     - none
     - ``u_finger_datapath.halted`` (P3), not in a scan chain
   * - router markers, antenna violations after the patch
     - 0, 0
     - 0, 0

The patch's 821 top cells include the repair's buffers; the start cells
are held, so the repair sized and buffered only the new logic (at the top
its first pass saw -1.187 ns on the new ``seq_pn_q`` logic of the grant
arbiter, and ended at +0.670 ns).

Slack in the flow's own extraction (ns):

.. list-table::
   :header-rows: 1

   * - corner, check
     - slice before
     - slice after
     - top before
     - top after
   * - slow, setup
     - +0.368
     - +0.361
     - +0.949
     - +0.808
   * - slow, hold
     - +0.255
     - +0.254
     - +0.220
     - +0.220
   * - fast, setup
     - +1.353
     - +1.353
     - +3.006
     - +3.008
   * - fast, hold
     - +0.083
     - +0.082
     - +0.054
     - +0.059

In the sign-off command's whole runs on the patched layouts (record-10,
``runs/record-10.rst``), worst mode, against release 1.0's release runs
(signoff-09, signoff-top-09):

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 1.0
     - slice, patched
     - top, 1.0
     - top, patched
   * - setup, slow
     - +0.428
     - +0.422
     - +1.011
     - +0.884
   * - hold, fast
     - +0.076
     - +0.075
     - +0.063
     - +0.052

The top's worst setup path now runs through the patch, from the grant
arbiter's ``plan_half`` to the finger datapath's ``drop_done[11]``. Its
worst hold path is the input ``sample_data[3]`` to the sample buffer's input
register (release 1.0: the peak bin SRAM's BIST data); why that path lost
margin was not examined. Both figures are after the uncertainty.

The new register
----------------

``u_finger_datapath.halted`` holds the finger report path off from the start
of a march until the core reset (P3): the core reset clears it and
``bist_mode`` sets it. The patch clocks it from the leaf of its nearest
register and leaves it out of the scan chains, since stitching it in would
move the chain's start wires and the scan order that the chip's test
program holds. Its own faults and those of its two gates are therefore not
reached by scan test; the functional bench reaches it (``mbisttrack``). A
later layout, or a patch that uses a spare flop, stitches it into the
nearest chain. The README lists it.

Frozen
------

Each level's sign-off configuration includes ``signoff/LEVEL.frozen.toml``,
written by ``make frozen-lists`` (``scripts/frozen_except.py``) from the
start database's DEF and the patched one. It keeps placement, pins, pin
order and outline, and names as exceptions the 745 top gates that the sweep
removed, with their reason; the slice has none. The sign-off's frozen check
then found, in record-10:

.. list-table::
   :header-rows: 1

   * - item
     - ``srch_slice``
     - ``nanay_srch``
   * - placement, pins, pin order, outline
     - 0 changes each
     - 0 changes each (745 removals allowed by the exceptions)
   * - cells added, removed, resized, moved
     - 1,032, 0, 0, 0
     - 2,273, 745, 0, 0
   * - nets rerouted
     - 1,068
     - 3,469

The check counts the spares and their ties as added cells but not the
slice's 272 pin diodes, and counts as rerouted every net whose wires
differ, the new cells' nets included, where the patch stage counts the
nets whose pins changed.
