#!/usr/bin/env python3
import cmath
import random
import sys
import traceback

import numpy

import channel
import convergence
import eigg_eq_model as model


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def expect_equal(actual, expected, what):
    if actual != expected:
        raise CheckFailed(f"{what}: got {actual}, expected {expected}")


def expect_raises(error, function, *arguments):
    try:
        function(*arguments)
    except error:
        return
    raise CheckFailed(f"{function.__name__}{arguments!r:.60} did not raise {error.__name__}")


def random_samples(seed, low=-128, high=127):
    rng = random.Random(seed)
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(4)] for _ in range(512)]


def flat_channel(rotation=0.0):
    return channel.Channel(branch_taps=[[(0, 1.0)], [(0, 0.9)], [(0, 0.7j)], [(0, 0.6j)]],
                           rotation_degrees=rotation)


# reciprocal

def test_reciprocal_table():
    expect_equal(model.RECIPROCAL_TABLE[0], 993, "table entry 0 (32768 / 33)")
    expect_equal(model.RECIPROCAL_TABLE[8], 669, "table entry 8 (32768 / 49)")
    expect_equal(model.RECIPROCAL_TABLE[15], 520, "table entry 15 (32768 / 63)")


def test_reciprocal_powers_of_two():
    # f = 32768, y0 = 993, error = 2^25 - 32768 * 993 = 1015808, y1 = 993 + 30
    for top in range(16):
        expect_equal(model.reciprocal(1 << top), (1023, 10 + top), f"reciprocal of 2^{top}")
    expect_equal(model.reciprocal(0), model.reciprocal(1), "reciprocal of 0")


def test_reciprocal_three():
    # f = 49152, index 8, y0 = 669, error = 671744, y1 = 669 + 13
    expect_equal(model.reciprocal(3), (682, 11), "reciprocal of 3")


def test_reciprocal_accuracy():
    for value in range(1, 65536, 7):
        mantissa, exponent = model.reciprocal(value)
        relative = mantissa * value / 2 ** exponent - 1
        expect(-0.003 < relative < 0.001, f"reciprocal of {value} off by {relative:.4f}")


# scrambling code

def test_scrambling_code_zero():
    # for code 0, x(0..23) = 0 and y = 1 give c1 = -1 up to chip 23, and x(24) = 1 gives c1 = +1
    # at chip 24. z2(0) = y(4) ^ y(6) ^ y(17) = 1 and z2(6) = x(24) ^ y(10) ^ y(12) ^ y(23) = 0
    chips = model.scrambling_code(0, 0)
    expect_equal([c1 for c1, _ in chips[:24]], [-1] * 24, "c1 of chips 0..23")
    expect_equal(chips[24][0], 1, "c1 of chip 24")
    expect_equal([q for _, q in chips[:8]], [-1, 1, -1, 1, -1, 1, 1, -1], "q of chips 0..7")


def register_long_code(code_number, count):
    # independent form: 25-bit registers stepped by the generator polynomials
    x = code_number | (1 << 24)
    y = (1 << 25) - 1
    c1, c2 = [], []
    for _ in range(count):
        bit = lambda register, i: (register >> i) & 1
        c1.append(1 - 2 * (bit(x, 0) ^ bit(y, 0)))
        c2.append(1 - 2 * (bit(x, 4) ^ bit(x, 7) ^ bit(x, 18) ^ bit(y, 4) ^ bit(y, 6) ^ bit(y, 17)))
        x = (x >> 1) | ((bit(x, 3) ^ bit(x, 0)) << 24)
        y = (y >> 1) | ((bit(y, 3) ^ bit(y, 2) ^ bit(y, 1) ^ bit(y, 0)) << 24)
    return c1, c2


