from dataclasses import dataclass

import numpy as np

import eigg_eq_model as model

QAM_LEVELS = np.array([-3, -1, 1, 3])


@dataclass
class Channel:
    branch_taps: list
    rotation_degrees: float = 0.0
    level_db: float = 0.0

    @classmethod
    def from_paths(cls, antenna_paths, rotation_degrees=0.0, level_db=0.0, offset_chips=0):
        # paths are (delay in half chips, gain) pairs shaped by a triangular pulse one chip wide
        branch_taps = []
        for paths in antenna_paths:
            response = {}
            for delay, gain in paths:
                delay += 2 * offset_chips
                for step, weight in ((-1, 0.5), (0, 1.0), (1, 0.5)):
                    response[delay + step] = response.get(delay + step, 0) + weight * gain
            for phase in range(2):
                branch_taps.append(sorted(((half - phase) // 2, gain)
                                          for half, gain in response.items()
                                          if (half - phase) % 2 == 0))
        return cls(branch_taps=branch_taps, rotation_degrees=rotation_degrees, level_db=level_db)

    def rotated(self, degrees):
        return Channel(self.branch_taps, self.rotation_degrees + degrees, self.level_db)

    def scaled(self, level_db):
        return Channel(self.branch_taps, self.rotation_degrees, self.level_db + level_db)


NOMINAL_PATHS = (
    ((0, 1.0), (2, 0.45 * np.exp(1j * 1.1)), (5, 0.25 * np.exp(-1j * 2.0))),
    ((0, 0.8 * np.exp(1j * 0.7)), (3, 0.5 * np.exp(-1j * 0.4)), (6, 0.2 * np.exp(1j * 2.6))),
)


def nominal_channel():
    return Channel.from_paths(NOMINAL_PATHS)


# two antennas with four paths each, on which a solve of an indefinite matrix diverges
MULTIPATH_A_PATHS = (
    ((0, 1.136 + 0.749j), (4, 0.077 + 1.144j), (5, -0.271 + 0.134j), (7, -0.269 - 0.423j)),
    ((1, -1.732 - 0.488j), (2, -0.059 - 0.499j), (3, -0.570 + 0.271j), (6, -0.216 - 0.022j)),
)

MULTIPATH_B_PATHS = (
    ((0, -0.257 + 0.021j), (1, -0.687 - 0.027j), (2, -0.085 - 0.149j), (6, -0.442 - 0.359j)),
    ((1, 0.225 - 1.998j), (2, -0.777 + 0.190j), (3, 0.573 - 0.540j), (8, 0.246 + 0.011j)),
)


@dataclass
class TxBlock:
    samples: list
    descriptor: model.Descriptor
    descriptor_words: list
    symbols: list
    bits: tuple


@dataclass
class Transmitter:
    code_number: int = 0x2A5F3
    dpcch_gain: int = 8
    slots: tuple = (model.CodeSlot(True, 2, 1, 12), model.CodeSlot(True, 4, 1, 12))
    bits_known: tuple = (True, True)
    first_block: int = 0

    def descriptor(self, index, bits):
        start_block = (self.first_block + index) % model.START_BLOCKS
        return model.Descriptor(code_number=self.code_number, start_block=start_block,
                                tag=index % 4, dpcch_gain=self.dpcch_gain,
                                bit_value=tuple(0 if bit > 0 else 1 for bit in bits),
                                bit_known=self.bits_known, slots=self.slots)

    def chips(self, descriptor, symbols, bits):
        code = model.scrambling_code(descriptor.code_number, descriptor.start_block)
        chips = np.zeros(model.BLOCK_CHIPS, dtype=complex)
        for n in range(model.BLOCK_CHIPS):
            x = 1j * self.dpcch_gain * bits[n // 256]
            for m, slot in enumerate(self.slots):
                if slot.enabled:
                    sign = model.ovsf_sign(slot.spreading_factor, slot.code, n)
                    a_i, a_q = symbols[m][n // slot.spreading_factor]
                    x += slot.gain * sign * complex(a_i, a_q)
            c1, q = code[n]
            chips[n] = c1 * complex(1, q) * x
        return chips


def simulate(channel, blocks, seed, snr_db, transmitter=None, level_rms=32.0):
    transmitter = transmitter or Transmitter()
    rng = np.random.Generator(np.random.PCG64(seed))

    # transmitted blocks
    frames = []
    stream = []
    for index in range(blocks):
        symbols = []
        for slot in transmitter.slots:
            count = slot.symbols
            levels = rng.integers(0, 4, size=(count, 2))
            symbols.append([(int(QAM_LEVELS[i]), int(QAM_LEVELS[q])) for i, q in levels])
        bits = tuple(int(b) for b in rng.choice([-1, 1], size=2))
        descriptor = transmitter.descriptor(index, bits)
        frames.append((descriptor, symbols, bits))
        stream.append(transmitter.chips(descriptor, symbols, bits))
    stream = np.concatenate(stream)

    # multipath per branch
    length = len(stream)
    received = np.zeros((model.BRANCHES, length), dtype=complex)
    for b, taps in enumerate(channel.branch_taps):
        for delay, gain in taps:
            shifted = np.zeros(length, dtype=complex)
            if delay >= 0:
                shifted[delay:] = stream[:length - delay]
            else:
                shifted[:delay] = stream[-delay:]
            received[b] += gain * shifted

    # level, rotation and noise
    power = np.mean(np.abs(received) ** 2)
    scale = level_rms * np.sqrt(2.0 / power) * 10 ** (channel.level_db / 20)
    received *= scale * np.exp(1j * np.deg2rad(channel.rotation_degrees))
    # the noise is scaled with the level, so a low level keeps its SNR
    if snr_db is not None:
        noise_sigma = np.sqrt(power * scale ** 2 / 2 / 10 ** (snr_db / 10))
        received += noise_sigma * (rng.standard_normal(received.shape)
                                   + 1j * rng.standard_normal(received.shape))

    # 8-bit quantization
    quantized_i = np.clip(np.round(received.real), -128, 127).astype(int)
    quantized_q = np.clip(np.round(received.imag), -128, 127).astype(int)

    result = []
    for index, (descriptor, symbols, bits) in enumerate(frames):
        first = index * model.BLOCK_CHIPS
        samples = [[(int(quantized_i[b, first + n]), int(quantized_q[b, first + n]))
                    for b in range(model.BRANCHES)] for n in range(model.BLOCK_CHIPS)]
        result.append(TxBlock(samples=samples, descriptor=descriptor,
                              descriptor_words=model.pack_descriptor(descriptor),
                              symbols=symbols, bits=bits))
    return result


def symbol_errors(decisions, symbols):
    return sum(d != s for slot_d, slot_s in zip(decisions, symbols) for d, s in zip(slot_d, slot_s))


def llr_bit_errors(beats, symbols):
    sent = [s for slot in symbols for s in slot]
    if len(beats) != len(sent):
        raise ValueError(f"{len(beats)} beats for {len(sent)} symbols")
    errors = 0
    for beat, (a_i, a_q) in zip(beats, sent):
        llrs = model.unpack_beat(beat)
        bits = (a_i < 0, abs(a_i) == 1, a_q < 0, abs(a_q) == 1)
        errors += sum((llr < 0) != bit for llr, bit in zip(llrs, bits))
    return errors
