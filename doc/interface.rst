Nanay-SRCH interface
====================

This note gives what is seen at the ports and registers of ``nanay_srch`` and
of the slice ``srch_slice``. The testbench and the reference model are written
from it. Numbers are two's complement unless marked unsigned. A chip is
1/1.2288 MHz, a half-chip is one chipx2 sample. One cycle is one period of
``clk`` (8.477 ns).

Top-level ports
---------------

=====================  ===  =====  ==========  ==============================================
port                   dir  width  clock       use
=====================  ===  =====  ==========  ==============================================
``clk``                in   1      --          core clock, 117.96 MHz
``rst_n``              in   1      async       core reset, active low
``sample_valid``       in   1      clk         one chipx2 instant on ``sample_data``
``sample_sync``        in   1      clk         with ``sample_valid``: first half-chip of a slot
``sample_data``        in   32     clk         {ant1 Q, ant1 I, ant0 Q, ant0 I}, 8 bits each
``finger_valid``       out  1      clk         finger report valid
``finger_ready``       in   1      clk         demodulator takes the report
``finger_data``        out  86     clk         see `Fingers and finger link`_
``peak_valid``         out  1      clk         peak list entry valid
``peak_ready``         in   1      clk         demodulator takes the entry
``peak_data``          out  37     clk         see `Peak sorter and peak link`_
``drc_valid``          out  1      clk         DRC report valid
``drc_ready``          in   1      clk         MAC takes the report
``drc_data``           out  24     clk         see `DRC estimator and DRC link`_
``ring_clk``           in   1      --          register ring clock, 20 MHz
``ring_rst_n``         in   1      async       ring reset, active low
``ring_in_valid``      in   1      ring_clk    ring word valid
``ring_in_data``       in   16     ring_clk    ring word
``ring_out_valid``     out  1      ring_clk    ring word valid, to the next node
``ring_out_data``      out  16     ring_clk    ring word
``tck``                in   1      --          test clock, 10 MHz
``trst_n``             in   1      async       TAP reset, active low
``tms``                in   1      tck         sampled on the rising edge
``tdi``                in   1      tck         sampled on the rising edge
``tdo``                out  1      tck         driven on the falling edge
``test_mode``          in   1      static      1 in scan and ATPG: reset synchronizers bypassed
``scan_en``            in   1      static      1 in scan shift
``scan_in``            in   9      clk         chain inputs (chain 8 on ``ring_clk``)
``scan_out``           out  9      clk         chain outputs
=====================  ===  =====  ==========  ==============================================

Every valid/ready link moves a word in each cycle in which valid and ready
are both high at the rising edge of ``clk``. Valid never depends on ready.
While ``rst_n`` is low, ``finger_valid``, ``peak_valid`` and ``drc_valid`` are
0, and ``sample_valid`` is ignored. While ``ring_rst_n`` is low,
``ring_out_valid`` is 0 and ``ring_in_valid`` is ignored. Both resets are
released through two-stage synchronizers, so the logic behind them leaves
reset with the second rising edge of its clock after the reset input rises.
A transfer in those two cycles is ignored like one during reset; the first
cycle after a reset ends is the third cycle after the reset input rises. ``scan_out`` is 0
in the RTL (the chains are stitched in the layout). ``test_mode`` and
``scan_en`` are 0 in functional use.

Sample stream
-------------

A beat is one chipx2 instant. Bits [7:0] and [15:8] hold I and Q of antenna 0,
bits [23:16] and [31:24] I and Q of antenna 1. ``sample_sync`` is high with the
beat that is the first half-chip of a 2,048-chip slot (4,096 beats). The
stream may carry a beat in every cycle. ``sample_sync`` is only seen with
``sample_valid``; a sync that arrives other than a whole number of slots (a
multiple of 4,096 beats) after the last one restarts the slot count. It
abandons the half being written, whose number is not used, and the next half
begins 512 beats after the sync with the next even number.