def test_scrambling_code_registers():
    code_number, start_block = 0x2A5F31, 5
    c1, c2 = register_long_code(code_number, 512 * (start_block + 1))
    chips = model.scrambling_code(code_number, start_block)
    for n in range(512):
        i = 512 * start_block + n
        expected = (c1[i], (-1) ** i * c2[2 * (i // 2)])
        expect_equal(chips[n], expected, f"chip {n} of code {code_number:#x} block {start_block}")


def test_ovsf_codes():
    rows = {(4, 1): [1, 1, -1, -1], (4, 2): [1, -1, 1, -1], (4, 3): [1, -1, -1, 1],
            (2, 1): [1, -1], (2, 0): [1, 1], (4, 0): [1, 1, 1, 1]}
    for (sf, code), signs in rows.items():
        expect_equal([model.ovsf_sign(sf, code, n) for n in range(sf)], signs, f"SF{sf} code {code}")


# words

def test_sample_word():
    branches = [(-128, 127), (1, -1), (0, 5), (-7, 100)]
    word = model.pack_sample_word(branches)
    expect_equal(word, 0x64F9_0500_FF01_7F80, "packed sample word")
    expect_equal(model.unpack_sample_word(word), branches, "unpacked sample word")


def test_descriptor_words():
    descriptor = model.Descriptor(code_number=5, start_block=3, tag=1, dpcch_gain=8,
                                  bit_value=(0, 1), bit_known=(True, True),
                                  slots=(model.CodeSlot(True, 2, 1, 20), model.CodeSlot(True, 4, 1, 20)))
    words = model.pack_descriptor(descriptor)
    expect_equal(words, [0x41800005, 0x00000E08, 0x00000145, 0x00000147], "descriptor words")
    expect_equal(model.unpack_descriptor(words), descriptor, "unpacked descriptor")
    reserved = [words[0], words[1] | 0xFFFFE000, words[2] | 0xFFFFFE00, words[3]]
    expect_equal(model.unpack_descriptor(reserved), descriptor, "reserved bits ignored")
    descriptor.next_block = True
    expect_equal(model.pack_descriptor(descriptor)[1], 0x00001E08, "NEXT in word 1 bit 12")
    expect_equal(model.unpack_descriptor([words[0], words[1] | 0x1000, words[2], words[3]]), descriptor,
                 "unpacked NEXT")


# equalizer

def test_unit_tap():
    samples = random_samples(1)
    z = model.equalize(samples, model.unit_taps())
    expect_equal(z, [(4 * chip[0][0], 4 * chip[0][1]) for chip in samples], "z with the unit tap")


def test_late_tap_reads_zero_outside_block():
    samples = random_samples(2)
    taps = [[(0, 0)] * 8 for _ in range(4)]
    taps[2][0] = (256, 0)
    z = model.equalize(samples, taps)
    expected = [(4 * samples[n + 3][2][0], 4 * samples[n + 3][2][1]) if n + 3 < 512 else (0, 0)
                for n in range(512)]
    expect_equal(z, expected, "z with a tap at k = 0 on branch 2")


def test_neighbour_chips_in_equalizer():
    samples = random_samples(2)
    tail = random_samples(20)[:4]
    head = random_samples(21)[:3]

    # a tap at k = 0 reads chip n + 3, so outputs 509..511 read chips 512..514
    taps = [[(0, 0)] * 8 for _ in range(4)]
    taps[2][0] = (256, 0)
    z = model.equalize(samples, taps, tail, head)
    expect_equal(z[509:], [(4 * chip[2][0], 4 * chip[2][1]) for chip in head], "z 509..511 from the head")
    expect_equal(z[:509], [(4 * chip[2][0], 4 * chip[2][1]) for chip in samples[3:]], "z 0..508")

    # a tap at k = 7 reads chip n - 4, so outputs 0..3 read chips -4..-1
    taps = [[(0, 0)] * 8 for _ in range(4)]
    taps[1][7] = (0, 256)
    z = model.equalize(samples, taps, tail, head)
    expect_equal(z[:4], [(-4 * chip[1][1], 4 * chip[1][0]) for chip in tail], "z 0..3 from the tail")
    expect_equal(model.equalize(samples, taps, tail, None)[:4], z[:4], "tail alone")
    expect_equal(model.equalize(samples, taps, None, head)[:4], [(0, 0)] * 4, "no tail reads zero")

    bad = [list(chip) for chip in head]
    bad[1][3] = (0, 128)
    expect_raises(model.WidthError, model.equalize, samples, taps, tail, bad)
    expect_raises(ValueError, model.equalize, samples, taps, tail[:3], head)


def test_rounding_half_up():
    samples = [[(0, 0)] * 4 for _ in range(512)]
    samples[10][0] = (1, -1)
    taps = [[(0, 0)] * 8 for _ in range(4)]
    taps[0][3] = (32, 0)
    z = model.equalize(samples, taps)
    expect_equal(z[10], (1, 0), "(32 + 32) >> 6 and (-32 + 32) >> 6")
    taps[0][3] = (511, 0)
    samples[10][0] = (127, -128)
    z = model.equalize(samples, taps)
    expect_equal(z[10], (511, -512), "saturated chip")


def test_width_assertions():
    samples = random_samples(3)
    samples[7][1] = (128, 0)
    expect_raises(model.WidthError, model.equalize, samples, model.unit_taps())
    taps = model.unit_taps()
    taps[1][1] = (0, 512)
    expect_raises(model.WidthError, model.equalize, random_samples(3), taps)
    expect_raises(model.WidthError, model.reciprocal, 65536)
    expect_raises(model.WidthError, model.unpack_sample_word, 1 << 64)


# despreader and slicer

def dpcch_only_chips(code_number, start_block, amplitude, bits):
    chips = []
    for n, (c1, q) in enumerate(model.scrambling_code(code_number, start_block)):
        x_q = amplitude * bits[n // 256]
        chips.append((c1 * (0 - q * x_q), c1 * x_q))
    return chips


def test_despread_dpcch():
    # z = Sc * j 10 p gives e = j 20 p, D = j 5120 p, P = 5120 p and G = 10240 with both bits known
    descriptor = model.Descriptor(code_number=77, start_block=9, dpcch_gain=4, bit_value=(0, 1),
                                  bit_known=(True, True),
                                  slots=(model.CodeSlot(True, 4, 1, 10), model.CodeSlot()))
    z = dpcch_only_chips(77, 9, 10, (1, -1))
    result = model.despread(z, descriptor, (512, 0))
    expect_equal(result.dpcch_sums, [(0, 5120), (0, -5120)], "D0, D1")
    expect_equal(result.gain, (10240, 0), "G")
    expect_equal((result.gain_shift, result.gain_normalized, result.power), (5, (320, 0), 102400),
                 "sG, Gn, P")
    expect_equal(result.known_count, 2, "K")
    expect_equal(result.soft[0], [(0, 0)] * 128, "code 1 is orthogonal to the DPCCH")
    expect_equal(result.soft[1], [], "disabled slot")


def test_despread_unknown_bits():
    descriptor = model.Descriptor(code_number=77, start_block=9, dpcch_gain=4,
                                  slots=(model.CodeSlot(True, 4, 1, 10), model.CodeSlot()))
    z = dpcch_only_chips(77, 9, 10, (-1, 1))
    result = model.despread(z, descriptor, (-300, 0))
    expect_equal(result.bits, (1, -1), "bits decided against a reference at 180 degrees")
    expect_equal(result.gain, (-10240, 0), "G from decided bits")
    descriptor.bit_known = (False, True)
    descriptor.bit_value = (0, 0)
    result = model.despread(z, descriptor, (512, 0))
    expect_equal((result.bits, result.known_count, result.gain), ((-1, 1), 1, (5120, 0)),
                 "bit 0 decided with G from bit 1")


def test_despread_full_scale():
    # the two chips of a pair have opposite q, so a soft symbol stays within 2047 although
    # one descrambled chip can reach 1024
    rng = random.Random(12)
    descriptor = model.Descriptor(code_number=99, start_block=1, dpcch_gain=31,
                                  slots=(model.CodeSlot(True, 2, 1, 31), model.CodeSlot(True, 4, 3, 31)))
    chips = model.scrambling_code(99, 1)
    largest = 0
    for trial in range(20):
        z = []
        for c1, q in chips:
            if trial % 2:
                z.append((-512, -512) if q == 1 else (rng.choice((-512, 511)), rng.choice((-512, 511))))
            else:
                z.append((rng.choice((-512, 511)), rng.choice((-512, 511))))
        result = model.despread(z, descriptor, (512, 0))
        largest = max([largest] + [abs(v) for slot in result.soft for symbol in slot for v in symbol])
    expect(2000 < largest <= 2048, f"largest soft symbol {largest}")


def test_slicer_levels():
    # Gn = 320, sG = 5, P = 102400 and g = 10 give T = 1024000 << 5, and gc = 4, K = 2 give A = 512 |u|
    result = model.DespreadResult(soft=[], dpcch_sums=[], pilots=[], bits=(1, 1), known=(True, True),
                                  gain=(10240, 0), gain_normalized=(320, 0), gain_shift=5,
                                  power=102400, known_count=2)
    limit = model.threshold(10, result)
    expect_equal(limit, 32768000, "threshold")
    # |u| = 320 |S|, so S = 200 is exactly on the threshold
    expect_equal(model.slice_symbol((200, -199), 10, 4, result), (3, -1), "levels at the threshold")
    expect_equal(model.slice_symbol((0, -1), 10, 4, result), (1, -1), "sign of zero")
    zero_gain = model.DespreadResult(**{**result.__dict__, "power": 0, "gain_normalized": (0, 0)})
    expect_equal(model.slice_symbol((5, -5), 10, 4, zero_gain), (3, 3), "T = 0 gives level 3")


def test_respread_inverts_despread():
    descriptor = model.Descriptor(code_number=4321, start_block=2, dpcch_gain=7, bit_value=(1, 0),
                                  bit_known=(True, True),
                                  slots=(model.CodeSlot(True, 2, 1, 9), model.CodeSlot(True, 4, 1, 11)))
    rng = random.Random(4)
    decisions = [[(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3))) for _ in range(count)]
                 for count in (256, 128)]
    rebuilt = model.respread(descriptor, decisions, (-1, 1))
    result = model.despread(rebuilt, descriptor, (512, 0))
    # e = 2 X, so an SF2 symbol is 4 g a and an SF4 symbol (shift 1) is 4 g a too
    expect_equal(result.soft[0], [(36 * a, 36 * b) for a, b in decisions[0]], "SF2 soft symbols")
    expect_equal(result.soft[1], [(44 * a, 44 * b) for a, b in decisions[1]], "SF4 soft symbols")
    expect_equal(result.gain, (2 * 512 * 7, 0), "G of rebuilt chips")
    expect_equal(model.slicer(result, descriptor), decisions, "decisions of rebuilt chips")


def test_dpcch_only_fallback():
    def descriptor(gc, gains):
        return model.Descriptor(dpcch_gain=gc, slots=tuple(model.CodeSlot(g > 0, 4, 1, g) for g in gains))
    # Ptot = 256 + 1440 + 1440 = 3136: 256 << 3 = 2048 <= 3136 < 4096
    expect_equal(model.fallback_shift(descriptor(16, (12, 12))), 3, "k for gc 16, g 12 and 12")
    expect_equal(model.fallback_shift(descriptor(16, (0, 0))), 0, "k without data slots")
    # Ptot = 1 + 19220: the power rule gives 14, the 10-bit rebuild limits k to 8 (1 << 8 = 256)
    expect_equal(model.fallback_shift(descriptor(1, (31, 31))), 8, "k limited by the rebuild width")
    expect_equal(model.fallback_shift(descriptor(31, (31, 31))), 4, "k for gc 31, g 31 and 31")
    for gc in range(1, 32):
        for g0 in range(32):
            k = model.fallback_shift(descriptor(gc, (g0, 31 - g0)))
            if (gc << k) > 511:
                raise CheckFailed(f"gc {gc} << {k} does not fit the rebuild")

    def result(p0, p1, bits, known=(True, True)):
        return model.DespreadResult(soft=[[], []], dpcch_sums=[(0, 0), (0, 0)], pilots=[p0, p1],
                                    bits=bits, known=known, gain=(0, 0), gain_normalized=(0, 0),
                                    gain_shift=0, power=0, known_count=2)
    # C = 100 * 60 = 6000, E = 10000 + 3600: 48000 >= 40800
    expect_equal(model.pilots_coherent(result((100, 0), (60, 0), (1, 1))), True, "coherent halves")
    # C = 6000, E = 10000 + 6400: 48000 < 49200
    expect_equal(model.pilots_coherent(result((100, 0), (60, 80), (1, 1))), False, "53 degrees apart")
    expect_equal(model.pilots_coherent(result((100, 0), (100, 0), (1, -1))), False, "opposite bits")
    expect_equal(model.pilots_coherent(result((300000, 0), (-300000, 5), (1, -1))), True,
                 "normalized 20-bit pilots")
    d = descriptor(16, (12, 12))
    expect_equal(model.dpcch_only_rebuild(result((100, 0), (100, 0), (1, -1)), d), True, "fallback")
    expect_equal(model.dpcch_only_rebuild(result((100, 0), (100, 0), (1, -1), (False, False)), d),
                 False, "no fallback without a known bit")
    rebuilt = model.respread(d, [[(3, 3)] * 128, [(3, 3)] * 128], (1, -1), dpcch_only=True)
    code = model.scrambling_code(0, 0)
    for n in (0, 1, 300):
        c1, q = code[n]
        x_q = 128 * (1 if n < 256 else -1)
        expect_equal(rebuilt[n], (-c1 * q * x_q, c1 * x_q), f"DPCCH-only rebuilt chip {n}")


# lane tasks, normalization and solver

def test_lane_task_sums():
    # a lag term is (4 >> 1)^2, and chips 508..511 read as zero in the rounds
    samples = [[(4, 0), (0, 0), (0, 0), (0, 0)] for _ in range(512)]
    rebuilt = [(16, 0)] * 512
    sums = model.lane_tasks(samples, rebuilt)
    index = model.TASK_INDEX
    expect_equal(len(sums), 154, "task count")
    for lag in range(8):
        expect_equal(sums[index[("lag", 0, 0, lag)]], (4 * (508 - lag), 0), f"C(0,0,{lag})")
    for k, count in ((0, 505), (3, 508), (7, 508)):
        expect_equal(sums[index[("corr", 0, k)]], (4 * count, 0), f"p(0,{k})")
    expect_equal(sums[index[("corr", 1, 3)]], (0, 0), "p(1,3)")
    expect(not sums.saturated, "no saturation")


def test_lane_task_sums_with_neighbours():
    # the tail gives chips -4..-1, the head never reaches the rounds
    samples = [[(4, 0), (0, 0), (0, 0), (0, 0)] for _ in range(512)]
    tail = [[(4, 0), (0, 0), (0, 0), (0, 0)]] * 4
    head = [[(4, 0), (0, 0), (0, 0), (0, 0)]] * 3
    index = model.TASK_INDEX
    sums = model.lane_tasks(samples, [(16, 0)] * 512, tail, head)
    expect_equal(sums, model.lane_tasks(samples, [(16, 0)] * 512, tail, None), "sums with and without the head")
    for lag in range(8):
        expect_equal(sums[index[("lag", 0, 0, lag)]], (4 * (512 - lag), 0), f"C(0,0,{lag}) with the tail")
    for k in range(8):
        expect_equal(sums[index[("corr", 0, k)]], (4 * (505 + k), 0), f"p(0,{k}) with the tail")
    sums = model.lane_tasks(samples, [(16, 0)] * 512, None, head)
    expect_equal(sums, model.lane_tasks(samples, [(16, 0)] * 512), "sums with the head alone")


def test_lag_floor_and_mirror():
    # 3 >> 1 = 1 and -1 >> 1 = -1, so each term of C(0,1,0) is 1 * conj(-j) = j
    samples = [[(3, 0), (0, -1), (0, 0), (0, 0)] for _ in range(512)]
    sums = model.lane_tasks(samples, [(0, 0)] * 512)
    expect_equal(sums[model.TASK_INDEX[("lag", 0, 1, 0)]], (0, 508), "halved operands")
    expect_equal(model.full_lag(sums, 1, 0, 0), (0, -508), "mirrored lag is the conjugate")


def test_round_shift():
    values = [(-7, 2, -2), (-6, 2, -1), (-5, 2, -1), (6, 2, 2), (5, 2, 1), (-3, 0, -3), (1, 1, 1), (-1, 1, 0)]
    for value, shift, rounded in values:
        expect_equal(model.round_shift(value, shift), rounded, f"round_{shift}({value})")


def task_sums_with(lags):
    # task sums from given lags, every other task zero
    sums = model.TaskSums([(0, 0)] * len(model.TASKS))
    for task, value in lags.items():
        sums[model.TASK_INDEX[task]] = value
    return sums


def test_normalize():
    samples = [[(4, 0), (0, 0), (0, 0), (0, 0)] for _ in range(512)]
    sums = model.lane_tasks(samples, [(16, 0)] * 512)
    normalized = model.normalize(sums, 256)
    # D = 2032, L = 254 + 1, D' = 2287 has 12 bits and 2287 >> 2 = 571, so s = 3
    expect_equal((normalized.load, normalized.shift), (255, 3), "L and s")
    expect_equal(normalized.loaded, [2287, 255, 255, 255], "loaded diagonals")
    expect_equal(normalized.diagonal, [286, 32, 32, 32], "dn")
    expect_equal(normalized.loads[3], (2032 << 3, 0), "Pl(0,3)")
    expect_equal(normalized.matrix[0][1], (254, 0), "Rn of C(0,0,1), (2028 + 4) >> 3")
    expect_equal(normalized.reciprocals[1], model.reciprocal(32), "reciprocal of dn1")
    expect_equal(normalized.noise_reciprocal, (1023, 18), "reciprocal of NF")
    expect_equal(model.normalize(sums, 0x4000).matrix, normalized.matrix, "matrix independent of NF")


def test_normalize_extra_shift():
    # D = 1818 gives D' = 2046 and 2046 >> 1 = 1023, which would round to 512 at s = 2
    normalized = model.normalize(task_sums_with({("lag", 0, 0, 0): (1818, 0)}), 256)
    expect_equal((normalized.load, normalized.shift, normalized.diagonal[0]), (228, 3, 256), "L, s and dn0 at 2046")
    normalized = model.normalize(task_sums_with({("lag", 0, 0, 0): (1817, 0)}), 256)
    expect_equal((normalized.shift, normalized.diagonal[0]), (2, 511), "s and dn0 at D' = 2045")
    normalized = model.normalize(task_sums_with({("lag", 1, 1, 0): (300, 0)}), 256)
    expect_equal((normalized.shift, normalized.diagonal), (0, [38, 338, 38, 38]), "no shift below 512")


def test_normalize_mirror_rounded_first():
    # C(0,1,0) = 6 + 6j at s = 2 rounds to 2 + 2j, whose conjugate 2 - 2j is the mirrored entry;
    # rounding the conjugate instead would give 2 - 1j
    sums = task_sums_with({("lag", 0, 0, 0): (1500, 0), ("lag", 1, 1, 0): (1500, 0), ("lag", 0, 1, 0): (6, 6),
                           ("lag", 0, 1, -3): (-6, -511 * 4)})
    normalized = model.normalize(sums, 256)
    expect_equal(normalized.shift, 2, "s")
    expect_equal(normalized.lags[(0, 1, 0)], (2, 2), "stored entry")
    expect_equal(normalized.lags[(1, 0, 0)], (2, -2), "mirrored entry")
    expect_equal(normalized.lags[(0, 1, -3)], (-1, -511), "stored entry at -511")
    expect_equal(normalized.lags[(1, 0, 3)], (-1, 511), "mirrored entry at 511")


def normalized_array(normalized):
    return numpy.array([[complex(*entry) for entry in row] for row in normalized.matrix])


def expect_positive_definite(samples, what, tail=None):
    normalized = model.normalize(model.lane_tasks(samples, [(0, 0)] * 512, tail), model.NOISE_DEFAULT)
    matrix = normalized_array(normalized)
    expect(numpy.array_equal(matrix, matrix.conj().T), f"{what}: the normalized matrix is not Hermitian")
    entries = [value for row in normalized.matrix for entry in row for value in entry]
    expect(min(entries) > -512 and max(entries) < 512, f"{what}: an entry saturates")
    # the rounding error alone can lower the eigenvalues by 22.4 at most, against a load above 28.4
    smallest = numpy.linalg.eigvalsh(matrix).min()
    bound = normalized.load / (1 << normalized.shift) - 22.42 if normalized.shift else normalized.load
    expect(smallest > 0 and smallest >= bound, f"{what}: smallest eigenvalue {smallest:.2f} (bound {bound:.2f})")


def test_normalized_matrix_positive_definite():
    rng = random.Random(31)
    constant = [[(-128, -128)] * 4 for _ in range(512)]
    expect_positive_definite(constant, "full-scale constant chip on every branch", tail=constant[:4])
    expect_positive_definite([[(1, -1)] * 4 for _ in range(512)], "constant chip of 1 - j, s = 0")
    for seed in range(3):
        expect_positive_definite(random_samples(seed), f"random samples, seed {seed}")
    phase = [cmath.exp(0.05j * n) for n in range(512)]
    narrow = [[(round(100 * (phase[n] * (1j ** b)).real), round(100 * (phase[n] * (1j ** b)).imag))
               for b in range(4)] for n in range(512)]
    expect_positive_definite(narrow, "narrowband chip, the same on every branch up to a turn")
    amplitude = [[(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(4)] for _ in range(512)]
    expect_positive_definite(amplitude, "small random samples")
    link = channel.Channel.from_paths(channel.MULTIPATH_A_PATHS)
    for number, block in enumerate(channel.simulate(link, 2, seed=1, snr_db=23.0)):
        expect_positive_definite(block.samples, f"multipath channel A, block {number}")
    for number, block in enumerate(channel.simulate(link, 1, seed=2, snr_db=None)):
        expect_positive_definite(block.samples, f"noiseless multipath channel A, block {number}")


def test_gauss_seidel_diagonal():
    # with dn = 256 alone, acc = 6400 - 64 w and the step (acc * 1023) >> 16 gives 99 and then 0
    diagonal = [[(256, 0) if i == j else (0, 0) for j in range(32)] for i in range(32)]
    normalized = model.Normalized(shift=0, load=1, loaded=[256] * 4, diagonal=[256] * 4, lags={},
                                  matrix=diagonal, loads=[(6400, -6400)] * 32,
                                  reciprocals=[model.reciprocal(256)] * 4,
                                  noise_reciprocal=model.reciprocal(256))
    zero = [[(0, 0)] * 8 for _ in range(4)]
    history = model.gauss_seidel(normalized, zero, 2)
    expect_equal(history[0][1][5], (99, -100), "tap after sweep 1")
    expect_equal(history[1][1][5], (99, -100), "tap after sweep 2")


def test_gauss_seidel_order():
    # row (0,1) sees the tap of row (0,0) updated in the same sweep
    matrix = [[(0, 0)] * 32 for _ in range(32)]
    for i in range(32):
        matrix[i][i] = (256, 0)
    matrix[1][0] = (128, 0)
    loads = [(0, 0)] * 32
    loads[0] = (6400, 0)
    normalized = model.Normalized(shift=0, load=1, loaded=[256] * 4, diagonal=[256] * 4, lags={},
                                  matrix=matrix, loads=loads, reciprocals=[model.reciprocal(256)] * 4,
                                  noise_reciprocal=model.reciprocal(256))
    history = model.gauss_seidel(normalized, [[(0, 0)] * 8 for _ in range(4)], 1)
    # acc of row 1 = -(128 * 99) >> 2 = -3168, step = (-3168 * 1023) >> 16 = -50
    expect_equal(history[0][0][:2], [(99, 0), (-50, 0)], "taps of rows 0 and 1")


def test_llr_values():
    result = model.DespreadResult(soft=[[(600, -200)]], dpcch_sums=[], pilots=[], bits=(1, 1),
                                  known=(True, True), gain=(10240, 0), gain_normalized=(320, 0),
                                  gain_shift=5, power=102400, known_count=2)
    # T = 32768000 has 25 bits, so q = 15, with V_I = 600 * 320 * 512 = 98304000 and V_Q = -32768000
    # NF = 256 gives (1023, 18), so LLR(v) = sat_8(((v >> 15) * 1023) >> 14)
    llrs = model.symbol_llrs((600, -200), 10, 4, result, model.reciprocal(256))
    expect_equal(llrs, [127, 124, -63, 0], "LLRs of one symbol")
    expect_equal(model.unpack_beat(model.pack_beat(llrs)), llrs, "beat packing")
    expect_equal(model.pack_beat(llrs), 0x00C17C7F, "beat")


# block level

def test_flat_noiseless_channel():
    for rotation in (0.0, 90.0, 200.0):
        blocks = channel.simulate(flat_channel(rotation), 3, seed=5, snr_db=None)
        equalizer = model.BlockEqualizer()
        for index, block in enumerate(blocks):
            result = equalizer.process(block.samples, block.descriptor_words)
            expect_equal(channel.symbol_errors(result.decisions, block.symbols), 0,
                         f"pass 1 errors, rotation {rotation}, block {index}")
            expect_equal(channel.llr_bit_errors(result.beats, block.symbols), 0,
                         f"LLR errors, rotation {rotation}, block {index}")
            expect_equal(result.pass1.bits, block.bits, "DPCCH bits")


def test_multipath_noiseless_converges():
    # the zero fill outside the block leaves errors near the block ends even without noise
    blocks = channel.simulate(channel.nominal_channel().rotated(90), 10, seed=6, snr_db=None)
    equalizer = model.BlockEqualizer()
    counts = []
    inner = []
    for block in blocks:
        result = equalizer.process(block.samples, block.descriptor_words)
        counts.append(channel.symbol_errors(result.decisions, block.symbols))
        inner.append(convergence.inner_errors(result.decisions, block.symbols, block.descriptor))
    expect(counts[0] > 100, f"the unit tap should not equalize the multipath channel ({counts[0]})")
    expect_equal(inner[4:], [0] * 6, f"inner pass 1 errors per block {inner}")
    expect(max(counts[4:]) <= 2, f"edge errors per block {counts}")


def test_multipath_two_antennas_settles():
    link = channel.Channel.from_paths(channel.MULTIPATH_A_PATHS)
    rows, settled = convergence.multipath_run(link, 4)
    expect(settled, f"channel A at S = 4, pass 1 errors per block {[row[0] for row in rows]}")


def test_block_state():
    blocks = channel.simulate(flat_channel(), 2, seed=7, snr_db=30)
    equalizer = model.BlockEqualizer()
    first = equalizer.process(blocks[0].samples, blocks[0].descriptor_words)
    expect_equal(first.taps_before, model.unit_taps(), "taps after reset")
    expect_equal(first.gain_reference_pass1, (512, 0), "Gref after reset")
    expect_equal(len(first.taps_per_sweep), 2, "default sweep count")
    second = equalizer.process(blocks[1].samples, blocks[1].descriptor_words, sweeps=3)
    expect_equal(second.taps_before, first.taps_after, "taps carried to the next block")
    expect_equal(second.gain_reference_pass1, first.pass2.gain, "Gref from pass 2")
    expect_equal(len(second.taps_per_sweep), 3, "sweep count")
    equalizer.reset()
    again = equalizer.process(blocks[0].samples, blocks[0].descriptor_words)
    expect_equal(again.beats, first.beats, "reset restores the state")


# port level

def stream_block(model_stream, block, tag, descriptor_tag=None):
    words = list(block.descriptor_words)
    if descriptor_tag is not None:
        words[0] = (words[0] & 0x3FFFFFFF) | (descriptor_tag << 30)
    for n, chip in enumerate(block.samples):
        model_stream.sample_word(model.pack_sample_word(chip), n == 511, tag)
    for w, word in enumerate(words):
        model_stream.descriptor_word(word, w == 3)


def test_stream_discard_and_pairing():
    blocks = channel.simulate(flat_channel(), 4, seed=8, snr_db=30)
    stream = model.StreamModel()
    for index, block in enumerate(blocks):
        stream_block(stream, block, index % 4)
    expect_equal(len(stream.outputs), 3, "the first block after reset is discarded")
    reference = model.BlockEqualizer()
    for output, block in zip(stream.outputs, blocks[1:]):
        expected = reference.process(block.samples, block.descriptor_words)
        expect_equal(output.result.beats, expected.beats, "stream beats match the block model")
    beats = stream.expected_beats()
    expect_equal([last for _, last in beats].count(True), 3, "one llr_last per block")
    expect(beats[383][1] and not beats[382][1], "llr_last on beat 383")
    expect_equal(stream.status, 0, "no status bit")


def test_stream_framing_errors():
    blocks = channel.simulate(flat_channel(), 3, seed=9, snr_db=30)
    stream = model.StreamModel()
    stream.sample_word(0, True, 0)
    stream.descriptor_word(0, True)
    for n in range(100):
        stream.sample_word(model.pack_sample_word(blocks[0].samples[n]), n == 99, 0)
    expect_equal(stream.status, model.STATUS_SMP_FRAME, "early smp_last")
    stream_block(stream, blocks[1], 1)
    expect_equal(len(stream.outputs), 1, "block after an early smp_last")
    for n in range(512):
        stream.sample_word(model.pack_sample_word(blocks[2].samples[n]), False, 2)
    stream.sample_word(0, True, 0)
    stream.descriptor_word(0, False)
    stream.descriptor_word(0, True)
    stream.descriptor_word(0, False)
    for w in range(4):
        stream.descriptor_word(0, False)
    stream.descriptor_word(0, True)
    expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_DESC_FRAME, "both frame bits")
    expect_equal(len(stream.outputs), 1, "no block from broken framing")
    stream.register_write(model.REG_STATUS, model.STATUS_SMP_FRAME)
    expect_equal(stream.register_read(model.REG_STATUS), model.STATUS_DESC_FRAME, "write 1 to clear")


def test_stream_tag_mismatch():
    blocks = channel.simulate(flat_channel(), 4, seed=10, snr_db=30)
    stream = model.StreamModel()
    stream.sample_word(0, True, 0)
    stream.descriptor_word(0, True)
    # block tag 1 meets descriptor tag 0, so the descriptor is older and is dropped
    stream_block(stream, blocks[0], 1, descriptor_tag=0)
    stream_block(stream, blocks[1], 1, descriptor_tag=1)
    expect_equal(stream.status, model.STATUS_PAIR, "PAIR after a dropped descriptor")
    expect_equal(len(stream.outputs), 1, "one block paired")
    expect_equal(stream.outputs[0].descriptor_words, blocks[1].descriptor_words, "paired descriptor")
    expect_equal(stream.outputs[0].result.z1,
                 model.equalize(blocks[0].samples, model.unit_taps()), "paired samples")


def test_stream_registers():
    stream = model.StreamModel()
    expect_equal([stream.register_read(a) for a in range(4)], [0x100, 2, 0, 0], "reset values")
    stream.register_write(model.REG_SWEEPS, 0)
    stream.register_write(model.REG_SWEEPS, 5)
    expect_equal(stream.register_read(model.REG_SWEEPS), 2, "illegal sweep counts ignored")
    stream.register_write(model.REG_SWEEPS, 4)
    stream.register_write(model.REG_NOISE, 0x1234)
    stream.register_write(0x7, 0xFFFF)
    expect_equal(stream.core_copy, {"noise": 0x1234, "sweeps": 4}, "core copy")
    stream.core_reset()
    expect_equal(stream.core_copy, {"noise": 0x1234, "sweeps": 4}, "core copy refreshed")
    stream.control_reset_assert()
    expect_equal(stream.register_read(model.REG_NOISE), None, "no ack in control reset")
    expect_equal(stream.core_copy, {"noise": 0x1234, "sweeps": 4}, "core keeps its copy")
    stream.core_reset()
    expect_equal(stream.core_copy, {"noise": 0x100, "sweeps": 2}, "defaults while control is held")
    stream.control_reset_release()
    expect_equal([stream.register_read(a) for a in range(3)], [0x100, 2, 0], "control defaults")


def test_stream_core_reset():
    blocks = channel.simulate(flat_channel(), 4, seed=11, snr_db=30)
    stream = model.StreamModel()
    stream.register_write(model.REG_SWEEPS, 1)
    stream_block(stream, blocks[0], 0)
    stream_block(stream, blocks[1], 1)
    expect_equal(stream.outputs[0].sweeps, 1, "block uses the core copy")
    for n in range(300):
        stream.sample_word(model.pack_sample_word(blocks[2].samples[n]), False, 2)
    stream.descriptor_word(blocks[2].descriptor_words[0], False)
    stream.core_reset()
    expect(stream.outputs[0].at_risk, "block before the reset may be cut")
    for n in range(300, 512):
        stream.sample_word(model.pack_sample_word(blocks[2].samples[n]), n == 511, 2)
    for w, word in enumerate(blocks[2].descriptor_words[1:]):
        stream.descriptor_word(word, w == 2)
    stream_block(stream, blocks[3], 3)
    expect_equal(len(stream.outputs), 2, "one block after the reset")
    fresh = model.BlockEqualizer().process(blocks[3].samples, blocks[3].descriptor_words, 0x100, 1)
    expect_equal(stream.outputs[1].result.beats, fresh.beats, "state reset by the core reset")
    expect(not stream.outputs[1].at_risk, "block after the reset is certain")


# framing losses and pending drops

def lost_sample_block(stream, block, tag, way):
    # a block cut by smp_last on its word 99 or sent without smp_last on chip 511
    count = 100 if way == "early" else 512
    for n in range(count):
        stream.sample_word(model.pack_sample_word(block.samples[n]), way == "early" and n == count - 1,
                           tag if n == 0 else (tag + 2) % 4)


def lost_descriptor(stream, words, way):
    # a descriptor cut by desc_last on its word 1 or sent without desc_last on word 3
    for w in range(2 if way == "early" else 4):
        stream.descriptor_word(words[w], way == "early" and w == 1)


def paired(stream, blocks):
    # for each paired block, the numbers of its samples and of its descriptor among blocks
    chips = [block.samples for block in blocks]
    words = [block.descriptor_words for block in blocks]
    return [(chips.index(output.block.chips), words.index(output.descriptor_words)) for output in stream.outputs]


def test_stream_resync_after_missing_last():
    # chip 511 without smp_last and word 3 without desc_last: the next word starts a frame at once, and
    # the two losses with the same tag leave nothing to drop
    blocks = channel.simulate(flat_channel(), 2, seed=12, snr_db=30)
    for descriptors_first in (False, True):
        stream = started_stream()
        if descriptors_first:
            lost_descriptor(stream, blocks[0].descriptor_words, "missing")
            send_descriptor(stream, blocks[1].descriptor_words)
        lost_sample_block(stream, blocks[0], 0, "missing")
        expect_equal(stream.status & model.STATUS_SMP_FRAME, model.STATUS_SMP_FRAME, "chip 511 without smp_last")
        send_samples(stream, blocks[1], 1)
        if not descriptors_first:
            lost_descriptor(stream, blocks[0].descriptor_words, "missing")
            send_descriptor(stream, blocks[1].descriptor_words)
        expect_equal(paired(stream, blocks), [(1, 1)], f"after the losses, descriptors first: {descriptors_first}")
        expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_DESC_FRAME, "no PAIR")


def test_stream_lost_blocks_in_a_row():
    # 1 to 5 blocks in a row lost to framing errors, each with its descriptor sent: the pairing drops
    # those descriptors and every whole block goes with its own, whichever link runs ahead
    blocks = channel.simulate(flat_channel(), 7, seed=13, snr_db=30)
    pending = []
    for lost in range(1, 6):
        way = "early" if lost % 2 else "missing"
        for ahead in ("samples", "descriptors"):
            stream = started_stream()
            for k in range(lost + 2):
                if ahead == "descriptors":
                    send_descriptor(stream, blocks[k].descriptor_words)
                if k < lost:
                    lost_sample_block(stream, blocks[k], k % 4, way)
                else:
                    send_samples(stream, blocks[k], k % 4)
                if ahead == "samples":
                    send_descriptor(stream, blocks[k].descriptor_words)
            what = f"{lost} blocks lost ({way} smp_last), {ahead} ahead"
            expect_equal(paired(stream, blocks), [(lost, lost), (lost + 1, lost + 1)], what)
            expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_PAIR, what)
            pending.append(stream)
    for stream in pending:
        expect_equal((stream.drop_block, stream.drop_descriptor), (set(), set()), "nothing left pending")


