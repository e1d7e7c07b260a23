Joint IR drop and current density of both levels
================================================

Nanay-SRCH is fed at ten taps on the block's long centerline, one VDD and
one VSS tap per bay. Sign-off solves each level on its own. In the top's
solve every slice is an abstract whose supply pins are one node, so the
current that a slice-bay tap sends on to the top bay crosses the slice for
free (Design review, finding P9), and the slice's own solve feeds it at its
centre tap pair alone. Run ``ir-joint-01`` solves the grid of both levels
together on release 1.1's layouts: the top's wires, the four slices' own
grids where the top places them, and every cell of both levels with its own
power, fed at the ten taps.

Method
------

The flat solve fitted in memory and time, so the fallback of a reduced
resistive network per slice was not needed.

* ``scripts/flat_grid_def.py`` writes the flat DEF from the top's
  ``finish.def`` and four placed copies of the slice's. The copies take
  the origin and orientation of ``u_slice0`` to ``u_slice3`` from the top's
  DEF (``u_slice0`` and ``u_slice1`` FN at x = 10.08 and 1428.0 um,
  ``u_slice2`` and ``u_slice3`` N at 4263.36 and 5681.28 um, all at
  y = 18.9 um). Slice cells are renamed ``u_sliceN/NAME``, the slice's VDD
  and VSS wiring is moved and mirrored onto the top's VDD and VSS, and the
  supply pins of both levels become wires, because the grid is fed at the
  taps alone. Signal nets are left out. The same script writes the flat
  power table: the top's rows without the four slice abstracts, and a
  table for each slice copy.
* ``scripts/ir_em.tcl`` with ``IR_LEVEL=flat`` reads the technology LEF, the
  cells and the SRAMs without the slice's abstract, sets every instance's
  power with ``psm::set_inst_power``, feeds each net at its five taps from
  ``build/nanay_srch/taps.csv`` and solves VDD and VSS at ``IR_SCALE=1.25``
  times the power with the glitch allowance ``IR_ALLOWANCE`` on top (1.0
  in every run here, until the glitch share is measured).
* ``scripts/ir_joint.py`` judges the solve. It checks the run record
  against the DEF, the power table, the taps, the multiple and the
  allowance, and the solver's log for a connected grid on both nets. It
  reports the worst drop per rail against 2% of 1.2 V, every wire and via
  against 70% of the technology LEF's DC limit (``DCCURRENTDENSITY``, read
  as ``scripts/ir_per_tap.py`` reads it), every item over the 60% aim, and
  the current of each tap with the load of its bay and the TopVia2 cuts its
  landing needs for 70% and for 60%. The solver lumps a via array into one
  resistor whose nodes can lie off the array (4.9 um for a TopVia2 array
  under a source), so a via segment that the per-tap script's 0.3 um
  matching misses goes to the nearest array of its two layers within 6 um. It writes ``summary.txt``,
  ``taps.csv``, ``layers.csv``, ``over_aim.csv``, ``densities.csv`` (every
  wire segment and via) and ``table.rst``, the tables for the README and the
  power taps note to quote.

The flat grid holds 663,558 instances and about one million resistors per
net. Each solve of both nets took 4.5 minutes and 3.3 GB, on one core
although OpenROAD was given four threads. The flat DEF took 20 s and the
judgement 2 minutes. With the kit's pins the grid has 2.0 million
resistors per net and the solve took 12.7 minutes and 4.9 GB.

Supply pins of the cells
~~~~~~~~~~~~~~~~~~~~~~~~

A standard cell's VDD and VSS pins are the Metal1 rail itself. As we read
the solve with the kit's pins, the solver ties every node under a supply
pin to the pin's own node, so the pins of abutting cells short the rail
under them. The rail's current then runs through those ties, which the
current file does not list, and crowds into the few rail pieces between two
cells' nodes. On the VDD rail at y = 733.32 um east of the top bay's tap
strap the voltage is flat over 16 um of rail, then steps by 0.26 mV across
2 um, with 0.46 mA at 1.25x in that piece and under 0.01 mA in the rail
pieces either side.

