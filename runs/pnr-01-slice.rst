Slice to GDS and its first sign-off run
=======================================

Run ``pnr-01`` took the slice from the LANES = 24 netlist (42,710 cells) to
GDS in about five minutes at eight threads: floorplan 1,397.76 by 1,379.70 um
at 51.9% (cells after the scan swap and the two SRAMs over the core), then
placement, the clock tree, routing and fill. The router left no marker and no
antenna violation, and global routing no overflow.

=====================  ==========  ==========  ==========  ==========
stage                  setup slow  hold slow   setup fast  hold fast
=====================  ==========  ==========  ==========  ==========
clock tree             repaired    repaired    repaired    repaired
routed and filled      +0.448      +0.128      +1.344      +0.046
=====================  ==========  ==========  ==========  ==========

Run ``signoff-01`` was the first whole sign-off run of the slice. It was
stopped after 40 minutes in the DRC deck's extra rules. What it had judged:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          29 of 29 items passed
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: ... rst_n (asynchronous) to u_slice_input.u_reset_sync.stage[1] (clk)
   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3]
   ERROR bench        the bench does not build: ... RM_IHPSG13_1P_64x64_c2_bm_bist (a macro needs its [[macro]] entry)

Causes and fixes, all in commit ``a549b4a``:

* The scan stitch connected each chain's last register straight to
  ``scan_out``, past the port buffer that placement had put in. It now feeds
  the buffer's input.
* The reset synchronizer of the slice had no crossing entry. It is listed as
  a reset crossing in func and mbist.
* The slice is tested by the top's bench, which instantiates the top's SRAMs
  too, so the slice configuration names them as macros.
* The extra DRC rules ran for over 25 minutes on three decks at once. The
  configuration now runs the main rules alone, as a release does above 10,000
  cells.

Bench, gate simulation, power, IR, mutants and coverage did not run in this
run, since the bench did not build, and DRC did not finish.
