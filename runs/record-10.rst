Whole runs on the patched layouts (release 1.1 candidate)
========================================================

Runs ``record-10`` (``srch_slice``) and ``record-10-top`` (``nanay_srch``) are
whole ``--record`` runs of the sign-off command on the layouts of commit
``fca8a87`` (the patched release 1.0 databases, ``NUM_THREADS=7``; the later
commits of this state change documents, records and the own-check target
only). They wrote ``runs/signoff.csv``, against which a release run
compares. The command's output is in ``record-10-slice.txt`` and
``record-10-top.txt``.

Results
-------

The slice passed every check: SIGNOFF PASS, 30 checks, in 91 minutes at
``-j 10``, beside the top's run, the CI run and the strict antenna run.

The top passed 30 checks and failed two, drc and lvs. Its run was started
40 minutes after the slice's, to save time, and its drc and lvs began
before the slice's run had written its verdict. The sign-off command takes
a hardened block as a black box only once its own run has passed on that
GDS, so:

* lvs stopped at the slice: ``error inside/srch_slice: nothing shows that
  this macro is clean``;
* drc checked inside the slices, where the kit's 256x32 SRAM, renamed
  ``RM_IHPSG13_1P_256x32_c2_bm_bist$1`` in the top's GDS merge because the
  top holds the same SRAM (the peak bins), is not recognized as the kit's
  black box. Its cell ``RM_IHPSG13_1P_BLDRV`` has Metal1 pin shapes off the
  5 nm grid, 7,680 vertices in all (``metal1_pin_Offgrid``, 4,096 reported).
  Release 1.0's top GDS holds the same shapes under the same names.

``signoff run signoff/nanay_srch.toml --only drc,lvs`` into a scratch folder,
after the slice's run had passed, then gave PASS for both, with the note
``black boxes, not checked inside: srch_slice (passed in
build/signoff/srch_slice/report.json)``, in 17 minutes. The two checks have
therefore passed on these layouts, but not in the same run as the rest.
A release run, which runs the slice first, removes the cause.

=============================  ===============================  ===============================
figure                         ``srch_slice`` (record-10)       ``nanay_srch`` (record-10-top)
=============================  ===============================  ===============================
setup, slow, worst mode        +0.422 ns                        +0.884 ns
hold, fast, worst mode         +0.075 ns                        +0.052 ns
static IR drop at 1 x          0.424% VDD, 0.430% VSS           0.214% VDD, 0.201% VSS
power, sustained run           35.07 mW                         192.8 mW, 140.3 mW of it slices
synthesized cells              42,708                           31,433
cell area                      996,282 um2                      670,401 um2
routed wire                    3.489 m                          2.945 m
frozen: added, removed         1,032, 0 (nets rerouted 1,068)   2,273, 745 (nets rerouted 3,469)
DRC, LVS, antennas             0, 0, 0                          0, 0, 0 in the drc and lvs run after
mutants, all and control       27 of 30, 18 of 20               27 of 30, 17 of 20
lines, branches                98.81%, 98.37%                   98.43%, 96.1%
bench                          10 runs, 21.8 s                  11 runs, 37.3 s, dwell 520
gate simulation                20 of 20 items                   22 of 22 items
faults                         none listed                      3 of 3 caught
=============================  ===============================  ===============================

The frozen check counts cells and nets in its own way: the slice's 1,032
added cells are the spares and their ties (the 272 pin diodes are not
counted), and its 1,068 rerouted nets include the nets of the new
cells, against the patch stage's 608 changed nets of start cells.

The surviving mutants are those of release 1.0: slice 9, 20, 25 (all) and
90, 96 (control); top 0, 6, 16 (all) and 94, 96, 110 (control). The
design review's "Review of release 1.0" gives what was done for each.

Time
----

The top's run took 3 hours 25 minutes, against 60 minutes for release 1.0's
release run: its mutants ended after 131 minutes and its three planted
faults took 75 minutes more, each waiting on the simulator's compile of the
top bench (about 20 minutes a build on this machine), and its drc ran 100
minutes with the slices checked inside. The equivalence check took 44
minutes at the top and about 77 at the slice, against 4 and 7 minutes in
release 1.0's run; the cause was not examined (the spare cells, which the
final netlist adds, and the load on the machine are candidates). A release run of both levels with the own
checks is therefore expected to take about five hours here.
