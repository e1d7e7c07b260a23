Release sign-off: both levels at the release bars
=================================================

Runs ``signoff-09`` (``srch_slice``) and ``signoff-top-09`` (``nanay_srch``)
are the release runs of commit ``dbefbc8``, release 1.0. They came from one
``make signoff NUM_THREADS=7 SIGNOFF="signoff run -j 14"`` in a clean clone of
that commit, whose ``build`` linked to the layouts that the same ``make`` had
built in a clean clone of commit ``377f9b2``. The commits between the two
change no input of the layout stages (the ``record`` target, the recorded
figures, the picture script and documents), so every content stamp matched
and the run went straight to the hand-off, the two sign-off runs at the
release bars, the own checks and the hand-off again.

Before the release
------------------

``signoff-08-release`` ran the slice of ``signoff-08`` at the release bars:
PASS, 76 minutes on a loaded machine, so the release bars added no class of
miss at the slice that the earlier run had not met.

The first ``make signoff`` of the release layouts passed ``--release
--record`` to the command, which stops: ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of its own``. The figures
that the new layouts move were then written by ``--record`` runs with
``--only placement,routing,power,slack`` (``record-09``, now ``make
record``). A partial run of the top counts none of the slices' power
(52.0 mW for the top's own cells), because only the levels check brings it
in, and that needs the slice's whole run. The record therefore keeps the
top's power of ``signoff-top-08`` (191.8 mW), and ``make record`` leaves the
top's power out.

Results
-------

Both runs ended in SIGNOFF PASS at the release bars (``--release``): the
slice with 29 checks passed and the top with 31, the lock check not
applicable in a clone with no lock folder beside it (``signoff lock`` and
``--only lock`` pass in the working tree at this commit). The top's levels
check read the slice's PASS of this run, and its record check compared all
16 figures with ``runs/signoff.csv`` within its 2%. The whole ``make
signoff`` took 122 minutes: 44 for the slice, 60 for the top (16 of them
for the three faults) and 21 for the own checks and the second hand-off. Excerpts of the command's
output are in ``signoff-09-slice.txt`` and ``signoff-top-09.txt``.

=============================  ===============================  ===============================
figure                         ``srch_slice`` (signoff-09)      ``nanay_srch`` (signoff-top-09)
=============================  ===============================  ===============================
setup, slow, worst mode        +0.428 ns (``grant_out_data``)   +1.011 ns
hold, fast, worst mode         +0.076 ns                        +0.063 ns (peak bin SRAM, BIST)
static IR drop at 1 x          0.428% VDD, 0.434% VSS           0.213% VDD, 0.203% VSS
power, sustained run           35.5 mW                          193.9 mW, 153.1 mW of it slices
synthesized cells              42,708                           31,315 (195,832 in all levels)
cell area                      980,758 um2                      650,658 um2
routed wire                    3.48 m                           2.88 m
DRC, LVS, antennas             0, 0, 0                          0, 0, 0
mutants, all and control       27 of 30, 18 of 20               27 of 30, 17 of 20
lines, branches                98.81%, 98.37%                   98.43%, 96.04%
bench                          10 runs, 28.7 s                  12 runs, 40.0 s, dwell 520
gate simulation                20 of 20 items                   24 of 24 items
faults                         none listed                      3 of 3 caught
=============================  ===============================  ===============================

The three faults were caught by the runs named in the configuration:

.. code-block:: text

   sram_bit_flip        caught by bench:run/test=mbist: BENCH FAIL ... list 0 does not match the reference
   grant_extra_register caught by bench:run/test=workload: Assertion failed in
                        nanay_srch_tb.dut.g_grant_latency[1].grant_arrives
   tap_idcode_decode    caught by bench:run/test=resets: BENCH FAIL ... IDCODE 00000000 before the TAP reset

Every grant of the twelve top runs reached its lane in 2 cycles in slices 1
and 2 and in 3 cycles in slices 0 and 3 (1,171 report lines a slice).

Own checks on the same layouts, all PASS:

==============================  =====================================================
check                           result
==============================  =====================================================
floorplan, scan targets         slice 51.9% at the floorplan, 4 chains; die 5.00:1, widest channel 20.16 um, 9 top chains
tap landings                    each of the ten on its net
IR and density per tap          sum at 1.25 x 0.801% VDD, 0.796% VSS; every wire and via at most 41.3% (top Metal1 rail) and 40.1% in the slice
per-tap table                   ``doc/power_taps.rst`` written again; slice VSS worst in MY, 33.6%
hand-off views                  250 ports with LEF and Liberty pins and arcs; setup slack at the ports at least 1.259 ns, hold 0.371 ns
pin order                       250 pins and 10 taps match the note
flat timing                     setup +0.712 ns, hold +0.053 ns (``u_sample_buffer.in_data[3]``)
clocks, slow corner             slice spread 0.378 ns, insertion 1.945 ns; top 0.402 ns and 2.624 ns
scan shift                      4 slice chains and 9 top chains, no error
four-state reset run            no control output unknown after reset
==============================  =====================================================


Not checked or not clean
------------------------

* The lock check is not applicable in the release clone, since the lock
  folder is not beside it; it passes in the working tree.
* The top's power in the record comes from ``signoff-top-08`` (191.8 mW),
  not from a run of these layouts. This run measured 193.9 mW, 1.1% above.
* The bench's twelve runs took 40.0 s together at the top, beside the other
  checks of the run; the slice's ten took 28.7 s. The design's 40 s is not
  a bar of the command, but the bench is at it.
* The slice's clock insertion delay is 1.945 ns against the plan's 2.0 ns,
  now that the flow's slow corner carries the scaled capacitance.
* The extra DRC rules were left out at both levels, as at every release
  of a block over 10,000 cells (``[decks] extra_rules = false``).
