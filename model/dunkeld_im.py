"""Bit-exact reference model of Dunkeld-IM."""

import math
from dataclasses import dataclass, field

CHANNELS = 8
DELAY_SLOTS = 896
SEGMENT_LIMIT = 512
MERGE_GAP = 64
FLOOR_RESET = 0xFFFF00
FLOOR_SLOW_SHIFT = 4
ITERATIONS = 8

# Covariance path timing in cycles, as the RTL runs it at 7 lanes. A closing
# is seen one slot after its position; the lanes load the drain copy 3 cycles
# into that slot, or a slot later for a TLAST closing. The drain needs a free
# half and takes DRAIN_CYCLES; the solver releases its half RELEASE_CYCLES
# after it starts and writes the vector SOLVE_CYCLES after it starts. The case
# generator keeps every closing at least MIN_MARGIN cycles away from the
# moment the drain copy frees, so a small error here cannot change a result.
SLOT_CYCLES = 8
LOAD_CYCLES = 3
DRAIN_CYCLES = 49
RELEASE_CYCLES = 292
SOLVE_CYCLES = 356
DRAIN_WRITES = 32
COV_HALVES = 2
MIN_MARGIN = 24


@dataclass(frozen=True)
class Timing:
    slot_cycles: int = SLOT_CYCLES
    load: int = LOAD_CYCLES
    drain: int = DRAIN_CYCLES
    release: int = RELEASE_CYCLES
    solve: int = SOLVE_CYCLES
    halves: int = COV_HALVES


# Helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def shift_right(value, n):
    return value >> n if n >= 0 else value << -n


def unpack(tdata):
    samples = []
    for c in range(CHANNELS):
        word = tdata >> (32 * c)
        samples.append((signed(word, 16), signed(word >> 16, 16)))
    return samples


def pack(samples):
    tdata = 0
    for c, (re, im) in enumerate(samples):
        tdata |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * c)
    return tdata


# Configuration

@dataclass(frozen=True)
class Config:
    thr_env: int = 0x40
    thr_slope: int = 0x40
    k: int = 3
    d_pre: int = 8
    d_post: int = 8
    tau: int = 6
    bypass: int = 0

    @classmethod
    def from_word(cls, tdata):
        return cls(thr_env=tdata & 0xFF,
                   thr_slope=(tdata >> 8) & 0xFF,
                   k=(tdata >> 16) & 0xF,
                   d_pre=(tdata >> 20) & 0x3F,
                   d_post=(tdata >> 26) & 0x3F,
                   tau=(tdata >> 32) & 0xF,
                   bypass=(tdata >> 36) & 1)

    def to_word(self):
        return (self.thr_env
                | self.thr_slope << 8
                | self.k << 16
                | self.d_pre << 20
                | self.d_post << 26
                | self.tau << 32
                | self.bypass << 36)


# Detector

