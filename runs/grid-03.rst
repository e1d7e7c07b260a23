Power grid on the patched layouts
=================================

Run ``grid-03`` measured the grid of both levels again after the patch of
release 1.1 (``runs/eco-01.rst``), which leaves the grid as release 1.0 drew
it and adds the patch's logic, spare cells and the slice's pin diodes. The
aim stays every wire and via at or below 60% of its DC limit at 1.25 times
the sustained run's power, with the drops inside their shares (0.9% slice,
0.7% top, at 1 times), in both orientations of the slice.

The figures come from the own checks (``scripts/ir_per_tap.py`` and
``scripts/tap_table.py``, ``make own-checks``) on the sign-off run folders
of record-10 and record-10-top (``runs/record-10.rst``), against those of
the release runs of 1.0 (``runs/grid-02.rst``). Drop is at 1 times the
power, density the worst ratio to the DC limit at 1.25 times over every
wire and via, and the slice's figures the worse of R0 and MY.

==============================  ==========================================  ==========================================
figure                          release 1.0 (signoff-09, signoff-top-09)    patched (record-10, record-10-top)
==============================  ==========================================  ==========================================
slice drop VDD                  0.428%                                      0.424%
slice drop VSS                  0.434% (0.435% in MY)                       0.430% (0.431% in MY)
top drop VDD                    0.213%                                      0.213%
top drop VSS                    0.203%                                      0.201%
sum VDD, 1.25 x                 0.801%                                      0.797%
sum VSS, 1.25 x                 0.796%                                      0.789%
slice density VDD               40.1%, Metal1 rail (561, 748), R0           41.3%, Metal1 rail (560, 748), R0 and MY
slice density VSS               33.6%, Metal1 rail (518, 699), MY           33.4%, Metal1 rail (518, 699), MY
top density VDD                 41.3%, Metal1 (3559, 733), top bay          41.4%, Metal1 (3559, 733), top bay
top density VSS                 32.9%, TopMetal1 (2177, 706)                32.8%, TopMetal1 (2177, 706)
power, block and slice          193.9 mW, 35.5 mW                           192.8 mW, 35.07 mW
==============================  ==========================================  ==========================================

Every wire and via is at or below 41.4% of its limit at 1.25 times, against
the aim of 60% and the limit of 70%, and the drops keep more than half of
their shares. The patch moved no figure by more than 1.2 points: the spare
cells have their inputs tied and draw no switching current, the patch's
logic is a few hundred gates, and the sustained run's power fell by 1.1 mW
(each slice's by 0.4 mW; the workload run now ends 1,000 cycles sooner after
its stream stops, which changes the average; this cause was not measured
apart).
The top's power counts each slice with the power of its own run.

Timing, hold, IR drop and current density are met on the patched layouts in
the whole runs; the release run that would repeat them at the release bars
has not been made (README, Release 1.1).
