import argparse
import sys

import nanay_model as m

failures = 0


def check(name, got, expected):
    global failures
    if got == expected:
        print(f"ok    {name}")
    else:
        failures += 1
        print(f"FAIL  {name}: got {got!r}, expected {expected!r}")


def period(state, step):
    start = state
    for count in range(1, 1 << 16):
        state = step(state)
        if state == start:
            return count
    return None


def walk(step):
    states = [1]
    while len(states) <= 1 << 15:
        states.append(step(states[-1]))
    return states


def longest_run(chips, value):
    longest = current = 0
    for chip in chips + chips:
        current = current + 1 if chip == value else 0
        longest = max(longest, current)
    return longest


# PN CODES
def test_pn():
    codes = (("I", m.pn_i_forward, m.pn_i_back, m.pn_i_jump), ("Q", m.pn_q_forward, m.pn_q_back, m.pn_q_jump))
    every = range(1 << 15)
    for name, forward, back, jump in codes:
        states = walk(forward)
        check(f"{name} period", period(1, forward), 32768)
        check(f"{name} period is 64 halves", m.PN_PERIOD, 64 * m.HALF_CHIPS)
        check(f"{name} every 15-bit value is a state", len(set(states[:-1])), 1 << 15)

        # a 1, 14 zeros, the inserted zero, then a 1 again
        check(f"{name} forward from 0x4000", forward(0x4000), 0x0000)
        check(f"{name} forward from 0x0000", forward(0x0000), 0x0001)
        check(f"{name} back to 0x0000", back(0x0001), 0x0000)
        check(f"{name} back to 0x4000", back(0x0000), 0x4000)
        chips = [s & 1 for s in states[:-1]]
        check(f"{name} longest run of zeros", longest_run(chips, 0), 15)
        check(f"{name} longest run of ones", longest_run(chips, 1), 15)
        check(f"{name} balance", sum(chips), 1 << 14)

        check(f"{name} back undoes forward", all(back(forward(s)) == s for s in every), True)
        check(f"{name} forward undoes back", all(forward(back(s)) == s for s in every), True)

        # Jumps from every state of the 1,100 chips around the zero cross it, or end or start on it.
        zero = states.index(0)
        near = [states[(zero + offset) % m.PN_PERIOD] for offset in range(-600, 500)]
        noise = m.NoiseSource(11)
        far = [int(noise.uniform() * (1 << 15)) for _ in range(200)]
        check(f"{name} jump == 512 steps near the zero", [jump(s) for s in near],
              [m.pn_steps(s, 512, forward) for s in near])
        check(f"{name} jump == 512 steps elsewhere", [jump(s) for s in far], [m.pn_steps(s, 512, forward) for s in far])
        check(f"{name} jump of every state", all(jump(states[n]) == states[(n + 512) % m.PN_PERIOD]
                                                 for n in range(m.PN_PERIOD)), True)
        sixty_four = []
        for s in far[:20]:
            for _ in range(64):
                s = jump(s)
            sixty_four.append(s)
        check(f"{name} 64 jumps return", sixty_four, far[:20])

    # chip n of the state is s[0]; s[k] is chip n-k
    chips = m.pn_chips(0x1234, 40, m.pn_i_forward)
    state = m.pn_steps(0x1234, 30, m.pn_i_forward)
    check("I state holds the last 15 chips", [m.bit(state, k) for k in range(15)], [int(chips[30 - k]) for k in range(15)])
    chips = m.pn_chips(0x4000, 20, m.pn_q_forward)
    check("Q chips at the inserted zero", [int(c) for c in chips[:3]], [0, 0, 1])


# WALSH
def test_walsh():
    check("Walsh 0 is all +1", sum(m.walsh_chip(0, c) for c in range(64)), 0)
    check("Walsh 63 at count 7", m.walsh_chip(63, 7), 1)
    rows = [[1 - 2 * m.walsh_chip(w, c) for c in range(64)] for w in range(64)]
    orthogonal = all(sum(a * b for a, b in zip(rows[x], rows[y])) == (64 if x == y else 0)
                     for x in range(64) for y in range(64))
    check("Walsh rows orthogonal", orthogonal, True)


