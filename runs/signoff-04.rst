Sign-off of both levels, and the arbiter's two faults
=====================================================

Both levels were built again from a clean build folder at commit
``918f6dd`` (``make -j2 handoff NUM_THREADS=7``, under five minutes for
synthesis, both layouts and the views), and then signed off in turn, the
slice first, so that the top's LVS reads a finished slice verdict.

Slice and top on the rebuilt layouts
------------------------------------

Run ``signoff-04`` (slice, 29 minutes) passes every check, with the same
figures as ``signoff-03``: setup +0.293 ns, hold +0.055 ns, 35.1 mW, IR drop
0.39%, mutants 90% and 90%.

Run ``signoff-top-03`` (top, 29 minutes) is the first full top run in which
the DRC finished:

.. code-block:: text

   FAIL  lvs          13 of 14 items passed, 1465 s
         fail pending/inside/srch_slice: nothing fails under the pending row nanay_srch:lvs:inside/srch_slice: remove the row
   FAIL  drc          3 of 4 items passed, 1547 s
         fail pending/*: nothing fails under the pending row nanay_srch:drc: remove the row
   OPEN  mutants      1 of 2 items passed, 1706 s
         fail control: 60 % (at least 70), 12 of 20 caught
   SIGNOFF FAIL nanay_srch (not signed off): 27 passed; failed: drc, lvs; open: mutants

DRC and LVS are clean. They fail only on the two pending rows of the last
session, which listed the unfinished DRC and the concurrent runs' LVS, so
both rows were removed. The top's IR drop reads 0.20% (2.4 mV) on VDD
against 0.17% in ``signoff-top-02``, with 191.4 mW.

The own checks were run on these layouts (``make own-checks``, 20 minutes)
and pass: flat setup +0.293 ns and hold +0.041 ns, scan shift through all
13 chains, the tap nets, clocks, floorplan targets, the four-state reset
run. ``scripts/ir_per_tap.py`` now reads all five VSS taps at the top
(43.98, 49.07, 17.46, 46.44 and 42.40 mA at 1.25 times the power, 199.4 mA
in all, as on VDD), so its pending row went too. The slice's Metal1 rail
beside the VSS tap reads 69.9% of its DC limit at 1.25 times the power,
against the 70% limit.

Control mutants
---------------

The run ``replan`` (commit ``517a19e``) holds the end of odd halves back
by 0 to 120 cycles while an EV-DO window keeps search lanes in even halves,
so that plans are made again for odd halves and their EV-DO lanes are
withdrawn (156 withdrawing grants), and reloads finger 0 around the end of
each half. A mutants run of the top with it catches 14 of 20 control
mutants (bar 14) and 28 of 30 in all. The six control survivors are:

=====  ==================================================  =============================================
id     change                                              why no port shows it
=====  ==================================================  =============================================
93     ``top <= reach_top`` stuck at 1 (arbiter)           a replan restores the search state, so the
                                                           set of lanes to withdraw is the same
94     a constant bit in the sample SRAM 1 march            the march of SRAM 0 sets the run's length;
                                                           only a memory defect would show it
95     ``armed`` stuck at 1 (register ring)                repeated writes leave the same value; an
                                                           assertion catches it, which mutant runs strip
96     ``bist_en_q`` never reset (finger state SRAM)       it copies a reset register every cycle
102    ``cfg_ready`` one cycle after reset, not 32          earlier answers after a reset are allowed
110    ``win_valid[1]`` stuck at 1 in ``head_ok``           a result exists only for an open window
=====  ==================================================  =============================================

Two faults
----------

While the replan run was written, scratch benches found two faults of the
grant arbiter (design review, Found in verification, V1 and V2): a replan
in a plan's first cycle restored the previous plan's snapshot of the search
position, and a finger loaded between the arbiter's query and the last
grant of its lanes updated one half late. Commit ``3e29dbe`` fixes both,
and commit ``4ba8ed7`` adds the runs ``replanstart`` and ``reload``, which
fail on the arbiter before the fix:

.. code-block:: text

   fail run/test=replanstart: BENCH FAIL 102914000 ref: list 13 does not match the reference
   fail run/test=reload: BENCH FAIL 71978000 ref: finger 1 report p=190 pilot 1056 -751 1151 526 after its load is not the update of half 4

With the fix all 13 runs pass. ``reload`` loads fingers 0 to 2 in turn, 0
to 17 cycles after each swap; 7 of its 18 loads land between a query and
the last grant. A third case (V3), a load that waits in the datapath while
the arbiter queries the finger, was found by analysis of the fix, is
reached by no bench and is not fixed.

The top was laid out again from the fixed RTL (run ``pnr-05``). The slice's
layout came out the same, file for file, since its synthesis and layout
repeat exactly at a pinned thread count.

===========================  ==================  ==================
top, flow's own extraction   before (918f6dd)    after (3e29dbe)
===========================  ==================  ==================
synthesized cells            31,269              31,420
registers                    5,512               5,524
setup, slow                  +0.965 ns           +0.962 ns
hold, fast                   +0.049 ns           +0.083 ns
===========================  ==================  ==================

Final runs
----------

The first top run with the fix (``signoff-top-05``, commit ``4ba8ed7``)
stopped in the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
         fail bench/runs: 13 runs (at most 12)

Commit ``3600937`` runs the two cases as one run, ``replanreload``, with a
core reset between them. On the arbiter before the fix it fails in both
parts (11 errors, the first ``ref: list 13 does not match the reference``,
the last ``finger 2 report p=345 ... matches no update after half 21``),
and on the fixed arbiter it passes.

The final runs were made from a clean worktree of commit ``3600937``, the
slice (``--out build/signoff/srch_slice_final``, 46 minutes) and the top
(45 minutes) side by side. The top read the slice's DRC and LVS verdict
from ``signoff-06``, the slice's full run of commit ``4ba8ed7`` on the
same GDS. Excerpts are in ``signoff-07-slice.txt`` and
``signoff-top-06.txt``.

.. code-block:: text

   SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS nanay_srch: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ====================  ====================
figure                          srch_slice            nanay_srch
==============================  ====================  ====================
setup slack (slow, all modes)   +0.293 ns             +0.962 ns
hold slack (fast, all modes)    +0.055 ns             +0.053 ns
clock skew, latency             0.215 ns, 1.567 ns    0.221 ns, 2.305 ns
synthesized cells               42,708                31,412
power, sustained run            35.1 mW               191.5 mW (slices in)
static IR drop                  0.39% (4.7 mV)        0.20% (2.4 mV)
lines, branches covered         98.8%, 98.4%          98.0%, 95.6%
mutants caught, all and control 90%, 90%              90%, 70% (14 of 20)
bench, twelve runs              --                    31.0 s, dwell 520
==============================  ====================  ====================

The top's mutant draw changed with the arbiter's new lines: 27 of 30 are
caught in all and 14 of 20 control mutants. The survivors of the draw of
all are 0 (a slower sorter pipeline), 6 (a read pointer without reset,
proved equivalent in the earlier draws) and 16 (a BIST guard that no access
meets, since MBIST stops the buffer first); the control survivors are the
six of the table above.

Own checks on the final layouts (``scripts/ir_per_tap.py`` and
``scripts/flat_timing.tcl`` with the two final runs' folders):

==================================  ============================================
check                               result
==================================  ============================================
IR per tap, 1.25 x, sum of levels   0.75% VDD, 0.73% VSS (limit 2%), worst tap 0.60%
current density, 1.25 x             slice 69.9% (Metal1 rail beside the VSS tap),
                                    top 37.8% (limit 70%)
flat timing                         setup +0.293 ns, hold +0.053 ns; grant,
                                    broadcast, result and slice-chain paths
                                    positive at both corners
scan, taps, clocks, outline, reset   pass (top chains 0 to 8, ten tap landings,
                                    no control output unknown after reset)
==================================  ============================================

The kit's antenna deck, with every diode left out of the ratios, was run by
hand on the final top GDS (``build/nanay_srch/nanay_srch.gds``, 63 minutes
on one core) and reports no marker, so the slice-to-slice pins in the
channels, which have no diode, stay under the limit.

Not run on the final commit: the slice's own scan and clock checks, whose
layout is the same file as in ``signoff-04``, where they pass.