``scripts/flat_grid_def.py --pin-lef`` therefore writes a run-time copy of
the platform's cell LEF in which each supply pin is cut to 0.2 um of the
rail at the cell's middle. The load is unchanged, and the rail keeps its
resistance. On the same rail the current then runs evenly at 0.10 to
0.13 mA, and the voltage falls by 3.3 mV over the 100 um to the next VDD
strap, which is that current times the rail's 30.7 ohm. The check runs with
the cut pins. The solve with the kit's pins is kept for comparison below.
Sign-off's own solves use the kit's pins. The top's solve of signoff-top-10
shows the same pattern at the same rail piece (0.146 mA at 1x, 1.4 uA
beside it), and that piece gives the own checks' 41.4% Metal1 figure
(grid-03, at (3557.8, 733.3)).

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - file
     - sha256 (first 12)
     - power
   * - top layout
     - ``build/nanay_srch/finish.def``
     - ``6742b6cd568a``
     -
   * - slice layout
     - ``build/srch_slice/finish.def``
     - ``4dbddff36230``
     -
   * - top, whole run
     - ``build/signoff/nanay_srch/power/instances.tsv`` (signoff-top-10)
     - ``324e8d398693``
     - 52.52 mW without the slices
   * - slice, whole run
     - ``build/signoff/srch_slice/power/instances.tsv`` (signoff-10), every copy
     - ``5c678567d1d6``
     - 35.07 mW a copy, 192.80 mW in all
   * - top, sustained span
     - ``build/signoff/span_top/power/instances.tsv``
     - ``576e3865e002``
     - 58.74 mW without the slices
   * - slices, sustained span
     - ``build/signoff/span_slice0`` to ``span_slice3``, one per copy
     - ``7d18191eee89``, ``e4ac003776ea``, ``6e387f20b304``, ``5f9d8f78459f``
     - 44.61, 44.15, 46.14 and 51.86 mW, 245.50 mW in all

The span folders are partial sign-off runs (verdict PARTIAL). The four
slice folders each measured one slice instance of the top's bench
(``u_slice0`` to ``u_slice3``). Their slices differ by up to 7.7 mW, so the
span solve gives each copy its own table. The whole-run solve gives every
copy the slice's one table, since that run measured the slice once.

Runs
----

All four ran in the work folder ``/var/cache/nanay/s14/ir`` (``ir/`` below) with the
commands of ``make own-checks`` (``flat_grid_def.py --pin-lef``, then
``IR_LEVEL=flat ... openroad -threads 4 ... scripts/ir_em.tcl``, then
``ir_joint.py``), with the power tables named. ``ir/r11`` left out
``--pin-lef`` and gave ``IR_CELL_LEF`` the platform's cell LEF.

.. list-table::
   :header-rows: 1

   * - run folder
     - power
     - cell supply pins
     - verdict
   * - ``ir/r11p``
     - whole runs
     - cut to 0.2 um
     - ``ir_joint: PASS``
   * - ``ir/span``
     - sustained span, a table per slice copy
     - cut to 0.2 um
     - ``ir_joint: PASS``
   * - ``ir/r11``
     - whole runs
     - the kit's
     - ``ir_joint: FAIL`` (Metal1, see above)
   * - ``ir/span_landings``
     - sustained span
     - cut to 0.2 um
     - ``ir_joint: PASS``, with the chip's landings drawn

Results
-------

Drops are in percent of 1.2 V at 1.25 times the power, densities the
worst ratio to the DC limit at 1.25 times.

.. list-table::
   :header-rows: 1

   * - figure
     - present
     - joint, whole runs (``ir/r11p``)
     - joint, span (``ir/span``)
   * - drop VDD
     - 0.80%, top and slice added (own checks, grid-03)
     - 0.701%, ``clkbuf_11_17_0_clk`` (3982.8, 1345.7), top bay
     - 0.839%, ``u_slice3/g_lane[9].u_lane.acc[3][7]`` (7059.1, 555.7)
   * - drop VSS
     - 0.79% (own checks, grid-03)
     - 0.697%, ``slice_diode_47`` (2838.0, 706.9), top bay west edge
     - 0.834%, ``clkbuf_0_clk`` (3645.4, 3.8), top bay
   * - drop at 1x
     - top alone 0.213% (signoff-top-10) and 0.252% (``span_top``), slice alone 0.430% (signoff-10)
     - 0.561% VDD, 0.558% VSS over the whole block
     - 0.671% VDD, 0.667% VSS
   * - worst density
     - 41.4%, Metal1, top bay (own checks, grid-03)
     - 32.7%, Metal1 VSS rail (3600.96, 706.86)
     - 38.3%, Metal1 VSS rail (3600.96, 706.86)
   * - over 60% / over 70%
     - none
     - none / none
     - none / none

With the kit's pins (``ir/r11``) the drops are 0.624% VDD and 0.625% VSS,
and 167 Metal1 rail pieces of the top bay between x = 3449 and 3690 um and
y = 684 and 760 um exceed 60%, 62 of them 70%, the worst 105.2% at
(3557.82, 733.32). Every other layer stays below 24%. These are the rail
pieces between shorted cell pins described above.