# COMPRESSION
def test_compression():
    check("c(2047)", m.compress(2047), 2047)
    check("c(2048)", m.compress(2048), 2048)
    check("c(4096)", m.compress(4096), 4096)
    check("c(2^32-1)", m.compress(m.U32_MAX), (21 << 11) | 0x7FF)

    points = set()
    for b in range(33):
        for offset in range(-3, 4):
            points.add(min(max((1 << b) + offset, 0), m.U32_MAX))
    noise = m.NoiseSource(7)
    for _ in range(20000):
        points.add(int(noise.uniform() * m.U32_MAX) >> int(noise.uniform() * 32))
    values = [m.compress(e) for e in sorted(points)]
    check("compression monotone", all(a <= b for a, b in zip(values, values[1:])), True)
    check("compression fits 16 bits", max(values) < 1 << 16, True)


# BROADCAST PACKING
def test_packing():
    samples = m.noise_half(40.0, 3)
    check("broadcast words round trip", (m.samples_from_words(m.broadcast_words(samples)) == samples).all(), True)
    word = m.broadcast_words(samples)[5]
    beat = m.sample_beat(samples, 21)
    check("word 5 beat 1 antenna 1", (word >> (64 + 16)) & 0xFFFF, (beat >> 16) & 0xFFFF)


# CLEAN PILOT
def lane(samples, base_i, base_q, delay, mode, segment, nc_shift=0, walsh=0):
    pn_i, pn_q = m.hypothesis_states(base_i, base_q, 0, delay)
    grant = m.grant_word(3, mode, pn_i, pn_q, walsh, 0, delay & 1, segment, delay, nc_shift)
    return m.lane_dumps(samples, mode, pn_i, pn_q, walsh, 0, delay & 1, segment), m.lane_results(samples, grant)


def test_clean_pilot(fault):
    base_i, base_q = 0x2A5C, 0x1F00
    delay = 37
    samples = m.pilot_half(base_i, base_q, 4 * delay, amplitudes=(100, 100))
    on_time = 25601 if fault else 25600

    dumps, results = lane(samples, base_i, base_q, delay, m.MODE_SEARCH, 0)
    check("128-chip dumps, amplitude 100", dumps, [(on_time, 0, on_time, 0)] * 4)
    check("128-chip segment energy", m.segment_energy(dumps[0]), 1_310_720_000)
    check("four segments without nc_shift saturate", m.result_fields(results[0])["value"], m.U32_MAX)
    check("without saturation the sum would wrap", (4 * 1_310_720_000) & m.U32_MAX, 947_912_704)

    _, results = lane(samples, base_i, base_q, delay, m.MODE_SEARCH, 0, nc_shift=1)
    check("four segments with nc_shift 1", m.result_fields(results[0])["value"], 2_621_440_000)

    dumps, _ = lane(samples, base_i, base_q, delay, m.MODE_SEARCH, 1)
    check("256-chip dumps", dumps, [(25600, 0, 25600, 0)] * 2)
    dumps, results = lane(samples, base_i, base_q, delay, m.MODE_FINGER, 2)
    check("512-chip finger dumps", dumps, [(25600, 0, 25600, 0)])
    check("finger word 0", m.result_fields(results[0]), dict(value=25600, tag=delay, lane=3, kind=1))
    dumps, _ = lane(samples, base_i, base_q, delay, m.MODE_EVDO_SEARCH, 0)
    check("EV-DO burst dumps", dumps, [(19200, 0, 19200, 0)])

    dumps, _ = lane(samples, base_i, base_q, delay + 1, m.MODE_SEARCH, 2)
    check("half-chip late hypothesis near half", all(abs(v[0] - 12800) < 1500 for v in dumps), True)
    dumps, _ = lane(samples, base_i, base_q, delay + 4, m.MODE_SEARCH, 2)
    check("two chips off is small", all(abs(x) < 3000 for x in dumps[0]), True)
    dumps, _ = lane(samples, base_i, base_q, delay, m.MODE_SEARCH, 2, walsh=5)
    check("Walsh 5 rejects the pilot", all(abs(x) < 3000 for x in dumps[0]), True)

    samples = m.pilot_half(base_i, base_q, 4 * delay, amplitudes=(127, 127))
    dumps, results = lane(samples, base_i, base_q, delay, m.MODE_SEARCH, 0, nc_shift=2)
    check("amplitude 127 dumps", dumps[0], (32512, 0, 32512, 0))
    check("amplitude 127 with nc_shift 2", m.result_fields(results[0])["value"], 4 * (2 * 32512 ** 2 >> 2))

    samples = m.pilot_half(base_i, base_q, 4 * delay, amplitudes=(100, 100), rotations=(0.0, 90.0))
    dumps, _ = lane(samples, base_i, base_q, delay, m.MODE_SEARCH, 0)
    check("antenna 1 turned a quarter", dumps[0], (25600, 0, 0, 25600))