def envelope(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def channel_hit(e, slope, floor, thr_env, thr_slope):
    f_int = floor >> 8
    return 16 * e > thr_env * f_int or 16 * slope > thr_slope * f_int


def next_floor(floor, e, shift):
    return floor + (((e << 8) - floor) >> shift)


# Covariance

PAIRS = [(j, k) for j in range(CHANNELS) for k in range(j, CHANNELS)]
DIAGONAL = [PAIRS.index((c, c)) for c in range(CHANNELS)]
OFF_DIAGONAL = [e for e, (j, k) in enumerate(PAIRS) if j != k]


def outer_terms(x):
    """The 36 entries x_j conj(x_k) in operation order, as (re, im)."""
    terms = []
    for j, k in PAIRS:
        jr, ji = x[j]
        kr, ki = x[k]
        terms.append((jr * kr + ji * ki, ji * kr - jr * ki))
    return terms


def accumulate(acc, x):
    return [(ar + tr, ai + ti) for (ar, ai), (tr, ti) in zip(acc, outer_terms(x))]


def zero_accumulators():
    return [(0, 0)] * len(PAIRS)


def drain_words(acc):
    """Common shift and the 32 covariance words of one drain."""
    maxdiag = max(acc[e][0] for e in DIAGONAL)
    sh = max(0, maxdiag.bit_length() - 31)
    diag = [acc[e][0] >> sh for e in DIAGONAL]
    words = []
    for n in range(4):
        words.append((diag[2 * n] & 0xFFFFFFFF) | (diag[2 * n + 1] & 0xFFFFFFFF) << 32)
    for e in OFF_DIAGONAL:
        re, im = acc[e]
        words.append(((re >> sh) & 0xFFFFFFFF) | ((im >> sh) & 0xFFFFFFFF) << 32)
    return sh, words


def matrix_from_words(words):
    """Hermitian 8x8 matrix of (re, im) pairs from the 32 covariance words."""
    r = [[(0, 0)] * CHANNELS for _ in range(CHANNELS)]
    for n in range(4):
        r[2 * n][2 * n] = (signed(words[n], 32), 0)
        r[2 * n + 1][2 * n + 1] = (signed(words[n] >> 32, 32), 0)
    for word, e in zip(words[4:], OFF_DIAGONAL):
        j, k = PAIRS[e]
        re = signed(word, 32)
        im = signed(word >> 32, 32)
        r[j][k] = (re, im)
        r[k][j] = (re, -im)
    return r


# Solver

ZERO_VECTOR = [(0, 0)] * CHANNELS


def is_zero(vector):
    return all(re == 0 and im == 0 for re, im in vector)


def solve_matrix(r, trace=None):
    """Power iteration on an 8x8 matrix; returns the Q1.15 unit vector."""
    diagonal = [r[c][c][0] for c in range(CHANNELS)]
    m = diagonal.index(max(diagonal))
    w = [(0, 0)] * CHANNELS
    w[m] = (16384, 0)

    # power iteration with power-of-two normalization
    for _ in range(ITERATIONS):
        u = []
        for j in range(CHANNELS):
            sum_re = 0
            sum_im = 0
            for k in range(CHANNELS):
                rr, ri = r[j][k]
                wr, wi = w[k]
                sum_re += rr * wr - ri * wi
                sum_im += rr * wi + ri * wr
            u.append((sum_re, sum_im))
        peak = max(max(abs(re), abs(im)) for re, im in u)
        if peak == 0:
            return list(ZERO_VECTOR)
        n = peak.bit_length() - 15
        w = [(shift_right(re, n), shift_right(im, n)) for re, im in u]
        if trace is not None:
            trace.append(list(w))

    # reciprocal square root at the end
    q = math.isqrt(sum(re * re + im * im for re, im in w))
    recip = (1 << 32) // q
    return [(sat16((re * recip + (1 << 16)) >> 17), sat16((im * recip + (1 << 16)) >> 17))
            for re, im in w]


def solve(words, trace=None):
    return solve_matrix(matrix_from_words(words), trace)


def vector_words(v):
    """The four 64-bit vector SRAM words of one vector."""
    words = []
    for n in range(4):
        word = 0
        for half, c in enumerate((2 * n, 2 * n + 1)):
            re, im = v[c]
            word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * half)
        words.append(word)
    return words


# Projection

def project(y, v):
    """Returns z and the number of saturated parts."""
    sum_re = 0
    sum_im = 0
    for (vr, vi), (yr, yi) in zip(v, y):
        sum_re += vr * yr + vi * yi
        sum_im += vr * yi - vi * yr
    s_re = (sum_re + (1 << 14)) >> 15
    s_im = (sum_im + (1 << 14)) >> 15
    assert -(1 << 18) <= s_re < (1 << 18) and -(1 << 18) <= s_im < (1 << 18)
    z = []
    saturated = 0
    for (vr, vi), (yr, yi) in zip(v, y):
        cr = (vr * s_re - vi * s_im + (1 << 14)) >> 15
        ci = (vr * s_im + vi * s_re + (1 << 14)) >> 15
        zr = yr - cr
        zi = yi - ci
        saturated += (zr != sat16(zr)) + (zi != sat16(zi))
        z.append((sat16(zr), sat16(zi)))
    return z, saturated


