Power grid
==========

Nanay-SRCH takes its supply from the chip at ten taps only, five on VDD and
five on VSS, which the chip drops from its TopMetal2 straps along the block's
long centerline onto our TopMetal1 straps. The block itself draws nothing on
TopMetal2. Inside, the grid has two levels. Each of the four slices
(``srch_slice``) carries a grid of its own, whose TopMetal1 straps are its
supply pins, and the top (``nanay_srch``) draws the grid of the top bay and
the channels and joins the slices' grids into one VDD and one VSS net.

Slice grid
----------

All straps run the full height or width of the slice. The TopMetal1 pattern
is mirrored about the slice's vertical centerline, so it is the same whether
the slice stands in R0 or mirrored (MY). At the top, slices 0 and 1 stand
mirrored and slices 2 and 3 in R0.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - layer
     - direction
     - width (um)
     - placement
   * - Metal1
     - horizontal
     - 0.44
     - a rail on every row boundary (rows of 3.78 um), on the cells' supply pins
   * - Metal4
     - vertical
     - 1.2
     - 30 um either side of each TopMetal1 strap of the same net
   * - Metal5
     - horizontal
     - 2.6
     - VDD and VSS alternate, each net every 15.12 um (four rows), each strap midway between two rails
   * - TopMetal1
     - vertical
     - 10
     - VDD and VSS alternate 50 um apart, each net every 100 um, with a VDD strap on the vertical centerline

The Metal4 straps keep every rail within 40 um of a via stack of its net.
The dense Metal5 is there because a slice is budgeted as fed at its centre
tap pair alone, and the rails beside that pair carry whatever share of the
sideways current Metal5 leaves them.

