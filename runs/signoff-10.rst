Release sign-off 1.1: both levels at the release bars
=====================================================

Runs ``signoff-10`` (``srch_slice``) and ``signoff-top-10`` (``nanay_srch``) are the
release runs of commit ``237c0cb``, release 1.1. They came from one ``make signoff
NUM_THREADS=7 SIGNOFF="signoff run -j 15"`` in a clean clone of that commit, with an
empty build folder and the lock beside the clone. The ``make`` rebuilt release 1.0's
routed databases from commit ``dbefbc8`` (``make base``), synthesized the new RTL, ran
the patch, finishing and view stages of both levels, wrote the hand-off, ran the two
sign-off runs at the release bars (the slice first), the own checks and the hand-off
again. The final DEF and netlists of both levels came out byte for byte equal to those
of the record runs (``record-10``, ``record-10-top``), built in another folder.

Results
-------

Both runs ended in SIGNOFF PASS at the release bars: the slice with 31 checks passed and
the top with 33, the lock check included. The top's levels check read the slice's PASS
of this run, so the top's drc and lvs took the slice as a black box, and its record
check compared all 16 figures with ``runs/signoff.csv`` within its 2%. The layout and
hand-off stages took 11 minutes, the slice's run 78, the top's 149 (mutants 76 and the
three planted faults 73 of them, waiting on the simulator's compile of the top bench)
and the own checks with the second hand-off 23, 4 hours 21 minutes in all. Excerpts of the command's output
are in ``signoff-10-slice.txt`` and ``signoff-top-10.txt``.

=============================  ===============================  ===============================
figure                         ``srch_slice`` (signoff-10)      ``nanay_srch`` (signoff-top-10)
=============================  ===============================  ===============================
setup, slow, worst mode        +0.422 ns                        +0.884 ns
hold, fast, worst mode         +0.075 ns                        +0.052 ns
static IR drop at 1 x          0.424% VDD, 0.430% VSS           0.214% VDD, 0.201% VSS
power, sustained run           35.07 mW                         192.8 mW, each slice at 35.07 mW
synthesized cells              42,708                           31,433 (195,992 in all levels)
cell area                      996,282 um2                      670,401 um2
routed wire                    3.489 m                          2.945 m
frozen: added, removed         1,032, 0 (nets rerouted 1,068)   2,273, 745 (nets rerouted 3,469)
DRC, LVS, antennas             0, 0, 0                          0, 0, 0
mutants, all and control       27 of 30, 18 of 20               27 of 30, 17 of 20
lines, branches                98.81%, 98.37%                   98.44%, 96.08%
bench                          10 runs, 17.0 s                  11 runs, 31.4 s, dwell 520
gate simulation                20 of 20 items                   22 of 22 items
faults                         none listed                      3 of 3 caught
=============================  ===============================  ===============================

The three faults were caught by the runs named in the configuration:

.. code-block:: text

   sram_bit_flip        caught by bench:run/test=mbist: BENCH FAIL ... list 0 does not match the reference
   grant_extra_register caught by bench:run/test=workload: Assertion failed in
                        nanay_srch_tb.dut.g_grant_latency[1].grant_arrives
   tap_idcode_decode    caught by bench:run/test=resets: BENCH FAIL ... IDCODE 00000000 before the TAP reset

The surviving mutants are release 1.0's: slice 9, 20, 25 (all) and 90, 96 (control); top
0, 6, 16 (all) and 94, 96, 110 (control). The design review's "Review of release 1.0"
(P4 to P6) gives the unit benches that catch slice 96 and top 0 and 94, and the reasoning
for slice 90 and top 96 and 110.

Own checks on the same layouts, from the same ``make``:

==============================  =====================================================
check                           result
==============================  =====================================================
floorplan, scan targets         slice 51.9% at the floorplan, 8,797 registers on 4 chains, 86 spare flops off them; die 5.00:1, widest channel 20.16 um, 5,458 top registers on 9 chains, 110 spare flops off them
tap landings                    each of the ten on its net
IR and density per tap          sum at 1.25 x 0.797% VDD, 0.789% VSS; every wire and via at most 41.4% (top bay Metal1 rail), slice 41.3% VDD and 33.4% VSS in the worse orientation
per-tap table                   ``doc/power_taps.rst`` written again from these PASS folders
hand-off views                  243 ports against budgets; setup slack at the ports at least 1.279 ns, hold 0.321 ns; a pin of the right net under each landing
hand-off SDC reload             every port of the three modes within 1 ps of the project SDC at slow and fast
pin order                       250 pins and 10 taps match the note
spare cells                     slice 774 spares and 258 ties, worst 117.0 um (flops); top bay 990 and 330, worst 115.7 um (flops); bar 125 um
flat timing                     setup +0.693 ns, hold +0.030 ns (``u_sample_buffer.in_data[3]``)
clocks, slow corner             slice spread 0.418 ns, insertion 1.985 ns; top 0.452 ns and 2.674 ns
scan shift                      4 slice chains and 9 top chains, no error
four-state reset run            no control output unknown after reset
==============================  =====================================================

The stricter antenna deck (``scripts/strict_antenna.py``, the kit's deck with diodes not
counted) was run on this clone's two GDS files beside the sign-off runs: 0 markers on each
(slice 21 minutes, top 43, one core each).

Not checked or not clean
------------------------

* The extra DRC rules were left out at both levels, as the command does at every release
  of a block over 10,000 cells, and density was not checked.
* The command's fault runs copy the project without 189 built files over 1 MB; the three
  faults were caught all the same.
* The planted faults, the mutants and the gate simulation rebuild the top bench, about
  20 to 33 minutes a build on one core, which sets the top run's length.
