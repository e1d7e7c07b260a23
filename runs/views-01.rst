View check at the three corners
===============================

The top hands the chip three Liberty views, ``nanay_srch_slow.lib``,
``_typ`` and ``_fast``, and reads the slice's three in turn. The flow writes
them one corner a session (``flow/common/views.tcl``), because a view written
with several corners loaded takes the slow clock-to-output at the fast
corner, which hides hold misses at the top. Until this run the view check
read only the slow view, so a fast view with slow arcs would have passed it
(design review finding P11, "Only the slow timing view is checked").

Run ``views-01`` extended ``scripts/check_views.py`` and
``scripts/check_views.tcl`` to every corner and ran them on release 1.1's
views (commit ``237c0cb``, the views in ``build``) against the release
sign-off runs ``signoff-top-10`` and ``signoff-10``, from a working tree on
commit ``d892d8e``.

The check
---------

``--lib`` now takes one view for each corner of ``flow/common/settings.tcl``
(slow, typ and fast), and a corner without a view fails. Each view is placed
by its library name (``nanay_srch_fast_1p32V_m40C``), and the check then
works through these steps:

* The view's ``nom_voltage`` and ``nom_temperature`` must equal those of the
  kit's standard cells of that corner in
  ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, and its voltage that
  of each SRAM of the level in ``libs.ref/sg13g2_sram/lib``. The SRAMs' fast
  corner is characterized at -55 C, so their temperature is not compared.
* The pin, arc and budget checks of the slow view now run on every view, each
  in a timer session of its own with the kit's cells of the same corner for
  the driving cell.
* In the same session every budgeted port is timed again as sign-off times
  it. The budgets count from sign-off's reference register of the clock at
  that corner, early for hold and late for setup. The reference comes from
  the ``nearest`` and ``sink`` rows of sign-off's ``sta.tsv`` in
  ``timing/func/CORNER``, and the derates from its ``effective.sdc``. The
  clock pins are driven as the inputs are, and the derates are put on every
  arc of the view. Each port's setup and hold slack is then set beside
  sign-off's own for the same port, taken from ``sta.tsv``. The worst output
  slack of that table must equal the ``output_setup`` and ``output_hold``
  items of sign-off's ``report.json`` to within 1 ps, which shows that the
  right table was read.
* A faster view's delay arcs must be faster than the slower view's, arc by
  arc. Every ``cell_rise`` and ``cell_fall`` table is compared at its first
  entry (no input slew and no load outside the block). The fast arc may be
  at most 1.15 times the kit's own ratio between the two corners times the
  slower arc. The kit's ratio is that of the budgets' driving cell
  (``sg13g2_buf_4``), 0.718 from typical to fast and 0.655 from slow to
  typical, so the limits are 0.826 and 0.753.

A view fails if a port has more slack in it than at sign-off by more than
0.35 ns of setup or 0.20 ns of hold. A view may be optimistic by that much
for two reasons. Its setup and hold constraints carry none of sign-off's 5%
derate on the clock tree behind them, which is 0.13 ns of the 2.6 ns
insertion at slow. In addition, the router's timing model parts from
sign-off's timer on long port paths. A view of the wrong corner is off by
0.5 ns or more. A pessimistic view is not failed.

Release 1.1, top
----------------

