Release sign-off 1.3: both levels at the release bars
=====================================================

Runs ``signoff-12`` (``srch_slice``) and ``signoff-top-12`` (``nanay_srch``) are the
release runs of commit ``0da2fcf``, release 1.3. They came from one ``make signoff
NUM_THREADS=7 SIGNOFF="signoff run -j 15"`` in a clean clone of that commit, with an
empty build folder and the lock beside the clone: synthesis, layout, views and hand-off
of both levels, the two sign-off runs at the release bars (the slice first), the own
checks and the hand-off again.

The commit differs from that of the first release runs (``signoff-11.rst``, commit
``6d78f60``) in the own checks' glitch allowance, raised from 1.31 to 1.32
(``glitch-02.rst``), the per-tap table written at that allowance, new unit benches,
cases of the own checks on bad inputs and records. The RTL, constraints, flow and
sign-off configuration are the same, and so are the results: the final DEF files of
both levels came out byte for byte equal to those of signoff-11 and record-13, and the
figures lines of both runs equal those of signoff-11.

Results
-------

Both runs ended in SIGNOFF PASS at the release bars, the slice with 30 checks passed
and the top with 32, the lock check included, and each record check compared its 18
figures with ``runs/signoff.csv`` within its 2%. Synthesis, layout and hand-off took 4
minutes, the slice's run 17 and the top's 21. Excerpts of the command's output are in
``signoff-12-slice.txt`` and ``signoff-top-12.txt``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nanay_srch: 32 passed; not applicable: frozen, rebuilt

The figures and the own checks' results are those of ``signoff-11.rst``, with the joint
solve at the allowance of 1.32: 1.194% VDD and 1.193% VSS, every wire and via of the
block at most 56.2% of its DC limit (Metal1), and the chip's TopVia2 cuts as the per-tap
table sizes them at most 59.6%.
Every own check of the same ``make`` passed, and the per-tap table that
they wrote equals the committed ``doc/power_taps.rst``, so the clone stayed
clean. The strict antenna deck and ``make own-checks-fail`` were not run in
this clone; they ran on record-13's equal layouts (``signoff-11.rst``,
``own-checks-fail.rst``).
