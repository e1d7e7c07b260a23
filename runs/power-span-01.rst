Power over the sustained span, release 1.1
==========================================

Release 1.0 and 1.1 signed off power averaged over the whole workload run:
power-up, register configuration over the ring, the steady state and the
2,000 cycles after the stream stops (design review finding P8, "Peak power
is averaged over the whole workload run"). The requirements define peak draw
as the sustained run, with four slices searching, twelve fingers tracking and
DRC active. The workload run now prints two figures around that span, and
the locked limits of both levels set sign-off's power window to them:

* ``FIGURE sustained_start_ns`` at the end of the first peak list after the
  stream has run two halves, which is where the dwell figure's measured span
  starts;
* ``FIGURE sustained_end_ns`` when the stream stops.

Nothing else in the run changed. On the release 1.1 layouts the window runs
from 64,351 to 159,662 ns of the run's 176,618 ns (95,311 ns, 11,243 cycles).

Runs
----

Every run below is sign-off's power check (``signoff run ... --only
power``, with ``ir`` for slice 1 and the top) on release 1.1's final
netlists and parasitics, rebuilt from commit 237c0cb, with the bench of
commit d892d8e. The whole-run figures are those of the release runs
signoff-10 and signoff-top-10. The slice's configuration measures one slice
instance, so the other three copies were measured by the same check with
the instance changed in a scratch copy of the slice's design file.

.. list-table::
   :header-rows: 1

   * - level
     - whole run (mW)
     - sustained span (mW)
     - internal, switching, clock (mW, span)
   * - ``u_slice0``
     - --
     - 44.61
     - 29.41, 15.19, 8.58
   * - ``u_slice1`` (release 1.1's measured copy)
     - 35.07
     - 44.15
     - 29.06, 15.08, 8.45
   * - ``u_slice2``
     - --
     - 46.14
     - 30.53, 15.60, 8.88
   * - ``u_slice3``
     - --
     - 51.86
     - 34.65, 17.20, 9.92
   * - top's own cells and SRAMs
     - 52.52
     - 58.74
     - 47.46, 11.27, 12.16 (top, slices at their whole-run power)
   * - block, each slice at the measured copy's power
     - 192.80
     - 266.18 (4 x 51.86 + 58.74)
     -

Slice 3 draws most over the span, 17% more than slice 1, so the slice's
configuration now measures ``dut.u_slice3``, and the top counts each of the
four copies at that power, as sign-off does for a hardened block. The four
copies together draw 186.76 mW over the span, so the block's figure of
266.18 mW holds 19.4 mW of margin over the copies' own sum.

The span figure is 27% above the whole-run figure for slice 1, and 38% above
it for the block. The slice's own static drop over the span was 0.53% at
44.15 mW (its share is 0.9%), and the top's 0.25% with the slices at their
whole-run power (share 0.7%). These figures leave glitches out (design
review finding P12) and are solved level by level (finding P9). The joint
solve, the glitch share and the release 1.2 figures are recorded apart.

Excerpt of the slice 3 run::

  PASS  power        3 of 3 items passed, 2924 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 64351 to 159662 ns of the run's 176618

Not run: the ``ir`` check for slices 0, 2 and 3, and the top's power with
the slices at their span power (the top's run counted the slices at their
whole-run power, so its block figure above is summed by hand from the two
runs).