# DUMP ROUNDING AND SATURATION
def test_dump():
    check("round half up at shift 1", m.dump(3, 1), 2)
    check("negative rounding at shift 2", m.dump(-6, 2), -1)
    check("saturate high", m.dump(131072, 2), 32767)
    check("saturate at 128 chips", m.dump(32768, 0), 32767)
    check("lowest fits", m.dump(-131072, 2), -32768)


# PEAK SORTER
def test_sorter():
    results = [(0, 5000), (1, 5000), (6, 9000), (7, 9000), (9, 100), (12, 9000)]
    words = m.peak_list(results, 100, 2, 1)
    fields = [m.peak_fields(w) for w in words]
    check("tie in a bin goes to the smaller h", [f["delay"] for f in fields], [106, 112, 100, 109])
    check("ranks and last", [(f["rank"], f["last"]) for f in fields], [(0, 0), (1, 0), (2, 0), (3, 1)])
    words = m.peak_list(results, 100, 2, m.compress(5000) + 1)
    check("threshold drops", [m.peak_fields(w)["delay"] for w in words], [106, 112])
    check("empty window entry", m.peak_list([(3, 10)], 0, 0, 2000), [m.peak_word(0, 0, 0, 1)])
    check("zero energy dropped at threshold 0", m.peak_list([(3, 0)], 0, 0, 0), [m.peak_word(0, 0, 0, 1)])
    many = [(h, 10000 + 1000 * h) for h in range(40)]
    words = m.peak_list(many, 0, 0, 1)
    check("list holds 16", len(words), 16)
    check("list falls", [m.peak_fields(w)["delay"] for w in words], list(range(39, 23, -1)))
    check("delay wraps", m.peak_fields(m.peak_list([(4, 9999)], 0xFFFE, 0, 1)[0])["delay"], 2)

    # a window holds at most 128 bins
    check("128 bins fit", len(m.peak_list([(h, 5000) for h in range(512)], 0, 2, 1)), 16)
    try:
        m.peak_list([(h, 5000) for h in range(514)], 0, 2, 1)
        refused = False
    except ValueError:
        refused = True
    check("bin 128 refused", refused, True)


