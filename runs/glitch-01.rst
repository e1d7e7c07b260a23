Glitch power of the slice
=========================

Sign-off's power check takes the slice's activity from the workload run on
the final netlist without cell delays, so glitches are missing from the power
figure, from the IR solve and from the per-tap note (help of the sign-off
command, layout, section power). Run ``glitch-01`` measures what they add.
Slice 1 of the workload runs as the release 1.1 netlist of the slice
(``build/srch_slice/srch_slice.v``, commit ``237c0cb``), timed at the typical
corner with its extracted parasitics, and again without delays over the same
window. Both activities are then costed by the same power analysis.

The figures below come from ``make glitch GLITCH_WORK=/var/cache/nanay/s14/glitch/run3``
(``scripts/glitch_share.sh``) on the working tree over commit ``d892d8e``,
which passed (``glitch: PASS``). ``share.txt`` in that folder holds the
summary. The run took an hour on two threads of a machine shared with other
runs: 11 minutes for the timed run, 48 for counting its 4.7 GB VCD, and a
minute for each power report. Without delays the workload passes on the netlist
(``span/sim.log``: ``BENCH PASS``, dwell 520 cycles as on the RTL).

Method
------

* The SDF is written by OpenSTA (``scripts/glitch_sdf.tcl``) from the kit's
  typical Liberty of the cells and of the SRAM (``typ_1p20V_25C``), from
  sign-off's typical extraction of signoff-10 (``parasitics/typ_1p20V_25C.spef``)
  and from the port drivers and loads of sign-off's power check
  (``power/ports.sdc``).
* The slice's inputs come from the top's RTL, which changes them at the ideal
  clock edge, while the slice's own clock reaches its registers 1.02 to 1.19 ns
  later (typical corner, propagated). Left so, the first registers behind the
  inputs miss hold by up to 0.98 ns. These figures are in ``sdf.log`` of
  the same script run again in ``/var/cache/nanay/s14/glitch/sdfcheck``,
  whose SDF is identical to the run's. ``scripts/glitch_sdf_inputs.py`` adds
  1.4 ns to each input port wire but ``clk``, about the latency plus a
  register's clock-to-output time, as a register of the top on a balanced
  tree would drive them. The slowest input path then ends 6.2 ns after the
  edge, where 8.86 ns is allowed.
* The bench runs unchanged with ``+test=workload``. A wrapper top
  (``tests/glitch/glitch_top.sv``) instantiates it, annotates
  ``dut.u_slice1`` and dumps that slice over the window. A configuration
  (``tests/glitch/glitch_cfg.sv``) binds ``u_slice1`` and every cell below it
  to the netlist and the kit's cell models, and the top and the other three
  slices to their RTL.
* The project's simulator ran the timed run, with the options kept in
  ``tools/glitch_sim.sh`` (make variable ``GLITCH_SIM``). It annotates the
  cells' specify blocks, and their path delays are inertial: on two buffered
  cells a 100 ps pulse into a 300 ps path was filtered and a 500 ps pulse
  passed. Negative limits make the cells' delayed data nets, and notifiers
  rest, so that a violation at power-up leaves no X behind. The simulator was
  not seen to fail at the timed run, so no other simulator was used.
* Both runs take the SRAM's functional model. A first timed run with the
  kit's timed SRAM model drove X out of the slice's SRAMs, and at 59.2 us the
  finger datapath's assertions fired on X results from slice 1 (logs in
  ``/var/cache/nanay/s14/glitch/probe``). In the
  functional model the SDF times the macro at its pins, 3.0 ns from clock to
  output. The 1,184 SDF entries that the simulator did not apply are the
  SRAM's timing checks, which the functional model lacks.
* The untimed run is the same binding with the specify blocks off, as
  sign-off runs the netlist.
* ``scripts/glitch_count.py`` counts the toggles of every pin of the slice in
  each run's VCD. A value counts once time has moved on, as in sign-off's own
  count, and an X keeps the last known value. Over 1 us of a timed run its
  counts equal the simulator's own activity file on all 52,095 nets of the
  slice (``/var/cache/nanay/s14/glitch/probe/tC``).
* OpenSTA reads each count as SAIF and reports power with the same netlist,
  extraction, Liberty and ports (``scripts/glitch_power.tcl``), which is how
  sign-off's power check costs its activity. Switching power weighs each
  net's toggles by its extracted capacitance plus the pin capacitance from
  the Liberty. ``scripts/glitch_share.py`` takes the difference.

Window
------

The window is the whole sustained span that the workload run prints
(64,351 to 159,662 ns), with each end moved to 2 ns after a clock edge, so
that the tree has settled there in both runs: 64,354.259 to 159,659.696 ns,
11,241.5 cycles of ``clk``. The bench's clock steps 4.239 ns a half period at
the bench's 1 ps precision.

Results
-------

All figures are for slice 1 over the window at the typical corner, in mW,
from ``share.txt`` and the two power reports (``zero/power.rpt``,
``timed/power.rpt``) of ``glitch-01``.

==========  ========  =======  =======
power       untimed   timed    glitch
==========  ========  =======  =======
internal    29.057    38.427   9.371
switching   15.862    20.045   4.183
leakage     0.013     0.013    0.000
total       44.932    58.485   13.554
==========  ========  =======  =======