# Bursts and segments

@dataclass
class Segment:
    chirp: int
    first: int
    last: int
    kind: str
    votes: int
    burst_first: bool
    slot: int
    base: int
    acc: list = field(repr=False, default=None)
    mode: str = ""
    vector: list = field(repr=False, default=None)
    shift: int = 0
    margin: int = None
    drain_free: int = None
    vector_ready: int = None


@dataclass
class Chirp:
    base: int
    config: Config
    start_slot: int
    length: int = 0
    last_slot: int = None


class BurstTracker:
    """Steps 1 to 5 of one position; closings go to the callback in order."""

    def __init__(self):
        self.close = None
        self.open = False
        self.start = 0
        self.end = 0
        self.votes = 0
        self.burst_first = True

    def step(self, index, vote, last, config, accumulate_vote, close):
        self.close = close

        # gap closing
        if self.open and index > self.end + MERGE_GAP + config.d_pre:
            self._close("gap", self.start, self.end)
            self.open = False

        # vote
        if vote:
            if not self.open:
                self.open = True
                self.start = max(index - config.d_pre, 0)
                self.burst_first = True
            self.end = index + config.d_post
        inside = self.open

        # cut
        if (self.open and index >= self.start + SEGMENT_LIMIT
                and self.end >= self.start + SEGMENT_LIMIT):
            self._close("cut", self.start, self.start + SEGMENT_LIMIT - 1)
            self.start += SEGMENT_LIMIT
            self.burst_first = False

        # accumulation
        if vote:
            self.votes += 1
            accumulate_vote()

        # TLAST closing
        if last and self.open:
            self._close("tlast", self.start, min(self.end, index))
            self.open = False

        return inside

    def _close(self, kind, first, last):
        self.close(kind, first, last, self.votes, self.burst_first)
        self.votes = 0


# Block

