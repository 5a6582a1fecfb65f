# gyrfalcon-pucch receiver model
import os
import sys
from collections import deque
from dataclasses import dataclass, field

import numpy as np

import tables

USERS = 64
JOBS_MAX = 30
BEATS_PER_SUBFRAME = 1008
PRBS = 6
SUBCARRIERS = 12
SOFT_BITS = 48


@dataclass
class Config:
    cell_id: int = 0
    dtx_threshold: int = 0
    dtx_enable: bool = True


@dataclass
class Counters:
    subframes: int = 0
    results: int = 0
    dtx: int = 0
    err_desc: int = 0
    err_ingest: int = 0
    err_pair: int = 0
    err_hop: int = 0

    def bump(self, name):
        setattr(self, name, min(getattr(self, name) + 1, 0xFFFF))


@dataclass
class Half:
    subframe: int
    real: np.ndarray
    imag: np.ndarray


@dataclass
class SubframeParams:
    subframe: int
    data_shift: list
    data_rotation: list


@dataclass
class Job:
    user: int
    rep_index: int
    rep_first: bool
    rep_final: bool
    prb: int
    cover: int
    dmrs_shift: list
    group: list
    hop: int
    window_first: bool
    window_count: int
    rnti: int
    payload_size: int


@dataclass
class JobList:
    params: SubframeParams
    count: int
    received: int = 0
    jobs: list = field(default_factory=list)


@dataclass
class UserState:
    active: bool = False
    expected: int = 0
    repetitions: int = 1
    hop_interval: int = 1
    payload_size: int = 0
    rnti: int = 0
    window_count: int = 0


# RE ingest

class Ingest:
    def __init__(self, counters):
        self.counters = counters
        self.synced = False
        self.beats = []
        self.subframe = 0
        self.halves = deque()

    def beat(self, tdata, tuser, tlast):
        # drop up to and including the next re_tlast after a reset or a missing re_tlast
        if not self.synced:
            if tlast:
                self.synced = True
            return
        if not self.beats:
            self.subframe = tuser
        self.beats.append(tdata)
        count = len(self.beats)

        if count == BEATS_PER_SUBFRAME and not tlast:
            self.counters.bump("err_ingest")
            self.beats = []
            self.synced = False
        elif tlast and count < BEATS_PER_SUBFRAME:
            self.counters.bump("err_ingest")
            self.beats = []
        elif tlast:
            if self.subframe <= 9:
                self.halves.append(unpack_half(self.subframe, self.beats))
            else:
                self.counters.bump("err_ingest")
            self.beats = []


def unpack_half(subframe, beats):
    words = np.array(beats, dtype=np.uint64).reshape(14, PRBS * SUBCARRIERS)
    real = np.empty((2, 14, PRBS * SUBCARRIERS), dtype=np.int64)
    imag = np.empty_like(real)
    for antenna in range(2):
        for part, target in ((0, real), (1, imag)):
            shift = np.uint64(32 * antenna + 16 * part)
            raw = ((words >> shift) & np.uint64(0xFFFF)).astype(np.int64)
            target[antenna] = np.where(raw >= 0x8000, raw - 0x10000, raw)
    return Half(subframe, real, imag)


# Descriptor intake, user table and job lists