The buffer is idle after reset until the first ``sample_sync``. From it on,
beats are counted in the slot (half-chip index 0 to 4,095). A half of the
buffer holds 512 chips (1,024 beats). Half number 0 begins with the beat at
chip 256 of the first slot (beat 512 after the first sync), so halves cover
chips 256 to 767 and 768 to 1,279 of each half-slot pair. Halves are numbered
0, 1, 2, ... from there (16 bits, wrapping). An even half covers chips 256 to
767 of a half-slot and contains the EV-DO pilot burst (chips 464 to 559 of
the half-slot, chips 208 to 303 of the half). An odd half contains no burst.
A half can be read from the cycle after its last beat is written.

Within a half, chip n (0 to 511) has two beats, 2n and 2n+1. Beat 2n is
half-chip phase 0 and beat 2n+1 phase 1.

Broadcast word and pass
-----------------------

A pass reads one half in 256 words. Word w (0 to 255) holds chips 2w and
2w+1 of both antennas::

    bcast_data[63:0]    antenna 0, bcast_data[127:64] antenna 1
    antenna word bits [16b+15:16b] = {Q[7:0], I[7:0]} of beat b (b = 0..3)
    beats 0, 1: chip 2w, phases 0 and 1; beats 2, 3: chip 2w+1, phases 0 and 1

``bcast_valid`` marks a word, ``bcast_first`` word 0 and ``bcast_last`` word
255. The words of a pass come in order; a cycle without ``bcast_valid`` is a
bubble. Between the last word of one pass and the first of the next there are
at least two cycles without ``bcast_valid``.

A lane's 128-chip strobe comes after words 63, 127, 191 and 255 of the pass.

Grant word
----------

The arbiter sends at most one grant per cycle. A grant is for the next pass,
that is the pass whose ``bcast_first`` comes after it. The arbiter sends the
last grant of a pass at least four cycles before the pass's first word is
read from the buffer. When a pass is planned again for a newer half, every
lane of the first plan is granted again, and a lane that the new plan leaves
out gets a withdrawing grant (segment 3). A later grant for a lane replaces
an earlier one for the same pass. A lane with no grant for a pass is idle for that pass
and returns nothing.

============  =========  ==================================================
bits          field      meaning
============  =========  ==================================================
[7:0]         lane       global lane number, slice s holds s*LANES to s*LANES+LANES-1
[9:8]         mode       0 1x search, 1 1x finger, 2 EV-DO search, 3 EV-DO finger
[24:10]       pn_i       I short-code state for the pass's chip 0 (see `PN codes`_)
[39:25]       pn_q       Q short-code state for the pass's chip 0
[45:40]       walsh      Walsh index, 0 to 63 (0 is the pilot)
[51:46]       walsh_cnt  Walsh chip count of the pass's chip 0
[52]          phase      half-chip phase: the lane uses beats 2n+phase
[54:53]       segment    0: 128 chips, 1: 256, 2: 512, 3: withdraw (the lane is idle in the next pass)
[70:55]       tag        search: {window parity, 3'b0, h[11:0]}; finger: {10'b0, sub[1:0], finger[3:0]}
[74:71]       nc_shift   right shift of each segment energy before the add
============  =========  ==================================================

PN codes
--------

Both short codes are the standard pilot PN sequences: the two 15-stage linear
sequences with a 0 inserted after their run of 14 zeros, so that each repeats
every 2^15 = 32,768 chips, exactly 64 halves. A state holds the last 15 chips:
s[0] is chip n (the chip that the state stands for), s[k] is chip n-k. A chip
bit 0 stands for +1 and 1 for -1. The 15 chips identify the position in the
period uniquely, and every 15-bit value is a state. Advancing one chip and
going back one chip are::

    I forward: new s[0] = s[1]^s[5]^s[6]^s[7]^s[9]^s[14]^z, s[k] = old s[k-1]
    I back:    new s[14] = s[0]^s[2]^s[6]^s[7]^s[8]^s[10]^y, s[k] = old s[k+1]
    Q forward: new s[0] = s[2]^s[3]^s[4]^s[8]^s[9]^s[10]^s[11]^s[14]^z, s[k] = old s[k-1]
    Q back:    new s[14] = s[0]^s[3]^s[4]^s[5]^s[9]^s[10]^s[11]^s[12]^y, s[k] = old s[k+1]

    z = 1 when old s[13:0] are all 0, y = 1 when old s[14:1] are all 0