def test_stream_lost_descriptors_in_a_row():
    # 1 to 5 descriptors in a row lost to framing errors, each block sent whole: the pairing drops those
    # blocks without waiting for a descriptor, and every later block goes with its own
    blocks = channel.simulate(flat_channel(), 7, seed=14, snr_db=30)
    pending = []
    for lost in range(1, 6):
        way = "early" if lost % 2 else "missing"
        for ahead in ("samples", "descriptors"):
            stream = started_stream()
            for k in range(lost + 2):
                if ahead == "descriptors":
                    if k < lost:
                        lost_descriptor(stream, blocks[k].descriptor_words, way)
                    else:
                        send_descriptor(stream, blocks[k].descriptor_words)
                send_samples(stream, blocks[k], k % 4)
                if ahead == "samples":
                    if k < lost:
                        lost_descriptor(stream, blocks[k].descriptor_words, way)
                    else:
                        send_descriptor(stream, blocks[k].descriptor_words)
            what = f"{lost} descriptors lost ({way} desc_last), {ahead} ahead"
            expect_equal(paired(stream, blocks), [(lost, lost), (lost + 1, lost + 1)], what)
            expect_equal(stream.status, model.STATUS_DESC_FRAME | model.STATUS_PAIR, what)
            pending.append(stream)
    for stream in pending:
        expect_equal((stream.drop_block, stream.drop_descriptor), (set(), set()), "nothing left pending")


