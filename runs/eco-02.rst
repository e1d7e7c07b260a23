Metal-only ECO on release 1.1
=============================

Release 1.2 changes release 1.1's finished databases in metal alone. The
finish stage of each level (``flow/LEVEL/finish.tcl`` with
``flow/common/metal_eco.tcl``) reads release 1.1's ``finish.odb``, which make
rebuilds from commit 237c0cb under ``build/start`` as its release run built
it, moves pins between nets, reroutes the nets that changed and writes the
hand-off files again. No cell is added, removed, moved or resized: the stage
stops on any such change, on a router marker or on an antenna violation, and
writes its list of removed cells (empty) for the ``[frozen]`` check, which
keeps ``base_layers``, ``placement``, ``pins``, ``pin_order`` and
``outline`` against release 1.1's databases.

The figures below are those of run ``eco-02``, the finish stages built by
``make record NUM_THREADS=7`` at commit 5ad9929 (``record-12``).

Changes
-------

* ``u_finger_datapath.halted`` (a ``sg13g2_dfrbpq_2``, outside the chains,
  design review finding L1) moves onto ``spare_054_flop``, a
  ``sg13g2_sdfrbpq_1`` 68.6 um away. The spare takes the register's data,
  reset, clock (``clknet_leaf_224_clk``) and output nets, and is stitched
  into chain 6 ahead of ``u_finger_datapath.upd_finger[3]``, a chain
  register on the same leaf, whose scan input net it takes. Its scan enable
  is the nearest enable net with room under the fanout limit (``net1857``).
  The old register stays placed, its D, CLK and RESET_B tied to
  ``spare_054_low2`` and its Q open.
* Spare flops keep a clock only from an ungated leaf whose buffer lies
  within 100 um along the axes and that clocks no port register (finding
  P13). Every other spare flop has its clock pin tied to its cluster's tie.
* No grid metal is added. The joint solve at the span's power
  (``runs/ir-joint-01.rst``) finds every wire and via of the block under
  the 60% aim, and only the chip's TopVia2 cuts at the landings need sizing
  (``doc/power_taps.rst``).

.. list-table::
   :header-rows: 1

   * - spare flops
     - ``srch_slice``
     - ``nanay_srch``
   * - kept on their ungated leaf
     - 3
     - 76
   * - moved to another ungated leaf
     - 1
     - 2
   * - clock tied
     - 82
     - 31
   * - used by a fix
     - 0
     - 1 (``spare_054_flop``)
   * - pins reconnected
     - 83
     - 52
   * - nets rerouted
     - 158
     - 65

At the top, the spare flops on the leaves of the sample port registers
(``clknet_leaf_26_clk``, ``165`` and ``179``) are tied or moved, which
restores the hold margin of ``sample_data[3]``. The other 23 tied spares
had clock stubs of 105 to 311 um from their leaf buffers.

Slack, spread and insertion delay
---------------------------------

Slack is the flow's own extraction at the stage's start and end
(``reports/metal_eco.rpt``). The clock figures are those of
``scripts/check_clocks.py`` on each DEF and its slow SPEF, spare flops
included. Flat hold comes from ``scripts/flat_timing.tcl`` on sign-off's
netlists and parasitics: release 1.1's figure is that of its release
run, and release 1.2's that of the same script on the ECO's first build at
commit 5e73e0d (``build`` of the working runs), whose spare rule differed
only in the stub length.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - slice, slow setup / fast hold (flow)
     - +0.349 / +0.082 ns
     - +0.349 / +0.082 ns
   * - top, slow setup / fast hold (flow)
     - +0.808 / +0.059 ns
     - +0.808 / +0.059 ns
   * - slice clock, insertion delay and spread
     - 1.985 / 0.418 ns (``spare_074_flop`` latest)
     - 1.945 / 0.378 ns (``u_slice_input.grant_data[59]`` latest)
   * - top clock, insertion delay and spread
     - 2.674 / 0.452 ns (``spare_033_flop`` latest)
     - 2.645 / 0.424 ns (``spare_032_flop`` latest)
   * - flat hold, worst (``u_sample_buffer.in_data[3]``)
     - +0.030 ns
     - +0.054 ns

Release 1.0's top spread was 0.402 ns. The latest sink at the top is still
a spare flop, ``spare_032_flop``, on an ungated leaf whose buffer lies within
reach, so 22 ps of the top's spread over release 1.0 remain. The spread
stays within the plan's 0.75 ns.

Not done
--------

* The chip's TopVia2 arrays are not drawn in the block, since every
  TopMetal2 shape over it belongs to the chip.
* The stage does not time the spares' new clock arrivals itself; the spread
  and insertion delay above come from the clock check on the result.
