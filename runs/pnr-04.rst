Layouts for the final sign-off runs
===================================

Runs ``pnr-03`` (commit ``b369252``, both levels) and ``pnr-04`` (commit
``4bf5894``, the top again after the scan chains were routed through the
slices in the RTL) built both levels from a clean build folder to GDS and
the hand-off views at six threads: 4 minutes for the slice, 9 for the top,
views included. The flow's own extraction, one set of rules for both
corners:

=============  ==========  ==========  ==========  ==========  ============
level          setup slow  hold slow   setup fast  hold fast   router marks
=============  ==========  ==========  ==========  ==========  ============
``srch_slice``  +0.421      +0.179      +1.329      +0.048      0
``nanay_srch``  +0.979      +0.179      +3.061      +0.062      0
=============  ==========  ==========  ==========  ==========  ============

Global routing of the slice ended with 1,583 gcell edges over their
adjusted capacity, all with free tracks, and detailed routing converged to
no marker; 117 antenna diodes were inserted after global routing. The slice's
placed utilization is 57% after the tree and repair (51.9% at the
floorplan). The top's die is 7,088.80 by 1,417.50 um (10.05 mm2), 5.00 to 1,
with 20.16 um between bays.

Own checks on these layouts:

.. code-block:: text

   check_floorplan srch_slice:  50076 passed, 0 failed (utilization at floorplan 51.9 %)
   check_floorplan nanay_srch:  widest channel 20.16 um, 9 chains
   check_taps:                   ten landings on their own nets, R0 and MY: PASS
   scan srch_slice:              chains of 2199, 2199, 2199, 2200 registers: PASS
   scan nanay_srch:              chains 0 to 7 of 5071 to 5074, chain 8 of 55: PASS
   reset_x (four-state RTL):     no control output unknown after reset: PASS