The terms z and y insert the zero: forward from 0x4000 (a 1 and then 14 zeros)
gives 0x0000, and forward from 0x0000 gives 0x0001, and back undoes both.
``jump`` is 512 forward steps of both codes, across the inserted zero where it
falls inside them. Since the period is 64 halves, the state of a code at chip
0 of half h + 64 equals that at chip 0 of half h. A lane advances both codes
by one chip after each chip that it uses.

Walsh code w at chip count c (0 to 63) is +1 when popcount(w & c) is even and
-1 otherwise. The count advances by one each chip, modulo 64.

Lane
----

A lane uses the pass's chips n = 0 to 511 in order. For chip n and antenna a
it takes the sample (I, Q) of beat 2n + phase, the code chips pI and pQ and
the Walsh chip wc, and adds::

    acc_i[a] += wc * (I*pI + Q*pQ)
    acc_q[a] += wc * (Q*pI - I*pQ)

The four accumulators hold 19 bits. A 1x lane clears them at the start of each
segment and dumps after the 128-chip strobe that ends the segment (every 1, 2
or 4 strobes for 128, 256 or 512 chips). An EV-DO lane adds only chips 208 to
303, clears at chip 0, and dumps once, at the strobe after chip 303 (the strobe
after word 191). The dump turns each sum into 16 bits::

    shift = 0 for 128 chips and EV-DO, 1 for 256, 2 for 512
    dump = saturate16((acc + (shift ? 1 << (shift-1) : 0)) >>> shift)

Energy unit and results
-----------------------

A search lane's segment energy is ``E = I0^2 + Q0^2 + I1^2 + Q1^2`` of the
dumped sums (unsigned, up to 2^32), shifted right by ``nc_shift``. The
noncoherent sum starts at zero for each pass and is ``min(sum + (E >>
nc_shift), 2^32 - 1)``. After the pass's last segment the lane returns one
result with the sum. A finger lane's segment is the whole pass (the arbiter
grants it with segment 512 for 1x; EV-DO fingers use the burst); it returns two
results with the four dumped sums.

Result word (``result_data``, 58 bits), on the slice's result link and inside
the top:

========  ========  =============================================================
bits      field     meaning
========  ========  =============================================================
[31:0]    value     search: noncoherent sum; finger word 0: {Q0, I0}; word 1: {Q1, I1}
[47:32]   tag       the grant's tag
[55:48]   lane      global lane number
[57:56]   kind      0 search energy, 1 finger word 0, 2 finger word 1, 3 not used
========  ========  =============================================================

A finger's four lanes are granted to four consecutive lanes 4g to 4g+3 of one
slice, and its eight result words (sub 0 to 3, word 0 before word 1) leave
together: no other result comes between them on a slice's link or inside the
top. The last word of the group is the one with kind 2 and sub 3. Otherwise
the order of results on a link is free. Every granted lane returns exactly its results;
none is dropped or repeated.

Room: a slice keeps the results of two passes. ``room_out`` is high when the
slice has room for the results of another whole pass and ``room_in`` is high.
The top ties the outer slices' ``room_in`` to 1 and their ``result_in_valid``
to 0. The arbiter starts a pass only while both links report room.

Search
------

Software programs a window of ``SRCH_COUNT`` hypotheses with delays
``SRCH_START`` to ``SRCH_START + SRCH_COUNT - 1`` half-chips (modulo 2^16).
``SRCH_START`` and ``SRCH_COUNT`` are even. Hypothesis h has delay d =
SRCH_START + h, chip delay c = d >> 1 and phase d & 1. Its PN state for a half
is the base state for that half's chip 0 stepped back h >> 1 chips, so the
arbiter steps back one chip for every two hypotheses. The base state is
programmed in ``SRCH_PN_I`` and ``SRCH_PN_Q`` as the state for delay
SRCH_START at chip 0 of half ``SRCH_HALF``. The arbiter jumps it forward 512
chips for each later half. The reset values count as programmed. A base is
behind the read half when its half lies 1 to 2^15 - 1 halves before it, and
any other base but one at the read half is ahead. A base behind the read half
is jumped one half per cycle, and a window opens only once its base has caught
up with the read half, so a base written with an old half delays the next
window by one cycle for each half of lag. A base ahead of the read half opens
no window: the search registers can still be changed, and the window opens
with the values they hold when the read half reaches the base.

