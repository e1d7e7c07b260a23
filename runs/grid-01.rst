Power grid: edge channels and the slice's rails
===============================================

Run ``grid-01`` measured static IR drop and current density per tap on both
levels, found two faults, fixed them in the grid and rebuilt both levels
through fill. Drop and density were taken with ``scripts/ir_em.tcl`` and
``scripts/ir_per_tap.py`` against the budgets of the plan (Power grid): 0.7%
for the top fed at its five tap pairs, 0.9% for the slice fed at its centre
tap pair alone, 2% for their sum at 1.25 times the power, and 70% of the DC
limit at 1.25 times the power on every wire and via.

Power came from the sign-off power table of the sustained run (typical
corner, 1.2 V). That table belongs to a slightly older netlist, so the
instances it does not name (buffers added by the layout) took the mean of
their cell in the table. They hold about 2 mW of the top's 51 mW of own logic
and 2 mW of the slice's 34 mW. The top was analysed at 188 mW, with 34.1 mW
drawn by each slice.

Cause
-----

The rows of the north and south edge channels under the four slices were fed
from the top bay alone, along their Metal1 rails. The core grid had put short
TopMetal1 straps into those channels, out of line with the slices' straps and
tied to nothing above, so the rails under bays 0 and 1 carried their current
up to 2.8 mm:

.. code-block:: text

   VDD  5.754 %  top, 1x, at rebuffer8013 (12, 1407)
   bay 0 edge max 68.8 mV    bay 1 edge max 50.2 mV    bay 2 inner max 2.8 mV

The slice's Metal1 rails ran up to 92% of their limit at 1.25 times the power
beside the centre taps. A single tap pair feeds the slice, and the rails
carry part of the current that spreads sideways from it. With one Metal5
strap per net every 30.24 um, that part was too large.

The slice's TopMetal1 pattern was also not the same in R0 and MY. pdngen
steps east only, so the VSS strap at x = 48.88 um, the mirror of the one at
1,348.88 um, was missing. Both taps still landed.

Fix
---

* Top: TopMetal1 is kept out of the edge channels under the slices during
  pdngen. Each full-height TopMetal1 copy of a slice pin is then carried
  across both edge channels to the die edge, and a second pdngen pass on the
  existing shapes adds the via stacks from the channel rails up to them.
* Slice: the TopMetal1 pattern starts with the VSS strap one step west of
  the first VDD strap. The grid checks now demand the mirror of every strap
  on its own net, a check that fails on the previous slice.
* Slice and top: Metal5 straps every 15.12 um (four rows) instead of
  30.24 um, 2.6 um wide instead of 2.4 um. The gap to the rails' via pads is
  0.28 um against the 0.24 um rule.
* Slice: Metal4 straps of 1.2 um, 30 um either side of each TopMetal1 strap
  of the same net, with stacks down to the rails. No rail runs more than
  40 um between stacks of its net.
* ``scripts/ir_em.tcl``: the slice is fed at its centre tap pair alone, as
  its budget is defined, instead of along every TopMetal1 pin. A block's
  power from ``IR_BLOCK_MW`` now wins over the sign-off table, which gives a
  hardened block zero.

Results
-------

Drop is given at 1x for each level and at 1.25x for the sum. Density is the
worst ratio to the DC limit at 1.25x. The slice was analysed in both
orientations, and each figure is the worse of the two.

====================  ====================================================  ==========================================  =====
figure                before                                                after                                       limit
====================  ====================================================  ==========================================  =====
top drop VDD, 1x      5.754%                                                0.202%                                      0.7%
top drop VSS, 1x      6.011%                                                0.165%                                      0.7%
slice drop VDD, 1x    0.477%                                                0.380%                                      0.9%
slice drop VSS, 1x    0.495%                                                0.386%                                      0.9%
sum VDD, 1.25x        7.788%                                                0.728%                                      2%
sum VSS, 1.25x        8.133%                                                0.689%                                      2%
worst tap, 1.25x      8.13% (tap 0 VSS)                                     0.61% (tap 0 VDD)                           2%
top density           49.5%, Metal1 rail of the north channel (2837, 1406)  30.8%, TopMetal1 under tap 1 (2127, 710)    70%
slice density         92.2%, Metal1 rail east of the VSS tap (787, 677)     68.7%, same rail (785, 677)                 70%
====================  ====================================================  ==========================================  =====

The slice's worst density went down in steps. Only the denser Metal5 made a
large difference:

=======================================  =========  =========
slice grid                               VDD        VSS
=======================================  =========  =========
as built                                 79.7%      92.2%
symmetric TopMetal1                      87.1%      92.8%
and Metal4 straps                        81.2%      93.0%
and Metal5 every 15.12 um                64.3%      69.3%
and Metal5 2.6 um wide                   62.6%      68.7%
=======================================  =========  =========

Current fed by each VDD tap at 1.25x, in mA. Their sum equals the power over
the supply.

=====  ======  ======
tap    before  after
=====  ======  ======
0      41.76   43.57
1      47.53   46.92
2      20.18   18.44
3      45.12   44.78
4      40.51   42.00
=====  ======  ======

The router left no marker on either level and no antenna violation. Slack
after fill, setup at slow and hold at fast:

=========  ==============  ==============
level      before          after
=========  ==============  ==============
slice      +0.271, +0.070  +0.421, +0.048
top        +0.949, +0.062  +1.003, +0.068
=========  ==============  ==============

The slice's routed Metal5 fell from 853 mm to 754 mm and Metal3 rose from
1,186 mm to 1,290 mm. The channel and tap checks still pass, the widest
channel is 20.16 um and TopMetal2 stays empty.

Open
----

* ``ir_per_tap.py`` still fails on one item. The taps seem to feed 11.8 mA of
  the 156.6 mA on VSS. The solver joins each slice's ground pins through the
  block's own pin node, and that node meets the landing without passing a
  grid segment. A load at the same tap thus never crosses the landing's
  boundary. Moving one VSS tap 100 um north showed 2.8 mA along the strap
  instead of the slice's 28 mA. The VDD taps are read correctly. Per-tap VSS
  currents are therefore not known, and the VSS drop at the top in the slice
  bays is likely too low for the same reason.
* The slice's VSS density of 68.7% leaves little margin. Feeding the rails
  only through the Metal4 stacks, not straight under the tap, is the next
  step if the sign-off power comes out higher.
* The current of the edge channel rows crosses the slices' own Metal5 to
  reach the taps, and neither analysis counts that path.
* pdngen now warns 64 times at the top that it found no via between Metal4
  and Metal5 at y = 1368.95 um. At that height a Metal5 strap of the new
  pitch overlaps the finger state SRAM's Metal4 supply pins by 0.01 um. The
  other straps over those pins are connected.
* Sign-off DRC, LVS and the sign-off power run were not repeated on these
  layouts.
