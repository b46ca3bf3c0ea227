import functools
from dataclasses import dataclass, field

BLOCK_CHIPS = 512
TAIL_CHIPS = 4
HEAD_CHIPS = 3
BRANCHES = 4
TAPS_PER_BRANCH = 8
DECISION_DELAY = 3
UNIT_TAP = 256
GAIN_REFERENCE_RESET = (512, 0)
START_BLOCKS = 128

NOISE_DEFAULT = 0x0100
SWEEPS_DEFAULT = 2

REG_NOISE = 0x0
REG_SWEEPS = 0x1
REG_STATUS = 0x2

STATUS_SAT = 0x1
STATUS_SMP_FRAME = 0x2
STATUS_DESC_FRAME = 0x4
STATUS_PAIR = 0x8
STATUS_HEAD_MISS = 0x10
STATUS_BITS = 0x1F

NEXT_BIT = 12


class WidthError(AssertionError):
    pass


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{what} = {value} does not fit {bits} bits signed")
    return value


def check_unsigned(value, bits, what):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{what} = {value} does not fit {bits} bits unsigned")
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat(value, bits):
    return saturate(value, bits)[0]


def bitlen(value):
    return int(value).bit_length()


# sample word

def pack_sample_word(branches):
    word = 0
    for b, (i, q) in enumerate(branches):
        check_signed(i, 8, f"sample I of branch {b}")
        check_signed(q, 8, f"sample Q of branch {b}")
        word |= (i & 0xFF) << (16 * b)
        word |= (q & 0xFF) << (16 * b + 8)
    return word


def unpack_sample_word(word):
    check_unsigned(word, 64, "sample word")
    branches = []
    for b in range(BRANCHES):
        i = (word >> (16 * b)) & 0xFF
        q = (word >> (16 * b + 8)) & 0xFF
        branches.append((i - 256 if i & 0x80 else i, q - 256 if q & 0x80 else q))
    return branches


# descriptor

@dataclass
class CodeSlot:
    enabled: bool = False
    spreading_factor: int = 4
    code: int = 1
    gain: int = 0

    @property
    def symbols(self):
        return BLOCK_CHIPS // self.spreading_factor if self.enabled else 0


@dataclass
class Descriptor:
    code_number: int = 0
    start_block: int = 0
    tag: int = 0
    dpcch_gain: int = 0
    bit_value: tuple = (0, 0)
    bit_known: tuple = (False, False)
    slots: tuple = (CodeSlot(), CodeSlot())
    next_block: bool = False


def pack_descriptor(descriptor):
    d = descriptor
    check_unsigned(d.code_number, 23, "scrambling code number")
    check_unsigned(d.start_block, 7, "start block")
    check_unsigned(d.tag, 2, "descriptor tag")
    check_unsigned(d.dpcch_gain, 5, "DPCCH gain")
    words = [d.code_number | (d.start_block << 23) | (d.tag << 30)]
    word1 = d.dpcch_gain
    for h in range(2):
        word1 |= (d.bit_value[h] & 1) << (8 + 2 * h)
        word1 |= int(bool(d.bit_known[h])) << (9 + 2 * h)
    word1 |= int(bool(d.next_block)) << NEXT_BIT
    words.append(word1)
    for m, slot in enumerate(d.slots):
        if slot.spreading_factor not in (2, 4):
            raise ValueError(f"slot {m} spreading factor {slot.spreading_factor}")
        check_unsigned(slot.code, 2, f"slot {m} code")
        check_unsigned(slot.gain, 5, f"slot {m} gain")
        words.append(int(bool(slot.enabled)) | ((slot.spreading_factor == 4) << 1)
                     | (slot.code << 2) | (slot.gain << 4))
    return words


def unpack_descriptor(words):
    if len(words) != 4:
        raise ValueError("a descriptor has four words")
    for w, word in enumerate(words):
        check_unsigned(word, 32, f"descriptor word {w}")
    slots = []
    for word in words[2:]:
        slots.append(CodeSlot(enabled=bool(word & 1),
                              spreading_factor=4 if word & 2 else 2,
                              code=(word >> 2) & 3,
                              gain=(word >> 4) & 31))
    return Descriptor(code_number=words[0] & 0x7FFFFF,
                      start_block=(words[0] >> 23) & 0x7F,
                      tag=(words[0] >> 30) & 3,
                      dpcch_gain=words[1] & 31,
                      bit_value=((words[1] >> 8) & 1, (words[1] >> 10) & 1),
                      bit_known=(bool((words[1] >> 9) & 1), bool((words[1] >> 11) & 1)),
                      slots=tuple(slots),
                      next_block=bool((words[1] >> NEXT_BIT) & 1))


# scrambling code

@functools.lru_cache(maxsize=16)
def _long_code(code_number):
    check_unsigned(code_number, 23, "scrambling code number")
    chips = BLOCK_CHIPS * START_BLOCKS
    length = chips + 25
    x = [(code_number >> i) & 1 for i in range(23)] + [0, 1] + [0] * (length - 25)
    y = [1] * 25 + [0] * (length - 25)
    for i in range(length - 25):
        x[i + 25] = x[i + 3] ^ x[i]
        y[i + 25] = y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i]
    c1 = [1 - 2 * (x[i] ^ y[i]) for i in range(chips)]
    c2 = [1 - 2 * (x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17])
          for i in range(chips)]
    return c1, c2


