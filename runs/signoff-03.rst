Final sign-off runs
===================

Both runs were made from a clean worktree of commit ``a47e10c`` on the
layouts of ``pnr-03`` (slice) and ``pnr-04`` (top, with the DRC relay's own
reset synchronizer), at the same time, with ``--record``.

Slice: SIGNOFF PASS
-------------------

Run ``signoff-03``, 56 minutes at five cores:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=============================  =============================
figure                         value
=============================  =============================
setup slack (slow, all modes)  +0.293 ns
hold slack (fast, all modes)   +0.055 ns
clock skew, latency            0.215 ns, 1.567 ns
power, sustained run           35.1 mW
static IR drop                 0.39% (4.7 mV), limit 0.9%
mutants caught                 90% of all, 90% of control
synthesized cells              42,708
utilization                    56.6%
=============================  =============================

Against ``signoff-02`` the IR drop fell from 0.51% to 0.39% with the
denser Metal5 of ``grid-01``, gate simulation passes from every start since
the bench's resets fall after time 0 and fingers are disabled until loaded,
and the mutants rose from 19 of 30 to 27 of 30 with the Walsh, lanes and
MBIST-during-search runs.

Top
---

Run ``signoff-top-02`` shares the commit. See the table in
``runs/README.rst`` for its verdict and ``signoff/pending`` for what it
leaves open.
