Power grid: no rail stacks under the slice's tap straps
========================================================

Run ``grid-02`` found why the slice's Metal1 rails beside its centre taps
carried up to 69.9% of their DC limit at 1.25 times the sustained run's
power, against the specification's 70%, changed the slice's grid at the
cause and measured both levels again. The aim was every wire and via at or
below 60% of its limit at 1.25 times, with the drops inside their shares
(0.9% slice, 0.7% top, at 1 times), in both orientations of the slice.

Cause
-----

The solver's output of signoff-08 shows the current going down the via
stack from the TopMetal1 strap straight under the VSS landing to the rail
at y = 684.18 um, and from there east along the rail for about 80 um, past
two Metal4 stacks. Lines of ``ir/VSS.current.csv`` (amperes, at 1 times):

.. code-block:: text

   Metal5,751.1350,684.1800,TopMetal1,748.8800,683.8500,9.522e-05
   Metal1,751.5450,684.1800,Metal2,751.5450,684.1800,1.037e-04
   Metal1,751.5450,684.1800,Metal1,755.0400,684.1800,2.176e-04
   Metal1,779.4500,684.1800,Metal1,779.7100,684.1800,2.461e-04

The stacks from TopMetal1 to the rails have 24 cuts a level and about a
sixth of the resistance of the 3-cut stacks under the Metal4 straps. The
stack under the landing is held at the landing's voltage, so the rails that
it feeds carry current sideways to the cells around, in parallel with
Metal5. More Metal5 did not help: a test that doubled the Metal5 straps
within 100 um of the landing left the rail at 70.3%. The cells are not the
cause either. No instance near the tap draws more than 0.06 mW, and the
rail's current runs through the cells' pins unchanged.

Each test below took the routed slice of signoff-08 in a scratch session,
changed only its grid and solved it again in OpenROAD, fed as sign-off feeds
the slice, with signoff-08's instance power (Metal1 figures only, at 1.25
times).

========================================================  =====  =====
slice grid, routed slice of signoff-08                    VDD    VSS
========================================================  =====  =====
as signed off                                             66.5%  69.9%
Metal5 doubled within 100 um of the landings              58.1%  70.3%
stacks cut at Via1 within 20 um of each landing           53.6%  59.4%
stacks cut at Via1 within 40 um of each landing           45.8%  56.8%
stacks cut at Via1 within 60 um of each landing           38.2%  58.4%
stacks cut at Via1 under the three tap straps             38.5%  28.6%
========================================================  =====  =====

A window around the landing moves the hot spot to the first stack outside
it. Only removing the stacks along the whole strap spreads the current.

Fix
---

The pdn stage of the slice removes the via stacks and their Metal5 pads
from the rails up to three TopMetal1 straps: the centre VDD strap and the
VSS straps one step either side, since the VSS landing falls on the east
one in R0 and on the west one in MY. Those straps feed the rails through
Metal5 and the Metal4 straps 30 um either side, like every other part of
the grid. The stage removes 984, 990 and 990 shapes and fails if any stack
is left under the three straps. ``doc/power_grid.rst`` describes the grid.

Results
-------

Figures of the release layouts (``signoff-09`` and ``signoff-top-09``),
against those of ``signoff-08`` and ``signoff-top-08``, from the own checks
(``scripts/ir_per_tap.py`` and ``scripts/tap_table.py``). Drop is at 1 times
the power, density is the worst ratio to the DC limit at 1.25 times over
every wire and via, and the slice's figures are the worse of R0 and MY. The
slice's VSS was solved again with the landing on the mirrored strap; its
VDD landing is the centre strap in both orientations, and the grid is
mirrored about that strap, so the MY solve of VDD is the R0 solve mirrored.

==============================  ==========================================  ==========================================
figure                          before (signoff-08, signoff-top-08)         after (signoff-09, signoff-top-09)
==============================  ==========================================  ==========================================
slice drop VDD                  0.394%                                      0.428%
slice drop VSS                  0.391% (0.404% in MY)                       0.434% (0.435% in MY)
top drop VDD                    0.205%                                      0.213%
top drop VSS                    0.190%                                      0.203%
sum VDD, 1.25 x                 0.750%                                      0.801%
sum VSS, 1.25 x                 0.727%                                      0.796%
slice density VDD               66.5%, Metal1 rail (705, 703), R0           40.1%, Metal1 rail (561, 748), R0
slice density VSS               69.9%, Metal1 rail (781, 684), R0           33.6%, Metal1 rail (518, 699), MY
top density VDD                 34.5%, Metal1 (3569, 741), top bay          41.3%, Metal1 (3559, 733), top bay
top density VSS                 32.5%, TopMetal1 (2177, 706)                32.9%, TopMetal1 (2177, 706)
power, block and slice          191.8 mW, 35.1 mW                           193.9 mW, 35.5 mW
==============================  ==========================================  ==========================================

Every wire and via is at or below 41.3% of its limit at 1.25 times, against
the aim of 60% and the limit of 70%. The slice's worst rail is no longer
beside a landing. The slice's drop rose by 0.04 points, since the three
straps no longer feed the rails under them directly, and stays at half its
share. The top's worst wire, a Metal1 rail of the top bay, rose with the new
placement of that bay's cells and not with the grid, which is unchanged
there.

Timing and routing cost
-----------------------

The change removes 984, 990 and 990 via and pad shapes from the three
straps and adds none. The pads freed Metal2 to Metal5 under them for
signals. The slice's routed wire went from 3.509 m (``signoff-08``) to
3.469 m with the grid change and the SRAM hold margin alone (``pnr-08a``)
and to 3.482 m in the release layout, and the router left no marker. The
slice's setup slack moved from +0.293 ns to -0.045 ns in ``pnr-08a``, on a
broadcast word path whose slack the flow had misjudged by 0.3 ns. That was
the flow's wire capacitance, not the grid (``runs/pnr-08.rst``). With the
capacitance scaled per corner the release slice has +0.428 ns.

Not checked
-----------

The scratch tests of the first table judged Metal1 alone, with the power of
``signoff-08`` and the old layout; the figures of the second table, every
layer and via, are those of the own checks on the release layouts.