class DunkeldIM:
    """Ingress beats in, egress beats out, with the segments and their timing."""

    def __init__(self, timing=Timing()):
        self.timing = timing
        self.shadow = Config()
        self.floors = [FLOOR_RESET] * CHANNELS
        self.previous = [0] * CHANNELS
        self.tracker = BurstTracker()
        self.acc = zero_accumulators()
        self.chirp_open = False
        self.positions = []
        self.chirps = []
        self.segments = []
        self.segment_of = []
        self.previous_segment = None
        self.copy_free = None
        self.half_free = [0] * timing.halves
        self.solver_free = 0
        self.solving = None
        self.drains = 0
        self.stats = {"votes": 0, "dropped": 0, "config": 0, "projected": 0,
                      "saturated": 0, "vector_saturated": 0}

    # checkpoints for the case generator

    def checkpoint(self):
        tracker = self.tracker
        return (self.shadow, list(self.floors), list(self.previous),
                (tracker.open, tracker.start, tracker.end, tracker.votes, tracker.burst_first),
                list(self.acc), self.chirp_open, len(self.positions), len(self.chirps),
                self.chirps[-1].length if self.chirps else 0,
                self.chirps[-1].last_slot if self.chirps else None,
                len(self.segments), self.previous_segment, self.copy_free,
                list(self.half_free), self.solver_free, self.solving, self.drains,
                dict(self.stats))

    def restore(self, state):
        (self.shadow, floors, previous, tracker, acc, self.chirp_open, positions,
         chirps, length, last_slot, segments, self.previous_segment, self.copy_free,
         half_free, self.solver_free, self.solving, self.drains, stats) = state
        self.floors = list(floors)
        self.previous = list(previous)
        (self.tracker.open, self.tracker.start, self.tracker.end,
         self.tracker.votes, self.tracker.burst_first) = tracker
        self.acc = list(acc)
        del self.positions[positions:]
        del self.segment_of[positions:]
        del self.chirps[chirps:]
        if self.chirps:
            self.chirps[-1].length = length
            self.chirps[-1].last_slot = last_slot
        for segment in self.segments[segments:]:
            for index in range(segment.first, segment.last + 1):
                if segment.base + index < positions:
                    self.segment_of[segment.base + index] = None
        del self.segments[segments:]
        self.half_free = list(half_free)
        self.stats = dict(stats)

    # ingress

    def push(self, tdata, tuser, tlast, slot):
        if tuser & 2:
            self.shadow = Config.from_word(tdata)
            self.stats["config"] += 1
            return
        if not self.chirp_open:
            if not tuser & 1:
                self.stats["dropped"] += 1
                return
            self.chirp_open = True
            self.chirps.append(Chirp(len(self.positions), self.shadow, slot))
        chirp = self.chirps[-1]
        index = chirp.length
        chirp.length += 1
        self.positions.append((tdata, len(self.chirps) - 1, index, slot))
        self.segment_of.append(None)
        self._detect(unpack(tdata), index, bool(tlast), slot)
        if tlast:
            chirp.last_slot = slot
            self.chirp_open = False

    def _detect(self, x, index, last, slot):
        config = self.chirps[-1].config

        # hits and vote
        envelopes = [envelope(re, im) for re, im in x]
        hits = 0
        for c, e in enumerate(envelopes):
            slope = abs(e - self.previous[c]) if index else 0
            hits += channel_hit(e, slope, self.floors[c], config.thr_env, config.thr_slope)
        vote = hits >= config.k
        self.stats["votes"] += vote

        def accumulate_vote():
            self.acc = accumulate(self.acc, x)

        def close(kind, first, last_index, votes, burst_first):
            self._close(kind, first, last_index, votes, burst_first, slot)

        inside = self.tracker.step(index, vote, last, config, accumulate_vote, close)

        # The floors take the open state after the vote step, before any cut.
        shift = config.tau + FLOOR_SLOW_SHIFT if inside else config.tau
        self.floors = [next_floor(f, e, shift) for f, e in zip(self.floors, envelopes)]
        self.previous = envelopes

    def _close(self, kind, first, last, votes, burst_first, slot):
        chirp = self.chirps[-1]
        segment = Segment(len(self.chirps) - 1, first, last, kind, votes, burst_first,
                          slot, chirp.base, self.acc)
        self.acc = zero_accumulators()
        self._resolve(segment)
        segment.acc = None
        for index in range(first, last + 1):
            self.segment_of[chirp.base + index] = segment
        self.segments.append(segment)
        self.previous_segment = segment

    def _resolve(self, segment):
        timing = self.timing
        # the descriptor queue samples the drain copy at the start of the
        # slot after the closing position
        cycle = (segment.slot + 1) * timing.slot_cycles - 1
        if segment.votes:
            if self.copy_free is not None:
                segment.margin = abs(cycle - self.copy_free)
                segment.drain_free = self.copy_free
            if self.copy_free is None or cycle >= self.copy_free:
                self._own(segment, cycle)
                return
            if segment.burst_first:
                segment.mode = "unrepaired"
                segment.vector = list(ZERO_VECTOR)
                return
        self._inherit(segment)

    def _own(self, segment, cycle):
        timing = self.timing
        segment.shift, words = drain_words(segment.acc)
        segment.vector = solve(words)
        segment.mode = "own"
        self.stats["vector_saturated"] += sum(
            (re == 32767) + (im == 32767) for re, im in segment.vector)

        # drain into a free half, then the solver in drain order
        half = self.drains % timing.halves
        self.drains += 1
        loaded = cycle + 1 + timing.load
        if segment.kind == "tlast":
            loaded += timing.slot_cycles
        start = max(loaded, self.half_free[half])
        self.copy_free = start + timing.drain
        self._stall_solver(self.copy_free - DRAIN_WRITES, self.copy_free)
        solve_start = max(self.copy_free, self.solver_free)
        release = solve_start + timing.release
        self.solving = (solve_start, release, half)
        self.half_free[half] = release + 1
        self.solver_free = solve_start + timing.solve + 1
        segment.vector_ready = self.solver_free

    def _stall_solver(self, first, end):
        # drain writes win the SRAM port, so each one that falls in the
        # solver's reads holds them back a cycle
        if self.solving is None:
            return
        solve_start, release, half = self.solving
        stalls = 0
        while True:
            overlap = max(0, min(end, release + stalls) - max(first, solve_start))
            if overlap == stalls:
                break
            stalls = overlap
        if stalls:
            self.solving = (solve_start, release + stalls, half)
            self.half_free[half] += stalls
            self.solver_free += stalls

    def _inherit(self, segment):
        previous = self.previous_segment
        assert previous is not None and not segment.burst_first
        segment.mode = "unrepaired" if previous.mode == "unrepaired" else "reuse"
        segment.vector = previous.vector
        segment.vector_ready = previous.vector_ready

    # egress

    def output(self):
        self.stats["projected"] = 0
        self.stats["saturated"] = 0
        beats = []
        for position, (tdata, chirp_number, index, _) in enumerate(self.positions):
            chirp = self.chirps[chirp_number]
            segment = self.segment_of[position]
            tuser = 1 if index == 0 else 0
            tlast = 1 if chirp.last_slot is not None and index == chirp.length - 1 else 0
            if segment is not None:
                if (chirp.config.bypass or segment.mode == "unrepaired"
                        or is_zero(segment.vector)):
                    tuser |= 1 << 9
                else:
                    z, saturated = project(unpack(tdata), segment.vector)
                    tdata = pack(z)
                    tuser |= 0xFF << 1
                    self.stats["projected"] += 1
                    self.stats["saturated"] += saturated
            beats.append((tdata, tuser, tlast))
        return beats

    # read side timing, for the queue checks of the case generator

    def read_slots(self):
        """Slot of each position's read with the egress always ready, and the
        slots it waited for its vector."""
        slot_cycles = self.timing.slot_cycles
        slots = []
        waits = []
        for position, (_, chirp_number, index, _) in enumerate(self.positions):
            chirp = self.chirps[chirp_number]
            release = []
            if position + DELAY_SLOTS < len(self.positions):
                release.append(self.positions[position + DELAY_SLOTS][3])
            if chirp.last_slot is not None:
                release.append(chirp.last_slot + DELAY_SLOTS - (chirp.length - 1 - index))
            if not release:
                raise ValueError(f"position {position} is never read: its chirp has no TLAST")
            slot = min(release)
            if slots:
                slot = max(slot, slots[-1] + 1)
            ready = slot
            segment = self.segment_of[position]
            if segment is not None and segment.mode != "unrepaired" and not chirp.config.bypass:
                ready = max(slot, -(-segment.vector_ready // slot_cycles))
            slots.append(ready)
            waits.append(ready - slot)
        return slots, waits

    def occupancy(self, egress_slots=3):
        """Largest chirp queue, descriptor queue and delay-line fill seen."""
        reads, waits = self.read_slots()
        writes = [slot for _, _, _, slot in self.positions]

        chirp_spans = [(chirp.start_slot, reads[chirp.base + chirp.length - 1] + egress_slots)
                       for chirp in self.chirps]
        chirps = max((sum(1 for start, end in chirp_spans if start <= now < end)
                      for now, _ in chirp_spans), default=0)

        descriptor_spans = [(segment.slot, reads[segment.base + segment.last] + 1)
                            for segment in self.segments]
        descriptors = max((sum(1 for start, end in descriptor_spans if start <= now < end)
                           for now, _ in descriptor_spans), default=0)

        unread = 0
        done = 0
        for position, write in enumerate(writes):
            while done < len(reads) and reads[done] < write:
                done += 1
            unread = max(unread, position + 1 - done)

        return {"chirps": chirps, "descriptors": descriptors, "unread": unread,
                "vector_wait": max(waits, default=0)}
