from types import SimpleNamespace

import numpy as np

FFT_POINTS = 4096
CIR_POINTS = 2048
PRBS = 273
SUBCARRIERS = 12 * PRBS
FREQ_OFFSET = 1638
COMB_POINTS = 1638
LAST_PRB = 272

SLOT_SAMPLES = 61440
SLOTS_PER_FRAME = 20
HYPERFRAME_SAMPLES = 8192
HYPERFRAME_WORDS = 24576
BASIC_FRAME_WORDS = 96
CONTROL_WORDS = 6
CARRIER_WORDS = 15
SAMPLES_PER_BASIC_FRAME = 32
LONG_CP = 352
SHORT_CP = 288
COMMIT_MARGIN = 512
GOLD_NC = 1600

ATAN_TABLE = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
              10430, 5215, 2608, 1304, 652, 326, 163, 81]
CORDIC_X0 = 159183


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


SATURATION = {"count": 0}


def sat16(value):
    value = np.asarray(value)
    SATURATION["count"] += int(np.count_nonzero((value < -32768) | (value > 32767)))
    return np.clip(value, -32768, 32767)


def bitrev(x, bits):
    x = np.asarray(x, dtype=np.int64)
    out = np.zeros_like(x)
    for b in range(bits):
        out |= ((x >> b) & 1) << (bits - 1 - b)
    return out


# TWIDDLE TABLE

def cordic_entry(r):
    x, y, z = CORDIC_X0, 0, r * 4096
    for i, angle in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
        assert -(1 << 24) <= z < (1 << 24)
    return (x + 4) >> 3, (y + 4) >> 3


def quarter_table():
    pairs = [cordic_entry(r) for r in range(1024)]
    return (np.array([p[0] for p in pairs], dtype=np.int64),
            np.array([p[1] for p in pairs], dtype=np.int64))


def fold_table(cos_quarter, sin_quarter):
    e = np.arange(4096)
    q = e >> 10
    c = cos_quarter[e & 1023]
    s = sin_quarter[e & 1023]
    cos_full = np.select([q == 0, q == 1, q == 2, q == 3], [c, -s, -c, s])
    sin_full = np.select([q == 0, q == 1, q == 2, q == 3], [s, c, -s, -c])
    return cos_full.astype(np.int64), sin_full.astype(np.int64)


COS_QUARTER, SIN_QUARTER = quarter_table()
COS, SIN = fold_table(COS_QUARTER, SIN_QUARTER)


# TRANSFORMS

def dif(re, im, inverse, scale):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    points = len(re)
    stages = points.bit_length() - 1
    step = FFT_POINTS // points
    for t in range(stages):
        sh = (scale >> t) & 1
        half = points >> (t + 1)
        vr = re.reshape(-1, 2, half)
        vi = im.reshape(-1, 2, half)
        e = (np.arange(half) << t) * step
        c = COS[e]
        s = SIN[e]
        ar, br = vr[:, 0, :], vr[:, 1, :]
        ai, bi = vi[:, 0, :], vi[:, 1, :]
        dr = ar - br
        di = ai - bi
        if inverse:
            pr = dr * c - di * s
            pi = di * c + dr * s
        else:
            pr = dr * c + di * s
            pi = di * c - dr * s
        sum_r = sat16(rnd(ar + br, sh))
        sum_i = sat16(rnd(ai + bi, sh))
        vr[:, 1, :] = sat16(rnd(pr, 15 + sh))
        vi[:, 1, :] = sat16(rnd(pi, 15 + sh))
        vr[:, 0, :] = sum_r
        vi[:, 0, :] = sum_i
    return re, im


