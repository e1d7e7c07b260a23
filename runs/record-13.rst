Record runs of the mended RTL's layouts (record-13)
===================================================

``make record NUM_THREADS=7 SIGNOFF="signoff run -j 15"`` ran in a clone of
commit bccd045 with an empty build folder. The make synthesized and laid
out both levels from the RTL, wrote the views and the hand-off, and ran the
whole ``--record`` run of each level, the slice first. It renewed
``runs/signoff.csv``. The clone had no copy of the lock beside it, so the
lock check was not applicable in these runs.

The layouts are those of ``pnr-10`` (commit e043622): the RTL and the flow
are unchanged since, and the flow's routed slack came out the same at both
levels (slice +0.158 ns setup and +0.063 ns hold, top +0.754 ns and
+0.060 ns). Layout and views of both levels took under four minutes at
seven threads.

Slice
-----

SIGNOFF PASS, 28 checks, in 21 minutes (``record-13-slice.txt``)::

  PASS  mutants      2 of 2 items passed, 1068 s
  PASS  power        3 of 3 items passed, 1185 s
  PASS  ir           2 of 2 items passed, 1263 s
  figures: ... power_mw=52.501 period_ns=8.477 setup_slack_ns=0.26279 hold_slack_ns=0.075681 ...
  SIGNOFF PASS srch_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Top
---

SIGNOFF PASS, 30 checks, in 23 minutes after the slice's run
(``record-13-top.txt``). Its drc and lvs took the slice as a black box,
since the slice's run had passed on the same GDS, and its power counts each
slice copy at the slice's own 52.5 mW::

  PASS  lvs          13 of 13 items passed, 665 s
          note: black boxes, not checked inside: srch_slice (passed in build/signoff/srch_slice/report.json)
  PASS  power        4 of 4 items passed, 758 s
  PASS  drc          3 of 3 items passed, 815 s
  PASS  ir           2 of 2 items passed, 845 s
  PASS  mutants      2 of 2 items passed, 961 s
  figures: ... power_mw=268.04 period_ns=8.477 setup_slack_ns=0.78901 hold_slack_ns=0.073005 ...
  SIGNOFF PASS nanay_srch: 30 passed; not applicable: lock, frozen, rebuilt, record

A ``--only`` run of the top's checks that do not need the slice's verdict
ran beside the slice's run, to see them early. It passed the same checks
with the same figures, and the whole run's record replaced its figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``srch_slice``
     - ``nanay_srch``
   * - setup, slow corner
     - +0.263 ns
     - +0.789 ns
   * - hold, fast corner
     - +0.076 ns
     - +0.073 ns
   * - power over the sustained span, typical corner
     - 52.50 mW
     - 268.04 mW (58.03 mW without the slices)
   * - static drop, worst rail
     - 0.675% (VSS)
     - 0.251% (VDD)
   * - mutants, all and control
     - 90% and 90% (18 of 20)
     - 93.3% and 80% (16 of 20)
   * - lines and branches covered
     - 98.8% and 98.4%
     - 98.6% and 96.3%
   * - bench time on the RTL
     - 13.5 s
     - 25.7 s
   * - synthesized cells, all levels
     - 43,793
     - 36,206; 204,690 with the four slices

Mutant survivors
----------------

The slice's survivors are control mutants 90 and 96 and mutants 9, 20 and
25 of the general draw. The top's are control mutants 93, 94, 96 and 109
and mutants 0 and 16 of the general draw. All but top mutant 93 are the
mutations that survived release 1.1's runs (109 was 110 there). Top
mutants 0, 94, 96 and 109 and slice mutants 90 and 96 have their tests and
reasoning in ``mutant-proofs.rst``. Top mutant 16, the new control
mutant 93 and slice mutant 25 now each have a unit bench that fails on
them, slice mutant 9 is caught by the slice's test-mode reset bench, and
slice mutant 20 stays reasoned, since its extra reads of SRAM b reach no
output (``mutant-proofs.rst``). The sign-off count does not read the unit
benches.