Per tap
~~~~~~~

The load is that of the tap's bay (a fifth of the block's width) over
1.2 V at 1x. The top solve's currents are those of the power taps note.

.. list-table::
   :header-rows: 1

   * - pair
     - net
     - top solve 1x (mA)
     - joint 1x (mA)
     - joint 1.25x (mA)
     - bay load 1x (mA)
     - span 1x (mA)
     - span 1.25x (mA)
     - span bay load 1x (mA)
   * - 0
     - VDD
     - 35.75
     - 29.76
     - 37.20
     - 29.27
     - 37.51
     - 46.89
     - 37.22
   * - 0
     - VSS
     - 35.41
     - 30.50
     - 38.13
     - 29.27
     - 38.45
     - 48.06
     - 37.22
   * - 1
     - VDD
     - 38.62
     - 31.15
     - 38.94
     - 29.34
     - 38.36
     - 47.95
     - 36.92
   * - 1
     - VSS
     - 39.69
     - 31.27
     - 39.09
     - 29.34
     - 38.46
     - 48.07
     - 36.92
   * - 2
     - VDD
     - 14.91
     - 38.46
     - 48.08
     - 43.29
     - 45.48
     - 56.85
     - 48.46
   * - 2
     - VSS
     - 14.20
     - 38.58
     - 48.23
     - 43.29
     - 45.62
     - 57.03
     - 48.46
   * - 3
     - VDD
     - 36.87
     - 31.43
     - 39.29
     - 29.53
     - 40.92
     - 51.16
     - 38.76
   * - 3
     - VSS
     - 37.35
     - 31.26
     - 39.07
     - 29.53
     - 40.80
     - 51.00
     - 38.76
   * - 4
     - VDD
     - 34.52
     - 29.85
     - 37.31
     - 29.24
     - 42.30
     - 52.87
     - 43.23
   * - 4
     - VSS
     - 34.02
     - 29.06
     - 36.32
     - 29.24
     - 41.26
     - 51.57
     - 43.23

In the joint solve each pair feeds nearly its own bay. The top bay's pair
carries 38.5 mA of its bay's 43.3 mA, 2.6 times the top solve's figure, and
the remaining 4.8 mA per net reaches the top bay through the slices beside
it.

Per layer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - whole runs (%)
     - span (%)
     - worst place (span)
   * - Metal1
     - 32.7
     - 38.3
     - VSS rail (3600.96, 706.86), top bay
   * - Via1 to Via3
     - 5.3
     - 7.1
     - 3-cut VSS stack (6460.16, 710.64), ``u_slice3``
   * - Metal2, Metal3
     - 2.1
     - 2.5
     - stack pads
   * - Metal4
     - 10.3
     - 13.9
     - VSS strap (6400.16, 649.96), ``u_slice3``
   * - Via4
     - 6.3
     - 8.6
     - VDD stack (6350.16, 720.09)
   * - Metal5
     - 23.5
     - 31.5
     - VDD strap (6396.84, 719.88), beside tap pair 4
   * - TopVia1
     - 7.9
     - 10.6
     - 22 cuts under tap 4 VDD (6380.16, 720.09)
   * - TopMetal1
     - 16.1
     - 18.9
     - tap strap 2 VSS (3594.40, 701.92)

Landings
~~~~~~~~

No wire or via of the block needs more metal to stay at or below 60%. The
chip's TopVia2 cuts at the landings do. At 10 mA per cut the 60% aim allows
6 mA a cut, so at span power the top bay's two landings need 10 cuts and
the slice-bay landings 8 or 9 (9 and 7 or 8 for 70%). Release 1.1's power
taps note asks for 3 cuts at the top bay's landings, from the top solve's
18.6 mA.

We propose a 3 x 4 TopVia2 array at each of the ten landings, centred on
the landing of ``build/nanay_srch/taps.csv``: 0.9 um cuts at a pitch of
1.96 um, four columns along x and three rows along y, 6.78 um by 4.82 um of
cuts. The block's 10 um TopMetal1 strap encloses them by 0.5 um or more,
and the chip's TopMetal2 strap must be at least 5.92 um wide at the landing
for its 0.55 um enclosure (the power grid note allows 7 um). Twelve cuts
carry the worst landing's 57.03 mA at 4.75 mA a cut, 47.5%. They stay at or
below 60% up to a glitch allowance of 1.26. A 3 x 5 array (8.74 um by
4.82 um of cuts, the most that the 10 um strap holds) stays there up to
1.58. Above about 1.57 the block's own Metal1 rails beside the top bay's
taps pass 60% as well.

