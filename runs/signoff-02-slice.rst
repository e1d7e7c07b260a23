Slice sign-off, second run
==========================

Run ``signoff-02``: the whole sign-off run of ``srch_slice`` on the layout of
commit ``a549b4a`` (scan outputs through their port buffers, main DRC rules
only), 28 minutes at eight cores. Verdict: SIGNOFF FAIL, 24 checks passed.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  design       fail macros: 2 macros of the RTL are missing from "macros": ...
   FAIL  coverage     fail lines: 88.072 % (at least 90) ... branches: 83.06 %
   FAIL  mutants      fail all: 63.333 % (at least 85), 19 of 30 caught
                      fail control: 55 % (at least 70), 11 of 20 caught
   FAIL  gatesim      fails from seed1, seed2, seed3, ones: top_mbist.sv:248:
                      ... march started while passes may still run
   ERROR record       no runs/signoff.csv yet

Figures from the run:

=============================  ===========================
figure                         value
=============================  ===========================
setup slack, slow corner       +0.350 ns (func and mbist)
hold slack, fast corner        +0.063 ns
clock skew, latency            0.202 ns, 1.605 ns
power (workload run)           35.1 mW
static IR drop                 0.51% (6.1 mV), limit 0.9%
utilization                    56.2% after the tree and repair
router markers                 0
=============================  ===========================

Causes and fixes (commit ``11ec16b``):

* ``design``: the slice's bench is the top's, which instantiates the top's
  SRAMs; the slice's design file now lists them.
* ``coverage``: the slice's bench ran only the workload run, so the MBIST
  engine and the reset paths were never reached. It now runs all six runs.
* ``gatesim``: from random and all-ones starts the MBIST start assertion was
  judged at the first clock edge, before the reset had acted. Every
  concurrent assertion is now disabled while its domain's reset is low.
* ``mutants``: most survivors lie in the MBIST engine (not run by the
  workload alone), the Walsh counter (the bench used Walsh 0 only), and the
  reset synchronizer's bypass. The bench is being extended for them.