def scrambling_code(code_number, start_block):
    check_unsigned(start_block, 7, "start block")
    c1, c2 = _long_code(code_number)
    first = BLOCK_CHIPS * start_block
    chips = []
    for n in range(BLOCK_CHIPS):
        i = first + n
        q = c2[i & ~1] if i % 2 == 0 else -c2[i & ~1]
        chips.append((c1[i], q))
    return chips


def ovsf_sign(spreading_factor, code, n):
    width = spreading_factor.bit_length() - 1
    code &= spreading_factor - 1
    reversed_code = int(format(code, f"0{width}b")[::-1], 2)
    return -1 if bin(reversed_code & n).count("1") & 1 else 1


# equalizer pass

def check_samples(samples):
    if len(samples) != BLOCK_CHIPS:
        raise ValueError(f"a block has {BLOCK_CHIPS} chips, got {len(samples)}")
    for n, chip in enumerate(samples):
        if len(chip) != BRANCHES:
            raise ValueError(f"chip {n} has {len(chip)} branches")
        for b, (i, q) in enumerate(chip):
            check_signed(i, 8, f"sample I chip {n} branch {b}")
            check_signed(q, 8, f"sample Q chip {n} branch {b}")


def neighbour_chips(chips, count, what):
    if chips is None:
        return [[(0, 0)] * BRANCHES for _ in range(count)]
    if len(chips) != count:
        raise ValueError(f"{what} has {count} chips, got {len(chips)}")
    for n, chip in enumerate(chips):
        if len(chip) != BRANCHES:
            raise ValueError(f"{what} chip {n} has {len(chip)} branches")
        for b, (i, q) in enumerate(chip):
            check_signed(i, 8, f"{what} sample I chip {n} branch {b}")
            check_signed(q, 8, f"{what} sample Q chip {n} branch {b}")
    return [list(chip) for chip in chips]


def chip_window(samples, tail=None, head=None):
    # chips -4 .. 514, so chip n is at index n + TAIL_CHIPS
    check_samples(samples)
    return (neighbour_chips(tail, TAIL_CHIPS, "tail") + [list(chip) for chip in samples]
            + neighbour_chips(head, HEAD_CHIPS, "head"))


def check_taps(taps):
    for b in range(BRANCHES):
        for k in range(TAPS_PER_BRANCH):
            check_signed(taps[b][k][0], 10, f"tap I {b},{k}")
            check_signed(taps[b][k][1], 10, f"tap Q {b},{k}")


def unit_taps():
    taps = [[(0, 0)] * TAPS_PER_BRANCH for _ in range(BRANCHES)]
    taps[0][DECISION_DELAY] = (UNIT_TAP, 0)
    return taps


def equalize(samples, taps, tail=None, head=None):
    window = chip_window(samples, tail, head)
    check_taps(taps)
    z = []
    for n in range(BLOCK_CHIPS):
        acc_i = acc_q = 0
        for b in range(BRANCHES):
            for k in range(TAPS_PER_BRANCH):
                x_i, x_q = window[n + DECISION_DELAY - k + TAIL_CHIPS][b]
                w_i, w_q = taps[b][k]
                acc_i += w_i * x_i - w_q * x_q
                acc_q += w_i * x_q + w_q * x_i
        check_signed(acc_i, 24, f"pass accumulator I chip {n}")
        check_signed(acc_q, 24, f"pass accumulator Q chip {n}")
        z.append((sat((acc_i + 32) >> 6, 10), sat((acc_q + 32) >> 6, 10)))
    return z


# despreader

@dataclass
class DespreadResult:
    soft: list
    dpcch_sums: list
    pilots: list
    bits: tuple
    known: tuple
    gain: tuple
    gain_normalized: tuple
    gain_shift: int
    power: int
    known_count: int

    @property
    def D0(self):
        return self.dpcch_sums[0]

    @property
    def D1(self):
        return self.dpcch_sums[1]

    @property
    def G(self):
        return self.gain

    @property
    def Gn(self):
        return self.gain_normalized

    @property
    def sG(self):
        return self.gain_shift

    @property
    def P(self):
        return self.power

    @property
    def K(self):
        return self.known_count