# GRANTS OF A PASS
def test_grants():
    base_i, base_q = 0x2A5C, 0x1F00
    samples = m.pilot_half(base_i, base_q, 4 * 37, amplitudes=(100, 100))
    pn_i, pn_q = m.hypothesis_states(base_i, base_q, 0, 37)

    def grant(lane, segment, tag):
        return m.grant_word(lane, m.MODE_SEARCH, pn_i, pn_q, 0, 0, 1, segment, tag, 1)

    results = m.pass_results(samples, [grant(3, 0, 1), grant(4, 0, 2), grant(3, 1, 5), grant(4, 3, 0)])
    fields = [m.result_fields(word) for word in results]
    check("later grant replaces the earlier one", [(f["lane"], f["tag"]) for f in fields], [(3, 5)])
    check("replacing grant's segment used", fields[0]["value"], 2 * (2 * 25600 ** 2 >> 1))
    check("withdraw alone returns nothing", m.pass_results(samples, [grant(7, 3, 9)]), [])


# FINGER AND DRC
def test_finger():
    base_i, base_q = 0x0BEE, 0x5A5A
    position = 4 * 40 + 2                           # eighth-chips
    state = m.FingerState(position)
    k = position >> 2
    for _ in range(3):
        samples = m.pilot_half(base_i, base_q, position, amplitudes=(90, 60))
        sums = []
        for sub in range(4):
            dumps, _ = lane(samples, base_i, base_q, k - 1 + sub, m.MODE_FINGER, 2)
            i0, q0, i1, q1 = dumps[0]
            sums.append([(i0, q0), (i1, q1)])
        m.finger_update(state, sums, 2, 12, 64)
    check("finger on the path stays", state.position, position)
    check("filter rises toward on-time", state.filt[0][0] > 0 and state.filt[1][0] > 0, True)

    state = m.FingerState(position)
    moves = []
    for _ in range(6):
        samples = m.pilot_half(base_i, base_q, position + 3, amplitudes=(90, 90))
        k = state.position >> 2
        sums = []
        for sub in range(4):
            dumps, _ = lane(samples, base_i, base_q, k - 1 + sub, m.MODE_FINGER, 2)
            i0, q0, i1, q1 = dumps[0]
            sums.append([(i0, q0), (i1, q1)])
        m.finger_update(state, sums, 2, 4, 4)
        moves.append(state.position)
    check("finger walks toward a late path", moves[-1] > position, True)

    state = m.FingerState(8)
    sums = [[(1000, 0), (0, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 0)]]
    m.finger_update(state, sums, 0, 0, 0)
    check("early power moves the finger earlier", state.position, 7)
    state = m.FingerState(0)
    sums = [[(0, 0), (0, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 700)]]
    m.finger_update(state, sums, 0, 0, 0)
    check("late power at f = 0 is ignored", state.position, 0)
    state = m.FingerState(3)
    m.finger_update(state, sums, 0, 0, 0)
    check("late power at f = 3 moves later", state.position, 4)
    state = m.FingerState(0)
    sums = [[(-32768, -32768), (-32768, -32768)]] + [[(0, 0), (0, 0)]] * 3
    m.finger_update(state, sums, 0, 0, 255)
    check("position wraps below zero", state.position, m.POSITION_MASK)

    table = [-100, 0, 10000, 19456, 20481] + [30000] * 11
    word = m.drc_report(1 << 20, 0, 0, table, 17)
    check("drc report fields", m.drc_fields(word), dict(drc=4, sinr=20480, slot=1))
    word = m.drc_report(1 << 20, 1000, 24, table, 0)
    check("drc noise register adds to N", m.drc_fields(word), dict(drc=4, sinr=19456, slot=0))
    check("drc with no signal", m.drc_fields(m.drc_report(0, 5, 0, [-30000] * 16, 0))["drc"], 0)
    check("drc at most 15", m.drc_fields(m.drc_report(9, 0, 0, [0] * 16, 0))["drc"], 15)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject-fault", action="store_true", help="expect a wrong on-time sum")
    args = parser.parse_args()

    test_pn()
    test_walsh()
    test_compression()
    test_packing()
    test_dump()
    test_clean_pilot(args.inject_fault)
    test_sorter()
    test_grants()
    test_finger()

    print("MODEL FAIL" if failures else "MODEL PASS", f"({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
