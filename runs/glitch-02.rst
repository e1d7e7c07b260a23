Glitch power of release 1.3's slice
===================================

Run ``glitch-02`` repeats ``glitch-01`` on release 1.3's slice: slice 1 of
the workload as the final netlist of the slice, timed at the typical corner
with sign-off's typical extraction, against the same window without delays,
both costed by the same power analysis. The method, the window and the
checks are those of ``glitch-01.rst``, unchanged.

The figures come from ``make glitch`` in the build folder of record-13
(commit bccd045, whose slice netlist, extraction and sign-off folder equal
those of release 1.3's release runs). It passed (``glitch: PASS``) in 39
minutes on a machine shared with a sign-off run.

Results
-------

Slice 1 over the window at the typical corner, in mW, from ``share.txt``:

==========  ========  =======  =======
power       untimed   timed    glitch
==========  ========  =======  =======
internal    29.597    39.370   9.773
switching   15.773    20.296   4.523
leakage     0.013     0.013    0.000
total       45.382    59.678   14.296
==========  ========  =======  =======

==========  ================  =================  ======
kind        untimed int / sw  timed int / sw     glitch
==========  ================  =================  ======
registers   19.765 / 1.536    26.055 / 1.536     6.290
clock       4.452 / 4.778     4.452 / 4.778      0.000
logic       4.245 / 9.459     7.721 / 13.982     7.999
SRAMs       1.134 / 0         1.141 / 0          0.007
==========  ================  =================  ======

Glitches are 22.3% of the slice's switching power and 24.0% of its total
power in the timed run, against 20.9% and 23.2% on release 1.1's slice. The
timed run draws 1.315 times the power of the untimed one, against 1.302.
The XOR and XNOR gates carry the most logic glitch power (1.77 and 1.56
mW, against 1.72 and 1.47).

The checks of the script passed: the slice's outputs are equal in both runs
at all 18,790 clock edges, all 12,749 clock pins toggle alike, and the
8,883 register outputs toggle 6,952,273 times in both runs with no pin
different. The timed run's 83 timing check warnings all fall before 5.4 ns,
while the registers leave X at power-up. Power is annotated on 191,120
pins, 144 of them without activity in the window.

Allowance
---------

The glitch allowance of the joint IR and current-density solve was 1.31,
from ``glitch-01``. Release 1.3's slice exceeds it, so the allowance is now
1.32 (``IR_ALLOWANCE`` in the Makefile). The measurement is still one slice
at one corner.
