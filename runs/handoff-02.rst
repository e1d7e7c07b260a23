Hand-off corrections of release 1.1
===================================

Run ``handoff-02`` checked the three corrections of the hand-off on the
patched layouts of release 1.1 (commit ``fca8a87``, build at
``NUM_THREADS=7``): the supply pins at the tap landings, the mode SDC written
by the timer, and the stricter antenna deck on both final GDS. The landing
and SDC checks ran again in the own checks on the record-10 run folders
(``make own-checks``), with the same results.

Supply pins at the tap landings
-------------------------------

Eight of the ten landings lie on slice-bay TopMetal1 straps, which release
1.0's abstract covered with its TopMetal1 obstruction and gave no pin. The
slow view session now adds a VDD or VSS pin at each of the ten landings
(``scripts/lef_landing_pins.py``): a 10 um square on the strap that
``doc/power_taps.rst`` names, with the obstruction cut back around it. The
pins are added to the LEF after routing, since pins there stopped the
router, and so they are not in the layout database (``doc/power_grid.rst``). The
view check (``scripts/check_views.py --taps``) finds one pin of the landing's
net under each landing, no pin of another net and no obstruction over it::

  check_views: 10 of 10 tap landings on an open supply pin of their net
  check_views: 250 netlist ports, 250 LEF pins (2 supplies), 250 Liberty pins (2 supplies)
  check_views: worst setup slack 1.279 ns at drc_data[5]
  check_views: worst hold slack 0.321 ns at sample_data[3]
  check_views: PASS

With the pin of tap 0 VDD taken out of the LEF, the check fails
(``make own-checks-fail``, case ``views_landing``).

Mode SDC
--------

The project's mode SDC sources the sign-off command's procedures for the
mean clock arrival of each port budget. ``scripts/write_handoff_sdc.tcl``
loads the final netlist and parasitics in the timer, sources the project
SDC, and writes each mode's constraints after they have resolved, each
budget with its reference pin by name, so that the file reads in a clean
timer session with nothing outside the hand-off folder.
``scripts/check_handoff_sdc.py`` then times the top with the slice views at
the slow and the fast corner, once with each hand-off SDC and once with the
project SDC, twelve timer sessions in all, and compares every port's setup
and hold slack::

  mode   corner           ports setup_diff_ps at                 hold_diff_ps at
  func   slow_1p08V_125C    247         0.450 ring_rst_n               -0.329 ring_in_data[10]
  func   fast_1p32V_m40C    247         0.328 tms                       0.331 ring_in_data[0]
  shift  slow_1p08V_125C    247        -0.453 scan_out[8]               0.329 ring_out_data[2]
  shift  fast_1p32V_m40C    247         0.328 tms                       0.331 ring_in_data[0]
  mbist  slow_1p08V_125C    247         0.450 ring_rst_n               -0.329 ring_in_data[10]
  mbist  fast_1p32V_m40C    247         0.328 tms                       0.331 ring_in_data[0]
  check_handoff_sdc: PASS, every port within 1 ps

The differences of up to 0.45 ps come from the budgets' rounding to the
picosecond in the written file. With the latest arrival of ``drc_ready`` 2 ps later in the
func file, the check fails (``make own-checks-fail``, case ``handoff_sdc_delay``).

Antennas
--------

Release 1.0 left the 656 slice-to-slice channel pins of the top without a
diode, since the channels hold no rows. The patch adds one
``sg13g2_antennanp`` beside each slice input pin that faces a channel,
inside the slice (272 a slice, the farthest 24.6 um from its pin).

``scripts/strict_antenna.py`` runs the stricter copy of the kit's antenna
deck that the sign-off command's notes give (closing, ihp-sg13g2), which
takes a diode into each layer's own ratio and no longer counts a driver that
only a higher metal joins, on each level's final GDS, and judges its
markers: a ratio up to 220 may stand only if ``scripts/strict_antenna.csv``
lists it with its net. The list is empty.

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
     - wall time
   * - release 1.0, slice (run by hand)
     - 0
     - 21 min
   * - release 1.0, top (run by hand)
     - 0
     - 47 min
   * - release 1.1, slice (``make strict-antenna``)
     - 0
     - 20 min
   * - release 1.1, top (``make strict-antenna``)
     - 0
     - 51 min

The deck found no marker on release 1.0's GDS either, so the channel diodes
fix no marker that the deck shows; they cover the rule at the channel nets'
cause, the slice inputs that the top's wires reach through the abstract,
which has no antenna values. With a marker of ratio 260 put into a copy of the slice's report, or the
report cut off halfway, the judge fails (``make own-checks-fail``, cases
``antenna_over`` and ``antenna_truncated``).
