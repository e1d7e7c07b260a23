Hand-off views: first check
===========================

Run ``handoff-01`` collected the views of the final top, the layouts that
``signoff-top-08`` passed (commit ``38d5c85``), and checked them against each
other, against the signed-off port budgets and against the pin order note.
The tree was that of commit ``3ea712e`` with the new hand-off target and
checks. ``make handoff`` ran in a clean clone whose ``build`` held a copy of
those layouts, with the synthesis and layout commands replaced by stubs that
fail when called. Every content stamp matched, so only the collection ran.

Hand-off target
---------------

The earlier target copied the views but left out the power netlists, the
notes and any record of the commit, and its prerequisites named only the
timing views and the slice's abstract. A copy that failed halfway left a folder that looked whole.
The target now names every file it copies as a product of the finish stage
or of the slow view session, gathers them in ``build/handoff.partial`` and
renames the folder only at the end.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - now
   * - GDS, LEF, Liberty at three corners
     - copied
     - copied
   * - netlists
     - ``nanay_srch.v``, ``srch_slice.v``
     - also ``nanay_srch_power.v`` and ``srch_slice_power.v``
   * - SPEF, slow and fast
     - top and slice
     - top and slice
   * - SDC
     - every file in the constraints folder
     - ``func``, ``shift``, ``mbist`` by name, and ``common.sdc``
   * - notes
     - none
     - integration notes, pin order, both power grid notes
   * - commit and sums
     - none
     - ``COMMIT``, ``SHA256SUMS``
   * - a missing file
     - a partial ``build/handoff``
     - ``handoff: FAIL`` and no ``build/handoff``

The grid notes are not in the repository yet, so the target stops as it
should:

.. code-block:: text

   cp constraints/nanay_srch/func.sdc constraints/nanay_srch/shift.sdc constraints/nanay_srch/mbist.sdc constraints/nanay_srch/common.sdc build/handoff.partial/sdc
   handoff: FAIL: doc/power_grid.rst is missing; the views stay in build/handoff.partial
   make: *** [Makefile:133: handoff] Error 1

With two placeholder notes in the scratch clone only, the same run gathered
22 files (``handoff: 22 files in build/handoff``), 481 MB in all.

View check
----------

``scripts/check_views.py`` ran on the collected slow view, LEF and netlist
in under a second:

.. code-block:: text

   check_views: 250 netlist ports, 250 LEF pins (2 supplies), 250 Liberty pins (2 supplies)
   check_views: clock pins clk ring_clk tck, static scan_en test_mode, no hold check on ring_rst_n rst_n
   check_views: clock clk period 8.477 ns, insertion 1.777 to 2.136 ns, budgets from 1.956 ns
   check_views: clock ring_clk period 50.000 ns, insertion 0.898 to 0.918 ns, budgets from 0.908 ns
   check_views: clock tck period 100.000 ns, insertion 1.310 to 1.340 ns, budgets from 1.325 ns
   check_views: 243 ports against budgets, none on ring_rst_n rst_n by the tables
   check_views: worst setup slack 1.684 ns at drc_data[14]
   check_views: worst hold slack 0.225 ns at sample_data[11]
   check_views: PASS, table in .../views_handoff/views.rpt

Some lines of the port table:

.. code-block:: text

   port               dir    clock      min_ns   max_ns  setup_ns   hold_ns  note
   drc_data[14]       output clk         0.000    4.200     1.684     2.053
   sample_data[11]    input  clk         0.000    3.400     4.170     0.225
   scan_in[0]         input  clk         0.000    2.543     3.848     1.230
   scan_out[8]        output ring_clk    0.000   15.000    26.586     7.163
   tdo                output tck         0.000   40.000     9.280    50.416
   trst_n             input  tck         0.000   40.000     9.398     6.069
   rst_n              input  clk             -        -         -         -  no budget
   test_mode          input  -               -        -         -         -  static

Sign-off's func run at the slow corner gives the least port slack at the same
two ports, 1.421 ns at ``drc_data[14]`` and 0.231 ns at ``sample_data[11]``.
Port by port, the view against sign-off:

.. list-table::
   :header-rows: 1

   * - ports
     - setup, view minus sign-off (ns)
     - hold, view minus sign-off (ns)
   * - ``clk`` inputs
     - +0.21 to +0.51
     - -0.21 to +0.04
   * - ``clk`` outputs
     - -0.05 to +0.44
     - -0.07 to +0.13
   * - ``ring_clk`` ports
     - -0.11 to +1.07
     - -0.44 to -0.04
   * - ``tck`` ports
     - +0.05 to +0.47
     - -0.04 to 0.00

The view is optimistic on setup by up to half a nanosecond on ``clk``
ports. Sign-off scales the extracted capacitance by 1.12 at its slow corner,
where the views take the flow's extraction as it is, and the budgets'
reference differs. The check counts from midway between the earliest and
latest insertion delay, sign-off from the mean arrival over the port
registers. The least setup slack is 1.35 ns at sign-off, so the budgets
hold with room to spare. The same check on the typical and fast views passed
(hold 0.147 ns and 0.095 ns at ``sample_data``, against 0.053 ns at
sign-off's fast corner), but there it takes the slow library's driving cell.

Pin order
---------

``scripts/pin_order.py --check`` fails on the final layout against the
committed note, which dates from run pnr-04 before the RTL freeze:

.. code-block:: text

   pin_order: FAIL: rst_n: out of order on the south edge, place 1 in the note, 36 in the layout
   pin_order: FAIL: clk: out of order on the south edge, place 2 in the note, 3 in the layout
   pin_order: FAIL: tms: out of order on the west edge, place 1 in the note, 23 in the layout
   pin_order: FAIL: tdo: out of order on the west edge, place 3 in the note, 20 in the layout
   pin_order: FAIL: tck: out of order on the west edge, place 24 in the note, 22 in the layout
   pin_order: FAIL: 151 pins moved along their edge (-v lists them)
   pin_order: FAIL: build/nanay_srch/finish.def does not match doc/pin_order.rst (out of order 5, moved along their edge 151)

The edges, the bus order and the tap landings agree. The integration notes
(Pin order) list every move. A note written from the final layout comes out
byte for byte as the previous version of the script writes it, and the check
passes against it.

Checks on bad inputs
--------------------

Five cases were added to ``make own-checks-fail``, each run alone with
``tests/own_checks/run.sh CASE``:

.. code-block:: text

   case                 exit   sec  verdict  line
   views_arc               1     1  PASS     check_views: FAIL: drc_ready: input without a setup arc or a path to an output
   views_pin               1     1  PASS     check_views: FAIL: drc_data[3]: netlist port without a LEF pin
   views_missing           2     1  PASS     check_views: FAIL: missing input: .../views_missing/nanay_srch_slow.lib
   pins_swapped            1     4  PASS     pin_order: FAIL: moved along their edge: sample_data[3], sample_data[4]
   pins_missing            1     0  PASS     pin_order: FAIL: [Errno 2] No such file or directory: '.../pins_missing/finish.def'

``views_arc`` also reports ``drc_ready: no setup path against its budget``.
In its first form the check let that second fault through, because the
timer gives an unconstrained port a slack of ``inf``, which Tcl reads as a
number. ``pins_swapped`` writes a note from the good layout and passes the
check on it before it swaps the two pins.

Not run
-------

* A full build from a clean checkout. The target ran on copies of the final
  layouts, where the stamps matched.
* The shift and mbist modes. The views are written in the func mode only.
* The LEF's pin shapes and obstructions against the DEF or the GDS, the
  SPEF files and the power netlists. They are copied, not checked.
* The slice's own views, which are not handed off.
