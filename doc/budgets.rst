Slice port budgets
==================

The slice ``srch_slice`` is timed alone, so every port needs an external
delay that stands for the logic and wires on the other side. We derive these
delays from the routes in the top's floorplan (``doc/plan.rst``, Floorplan):
bays of about 1,170 by 1,150 um, channels of at most 30 um, broadcast and
grant ports at mid-height on both side edges, and result ports near the
energy unit below the slice's SRAMs. Each figure below is an estimate. It
holds until flat timing of the placed levels replaces it.

Route estimate
--------------

We time a route as a register, a chain of ``sg13g2_buf_4`` every 500 um, and
the capturing register, at the slow corner (slow_1p08V_125C) with the 5% late
derate. The wire is the flow's signal wire (2.07 ohm/um, 0.173 fF/um).

=============================================  ========
item                                           ns
=============================================  ========
register clock to output, short net            0.30
one buffer and 500 um of wire                  0.37
buffered route, per mm                         0.74
channel crossing (30 um)                       0.05
register setup                                 0.20
=============================================  ========

Budgets count from the mean clock arrival at the slice's registers, as the
top's port budgets do. The period is 8.477 ns and the setup uncertainty
0.25 ns.

Pairing rule
------------

Two slices meet at a channel, and the same SDC serves both ends. A path from
a register in one slice to a register in the next must fit in the period
less the uncertainty. If the input delay on the receiving side is I, the
receiving slice keeps 8.477 - 0.25 - I for its own part. The output delay on
the sending side must then cover the channel and that part::

    O = 8.477 - 0.25 - I + 0.05

The sending slice keeps 8.477 - 0.25 - O from its register to the pin, which
equals I - 0.05. So we choose I for each link from the longest route that
feeds it, and O follows.

Budgets
-------

===================================================  ====  =============  =======  ==============
ports                                                dir   budget (ns)    route    route (ns)
===================================================  ====  =============  =======  ==============
``bcast_in_*``, ``grant_in_*``                       in    2.0            1.2 mm   1.19
``bcast_out_*``, ``grant_out_*``                     out   6.3            channel  from the input
``result_in_*``, ``result_out_ready``, ``room_in``   in    3.5            0.9 mm   0.97
``result_out_*``, ``result_in_ready``, ``room_out``  out   4.8            channel  from the input
``mbist_start``, ``slice_id``                        in    3.0            2.4 mm   2.08
``mbist_done``, ``mbist_fail``                       out   3.0            2.4 mm   1.98
``scan_in``, ``scan_out``                            both  30% of period
===================================================  ====  =============  =======  ==============

All minimum delays are 0, so hold at the ports is checked against the
earliest possible arrival.

Broadcast and grants
   An inner slice takes them from the top's grant register, which sits at the
   bay's centre (0.6 mm from the slice edge), and from the broadcast launch in
   the logic channel between the 512x64 SRAMs (up to 1.1 mm). An outer slice
   takes them from the inner slice's input registers, which also drive the
   inner slice's outer edge: up to 1.17 mm across that slice and the channel.
   That gives 0.30 + 1.2 x 0.74 = 1.19 ns at most, and we set 2.0 ns. The
   output budget follows as 6.3 ns, which leaves 1.93 ns from the input
   registers to the outer edge. Crossing the whole slice takes about 1.17 ns,
   so the input registers can sit anywhere across the slice.

Result links and room
   The result link's registers sit near the energy unit, at most 0.9 mm from
   either edge once the vertical offset is counted. The top's result merge and
   arbiter lie within 0.9 mm of the inner slices' edges. That gives
   0.30 + 0.9 x 0.74 = 0.97 ns, and we set 3.5 ns to leave room for the
   merge and skid logic on the receiving side. The output budget follows as
   4.8 ns, which leaves 3.43 ns from the result registers to the pin. The top
   must drive ``result_out_ready`` from a register, as the slice does with
   ``result_in_ready``.

MBIST and slice number
   These come from the top's BIST unit along the die-edge channel, past the
   inner slice for an outer one, up to 2.4 mm: 0.30 + 2.4 x 0.74 = 2.08 ns
   in, and 1.78 + 0.20 = 1.98 ns out to the BIST unit's registers. We set
   3.0 ns both ways. ``slice_id`` is tied at the top and is timed with these.

Scan
   ``scan_in`` and ``scan_out`` take 30% of the clock's period, as at the top:
   2.54 ns in ``func`` and ``mbist``, 12 ns in ``shift``.

Reset
   ``rst_n`` goes only into the slice's own reset synchronizer and is bounded
   to one period by ``set_max_delay``, as at the top.

The budgets are times of routes, so they stay the same in ``shift``, where
only the period changes. They are set in ``constraints/srch_slice/common.sdc``.