def dit(re, im, scale):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    points = len(re)
    stages = points.bit_length() - 1
    step = FFT_POINTS // points
    for t in range(stages):
        sh = (scale >> t) & 1
        half = 1 << t
        vr = re.reshape(-1, 2, half)
        vi = im.reshape(-1, 2, half)
        e = (np.arange(half) << (stages - 1 - t)) * step
        c = COS[e]
        s = SIN[e]
        ar, br = vr[:, 0, :].copy(), vr[:, 1, :]
        ai, bi = vi[:, 0, :].copy(), vi[:, 1, :]
        pr = rnd(br * c + bi * s, 15)
        pi = rnd(bi * c - br * s, 15)
        vr[:, 0, :] = sat16(rnd(ar + pr, sh))
        vi[:, 0, :] = sat16(rnd(ai + pi, sh))
        vr[:, 1, :] = sat16(rnd(ar - pr, sh))
        vi[:, 1, :] = sat16(rnd(ai - pi, sh))
    return re, im


BITREV_12 = bitrev(np.arange(FFT_POINTS), 12)
BITREV_11 = bitrev(np.arange(CIR_POINTS), 11)


# GOLD SEQUENCE

def gold(c_init, length):
    total = GOLD_NC + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    for k in range(31):
        x2[k] = (c_init >> k) & 1
    for k in range(total):
        x1[k + 31] = x1[k + 3] ^ x1[k]
        x2[k + 31] = x2[k + 3] ^ x2[k + 2] ^ x2[k + 1] ^ x2[k]
    return (x1[GOLD_NC:total] ^ x2[GOLD_NC:total]).astype(np.int64)


def dmrs_c_init(n_id, n_scid, slot, symbol):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % (1 << 31)


def pilots(n_id, n_scid, slot, symbol):
    g = gold(dmrs_c_init(n_id, n_scid, slot, symbol), 2 * CIR_POINTS)
    return 1 - 2 * g[0::2], 1 - 2 * g[1::2]


# TABLE WORDS

class User:
    def __init__(self, word):
        self.word = word
        self.start = word & 0x1FF
        self.count = (word >> 9) & 0x1FF
        self.valid = bool((word >> 18) & 1)
        self.continuing = bool((word >> 19) & 1)
        self.pre = (word >> 20) & 0x3F
        self.post = (word >> 26) & 0x3F

    def prbs(self):
        last = min(self.start + self.count - 1, LAST_PRB)
        if self.count == 0 or self.start > last:
            return None
        return self.start, last - self.start + 1


def user_word(start, count, valid=True, continuing=False, pre=0, post=0):
    return (start | count << 9 | int(valid) << 18 | int(continuing) << 19
            | pre << 20 | post << 26)


def slot_word(n_id, n_scid, comb, dmrs_symbols):
    mask = 0
    for symbol in dmrs_symbols:
        mask |= 1 << symbol
    return n_id | n_scid << 16 | comb << 17 | mask << 18


def lane_word(enabled=True, rotation=True, upper=0):
    return int(enabled) | int(rotation) << 1 | upper << 2


class Table:
    def __init__(self, words):
        self.words = list(words)
        slot = self.words[0]
        self.n_id = slot & 0xFFFF
        self.n_scid = (slot >> 16) & 1
        self.comb = (slot >> 17) & 1
        self.dmrs_mask = (slot >> 18) & 0x3FFF
        self.users = [User(self.words[1]), User(self.words[2])]
        self.scale_fft = self.words[3] & 0xFFF
        self.scale_cir = self.words[4] & 0x3FFFFF
        self.enabled = bool(self.words[5] & 1)
        self.rotation = bool((self.words[5] >> 1) & 1)
        self.threshold = (self.words[5] >> 24) & 0xFF

    def any_valid(self):
        return any(u.valid for u in self.users)


# LANE DATA PATH

def ingest(samples, long_cp):
    cp = LONG_CP if long_cp else SHORT_CP
    kept = np.asarray(samples[cp:cp + FFT_POINTS], dtype=np.int64)
    re = ((kept & 0x7FFF) ^ 0x4000) - 0x4000
    im = (((kept >> 15) & 0x7FFF) ^ 0x4000) - 0x4000
    return re, im


def forward_transform(re, im, table):
    xr, xi = dif(re, im, False, table.scale_fft)
    return xr[BITREV_12], xi[BITREV_12]


