Top sign-off, first run
=======================

Run ``signoff-top-01``: the whole sign-off run of ``nanay_srch`` on the
layout of commit ``a549b4a`` (slices from ``pnr-02``), stopped after 73
minutes in the tiled DRC deck, which had not finished. Verdict not reached.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        11 of 11 items passed
   FAIL  ir           fail drop/VDD: 1.8903 % (at most 0.7), 22.7 mV at rebuffer4205 (11.448, 14.842)
                      fail drop/VSS: 2.0263 % (at most 0.7), 24.3 mV at rebuffer3870 (11.216, 11.034)
   FAIL  crossings    fail unlisted/func: 5400 crossings with no [[crossing]] entry: ...
   FAIL  equiv        fail macros: 16 of 2116 macro inputs differ from the synthesised netlist:
                      u_slice3/scan_in[0], ...
   FAIL  rtl          fail registers: ... u_grant_arbiter.window_segment[0]
   ERROR lvs          error inside/srch_slice: nothing shows that this macro is clean
   FAIL  gatesim      energy_unit.sv:85: ... pass started without room (every run, every start)
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
                      fail control: 50 % (at least 70), 10 of 20 caught

Causes and fixes:

* ``ir``: the worst cells sat in the south-west corner of the die-edge
  channel, fed along Metal1 rails from the top bay 2.8 mm away. Fixed in
  ``grid-01`` by carrying the slices' TopMetal1 straps across the channels.
* ``crossings``: the top's crossings were not yet listed. The reset
  synchronizers, the ring handshake, the MBIST bits and the qualified ring
  data are now listed with their reasons (commit ``11ec16b``).
* ``equiv``: the slices' scan inputs are tied low in the RTL and stitched in
  the layout; they are now listed as inserted ports.
* ``rtl``: the layout was older than the RTL (a window's segment code 3 now
  maps to 512 chips). A fresh layout cures it.
* ``lvs``: the top reads the slice's own DRC and LVS verdict from the slice's
  sign-off run, which had not run DRC to its end on that GDS.
* ``gatesim``: the bench held the resets low from time 0, so the RTL's
  asynchronous resets never saw a falling edge and the assertions were judged
  on the random start state. The resets now fall at 1 ns (commit ``14621a8``),
  and a core reset disables every finger until it is loaded.
* ``mutants``: the bench is being extended for the survivors.
