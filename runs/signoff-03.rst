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

Run ``signoff-top-02`` shares the commit and ran beside the slice's run, at
seven cores:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   ERROR lvs          error inside/srch_slice: nothing shows that this macro is clean
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
                      fail control: 60 % (at least 70), 12 of 20 caught

=============================  =============================
figure                         value
=============================  =============================
static IR drop                 0.17% on VDD and VSS (2.0 mV), limit 0.7%
=============================  =============================

* ``lvs``: the top reads the slice's own DRC and LVS verdict from the
  slice's sign-off run, which was still running. Run ``signoff-top-lvs``,
  made after the slice's PASS on the same GDS and RTL, gives
  ``PASS lvs 13 of 13`` and ``PASS levels 1 of 1``. ``make signoff`` runs
  the slice first, so the two runs no longer overlap.
* ``mutants``: with the bench of commit ``25737bb`` (the longwindow run and
  the TAP checks), a mutants run of the top catches 28 of 30 (bar 26) and
  12 of 20 control mutants (bar 14). The control survivors are listed in
  ``signoff/pending``.
* ``drc``: the tiled DRC deck of the 10 mm2 top was still running when the
  session closed, after more than 60 minutes on a machine shared with the
  slice's run and a mutants run. It is the top's next run.
