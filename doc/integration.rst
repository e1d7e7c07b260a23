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

============================================  ===========================================================================
view                                          contents
============================================  ===========================================================================
``nanay_srch.gds``                            the block with the slices' and SRAMs' layout merged
``nanay_srch.lef``                            abstract of the block, pins and obstructions
``nanay_srch_slow.lib``, ``_typ``, ``_fast``  timing views at the three corners, in the func mode
``nanay_srch.v``, ``nanay_srch_power.v``      netlist with the slices as instances, without and with supplies
``srch_slice.v``, ``srch_slice_power.v``      the slice's netlists
``*_slow.spef``, ``*_fast.spef``              parasitics of the top and the slice
``sdc/``                                      ``func.sdc``, ``shift.sdc`` and ``mbist.sdc``, each complete in itself
``doc/``                                      this note, "Pin order and tap landings" and the two power grid notes
``COMMIT``, ``SHA256SUMS``                    the commit the views come from and the sum of every file
============================================  ===========================================================================

The files are gathered in ``build/handoff.partial``, and the folder is
renamed to ``build/handoff`` only when every file is in. A missing view or
note stops the target with a ``handoff: FAIL`` line that names it. The grid
notes ("Power grid" and "Power taps") are required, so the target fails
until both are in the repository.

The views are written by the flow's own extraction. Sign-off extracts the
layout again and is the reference for every figure in the README.

The project's mode files source the sign-off tool's procedures for the
mean clock arrival, which are not part of the hand-off. The hand-off SDC of
each mode is therefore written by the timer after it has read the netlist,
the slice views, both corners' parasitics and the project's mode file, so
that every procedure has resolved. Each port budget names its reference
pin, and the file reads no other file.

Sign-off times one corner at a time, and at each corner the project SDC
counts from the register nearest that corner's mean. The writer picks for
each clock one pin of the clock network whose arrival follows those two
registers from the slow to the fast corner within 0.1 ps, and adds the
remaining offset to the clock's budgets. On release 1.0 the offsets were
0.0, 0.9 and 5.6 ps for ``clk``, ``ring_clk`` and ``tck``.

``scripts/check_handoff_sdc.py`` times the top with the slice views at the
slow and the fast corner, once with each hand-off SDC and once with the
project's mode file, and fails if any port's setup or hold slack differs by
more than 1 ps, or if a hand-off file reads another file or has a budget
without a reference pin. On release 1.0 the largest difference was 0.31 ps
(hold of ``tdo``) over the three modes.

``scripts/check_views.py`` checks the views against each other and against
the signed-off budgets. It reads the slow Liberty view into the timer with a
wrapper netlist that instantiates the block, and the LEF and netlist ports as
text. The check fails unless:

* every port of the netlist has a LEF pin and a Liberty pin of the same
  direction, no view has a pin that the netlist lacks, and both views have
  the supply pins VDD and VSS;
* every tap landing of the tap table has a LEF pin of its net under it on
  TopMetal1, no pin of the other net, and no obstruction over the pin within
  the landing square of 10 um;
* every input has a setup arc and a hold arc, or a path to an output, and
  every output a clock-to-output or combinational arc. ``rst_n`` and
  ``ring_rst_n`` need no hold arc, and ``test_mode`` and ``scan_en`` have no
  arc, since the constraints hold them by case analysis;
* every port meets its budget of the sign-off tables (Port timing below) in
  the func mode, with the driver and load given there and the sign-off clock
  uncertainty. The budgets count from midway between the earliest and the
  latest clock insertion delay that the view gives for the port's clock.

On the views of release 1.0 (the layouts of signoff-top-09) every port meets
its budget at the slow corner, with at least 1.259 ns of setup slack
(``drc_data[5]``) and 0.371 ns of hold slack (``sample_data[3]``). The
views are written from the flow's extraction, with the capacitance scaled
per corner as sign-off scales it.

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
The scan-shift simulation of the own checks gives these lengths, slices
included.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
   * - 0, 1, 2, 4, 5, 6
     - 5,071 each
   * - 3, 7
     - 5,074 each
   * - 8
     - 55

The TAP's 66 registers on ``tck`` and the spare flops stay outside the
chains.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. Each
port expects a driver no stronger than ``sg13g2_buf_4`` and a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input (ns)
     - output (ns)
   * - ``sample_*``
     - 3.4
     - --
   * - ``finger_*``, ``peak_*``
     - 3.8
     - 3.8
   * - ``drc_*``
     - 4.2
     - 4.2
   * - ``ring_in_*``, ``ring_out_*``
     - 20.0
     - 20.0
   * - ``tms``, ``tdi``, ``trst_n``
     - 40.0
     - --
   * - ``tdo`` (falling edge of ``tck``)
     - --
     - 40.0
   * - ``scan_in``, ``scan_out``
     - 30% of the clock period of the mode
     - 30% of the clock period of the mode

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

The generated note "Pin order and tap landings" lists every pin on each edge
in order, with its position, and the ten tap landings. It is written by
``scripts/pin_order.py`` from the routed top. Buses are kept in bit order.
The south edge holds the samples, ``clk`` and ``rst_n`` for the front end,
and the north edge of the top bay the finger and peak links for the
demodulator.

``scripts/pin_order.py --check DEF TAPS`` holds a layout against the note. It
fails on a pin that changed edge, left the order of its edge or moved by more
than 0.005 um, and on a changed tap landing.

The top's floorplan reads the note and fixes every signal pin at the
position and on the edge that the note gives. The pins are in Metal2 on the
south and north edges and in Metal3 on the east and west edges, 0.20 by
0.72 um with the outer end on the die edge, as the pin placer made them
before. The pin placer no longer runs, and a rebuild cannot move a pin. The
floorplan stops with an error that names the pin if a port of the netlist
has no position in the note, or a position lies off the die edge, off the
tracks of the pin layer or on another pin. It also stops on a note for
another die size or with a pin that the netlist lacks.

The layouts of release 1.0 and release 1.3 match the note: ``--check``
passed for all 250 pins and the ten tap landings in the own checks of
signoff-top-09 and on the layout of run pnr-10.

Test and BIST
-------------

The TAP answers IDCODE 32'h0A5E_C0DF. MBIST is started and read through it,
as the interface note gives. A core reset is needed after MBIST before the
block searches again. The block has no boundary register: boundary scan
belongs to the chip.