Run ``ir/span_landings`` solved the span case again with these arrays drawn
(``flat_grid_def.py --landings 3x4 --landing-taps`` adds a 3 x 4
``viagen67`` array and a 20 um by 7 um TopMetal2 piece at each landing, and
the sources move onto the pieces), and ``ir_joint.py`` passed it. The ten
arrays carry 39.7% to 46.5% of the limit, the worst 55.77 mA at pair 2 VSS
(4.65 mA a cut), and every other wire and via stays at or below 37.5%. The drop rises to 1.642% VDD
and 1.665% VSS, because the technology LEF gives TopVia2 2.2 ohm a cut and
twelve cuts in parallel drop about 10 mV at 57 mA. That share belongs to
the chip's budget, and the chip should count it. With it the drop would
reach 2% at a glitch allowance of 1.2.

Why the top's figure is lower
-----------------------------

The top's sign-off solve reads each slice as an abstract whose supply pins
are one node, with no resistance between the slice's straps, and draws the
slice's whole current at that node. A slice-bay tap reaches every strap of
its slice at no cost, and through the Metal5 joins across the channels it
also feeds the top bay, which took 28 mA of its 43.3 mA that way while
its own pair fed 14.9 mA. In the joint solve that path crosses
the slice's real straps and rails, and it is dearer than the top bay's own
grid, so the top bay's pair carries 38.5 mA and the drop across the top
bay's grid, the worst place in both solves at the whole runs' power, grows
about in proportion. The top solve's 0.213% times 2.6 is 0.55%, against
the joint 0.56% at 1x. The
slices' drop does not appear in the top's figure at all. The own checks'
combined figure (0.80%) is higher than the joint one because it adds the
worst points of the two levels as if they lay in series, with the slice fed
at its centre pair alone.

Own checks
----------

``make own-checks`` runs the three steps after the per-tap table, in
``build/own/ir_joint``, with ``IR_TOP_POWER``, ``IR_SLICE_POWER`` and
``IR_ALLOWANCE`` (defaults: the release runs' whole-run tables and 1.0),
and ``IR_COPY_POWER`` gives slice copies tables of their own, as in
``ir/span``. The same commands passed on release 1.1's layouts in
``ir/r11p``. ``make own-checks`` itself was not run.

Five cases in ``tests/own_checks/run.sh`` (``make own-checks-fail``) judge
the good solve with one input changed, and one of them solves the flat
grid again. We ran the five alone (``tests/own_checks/run.sh joint_drop
joint_density joint_unfinished joint_unconnected joint_power`` with
``IR_JOINT_DIR=/var/cache/nanay/s14/ir/r11p``): every one passed, exit 1 or
2 with the line below, in 568 s, of which ``joint_power`` took 374 s.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - failing line
   * - ``joint_drop``
     - ``VDD.voltage.csv``, every drop times 4
     - ``FAIL: VDD: joint drop 2.803% at 1.25x over 2.0%``
   * - ``joint_density``
     - ``VSS.current.csv``, every current times 2.5
     - ``FAIL: VSS: Metal1 wire (0.44 um) at (3606.60, 706.86) carries 81.7% of its DC limit at 1.25x, limit 70%``
   * - ``joint_unfinished``
     - no ``run.txt``, as a solve that stopped early leaves it
     - ``ir_joint: FAIL: missing input: .../solve/run.txt``
   * - ``joint_unconnected``
     - ``ir_em.log`` with an unconnected VSS node in place of PSM-0040
     - ``ir_joint: FAIL: .../solve/ir_em.log: no PSM-0040 line for VSS``
   * - ``joint_power``
     - the flat power table, every instance times 4, solved again
     - ``FAIL: VSS: joint drop 2.788% at 1.25x over 2.0%`` (0.697% on the good table)

Not checked
-----------

* The glitch allowance is 1.0 in every run. The figures scale with it.
* Static drop only. No dynamic drop, RMS or peak current limit was solved.
* A via array's current is taken as shared evenly by its cuts, because the
  solver lumps each array.
* 4,316 VDD and 4,832 VSS segments on cell and SRAM pins are not judged
  (the largest, 0.65 mA at span power, on an SRAM's Metal4 pin at
  (3546.5, 365.7)). 124 VDD and 100 VSS via segments (at most 0.046 mA)
  are judged with the nearest array within 6 um.
* The chip's TopMetal2 straps are not modelled, apart from the landing
  pieces of ``ir/span_landings``.
* The span top table gives the slice abstracts no power, because its
  levels check did not run. The flat solve draws the slices from their own
  tables and does not use those rows.
* The flat DEF was checked by the solver's connectivity report and by the
  power and tap sums, not against the merged GDS.
