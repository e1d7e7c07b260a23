Integration notes
=================

Nanay-SRCH is delivered as one hard block, ``nanay_srch``, which contains four
instances of the hard slice ``srch_slice``. It sits between the front end
(south) and the demodulator and combiner (north), with the reverse-link MAC
to the east and the register ring and test access to the west.

Hand-off views
--------------

``make handoff`` builds the block from a clean checkout and collects its
views in ``build/handoff``:

=====================  ==================================================
view                   contents
=====================  ==================================================
``nanay_srch.gds``     the block with the slices' and SRAMs' layout merged
``nanay_srch.lef``     abstract of the block, pins and obstructions
``nanay_srch_*.lib``   timing views at slow, typical and fast
``nanay_srch.v``       netlist with the slices as instances
``srch_slice.v``       the slice's netlist
``*.spef``             parasitics of the top and the slice, per corner
``sdc/``               the constraints of each mode, as signed off
=====================  ==================================================

The views are written by the flow's own extraction. Sign-off extracts the
layout again and is the reference for every figure in the README.

Clocks and resets
-----------------

The block has three clocks, all asynchronous to each other: ``clk`` (117.96
MHz), ``ring_clk`` (20 MHz) and ``tck`` (10 MHz). Scan shift runs ``clk`` and
``ring_clk`` at 25 MHz. The clock trees of the top are balanced against the
slices' insertion delay, so ``clk`` is one pin with one latency for the chip's
tree.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-stage synchronizers. The logic behind them leaves reset with the second
rising edge of its clock after the input rises, so the chip must not send a
sample beat or a ring word before the third edge. ``trst_n`` acts on the TAP
directly and is timed against ``tck`` like TMS.

``test_mode`` and ``scan_en`` are static in functional use and must be held at
0. Scan has nine chains: chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. Each
port expects a driver no stronger than ``sg13g2_buf_4`` and a load of 20 fF.

=================================  ==========  ==========
ports                              input (ns)  output (ns)
=================================  ==========  ==========
``sample_*``                       3.4         --
``finger_*``, ``peak_*``           3.8         3.8
``drc_*``                          4.2         4.2
``ring_in_*``, ``ring_out_*``      20.0        20.0
``tms``, ``tdi``, ``trst_n``       40.0        --
``tdo`` (falling edge of ``tck``)  --          40.0
``scan_in``, ``scan_out``          30% of the shift period
=================================  ==========  ==========

Power
-----

The block draws from the chip's TopMetal2 straps only, through ten taps: five
VDD taps on the strap just north of the die's long centerline and five VSS
taps on the strap just south of it. The block draws nothing on TopMetal2 and
routes no signal above TopMetal1. Each tap must land on the TopMetal1 strap
named in the table of the generated pin order note ("Pin order and tap
landings"). The flow places the taps 6 um either side of the centerline; the
chip's strap positions must be confirmed against that figure before the
chip's grid is frozen.

Pin order
---------

The generated note "Pin order and tap landings" (``doc/pin_order.rst``) lists
every pin on each edge in order, with its position, and the ten tap landings.
It is written by ``scripts/pin_order.py`` from the routed top. Buses are kept
in bit order. The south edge holds the samples, ``clk`` and ``rst_n`` for the
front end, and the north edge of the top bay the finger and peak links for
the demodulator.

Test and BIST
-------------

The TAP answers IDCODE 32'h0A5E_C0DF. MBIST is started and read through it,
as the interface note gives. A core reset is needed after MBIST before the
block searches again. The block has no boundary register: boundary scan
belongs to the chip.