def test_stream_mixed_losses():
    # block 1 and descriptor 2 lost, then block 3 and descriptor 3 lost, which cancel, then descriptor 4
    # and block 5 lost: blocks 0 and 6 and 7 go with their own descriptors
    blocks = channel.simulate(flat_channel(), 8, seed=15, snr_db=30)
    stream = started_stream()
    for k in range(8):
        if k in (2, 3, 4):
            lost_descriptor(stream, blocks[k].descriptor_words, "early" if k % 2 else "missing")
        else:
            send_descriptor(stream, blocks[k].descriptor_words)
        if k in (1, 3, 5):
            lost_sample_block(stream, blocks[k], k % 4, "missing" if k % 2 else "early")
        else:
            send_samples(stream, blocks[k], k % 4)
    expect_equal(paired(stream, blocks), [(0, 0), (6, 6), (7, 7)], "mixed losses")
    expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_DESC_FRAME | model.STATUS_PAIR, "mixed")

    # a block and a descriptor with the same tag lost together leave nothing to drop
    stream = started_stream()
    lost_sample_block(stream, blocks[0], 0, "early")
    lost_descriptor(stream, blocks[0].descriptor_words, "missing")
    stream_block(stream, blocks[1], 1)
    expect_equal(paired(stream, blocks), [(1, 1)], "block 1 after two cancelling losses")
    expect_equal((stream.drop_block, stream.drop_descriptor), (set(), set()), "losses with one tag cancel")


