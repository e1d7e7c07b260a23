Two finger load races, a route stage that stops on markers, and checked checks
==============================================================================

The finger datapath had two faults in the handling of a software load that
meets the finger's own update (design review, Found in verification, V3 and
V4). Both are fixed, the bench reaches both, and both levels were signed off
again on the new RTL. The same runs gave the own checks a skew bar and a
test of every own check on a bad input.

Bench part and the two faults
-----------------------------

The run ``replanreload`` got a third part after a core reset. With the
search off, so that passes are planned every few tens of cycles, fingers 0
to 3 are loaded in turn, one in each half, 488 + 12f to 492 + 12f cycles
after the half's last beat. The load then lands while the finger's update of
that half is arriving or being stored, and has to wait for it. Each finger's
next update must be the one of the load's half. On the datapath of commit
``69d34b8`` the run fails with nine errors:

.. code-block:: text

   BENCH FAIL 553571000 ref: finger 0 report p=82 pilot 1505 698 -996 1157 after its load is not the update of half 7
   BENCH FAIL 631751000 ref: finger 3 loaded again with no report of its update of half 14, the half of its last load
   BENCH FAIL 713369000 ref: finger 3: last report is of half 21, last update of half 24

A probe bound into a scratch build (outside the repository) showed two
causes. In V3 the arbiter queries a finger whose load waits in the datapath,
reads the state from before the load, and the stale write-back makes the
finger skip the load's half (2 cases in this part). In V4 the load is
written in the very cycle of its finger's first result word, which is not
yet in ``form_finger`` and so does not block it. The update is then formed
from the loaded position and the old pilot, the dropped pass that follows
leaves the arbiter's ``pending`` flag set, and the finger never updates
again (1 case). V4 was found by the sweep that was meant for V3.

Commit ``47db7a8`` holds a query's first read while a load of the same
finger is pending, and blocks a load by the tag of each result word. With
it the run passes, and the probe counts 8 query reads held back in the
third part. A first version of the V3 hold, which held only the loop-word
request, changed nothing, since the PN-word request is raised with it; the
bench failed in the same way with it. The unit benches pass.

The part adds about 2 s to the bench, which the sign-off design check
allows up to 40 s. The offsets rest on the present result latency: a
pipeline change of a few cycles could move the loads out of both windows
and the run would still pass. No coverage point in the committed bench
shows that the windows are met.

Top layout
----------

The top was laid out again from the new RTL (``make -j2 handoff
NUM_THREADS=7``). The first layout of the V3 fix alone (run ``pnr-06``)
ended its detailed route with one marker, a reset net crossing the sample
buffer SRAMs on TopMetal1:

.. code-block:: text

   Violations left: 1 LoosePatch.
     1 at ( 3627.48 328.04 ) - ( 3627.48 328.04 ): more nets than tracks
   [WARNING DRT-9910] 1 violations are left after 9 rounds; this layout does not close.
   route: 189 antenna violations

The router checks antennas only once its markers are gone, so one marker
left every antenna unrepaired, and the stage went on to the finish. Commit
``952f2ca`` makes the route stage count both, repeat antenna repair and
routing up to three times, and stop with an error if either remains. The
next round cleared both in 2 s (13 diodes, 347 jumpers). The final layout
(``pnr-07``, both fixes) routes clean in the first round.

===========================  ==================  ==================
top, flow's own extraction   before (3600937)    after (38d5c85)
===========================  ==================  ==================
synthesized cells            31,420              31,323
setup, slow                  +0.962 ns           +0.983 ns
hold, fast                   +0.083 ns           +0.049 ns
router markers, antennas     0, 0                0, 0
===========================  ==================  ==================

The slice's inputs did not change. Its synthesis ran again, gave the same
netlist, and no later stage ran.

Sign-off runs
-------------

``signoff-top-07`` ran the top with the V3 fix alone. Every check passed
except two, both for reasons outside the layout:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail srch_slice: build/signoff/srch_slice/report.json says PASS, but changed since: rtl/top/grant_arbiter.sv, rtl/top/finger_datapath.sv
   FAIL  record       15 of 16 items passed, 0 s
         fail setup_slack_ns: 0.77519, recorded as 0.96191 (within 0.17)

The slice's verdict came from a run older than the RTL, and the setup slack
of that layout had moved more than the record allows. The final runs were
therefore made in turn, the slice first, both with ``--record``, from the
tree of commit ``38d5c85``.

Run ``signoff-08`` (slice, 50 minutes) and run ``signoff-top-08`` (top, 45
minutes, the slice's verdict read from ``signoff-08``) both pass. Excerpts
are in ``signoff-08-slice.txt`` and ``signoff-top-08.txt``.

.. code-block:: text

   SIGNOFF PASS srch_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS nanay_srch: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ====================  ====================
figure                          srch_slice            nanay_srch
==============================  ====================  ====================
setup slack (slow, all modes)   +0.293 ns             +0.979 ns
hold slack (fast, all modes)    +0.055 ns             +0.037 ns
synthesized cells               42,708                31,315
power, sustained run            35.1 mW               191.8 mW (slices in)
static IR drop                  0.39% (4.7 mV)        0.21% (2.5 mV)
lines, branches covered         98.8%, 98.4%          98.2%, 95.8%
mutants caught, all and control 90%, 90% (18 of 20)   90%, 70% (14 of 20)
bench, twelve runs              --                    35.0 s, dwell 520
==============================  ====================  ====================

The top's worst hold path runs from the finger datapath's
``write_finger[2]`` register to the finger state SRAM's address pin, with
37 ps at the fast corner (53 ps on the layout of ``3600937``). The top's
control mutants that survive are the six listed in ``signoff-04.rst``. The
bench's simulated time grew from 31.0 s to 35.0 s with the third part of
``replanreload``, against the design check's 40 s.

Own checks
----------

``make own-checks`` on the final layouts (10.6 minutes) passes:

==================================  ============================================
check                               result
==================================  ============================================
flat timing                         setup +0.293 ns, hold +0.037 ns; grant,
                                    broadcast, result and slice-chain paths
                                    positive at both corners
IR per tap, 1.25 x, sum of levels   0.75% VDD, 0.73% VSS (limit 2%)
current density, 1.25 x             slice 69.9% (Metal1 rail beside the VSS
                                    tap), top 34.5% (limit 70%)
clock spread, insertion delay       slice 0.389 ns, 1.612 ns; top 0.497 ns,
                                    2.303 ns (bars 0.5 and 2.0, 0.75 and 3.0)
scan, taps, outline, reset          pass (4 slice chains, 9 top chains, ten
                                    tap landings, no control output unknown
                                    after reset)
==================================  ============================================

``make own-checks-fail`` runs every own check on a copy of its input with
one fault put in, 18 cases, and every check fails as it should (637 s);
``own-checks-fail.rst`` has the cases and the clock check's new bars.

The kit's antenna deck, with every diode left out of the ratios, was run by
hand on the final top GDS (50 minutes on one core) and reports no marker.

The top's layout was built a second time from a clean top build folder of
commit ``38d5c85`` (``make -j2 handoff NUM_THREADS=7``, 2 to 3.4 minutes,
twice). Its DEFs, netlist and views are the same files, and its GDS differs
only in the library's and the 696 structures' time stamps (BGNLIB and
BGNSTR records, 4,182 of 128,042,792 bytes).
