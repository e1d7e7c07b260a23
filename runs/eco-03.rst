Metal-only ECO on release 1.3: the ring node's mend
===================================================

Release 1.5 carries the ring node's mend (design review P20) into release 1.3's
layout. The slice is untouched: its sources are release 1.3's, and make builds it
byte for byte as release 1.3 did. The top's finish stage
(``flow/nanay_srch/finish.tcl`` with ``flow/common/metal_eco.tcl``) reads release
1.3's finished top, which make rebuilds from commit 0da2fcf under ``build/start``,
moves pins between nets, reroutes the nets that changed and writes the hand-off
files again. No cell is added, removed, moved or resized: the stage stops on any
such change, on a router marker or on an antenna violation. The ``[frozen]`` check
keeps ``base_layers``, ``placement``, ``pins``, ``pin_order`` and ``outline``
against release 1.3's top.

Changes
-------

The mended RTL differs from release 1.3's in two places, and the netlist in the
same two:

* ``u_ring_node.u_ready_sync.meta`` and ``.q`` take their clear from the core
  reset. Both ``RESET_B`` pins leave the buffered tie net of the registers
  without reset and join ``net6406``, the leaf of the core reset's tree (from the
  test-mode mux behind ``u_reset_sync.stage[1]``) with room under the fanout
  limit nearest to them; it has six loads after the change.
* ``PAUSE`` goes to ``IDLE`` without asking the core again. The start's net
  ``_29124_`` is ``PAUSE & ready & ~ack``, the condition on which ``PAUSE`` set
  ``cfg_req`` and went to ``REQUEST``. ``spare_108_mux2`` now feeds ``cfg_req``'s
  D with its old next state, or its own output where ``_29124_`` is high, and
  ``spare_108_inv`` and ``spare_108_nor2`` clear ``state[1]``'s next state
  there. The three spares lie 35 to 55 um from the ring node's registers. The
  stage names ``_29124_`` and checks its driver (``_59812_/Y``), so that a start
  built from other sources stops the stage instead of being wired wrongly.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - after the ECO
   * - pins reconnected
     - --
     - 19
   * - nets rerouted
     - --
     - 12 (router markers 0, antenna violations 0)
   * - top, slow setup / fast hold (flow's extraction)
     - +0.754 / +0.060 ns
     - +0.754 / +0.060 ns
   * - top, setup / hold at sign-off
     - +0.789 / +0.073 ns
     - +0.789 / +0.073 ns
   * - spares free of each kind, worst distance in the top bay
     - nor2 99.6 um, mux2 108.2 um, inv 122.4 um
     - nor2 121.5 um, mux2 122.9 um, inv 122.4 um (bar 125 um)

The spare check counted every spare until now, in use or not; it now leaves out
spares whose output drives a net, and its new case on bad inputs
(``spares_used``) fails as it must.

Checks on the working build
---------------------------

Before the release run, the stage's result was judged by sign-off checks run
alone on the working tree of commit d417284: equiv against the mended RTL's
synthesis, rtl, frozen, structure, exceptions, constrained, slack, electrical,
clocks, routing, antenna and placement passed. The crossing check failed first,
on the new crossing from ``u_reset_sync.stage[1]`` into both stages of
``u_ready_sync`` (two unlisted crossings in ``func`` and ``mbist``); it is now
listed as a reset crossing with its reason, and passed with it.

Release runs
------------

The release runs of commit 9eb3061 (``signoff-14.rst``) built this change from a
clean clone, with the start rebuilt from 0da2fcf, and gave SIGNOFF PASS at both
levels with the ``[frozen]`` check passing at the top. The top's DEF came out byte
for byte equal to the working build's and to the first release run's. The strict
antenna deck found no marker on the changed top's GDS.