def test_stream_pending_drop_without_partner():
    # block 1 is lost and its descriptor is never sent: the pending drop for tag 1 waits while no
    # descriptor is stored, and is given up once the oldest descriptor carries tag 2, so descriptor 5
    # goes with block 5
    blocks = channel.simulate(flat_channel(), 7, seed=16, snr_db=30)
    stream = started_stream()
    waiting = []
    for k in range(7):
        if k != 1:
            send_descriptor(stream, blocks[k].descriptor_words)
        if k == 1:
            lost_sample_block(stream, blocks[k], 1, "early")
        else:
            send_samples(stream, blocks[k], k % 4)
        waiting.append(set(stream.drop_descriptor))
    expect_equal(paired(stream, blocks), [(0, 0), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6)], "partner lost outright")
    expect_equal(waiting[:3], [set(), {1}, set()], "the drop pending after block 1, given up at descriptor 2")


def test_stream_pending_drops_cleared_by_core_reset():
    # descriptor 1 lost drops block 1 at once, descriptor 2 lost leaves a drop pending, and the core
    # reset clears it, so block 2 after the reset goes with its descriptor
    blocks = channel.simulate(flat_channel(), 3, seed=17, snr_db=30)
    stream = started_stream()
    stream_block(stream, blocks[0], 0)
    send_samples(stream, blocks[1], 1)
    lost_descriptor(stream, blocks[1].descriptor_words, "missing")
    expect_equal((stream.status, len(stream.block_queue)), (model.STATUS_DESC_FRAME | model.STATUS_PAIR, 0),
                 "block 1 dropped without a descriptor")
    lost_descriptor(stream, blocks[2].descriptor_words, "early")
    expect_equal((stream.drop_block, stream.drop_descriptor), ({2}, set()), "pending before the reset")
    stream.core_reset()
    stream.sample_word(0, True, 0)
    stream.descriptor_word(0, True)
    stream_block(stream, blocks[2], 2)
    expect_equal(paired(stream, blocks), [(0, 0), (2, 2)], "block 2 after the reset")
    expect_equal((stream.drop_block, stream.drop_descriptor), (set(), set()), "cleared by the reset")


def stray_word_run(blocks, where, stray_tag, end_tag):
    # blocks 0 to 11 with descriptor k offered once the samples of block k - 2 are in, and one stray word:
    # "block end" a 513th word with smp_last after chip 511 of block 1, "between blocks" a word without
    # smp_last before block 2, "marked between blocks" a word with smp_last before block 2, which breaks
    # no block, "first block" a word without smp_last right after the discard, before block 0,
    # "descriptor end" a fifth word with desc_last after word 3 of descriptor 3, "between descriptors" a
    # word before descriptor 3, "first descriptor" a word right after the discard, before descriptor 0.
    # stray_tag is the tag that the stray word carries (bits [31:30] on the descriptor link), end_tag the
    # tag of every later word of the broken block, or bits [31:30] of word 3 of the broken descriptor.
    # Returns the good blocks lost besides the broken one, and the pairs of a block with another's
    # descriptor
    descriptors = [block.descriptor_words for block in blocks]

    def tagged(word, tag):
        return (word & 0x3FFFFFFF) | (tag << 30)

    def broken_descriptor(j):
        stream.descriptor_word(tagged(descriptors[j][1], stray_tag), False)
        for w in range(4):
            stream.descriptor_word(tagged(descriptors[j][3], end_tag) if w == 3 else descriptors[j][w], w == 3)

    stream = started_stream()
    broken = {"block end": 1, "between blocks": 2, "marked between blocks": None, "first block": 0,
              "descriptor end": 3, "between descriptors": 3, "first descriptor": 0}[where]
    if where == "first descriptor":
        broken_descriptor(0)
    else:
        send_descriptor(stream, descriptors[0])
    send_descriptor(stream, descriptors[1])
    for k in range(len(blocks)):
        words = [model.pack_sample_word(chip) for chip in blocks[k].samples]
        if where == "block end" and k == broken:
            for n in range(512):
                stream.sample_word(words[n], False, k % 4 if n == 0 else end_tag)
            stream.sample_word(words[3], True, stray_tag)
        elif where == "marked between blocks" and k == 2:
            stream.sample_word(words[3], True, stray_tag)
            send_samples(stream, blocks[k], k % 4)
        elif where in ("between blocks", "first block") and k == broken:
            stream.sample_word(words[3], False, stray_tag)
            for n in range(512):
                stream.sample_word(words[n], n == 511, k % 4 if n == 0 else (end_tag if n == 511 else 0))
        else:
            send_samples(stream, blocks[k], k % 4)
        j = k + 2
        if j >= len(blocks):
            continue
        if where == "descriptor end" and j == broken:
            for w in range(4):
                stream.descriptor_word(descriptors[j][w], False)
            stream.descriptor_word(tagged(descriptors[j][3], stray_tag), True)
        elif where == "between descriptors" and j == broken:
            broken_descriptor(j)
        else:
            send_descriptor(stream, descriptors[j])
    pairs = paired(stream, blocks)
    kept = {block for block, descriptor in pairs if block == descriptor}
    lost = sorted(set(range(len(blocks))) - kept - {broken})
    return lost, [(block, descriptor) for block, descriptor in pairs if block != descriptor]