A lane's Walsh count at the pass's chip 0 is (-c) mod 64 for its chip delay
c, because chip 0 of every half is a multiple of 64 chips of system time.
Walsh index and segment come from ``SRCH_CFG``.

Hypotheses are granted in order of h, to the lanes left free by fingers in
each pass. A pass holds hypotheses of one window only; lanes left over after a
window's last hypothesis stay idle in that pass. The search tag carries h and
the window's parity. A window's hypotheses may spread over several passes and
halves; each is measured in the half that its pass reads. When the window is
done it starts again at h = 0 while ``CTRL.search`` is 1. Clearing
``CTRL.search`` lets the window in progress finish and send its list. Changes
to the search registers (0x01 to 0x08, ``BIN_CFG`` and ``BIN_THR`` included)
take effect at the next window. EV-DO search (``SRCH_CFG.evdo``) grants
hypotheses only to passes that read an even half (a half with a burst); other
passes then carry fingers alone.

Window n+1's first hypothesis is granted only after the peak list of window
n-1 has left on the peak link.

Peak sorter and peak link
-------------------------

Each search result's energy is compressed to 16 bits::

    E < 2048:  c = E
    else:      p = index of the highest one of E (11 to 31)
               c = ((p - 10) << 11) | ((E >> (p - 11)) & 0x7FF)

The window's hypothesis index h = d - SRCH_START falls in bin ``h >>
BIN_SHIFT``. A result with c < ``BIN_THR`` (taken as at least 1) is dropped.
Each bin keeps its best result: larger c wins, and at equal c the smaller h.
A window holds at most 128 bins, so (SRCH_COUNT - 1) >> BIN_SHIFT must be
below 128. Windows of even and odd parity keep their bins in separate halves
of the table, so the results of one window never wait for the other's.
When every hypothesis of the window has returned, the bins are scanned and the
best 16 (same order) form the list. Bins with no result take no place. The list
leaves on the peak link in falling order:

=======  ========  ===========================================
bits     field     meaning
=======  ========  ===========================================
[15:0]   delay     hypothesis delay d in half-chips
[31:16]  energy    compressed energy c
[35:32]  rank      0 for the best
[36]     last      1 on the last entry of the list
=======  ========  ===========================================

A window with no result above threshold sends one entry with delay 0, energy
0, rank 0 and last 1.

Fingers and finger link
-----------------------