class Tracker:
    def __init__(self, counters):
        self.counters = counters
        self.synced = False
        self.users = [UserState() for _ in range(USERS)]
        self.open_list = None
        self.rotation = None
        self.lists = deque()

    def descriptor(self, word):
        kind = word >> 62
        if kind == 3:
            self.rotation = ((word >> 58) & 0xF, [(word >> (2 * i)) & 3 for i in range(10)])
        elif kind == 0:
            self.subframe_descriptor(word)
        elif not self.synced:
            self.counters.bump("err_desc")
        elif kind == 1:
            self.setup_descriptor(word)
        else:
            self.job_descriptor(word)

    def subframe_descriptor(self, word):
        subframe = (word >> 58) & 0xF
        count = (word >> 53) & 0x1F

        # close a list that is still short of its count
        if self.open_list is not None:
            self.counters.bump("err_desc")
            self.close_list()

        rotation = self.rotation
        self.rotation = None
        if subframe > 9 or count > JOBS_MAX:
            self.counters.bump("err_desc")
            return
        self.synced = True

        rotations = [0] * 10
        if rotation is not None and rotation[0] == subframe:
            rotations = rotation[1]
        shifts = [((word >> (4 * i)) & 0xF) % 12 for i in range(10)]
        self.open_list = JobList(SubframeParams(subframe, shifts, rotations), count)
        if count == 0:
            self.close_list()

    def close_list(self):
        self.lists.append(self.open_list)
        self.open_list = None

    def setup_descriptor(self, word):
        user = (word >> 56) & 0x3F
        payload_size = (word >> 42) & 0x1F
        if not 1 <= payload_size <= 22:
            self.counters.bump("err_desc")
            return
        self.users[user] = UserState(
            active=True,
            expected=0,
            repetitions=((word >> 51) & 0x1F) + 1,
            hop_interval=((word >> 47) & 0xF) + 1,
            payload_size=payload_size,
            rnti=(word >> 26) & 0xFFFF,
        )

    def job_descriptor(self, word):
        job_list = self.open_list
        if job_list is None:
            self.counters.bump("err_desc")
            return
        job_list.received += 1
        self.check_job(word, job_list)
        if job_list.received == job_list.count:
            self.close_list()

    def check_job(self, word, job_list):
        user = (word >> 56) & 0x3F
        rep_index = (word >> 51) & 0x1F
        prb = (word >> 48) & 0x7
        cover = (word >> 45) & 0x7
        dmrs_shift = [((word >> (29 + 4 * d)) & 0xF) % 12 for d in range(4)]
        group = [(word >> 24) & 0x1F, (word >> 19) & 0x1F]
        hop = (word >> 18) & 1
        window_first = bool((word >> 17) & 1)
        state = self.users[user]

        # field ranges, then the user's repetition index
        if prb > 5 or cover > 4 or max(group) > 29 or not state.active:
            self.counters.bump("err_desc")
            return
        if rep_index < state.expected:
            self.counters.bump("err_desc")
            return
        if rep_index > state.expected:
            self.counters.bump("err_desc")
            state.active = False
            return

        # window overrun: a window never holds more than the hop interval
        window_first = window_first or rep_index == 0
        if not window_first and state.window_count >= state.hop_interval:
            self.counters.bump("err_hop")
        window_count = 0 if window_first else min(state.window_count, 15)
        state.window_count = 1 if window_first else min(state.window_count + 1, 16)

        final = rep_index == state.repetitions - 1
        job_list.jobs.append(Job(user, rep_index, rep_index == 0, final, prb, cover, dmrs_shift, group,
                                 hop, window_first, window_count, state.rnti, state.payload_size))
        state.expected += 1
        if final:
            state.active = False


# Fixed-point helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def sat18(value):
    return clamp(value, -131071, 131071)


# 12-point transform of dft12, prime-factor 3 x 4

SQRT3_HALF = 3547