def test_stream_stray_words():
    # a stray word is taken as the first word of a frame of its own, and a lost frame counts as a lost
    # block or descriptor only where its tag follows that of the last one on its link (Eigg-EQ Interface,
    # section Framing errors). One stray word anywhere on either link then costs the block or descriptor
    # that it breaks and, only where a frame that it starts or leaves behind carries the tag in turn, the
    # next good block. No block goes with another block's descriptor. Right after the discard no tag is
    # due yet, the lost frames are held, and one good block at most is lost in the same way
    blocks = channel.simulate(flat_channel(), 12, seed=18, snr_db=30)
    for where in ("block end", "between blocks", "marked between blocks", "first block", "descriptor end",
                  "between descriptors", "first descriptor"):
        for stray_tag in range(4):
            for end_tag in range(4):
                lost, wrong = stray_word_run(blocks, where, stray_tag, end_tag)
                what = f"stray word at {where}, tag {stray_tag}, end tag {end_tag}"
                expected = {
                    "block end": [2] if stray_tag == 2 else [],
                    "between blocks": [3] if (stray_tag, end_tag) == (2, 3) else [],
                    "marked between blocks": [2] if stray_tag == 2 else [],
                    "first block": [1] if end_tag == 1 else [],
                    "descriptor end": [4] if stray_tag == 0 else [],
                    "between descriptors": [4] if (stray_tag, end_tag) == (3, 0) else [],
                    "first descriptor": [1] if end_tag == 1 else [],
                }[where]
                expect_equal(wrong, [], f"{what}: every block with its own descriptor")
                expect_equal(lost, expected, f"{what}: good blocks lost besides the broken one")


def mixed_run(blocks, errors):
    # blocks 0 to 11 with descriptor k offered once the samples of block k - 2 are in, and the framing
    # errors of errors, which maps ("smp", k) or ("desc", k) to ("stray", tag, end_tag) a word without the
    # marker before the item, whose last word then carries end_tag; ("marked", tag) a word with the marker
    # before the item; ("missing",) the item without its marker; ("short",) the item cut short by the
    # marker on word 99 or word 1. Returns the blocks lost and the pairs of a block with another's
    # descriptor
    descriptors = [block.descriptor_words for block in blocks]

    def tagged(word, tag):
        return (word & 0x3FFFFFFF) | (tag << 30)

    def descriptor(k):
        error = errors.get(("desc", k), ("none",))
        words = descriptors[k]
        if error[0] == "stray":
            stream.descriptor_word(tagged(words[1], error[1]), False)
            words = words[:3] + [tagged(words[3], error[2])]
        elif error[0] == "marked":
            stream.descriptor_word(tagged(words[1], error[1]), True)
        for w in range(2 if error[0] == "short" else 4):
            stream.descriptor_word(words[w], w == (1 if error[0] == "short" else 3) and error[0] != "missing")

    def samples(k):
        error = errors.get(("smp", k), ("none",))
        words = [model.pack_sample_word(chip) for chip in blocks[k].samples]
        if error[0] in ("stray", "marked"):
            stream.sample_word(words[3], error[0] == "marked", error[1])
        for n in range(100 if error[0] == "short" else 512):
            last = n == (99 if error[0] == "short" else 511) and error[0] != "missing"
            tag = k % 4 if n == 0 else (error[2] if error[0] == "stray" and n == 511 else 0)
            stream.sample_word(words[n], last, tag)

    stream = started_stream()
    descriptor(0)
    descriptor(1)
    for k in range(len(blocks)):
        samples(k)
        if k + 2 < len(blocks):
            descriptor(k + 2)
    pairs = paired(stream, blocks)
    kept = {block for block, descriptor in pairs if block == descriptor}
    return sorted(set(range(len(blocks))) - kept), [pair for pair in pairs if pair[0] != pair[1]]


def test_stream_stray_word_mixes():
    # a stray word next to a second framing error, on the same link or the other: two words with
    # smp_last in a row that carry the tag due and the next (A), a stray word on the descriptor link and
    # then a descriptor without desc_last (B), a word with smp_last that carries the tag due and then a
    # descriptor without desc_last (C) or a block cut short (C2), and stray words before two consecutive
    # descriptors (D). Each stray word costs the item that it breaks and at most one good block besides,
    # every later block goes with its own descriptor, and the links go on; release 1.6.1 stops the links
    # in each case
    blocks = channel.simulate(flat_channel(), 12, seed=20, snr_db=30)
    runs = {
        "A": two_marked_run(blocks, "smp", 7, 3, 0),
        "B": mixed_run(blocks, {("desc", 3): ("stray", 2, 0), ("desc", 4): ("missing",)}),
        "C": mixed_run(blocks, {("smp", 4): ("marked", 0), ("desc", 5): ("missing",)}),
        "C2": mixed_run(blocks, {("smp", 4): ("marked", 0), ("smp", 5): ("short",)}),
        "D": mixed_run(blocks, {("desc", 6): ("stray", 3, 0), ("desc", 7): ("stray", 3, 0)}),
    }
    expected = {"A": [7, 8], "B": [3, 4], "C": [4, 5], "C2": [4, 5], "D": [6, 7]}
    for name, (lost, wrong) in runs.items():
        expect_equal(wrong, [], f"case {name}: every block with its own descriptor")
        expect_equal(lost, expected[name], f"case {name}: blocks lost")


def two_marked_run(blocks, link, place, first, second):
    # two words with the marker in a row before block or descriptor place, carrying the tags first and
    # second, among blocks sent as in mixed_run
    descriptors = [block.descriptor_words for block in blocks]

    def tagged(word, tag):
        return (word & 0x3FFFFFFF) | (tag << 30)

    def descriptor(k):
        if link == "desc" and k == place:
            stream.descriptor_word(tagged(descriptors[k][1], first), True)
            stream.descriptor_word(tagged(descriptors[k][2], second), True)
        send_descriptor(stream, descriptors[k])

    stream = started_stream()
    descriptor(0)
    descriptor(1)
    for k in range(len(blocks)):
        words = [model.pack_sample_word(chip) for chip in blocks[k].samples]
        if link == "smp" and k == place:
            stream.sample_word(words[3], True, first)
            stream.sample_word(words[4], True, second)
        send_samples(stream, blocks[k], k % 4)
        if k + 2 < len(blocks):
            descriptor(k + 2)
    pairs = paired(stream, blocks)
    kept = {block for block, descriptor in pairs if block == descriptor}
    return sorted(set(range(len(blocks))) - kept), [pair for pair in pairs if pair[0] != pair[1]]


def test_stream_two_marked_words():
    # two words with the marker in a row before block 4, and before descriptor 4, with each of the 16
    # pairs of tags: no block goes with another's descriptor, and at most blocks 4 and 5 are lost. Only
    # the pair (tag due, tag due + 1) costs both, as the two words are handed as lost items
    blocks = channel.simulate(flat_channel(), 9, seed=21, snr_db=30)
    for link in ("smp", "desc"):
        for first in range(4):
            for second in range(4):
                lost, wrong = two_marked_run(blocks, link, 4, first, second)
                what = f"two words with the marker before {link} 4, tags {first} {second}"
                expect_equal(wrong, [], f"{what}: every block with its own descriptor")
                expect(set(lost) <= {4, 5}, f"{what}: blocks lost {lost}")
                expect_equal(lost == [4, 5], (first, second) == (0, 1), f"{what}: both blocks lost")


def test_stream_lost_frame_out_of_sequence():
    # the first block lost after a reset is held until the first word of the next frame, which hands it to
    # the pairing only when it carries the next tag; once a tag is due, a lost frame with another tag, here
    # the repeat of a lost block lost again, leaves nothing pending, and the tag rule drops its descriptor
    # as older than the next block
    blocks = channel.simulate(flat_channel(), 4, seed=19, snr_db=30)
    stream = started_stream()
    send_descriptor(stream, blocks[0].descriptor_words)
    lost_sample_block(stream, blocks[0], 0, "early")
    expect_equal((stream.drop_block, stream.drop_descriptor, len(stream.descriptor_queue)), (set(), set(), 1),
                 "the first lost block is held")
    words = [model.pack_sample_word(chip) for chip in blocks[1].samples]
    stream.sample_word(words[0], False, 1)
    expect_equal((stream.drop_descriptor, len(stream.descriptor_queue)), (set(), 0),
                 "handed at chip 0 of block 1, and descriptor 0 dropped")
    for n in range(1, 512):
        stream.sample_word(words[n], n == 511, 3)
    send_descriptor(stream, blocks[1].descriptor_words)
    lost_sample_block(stream, blocks[2], 2, "missing")
    expect_equal(stream.drop_descriptor, {2}, "block 2 lost in turn")
    send_descriptor(stream, blocks[2].descriptor_words)
    send_descriptor(stream, blocks[2].descriptor_words)
    lost_sample_block(stream, blocks[2], 2, "early")
    expect_equal(stream.drop_descriptor, set(), "the repeat of block 2 lost again")
    send_samples(stream, blocks[3], 3)
    send_descriptor(stream, blocks[3].descriptor_words)
    expect_equal(paired(stream, blocks), [(1, 1), (3, 3)], "blocks 1 and 3 with their own descriptors")

    # a first lost block is handed at the first word of its repeat, which carries the same tag, and the repeat
    # goes with the descriptor sent again; one followed by a block two tags on is given up, and the tag rule
    # drops its descriptor as older than that block
    stream = started_stream()
    send_descriptor(stream, blocks[0].descriptor_words)
    lost_sample_block(stream, blocks[0], 0, "missing")
    send_descriptor(stream, blocks[0].descriptor_words)
    send_samples(stream, blocks[0], 0)
    expect_equal((paired(stream, blocks), len(stream.descriptor_queue)), ([(0, 0)], 0), "the repeat with its resent descriptor")
    stream = started_stream()
    send_descriptor(stream, blocks[0].descriptor_words)
    lost_sample_block(stream, blocks[0], 0, "missing")
    send_descriptor(stream, blocks[2].descriptor_words)
    send_samples(stream, blocks[2], 2)
    expect_equal((stream.drop_block, stream.drop_descriptor), (set(), set()), "a held loss given up")
    expect_equal((paired(stream, blocks), stream.status & model.STATUS_PAIR), ([(2, 2)], model.STATUS_PAIR),
                 "block 2 with its descriptor, descriptor 0 dropped by the tag rule")

    # the same on the descriptor link: the first lost descriptor is handed at word 0 of the next one
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    lost_descriptor(stream, blocks[0].descriptor_words, "early")
    expect_equal((stream.drop_block, len(stream.block_queue)), (set(), 1), "the first lost descriptor is held")
    stream.descriptor_word(blocks[1].descriptor_words[0], False)
    expect_equal((stream.drop_block, len(stream.block_queue)), (set(), 0), "handed at word 0, block 0 dropped")