def allocated_comb(table):
    used = np.zeros(CIR_POINTS, dtype=bool)
    m = np.arange(CIR_POINTS)
    for user in table.users:
        span = user.prbs() if user.valid else None
        if span is None:
            continue
        prb = m // 6
        used |= (prb >= span[0]) & (prb < span[0] + span[1])
    used &= m < COMB_POINTS
    return used


def correlate(xr, xi, table, slot, symbol):
    m = np.arange(CIR_POINTS)
    bins = (2 * m + table.comb - FREQ_OFFSET) % FFT_POINTS
    x_re = xr[bins]
    x_im = xi[bins]
    p_re, p_im = pilots(table.n_id, table.n_scid, slot, symbol)
    y_re = sat16(rnd(x_re * p_re + x_im * p_im, 1))
    y_im = sat16(rnd(x_im * p_re - x_re * p_im, 1))
    used = allocated_comb(table)
    return np.where(used, y_re, 0), np.where(used, y_im, 0)


def peak_search(prof_re, prof_im):
    power = prof_re * prof_re + prof_im * prof_im
    ranges = [np.concatenate([np.arange(0, 512), np.arange(1536, 2048)]),
              np.arange(512, 1536)]
    peaks = []
    for points in ranges:
        peaks.append(int(points[np.argmax(power[points])]))
    delays = [peaks[0] - 2048 if peaks[0] >= 1024 else peaks[0], peaks[1] - 1024]
    return peaks, delays


def window_mask(table, peaks):
    n = np.arange(CIR_POINTS)
    keep = np.zeros(CIR_POINTS, dtype=bool)
    for u, user in enumerate(table.users):
        if user.valid:
            keep |= ((n - peaks[u] + user.pre) % CIR_POINTS) <= user.pre + user.post
    return keep


# NOISE THRESHOLD (ECO)

def noise_floor(prof_re, prof_im, keep):
    # Sum and number of the points outside both windows, each point once
    power = prof_re * prof_re + prof_im * prof_im
    outside = ~keep
    return int(power[outside].sum()), int(np.count_nonzero(outside))