def despread(z, descriptor, gain_reference):
    if isinstance(descriptor, (list, tuple)):
        descriptor = unpack_descriptor(descriptor)
    chips = scrambling_code(descriptor.code_number, descriptor.start_block)

    # descramble
    e = []
    for n in range(BLOCK_CHIPS):
        c1, q = chips[n]
        z_i, z_q = z[n]
        check_signed(z_i, 10, f"chip I {n}")
        check_signed(z_q, 10, f"chip Q {n}")
        e_i = c1 * (z_i + q * z_q)
        e_q = c1 * (z_q - q * z_i)
        # checked at 12 bits because z = -512 - 512j with c1 = -1 and q = 1 gives 1024
        check_signed(e_i, 12, f"descrambled I {n}")
        check_signed(e_q, 12, f"descrambled Q {n}")
        e.append((e_i, e_q))

    # dpcch half sums
    dpcch_sums = []
    for h in range(2):
        d_i = sum(v[0] for v in e[256 * h:256 * h + 256])
        d_q = sum(v[1] for v in e[256 * h:256 * h + 256])
        check_signed(d_i, 20, f"D{h} I")
        check_signed(d_q, 20, f"D{h} Q")
        dpcch_sums.append((d_i, d_q))

    # soft symbols
    soft = []
    for slot in descriptor.slots:
        symbols = []
        if slot.enabled:
            sf = slot.spreading_factor
            signs = [ovsf_sign(sf, slot.code, n) for n in range(sf)]
            shift = sf.bit_length() - 2
            for i in range(BLOCK_CHIPS // sf):
                s_i = s_q = 0
                for j in range(sf):
                    s_i += signs[j] * e[sf * i + j][0]
                    s_q += signs[j] * e[sf * i + j][1]
                symbols.append((check_signed(s_i >> shift, 12, f"soft symbol I {i}"),
                                check_signed(s_q >> shift, 12, f"soft symbol Q {i}")))
        soft.append(symbols)

    # gain from the dpcch bits
    pilots = [(d_q, -d_i) for d_i, d_q in dpcch_sums]
    known = tuple(bool(k) for k in descriptor.bit_known)
    bits = [0, 0]
    if any(known):
        gain_i = gain_q = 0
        for h in range(2):
            if known[h]:
                bits[h] = -1 if descriptor.bit_value[h] else 1
                gain_i += bits[h] * pilots[h][0]
                gain_q += bits[h] * pilots[h][1]
        known_count = sum(known)
        for h in range(2):
            if not known[h]:
                real = pilots[h][0] * gain_i + pilots[h][1] * gain_q
                bits[h] = 1 if real >= 0 else -1
    else:
        ref_i, ref_q = gain_reference
        for h in range(2):
            real = pilots[h][0] * ref_i + pilots[h][1] * ref_q
            bits[h] = 1 if real >= 0 else -1
        gain_i = bits[0] * pilots[0][0] + bits[1] * pilots[1][0]
        gain_q = bits[0] * pilots[0][1] + bits[1] * pilots[1][1]
        known_count = 2
    check_signed(gain_i, 21, "G I")
    check_signed(gain_q, 21, "G Q")

    gain_shift = max(0, bitlen(max(abs(gain_i), abs(gain_q))) - 9)
    normalized = (gain_i >> gain_shift, gain_q >> gain_shift)
    check_signed(normalized[0], 10, "Gn I")
    check_signed(normalized[1], 10, "Gn Q")
    power = normalized[0] ** 2 + normalized[1] ** 2

    return DespreadResult(soft=soft, dpcch_sums=dpcch_sums, pilots=pilots, bits=tuple(bits),
                          known=known, gain=(gain_i, gain_q), gain_normalized=normalized,
                          gain_shift=gain_shift, power=power, known_count=known_count)


def soft_symbol_words(soft):
    words = {}
    for m, symbols in enumerate(soft):
        for t in range(0, len(symbols), 2):
            pair = 0
            for half, (s_i, s_q) in enumerate(symbols[t:t + 2]):
                pair |= ((s_i & 0xFFF) | ((s_q & 0xFFF) << 12)) << (24 * half)
            words[128 * m + t // 2] = pair
    return words


# slicer

def threshold(slot_gain, despread_result):
    value = (slot_gain * despread_result.power) << despread_result.gain_shift
    return check_unsigned(value, 40, "threshold T")


def derotate(symbol, despread_result):
    s_i, s_q = symbol
    g_i, g_q = despread_result.gain_normalized
    u_i = s_i * g_i + s_q * g_q
    u_q = s_q * g_i - s_i * g_q
    check_signed(u_i, 23, "u I")
    check_signed(u_q, 23, "u Q")
    return u_i, u_q


def slice_symbol(symbol, slot_gain, dpcch_gain, despread_result):
    limit = threshold(slot_gain, despread_result)
    levels = []
    for u in derotate(symbol, despread_result):
        metric = abs(u) * dpcch_gain * 64 * despread_result.known_count
        level = 3 if metric >= limit else 1
        levels.append(level if u >= 0 else -level)
    return tuple(levels)


def slicer(despread_result, descriptor):
    decisions = []
    for m, slot in enumerate(descriptor.slots):
        decisions.append([slice_symbol(s, slot.gain, descriptor.dpcch_gain, despread_result)
                          for s in despread_result.soft[m]])
    return decisions


# respreader

def fallback_shift(descriptor):
    # k for the DPCCH-only rebuild: the largest k with gc^2 * 2^k <= Ptot (the solved output then
    # keeps between 1/2 and all of its full-rebuild scale) and gc * 2^k within 9 bits
    gc = descriptor.dpcch_gain
    gc2 = gc * gc
    total = gc2 + sum(10 * slot.gain * slot.gain for slot in descriptor.slots if slot.enabled)
    check_unsigned(total, 15, "chip power Ptot")
    shift = bitlen(total) - bitlen(gc2)
    if (gc2 << shift) > total:
        shift -= 1
    return max(0, min(shift, 9 - bitlen(gc)))


def pilots_coherent(despread_result):
    # 8 Re(p0 P0 conj(p1 P1)) >= 3 (|P0|^2 + |P1|^2) on the pilots normalized to 10 bits
    (a_i, a_q), (b_i, b_q) = despread_result.pilots
    shift = max(0, bitlen(max(abs(a_i), abs(a_q), abs(b_i), abs(b_q))) - 9)
    a_i, a_q, b_i, b_q = (check_signed(v >> shift, 10, "normalized pilot")
                          for v in (a_i, a_q, b_i, b_q))
    p0, p1 = despread_result.bits
    cross = check_signed(p0 * p1 * (a_i * b_i + a_q * b_q), 21, "pilot cross term C")
    energy = check_unsigned(a_i * a_i + a_q * a_q + b_i * b_i + b_q * b_q, 21, "pilot energy E")
    return 8 * cross >= 3 * energy


def dpcch_only_rebuild(despread_result, descriptor):
    # the rebuild falls back to the DPCCH chips when pass 1's DPCCH halves disagree and at least
    # one bit is known from the descriptor
    return (any(despread_result.known) and descriptor.dpcch_gain != 0
            and not pilots_coherent(despread_result))


def respread(descriptor, decisions, bits, dpcch_only=False):
    chips = scrambling_code(descriptor.code_number, descriptor.start_block)
    dpcch_amplitude = descriptor.dpcch_gain
    if dpcch_only:
        dpcch_amplitude <<= fallback_shift(descriptor)
    rebuilt = []
    for n in range(BLOCK_CHIPS):
        x_i = 0
        x_q = dpcch_amplitude * bits[n // 256]
        for m, slot in enumerate(descriptor.slots):
            if slot.enabled and not dpcch_only:
                sign = ovsf_sign(slot.spreading_factor, slot.code, n)
                a_i, a_q = decisions[m][n // slot.spreading_factor]
                x_i += slot.gain * sign * a_i
                x_q += slot.gain * sign * a_q
        c1, q = chips[n]
        r_i = c1 * (x_i - q * x_q)
        r_q = c1 * (x_q + q * x_i)
        check_signed(r_i, 10, f"rebuilt I {n}")
        check_signed(r_q, 10, f"rebuilt Q {n}")
        rebuilt.append((r_i, r_q))
    return rebuilt


# lane tasks

def task_list():
    tasks = [("lag", b, b, 0) for b in range(BRANCHES)]
    tasks += [("lag", b, b, l) for b in range(BRANCHES) for l in range(1, 8)]
    pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    tasks += [("lag", a, c, l) for a, c in pairs for l in range(-7, 8)]
    tasks += [("corr", b, k) for b in range(BRANCHES) for k in range(TAPS_PER_BRANCH)]
    return tasks


TASKS = task_list()
TASK_INDEX = {task: t for t, task in enumerate(TASKS)}
WINDOW = range(-4, 508)
ROUND_CHIPS_END = 508


class TaskSums(list):
    saturated = False


def lane_tasks(samples, rebuilt, tail=None, head=None):
    window = chip_window(samples, tail, head)

    # the rounds shift zeros in for chips 508..515, so every lag is the full correlation of the
    # operands over the window positions
    def sample(b, chip):
        return window[chip + TAIL_CHIPS][b] if chip < ROUND_CHIPS_END else (0, 0)

    def halved(value):
        return value[0] >> 1, value[1] >> 1

    def rebuilt_chip(chip):
        return rebuilt[chip] if 0 <= chip < BLOCK_CHIPS else (0, 0)

    sums = TaskSums()
    for task in TASKS:
        acc_i = acc_q = 0
        for m in WINDOW:
            if task[0] == "lag":
                _, a, c, l = task
                if l >= 0:
                    (a_i, a_q), (c_i, c_q) = halved(sample(a, m)), halved(sample(c, m + l))
                else:
                    (a_i, a_q), (c_i, c_q) = halved(sample(a, m - l)), halved(sample(c, m))
                shift = 0
            else:
                _, b, k = task
                (a_i, a_q), (c_i, c_q) = rebuilt_chip(m + 4), sample(b, m + 7 - k)
                shift = 4
            acc_i, clip_i = saturate(acc_i + ((a_i * c_i + a_q * c_q) >> shift), 24)
            acc_q, clip_q = saturate(acc_q + ((a_q * c_i - a_i * c_q) >> shift), 24)
            sums.saturated |= clip_i or clip_q
        sums.append((acc_i, acc_q))
    return sums


# normalization and reciprocals

RECIPROCAL_TABLE = [(2 * 1024 * 32 + (32 + 2 * i + 1)) // (2 * (32 + 2 * i + 1)) for i in range(16)]


def reciprocal(value):
    check_unsigned(value, 16, "reciprocal input")
    value = max(value, 1)
    top = bitlen(value) - 1
    fraction = value << (15 - top)
    y0 = RECIPROCAL_TABLE[(fraction >> 11) & 15]
    error = (1 << 25) - fraction * y0
    y1 = y0 + ((y0 * error) >> 25)
    return min(y1, 1023), 10 + top


@dataclass
class Normalized:
    shift: int
    load: int
    loaded: list
    diagonal: list
    lags: dict
    matrix: list
    loads: list
    reciprocals: list
    noise_reciprocal: tuple


def full_lag(task_sums, a, c, l):
    if a < c or (a == c and l >= 0):
        return task_sums[TASK_INDEX[("lag", a, c, l)]]
    value = task_sums[TASK_INDEX[("lag", c, a, -l)]]
    return value[0], -value[1]


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def normalization_shift(loaded_max):
    shift = max(0, bitlen(loaded_max) - 9)
    if shift >= 1 and loaded_max >> (shift - 1) == 1023:
        shift += 1
    return shift


def normalize(task_sums, noise_floor):
    check_unsigned(noise_floor, 16, "noise floor")
    raw = []
    for b in range(BRANCHES):
        lag0 = task_sums[TASK_INDEX[("lag", b, b, 0)]]
        if lag0[1] != 0:
            raise AssertionError(f"lag 0 of branch {b} has imaginary part {lag0[1]}")
        raw.append(lag0[0])
    largest = max(raw)
    load = (largest >> 3) + 1
    loaded = [check_signed(d + load, 24, f"loaded diagonal {b}") for b, d in enumerate(raw)]
    shift = normalization_shift(largest + load)
    diagonal = [sat(round_shift(d, shift), 10) for d in loaded]

    # computed lags are rounded, and the mirrored ones are the conjugates of the rounded entries
    lags = {}
    for a in range(BRANCHES):
        for c in range(BRANCHES):
            for l in range(-7, 8):
                if a < c or (a == c and l >= 0):
                    value = task_sums[TASK_INDEX[("lag", a, c, l)]]
                    lags[(a, c, l)] = (sat(round_shift(value[0], shift), 10),
                                       sat(round_shift(value[1], shift), 10))
    for a in range(BRANCHES):
        for c in range(BRANCHES):
            for l in range(-7, 8):
                if (a, c, l) not in lags:
                    real, imag = lags[(c, a, -l)]
                    lags[(a, c, l)] = (real, sat(-imag, 10))

    rows = [(b, k) for b in range(BRANCHES) for k in range(TAPS_PER_BRANCH)]
    matrix = []
    for b, k in rows:
        row = []
        for b2, k2 in rows:
            if b2 == b and k2 == k:
                row.append((diagonal[b], 0))
            else:
                row.append(lags[(b2, b, k2 - k)])
        matrix.append(row)

    loads = []
    for b, k in rows:
        value = task_sums[TASK_INDEX[("corr", b, k)]]
        if shift <= 6:
            loads.append(tuple(sat(v << (6 - shift), 22) for v in value))
        else:
            loads.append(tuple(sat(v >> (shift - 6), 22) for v in value))

    return Normalized(shift=shift, load=load, loaded=loaded, diagonal=diagonal, lags=lags,
                      matrix=matrix, loads=loads, reciprocals=[reciprocal(d) for d in diagonal],
                      noise_reciprocal=reciprocal(noise_floor))


# gauss-seidel

def gauss_seidel(normalized, taps, sweeps):
    if not 1 <= sweeps <= 4:
        raise ValueError(f"sweep count {sweeps} outside 1..4")
    check_taps(taps)
    flat = [taps[b][k] for b in range(BRANCHES) for k in range(TAPS_PER_BRANCH)]
    history = []
    for _ in range(sweeps):
        for i in range(BRANCHES * TAPS_PER_BRANCH):
            acc_i, acc_q = normalized.loads[i]
            for j in range(BRANCHES * TAPS_PER_BRANCH):
                r_i, r_q = normalized.matrix[i][j]
                w_i, w_q = flat[j]
                acc_i -= (r_i * w_i - r_q * w_q) >> 2
                acc_q -= (r_i * w_q + r_q * w_i) >> 2
            check_signed(acc_i, 24, f"row {i} accumulator I")
            check_signed(acc_q, 24, f"row {i} accumulator Q")
            mantissa, exponent = normalized.reciprocals[i // TAPS_PER_BRANCH]
            w_i, w_q = flat[i]
            flat[i] = (sat(w_i + ((acc_i * mantissa) >> (exponent - 2)), 10),
                       sat(w_q + ((acc_q * mantissa) >> (exponent - 2)), 10))
        history.append([flat[TAPS_PER_BRANCH * b:TAPS_PER_BRANCH * (b + 1)]
                        for b in range(BRANCHES)])
    return history


# llr formatter

def llr_value(value, shift, noise_reciprocal):
    mantissa, exponent = noise_reciprocal
    return sat(((value >> shift) * mantissa) >> (exponent - 4), 8)


def symbol_llrs(symbol, slot_gain, dpcch_gain, despread_result, noise_reciprocal):
    limit = threshold(slot_gain, despread_result)
    shift = max(0, bitlen(limit) - 10)
    llrs = []
    for u in derotate(symbol, despread_result):
        metric = u * dpcch_gain * 64 * despread_result.known_count
        llrs.append(llr_value(metric, shift, noise_reciprocal))
        llrs.append(llr_value(abs(metric) - limit, shift, noise_reciprocal))
    return llrs


def pack_beat(llrs):
    beat = 0
    for position, value in enumerate(llrs):
        beat |= (value & 0xFF) << (8 * position)
    return beat


def unpack_beat(beat):
    return [((beat >> (8 * p)) & 0xFF) - 256 if (beat >> (8 * p)) & 0x80 else (beat >> (8 * p)) & 0xFF
            for p in range(4)]


def llr_beats(despread_result, descriptor, noise_reciprocal):
    beats = []
    for m, slot in enumerate(descriptor.slots):
        for symbol in despread_result.soft[m]:
            beats.append(pack_beat(symbol_llrs(symbol, slot.gain, descriptor.dpcch_gain,
                                               despread_result, noise_reciprocal)))
    return beats


# block

@dataclass
class BlockResult:
    descriptor: Descriptor
    noise_floor: int
    sweeps: int
    taps_before: list
    gain_reference_pass1: tuple
    z1: list
    pass1: DespreadResult
    decisions: list
    rebuilt: list
    task_sums: list
    normalized: Normalized
    taps_per_sweep: list
    z2: list
    pass2: DespreadResult
    beats: list
    saturated: bool
    dpcch_only: bool = False
    tail: list = None
    head: list = None

    @property
    def soft1(self):
        return self.pass1.soft

    @property
    def soft2(self):
        return self.pass2.soft

    @property
    def taps_after(self):
        return self.taps_per_sweep[-1]

    @property
    def G1(self):
        return self.pass1.gain

    @property
    def G2(self):
        return self.pass2.gain

    @property
    def s(self):
        return self.normalized.shift

    @property
    def Rn(self):
        return self.normalized.matrix

    @property
    def dn(self):
        return self.normalized.diagonal

    @property
    def Pl(self):
        return self.normalized.loads

    @property
    def reciprocals(self):
        return self.normalized.reciprocals + [self.normalized.noise_reciprocal]


class BlockEqualizer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.taps = unit_taps()
        self.gain_reference = GAIN_REFERENCE_RESET

    def process(self, samples, descriptor_words, noise_floor=NOISE_DEFAULT, sweeps=SWEEPS_DEFAULT,
                tail=None, head=None):
        # tail is chips -4..-1 and head chips 512..514, each None when that neighbour is absent
        if isinstance(descriptor_words, Descriptor):
            descriptor = descriptor_words
        else:
            descriptor = unpack_descriptor(list(descriptor_words))
        taps_before = [list(row) for row in self.taps]
        reference = self.gain_reference

        # pass 1
        z1 = equalize(samples, taps_before, tail, head)
        pass1 = despread(z1, descriptor, reference)
        self.gain_reference = pass1.gain

        # decisions and rebuilt chips
        decisions = slicer(pass1, descriptor)
        dpcch_only = dpcch_only_rebuild(pass1, descriptor)
        rebuilt = respread(descriptor, decisions, pass1.bits, dpcch_only)

        # covariance, correlation and solve
        task_sums = lane_tasks(samples, rebuilt, tail, head)
        normalized = normalize(task_sums, noise_floor)
        history = gauss_seidel(normalized, taps_before, sweeps)
        self.taps = [list(row) for row in history[-1]]

        # pass 2
        z2 = equalize(samples, self.taps, tail, head)
        pass2 = despread(z2, descriptor, self.gain_reference)
        self.gain_reference = pass2.gain
        beats = llr_beats(pass2, descriptor, normalized.noise_reciprocal)

        return BlockResult(descriptor=descriptor, noise_floor=noise_floor, sweeps=sweeps,
                           taps_before=taps_before, gain_reference_pass1=reference, z1=z1,
                           pass1=pass1, decisions=decisions, rebuilt=rebuilt,
                           task_sums=task_sums, normalized=normalized, taps_per_sweep=history,
                           z2=z2, pass2=pass2, beats=beats,
                           saturated=task_sums.saturated, dpcch_only=dpcch_only,
                           tail=None if tail is None else [list(chip) for chip in tail],
                           head=None if head is None else [list(chip) for chip in head])


# port level

@dataclass
class SampleBlock:
    number: int
    tag: int
    chips: list
    follows: int = None
    head_words: list = field(default_factory=list)
    head_known: bool = False

    @property
    def head(self):
        return self.head_words if self.head_known and len(self.head_words) == HEAD_CHIPS else None


@dataclass
class OutputBlock:
    tag: int
    descriptor_words: list
    result: BlockResult
    noise_floor: int
    sweeps: int
    at_risk: bool = False
    block: SampleBlock = None
    next_block: bool = False
    tail: list = None
    lost: bool = False
    head_miss: bool = False

    @property
    def waiting(self):
        return self.result is None and not self.lost

    @property
    def head(self):
        return self.block.head if self.next_block else None

    @property
    def beats(self):
        if self.result is None:
            return []
        beats = self.result.beats
        return [(beat, position == len(beats) - 1) for position, beat in enumerate(beats)]


class _Framer:
    def __init__(self, length):
        self.length = length
        self.reset()

    def reset(self):
        self.discarding = True
        self.words = []

    def push(self, word, last):
        # returns the complete frame or None, and the words of a frame dropped with this word or None.
        # Only the discard after a reset leaves a frame out without reporting it
        if self.discarding:
            if last:
                self.discarding = False
            return None, None
        self.words.append(word)
        count = len(self.words)
        if last != (count == self.length):
            dropped, self.words = self.words, []
            return None, dropped
        if count == self.length:
            complete, self.words = self.words, []
            return complete, None
        return None, None


class _TagTurn:
    # the tag that the next block or descriptor of a link should carry. A frame lost to a framing error is
    # handed to the pairing as a lost block or descriptor only when its tag is that one. A frame that
    # begins with a stray word, or with the rest of a block or descriptor that a stray word broke, seldom
    # carries it, and the tag rule then settles its partner.
    # Until a frame has been taken whole or handed since the core reset, no tag is due. A lost frame is
    # then held, and so is each frame after it that is lost at its first word and carries the same tag
    # or the next. The held frames are handed together at the first word of the next frame that is not
    # lost at that word, if it carries the tag of the last held frame or the next; otherwise they are
    # given up
    def __init__(self):
        self.reset()

    def reset(self):
        self.due = None
        self.held = []

    def _continues(self, tag):
        return bool(self.held) and tag in (self.held[-1], (self.held[-1] + 1) % 4)

    def first_word(self, tag, alone):
        # alone: the word carries the marker, so its frame is lost with it
        if self.due is not None or alone or not self.held:
            return []
        continues = self._continues(tag)
        held, self.held = self.held, []
        if not continues:
            return []
        self.due = tag
        return sorted(set(held))

    def lost(self, tag, alone):
        if self.due is None:
            if alone and self._continues(tag):
                self.held.append(tag)
            else:
                self.held = [tag]
            return []
        if tag != self.due:
            return []
        self.due = (tag + 1) % 4
        return [tag]

    def whole(self, tag):
        self.due = (tag + 1) % 4


class StoredDescriptor(list):
    # the four words of a stored descriptor, with the number of sample blocks taken whole before it was
    # stored
    def __init__(self, words, blocks_before):
        super().__init__(words)
        self.blocks_before = blocks_before


class StreamModel:
    def __init__(self):
        self.equalizer = BlockEqualizer()
        self.samples = _Framer(BLOCK_CHIPS)
        self.descriptors = _Framer(4)
        self.sample_tag = 0
        self.block_queue = []
        self.descriptor_queue = []
        self.outputs = []
        self.waiting = []
        self.settled = 0
        self.completed = 0
        self.drop_block = set()
        self.drop_descriptor = set()
        self.sample_turn = _TagTurn()
        self.descriptor_turn = _TagTurn()
        self.frame_follows = None
        self.last_end = None
        self.watched = None
        self.previous = None
        self.control_in_reset = False
        self.control = {"noise": NOISE_DEFAULT, "sweeps": SWEEPS_DEFAULT}
        self.core_copy = dict(self.control)
        self.core_status = 0
        self.requests = 0

    # sample and descriptor links

    def sample_word(self, data, last, tag=0):
        handed = []
        if not self.samples.discarding and not self.samples.words:
            check_unsigned(tag, 2, "sample tag")
            self.sample_tag = tag
            self.frame_follows = self.last_end
            handed += self.sample_turn.first_word(tag, last)
        self._watch_head(data, last, tag)
        block, dropped = self.samples.push(data, last)
        self.last_end = None
        if dropped is not None:
            self.core_status |= STATUS_SMP_FRAME
            handed += self.sample_turn.lost(self.sample_tag, len(dropped) == 1)
        for lost_tag in handed:
            self._lost("block", lost_tag)
        if handed or dropped is not None:
            self._start_blocks()
        if block is not None:
            self.sample_turn.whole(self.sample_tag)
            self.completed += 1
            record = SampleBlock(number=self.completed, tag=self.sample_tag,
                                 chips=[unpack_sample_word(word) for word in block],
                                 follows=self.frame_follows)
            self.last_end = record.number
            self.watched = record
            self.block_queue.append(record)
            self._start_blocks()
        self._process_waiting()

    def _watch_head(self, data, last, tag):
        # the three words after a block's chip 511 are its head, whatever becomes of their own block
        record = self.watched
        if record is None:
            return
        if last or (not record.head_words and tag != (record.tag + 1) % 4):
            record.head_words = []
            record.head_known = True
            self.watched = None
            return
        record.head_words.append(unpack_sample_word(data))
        if len(record.head_words) == HEAD_CHIPS:
            record.head_known = True
            self.watched = None

    def descriptor_word(self, data, last):
        check_unsigned(data, 32, "descriptor word")
        handed = []
        if not self.descriptors.discarding and not self.descriptors.words:
            handed += self.descriptor_turn.first_word((data >> 30) & 3, last)
        words, dropped = self.descriptors.push(data, last)
        if dropped is not None:
            self.core_status |= STATUS_DESC_FRAME
            handed += self.descriptor_turn.lost((dropped[0] >> 30) & 3, len(dropped) == 1)
        for lost_tag in handed:
            self._lost("descriptor", lost_tag)
        if handed or dropped is not None:
            self._start_blocks()
        if words is not None:
            self.descriptor_turn.whole((words[0] >> 30) & 3)
            self.descriptor_queue.append(StoredDescriptor(words, self.completed))
            self._start_blocks()

    def _lost(self, link, tag):
        # a frame lost on one link leaves its partner with the same tag to be dropped, unless a frame
        # with that tag was lost on the other link first
        partners, others = ((self.drop_descriptor, self.drop_block) if link == "block"
                            else (self.drop_block, self.drop_descriptor))
        if tag in others:
            others.discard(tag)
        else:
            partners.add(tag)

    def _start_blocks(self):
        while self._pair_once():
            pass
        self._process_waiting()

    def _expire_drops(self):
        # a pending drop is given up once the oldest item on the other link carries the tag after its
        # own: its partner was then lost as well, or has gone already
        if self.block_queue:
            for tag in sorted(self.drop_block):
                if (self.block_queue[0].tag - tag) % 4 == 1:
                    self.drop_block.discard(tag)
        if self.descriptor_queue:
            for tag in sorted(self.drop_descriptor):
                if (((self.descriptor_queue[0][0] >> 30) & 3) - tag) % 4 == 1:
                    self.drop_descriptor.discard(tag)

    def _order(self):
        # (block tag - descriptor tag) modulo 4, with 2 read as 3 when the descriptor was stored after
        # the block was taken whole: under the neighbours timing, the descriptor two blocks before a
        # block is complete before that block is, and the one two blocks after starts after it
        block = self.block_queue[0]
        words = self.descriptor_queue[0]
        difference = (block.tag - ((words[0] >> 30) & 3)) % 4
        if difference == 2 and words.blocks_before >= block.number:
            return 3
        return difference

    def _pair_once(self):
        # one decision of the pairing: a descriptor older than the oldest block goes first, and with it a
        # pending drop of its tag, then the pending drops, each without a partner, then the tags
        self._expire_drops()
        if self.block_queue and self.descriptor_queue and self._order() in (1, 2):
            self.drop_descriptor.discard((self.descriptor_queue[0][0] >> 30) & 3)
            self.descriptor_queue.pop(0)
            self.core_status |= STATUS_PAIR
            return True
        if self.block_queue and self.block_queue[0].tag in self.drop_block:
            self.drop_block.discard(self.block_queue[0].tag)
            self.block_queue.pop(0)
            self.core_status |= STATUS_PAIR
            return True
        if self.descriptor_queue and (self.descriptor_queue[0][0] >> 30) & 3 in self.drop_descriptor:
            self.drop_descriptor.discard((self.descriptor_queue[0][0] >> 30) & 3)
            self.descriptor_queue.pop(0)
            self.core_status |= STATUS_PAIR
            return True
        if self.block_queue and self.descriptor_queue:
            block = self.block_queue[0]
            words = self.descriptor_queue[0]
            if self._order() == 3:
                self.block_queue.pop(0)
                self.core_status |= STATUS_PAIR
                return True
            self.block_queue.pop(0)
            self.descriptor_queue.pop(0)

            # the real start comes later than this event, so a register write close to it
            # may or may not reach this block
            noise, sweeps = self.core_copy["noise"], self.core_copy["sweeps"]

            # tail from the block paired before, if it had NEXT and nothing came between
            tail = None
            if self.previous is not None:
                previous, previous_next = self.previous
                if previous_next and block.follows == previous.number:
                    tail = previous.chips[BLOCK_CHIPS - TAIL_CHIPS:]
            next_block = bool((words[1] >> NEXT_BIT) & 1)
            self.previous = (block, next_block)

            output = OutputBlock(tag=block.tag, descriptor_words=list(words), result=None,
                                 noise_floor=noise, sweeps=sweeps, block=block,
                                 next_block=next_block, tail=tail)
            self.outputs.append(output)
            self.waiting.append(output)
            return True
        return False

    def _process_waiting(self):
        # a block with NEXT waits for its head to be seen or shown absent, and the blocks paired
        # after it wait behind it, because they take its taps and gain reference
        while self.waiting:
            output = self.waiting[0]
            if output.next_block and not output.block.head_known:
                return
            result = self.equalizer.process(output.block.chips, output.descriptor_words,
                                            output.noise_floor, output.sweeps,
                                            tail=output.tail, head=output.head)

            # SAT is set during processing, well after the pairing, and PAIR at the real start.
            # HEAD_MISS is set in pass 1, once the head is known, so a block lost before then
            # never sets it
            if result.saturated:
                self.core_status |= STATUS_SAT
            if output.next_block and output.head is None:
                output.head_miss = True
                self.core_status |= STATUS_HEAD_MISS
            output.result = result
            self.waiting.pop(0)

    # registers

    def register_write(self, address, data):
        check_unsigned(address, 4, "register address")
        check_unsigned(data, 16, "register data")
        if self.control_in_reset:
            return False
        if address == REG_NOISE:
            self.control["noise"] = data
            self._transfer()
        elif address == REG_SWEEPS:
            if 1 <= (data & 7) <= 4:
                self.control["sweeps"] = data & 7
                self._transfer()
        elif address == REG_STATUS:
            if data & STATUS_BITS:
                self.core_status &= ~(data & STATUS_BITS)
                self._transfer()
        return True

    def register_read(self, address):
        check_unsigned(address, 4, "register address")
        if self.control_in_reset:
            return None
        if address == REG_NOISE:
            return self.control["noise"]
        if address == REG_SWEEPS:
            return self.control["sweeps"]
        if address == REG_STATUS:
            # a core status bit reaches a read about 3 control cycles after it is set
            return self.core_status
        return 0

    @property
    def status(self):
        return self.core_status

    def _transfer(self):
        # the crossing is taken as settled before the next event. Each call is one request to the
        # core, which a write made right after it waits behind in the design
        if not self.control_in_reset:
            self.requests += 1
            self.core_copy = dict(self.control)

    # resets

    def core_reset(self):
        # whether the blocks before a core reset were sent whole, cut short or lost depends on
        # timing, so they are marked at risk until an idle event confirms them
        for output in self.outputs[self.settled:]:
            output.at_risk = True
        self.settled = len(self.outputs)

        # a block still waiting for its head never reached pass 2, so it is lost with no beats
        for output in self.waiting:
            output.lost = True
        self.waiting = []

        self.equalizer.reset()
        self.samples.reset()
        self.descriptors.reset()
        self.block_queue = []
        self.descriptor_queue = []
        self.drop_block = set()
        self.drop_descriptor = set()
        self.sample_turn.reset()
        self.descriptor_turn.reset()
        self.frame_follows = None
        self.last_end = None
        self.watched = None
        self.previous = None
        self.core_status = 0
        self.core_copy = {"noise": NOISE_DEFAULT, "sweeps": SWEEPS_DEFAULT}
        self._transfer()

    def control_reset_assert(self):
        self.control_in_reset = True
        self.control = {"noise": NOISE_DEFAULT, "sweeps": SWEEPS_DEFAULT}

    def control_reset_release(self):
        self.control_in_reset = False
        self._transfer()

    def control_reset(self):
        self.control_reset_assert()
        self.control_reset_release()

    def idle(self):
        # the bench has seen every expected beat so far, and a waiting block has sent none
        self.settled = len(self.outputs) - len(self.waiting)

    # expected output

    def expected_beats(self):
        beats = []
        for output in self.outputs:
            beats.extend(output.beats)
        return beats

    def run(self, events):
        results = []
        for event in events:
            kind, arguments = event[0], event[1:]
            results.append(getattr(self, kind)(*arguments))
        return results