Glitches are 20.9% of the slice's switching power and 23.2% of its total
power in the timed run. The timed run draws 1.302 times the power of the
untimed one.

The glitch power splits as follows. Registers are the cells ``sdfrbpq``,
clock the clock buffers and gates, logic everything else.

==========  ================  =================  ======
kind        untimed int / sw  timed int / sw     glitch
==========  ================  =================  ======
registers   19.840 / 1.775    25.887 / 1.775     6.047
clock       4.004 / 4.602     4.004 / 4.602      0.000
logic       4.078 / 9.484     7.404 / 13.668     7.509
SRAMs       1.134 / 0         1.132 / 0          -0.002
==========  ================  =================  ======

The XOR and XNOR gates carry the most logic glitch power (1.72 and 1.47 mW),
then the AOI and OAI gates. Toggles at the
outputs of the logic cells rise by 74% and at their inputs by 50%. The
registers' own outputs do not change, but their D inputs toggle 2.35 times as
often (12.1 to 28.5 million in the window), and the kit's Liberty charges
each D transition 0.019 to 0.028 pJ of internal power, so 6.0 mW of the
glitch power is registers' internal power. The SRAM's inputs glitch too
(``A_MEN`` 35% more toggles), but its Liberty power follows its clock.

These checks passed (``scripts/glitch_share.py``, ``glitch: PASS``):

* the slice's outputs, as the top samples them, are equal in both runs at
  all 18,790 clock edges from reset to the window's end,
* all 12,535 clock pins (``CLK``, ``GCLK``, clock buffers) toggle alike in
  both runs,
* the 8,883 register outputs toggle 6,952,273 times in both runs, with no pin
  different,
* the timed run's 16 timing check violations all fall before 5.5 ns, while
  the registers leave X at power-up, and none after.

Power is annotated on 188,110 of the 188,244 pins in both runs. The 134 left
are the 64 SRAM data outputs, the 64 register inputs that they drive and
three buffers, which the timing tool did not take from the count. They
toggle alike in both runs.

Two earlier full runs, in the folders ``run`` and ``run2`` beside ``run3``,
failed the clock check, and their figures differ from
these by less than 0.01 mW. The first (``run``) had its window ends at the
printed span's whole nanoseconds, and 2,903 clock pins each missed one
toggle: the untimed clock edge fell inside the window and its timed arrival
outside. That is why the window's ends now lie 2 ns after a clock edge. The
second (``run2``) failed on 119 of 13,660 "clock pins", all of them enables
of the clock gates and nets inside the gates' models, which are data and
may glitch. The check now takes only ``CLK``, ``GCLK`` and the clock buffers'
pins and skips the models' inner nets. ``run2``'s counts then gave the same
``share.txt`` as ``run3``.

The own check of the share is seen to fail on a bad input:
``tests/own_checks/run.sh glitch_clock`` (with ``GLITCH_DIR`` at ``run3``) sets the timed count of the root
clock buffer's output to one toggle, and the check stops with
``glitch: FAIL: 1 of 12535 clock pins toggle differently`` (case ``PASS``).

Figure to apply
---------------

Sign-off's power of the slice is 35.07 mW over the whole workload run,
without glitches (signoff-10). With the measured factor it becomes
35.07 x 1.302 = 45.6 mW. Over the sustained span alone, where sign-off's
power window now lies, the untimed power above is 44.9 mW and the timed one
58.5 mW.

Drop and current density scale with current. Applied to every cell of both
levels, the factor moves the grid's figures of ``grid-03`` (the own checks on
the record-10 runs) as follows.

==============================  ===============  ===============  ============
figure                          grid-03          x 1.302          budget
==============================  ===============  ===============  ============
slice drop VDD / VSS, 1 x       0.424% / 0.431%  0.552% / 0.561%  0.9%
sum VDD / VSS, 1.25 x           0.797% / 0.789%  1.038% / 1.027%  2%
worst density, 1.25 x           41.4%            53.9%            60% aim
==============================  ===============  ===============  ============

Every figure keeps its budget with glitches counted, so the grid needs no
change. Sign-off's power figure, its IR solve and the per-tap note still
leave glitches out, and we carry the factor of 1.302 as the allowance for
them until a sign-off run counts them.

What was not measured
---------------------

* Only slice 1 ran timed. The other slices run the same netlist on similar
  work, so the factor is taken for them as well. The top's own logic (finger
  datapath, sorter, DRC estimator) was not measured, and the factor is only
  an assumption there.
* Only the typical corner was run. The IR solve and the grid budgets are set
  at that corner.
* The slice's inputs all arrive 1.4 ns after the edge plus their own wires,
  so skew between the top's registers is not seen, and glitches in the top's
  logic that reach the slice's inputs are not either.
* Path delays are inertial, so a pulse narrower than a cell's delay dies at
  that cell. A real gate passes part of such a pulse, which this model does
  not count.
* The SRAMs run their functional model timed at the pins, so glitches inside
  the macro are not modelled. Its Liberty power does not depend on them.
* The IR solve, the per-tap table and sign-off's power check were not run
  again with the timed activity. The scaled figures above assume that the
  glitch power is spread like the rest of the power.