# neighbouring blocks on the stream

def contiguous_blocks(count, seed):
    return channel.simulate(channel.nominal_channel(), count, seed=seed, snr_db=30)


def words_with(block, tag, next_block):
    words = list(block.descriptor_words)
    words[0] = (words[0] & 0x3FFFFFFF) | (tag << 30)
    words[1] = (words[1] & ~(1 << 12)) | (int(next_block) << 12)
    return words


def send_samples(stream, block, tag, count=512):
    # only the first word carries the block tag, the others carry a different one
    for n in range(count):
        stream.sample_word(model.pack_sample_word(block.samples[n]), n == count - 1,
                           tag if n == 0 else (tag + 2) % 4)


def send_descriptor(stream, words):
    for w, word in enumerate(words):
        stream.descriptor_word(word, w == 3)


def started_stream():
    stream = model.StreamModel()
    stream.sample_word(0, True, 0)
    stream.descriptor_word(0, True)
    return stream


def reference_beats(blocks):
    # blocks as (samples, descriptor words, tail, head) in processing order after a reset
    equalizer = model.BlockEqualizer()
    return [equalizer.process(samples, words, tail=tail, head=head).beats
            for samples, words, tail, head in blocks]


def expect_outputs(stream, expected, what):
    expect_equal(len(stream.outputs), len(expected), f"{what}: blocks paired")
    beats = reference_beats(expected)
    for number, (output, (_, _, tail, head)) in enumerate(zip(stream.outputs, expected)):
        expect(output.result is not None, f"{what}: block {number} not processed")
        expect_equal(output.tail, tail, f"{what}: tail of block {number}")
        expect_equal(output.head, head, f"{what}: head of block {number}")
        expect(output.result.beats == beats[number], f"{what}: beats of block {number}")


def test_next_clear_gives_release_1_0():
    blocks = contiguous_blocks(3, 30)
    stream = started_stream()
    for index, block in enumerate(blocks):
        send_samples(stream, block, index)
        send_descriptor(stream, words_with(block, index, False))
        expect(stream.outputs[-1].result is not None, f"block {index} processed at its pairing")
    equalizer = model.BlockEqualizer()
    for index, (output, block) in enumerate(zip(stream.outputs, blocks)):
        expected = equalizer.process(block.samples, block.descriptor_words)
        expect(output.result.beats == expected.beats, f"beats of block {index} as in release 1.0")
        expect_equal((output.tail, output.head), (None, None), f"no neighbours for block {index}")


def test_next_contiguous():
    blocks = contiguous_blocks(4, 31)
    stream = started_stream()
    for index, block in enumerate(blocks):
        send_samples(stream, block, index)
        send_descriptor(stream, words_with(block, index, True))
    expect(stream.outputs[3].waiting, "the last block waits for its head")

    # a word with smp_last among the three shows the head absent and releases the block
    stream.sample_word(0, True, 0)
    expected = [(block.samples, words_with(block, index, True),
                 blocks[index - 1].samples[508:] if index else None,
                 blocks[index + 1].samples[:3] if index < 3 else None)
                for index, block in enumerate(blocks)]
    expect_outputs(stream, expected, "contiguous blocks")
    plain = reference_beats([(block.samples, block.descriptor_words, None, None) for block in blocks])
    for index, output in enumerate(stream.outputs):
        expect(output.result.beats != plain[index], f"block {index} unchanged by its neighbours")


def test_next_deferral():
    blocks = contiguous_blocks(3, 32)
    stream = started_stream()
    stream.register_write(model.REG_SWEEPS, 3)
    send_samples(stream, blocks[0], 0)
    send_descriptor(stream, words_with(blocks[0], 0, True))
    expect(stream.outputs[0].waiting, "block 0 waits for chips 512..514")

    # the core copy at the pairing holds for the block, although it is processed later
    stream.register_write(model.REG_SWEEPS, 1)
    send_descriptor(stream, words_with(blocks[1], 1, False))
    for n in range(2):
        stream.sample_word(model.pack_sample_word(blocks[1].samples[n]), False, 1 if n == 0 else 0)
    expect(stream.outputs[0].waiting, "block 0 waits after two words")
    stream.idle()
    expect_equal(stream.settled, 0, "a waiting block is not settled")
    stream.sample_word(model.pack_sample_word(blocks[1].samples[2]), False, 0)
    expect(not stream.outputs[0].waiting, "block 0 processed at the third word")
    expect_equal(len(stream.outputs[0].result.taps_per_sweep), 3, "sweep count of the pairing")

    # block 1 has NEXT clear, so it is processed at its pairing
    for n in range(3, 512):
        stream.sample_word(model.pack_sample_word(blocks[1].samples[n]), n == 511, 0)
    expect(stream.outputs[1].result is not None, "block 1 processed at its pairing")
    expect_equal(stream.outputs[1].sweeps, 1, "sweep count of block 1")
    equalizer = model.BlockEqualizer()
    first = equalizer.process(blocks[0].samples, words_with(blocks[0], 0, True), sweeps=3,
                              head=blocks[1].samples[:3])
    second = equalizer.process(blocks[1].samples, words_with(blocks[1], 1, False), sweeps=1,
                               tail=blocks[0].samples[508:])
    expect(stream.outputs[0].result.beats == first.beats, "beats of block 0")
    expect(stream.outputs[1].result.beats == second.beats, "beats of block 1")


def test_next_framing_error_in_head():
    blocks = contiguous_blocks(4, 33)
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    send_descriptor(stream, words_with(blocks[0], 0, True))

    # chips 0 and 1 of the next block, the second with smp_last. The pairing drops the descriptor of
    # the cut block, and the sender then repeats the block with its tag
    send_samples(stream, blocks[1], 1, count=2)
    expect(not stream.outputs[0].waiting, "block 0 released by the early smp_last")
    send_descriptor(stream, words_with(blocks[1], 1, True))
    send_samples(stream, blocks[2], 1)
    send_descriptor(stream, words_with(blocks[2], 1, True))
    send_samples(stream, blocks[3], 2)
    send_descriptor(stream, words_with(blocks[3], 2, False))
    expect_outputs(stream, [(blocks[0].samples, words_with(blocks[0], 0, True), None, None),
                            (blocks[2].samples, words_with(blocks[2], 1, True), None, blocks[3].samples[:3]),
                            (blocks[3].samples, words_with(blocks[3], 2, False), blocks[2].samples[508:], None)],
                   "framing error among chips 0..2")
    expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_PAIR | model.STATUS_HEAD_MISS,
                 "SMP_FRAME, PAIR for the descriptor of the cut block, and HEAD_MISS")
    expect_equal([output.head_miss for output in stream.outputs], [True, False, False], "block 0 misses its head")


def test_next_framing_error_after_head():
    blocks = contiguous_blocks(3, 34)
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    send_descriptor(stream, words_with(blocks[0], 0, True))
    send_samples(stream, blocks[1], 1, count=100)
    send_descriptor(stream, words_with(blocks[1], 1, False))
    send_samples(stream, blocks[2], 1)
    send_descriptor(stream, words_with(blocks[2], 1, False))
    expect_outputs(stream, [(blocks[0].samples, words_with(blocks[0], 0, True), None, blocks[1].samples[:3]),
                            (blocks[2].samples, words_with(blocks[2], 1, False), None, None)],
                   "framing error after chip 2")


def test_next_wrong_tag():
    blocks = contiguous_blocks(2, 35)
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    send_descriptor(stream, words_with(blocks[0], 0, True))
    send_samples(stream, blocks[1], 2)
    expect(not stream.outputs[0].waiting, "block 0 released by the tag of the next block")
    send_descriptor(stream, words_with(blocks[1], 2, False))
    expect_outputs(stream, [(blocks[0].samples, words_with(blocks[0], 0, True), None, None),
                            (blocks[1].samples, words_with(blocks[1], 2, False), blocks[0].samples[508:], None)],
                   "tag 2 after tag 0")


def test_next_block_dropped_by_pairing():
    blocks = contiguous_blocks(3, 36)
    stream = started_stream()
    send_descriptor(stream, words_with(blocks[0], 0, True))
    send_descriptor(stream, words_with(blocks[2], 2, True))
    for index, block in enumerate(blocks):
        send_samples(stream, block, index)
    stream.sample_word(0, True, 0)
    expect_equal(stream.status, model.STATUS_PAIR | model.STATUS_SMP_FRAME | model.STATUS_HEAD_MISS,
                 "PAIR, the closing word and the head that it leaves absent")
    expect_outputs(stream, [(blocks[0].samples, words_with(blocks[0], 0, True), None, blocks[1].samples[:3]),
                            (blocks[2].samples, words_with(blocks[2], 2, True), None, None)],
                   "block 1 dropped")