The check passes on the three views of the top::

  python3 scripts/check_views.py --lef build/nanay_srch/nanay_srch.lef \
    --lib build/nanay_srch/nanay_srch_slow.lib build/nanay_srch/nanay_srch_typ.lib \
    build/nanay_srch/nanay_srch_fast.lib --netlist build/nanay_srch/nanay_srch.v \
    --taps build/nanay_srch/taps.csv --signoff build/signoff/nanay_srch --work WORK

  check_views: fast: hold at 223 ports, worst 0.070 ns at finger_data[6] in the view, 0.052 ns at sample_data[3] at sign-off (0.052 ns over the whole fast_1p32V_m40C layout)
  check_views: fast: hold view minus sign-off -0.277 ns (scan_out[6]) to 0.143 ns (sample_data[29]), tolerance 0.20 ns
  check_views: fast against typ: 724 delay arcs at 0.610 to 0.711 of the typ view, at most 0.826 (the kit's sg13g2_buf_4 0.718)
  check_views: typ against slow: 724 delay arcs at 0.578 to 0.659 of the slow view, at most 0.753 (the kit's sg13g2_buf_4 0.655)
  check_views: PASS, slow, typ, fast views, tables in WORK

The worst port slacks at each corner (ns), in the view and at sign-off, and
the range of view minus sign-off over the compared ports:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, view
     - setup, sign-off
     - view minus sign-off
     - hold, view
     - hold, sign-off
     - view minus sign-off
   * - slow
     - 1.275 (``drc_data[5]``)
     - 1.195 (``drc_data[5]``)
     - -0.813 to +0.260
     - 0.314 (``sample_data[3]``)
     - 0.243 (``sample_data[3]``)
     - -0.252 to +0.116
   * - typ
     - 2.483 (``drc_data[5]``)
     - 2.377 (``drc_data[5]``)
     - -0.506 to +0.307
     - 0.200 (``finger_data[6]``)
     - 0.123 (``sample_data[3]``)
     - -0.285 to +0.137
   * - fast
     - 3.161 (``drc_data[5]``)
     - 3.050 (``drc_data[5]``)
     - -0.320 to +0.306
     - 0.070 (``finger_data[6]``)
     - 0.052 (``sample_data[3]``)
     - -0.277 to +0.143

Setup was compared at 227 ports and hold at 223 or 224. The largest
optimism is at ``scan_out[6]`` for setup (+0.26 to +0.31 ns at every corner)
and at the sample inputs for hold (+0.116 to +0.143 ns). The budget check,
which counts from midway between the view's earliest and latest insertion,
passes at every corner. Its worst slacks are 1.279, 2.416 and 3.060 ns of
setup at ``drc_data[5]`` and 0.321, 0.170 and 0.081 ns of hold at
``sample_data[3]`` (slow, typ, fast).

The fast view with slow arcs
----------------------------

The bad input is the fast view's header, up to its first table template,
followed by the slow view's templates and arcs. It has the fast name,
voltage and temperature, so the kit check passes it. The check then fails it
on 179 ports of output hold, 34 ports of input setup and every one of the
724 delay arcs (``make own-checks-fail``, case ``views_fast_slow``)::

  check_views: FAIL: fast: scan_out[8] hold slack 5.187 ns in the view, 1.729 ns at sign-off, 3.458 ns over it (tolerance 0.20 ns)
  check_views: FAIL: fast view not faster than the typ one: ring_out_data[7] rising_edge from ring_clk cell_fall 5.0482 ns against 2.9159 ns, ratio 1.731 over 0.826
  check_views: FAIL, 18 faults over the slow, typ, fast views

The case expects the first line. The five view cases passed in one run of
``OWN_FAIL_WORK=WORK BUILD_DIR=build tests/own_checks/run.sh views_arc
views_pin views_missing views_landing views_fast_slow`` (``own_checks:
PASS``, 8 s).

The slice
---------

We ran the same check on the slice's three views against ``signoff-10``,
with ``--top srch_slice --config signoff/srch_slice.toml --asynchronous
rst_n`` and no tap table. It passes. Setup was compared at 490 ports and hold
at 548.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, view
     - setup, sign-off
     - view minus sign-off
     - hold, view
     - hold, sign-off
     - view minus sign-off
   * - slow
     - 0.492 (``grant_out_data[24]``)
     - 0.422 (``grant_out_data[50]``)
     - -3.143 to +0.199
     - 0.321 (``grant_in_data[29]``)
     - 0.265 (``grant_in_data[29]``)
     - -0.185 to +0.078
   * - typ
     - 1.107 (``grant_out_data[50]``)
     - 1.027 (``grant_out_data[27]``)
     - -1.938 to +0.198
     - 0.200 (``scan_out[1]``)
     - 0.143 (``grant_in_data[29]``)
     - -0.181 to +0.081
   * - fast
     - 1.447 (``grant_out_data[50]``)
     - 1.342 (``grant_out_data[22]``)
     - -1.250 to +0.181
     - 0.098 (``scan_out[1]``)
     - 0.075 (``scan_in[0]``)
     - -0.162 to +0.078

The slice's delay arcs run at 0.621 to 0.659 of the typical view at fast and
0.592 to 0.623 of the slow view at typical. The own checks do not run on the
slice's views, since the Makefile's line covers the top.

What was not checked
--------------------

* Sign-off's table keeps the worst path of each endpoint. An input port
  appears in it only where it starts that path, so its figure is the least
  slack over those endpoints, which can be more than the port's own. Ports
  that start no such path are listed and not compared. At the top these are
  16 ports for setup (14 ``ring_in_data`` bits, ``sample_sync`` and
  ``trst_n``) and 19 for hold (the ``ring_in_data`` bus, ``tdi``, ``tms`` and
  ``trst_n``), with ``drc_ready`` as well at typ and fast. At the slice they
  are 59 ports for setup and ``slice_id[1]`` for hold. The -3.1 ns of
  ``grant_in_data[3]`` at the slice comes from such a figure. Sign-off's
  table gives the port only its path to ``u_slice_input.grant_data[3]``
  (4.846 ns at slow), while the view's setup arc, 1.703 ns of slack, also
  covers endpoints whose worst path starts elsewhere.
* Every output is compared, since each is its own endpoint.
* Only the func mode is compared, as the views are written in it. The
  asynchronous resets and the ports held by case analysis have no budget and
  are not compared.
* The corner order covers delay tables alone. Setup constraints change sign
  between corners and are left to the slack comparison, and transitions are
  not ordered.
* The views are optimistic on hold at the sample inputs by up to 0.143 ns at
  fast, which is more than sign-off's worst port hold of 0.052 ns. The cause
  is the derate that the view's hold constraint cannot carry. A chip timed
  on the fast view would see 0.164 ns at ``sample_data[3]``, where the layout
  has 0.052 ns. This passes the tolerance and is left open.
* The three older view cases give the slow view alone, so each now also
  fails for the missing typical and fast views. They still print and match
  their own lines.