def dft12(points, inverse):
    # four-point transforms, t = -j forward and +j inverse
    rows = []
    for n1 in range(3):
        row = []
        for k2 in range(4):
            total_re = 0
            total_im = 0
            for n2 in range(4):
                re, im = points[(4 * n1 + 3 * n2) % 12]
                power = (n2 * k2) % 4
                if inverse:
                    power = (4 - power) % 4
                for _ in range(power):
                    re, im = im, -re
                total_re += re
                total_im += im
            row.append((total_re, total_im))
        rows.append(row)

    # three-point transforms, scaling, rounding and saturation
    output = []
    for k in range(12):
        k1 = k % 3
        k2 = k % 4
        a = rows[0][k2]
        b = rows[1][k2]
        c = rows[2][k2]
        s_re = b[0] + c[0]
        s_im = b[1] + c[1]
        d_re = b[0] - c[0]
        d_im = b[1] - c[1]
        if k1 == 0:
            p_re = 2048 * (2 * a[0] + 2 * s_re)
            p_im = 2048 * (2 * a[1] + 2 * s_im)
        else:
            r = -1 if (k1 == 1) != inverse else 1
            p_re = 2048 * (2 * a[0] - s_re) - r * SQRT3_HALF * d_im
            p_im = 2048 * (2 * a[1] - s_im) + r * SQRT3_HALF * d_re
        output.append((clamp((p_re + 8192) // 16384, -131072, 131071),
                       clamp((p_im + 8192) // 16384, -131072, 131071)))
    return output


# Channel estimation, pass 1

AVERAGE_RECIPROCAL = (1024, 512, 341, 256, 205, 171, 146, 128, 114, 102, 93, 85, 79, 73, 68, 64)


def re_value(half, antenna, symbol, prb, k):
    sc = SUBCARRIERS * prb + k
    return int(half.real[antenna, symbol, sc]), int(half.imag[antenna, symbol, sc])


def turn(value, quarter_turns):
    re, im = value
    for _ in range(quarter_turns % 4):
        re, im = -im, re
    return re, im


def estimate(job, half):
    estimates = []
    for antenna in range(2):
        taps = [[0, 0], [0, 0]]
        for d in range(4):
            slot = d // 2
            symbol = 7 * slot + tables.DMRS_SYMBOLS[d % 2]
            phi = tables.BASE_PHI_12[job.group[slot]]
            shift = job.dmrs_shift[d]

            # remove the base sequence, keep the cyclic shift
            points = [turn(re_value(half, antenna, symbol, job.prb, k), ((1 - phi[k]) // 2) % 4)
                      for k in range(SUBCARRIERS)]
            transform = dft12(points, inverse=True)

            # take the user's taps 0 and 1
            for tau in range(2):
                re, im = transform[(tau - shift) % 12]
                taps[tau][0] += re
                taps[tau][1] += im

        # undo the 45-degree phase and transform the two taps back
        points = [(0, 0)] * 12
        for tau in range(2):
            g_re, g_im = taps[tau]
            points[tau] = (sat18((g_re + g_im + 2) // 4), sat18((g_im - g_re + 2) // 4))
        estimates.append([(sat16(re), sat16(im)) for re, im in dft12(points, inverse=False)])
    return estimates


def fold_estimate(old, fresh, job):
    if job.window_first:
        return fresh
    reciprocal = AVERAGE_RECIPROCAL[job.window_count]
    folded = []
    for antenna in range(2):
        row = []
        for (old_re, old_im), (new_re, new_im) in zip(old[antenna], fresh[antenna]):
            row.append((old_re + ((new_re - old_re) * reciprocal + 512) // 1024,
                        old_im + ((new_im - old_im) * reciprocal + 512) // 1024))
        folded.append(row)
    return folded


# Equalization and despreading, pass 2

COS_TABLE = (16384, 16294, 16026, 15582, 14968, 14189, 13255, 12176, 10963, 9630, 8192, 6664, 5063, 3406, 1713)
SIN_TABLE = (0, 1713, 3406, 5063, 6664, 8192, 9630, 10963, 12176, 13255, 14189, 14968, 15582, 16026, 16294)


def equalize(job, params, half, channel):
    soft = []
    for slot in range(2):
        cover = job.cover if slot == 0 else tables.cover_index_slot1(job.cover)
        points = []
        for k in range(SUBCARRIERS):
            total_re = 0
            total_im = 0
            for nbar, l in enumerate(tables.DATA_SYMBOLS):
                symbol = 7 * slot + l
                index = 5 * slot + nbar

                # combine the antennas by maximum ratio
                m_re = 0
                m_im = 0
                for antenna in range(2):
                    y_re, y_im = re_value(half, antenna, symbol, job.prb, k)
                    e_re, e_im = channel[antenna][k]
                    m_re += y_re * e_re + y_im * e_im
                    m_im += y_im * e_re - y_re * e_im
                z_re = (m_re + 32768) // 65536
                z_im = (m_im + 32768) // 65536

                # remove the cover, the rotation and the cyclic shift
                m = (12 * ((cover * nbar) % 5) + 15 * params.data_rotation[index]
                     + 5 * ((params.data_shift[index] * k) % 12)) % 60
                x, y = turn((z_re, z_im), -(m // 15))
                c = COS_TABLE[m % 15]
                s = SIN_TABLE[m % 15]
                total_re += (x * c + y * s + 8192) // 16384
                total_im += (y * c - x * s + 8192) // 16384
            points.append((sat18(total_re), sat18(total_im)))

        for re, im in dft12(points, inverse=True):
            soft += [sat16(re), sat16(im)]
    return soft


def descramble(soft, cell_id, subframe, rnti):
    sequence = tables.gold_sequence(tables.scrambling_init(cell_id, subframe, rnti), SOFT_BITS)
    return [min(-value, 32767) if bit else value for value, bit in zip(soft, sequence)]


def combine(accumulator, soft):
    return [sat16(a + b) for a, b in zip(accumulator, soft)]


# Dual Reed-Muller decoder

CODEBOOKS = {}


def codebook(size, basis):
    key = (size, basis)
    if key not in CODEBOOKS:
        words = np.arange(1 << size)
        matrix = np.array(basis, dtype=np.int64)[:, :size]
        bits = (words[:, None] >> np.arange(size)[None, :]) & 1
        CODEBOOKS[key] = 1 - 2 * ((bits @ matrix.T) & 1)
    return CODEBOOKS[key]


def soft_codewords(soft, payload_size):
    if payload_size <= 11:
        word = [soft[i] + soft[i + 32] for i in range(16)] + list(soft[16:32])
        return [(word, payload_size)]
    first = [soft[4 * (i // 2) + i % 2] for i in range(24)] + [0] * 8
    second = [soft[4 * (i // 2) + 2 + i % 2] for i in range(24)] + [0] * 8
    first_size = (payload_size + 1) // 2
    return [(first, first_size), (second, payload_size - first_size)]


def decode(soft, payload_size, config, basis=tables.RM_BASIS_32):
    bits = 0
    offset = 0
    peak = 0

    # take the largest correlation, and the smallest word among equals
    for word, size in soft_codewords(soft, payload_size):
        correlation = codebook(size, basis) @ np.array(word, dtype=np.int64)
        best = int(np.argmax(correlation))
        bits |= best << offset
        offset += size
        peak += int(correlation[best])

    dtx = bool(config.dtx_enable) and peak < 32 * config.dtx_threshold
    return (0 if dtx else bits), dtx, peak


# Whole block

class Receiver:
    def __init__(self, config, basis=tables.RM_BASIS_32):
        self.config = config
        self.basis = basis
        self.counters = Counters()
        self.ingest = Ingest(self.counters)
        self.tracker = Tracker(self.counters)
        self.estimates = {}
        self.unknown = set()
        self.undefined = []
        self.accumulators = {}
        self.chain_open = [False] * USERS
        self.results = []
        self.trace = []

    def re_beat(self, tdata, tuser, tlast):
        self.ingest.beat(tdata, tuser, tlast)
        self.pair()

    def descriptor(self, word):
        self.tracker.descriptor(word)
        self.pair()

    def pair(self):
        halves = self.ingest.halves
        lists = self.tracker.lists
        while halves and lists:
            half = halves[0]
            job_list = lists[0]
            if half.subframe == job_list.params.subframe:
                self.process(half, job_list)
                halves.popleft()
                lists.popleft()
                self.counters.bump("subframes")
            elif (job_list.params.subframe - half.subframe) % 10 in range(1, 6):
                halves.popleft()
                self.counters.bump("err_pair")
            else:
                for job in job_list.jobs:
                    self.chain_open[job.user] = False
                lists.popleft()
                self.counters.bump("err_pair")

    def process(self, half, job_list):
        params = job_list.params

        # pass 1 over every job, then pass 2
        for job in job_list.jobs:
            key = (job.user, job.hop)
            if job.window_first:
                self.unknown.discard(key)
            elif key not in self.estimates:
                self.unknown.add(key)
                self.estimates[key] = [[(0, 0)] * SUBCARRIERS] * 2
            self.estimates[key] = fold_estimate(self.estimates.get(key), estimate(job, half), job)

        for job in job_list.jobs:
            key = (job.user, job.hop)

            # a later repetition of a lost transmission restarts the sums and sends no result
            lost = not job.rep_first and not self.chain_open[job.user]
            self.chain_open[job.user] |= job.rep_first
            if key in self.unknown and not lost:
                self.undefined.append(key)

            soft = equalize(job, params, half, self.estimates[key])
            soft = descramble(soft, self.config.cell_id, params.subframe, job.rnti)
            self.trace.append((params.subframe, job.user, job.rep_index, soft))
            if job.rep_first or lost:
                total = soft
            else:
                total = combine(self.accumulators.get(job.user, [0] * SOFT_BITS), soft)
            if job.rep_final and not lost:
                self.decode_slot(job, params.subframe, total)
            else:
                self.accumulators[job.user] = total

    def decode_slot(self, job, subframe, soft):
        bits, dtx, peak = decode(soft, job.payload_size, self.config, self.basis)
        metric = peak // 4096
        header = (1 << 31) | (job.user << 25) | (subframe << 21) | (job.payload_size << 16) | (int(dtx) << 15)
        payload = (metric << 22) | bits
        self.results += [header, payload]
        self.counters.bump("results")
        if dtx:
            self.counters.bump("dtx")


def run(config, re_beats, descriptors, basis=tables.RM_BASIS_32):
    receiver = Receiver(config, basis)
    for beat in re_beats:
        receiver.re_beat(*beat)
    for word in descriptors:
        receiver.descriptor(word)
    return receiver


# Case files written by gen_cases.py

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def replay(folder):
    meta = read_hex(folder + "/meta.hex")
    config = Config(cell_id=meta[3], dtx_threshold=meta[4], dtx_enable=bool(meta[5] & 1))
    receiver = Receiver(config)
    for word in read_hex(folder + "/re.hex"):
        receiver.re_beat(word & ((1 << 64) - 1), (word >> 64) & 0xF, (word >> 68) & 1)
    for word in read_hex(folder + "/job.hex"):
        receiver.descriptor(word)
    counters = receiver.counters
    got = [counters.subframes, counters.results, counters.dtx, counters.err_desc, counters.err_ingest,
           counters.err_pair, counters.err_hop]
    counters_ok = all(want in (0xFFFFFFFF, value) for want, value in zip(meta[6:13], got))
    return receiver.results == read_hex(folder + "/expect.hex") and counters_ok, len(receiver.results) // 2


# Self-test

GOLD_FIGURES = (
    # 3GPP TS 38.211, 5.2.1 defines the same generator, and the MATLAB 5G Toolbox reference page
    # for nrPDSCHPRBS lists its first outputs for NID 17, RNTI 120 and codeword 0.
    ((120 << 15) + 17, (0, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 0, 1, 1, 1)),
    # MATLAB LTE Toolbox reference page for ltePRBS, unsigned example
    (162, (1, 0, 1, 1)),
    # MATLAB LTE Toolbox reference page for ltePDCCHPRBS, RMC R.0 in subframe 0
    (0, (0, 0, 0, 0, 0, 0, 1)),
)


class SelfTest:
    def __init__(self):
        import transmitter
        self.tx = transmitter
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail=""):
        print("%-48s %s %s" % (name, "pass" if ok else "FAIL", detail), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    # build a stream from host subframes and run the receiver over it
    def run_plans(self, cell, plans_by_subframe, noise_rms, seed, basis=tables.RM_BASIS_32):
        tx = self.tx
        rng = np.random.default_rng(seed)
        host = tx.Host(cell)
        beats = [(0, 0, 1)]
        descriptors = []
        sent = []
        for subframe, plans in plans_by_subframe:
            for plan in plans:
                host.start(plan)
                sent.append(plan)
            step = host.subframe(subframe)
            descriptors += step.descriptors
            real, imag = tx.receive_subframe(step.transmissions, noise_rms, rng)
            words = tx.pack_beats(real, imag)
            beats += [(word, subframe, int(n == len(words) - 1)) for n, word in enumerate(words)]
        receiver = run(Config(cell.cell_id, 0, True), beats, descriptors, basis)
        return receiver, sent

    def matches(self, receiver, sent):
        decoded = {}
        for index in range(0, len(receiver.results), 2):
            header, payload = receiver.results[index:index + 2]
            decoded[(header >> 25) & 0x3F] = payload & 0x3FFFFF
        wrong = [plan.user for plan in sent if decoded.get(plan.user) != plan.payload]
        return len(sent) - len(wrong), wrong

    # every payload size on a flat channel, where each soft bit must agree with the decision
    def payload_sizes(self, basis=tables.RM_BASIS_32):
        tx = self.tx
        rng = np.random.default_rng(7)
        cell = tx.Cell(301)
        schedule = []
        for size in range(1, 23):
            plan = tx.UserPlan(user=size, payload_size=size, payload=int(rng.integers(0, 1 << size)),
                               rnti=int(rng.integers(1, 0xFFF4)), repetitions=1, hop_interval=1,
                               prbs=(size % 6, 0), cover=size % 5, channels=(tx.Channel.flat(),) * 2)
            schedule.append((size % 10, [plan]))
        receiver, sent = self.run_plans(cell, schedule, 0.0, 8, basis)
        good, wrong = self.matches(receiver, sent)
        for (_, user, _, soft) in receiver.trace:
            _, _, peak = decode(soft, user, Config(), basis)
            total = sum(abs(value) for word, _ in soft_codewords(soft, user) for value in word)
            if peak != total and user not in wrong:
                wrong.append(user)
        return len(sent) - len(wrong), wrong

    def gold(self):
        for c_init, figure in GOLD_FIGURES:
            got = tuple(tables.gold_sequence(c_init, len(figure)))
            self.report("gold sequence, c_init %d" % c_init, got == figure)

    def single_user(self):
        good, wrong = self.payload_sizes()
        self.report("single user, payload sizes 1 to 22, no noise", not wrong, "%d of 22 exact" % good)

    def five_users(self):
        tx = self.tx
        rng = np.random.default_rng(11)
        cell = tx.Cell(95)
        plans = []
        for cover in range(5):
            size = (4, 9, 13, 18, 22)[cover]
            plans.append(tx.UserPlan(user=10 + cover, payload_size=size,
                                     payload=int(rng.integers(0, 1 << size)), rnti=int(rng.integers(1, 0xFFF4)),
                                     repetitions=1, hop_interval=1, prbs=(2, 2), cover=cover,
                                     channels=(tx.Channel.random(rng),) * 2))
        good, wrong = self.matches(*self.run_plans(cell, [(4, plans)], 0.0, 12))
        self.report("five users on one PRB, two-tap channels", not wrong, "%d of 5" % good)

    def repetition_sum(self):
        tx = self.tx
        rng = np.random.default_rng(13)
        cell = tx.Cell(402)
        plan = tx.UserPlan(user=33, payload_size=20, payload=int(rng.integers(0, 1 << 20)), rnti=0x4A21,
                           repetitions=8, hop_interval=4, prbs=(1, 4), cover=3,
                           channels=(tx.Channel.random(rng), tx.Channel.random(rng)), amplitude=300.0)
        schedule = [(subframe, [plan] if subframe == 0 else []) for subframe in range(8)]
        receiver, sent = self.run_plans(cell, schedule, 600.0, 14)
        good, wrong = self.matches(receiver, sent)
        traces = [soft for (_, user, _, soft) in receiver.trace if user == 33]
        single_errors = []
        for soft in traces:
            bits, _, _ = decode(soft, 20, Config())
            single_errors.append(bits != plan.payload)
        self.report("scrambled repetition sum, 8 subframes", not wrong,
                    "%d of 8 single subframes wrong" % sum(single_errors))

    # Run the committed case files again and compare. The folders are those
    # that the case generator writes, because tests/cases also holds the
    # mutant patches of the equivalence proofs.
    def case_files(self, root):
        import gen_cases
        folders = [os.path.join(root, generator.__name__) for generator in gen_cases.GENERATORS]
        if not folders:
            self.report("case files under tests/cases", False, "no case generators found")
        for folder in folders:
            if not os.path.isdir(folder):
                self.report("case %s" % os.path.relpath(folder, root), False, "folder missing")
                continue
            parts = [folder] + sorted(os.path.join(folder, name) for name in os.listdir(folder)
                                      if name.startswith("part"))
            for part in parts:
                ok, results = replay(part)
                self.report("case %s" % os.path.relpath(part, root), ok, "%d results" % results)

    def bad_table(self):
        basis = [list(row) for row in tables.RM_BASIS_32]
        basis[5][3] ^= 1
        good, wrong = self.payload_sizes(tuple(tuple(row) for row in basis))
        print("%-48s %s %d of 22 exact" % ("  same check, one basis entry wrong", "FAIL" if wrong else "pass", good))
        self.report("wrong basis entry is caught", bool(wrong))


def self_test():
    test = SelfTest()
    print("model self-test", flush=True)
    test.gold()
    test.single_user()
    test.five_users()
    test.repetition_sum()
    test.bad_table()
    test.case_files(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    print("%d passed, %d failed" % (test.passed, test.failed))
    return 1 if test.failed else 0


if __name__ == "__main__":
    sys.exit(self_test())