def test_next_descriptor_dropped_by_pairing():
    blocks = contiguous_blocks(2, 37)
    stream = started_stream()
    send_descriptor(stream, words_with(blocks[0], 0, True))
    send_descriptor(stream, words_with(blocks[0], 0, False))
    send_descriptor(stream, words_with(blocks[1], 1, True))
    for index, block in enumerate(blocks):
        send_samples(stream, block, index)
    stream.sample_word(0, True, 0)
    expect_equal(stream.status, model.STATUS_PAIR | model.STATUS_SMP_FRAME | model.STATUS_HEAD_MISS,
                 "PAIR, the closing word and the head that it leaves absent")
    expect_outputs(stream, [(blocks[0].samples, words_with(blocks[0], 0, True), None, blocks[1].samples[:3]),
                            (blocks[1].samples, words_with(blocks[1], 1, True), blocks[0].samples[508:], None)],
                   "stale descriptor dropped")


def test_next_core_reset():
    blocks = contiguous_blocks(4, 38)
    stream = started_stream()
    for index in range(2):
        send_samples(stream, blocks[index], index)
        send_descriptor(stream, words_with(blocks[index], index, True))
    stream.sample_word(model.pack_sample_word(blocks[2].samples[0]), False, 2)

    # block 0 has its head, block 1 waits for its own and is lost to the reset
    stream.core_reset()
    expect(stream.outputs[0].at_risk and stream.outputs[0].result is not None, "block 0 at risk")
    expect(stream.outputs[1].lost and stream.outputs[1].at_risk, "block 1 lost")
    expect_equal(stream.outputs[1].beats, [], "no beats from a lost block")
    for n in range(1, 3):
        stream.sample_word(model.pack_sample_word(blocks[2].samples[n]), False, 0)
    expect(stream.outputs[1].result is None, "block 1 never processed")

    # the block after the reset starts from a fresh state with no tail
    stream.sample_word(0, True, 0)
    stream.descriptor_word(0, True)
    send_samples(stream, blocks[2], 2)
    send_descriptor(stream, words_with(blocks[2], 2, True))
    send_samples(stream, blocks[3], 3)
    send_descriptor(stream, words_with(blocks[3], 3, False))
    after = stream.outputs[2:]
    equalizer = model.BlockEqualizer()
    first = equalizer.process(blocks[2].samples, words_with(blocks[2], 2, True), head=blocks[3].samples[:3])
    second = equalizer.process(blocks[3].samples, words_with(blocks[3], 3, False), tail=blocks[2].samples[508:])
    expect_equal(len(after), 2, "blocks after the reset")
    expect_equal(after[0].tail, None, "no tail across the reset")
    expect(after[0].result.beats == first.beats, "block 2 from a fresh state")
    expect(after[1].result.beats == second.beats, "block 3 with the tail of block 2")


def test_next_clear_on_last_block():
    blocks = contiguous_blocks(3, 39)
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    send_descriptor(stream, words_with(blocks[0], 0, True))
    send_samples(stream, blocks[1], 1)
    send_descriptor(stream, words_with(blocks[1], 1, False))
    expect(stream.outputs[1].result is not None, "block 1 processed at its pairing")
    send_samples(stream, blocks[2], 2)
    send_descriptor(stream, words_with(blocks[2], 2, False))
    expect_outputs(stream, [(blocks[0].samples, words_with(blocks[0], 0, True), None, blocks[1].samples[:3]),
                            (blocks[1].samples, words_with(blocks[1], 1, False), blocks[0].samples[508:], None),
                            (blocks[2].samples, words_with(blocks[2], 2, False), None, None)],
                   "NEXT clear on block 1")


# head miss

def head_miss_status(next_block, follow):
    # block 0 with or without NEXT, then the words after its chip 511 as follow sends them
    blocks = contiguous_blocks(2, 40)
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    send_descriptor(stream, words_with(blocks[0], 0, next_block))
    expect(stream.status & model.STATUS_HEAD_MISS == 0, "HEAD_MISS before the head is known")
    follow(stream, [model.pack_sample_word(chip) for chip in blocks[1].samples[:3]])
    expect(stream.outputs[0].result is not None, "block 0 processed")
    return stream


def test_head_miss_ways():
    ways = {
        "smp_last right after chip 511": lambda stream, words: stream.sample_word(words[0], True, 1),
        "smp_last on chip 1": lambda stream, words: [stream.sample_word(words[n], n == 1, 1 if n == 0 else 3)
                                                     for n in range(2)],
        "smp_last on chip 2": lambda stream, words: [stream.sample_word(words[n], n == 2, 1 if n == 0 else 3)
                                                     for n in range(3)],
        "tag 2 after tag 0": lambda stream, words: stream.sample_word(words[0], False, 2),
    }
    for way, follow in ways.items():
        stream = head_miss_status(True, follow)
        expect(stream.outputs[0].head_miss, f"{way}: block 0 misses its head")
        expect_equal(stream.status & model.STATUS_HEAD_MISS, model.STATUS_HEAD_MISS, f"{way}: HEAD_MISS")
        stream = head_miss_status(False, follow)
        expect(not stream.outputs[0].head_miss, f"{way}, NEXT clear: no head miss")
        expect_equal(stream.status & model.STATUS_HEAD_MISS, 0, f"{way}, NEXT clear: HEAD_MISS")
    stream = head_miss_status(True, lambda stream, words: [stream.sample_word(word, False, 1 if n == 0 else 3)
                                                           for n, word in enumerate(words)])
    expect_equal(stream.status, 0, "head of three good words")


def test_head_miss_kept_clear():
    # a framing error after chip 2 and a drop of the next block leave the head valid
    blocks = contiguous_blocks(3, 41)
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    send_descriptor(stream, words_with(blocks[0], 0, True))
    send_samples(stream, blocks[1], 1, count=100)
    expect_equal(stream.status, model.STATUS_SMP_FRAME, "framing error after chip 2")
    send_samples(stream, blocks[1], 1)
    send_samples(stream, blocks[2], 2)
    send_descriptor(stream, words_with(blocks[2], 2, False))
    expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_PAIR, "next block dropped by the pairing")
    expect_equal([output.head_miss for output in stream.outputs], [False, False], "no head miss")

    # a sample block dropped by the pairing after its head was shown absent. The word with smp_last
    # is a cut block, whose descriptor the pairing drops first
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    stream.sample_word(0, True, 1)
    send_descriptor(stream, words_with(blocks[1], 1, False))
    send_samples(stream, blocks[1], 1)
    send_descriptor(stream, words_with(blocks[1], 1, False))
    expect_equal(len(stream.outputs), 1, "block 0 dropped")
    expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_PAIR, "dropped block")

    # a block held for its head and lost to a core reset
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    send_descriptor(stream, words_with(blocks[0], 0, True))
    stream.core_reset()
    stream.sample_word(0, True, 1)
    expect(stream.outputs[0].lost and not stream.outputs[0].head_miss, "lost block")
    expect_equal(stream.status, 0, "status after the reset")


def test_head_miss_late_descriptor():
    # the head is shown absent before the descriptor comes, so HEAD_MISS follows NEXT of that descriptor
    blocks = contiguous_blocks(3, 42)
    for next_block in (False, True):
        stream = started_stream()
        send_samples(stream, blocks[0], 0)
        stream.sample_word(model.pack_sample_word(blocks[1].samples[0]), False, 3)
        expect(stream.block_queue[0].head_known, "head known before the descriptor")
        send_descriptor(stream, words_with(blocks[0], 0, next_block))
        expect_equal(stream.status, model.STATUS_HEAD_MISS if next_block else 0, f"NEXT {next_block}")

    # a stale descriptor with NEXT is dropped after the head was shown absent
    stream = started_stream()
    send_samples(stream, blocks[0], 0)
    stream.sample_word(model.pack_sample_word(blocks[1].samples[0]), False, 3)
    send_descriptor(stream, words_with(blocks[2], 3, True))
    send_descriptor(stream, words_with(blocks[0], 0, False))
    expect_equal(len(stream.outputs), 1, "block 0 paired")
    expect_equal(stream.status, model.STATUS_PAIR, "stale descriptor with NEXT")


def test_head_miss_register():
    stream = head_miss_status(True, lambda stream, words: stream.sample_word(words[0], False, 2))
    expect_equal(stream.register_read(model.REG_STATUS), 0x10, "HEAD_MISS set")
    requests = stream.requests
    stream.register_write(model.REG_STATUS, 0xFFE0)
    expect_equal((stream.register_read(model.REG_STATUS), stream.requests), (0x10, requests),
                 "bits 15:5 alone are no write")
    stream.register_write(model.REG_STATUS, 0x000F)
    expect_equal((stream.register_read(model.REG_STATUS), stream.requests), (0x10, requests + 1),
                 "bits 3:0 leave HEAD_MISS")
    stream.register_write(model.REG_STATUS, 0x0010)
    expect_equal((stream.register_read(model.REG_STATUS), stream.requests), (0, requests + 2),
                 "bit 4 alone clears HEAD_MISS with a request of its own")
    stream.register_write(model.REG_STATUS, 0x0010)
    expect_equal(stream.requests, requests + 3, "a clear of a clear bit still sends a request")

    # a control reset keeps the bit and a core reset clears it
    stream = head_miss_status(True, lambda stream, words: stream.sample_word(words[0], True, 1))
    expect_equal(stream.status, model.STATUS_HEAD_MISS | model.STATUS_SMP_FRAME, "early smp_last")
    stream.control_reset_assert()
    expect_equal(stream.register_read(model.REG_STATUS), None, "no read in control reset")
    expect_equal(stream.register_write(model.REG_STATUS, 0x1F), False, "no write in control reset")
    stream.control_reset_release()
    expect_equal(stream.register_read(model.REG_STATUS), 0x12, "kept by the control reset")
    stream.core_reset()
    expect_equal(stream.register_read(model.REG_STATUS), 0, "cleared by the core reset")


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass  {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {test.__name__}: {error}")
            if not isinstance(error, CheckFailed):
                traceback.print_exc()
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