The two 256x32 SRAMs along the slice's north edge have their supply pins on
Metal4 (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The Metal5 straps that cross
them connect to those pins, and the 15.12 um pitch puts a VDD strap over each
SRAM's VDD pins wherever the SRAM stands. Signals keep off Metal5 over the
SRAMs.

Top grid
--------

The top has no Metal4 straps. Its Metal5 straps lie at the slices' heights,
so that the joins across the channels meet straps of the same net.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - layer
     - direction
     - width (um)
     - placement
   * - Metal1
     - horizontal
     - 0.44
     - rails on the rows of the top bay and of the north and south die-edge channels
   * - Metal5
     - horizontal
     - 2.6
     - as in the slice, each net every 15.12 um, with each slice's strap ends carried across the 20 um channels to the next slice or the top bay
   * - TopMetal1
     - vertical
     - 10
     - in the top bay, VDD and VSS alternate 50 um apart with a VDD strap on the block's vertical centerline; over each slice, the slice's own straps drawn again as the top's wires and carried across both edge channels to the die edge

Via stacks
----------

Every stack stops at TopMetal1. Neither level draws TopVia2, so the chip's
vias at the ten landings are the only connection above TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - from
     - to
     - where
   * - Metal1 rails
     - TopMetal1 (Via1 to TopVia1)
     - every crossing of a rail with a TopMetal1 strap of its net, at both levels, and at the top also the edge-channel rails under the carried slice straps. The slice's three tap straps (the centre VDD strap and the VSS straps one step either side) have no stacks to the rails, which they feed only through Metal5 and the Metal4 straps beside them.
   * - Metal1 rails
     - Metal4 (Via1 to Via3)
     - slice only, every crossing with a Metal4 strap of its net
   * - Metal4
     - Metal5 (Via4)
     - the slice's Metal4 straps, and the SRAMs' Metal4 supply pins at both levels
   * - Metal5
     - TopMetal1 (TopVia1)
     - every crossing of straps of the same net

Supply pins
-----------

The slice's supply pins are its TopMetal1 straps, at full height, and the
ends of its Metal5 straps at the west and east edges, which the top uses for
the joins across the channels.

The block's supply pins, as its abstract shows them, are the TopMetal1
straps of the top bay, a pin at each of the ten tap landings, and the ends
of the Metal5 straps at the block's west and east edges. The Metal5 ends are
not feed points, and the chip connects nothing to them. The straps over the
slices are the top's wires, and the abstract covers them with its TopMetal1
obstruction except at the landings.

Each landing pin is the piece of the landing's strap, 10 um along it,
centred on the landing, on the net of the tap. The obstruction is cut back
around it by the TopMetal1 spacing of 1.64 um, which exposes nothing but the
strap. Two landings lie in the top bay, on straps that are pins already, and
get only the cut. The other eight lie on slice-bay straps. Pins there
stopped the router, so the landing pins are not in the layout database. The
view step adds them to the abstract after routing, from the routed DEF and
the tap table, and the view check fails unless every landing has an open
pin of its net.

Taps and the chip's straps
--------------------------

Tap pair k lands in bay k, the fifth of the block's width around x =
(2k+1)W/10, where W is the block's width. The VDD tap sits on the bay's
centre VDD strap at that x, and the VSS tap on the VSS strap one step (50 um)
east. In a slice bay these are the slice's centre strap and, in slice
coordinates, the VSS strap one step east for a slice in R0 or one step west
for a mirrored slice. The VDD taps lie 6 um north of the block's long
centerline and the VSS taps 6 um south of it.

The chip must therefore run a VDD strap on TopMetal2 centred 6 um north of
the centerline and a VSS strap centred 6 um south, each along the whole
length of the block, and drop a TopVia2 array at each landing onto our
10 um TopMetal1 strap. The two straps' centres are 12 um apart. TopMetal2
over 5 um wide needs 5 um of space along a run of 50 um, so the two widths
can add up to at most 14 um (7 um each if equal). These positions must be
confirmed against the chip's strap plan before the chip's grid is frozen.

Above the block the chip may:

* run TopMetal2 power straps of either net across the block,
* place TopVia2 arrays at the ten landings, on the strap of the landing's
  net.

It must not:

* place TopVia2 anywhere else over the block, since every TopMetal1 shape
  below belongs to the block, power straps of both nets and signal wires
  alike,
* route signals on TopMetal2 over the block,
* draw anything on TopMetal1 or below inside the block's outline.

The block has nothing on TopMetal2, so every TopMetal2 shape over it is the
chip's.

Budgets
-------

The requirement is a static drop of at most 2% of the supply on each rail at
1.25 times the sustained run's power. Drop scales with current, so at the
run's own power, which is what sign-off measures, the bar is 2% / 1.25 =
1.6%. The drops of the two levels add, and we split the bar into 0.9% for
the slice, fed at its centre tap pair alone, and 0.7% for the top, fed at its
five pairs. At 1.2 V these are 10.8 mV and 8.4 mV, and 2% is 24 mV.

The power is that of the workload's sustained span, with four slices
searching, twelve fingers tracking and DRC active, and each slice copy at
the power of the copy that draws most. Sign-off's activity has no cell
delays, so it leaves glitches out. A timed simulation of a slice over the
span drew 1.315 times the untimed power (``runs/glitch-02.rst``), and the
joint solve below takes every instance at 1.32 times its sign-off power on
top of the 1.25.

The 2% bar is judged by the joint solve of both levels, in which the four
slices' grids and cells sit inside the top's grid as one network fed at the
ten landings on TopMetal1 (``runs/ir-joint-01.rst``). Sign-off's solve of
the top takes each slice as a single node of its grid, so the current that
a slice bay's tap sends on to the top bay crosses the slice at no cost, and
the top's figure is lower than the joint one. The level shares above still
bound sign-off's own solves.

The chip's TopVia2 arrays at the landings are sized from the joint solve's
tap currents at the 60% aim, and each landing takes a 3 by 5 array of 15
cuts (``doc/power_taps.rst``). Their own drop is the chip's, and is not in
the block's figure.

Every wire and via must carry at most 70% of the technology LEF's DC current
limit at 1.25 times the same power. We aim at 60%, and the margins below are
given against both figures. The limits are read per um of wire width and per
via cut:

===================================  ================
layer                                DC limit
===================================  ================
Metal1                               1 mA/um
Metal2 to Metal5                     2 mA/um
TopMetal1                            15 mA/um
Via1 to Via4                         0.4 mA per cut
TopVia1                              1.4 mA per cut
TopVia2 (the chip's, at the taps)    10 mA per cut
===================================  ================

Both nets of each level are solved with the static IR solver of the
sign-off run, on the final layout, with the power of the sustained run at
the typical corner. The top is fed at its ten landings, and each slice takes
its own run's power at its pins. The slice is fed at its centre tap pair
alone, as its budget is defined. Its VSS tap moves to the other side of the
centre strap when the slice is mirrored, so we solve the slice's VSS net a
second time, with the same solver and power and the tap on the mirrored
strap, and every slice figure is the worse of the two orientations. The VDD tap lies on the centre strap in both
orientations, and one solve serves both. Figures at 1.25 times the power are
the solutions at 1x scaled by 1.25.

The figures per tap and the margins against each budget follow, generated
from the latest sign-off runs.

.. include:: power_taps.rst
