Runs
====

One row per run that decided something. Slack is in ns at the stage reached
(setup at slow_1p08V_125C, hold at fast_1p32V_m40C, the flow's own
extraction), overflow is global-route overflow, DRC the router's markers,
area the placed cell area. The records beside this table give the report
lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-01
     - e55a9b7
     - slice, LANES 32
     - synthesis
     - -1.84
     - -1,940
     - --
     - --
     - --
     - 1,589,323
     - ``synth-01-first-count.rst``
   * - synth-02a
     - 09b1f74
     - slice, LANES 24
     - synthesis
     - -1.27
     - not recorded
     - --
     - --
     - --
     - 861,281
     - ``synth-02-lane-diet.rst``
   * - pnr-01
     - 0c195a5
     - slice
     - finish
     - +0.448
     - 0
     - +0.046
     - 0
     - 0
     - 1,070,187
     - ``pnr-01-slice.rst``
   * - signoff-01
     - 0c195a5
     - slice
     - sign-off, stopped in DRC
     - pass
     - --
     - pass
     - --
     - --
     - --
     - ``pnr-01-slice.rst``
   * - pnr-02
     - a549b4a
     - slice, top
     - finish
     - +0.458, +1.029
     - 0
     - +0.083, +0.090
     - 0
     - 0
     - 1,069,835 (slice)
     - ``signoff-02-slice.rst``
   * - signoff-02
     - a549b4a
     - slice
     - sign-off, 24 checks passed
     - +0.350
     - 0
     - +0.063
     - --
     - 0
     - 970,858
     - ``signoff-02-slice.rst``
   * - signoff-top-01
     - a549b4a
     - top
     - sign-off, stopped in DRC
     - pass
     - 0
     - pass
     - --
     - 0
     - --
     - ``signoff-top-01.rst``
   * - grid-01
     - b369252
     - slice, top
     - finish, IR and density
     - +0.421, +1.003
     - 0
     - +0.048, +0.068
     - 0
     - 0
     - --
     - ``grid-01.rst``
   * - pnr-03
     - b369252
     - slice, top
     - finish and hand-off views
     - +0.421, +0.976
     - 0
     - +0.048, +0.027
     - 0
     - 0
     - 1,077,472 (slice)
     - ``pnr-04.rst``
   * - pnr-04
     - 4bf5894
     - top
     - finish and hand-off views
     - +0.979
     - 0
     - +0.062
     - 0
     - 0
     - --
     - ``pnr-04.rst``
   * - signoff-03
     - a47e10c
     - slice
     - sign-off: PASS
     - +0.293
     - 0
     - +0.055
     - --
     - 0
     - 978,495
     - ``signoff-03.rst``
   * - signoff-top-02
     - a47e10c
     - top
     - sign-off, DRC unfinished; lvs, mutants open
     - pass
     - 0
     - pass
     - --
     - 0
     - --
     - ``signoff-03.rst``
   * - signoff-top-lvs
     - a47e10c
     - top
     - lvs and levels after the slice's PASS
     - --
     - --
     - --
     - --
     - --
     - --
     - ``signoff-03.rst``
   * - signoff-04
     - 918f6dd
     - slice
     - sign-off on the rebuilt layout: PASS
     - +0.293
     - 0
     - +0.055
     - --
     - 0
     - 978,495
     - ``signoff-04.rst``
   * - signoff-top-03
     - 918f6dd
     - top
     - sign-off, every check run; drc and lvs clean, control mutants open
     - +0.802
     - 0
     - +0.041
     - --
     - 0
     - 639,991
     - ``signoff-04.rst``
   * - signoff-05
     - 517a19e
     - slice
     - sign-off with the replan run: PASS
     - +0.293
     - 0
     - +0.055
     - --
     - 0
     - 978,495
     - ``signoff-04.rst``
   * - signoff-top-04
     - 517a19e
     - top
     - sign-off with the replan run: PASS
     - +0.802
     - 0
     - +0.041
     - --
     - 0
     - 639,991
     - ``signoff-04.rst``
   * - pnr-05
     - 3e29dbe
     - top
     - finish and hand-off views, arbiter fix
     - +0.962
     - 0
     - +0.083
     - 0
     - 0
     - --
     - ``signoff-04.rst``
   * - signoff-06
     - 4ba8ed7
     - slice
     - sign-off with the fixed arbiter in the bench: PASS
     - +0.293
     - 0
     - +0.055
     - --
     - 0
     - 978,495
     - ``signoff-04.rst``
   * - signoff-top-05
     - 4ba8ed7
     - top
     - stopped after the design check: 13 bench runs, at most 12
     - --
     - --
     - --
     - --
     - --
     - --
     - ``signoff-04.rst``
   * - signoff-07
     - 3600937
     - slice
     - final sign-off: PASS
     - +0.293
     - 0
     - +0.055
     - --
     - 0
     - 978,495
     - ``signoff-04.rst``, ``signoff-07-slice.txt``
   * - signoff-top-06
     - 3600937
     - top
     - final sign-off: PASS
     - +0.962
     - 0
     - +0.053
     - --
     - 0
     - 641,133
     - ``signoff-04.rst``, ``signoff-top-06.txt``
   * - pnr-06
     - 952f2ca with a first V3 hold, not committed
     - top
     - finish; one router marker, 189 antenna violations, then clean after one more round
     - +0.791
     - 0
     - +0.085
     - 0
     - 1, then 0
     - --
     - ``signoff-05.rst``
   * - signoff-top-07
     - 952f2ca with a first V3 hold, not committed
     - top
     - sign-off: FAIL on levels (slice verdict older than the RTL) and record (setup moved 0.19 ns); all other checks pass
     - +0.775
     - 0
     - +0.063
     - --
     - 0
     - 642,770
     - ``signoff-05.rst``
   * - pnr-07
     - 38d5c85
     - top
     - finish and hand-off views, V3 and V4 fixed
     - +0.983
     - 0
     - +0.049
     - 0
     - 0
     - --
     - ``signoff-05.rst``
   * - signoff-08
     - 38d5c85
     - slice
     - final sign-off: PASS
     - +0.293
     - 0
     - +0.055
     - --
     - 0
     - 978,495
     - ``signoff-05.rst``, ``signoff-08-slice.txt``
   * - signoff-top-08
     - 38d5c85
     - top
     - final sign-off: PASS
     - +0.979
     - 0
     - +0.037
     - --
     - 0
     - 644,774
     - ``signoff-05.rst``, ``signoff-top-08.txt``
   * - signoff-08-release
     - cb34412
     - slice
     - sign-off at the release bars on the layouts of signoff-08: PASS, no class of miss added
     - +0.293
     - 0
     - +0.055
     - --
     - 0
     - 978,495
     - ``signoff-09.rst``
   * - handoff-01
     - 3ea712e
     - top
     - hand-off views of signoff-top-08 checked; pin order 151 pins off the note
     - --
     - --
     - --
     - --
     - --
     - --
     - ``handoff-01.rst``
   * - grid-02
     - 38d5c85 layouts, grid edited in scratch sessions
     - slice
     - IR tests of six grids (Metal1 density at 1.25 x, VDD and VSS)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``grid-02.rst``
   * - pnr-08a
     - 789e019 with the SRAM hold margin, not committed
     - both
     - finish; sign-off slack only: slice setup missed
     - -0.045 (slice), +0.732 (top)
     - --
     - +0.071, +0.080
     - 0
     - 0
     - --
     - ``pnr-08.rst``
   * - pnr-08b
     - 3c2a1c2
     - both
     - finish; sign-off slack only
     - +0.428, +1.004
     - 0
     - +0.076, +0.082
     - 0
     - 0
     - --
     - ``pnr-08.rst``
   * - pnr-08c
     - 270873c
     - top
     - finish with the pins fixed at the note; flow's slack
     - +0.949
     - 0
     - +0.054
     - 0
     - 0
     - --
     - ``pnr-08.rst``
   * - record-09
     - 377f9b2 layouts, 5988a7a record
     - both
     - ``--record`` runs (placement, routing, slack, slice power)
     - +0.428, +1.011
     - 0
     - +0.076, +0.063
     - --
     - 0
     - 980,758, 650,658
     - ``signoff-09.rst``
   * - signoff-09
     - dbefbc8 (layouts of 377f9b2)
     - slice
     - release sign-off: PASS
     - +0.428
     - 0
     - +0.076
     - --
     - 0
     - 980,758
     - ``signoff-09.rst``, ``signoff-09-slice.txt``
   * - signoff-top-09
     - dbefbc8 (layouts of 377f9b2)
     - top
     - release sign-off: PASS; own checks PASS
     - +1.011
     - 0
     - +0.063
     - --
     - 0
     - 650,658
     - ``signoff-09.rst``, ``signoff-top-09.txt``
   * - eco-01
     - fca8a87 (start: release 1.0, dbefbc8)
     - both
     - functional patch and spares on release 1.0's routed databases; flow's own extraction
     - +0.361, +0.808
     - 0
     - +0.082, +0.059
     - 0
     - 0
     - --
     - ``eco-01.rst``
   * - record-10
     - fca8a87
     - slice
     - whole ``--record`` run: PASS
     - +0.422
     - 0
     - +0.075
     - --
     - 0
     - 996,282
     - ``record-10.rst``, ``record-10-slice.txt``
   * - record-10-top
     - fca8a87
     - top
     - whole ``--record`` run: FAIL in drc and lvs only (run before the slice's had passed); drc and lvs PASS in a run of their own after it
     - +0.884
     - 0
     - +0.052
     - --
     - 0
     - 670,401
     - ``record-10.rst``, ``record-10-top.txt``
   * - handoff-02
     - fca8a87
     - top
     - landing pins, hand-off SDC reload, strict antenna deck on both GDS: PASS
     - --
     - --
     - --
     - --
     - 0
     - --
     - ``handoff-02.rst``
   * - grid-03
     - 54d63f9 (layouts of fca8a87)
     - both
     - own checks on the record-10 folders: every wire and via at most 41.4% at 1.25 x, drops within shares, flat timing +0.693 setup and +0.030 hold
     - +0.693
     - 0
     - +0.030
     - --
     - --
     - --
     - ``grid-03.rst``
   * - signoff-10
     - 237c0cb
     - slice
     - release sign-off, release 1.1: PASS, 31 checks
     - +0.422
     - 0
     - +0.075
     - --
     - 0
     - 996,282
     - ``signoff-10.rst``, ``signoff-10-slice.txt``
   * - signoff-top-10
     - 237c0cb
     - top
     - release sign-off, release 1.1: PASS, 33 checks; own checks PASS; strict antenna deck 0 markers at both levels
     - +0.884
     - 0
     - +0.052
     - --
     - 0
     - 670,401
     - ``signoff-10.rst``, ``signoff-top-10.txt``
   * - sorter-rate-01
     - 75d48dc (RTL of 237c0cb)
     - top
     - probe copy of the workload run with every result above the floor: dwell 514 to 520 at a beat per cycle, 389 to 422 at the air rate
     - --
     - --
     - --
     - --
     - --
     - --
     - ``sorter-rate.rst``
   * - power-span-01
     - d892d8e (layouts of 237c0cb)
     - both
     - power over the sustained span on release 1.1's layouts: slices 44.61, 44.15, 46.14, 51.86 mW, block 266.18 mW with each copy at slice 3's
     - --
     - --
     - --
     - --
     - --
     - --
     - ``power-span-01.rst``
   * - glitch-01
     - d892d8e (layouts of 237c0cb)
     - slice
     - timed against untimed slice 1 over the sustained span: glitches 23.2% of its power, factor 1.302
     - --
     - --
     - --
     - --
     - --
     - --
     - ``glitch-01.rst``
   * - ir-joint-01
     - working tree over d892d8e (layouts of 237c0cb)
     - both
     - joint IR solve: 0.84% per rail at 1.25 times the span's power, worst wire 38.3%, no glitch allowance
     - --
     - --
     - --
     - --
     - --
     - --
     - ``ir-joint-01.rst``
   * - views-01
     - working tree over d892d8e (views of 237c0cb)
     - top
     - view check at three corners passes on release 1.1's views, fails on a fast view with slow arcs
     - --
     - --
     - --
     - --
     - --
     - --
     - ``views-01.rst``
   * - gds-merge-01
     - working tree over d892d8e (GDS of 237c0cb)
     - top
     - 288 renamed cell copies in release 1.1's GDS, folded by the fixed merge; DRC of the merged top: density and SRAM pin markers only; LVS without a verdict
     - --
     - --
     - --
     - --
     - --
     - --
     - ``gds-merge-01.rst``
   * - eco-02
     - 5ad9929
     - both
     - metal-only ECO on release 1.1's databases: spare flop clocks, halted into chain 6, no grid metal
     - +0.349 slice, +0.808 top (flow)
     - --
     - +0.082 slice, +0.059 top (flow)
     - --
     - 0
     - 996,282 slice, 670,401 top
     - ``eco-02.rst``
   * - record-12
     - 5ad9929
     - both
     - whole --record runs: slice SIGNOFF PASS; top top FAIL, failing equiv, rtl before the name swap
     - +0.422 slice, +0.884 top
     - --
     - +0.075 slice, +0.063 top
     - --
     - 0
     - 996,282 slice
     - ``record-12.rst``, ``record-12-slice.txt``, ``record-12-top.txt``
   * - pnr-09
     - 81575ef
     - both
     - finish and views from the RTL in one make, spares at placement, spare clocks with the tree; sign-off slack and electrical pass
     - +0.509 slice, +0.929 top (flow); +0.617, +0.929 (sign-off)
     - --
     - +0.087 slice, +0.054 top (flow); +0.072, +0.066 (sign-off)
     - --
     - 0
     - --
     - ``pnr-09.rst``
   * - pnr-10
     - e043622
     - both
     - the mended RTL (P14 to P19) laid out in one make; the slice keeps the released outline
     - +0.158 slice, +0.754 top (flow)
     - --
     - +0.063 slice, +0.060 top (flow)
     - --
     - 0
     - --
     - ``pnr-10.rst``
   * - record-13
     - bccd045
     - both
     - whole --record runs on pnr-10's layouts, rebuilt from the RTL: SIGNOFF PASS at both levels
     - +0.263 slice, +0.789 top
     - --
     - +0.076 slice, +0.073 top
     - --
     - 0
     - 1,008,367 slice, 710,045 top
     - ``record-13.rst``, ``record-13-slice.txt``, ``record-13-top.txt``
   * - signoff-11, signoff-top-11
     - 6d78f60
     - both
     - release runs of release 1.3: SIGNOFF PASS at the release bars at both levels, layouts equal to record-13's
     - +0.263 slice, +0.789 top
     - --
     - +0.076 slice, +0.073 top
     - --
     - 0
     - 1,008,367 slice, 710,045 top
     - ``signoff-11.rst``, ``signoff-11-slice.txt``, ``signoff-top-11.txt``
   * - glitch-02
     - bccd045
     - slice 1
     - timed against untimed power over the sustained span: 1.315 times, allowance raised to 1.32
     - --
     - --
     - --
     - --
     - --
     - --
     - ``glitch-02.rst``
   * - signoff-12, signoff-top-12
     - 0da2fcf
     - both
     - release runs of release 1.3 with the glitch allowance of 1.32: SIGNOFF PASS at the release bars at both levels, layouts equal to signoff-11's
     - +0.263 slice, +0.789 top
     - --
     - +0.076 slice, +0.073 top
     - --
     - 0
     - 1,008,367 slice, 710,045 top
     - ``signoff-12.rst``, ``signoff-12-slice.txt``, ``signoff-top-12.txt``
   * - signoff-13, signoff-top-13
     - 0a1ccfa
     - both
     - release runs of release 1.4 (interface note only): SIGNOFF PASS at the release bars at both levels, layouts equal to release 1.3's
     - +0.263 slice, +0.789 top
     - --
     - +0.076 slice, +0.073 top
     - --
     - 0
     - 1,008,367 slice, 710,045 top
     - ``signoff-13.rst``, ``signoff-13-slice.txt``, ``signoff-top-13.txt``
   * - eco-03
     - d417284
     - top
     - metal-only change of release 1.3's top for P20: 19 pins, 3 spares, 12 nets rerouted, no cell moved
     - +0.754 top (flow)
     - --
     - +0.060 top (flow)
     - --
     - 0
     - 710,045 top
     - ``eco-03.rst``
   * - signoff-14 (first), signoff-top-14 (first)
     - 2412527
     - both
     - first release runs of release 1.5: slice SIGNOFF PASS, top SIGNOFF FAIL on its record check alone (excepted endpoints)
     - +0.263 slice, +0.789 top
     - --
     - +0.076 slice, +0.073 top
     - --
     - 0
     - 1,008,367 slice, 710,045 top
     - ``record-14.rst``
   * - record-14
     - 2412527
     - top
     - whole --record run of the changed top: SIGNOFF PASS, 32 checks, frozen included; renews the top's record
     - +0.789 top
     - --
     - +0.073 top
     - --
     - 0
     - 710,045 top
     - ``record-14.rst``, ``record-14-top.txt``
   * - signoff-14, signoff-top-14
     - 9eb3061
     - both
     - release runs of release 1.5: SIGNOFF PASS at the release bars at both levels, frozen included at the top
     - +0.263 slice, +0.789 top
     - --
     - +0.076 slice, +0.073 top
     - --
     - 0
     - 1,008,367 slice, 710,045 top
     - ``signoff-14.rst``, ``signoff-14-slice.txt``, ``signoff-top-14.txt``