Twelve fingers (0 to 11). A finger's position p is in eighth-chips (18 bits,
unsigned, modulo 2^18). With k = p >> 2 (half-chips) and f = p & 3, its four
lanes (sub 0 to 3) measure half-chip delays k-1, k, k+1 and k+2 (for k = 0,
sub 0's delay is -1). Software loads a finger through ``FNG_POS``,
``FNG_PN_I``, ``FNG_PN_Q``, ``FNG_HALF`` and ``FNG_CMD``; the PN states are
those for chip delay (k-1) >> 1 at chip 0 of half ``FNG_HALF``. The arbiter
brings a finger loaded for an older half up to the read half with one jump a
cycle when the finger is next granted. Since the codes repeat every 64 halves,
that takes (read half - FNG_HALF) mod 64 jumps, at most 63 cycles of the
arbiter once, however old ``FNG_HALF`` is. ``FNG_HALF`` is older when it lies
1 to 2^15 - 1 halves before the read half. Any other ``FNG_HALF`` but the read
half is ahead, and the finger waits until the read half reaches it.

After a core reset every finger is disabled until software loads it. A 1x
finger is due in every half, an EV-DO finger only in even halves. Unless its
``FNG_HALF`` is ahead, a finger loaded with enable set is first updated in the
read half at its load or in the next half that it is due in. A finger is
granted only once its previous update is stored. Clearing and setting
``CTRL.fingers`` within a half does not make a finger that was updated in that
half due again. For each antenna, with S[j] the complex sum of sub-lane j, the
finger datapath forms::

    early   = ((4-f)*S[0] + f*S[1]) >>> 2
    ontime  = ((4-f)*S[1] + f*S[2]) >>> 2
    late    = ((4-f)*S[2] + f*S[3]) >>> 2
    filt   += (ontime - filt) >>> FNG_ALPHA          (16 bits each, I and Q)
    el     += (|early|^2 - |late|^2 summed over antennas) >>> FNG_EL_SHIFT
    el > FNG_EL_THR:   p -= 1, el = 0
    el < -FNG_EL_THR:  p += 1, el = 0

``el`` holds 24 bits and saturates. Each update makes one report. The report
on the link (``finger_valid`` high) is held until it is taken. Behind it each
finger has at most one waiting report, which a newer update of that finger
replaces. A report carries the finger's state at the time it leaves, so a
software load of the finger before then is what it reports. A load clears the
pilot filters and the early-late accumulator. After a load, every update is
measured from the loaded state, one for each half: a pass granted before the
load is discarded when it returns, and the finger is not granted again until
it has. The order of reports of
different fingers is free.

=======  ==========  =====================================
bits     field       meaning
=======  ==========  =====================================
[3:0]    finger      finger number
[21:4]   position    p after the update
[37:22]  pilot_i0    filtered pilot, antenna 0, I
[53:38]  pilot_q0    antenna 0, Q
[69:54]  pilot_i1    antenna 1, I
[85:70]  pilot_q1    antenna 1, Q
=======  ==========  =====================================

DRC estimator and DRC link
--------------------------

For each update of an EV-DO finger made while ``CTRL.drc`` is 1, the estimator
adds the on-time energy ``|ontime0|^2 + |ontime1|^2`` to S and ``|ontime0 -
filt0|^2 + |ontime1 - filt1|^2`` (the filter before the update) to N. S, N and
N + DRC_NOISE saturate at 2^32 - 1. At each slot boundary (a beat with
``sample_sync`` written to the buffer, the first sync included) it forms
``sinr = c(S) - c(N + DRC_NOISE)`` with the compression above (a signed 17-bit
figure, about 2,048 per doubling) and the index ``drc`` as the number of table
entries ``DRC_THR[0..15]`` at or below sinr, at most 15. It then clears S and
N. A slot in which S is zero reports ``drc`` 0. A boundary gives a report only
while ``CTRL.drc`` is 1. The slot field counts boundaries from 0 at the first
sync, so a missing sync is not counted. The link keeps only the newest report.
Unlike the other links, ``drc_data`` can change while ``drc_valid`` is high
and ``drc_ready`` low: a newer report replaces the waiting one, and the MAC
takes whichever it sees with ``drc_ready``. The relay stage in the north
channel is always ready.

=======  =======  ==========================================
bits     field    meaning
=======  =======  ==========================================
[3:0]    drc      DRC index
[19:4]   sinr     sinr, saturated to 16 bits signed
[23:20]  slot     slot count modulo 16
=======  =======  ==========================================

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. The block forwards each word
with one cycle of delay unless it answers it. An access is two words in
consecutive cycles, a header and a data word::

    header[7:0]    address
    header[11:8]   node id (this block answers to 4'h5)
    header[13:12]  op: 1 write, 2 read
    header[15:14]  status: 0 as sent, 1 done, 2 retry

The block answers an access addressed to it by forwarding both words with the
status changed. A write returns status 1 when the node takes it, with the
data word as sent. A read returns the register's value in the data word with
status 1. The node holds one access at a time. An access that arrives while
the previous one is still in its handshake, or while ``rst_n`` is low, returns
status 2 and is not performed; the master repeats it. A read that is not yet
complete returns status 2 and starts the access if none is held; the master
repeats it until it returns status 1. A ``rst_n`` or ``ring_rst_n`` pulse
drops the held access unless the core has already performed it, even a write
that was answered status 1, and neither ever performs part of one. An access
held when ``rst_n`` falls is never performed after the release, so every
register then holds its reset value until the next write.

Registers
---------

All are 16 bits, unsigned, read and write, reset to the value given, unless
marked.

========  ===============  =======  ==========================================
address   name             reset    fields
========  ===============  =======  ==========================================
0x00      CTRL             0        [0] search, [1] fingers, [2] drc
0x01      SRCH_START       0        hypothesis delay of h = 0
0x02      SRCH_COUNT       128      hypotheses per window (even, up to 4096, at most 128 bins)
0x03      SRCH_PN_I        1        [14:0] base I state
0x04      SRCH_PN_Q        1        [14:0] base Q state
0x05      SRCH_HALF        0        half of the base state
0x06      SRCH_CFG         0x0020   [1:0] segment (3 is taken as 2), [2] evdo, [8:3] walsh, [15:12] nc_shift
0x07      BIN_CFG          0x0001   [2:0] BIN_SHIFT, [15:8] reserved
0x08      BIN_THR          1        threshold on c
0x10      FNG_POS_LO       0        p[15:0]
0x11      FNG_POS_HI       0        [1:0] p[17:16]
0x12      FNG_PN_I         1        [14:0]
0x13      FNG_PN_Q         1        [14:0]
0x14      FNG_HALF         0        half of the PN states
0x15      FNG_CMD          0        [3:0] finger (0 to 11), [4] enable, [5] evdo, [11:6] walsh; a write loads the finger
0x16      FNG_CFG          0x0404   [3:0] FNG_ALPHA, [7:4] FNG_EL_SHIFT, [15:8] FNG_EL_THR >> 8
0x18      DRC_NOISE        0        added to N
0x20-2F   DRC_THR[0..15]   0        sinr thresholds, signed
0x30      HALF_COUNT       --       read only: the half being written, 0 before the first sync
0x31      STATUS           --       read only: [0] buffer synced, [1] mbist running
========  ===============  =======  ==========================================

Configuration writes take effect in the cycle after the ``clk`` side captures
them. Reads of the fields marked reserved return 0. A read of ``FNG_CMD``
returns the last value written, and finger numbers 12 to 15 must not be
written. A write to an address that the table does not list is answered
status 1 and changes nothing, and a read of one returns 0.

TAP
---

IEEE 1149.1 with a 4-bit instruction register (capture 4'b0001).

========  =========  ======================================================
opcode    name       data register
========  =========  ======================================================
0x0       EXTEST     BYPASS (no boundary register)
0x1       SAMPLE     BYPASS
0x2       IDCODE     32 bits, 32'h0A5E_C0DF
0x8       MBIST_GO   1 bit; Update-DR with 1 starts MBIST on all SRAMs
0x9       MBIST_RES  16 bits: [0] done, [1] fail, [9:2] fail per unit (sample SRAM 0, 1, finger, peak, slices 0 to 3)
0xF       BYPASS     BYPASS
others               BYPASS
========  =========  ======================================================

Test-Logic-Reset selects IDCODE. ``trst_n`` resets the controller at once;
the first TCK edge after its release is the first state step.

MBIST
-----

MBIST_GO stops the arbiter's new passes and the buffer's writes, then runs
March C- on every SRAM through its BIST port at the core clock. While it runs,
no pass starts, sample beats are dropped and MBIST_GO has no effect. From the
start of the march no finger report leaves until the core reset. A core reset
is needed after MBIST before the block searches again. The SRAM wrapper holds
both memory enables low for one cycle before and after each change of
A_BIST_EN. MBIST_RES is taken into ``tck`` through a synchronizer. Done rises
only some core cycles after the fail bits are final, and a core reset clears
done some cycles before it clears them, so a Capture-DR reads either done 0 or
done 1 with the final fail bits.

Resets
------

``rst_n`` alone: every ``clk`` register with a reset returns to its reset
value, results and waiting reports are lost, and the ring node answers status
2 until up to eight ring cycles after the release at 20 MHz (the core reset's
two-stage release, 32 core cycles of wake-up and two ring edges).
``ring_rst_n`` alone: the ring node drops its held access and forwards
nothing until release; configuration registers keep their values.
``trst_n`` alone: the TAP returns to Test-Logic-Reset and MBIST that it
started runs on to its end.
