First release runs of release 1.3: both levels at the release bars
==================================================================

Runs ``signoff-11`` (``srch_slice``) and ``signoff-top-11`` (``nanay_srch``) are the
first release runs of release 1.3, at commit ``6d78f60``. They came from one ``make signoff
NUM_THREADS=7 SIGNOFF="signoff run -j 15"`` in a clean clone of that commit, with an
empty build folder and the lock beside the clone. The ``make`` synthesized the RTL,
laid out both levels, wrote the views and the hand-off, ran the two sign-off runs at the
release bars (the slice first), the own checks and the hand-off again. The final DEF
files and netlists of both levels came out byte for byte equal to those of the record
runs (``record-13``), built in another folder.

Results
-------

Both runs ended in SIGNOFF PASS at the release bars: the slice with 30 checks passed and
the top with 32, the lock check included. The top's levels check read the slice's PASS
of this run, so the top's drc and lvs took the slice as a black box, and each record
check compared its 18 figures with ``runs/signoff.csv`` within its 2%. Synthesis,
layout and hand-off took 4 minutes, the slice's run 20 and the top's 23. Excerpts of
the command's output are in ``signoff-11-slice.txt`` and ``signoff-top-11.txt``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nanay_srch: 32 passed; not applicable: frozen, rebuilt

=============================  ===============================  ===============================
figure                         ``srch_slice`` (signoff-11)      ``nanay_srch`` (signoff-top-11)
=============================  ===============================  ===============================
setup, slow, worst mode        +0.263 ns                        +0.789 ns
hold, fast, worst mode         +0.076 ns                        +0.073 ns
static IR drop at 1 x          0.660% VDD, 0.675% VSS           0.251% VDD, 0.244% VSS
power, sustained span          52.50 mW                         268.04 mW, each slice at 52.50 mW
synthesized cells              43,793                           36,206 (204,690 in all levels)
cell area                      1,008,367 um2                    710,045 um2
routed wire                    3.240 m                          3.066 m
DRC, LVS, antennas             0, 0, 0                          0, 0, 0
mutants, all and control       27 of 30, 18 of 20               28 of 30, 16 of 20
lines, branches                98.81%, 98.37%                   98.59%, 96.29%
bench                          10 runs, 13.5 s                  11 runs, 25.7 s, dwell 520
gate simulation                20 of 20 items                   22 of 22 items
faults                         none listed                      3 of 3 caught
=============================  ===============================  ===============================

The surviving mutants are those of record-13, each with its unit bench or reasoning in
``mutant-proofs.rst``: slice 9, 20, 25 (all) and 90, 96 (control); top 0, 16 (all) and
93, 94, 96, 109 (control).

Own checks on the same layouts, from the same ``make``:

==============================  =====================================================
check                           result
==============================  =====================================================
floorplan, scan targets         slice 52.4% at the floorplan, 8,797 registers on 4 chains, 86 spare flops off them; die 5.00:1, widest channel 20.16 um, 5,441 top registers on 9 chains, 116 spare flops off them
tap landings                    each of the ten on its net
IR and density per tap          top 0.251% VDD and 0.244% VSS at 1 x, slice 0.660% and 0.675%; level drops added at 1.25 x 0.988% VDD, 0.959% VSS; density at most 46.9% (slice Metal1 rail)
joint IR and density            1.185% VDD, 1.184% VSS at 1.25 x 1.31 (glitch allowance); every wire and via of the block at most 55.8% (Metal1), the chip's TopVia2 cuts as sized at most 59.9%; at the allowance of 1.32 that ``glitch-02`` measured afterwards, 1.194% and 1.193%, 56.2% and 59.6%
per-tap table                   ``doc/power_taps.rst`` written again from these PASS folders, equal to the committed one
hand-off views                  slow, typ and fast views against sign-off at 226 ports, within tolerance; a pin of the right net under each landing
hand-off SDC reload             every port of the three modes within 1 ps of the project SDC
GDS cells                       one copy of each kit cell; slice 215 cells, top 361
pin order                       250 pins and 10 taps match the note
spare cells                     slice 86 clusters, 774 spares and 258 ties, worst 114.5 um; top bay 116 clusters, 1,044 and 348, worst 122.4 um; bar 125 um
flat timing                     setup +0.558 ns, hold +0.070 ns (``finger_data[5]``)
clocks, slow corner             slice spread 0.377 ns, insertion 1.820 ns; top 0.501 ns and 2.408 ns
scan shift                      4 slice chains and 9 top chains, no error
four-state reset run            no control output unknown after reset
==============================  =====================================================

The stricter antenna deck (``scripts/strict_antenna.py``, the kit's deck with diodes not
counted) was run on the record's two GDS files, which equal these: 0 markers on each.
``make own-checks-fail`` ran on the record's folders: 35 of its 41 cases passed at
first, and the six that did not were cases that named nets, counts or a clock period of
release 1.1's layouts, or judged the joint solve without its glitch allowance, or lacked
the glitch run's output. ``own-checks-fail.rst`` gives the cases as they stand.

Not checked or not clean
------------------------

* The extra DRC rules were left out at both levels, as the command does at every release
  of a block over 10,000 cells, and density was not checked.
* The merged top with the slices inside has no LVS verdict of its own
  (``gds-merge-01.rst``); the top's lvs takes the slice as a black box after its PASS.
