Record runs of the metal ECO layouts (record-12)
===============================================

``make record NUM_THREADS=7 SIGNOFF="signoff run -j 15"`` ran in a clone of
commit 5ad9929 with an empty build folder but for ``build/start``, which
held release 1.1's build folder from its release run, and with a copy of the
lock beside the clone. Release 1.1's own make found that folder up to date
by its content stamps, so release 1.1 was not rebuilt here. The make then
ran the metal ECO of each level (``runs/eco-02.rst``), the views and the
hand-off, and the whole ``--record`` run of each level, the slice first.
It renewed ``runs/signoff.csv``.

Slice
-----

SIGNOFF PASS, 30 checks, in 78 minutes (``record-12-slice.txt``). The lock,
the frozen check against release 1.1's database (base layers, placement,
pins, pin order and outline, nothing excepted), equiv and rtl against
release 1.1's synthesized netlist and RTL, and power over the sustained
span of ``u_slice3`` all pass::

  PASS  frozen       5 of 5 items passed, 376 s
  PASS  power        3 of 3 items passed, 4452 s
  PASS  ir           2 of 2 items passed, 4608 s
  figures: ... power_mw=51.734 period_ns=8.477 setup_slack_ns=0.42177 hold_slack_ns=0.074651 ...
  SIGNOFF PASS srch_slice: 30 passed; not applicable: rebuilt, levels, faults, record

Top
---

SIGNOFF FAIL nanay_srch (not signed off) (``record-12-top.txt``): 30 checks
passed and equiv, rtl failed. Power over the span is 265.43 mW with each
slice at slice 3's 51.73 mW, setup +0.884 ns and hold +0.063 ns, static drop
0.27%, mutants 90% and 85%, coverage 98.4% and 96.1%.

The failure came from the ECO as it stood at commit 5ad9929: the spare flop
that took the function of ``u_finger_datapath.halted`` kept its own name,
and the old flop, tied, kept the register's. Both equivalence checks pair
registers by name, so they paired the RTL's ``halted`` with the dead flop::

  FAIL  equiv        3 of 6 items passed, 3042 s
          fail registers: 2 of 5525 registers' next states differ from the synthesised netlist: u_finger_datapath.halted, u_finger_datapath.finger_valid
          note: 1 registers of the final netlist have no partner: spare_054_flop

Commit b1f1692 swaps the two cells' names in the ECO, and lists both in the
frozen section. The top's ECO built again with that commit (at four threads,
in the working build) passes the checks that the failure concerns, run
alone::

  PASS  structure    6 of 6 items passed, 26 s
  PASS  equiv        6 of 6 items passed, 48 s
  PASS  frozen       6 of 6 items passed, 88 s
          note: placement: frozen.except allows 2 changes
  PASS  rtl          7 of 7 items passed, 536 s

The swap changes no connection, and the cells stay where they stood. The
figures that the record compares (power, slack, areas, cells, wire length)
should move by far less than its 2% from it, but the whole top run on the
swapped layout is left to the release run, which compares them.