def noise_threshold(total, count, multiple):
    # Least power that is kept: ceil(M S / (16 C)), exact
    return -(-(multiple * total) // (16 * count))


def noise_gate(prof_re, prof_im, keep, multiple):
    total, count = noise_floor(prof_re, prof_im, keep)
    threshold = noise_threshold(total, count, multiple)
    power = prof_re * prof_re + prof_im * prof_im
    return keep & (power >= threshold), SimpleNamespace(total=total, count=count, threshold=threshold)


def dmrs_path(xr, xi, table, slot, symbol, eco=False):
    result = SimpleNamespace()
    y_re, y_im = correlate(xr, xi, table, slot, symbol)
    pos_re, pos_im = dif(y_re, y_im, True, table.scale_cir & 0x7FF)
    prof_re = pos_re[BITREV_11]
    prof_im = pos_im[BITREV_11]
    peaks, delays = peak_search(prof_re, prof_im)
    keep = window_mask(table, peaks)
    result.window = keep
    result.floor = None
    if eco and table.threshold:
        keep, result.floor = noise_gate(prof_re, prof_im, keep, table.threshold)
    keep_pos = keep[BITREV_11]
    resp_re, resp_im = dit(np.where(keep_pos, pos_re, 0), np.where(keep_pos, pos_im, 0),
                           (table.scale_cir >> 11) & 0x7FF)
    result.corr = (y_re, y_im)
    result.profile = (prof_re, prof_im)
    result.peaks = peaks
    result.delays = delays
    result.keep = keep
    result.response = (resp_re, resp_im)
    return result


def rotation_factors(first, count, delay):
    n_even = np.arange(first, first + count, 2)
    e = ((n_even - FREQ_OFFSET) * delay) % FFT_POINTS
    q_re = COS[e]
    q_im = SIN[e]
    d = delay % FFT_POINTS
    c, s = COS[d], SIN[d]
    odd_re = sat16(rnd(q_re * c - q_im * s, 15))
    odd_im = sat16(rnd(q_im * c + q_re * s, 15))
    f_re = np.empty(count, dtype=np.int64)
    f_im = np.empty(count, dtype=np.int64)
    f_re[0::2], f_im[0::2] = q_re, q_im
    f_re[1::2], f_im[1::2] = odd_re, odd_im
    return f_re, f_im


def data_res(xr, xi, first, count, delay):
    n = np.arange(first, first + count)
    bins = (n - FREQ_OFFSET) % FFT_POINTS
    x_re = xr[bins]
    x_im = xi[bins]
    if delay is None:
        return x_re, x_im
    q_re, q_im = rotation_factors(first, count, delay)
    return (sat16(rnd(x_re * q_re - x_im * q_im, 15)),
            sat16(rnd(x_im * q_re + x_re * q_im, 15)))


def response_res(resp_re, resp_im, comb, first, count):
    n = np.arange(first, first + count)
    on = (n % 2) == comb
    return np.where(on, resp_re[n >> 1], 0), np.where(on, resp_im[n >> 1], 0)


def descriptor(frame, slot, symbol, user, dmrs, rotated, start, count, delay=0):
    return (frame | slot << 8 | symbol << 13 | user << 17 | int(dmrs) << 18
            | int(rotated) << 19 | start << 20 | count << 29 | (delay & 0x3FF) << 38)


def pack_beats(re, im):
    words = ((im.astype(np.int64) & 0xFFFF) << 16) | (re.astype(np.int64) & 0xFFFF)
    return [int(words[k]) | int(words[k + 1]) << 32 for k in range(0, len(words), 2)]


class Section:
    def __init__(self, desc, re, im):
        self.desc = desc
        self.re = re
        self.im = im

    @property
    def frame(self):
        return self.desc & 0xFF

    @property
    def slot(self):
        return (self.desc >> 8) & 0x1F

    @property
    def symbol(self):
        return (self.desc >> 13) & 0xF

    @property
    def user(self):
        return (self.desc >> 17) & 1

    @property
    def dmrs(self):
        return (self.desc >> 18) & 1

    @property
    def rotated(self):
        return (self.desc >> 19) & 1

    @property
    def start(self):
        return (self.desc >> 20) & 0x1FF

    @property
    def count(self):
        return (self.desc >> 29) & 0x1FF

    @property
    def delay(self):
        field = (self.desc >> 38) & 0x3FF
        return field - 1024 if field >= 512 else field

    def beats(self):
        return pack_beats(self.re, self.im)


# LANE

class SymbolInFlight:
    def __init__(self, table, symbol, slot, frame, long_cp, first_after_promotion):
        self.table = table
        self.symbol = symbol
        self.slot = slot
        self.frame = frame
        self.long_cp = long_cp
        self.first_after_promotion = first_after_promotion
        self.dmrs = bool((table.dmrs_mask >> symbol) & 1)
        self.length = (LONG_CP if long_cp else SHORT_CP) + FFT_POINTS
        self.samples = []


class Lane:
    # eco selects the lane of the noise threshold ECO, which reads bits 31 to 24 of the lane word.
    def __init__(self, number=0, eco=False):
        self.number = number
        self.eco = eco
        self.sections = []
        self.symbols = []
        self.lock = False
        self.reset()

    def reset(self):
        self.next_words = [0] * 6
        self.active = Table([0] * 6)
        self.target = None
        self.promoted = False
        self.held_delay = [0, 0]
        self.held_valid = [False, False]
        self.ready = False
        self.receiving = None

    def set_ready(self):
        self.ready = True

    def set_lock(self, level):
        if not level:
            self.held_valid = [False, False]
            self.abandon()
        self.lock = bool(level)

    # A symbol abandoned by lock loss or by the next start is dropped, and a promotion mark that it
    # carried passes on to the next stored symbol.
    def abandon(self):
        if self.receiving is not None and self.receiving.first_after_promotion:
            self.promoted = True
        self.receiving = None

    def promote(self):
        self.active = Table(self.next_words)
        self.target = None
        self.promoted = True

    def cfg(self, addr, data):
        if addr < 6:
            self.next_words[addr] = data & 0xFFFFFFFF
        elif addr == 6:
            if (data >> 5) & 1:
                self.promote()
            else:
                self.target = data & 0x1F

    def sample(self, iq, start=None):
        if start is not None:
            symbol, slot, frame, long_cp = start
            self.abandon()
            if self.target is not None and slot == self.target:
                self.promote()
            table = self.active
            if self.ready and self.lock and table.enabled and table.any_valid():
                self.receiving = SymbolInFlight(table, symbol, slot, frame, long_cp, self.promoted)
                self.promoted = False
        if self.receiving is None:
            return
        self.receiving.samples.append(iq)
        if len(self.receiving.samples) == self.receiving.length:
            done = self.receiving
            self.receiving = None
            self.process(done)

    def process(self, sym):
        table = sym.table
        if sym.first_after_promotion:
            for u, user in enumerate(table.users):
                if not user.continuing:
                    self.held_valid[u] = False
        re, im = ingest(sym.samples, sym.long_cp)
        xr, xi = forward_transform(re, im, table)
        record = {"symbol": sym.symbol, "slot": sym.slot, "frame": sym.frame,
                  "dmrs": sym.dmrs, "fft": (xr, xi)}
        if sym.dmrs:
            result = dmrs_path(xr, xi, table, sym.slot, sym.symbol, self.eco)
            record["dmrs_result"] = result
            for u, user in enumerate(table.users):
                if user.valid:
                    self.held_delay[u] = result.delays[u]
                    self.held_valid[u] = True
        else:
            delays = [self.held_delay[u] if self.held_valid[u] else None for u in range(2)]
            record["delays"] = delays
        if sym.dmrs:
            spans = [user.prbs() for user in table.users if user.valid]
            spans = [span for span in spans if span is not None]
            if spans:
                low = min(span[0] for span in spans)
                high = max(span[0] + span[1] for span in spans)
                res_re, res_im = response_res(*result.response, table.comb, 12 * low, 12 * (high - low))
                desc = descriptor(sym.frame, sym.slot, sym.symbol, 0, True, False, low, high - low)
                self.sections.append(Section(desc, res_re, res_im))
        else:
            for u, user in enumerate(table.users):
                span = user.prbs() if user.valid else None
                if span is None:
                    continue
                first = 12 * span[0]
                count = 12 * span[1]
                delay = delays[u] if table.rotation else None
                res_re, res_im = data_res(xr, xi, first, count, delay)
                desc = descriptor(sym.frame, sym.slot, sym.symbol, u, False, delay is not None,
                                  span[0], span[1], 0 if delay is None else delay)
                self.sections.append(Section(desc, res_re, res_im))
        self.symbols.append(record)


# BLOCK FLOATING POINT AND PACKETS

def prb_exponent(values):
    for e in range(8):
        shifted = values >> e
        if shifted.min() >= -256 and shifted.max() <= 255:
            return e
    return 7


def compress_prb(re, im):
    values = np.empty(24, dtype=np.int64)
    values[0::2] = re
    values[1::2] = im
    e = prb_exponent(values)
    bits = 0
    for v in values:
        bits = (bits << 9) | (int(v >> e) & 0x1FF)
    return e, bits.to_bytes(27, "big")


def packet_bytes(section, lane, sequence):
    n = section.count
    head = bytearray(16)
    head[0] = 0x10
    head[1] = 0x00
    head[2:4] = (12 + 28 * n).to_bytes(2, "big")
    head[4:6] = lane.to_bytes(2, "big")
    head[6] = sequence & 0xFF
    head[7] = 0x80
    head[8] = 0x10
    head[9] = section.frame
    timing = (section.slot >> 1) << 12 | (section.slot & 1) << 6 | section.symbol
    head[10:12] = timing.to_bytes(2, "big")
    section_id = (section.delay & 0x3FF) << 2 | 2 * section.dmrs + section.user
    start = section.start
    head[12] = (section_id >> 4) & 0xFF
    head[13] = (section_id & 0xF) << 4 | ((start >> 8) & 3)
    head[14] = start & 0xFF
    head[15] = n if n <= 255 else 0
    body = bytearray()
    for p in range(n):
        e, mantissas = compress_prb(section.re[12 * p:12 * p + 12], section.im[12 * p:12 * p + 12])
        body.append(e)
        body += mantissas
    return bytes(head + body)


def packet_beats(data):
    beats = []
    for k in range(0, len(data), 8):
        chunk = data[k:k + 8]
        keep = (1 << len(chunk)) - 1
        beats.append((keep, int.from_bytes(chunk.ljust(8, b"\0"), "little")))
    return beats


# CPRI LINK AND SYMBOL TIMING

def symbol_at(offset):
    if offset == 0:
        return 0
    if offset >= LONG_CP + FFT_POINTS and (offset - LONG_CP - FFT_POINTS) % (SHORT_CP + FFT_POINTS) == 0:
        return 1 + (offset - LONG_CP - FFT_POINTS) // (SHORT_CP + FFT_POINTS)
    return None


def symbol_offset(symbol):
    if symbol == 0:
        return 0
    return LONG_CP + FFT_POINTS + (SHORT_CP + FFT_POINTS) * (symbol - 1)


def sample_bits(j):
    return (30 * j) // 64, (30 * j + 29) // 64


class Link:
    def __init__(self, number):
        self.number = number
        self.locked = False
        self.alarm = False
        self.count = 0
        self.hfn = 0
        self.bfn = 0
        self.field = 0
        self.pending = None

    def position(self):
        # Three words carry one sample on average. Commit cases keep well away from the limits,
        # so this is exact enough for the refusal rules.
        return HYPERFRAME_SAMPLES * self.hfn + self.count // 3

    def current_slot(self):
        return (self.position() // SLOT_SAMPLES) % SLOTS_PER_FRAME

    def remaining(self):
        return SLOT_SAMPLES - self.position() % SLOT_SAMPLES


class Top:
    def __init__(self, eco=False):
        self.lanes = [Lane(n, eco) for n in range(8)]
        self.links = [Link(0), Link(1)]
        self.shadow = {0x100: 0, 0x104: 0, 0x108: 0, 0x10C: 0, 0x110: 0}
        for n in range(8):
            self.shadow[0x120 + 4 * n] = 0
        self.active_table = None
        self.pending_table = None
        self.last_target = 0
        self.refused = 0
        self.sequence = [0] * 8
        self.packets = []
        for lane in self.lanes:
            lane.set_ready()

    # APB

    def pending(self):
        return any(link.locked and link.pending is not None for link in self.links)

    def status(self):
        value = 0
        for k, link in enumerate(self.links):
            value |= int(link.locked) << k
            value |= int(link.alarm) << (2 + k)
        for n, lane in enumerate(self.lanes):
            value |= int(lane.ready) << (4 + n)
        value |= int(self.pending()) << 12
        return value

    def apb_read(self, addr):
        if addr == 0x000:
            return 0x46484757, False
        if addr == 0x004:
            return self.status(), False
        if addr == 0x008:
            return self.last_target | int(self.pending()) << 8, False
        if addr == 0x00C:
            return self.refused, False
        if 0x010 <= addr < 0x030 and addr % 4 == 0:
            return 0, False
        if addr in self.shadow:
            return self.shadow[addr], False
        return 0, True

    def apb_write(self, addr, data):
        if addr == 0x008:
            return not self.commit(data & 0x1F)
        if addr in self.shadow:
            mask = {0x10C: 0xFFF, 0x110: 0x3FFFFF}.get(addr, 0xFFFFFFFF)
            self.shadow[addr] = data & mask
            return False
        return True

    def commit_refused(self, target):
        if target >= SLOTS_PER_FRAME:
            return "target"
        if self.pending():
            return "pending"
        for link in self.links:
            if not link.locked:
                continue
            distance = (target - link.current_slot()) % SLOTS_PER_FRAME
            if distance == 0 or distance > 10:
                return "distance"
            if distance == 1 and link.remaining() < COMMIT_MARGIN:
                return "margin"
        return None

    def commit(self, target):
        if self.commit_refused(target) is not None:
            self.refused = min(self.refused + 1, 65535)
            return False
        # A pending table that no locked link waits for is replaced and never runs.
        self.pending_table = dict(self.shadow)
        self.last_target = target
        for link in self.links:
            link.pending = target if link.locked else None
            if link.locked:
                self.write_lanes(link, self.pending_table, target, at_once=False)
        return True

    def promote_pending(self):
        if self.pending_table is not None:
            self.active_table = self.pending_table
            self.pending_table = None

    def lane_words(self, table, n):
        if table is None:
            return [0] * 6
        return [table[0x100], table[0x104], table[0x108], table[0x10C], table[0x110],
                table[0x120 + 4 * n]]

    def write_lanes(self, link, table, target, at_once):
        for a in range(4):
            n = 4 * link.number + a
            for addr, word in enumerate(self.lane_words(table, n)):
                self.lanes[n].cfg(addr, word)
            self.lanes[n].cfg(6, target | int(at_once) << 5)

    def relock(self, link):
        # A pending table whose target is 1 to 10 slots ahead of the link waits for it in the
        # lanes too. Otherwise its slot has begun or passed on this link, so it runs at once.
        ahead = 1 <= (self.last_target - link.current_slot()) % SLOTS_PER_FRAME <= 10
        if self.pending_table is not None and not ahead:
            self.promote_pending()
        self.write_lanes(link, self.active_table, self.last_target, at_once=True)
        if self.pending_table is not None:
            link.pending = self.last_target
            self.write_lanes(link, self.pending_table, self.last_target, at_once=False)

    # CPRI

    def drop_lock(self, link):
        link.locked = False
        link.alarm = True
        link.pending = None
        for a in range(4):
            self.lanes[4 * link.number + a].set_lock(0)

    def word(self, k, hfs, data):
        link = self.links[k]
        if link.locked:
            link.count += 1
            expected = link.count == HYPERFRAME_WORDS
            if hfs != expected:
                self.drop_lock(link)
                return
            if hfs:
                link.count = 0
                link.hfn = data & 0xFF
                link.bfn = (data >> 8) & 0xFFF
        elif hfs:
            link.locked = True
            link.alarm = False
            link.count = 0
            link.hfn = data & 0xFF
            link.bfn = (data >> 8) & 0xFFF
            for a in range(4):
                self.lanes[4 * k + a].set_lock(1)
            if self.active_table is not None or self.pending_table is not None:
                self.relock(link)
        else:
            return
        self.deliver(link, data)

    def deliver(self, link, data):
        basic_frame = link.count // BASIC_FRAME_WORDS
        index = link.count % BASIC_FRAME_WORDS - CONTROL_WORDS
        if index < 0 or index >= 4 * CARRIER_WORDS:
            return
        carrier = index // CARRIER_WORDS
        k = index % CARRIER_WORDS
        if k == 0:
            link.field = 0
        link.field |= data << (64 * k)
        for j in range(SAMPLES_PER_BASIC_FRAME):
            if sample_bits(j)[1] != k:
                continue
            iq = (link.field >> (30 * j)) & 0x3FFFFFFF
            position = HYPERFRAME_SAMPLES * link.hfn + SAMPLES_PER_BASIC_FRAME * basic_frame + j
            slot = (position // SLOT_SAMPLES) % SLOTS_PER_FRAME
            symbol = symbol_at(position % SLOT_SAMPLES)
            start = None
            if symbol is not None:
                start = (symbol, slot, link.bfn & 0xFF, symbol == 0)
                # The link's last lane (antenna-carrier 3) promotes last, and only its start
                # ends the wait, so no commit can reach a lane that has still to promote.
                if carrier == 3 and link.pending == slot:
                    link.pending = None
                    self.promote_pending()
            lane = self.lanes[4 * link.number + carrier]
            before = len(lane.sections)
            lane.sample(iq, start)
            for section in lane.sections[before:]:
                self.emit(lane.number, section)

    def emit(self, n, section):
        data = packet_bytes(section, n, self.sequence[n])
        self.sequence[n] = (self.sequence[n] + 1) & 0xFF
        self.packets.append((n, data))
