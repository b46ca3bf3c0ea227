#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import convergence  # noqa: E402
import eigg_eq_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
SNR_DB = 20.0
# cycles allowed per block, against about 16,300 at sweep count 4
BLOCK_BUDGET = 20000
# the block time must stay under this at every sweep count, and sweep count 4 is the slowest
BLOCK_TARGET = 16500
# control cycles between a register write and the words that rely on it: two crossings of the
# request and acknowledge handshake, with margin
SYNC_SLEEP = 24
RESET_HOLD = 16
# control cycles from the last beat of a block to a register write that lands in the drain of round
# 0 of the next block, between the reciprocals of its second and third diagonal
DRAIN_SLEEP = 373
# cycles that the last beat of a block stays offered in llr_stall, more than the 2,150 or so from the
# offer to the first beat of the next block when its pass 2 waits for the release of u_ss1
LAST_BEAT_HOLD = 3000
# cycles from the last beat before a block with NEXT to a core reset, while its pass 1 holds for a head
# that never comes: the hold begins about 2,100 cycles after the start
HEAD_RESET_DELAY = 5000
# cycles from the first beat of the block before to the first word of a late next block, against
# about 2,100 from the start to the issue of chip 512
LATE_HEAD_SLEEP = 2600
# cycles from the last word of a block to the first word of its late next block
LATE_BLOCK_SLEEP = 3000
# control cycles from the last beat of a block to the word that settles the withheld head of the block
# after it, against at most about 2,200 core cycles from that beat to the hold of its pass 1
HEAD_HOLD_SLEEP = 1000
# noise floor written right behind a write of STATUS bit 4 alone
LATE_NOISE = 0x0180
# cycles from the edge that takes a block's last sample word to the core reset command, so that
# rst_n falls half a cycle before the block start, while the sequencer asks for its descriptor to be
# popped and before the edge that pops it
POP_DELAY = 1

# block schedule at 8 lanes: cycles from one block start to the next in steady state, by sweep count,
# start block and enabled code slots, and from a block start to its first LLR beat
ROUND_CYCLES = (10408, 10435, 10441)
SWEEP_CYCLES = 356
OTHER_CYCLES = 4149
FIRST_BEAT_AFTER_NEXT_START = 74
UNKNOWN_BIT_CYCLES = 22

# a block with either neighbour refills the window with 8 shifts in each of its 20 rounds
NEIGHBOUR_ROUND_CYCLES = (10487, 10503, 10509)

# cycles from the end of the seek to the pass-1 issue that shifts chip 512 in
HEAD_ISSUE_CYCLES = 2045

# the largest distance of a rotated symbol from the outer level that the channels run accepts for its
# last block
EDGE_UNITS = 8
# blocks of the multipath channel in the channels run, enough to see pass 1 settle and stay settled
MULTIPATH_BLOCKS = 8

# descriptor word 1 bit 12, and the words after a chip 511 that are read as chips 512 to 514
NEXT = 1 << 12
HEAD_WORDS = 3


def seek_cycles(descriptor):
    return max(4, descriptor.start_block + 3)


def block_cycles(descriptor, sweeps, neighbours=False):
    enabled = sum(slot.enabled for slot in descriptor.slots)
    rounds = (NEIGHBOUR_ROUND_CYCLES if neighbours else ROUND_CYCLES)[enabled]
    return seek_cycles(descriptor) + rounds + SWEEP_CYCLES * sweeps + OTHER_CYCLES


def first_beat_cycles(descriptor, sweeps, neighbours=False):
    unknown = sum(not known for known in descriptor.bit_known)
    return (block_cycles(descriptor, sweeps, neighbours) + FIRST_BEAT_AFTER_NEXT_START
            + UNKNOWN_BIT_CYCLES * unknown)


def has_next(words):
    return bool(words[1] & NEXT)


def with_next(block):
    words = list(block.descriptor_words)
    words[1] |= NEXT
    block.descriptor_words = words
    return block


def uses_tail(output):
    return output.tail is not None


class TimedModel(model.StreamModel):
    # notes for each started block the word counts at which its samples and its descriptor were
    # complete, whether the engine went to it straight from the block before, the pairs that the
    # pairing dropped a block or descriptor from since then, and the count of the sample word that
    # settles its head (the third word after its chip 511, or the one that shows the head absent).
    # A pending drop stands in for the missing partner with the word count of the word that lost it
    def __init__(self):
        super().__init__()
        self.sample_count = 0
        self.descriptor_count = 0
        self.sample_marks = []
        self.descriptor_marks = []
        self.head_marks = []
        self.head_watch = None
        self.lost_marks = {}
        self.drops = []
        self.running = False
        self.holding = False

    def sample_word(self, data, last, tag=0):
        self.sample_count += 1
        self._note_head(last, tag)
        queued = len(self.block_queue)
        self.holding = True
        super().sample_word(data, last, tag)
        self.holding = False
        if len(self.block_queue) > queued:
            self.sample_marks.append(self.sample_count)
            mark = [None]
            self.head_marks.append(mark)
            self.head_watch = [mark, self.sample_tag, 0]
        self._start_blocks()

    def _note_head(self, last, tag):
        if self.head_watch is None:
            return
        mark, block_tag, seen = self.head_watch
        seen += 1
        if last or seen == HEAD_WORDS or (seen == 1 and tag != (block_tag + 1) % 4):
            mark[0] = self.sample_count
            self.head_watch = None
        else:
            self.head_watch[2] = seen

    def descriptor_word(self, data, last):
        self.descriptor_count += 1
        queued = len(self.descriptor_queue)
        self.holding = True
        super().descriptor_word(data, last)
        self.holding = False
        if len(self.descriptor_queue) > queued:
            self.descriptor_marks.append(self.descriptor_count)
        self._start_blocks()

    def _lost(self, link, tag):
        pending = self.drop_descriptor if link == "block" else self.drop_block
        others = self.drop_block if link == "block" else self.drop_descriptor
        if tag not in pending and tag not in others:
            self.lost_marks[link, tag] = self.sample_count if link == "block" else self.descriptor_count
        super()._lost(link, tag)

    def _pair_once(self):
        # one pairing decision at a time, so that each drop is seen with the pair it was made on, in the
        # order of the model: a descriptor older than the oldest block, the pending drops, the tags
        if self.holding:
            return False
        self._expire_drops()
        if self.block_queue and self.descriptor_queue and self._order() in (1, 2):
            marks = (self.sample_marks[0], self.descriptor_marks[0])
        elif self.block_queue and self.block_queue[0].tag in self.drop_block:
            marks = (self.sample_marks[0], self.lost_marks["descriptor", self.block_queue[0].tag])
        elif self.descriptor_queue and (self.descriptor_queue[0][0] >> 30) & 3 in self.drop_descriptor:
            marks = (self.lost_marks["block", (self.descriptor_queue[0][0] >> 30) & 3], self.descriptor_marks[0])
        elif self.block_queue and self.descriptor_queue:
            marks = (self.sample_marks[0], self.descriptor_marks[0])
        else:
            return False
        head = self.head_marks[0] if self.head_marks else None
        queued = (len(self.block_queue), len(self.descriptor_queue), len(self.outputs))
        super()._pair_once()
        if len(self.block_queue) < queued[0]:
            self.sample_marks.pop(0)
            self.head_marks.pop(0)
        if len(self.descriptor_queue) < queued[1]:
            self.descriptor_marks.pop(0)
        if len(self.outputs) == queued[2]:
            self.drops.append(marks)
            return True
        if len(self.outputs) != queued[2] + 1:
            raise RuntimeError("the model did not note a paired block at its pairing")
        self.outputs[-1].timing = marks + (self.running, self.drops, head)
        self.drops = []
        self.running = True
        return True

    def core_reset(self):
        super().core_reset()
        self.sample_marks = []
        self.descriptor_marks = []
        self.head_marks = []
        self.head_watch = None
        self.lost_marks = {}
        self.drops = []
        self.running = False


class FixedStart(channel.Transmitter):
    def descriptor(self, index, bits):
        descriptor = super().descriptor(index, bits)
        descriptor.start_block = self.first_block
        return descriptor


def slots(*specs):
    # (spreading factor, code, gain) per enabled slot, None for a disabled one
    result = []
    for spec in specs:
        if spec is None:
            result.append(model.CodeSlot(False, 4, 1, 0))
        else:
            result.append(model.CodeSlot(True, *spec))
    return tuple(result)


def turned(samples, degrees, first=0):
    # every branch of chips first..511 turned by the angle, rounded and clipped to 8 bits
    rotation = cmath.exp(1j * math.radians(degrees))
    result = [list(chip) for chip in samples]
    for n in range(first, model.BLOCK_CHIPS):
        for b, (i, q) in enumerate(samples[n]):
            value = complex(i, q) * rotation
            result[n][b] = (min(127, max(-128, round(value.real))), min(127, max(-128, round(value.imag))))
    return result


def branch_scaled(samples, factors):
    # each branch scaled by its own factor and rounded
    return [[(round(i * factor), round(q * factor)) for (i, q), factor in zip(chip, factors)] for chip in samples]


def one_block(link, seed, tag, transmitter, level_rms=32.0):
    block = channel.simulate(link, 1, seed=seed, snr_db=SNR_DB, transmitter=transmitter, level_rms=level_rms)[0]
    return retag(block, tag)


def retag(block, tag):
    block.descriptor.tag = tag
    block.descriptor_words = model.pack_descriptor(block.descriptor)
    return block


class CutBlock:
    # the beats of a block that leave before a core reset cuts its output
    def __init__(self, output, count):
        self.output = output
        self.count = count
        self.tag = output.tag
        self.result = output.result
        self.noise_floor = output.noise_floor
        self.sweeps = output.sweeps
        self.timing = output.timing
        self.descriptor_words = output.descriptor_words
        self.tail = output.tail

    @property
    def beats(self):
        return [(beat, False) for beat, _ in self.output.beats[:self.count]]


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.model = TimedModel()
        self.threads = {"smp": [], "desc": [], "reset": [], "reg": [], "ready": []}
        self.config = {"tail": 3000, "llr_duty": 100, "llr_seed": 1}
        self.intervals = []
        self.expected = []
        self.notes = []
        self.smp_words = 0
        self.desc_words = 0
        self.core_resets = 0
        self.reg_marks = 0
        self.reg_accesses = 0
        self.reg_reads = 0
        self.aligned = []
        self.held = []
        self.lost = 0
        self.extra_cycles = 0
        self.marker_words()

    def emit(self, thread, text):
        self.threads[thread].append(f"{thread} {text}")

    def wait(self, thread, event, count):
        if count > 0:
            self.emit(thread, f"wait {event} {count}")

    def sleep(self, thread, cycles):
        self.emit(thread, f"sleep {cycles}")

    # sample and descriptor links

    def sample_word(self, data, last, tag=0, gap=0):
        self.emit("smp", f"word {gap} {int(bool(last))} {tag} {data:016x}")
        self.model.sample_word(data, bool(last), tag)
        self.smp_words += 1

    def sample_words(self, words, tag, last_at=None, gaps=None, junk=None, hold=(), first=0, count=None):
        count = len(words) - first if count is None else count
        last_at = len(words) - 1 if last_at is None else last_at
        for n in range(first, first + count):
            if n == len(words) - 1:
                for event, value in hold:
                    self.wait("smp", event, value)
            word_tag = tag if n == 0 else (junk.randrange(4) if junk else 0)
            self.sample_word(words[n], n == last_at, word_tag, gaps[n] if gaps else 0)

    def sample_block(self, block, **options):
        words = [model.pack_sample_word(chip) for chip in block.samples]
        self.sample_words(words, block.descriptor.tag, **options)

    def descriptor_word(self, data, last, gap=0):
        self.emit("desc", f"word {gap} {int(bool(last))} {data:08x}")
        self.model.descriptor_word(data, bool(last))
        self.desc_words += 1

    def descriptor(self, words, gaps=None, first=0, count=None, last_at=3):
        count = len(words) - first if count is None else count
        for w in range(first, first + count):
            self.descriptor_word(words[w], w == last_at, gaps[w] if gaps else 0)

    def cut_descriptor(self, words):
        # the descriptor of a block cut by a framing error, which the pairing drops with it. It is
        # offered once the cut block has ended, so that the design and the model see the loss first
        self.wait("desc", "smp", self.smp_words)
        self.descriptor(words)

    # registers

    def reg_write(self, address, data, landed=True):
        # landed=False leaves the model alone, for a write that reaches the core copy only after
        # events that the caller gives the model first
        self.emit("reg", f"write {address:x} {data:04x}")
        self.reg_accesses += 1
        if landed:
            self.model.register_write(address, data)

    def reg_read(self, address, mask=0xFFFF):
        value = self.model.register_read(address)
        self.emit("reg", f"read {address:x} {value:04x} {mask:04x}")
        self.reg_accesses += 1
        self.reg_reads += 1
        return self.reg_reads

    def reg_mark(self):
        self.sleep("reg", SYNC_SLEEP)
        self.emit("reg", "mark")
        self.reg_marks += 1
        return ("reg_marks", self.reg_marks)

    # synchronization

    def beats_before(self, started):
        kept = sum(len(output.beats) for output in self.expected)
        return kept + sum(len(output.beats) for output in self.model.outputs[:started])

    def after_starts(self, thread):
        # every block that the model has started has started in the design: its words are in and
        # the block before it has sent its last beat
        started = len(self.model.outputs)
        if started >= 2 and not self.model.outputs[started - 2].beats:
            raise ValueError(f"{self.name}: a block with no beats cannot mark the start of the next")
        self.wait(thread, "smp", self.smp_words)
        self.wait(thread, "desc", self.desc_words)
        self.wait(thread, "beats", self.beats_before(started - 1))
        self.sleep(thread, SYNC_SLEEP if thread == "reg" else 3 * SYNC_SLEEP)

    def quiesce(self, thread="reg"):
        self.wait(thread, "smp", self.smp_words)
        self.wait(thread, "desc", self.desc_words)
        self.wait(thread, "beats", self.beats_before(len(self.model.outputs)))
        self.sleep(thread, SYNC_SLEEP if thread == "reg" else 3 * SYNC_SLEEP)

    def core_reset(self, keep=None, cut=None, delay=0):
        # keep: blocks started since the last core reset whose beats all leave before it; a block
        # still in processing is lost. cut: the number of beats of the newest block that leave
        # before llr_ready is held low and the reset cuts the rest. delay: cycles from the last
        # kept beat to the reset, with llr_ready held low so that no later beat leaves meanwhile
        started = len(self.model.outputs)
        keep = started if keep is None else keep
        if keep not in (started, started - 1):
            raise ValueError(f"{self.name}: a reset can only cut the newest block")
        if cut is not None and (keep != started - 1 or not 0 < cut < len(self.model.outputs[keep].beats)):
            raise ValueError(f"{self.name}: a cut needs a block in output and fewer beats than it has")
        if keep and cut is None and not self.model.outputs[keep - 1].beats:
            raise ValueError(f"{self.name}: the last kept block before a reset must have beats")
        beats = self.beats_before(keep) + (cut or 0)
        hold = cut is not None or delay > 0
        if hold:
            self.emit("ready", f"hold {beats}")
        self.wait("reset", "smp", self.smp_words)
        self.wait("reset", "desc", self.desc_words)
        self.wait("reset", "beats", beats)
        if delay:
            self.sleep("reset", delay)
        self.emit("reset", "assert")
        self.sleep("reset", RESET_HOLD)
        self.emit("reset", "release")
        self.core_resets += 1

        # both links offer their next word while the reset is on
        self.wait("smp", "core_asserted", self.core_resets)
        self.wait("desc", "core_asserted", self.core_resets)

        self.expected += self.model.outputs[:keep]
        if cut is not None:
            self.expected.append(CutBlock(self.model.outputs[keep], cut))
        if hold:
            self.wait("ready", "core_asserted", self.core_resets)
            self.emit("ready", "release")
        self.lost += started - keep
        self.model.core_reset()
        self.model.outputs = []
        self.model.settled = 0

    def align(self, cycles):
        # the last sample word so far must be accepted this many core cycles after the control
        # edge that saw the last register access so far acknowledged
        self.aligned.append((self.smp_words, self.reg_accesses, cycles))

    def hold_for_head(self):
        # the newest block must hold pass 1 for its head
        self.held.append(len(self.expected) + len(self.model.outputs) - 1)

    def marker_words(self):
        # after a core reset both links discard up to their next marker
        self.sample_word(0, True)
        self.descriptor_word(0, True)

    # output

    def timing_lines(self):
        lines = []
        first_beat = 0
        for number, output in enumerate(self.expected):
            if output.timing is not None:
                sample_words, descriptor_words, follows, drops, head = output.timing
                descriptor = output.result.descriptor
                next_block = has_next(output.descriptor_words)
                neighbours = next_block or uses_tail(output)
                if next_block and head[0] is None:
                    raise ValueError(f"{self.name}: block {number} has NEXT and no word settles its head")
                head_words = head[0] if next_block else 0
                lines += [f"drop {number} {samples} {descriptors}" for samples, descriptors in drops]
                lines.append(f"timing {number} {first_beat} {len(output.beats)} {sample_words} {descriptor_words} "
                             f"{int(follows)} {block_cycles(descriptor, output.sweeps, neighbours)} "
                             f"{first_beat_cycles(descriptor, output.sweeps, neighbours)} {head_words} "
                             f"{seek_cycles(descriptor) + HEAD_ISSUE_CYCLES}")
            first_beat += len(output.beats)
        return lines

    def write(self):
        self.expected += self.model.outputs
        self.model.outputs = []
        blocks = len(self.expected) + self.lost
        beats = sum(len(output.beats) for output in self.expected)
        self.config.setdefault("cycles", 30000 + BLOCK_BUDGET * blocks + self.extra_cycles)
        lines = [f"# tests/gen_cases.py wrote this file: {self.title}"]
        lines += [f"# {note}" for note in self.notes]
        lines += [f"config {name} {value}" for name, value in self.config.items()]
        for thread in ("reg", "reset", "ready", "desc", "smp"):
            lines += self.threads[thread]
        lines += [f"interval {index} {reference} {tolerance}" for index, reference, tolerance in self.intervals]
        lines += [f"align {words} {accesses} {cycles}" for words, accesses, cycles in self.aligned]
        lines += [f"held {number}" for number in self.held]
        lines += self.timing_lines()
        for number, output in enumerate(self.expected):
            descriptor = output.result.descriptor
            cut = " before a core reset" if isinstance(output, CutBlock) else ""
            lines.append(f"# block {number}: tag {output.tag}, start block {descriptor.start_block}, "
                         f"noise {output.noise_floor:#06x}, sweeps {output.sweeps}, {len(output.beats)} beats{cut}")
            lines += [f"llr {number} {int(last)} {beat:08x}" for beat, last in output.beats]
        CASES.mkdir(parents=True, exist_ok=True)
        (CASES / f"{self.name}.txt").write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {len(self.expected)} blocks checked, {self.lost} lost to resets, {beats} beats, "
              f"status {self.model.status:#x}")


# runs

def workload():
    case = Case("workload", "sustained traffic at sweep count 4 with NEXT on every block; block time and every beat")
    case.reg_write(model.REG_SWEEPS, 4)
    case.wait("smp", *case.reg_mark())
    blocks = channel.simulate(channel.nominal_channel(), 7, seed=11, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=122))
    for block in blocks[:6]:
        case.descriptor(with_next(block).descriptor_words)
        case.sample_block(block)

    # the seventh block gives the sixth its chips 512 to 514 and is never paired
    case.sample_block(blocks[6])
    case.config["figure_from"] = 2
    case.config["block_limit"] = BLOCK_TARGET
    return case


def sweeps1():
    case = Case("sweeps1", "sweep count 1, then tiny signals at unit gains under a raised noise floor")
    case.reg_write(model.REG_SWEEPS, 1)
    case.wait("smp", *case.reg_mark())
    transmitter = channel.Transmitter(code_number=0x51C07, first_block=3, slots=slots((4, 3, 14), (2, 1, 10)))
    for block in channel.simulate(channel.nominal_channel(), 3, seed=21, snr_db=SNR_DB, transmitter=transmitter):
        case.descriptor(block.descriptor_words)
        case.sample_block(block)

    # tiny samples at unit gains under a raised noise floor keep the gain and the thresholds small
    # and most LLRs off their limits; the second block decides both DPCCH bits against that small
    # gain, and the last one takes the largest noise floor
    quiet = channel.Transmitter(code_number=0x51C07, first_block=6, dpcch_gain=1,
                                slots=slots((4, 3, 1), (2, 1, 1)))
    blocks = channel.simulate(channel.nominal_channel(), 3, seed=22, snr_db=SNR_DB, transmitter=quiet,
                              level_rms=1.0)
    for number, (block, noise, known) in enumerate(zip(blocks, (0x1000, 0x1000, 0xFFFF),
                                                       [(True, True), (False, False), (True, True)])):
        retag(block, (3 + number) % 4)
        block.descriptor.bit_known = known
        block.descriptor_words = model.pack_descriptor(block.descriptor)
        hold = []
        if noise != case.model.control["noise"]:
            case.after_starts("reg")
            case.reg_write(model.REG_NOISE, noise)
            hold = [case.reg_mark()]
        case.descriptor(block.descriptor_words)
        case.sample_block(block, hold=hold)
        result = case.model.outputs[-1].result
        limits = [model.threshold(slot.gain, result.pass2) for slot in result.descriptor.slots]
        case.notes.append(f"quiet block {number}: noise {noise:#06x}, reference gain "
                          f"{result.gain_reference_pass1}, pass 2 gain {result.pass2.gain}, thresholds {limits}")
    return case


def llr_stall():
    case = Case("llr_stall", "random llr_ready, held long enough that the second pass waits for the drain and "
                             "that a first beat waits for the last beat of the block before")
    duty = 2
    case.config["llr_duty"] = duty
    case.config["llr_seed"] = 0x5EED
    blocks = channel.simulate(channel.nominal_channel(), 3, seed=31, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=60))
    blocks.append(one_block(channel.nominal_channel(), 34, 3, channel.Transmitter(first_block=63)))
    for block in blocks:
        case.descriptor(block.descriptor_words)
        case.sample_block(block)

    # the last beat of block 0 stays offered until pass 2 of block 1 has started, and that of block 1
    # for the first 600 cycles of pass 2 of block 2, which writes u_ss1 meanwhile. That of block 2 is
    # still offered when block 3 has its first beat ready
    holds = ((1, 4), (2, 600), (3, LAST_BEAT_HOLD))
    for block, hold in holds:
        last = case.beats_before(block) - 1
        case.emit("ready", f"hold {last}")
        case.wait("ready", "beats", last)
        case.sleep("ready", hold)
        case.emit("ready", "release")
    case.extra_cycles = (sum(slot.symbols for block in blocks for slot in block.descriptor.slots) * 100 // duty
                         + sum(hold for _, hold in holds))
    return case


def input_stall():
    case = Case("input_stall", "random valid gaps on both links, a late descriptor, a late block, "
                               "one block with no enabled slot and junk tags off chip 0")
    rng = random.Random(41)
    specs = [
        slots((2, 1, 12), (4, 1, 12)),
        slots(None, (4, 2, 20)),
        slots(None, None),
        slots((2, 1, 16), (4, 3, 9)),
        slots((4, 1, 11), None),
    ]
    link = channel.nominal_channel()
    for index, spec in enumerate(specs):
        block = one_block(link, 400 + index, index % 4, channel.Transmitter(first_block=90 + index, slots=spec))
        sample_gaps = [0 if rng.random() < 0.5 else rng.randint(1, 4) for _ in range(512)]
        desc_gaps = [rng.randint(0, 40) for _ in range(4)]
        for _ in range(3):
            sample_gaps[rng.randrange(512)] = rng.randint(200, 900)

        # block 1's descriptor waits for block 0's beats, so block 1 waits for it
        if index == 1:
            case.wait("desc", "beats", case.beats_before(len(case.model.outputs)))
        # block 4 is offered only once block 3 has left, so the writer runs dry
        if index == 4:
            case.quiesce("smp")
        case.descriptor(block.descriptor_words, gaps=desc_gaps)
        case.sample_block(block, gaps=sample_gaps, junk=rng)

    # late next blocks under input gaps. Block 5 holds pass 1 until chip 2 of block 6 comes, and
    # block 6 until the first word of block 7 shows a wrong tag. Blocks 5 and 6 have one and no
    # enabled code slot, so that block 7 starts after a block period with neighbours for each count
    late_specs = [(1, slots(None, (4, 2, 20))), (2, slots(None, None)), (0, specs[0])]
    late = [one_block(link, 405 + index, tag, channel.Transmitter(first_block=95 + index, slots=spec))
            for index, (tag, spec) in enumerate(late_specs)]
    case.quiesce("smp")
    for index, block in enumerate(late):
        sample_gaps = [0 if rng.random() < 0.5 else rng.randint(1, 4) for _ in range(512)]
        desc_gaps = [rng.randint(0, 40) for _ in range(4)]
        if index == 1:
            case.sleep("smp", LATE_BLOCK_SLEEP)
            sample_gaps[1:3] = [rng.randint(100, 300) for _ in range(2)]
        if index == 2:
            case.wait("smp", "beats", case.beats_before(len(case.model.outputs) - 2) + 1)
            case.sleep("smp", LATE_HEAD_SLEEP)
        if index < 2:
            with_next(block)
        case.descriptor(block.descriptor_words, gaps=desc_gaps)
        case.sample_block(block, gaps=sample_gaps, junk=rng)
    return case


def core_reset():
    case = Case("core_reset", "core reset alone in mid-block and mid-descriptor under traffic, a register write "
                              "during a reset, register refresh and pairing after each reset")
    case.reg_write(model.REG_NOISE, 0x0190)
    case.reg_write(model.REG_SWEEPS, 3)
    case.wait("smp", *case.reg_mark())
    blocks = channel.simulate(channel.nominal_channel(), 12, seed=51, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=20))
    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]
    tags = [block.descriptor.tag for block in blocks]

    # block 1 in processing, block 2 cut after 300 chips, descriptor 3 after two words
    for k in (0, 1):
        case.descriptor(blocks[k].descriptor_words)
        case.sample_words(words[k], tags[k])
    case.descriptor(blocks[2].descriptor_words)
    case.descriptor(blocks[3].descriptor_words, count=2)
    case.sample_words(words[2], tags[2], count=300)
    case.core_reset(keep=1, delay=6000)

    # descriptor 4 comes first after the reset, so block 3 is dropped as older
    case.descriptor(blocks[3].descriptor_words, first=2)
    case.sample_words(words[2], tags[2], first=300)
    case.sample_words(words[3], tags[3])
    for k in (4, 5):
        case.descriptor(blocks[k].descriptor_words)
        case.sample_words(words[k], tags[k])

    # PAIR shows once block 4 sends its first beat, well before the next reset clears it
    saturation_free = ~model.STATUS_SAT & 0xFFFF
    case.wait("reg", "beats", case.beats_before(0) + 1)
    case.sleep("reg", SYNC_SLEEP)
    case.reg_read(model.REG_STATUS, saturation_free)

    # block 5 in processing, block 6 complete, descriptor 6 after two words
    case.sample_words(words[6], tags[6])
    case.descriptor(blocks[6].descriptor_words, count=2)
    case.core_reset(keep=1)

    # block 7 is discarded up to its marker and descriptor 7 is dropped as older than block 8
    case.descriptor(blocks[6].descriptor_words, first=2)
    case.sample_words(words[7], tags[7])
    for k in (7, 8):
        case.descriptor(blocks[k].descriptor_words)
    case.sample_words(words[8], tags[8])
    case.quiesce()
    case.reg_read(model.REG_STATUS, saturation_free)

    # block 9 is cut after 150 beats with llr_ready low; block 10 is discarded up to its marker
    case.descriptor(blocks[9].descriptor_words)
    case.sample_words(words[9], tags[9])
    case.core_reset(keep=1, cut=150)

    # a write while the core is held in reset reaches the core copy after the release
    case.wait("reg", "core_asserted", case.core_resets)
    case.reg_write(model.REG_NOISE, 0x0155)
    for k in (10, 11):
        case.descriptor(blocks[k].descriptor_words)
        case.sample_words(words[k], tags[k])

    case.quiesce()
    case.reg_read(model.REG_STATUS)
    case.reg_read(model.REG_NOISE)
    case.reg_read(model.REG_SWEEPS)
    case.reg_write(model.REG_STATUS, 0x000F)
    case.sleep("reg", SYNC_SLEEP)
    case.reg_read(model.REG_STATUS)

    # a fourth reset falls in the cycle in which the sequencer asks to pop descriptor 12 as block 12
    # starts; the markers and descriptor 13 are offered during the reset and taken right after it
    late = channel.simulate(channel.nominal_channel(), 2, seed=52, snr_db=SNR_DB,
                            transmitter=channel.Transmitter(first_block=40))
    case.quiesce("smp")
    case.descriptor(late[0].descriptor_words)
    case.sample_block(late[0])
    case.core_reset(keep=len(case.model.outputs) - 1, delay=POP_DELAY)
    case.marker_words()
    case.descriptor(late[1].descriptor_words)
    case.sample_block(late[1])

    # a fifth reset comes while block 14, with NEXT, holds pass 1 for a head that is withheld. The
    # markers are offered during the reset, and block 15 after them takes no tail
    held = channel.simulate(channel.nominal_channel(), 2, seed=53, snr_db=SNR_DB,
                            transmitter=channel.Transmitter(first_block=44))
    case.descriptor(with_next(held[0]).descriptor_words)
    case.sample_block(held[0])
    case.core_reset(keep=len(case.model.outputs) - 1, delay=HEAD_RESET_DELAY)
    case.marker_words()
    case.descriptor(held[1].descriptor_words)
    case.sample_block(held[1])
    return case


def neighbours():
    case = Case("neighbours", "NEXT against framing errors, a wrong tag and pairing drops around the next block, a "
                              "last block without NEXT, and starts set by one and by two drops")
    blocks = channel.simulate(channel.nominal_channel(), 15, seed=101, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=8))
    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]
    tags = [block.descriptor.tag for block in blocks]

    # smp_last on chip 1 of the block after block 0 leaves block 0 without a head. Block 1 starts
    # after that error, so it takes no tail, and its head is chips 0 to 2 of a block cut after chip 99
    # after each cut block the sender repeats that block and its descriptor on both links
    case.descriptor(with_next(blocks[0]).descriptor_words)
    case.sample_words(words[0], tags[0])
    case.sample_words(words[1], tags[1], last_at=1, count=2)
    case.cut_descriptor(with_next(blocks[1]).descriptor_words)
    case.descriptor(with_next(blocks[1]).descriptor_words)
    case.sample_words(words[1], tags[1])
    case.sample_words(words[2], tags[2], last_at=99, count=100)
    case.cut_descriptor(with_next(blocks[2]).descriptor_words)

    # block 3 follows block 2 with tag 0 instead of 3, so block 2 has no head and block 3 its tail
    case.descriptor(with_next(blocks[2]).descriptor_words)
    case.sample_words(words[2], tags[2])
    case.descriptor(retag(blocks[3], 0).descriptor_words)
    case.sample_words(words[3], 0)

    # block 5 comes without its descriptor and is dropped as older than descriptor 6. Block 4 keeps
    # its head from block 5, and block 6 takes no tail
    case.descriptor(with_next(blocks[4]).descriptor_words)
    case.sample_words(words[4], tags[4])
    case.sample_words(words[5], tags[5])
    case.descriptor(with_next(blocks[6]).descriptor_words)
    case.sample_words(words[6], tags[6])

    # a stale copy of descriptor 7 is dropped before it; block 6 keeps its head and block 7 takes its tail
    stale = list(blocks[7].descriptor_words)
    stale[0] = (stale[0] & 0x3FFFFFFF) | (tags[6] << 30)
    case.descriptor(stale)
    case.descriptor(blocks[7].descriptor_words)
    case.sample_words(words[7], tags[7])

    # block 9 without NEXT follows block 8 with NEXT, so it takes the tail and has no head. Block 10
    # comes once block 9 has left and takes no tail
    case.descriptor(with_next(blocks[8]).descriptor_words)
    case.sample_words(words[8], tags[8])
    case.descriptor(blocks[9].descriptor_words)
    case.sample_words(words[9], tags[9])
    case.quiesce("smp")
    case.quiesce("desc")
    case.descriptor(blocks[10].descriptor_words)
    case.sample_words(words[10], tags[10])

    # blocks 11 and 12 wait in the buffers for descriptor 12, which drops block 11 as older and then
    # starts block 12, so the drop sets the start
    case.quiesce("smp")
    case.sample_words(words[11], tags[11])
    case.sample_words(words[12], tags[12])
    case.wait("desc", "smp", case.smp_words)
    case.quiesce("desc")
    case.descriptor(blocks[12].descriptor_words)

    # blocks 13 and 14 wait for a descriptor tagged 2, which drops block 13 (tag 1) and is dropped
    # against block 14 (tag 3); descriptor 14 then starts block 14 after two drops in a row
    case.quiesce("smp")
    case.sample_words(words[13], tags[13])
    case.sample_words(words[14], 3)
    case.wait("desc", "smp", case.smp_words)
    case.quiesce("desc")
    early = list(blocks[13].descriptor_words)
    early[0] = (early[0] & 0x3FFFFFFF) | (((tags[13] + 1) % 4) << 30)
    case.descriptor(early)
    case.descriptor(retag(blocks[14], 3).descriptor_words)

    # block 15 with NEXT is followed by block 16, lost at its chip 511 for want of smp_last, and block 17
    # starts with the next word. Block 15 keeps chips 0 to 2 of block 16 as its head, the descriptor of
    # block 16 goes with it, and block 17 takes no tail
    late = [one_block(channel.nominal_channel(), 102 + k, k, channel.Transmitter(first_block=30 + k))
            for k in range(3)]
    case.quiesce("smp")
    case.descriptor(with_next(late[0]).descriptor_words)
    case.sample_block(late[0])
    case.sample_block(late[1], last_at=-1)
    case.cut_descriptor(late[1].descriptor_words)
    case.descriptor(late[2].descriptor_words)
    case.sample_block(late[2])
    first, last = case.model.outputs[-2:]
    if first.head != late[1].samples[:3] or last.tail is not None:
        raise ValueError("neighbours: a block lost at chip 511 must give its chips 0 to 2 as the head before it "
                         "and no tail after it")
    return case


def head_miss():
    case = Case("head_miss", "STATUS HEAD_MISS: each way of missing the head and the heads that are kept, late and "
                             "dropped descriptors, write 1 to clear, a set against its clear, both resets, and a "
                             "write of bit 4 alone ahead of a NOISE write")
    blocks = channel.simulate(channel.nominal_channel(), 16, seed=121, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=12))
    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]
    case.extra_cycles = 6 * HEAD_HOLD_SLEEP

    def descriptor(index, tag, next_block=False):
        block = retag(blocks[index], tag)
        case.descriptor((with_next(block) if next_block else block).descriptor_words)

    # the descriptor of a cut block, which the sender then repeats on both links
    def cut(index, tag):
        case.cut_descriptor(retag(blocks[index], tag).descriptor_words)

    def newest():
        return len(case.model.outputs) - 1

    def first_beat(thread, output):
        case.wait(thread, "beats", case.beats_before(output) + 1)

    def status(what):
        number = case.reg_read(model.REG_STATUS)
        case.notes.append(f"read {number}: {what}, {case.model.status:#06x}")

    def clear(bits, what):
        case.reg_write(model.REG_STATUS, bits)
        case.sleep("reg", SYNC_SLEEP)
        status(what)

    def read_after(output, what):
        first_beat("reg", output)
        case.sleep("reg", SYNC_SLEEP)
        status(what)

    # block 0 and a write of bit 4 alone with a NOISE write right behind it. The NOISE write waits for
    # the transfer of the clear, so block 0, whose last word is taken one core cycle after the control
    # edge that sees the NOISE write acknowledged, latches the old noise floor, where release 1.1
    # latches the new one
    descriptor(0, 0)
    case.sample_words(words[0], 0, count=511)
    case.wait("reg", "smp", case.smp_words)
    case.wait("reg", "desc", case.desc_words)
    requests = case.model.requests
    case.reg_write(model.REG_STATUS, model.STATUS_HEAD_MISS)
    if case.model.requests != requests + 1:
        raise ValueError("head_miss: a write of STATUS bit 4 alone sends no request to the core")
    case.reg_write(model.REG_NOISE, LATE_NOISE, landed=False)
    case.wait("smp", "regs", case.reg_accesses)
    case.sample_words(words[0], 0, first=511)
    case.align(1)
    case.model.register_write(model.REG_NOISE, LATE_NOISE)

    # block 1 with NEXT and smp_last on the first word after its chip 511, which comes in pass 1.
    # A write of bits 3:0 leaves HEAD_MISS, and a write of bit 4 alone clears it. From here on the word
    # that settles a head, a framing error or a late descriptor waits for the reads of the block before
    descriptor(1, 1, True)
    case.sample_words(words[1], 1)
    output = newest()
    first_beat("smp", output - 1)
    case.sample_word(words[2][0], True, 2)
    cut(2, 2)
    read_after(output, "smp_last right after chip 511 sets HEAD_MISS")
    clear(0x000F, "a write of 0x0F leaves HEAD_MISS")
    clear(model.STATUS_HEAD_MISS, "a write of 0x10 alone clears HEAD_MISS")
    mark = case.reg_mark()

    # block 2 with NEXT, and the block after it tagged 0 instead of 3
    descriptor(2, 2, True)
    case.sample_words(words[2], 2)
    output = newest()
    case.wait("smp", *mark)
    case.sample_words(words[3], 0)
    descriptor(3, 0, True)
    after = newest()
    read_after(output, "a first word with the wrong tag sets HEAD_MISS")
    clear(model.STATUS_HEAD_MISS, "cleared")
    mark = case.reg_mark()

    # block 3 with NEXT, and smp_last on the third word after its chip 511
    case.wait("smp", *mark)
    for n in range(HEAD_WORDS):
        case.sample_word(words[4][n], n == HEAD_WORDS - 1, 1 if n == 0 else 0)
    cut(4, 1)
    read_after(after, "smp_last on chip 2 of the next block sets HEAD_MISS")
    clear(model.STATUS_HEAD_MISS | model.STATUS_SMP_FRAME, "cleared")
    mark = case.reg_mark()

    # block 4 with NEXT keeps its head from a block cut after chip 99
    case.sample_words(words[4], 1)
    descriptor(4, 1, True)
    output = newest()
    case.wait("smp", *mark)
    case.sample_words(words[5], 2, last_at=99, count=100)
    cut(5, 2)
    read_after(output, "a framing error after chip 2 of the next block leaves HEAD_MISS clear")
    clear(model.STATUS_SMP_FRAME, "cleared")

    # block 5 with NEXT keeps its head from block 6, which the pairing drops for lack of a descriptor
    case.sample_words(words[5], 2)
    descriptor(5, 2, True)
    output = newest()
    case.sample_words(words[6], 3)
    case.sample_words(words[7], 0)
    descriptor(7, 0)
    read_after(output, "a pairing drop of the next block leaves HEAD_MISS clear")
    clear(model.STATUS_PAIR, "cleared")

    # block 8, NEXT clear, whose head is shown absent before its descriptor comes
    case.quiesce("smp")
    case.sample_words(words[8], 1)
    case.sample_word(words[9][0], False, 3)
    case.wait("desc", "smp", case.smp_words)
    descriptor(8, 1)
    output = newest()
    read_after(output, "the head absent before the descriptor, NEXT clear: HEAD_MISS stays clear")
    mark = case.reg_mark()

    # block 9 with NEXT, whose head is shown absent by smp_last right after its chip 511 before its
    # descriptor comes
    case.sample_words(words[9], 3, first=1)
    case.wait("smp", *mark)
    case.sample_word(words[10][0], True, 0)
    cut(10, 0)
    descriptor(9, 3, True)
    output = newest()
    read_after(output, "the head absent before the descriptor, NEXT set: HEAD_MISS")
    clear(model.STATUS_HEAD_MISS | model.STATUS_SMP_FRAME, "cleared")
    mark = case.reg_mark()

    # block 10, NEXT clear, whose head is shown absent before a stale descriptor with NEXT, which the
    # pairing drops, and then its own descriptor
    case.sample_words(words[10], 2)
    case.sample_word(words[11][0], False, 0)
    case.wait("desc", "smp", case.smp_words)
    case.wait("desc", *mark)
    stale = list(with_next(retag(blocks[11], 1)).descriptor_words)
    case.descriptor(stale)
    descriptor(10, 2)
    output = newest()
    read_after(output, "a stale descriptor with NEXT dropped after the head was shown absent leaves HEAD_MISS clear")
    clear(model.STATUS_PAIR, "cleared")

    # block 11 with NEXT holds pass 1 for its head. A read and a clear go back to back, and the word
    # that shows the head absent is taken in the core cycle after the read is acknowledged, so the
    # clear lands 5 or 6 core cycles after the set, while pass 1 still issues chips 513 and 514
    case.sample_words(words[11], 0, first=1)
    descriptor(11, 0, True)
    output = newest()
    case.wait("reg", "beats", case.beats_before(output))
    case.sleep("reg", HEAD_HOLD_SLEEP)
    case.reg_read(model.REG_NOISE)
    case.wait("smp", "regs", case.reg_accesses)
    case.sample_word(words[12][0], False, 2)
    case.align(1)
    case.hold_for_head()
    case.reg_write(model.REG_STATUS, model.STATUS_HEAD_MISS)
    case.wait("reg", "beats", case.beats_before(output + 1))
    case.sleep("reg", SYNC_SLEEP)
    status("a clear in pass 1 after the set keeps HEAD_MISS clear for the rest of the block")

    # block 12 with NEXT holds pass 1 for its head. A clear is written and the word that shows the head
    # absent is taken in the core cycle after the clear is acknowledged. The set and the clear then come
    # in the same core cycle, the third after the control edge that sees the acknowledge, which is the
    # edge that raises the request, and the set wins. The model takes the clear first
    case.sample_words(words[12], 2, first=1)
    descriptor(12, 2, True)
    output = newest()
    case.sleep("reg", HEAD_HOLD_SLEEP)
    case.reg_write(model.REG_STATUS, model.STATUS_HEAD_MISS)
    case.wait("smp", "regs", case.reg_accesses)
    case.sample_word(words[13][0], False, 0)
    case.align(1)
    case.hold_for_head()
    read_after(output, "a set in the core cycle of its clear wins")

    # a core reset clears HEAD_MISS
    case.wait("reset", "regs", case.reg_accesses)
    case.core_reset()
    case.wait("reg", "core_released", case.core_resets)
    status("a core reset clears HEAD_MISS, read in the first control cycle after the release")
    case.marker_words()

    # block 14 with NEXT, followed by a word with the wrong tag; a control reset keeps HEAD_MISS
    descriptor(14, 1, True)
    case.sample_words(words[14], 1)
    output = newest()
    case.sample_word(words[15][0], False, 3)
    read_after(output, "set before the control reset")
    case.emit("reg", "assert")
    case.model.control_reset_assert()
    case.sleep("reg", RESET_HOLD)
    case.emit("reg", "release")
    case.model.control_reset_release()
    status("a control reset keeps HEAD_MISS, read in the first control cycle after the release")
    case.sleep("reg", SYNC_SLEEP)
    status("still set once the defaults have reached the core")
    clear(model.STATUS_HEAD_MISS, "cleared")
    return case


def ctrl_reset():
    case = Case("ctrl_reset", "control reset alone held across two block starts; block time, beats and the "
                              "defaults read in the first control cycle after release")
    case.reg_write(model.REG_NOISE, 0x0200)
    case.wait("smp", *case.reg_mark())
    blocks = channel.simulate(channel.nominal_channel(), 5, seed=61, snr_db=SNR_DB,
                              transmitter=FixedStart(first_block=40))
    for block in blocks[:4]:
        case.descriptor(block.descriptor_words)
        case.sample_block(block)

    # blocks 2 and 3 start while the control side is held in reset
    case.wait("reg", "blocks", 1)
    case.emit("reg", "assert")
    case.model.control_reset_assert()
    case.wait("reg", "blocks", 3)
    case.emit("reg", "release")
    case.model.control_reset_release()
    case.reg_read(model.REG_NOISE)
    case.reg_read(model.REG_SWEEPS)
    case.reg_read(model.REG_STATUS)
    mark = case.reg_mark()

    # block 4 starts after the defaults have reached the core
    case.descriptor(blocks[4].descriptor_words)
    case.sample_block(blocks[4], hold=[mark])
    case.intervals = [(2, 1, 2), (3, 1, 2), (4, 1, 2)]
    return case


def framing():
    case = Case("framing", "misplaced smp_last and desc_last, stale tags on both links, status bits and "
                           "realignment; then, after a core reset each, descriptor 1 without desc_last among blocks "
                           "sent back to back with descriptors 7 to 9 lost in a row, and blocks 3, 4 and 5 cut by "
                           "smp_last on their word 99")
    rng = random.Random(71)
    blocks = channel.simulate(channel.nominal_channel(), 5, seed=71, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=5))
    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]
    junk = [rng.getrandbits(64) for _ in range(600)]
    descriptors = [block.descriptor_words for block in blocks]

    # block 0, then a block cut short by smp_last on chip 199
    case.descriptor(descriptors[0])
    case.sample_words(words[0], 0, junk=rng)
    case.sample_words(junk, 1, last_at=199, count=200, junk=rng)

    # a descriptor with desc_last on word 1, then block 1
    case.descriptor(descriptors[1], last_at=1, count=2)
    case.descriptor(descriptors[1])
    case.sample_words(words[1], 1, junk=rng)

    # chip 511 and word 3 without their markers, each followed at once by a new block or descriptor
    # that ends early. The four losses carry tags 2 and 3 on both links, so they cancel in pairs
    case.sample_words(junk, 2, last_at=-1, count=512, junk=rng)
    case.sample_words(junk[512:], 3, last_at=39, count=40, junk=rng)
    case.descriptor([0x92345678, 0x9ABCDEF0, 0x0FEDCBA9, 0x87654321], last_at=-1)
    case.descriptor([0xCBADF00D, 0x0C0FFEE0, 0x0DEFACED], last_at=2)
    case.descriptor(descriptors[2])
    case.sample_words(words[2], 2, junk=rng)

    # a descriptor older than the next block, and a block older than the next descriptor
    stale = blocks[3].descriptor_words[:]
    stale[0] = (stale[0] & 0x3FFFFFFF) | (1 << 30)
    case.descriptor(stale)
    case.sample_words(words[4], 2, junk=rng)
    case.descriptor(descriptors[3])
    case.sample_words(words[3], 3, junk=rng)
    case.descriptor(descriptors[4])
    case.sample_words(words[4], 0, junk=rng)

    # block 5 and its descriptor both end on their first word, whose tags cancel, and both links then
    # repeat it whole
    repeated = one_block(channel.nominal_channel(), 72, 1, channel.Transmitter(first_block=10))
    case.descriptor(repeated.descriptor_words, last_at=0, count=1)
    case.sample_words(junk, 1, last_at=0, count=1)
    case.descriptor(repeated.descriptor_words)
    case.sample_block(repeated, junk=rng)

    # once both links are idle, block 6 is cut by smp_last on its word 2 and its descriptor by desc_last
    # on word 1 in the same core cycle, which must cancel as well, and both are then repeated whole
    case.quiesce("smp")
    case.quiesce("desc")
    again = one_block(channel.nominal_channel(), 73, 2, channel.Transmitter(first_block=11))
    case.wait("desc", "smp", case.smp_words + 1)
    case.sample_words(junk, 2, last_at=2, count=3)
    case.descriptor(again.descriptor_words, last_at=1, count=2)
    case.descriptor(again.descriptor_words)
    case.sample_block(again, junk=rng)

    case.quiesce()
    case.reg_read(model.REG_STATUS)
    case.reg_write(model.REG_STATUS, model.STATUS_SMP_FRAME)
    case.sleep("reg", SYNC_SLEEP)
    case.reg_read(model.REG_STATUS)
    case.reg_write(model.REG_STATUS, model.STATUS_DESC_FRAME | model.STATUS_PAIR)
    case.sleep("reg", SYNC_SLEEP)
    case.reg_read(model.REG_STATUS)

    # after a core reset each, once the status reads are done, a descriptor lost among blocks sent back to
    # back, and then blocks lost
    for sequence in (lost_descriptors, lost_blocks):
        case.wait("reset", "regs", case.reg_accesses)
        case.core_reset()
        case.marker_words()
        sequence(case)
    return case


def flat_channel():
    return channel.Channel(branch_taps=[[(0, 1.0)], [(0, 0.9)], [(0, 0.7j)], [(0, 0.6j)]])


def status_reads(case):
    # the status after the last block, then its clear
    case.quiesce()
    case.reg_read(model.REG_STATUS)
    case.reg_write(model.REG_STATUS, model.STATUS_SMP_FRAME | model.STATUS_DESC_FRAME | model.STATUS_PAIR)
    case.sleep("reg", SYNC_SLEEP)
    case.reg_read(model.REG_STATUS)


def lost_descriptors(case):
    # the store drops descriptor 1 alone, the pairing drops block 1, and every later block goes with its
    # own descriptor; then descriptors 7 to 9 are lost in a row
    first = len(case.model.outputs)
    blocks = channel.simulate(flat_channel(), 12, seed=141, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=50))
    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]
    descriptors = [block.descriptor_words for block in blocks]

    # block 0 and its descriptor go through, then descriptor 1 is lost at its word 3
    case.descriptor(descriptors[0])
    case.sample_words(words[0], 0)
    case.descriptor(descriptors[1], last_at=-1)

    # blocks 1 to 11 back to back, descriptor k offered once the last word of block k - 2 is in.
    # Descriptors 7 to 9 are lost in a row, at word 3 without desc_last, and by desc_last on word 1
    # and on word 0, which the tag rule alone would resolve against descriptor 10
    ends = [case.smp_words]
    for k in range(1, 12):
        if k >= 2:
            case.wait("desc", "smp", ends[k - 2])
            case.descriptor(descriptors[k], last_at={7: -1, 8: 1, 9: 0}.get(k, 3),
                            count={8: 2, 9: 1}.get(k, 4))
        case.sample_words(words[k], k % 4)
        ends.append(case.smp_words)
    paired = [output.descriptor_words for output in case.model.outputs[first:]]
    if paired != [descriptors[k] for k in (0, 2, 3, 4, 5, 6, 10, 11)]:
        raise ValueError("framing: every block whose descriptor is whole must go with it")
    status_reads(case)


def lost_blocks(case):
    # among nine blocks sent back to back, blocks 3, 4 and 5 are cut by smp_last on their word 99; the
    # pairing drops descriptors 3 to 5, and every later block goes with its own descriptor
    first = len(case.model.outputs)
    blocks = channel.simulate(flat_channel(), 9, seed=151, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=60))
    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]

    # descriptor k is offered once the last word of block k - 2 has been accepted, cut or not
    ends = []
    for k, block in enumerate(blocks):
        if k >= 2:
            case.wait("desc", "smp", ends[k - 2])
        case.descriptor(block.descriptor_words)
        if 3 <= k <= 5:
            case.sample_words(words[k], k % 4, last_at=99, count=100)
        else:
            case.sample_words(words[k], k % 4)
        ends.append(case.smp_words)
    paired = [output.descriptor_words for output in case.model.outputs[first:]]
    if paired != [blocks[k].descriptor_words for k in (0, 1, 2, 6, 7, 8)]:
        raise ValueError("framing: every whole block must go with its own descriptor")
    status_reads(case)


def stray_scenario(case, seed, where, stray_tag, end_tag=0):
    # blocks 0 to 4 sent back to back, descriptor k offered once the last word of block k - 2 has been
    # accepted (Eigg-EQ Integration Notes, section Neighbours), and one stray word. On the sample link:
    # "between blocks" a word without smp_last before block 1, whose chip 511 then carries end_tag; "block
    # end" chip 511 of block 1 without smp_last and a 513th word with it; "marked between blocks" a word
    # with smp_last before block 1, which breaks no block; "first block" a word without smp_last right after
    # the discard, before block 0, whose chip 511 carries end_tag. On the descriptor link the same around
    # descriptor 1 ("between descriptors", "descriptor end", "marked between descriptors") and descriptor 0
    # ("first descriptor"), with end_tag in bits [31:30] of word 3 of the broken descriptor. The stray word
    # carries stray_tag, in bits [31:30] on the descriptor link. Every block that the word does not break
    # must go with its own descriptor, and at most one more may be lost (Eigg-EQ Interface, section
    # Framing errors)
    blocks = channel.simulate(flat_channel(), 5, seed=seed, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=seed % 64))
    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]
    descriptors = [block.descriptor_words for block in blocks]
    first = len(case.model.outputs)
    broken = {"between blocks": 1, "block end": 1, "marked between blocks": None, "first block": 0,
              "between descriptors": 1, "descriptor end": 1, "marked between descriptors": None,
              "first descriptor": 0}[where]
    on_samples = where in ("between blocks", "block end", "marked between blocks", "first block")
    place = 1 if broken is None else broken

    def tagged(word, tag):
        return (word & 0x3FFFFFFF) | (tag << 30)

    ends = []
    for k in range(len(blocks)):
        if k >= 2:
            case.wait("desc", "smp", ends[k - 2])
        if not on_samples and k == place:
            if where == "descriptor end":
                case.descriptor(descriptors[k], last_at=-1)
                case.descriptor_word(tagged(descriptors[k][3], stray_tag), True)
            else:
                case.descriptor_word(tagged(descriptors[k][1], stray_tag), where.startswith("marked"))
                if where.startswith("marked"):
                    case.descriptor(descriptors[k])
                else:
                    case.descriptor(descriptors[k][:3] + [tagged(descriptors[k][3], end_tag)])
        else:
            case.descriptor(descriptors[k])

        if on_samples and k == place:
            if where == "block end":
                case.sample_words(words[k], k % 4, last_at=-1)
                case.sample_word(words[k][3], True, stray_tag)
            else:
                case.sample_word(words[k][3], where.startswith("marked"), stray_tag)
                if where.startswith("marked"):
                    case.sample_words(words[k], k % 4)
                else:
                    case.sample_words(words[k], k % 4, count=511)
                    case.sample_word(words[k][511], True, end_tag)
        else:
            case.sample_words(words[k], k % 4)
        ends.append(case.smp_words)

    chips = [block.samples for block in blocks]
    pairs = [(chips.index(output.block.chips), descriptors.index(output.descriptor_words))
             for output in case.model.outputs[first:]]
    wrong = [pair for pair in pairs if pair[0] != pair[1]]
    kept = {pair[0] for pair in pairs}
    lost = sorted(set(range(len(blocks))) - kept - {broken})
    what = f"{case.name}: stray word {where}, tag {stray_tag}, end tag {end_tag}"
    if wrong:
        raise ValueError(f"{what}: blocks with another's descriptor {wrong}")
    if len(lost) > 1:
        raise ValueError(f"{what}: good blocks {lost} lost")
    return lost


def stray_pairs():
    case = Case("stray_pairs", "a stray word without smp_last between two blocks with each of the 16 pairs of its tag and "
                               "the tag on chip 511 of the block that it breaks, each after a core reset and followed by "
                               "three blocks under the neighbours timing")
    case.config["llr_duty"] = 50
    case.config["llr_seed"] = 0x57A1
    losses = {}
    for stray_tag in range(4):
        for end_tag in range(4):
            if (stray_tag, end_tag) != (0, 0):
                case.core_reset()
                case.marker_words()
            lost = stray_scenario(case, 200 + 4 * stray_tag + end_tag, "between blocks", stray_tag, end_tag)
            losses[stray_tag, end_tag] = lost
    if [pair for pair, lost in losses.items() if lost] != [(1, 2)]:
        raise ValueError(f"stray_pairs: good blocks lost {losses}")
    return case


STRAY_PLACES = (("block end", 2, 0), ("block end", 0, 3), ("marked between blocks", 1, 0),
                ("marked between blocks", 3, 0), ("first block", 1, 2), ("first block", 3, 0),
                ("descriptor end", 2, 0), ("descriptor end", 1, 0), ("between descriptors", 1, 2),
                ("between descriptors", 0, 0), ("marked between descriptors", 1, 0),
                ("marked between descriptors", 3, 0), ("first descriptor", 1, 2), ("first descriptor", 3, 0))


def stray_places():
    case = Case("stray_places", "a stray word at the other places on both links: after chip 511 and word 3 with the "
                                "marker moved onto it, with the marker between blocks and between descriptors, without "
                                "it between descriptors, and right after the discard on either link, each with a tag "
                                "in turn and one out of turn")
    case.config["llr_duty"] = 50
    case.config["llr_seed"] = 0x57A2
    for number, (where, stray_tag, end_tag) in enumerate(STRAY_PLACES):
        if number:
            case.core_reset()
            case.marker_words()
        stray_scenario(case, 300 + number, where, stray_tag, end_tag)
    return case


def mixed_scenario(case, seed, errors, count):
    # blocks 0 to count - 1 sent back to back, descriptor k offered once the last word of block k - 2 has
    # been accepted (Eigg-EQ Integration Notes, section Neighbours), with framing errors on given blocks and
    # descriptors. errors maps ("smp", k) or ("desc", k) to one of: ("stray", tag, end_tag) a word without
    # the marker before the item, whose last word then carries end_tag (in bits [31:30] on the descriptor
    # link); ("marked", tag) a word with the marker before the item; ("end", tag) the item without its
    # marker and a word with it after the item; ("two", tag, tag) two words with the marker before the item;
    # ("missing",) the item without its marker; ("short",) the item cut short by the marker on word 99 or
    # word 1. Returns the pairs of a block with another block's descriptor, the good blocks lost besides
    # the broken ones and the stray words sent
    blocks = channel.simulate(flat_channel(), count, seed=seed, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=seed % 64))
    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]
    descriptors = [block.descriptor_words for block in blocks]
    first = len(case.model.outputs)

    def tagged(word, tag):
        return (word & 0x3FFFFFFF) | (tag << 30)

    def send_descriptor(k):
        error = errors.get(("desc", k))
        kind = error[0] if error else None
        d = descriptors[k]
        if kind == "stray":
            case.descriptor_word(tagged(d[1], error[1]), False)
            case.descriptor(d[:3] + [tagged(d[3], error[2])])
        elif kind == "marked":
            case.descriptor_word(tagged(d[1], error[1]), True)
            case.descriptor(d)
        elif kind == "two":
            case.descriptor_word(tagged(d[1], error[1]), True)
            case.descriptor_word(tagged(d[2], error[2]), True)
            case.descriptor(d)
        elif kind == "end":
            case.descriptor(d, last_at=-1)
            case.descriptor_word(tagged(d[3], error[1]), True)
        elif kind == "missing":
            case.descriptor(d, last_at=-1)
        elif kind == "short":
            case.descriptor(d, last_at=1, count=2)
        else:
            case.descriptor(d)

    def send_block(k):
        error = errors.get(("smp", k))
        kind = error[0] if error else None
        w = words[k]
        if kind == "stray":
            case.sample_word(w[3], False, error[1])
            case.sample_words(w, k % 4, count=511)
            case.sample_word(w[511], True, error[2])
        elif kind == "marked":
            case.sample_word(w[3], True, error[1])
            case.sample_words(w, k % 4)
        elif kind == "two":
            case.sample_word(w[3], True, error[1])
            case.sample_word(w[4], True, error[2])
            case.sample_words(w, k % 4)
        elif kind == "end":
            case.sample_words(w, k % 4, last_at=-1)
            case.sample_word(w[3], True, error[1])
        elif kind == "missing":
            case.sample_words(w, k % 4, last_at=-1)
        elif kind == "short":
            case.sample_words(w, k % 4, last_at=99, count=100)
        else:
            case.sample_words(w, k % 4)

    ends = []
    for k in range(count):
        if k >= 2:
            case.wait("desc", "smp", ends[k - 2])
        send_descriptor(k)
        send_block(k)
        ends.append(case.smp_words)

    chips = [block.samples for block in blocks]
    pairs = [(chips.index(output.block.chips), descriptors.index(output.descriptor_words))
             for output in case.model.outputs[first:]]
    broken = {k for (link, k), error in errors.items() if error[0] in ("stray", "end", "missing", "short")}
    strays = sum({"stray": 1, "marked": 1, "end": 1, "two": 2}.get(error[0], 0) for error in errors.values())
    kept = {pair[0] for pair in pairs if pair[0] == pair[1]}
    lost = sorted(set(range(count)) - kept - broken)
    return [pair for pair in pairs if pair[0] != pair[1]], lost, strays


def mixed_case(name, title, scenarios, seed, misses):
    # each scenario after a core reset; the generator fails when a scenario pairs a block with another
    # block's descriptor, loses more good blocks than it has stray words, or loses a block more than one
    # after the last item with an error, unless it is a listed miss, and fails when a listed miss no
    # longer misses
    case = Case(name, title)
    case.config["llr_duty"] = 50
    case.config["llr_seed"] = seed
    found = {}
    for number, (what, errors, count) in enumerate(scenarios):
        if number:
            case.core_reset()
            case.marker_words()
        wrong, lost, strays = mixed_scenario(case, seed + number, errors, count)
        last = max(k for _, k in errors)
        if wrong or len(lost) > strays or any(k > last + 1 for k in lost):
            found[what] = (wrong, lost)
    case.notes += [f"miss: {what}: pairs {wrong}, good blocks lost {lost}" for what, (wrong, lost) in found.items()]
    if set(found) != set(misses):
        raise ValueError(f"{name}: misses {found}, listed {sorted(misses)}")
    return case


def stray_twice():
    # two stray words in a row between blocks 1 and 2 and between descriptors 1 and 2, with each of the
    # 16 pairs of tags, and two stray words without the marker before blocks 1 and 2, and before
    # descriptors 1 and 2, with each pair of tags
    scenarios = []
    for link in ("smp", "desc"):
        for first in range(4):
            for second in range(4):
                scenarios.append((f"two marked words before {link} 2, tags {first} {second}",
                                  {(link, 2): ("two", first, second)}, 6))
    for link in ("smp", "desc"):
        for first in range(4):
            for second in range(4):
                scenarios.append((f"stray words before {link} 1 and 2, tags {first} {second}",
                                  {(link, 1): ("stray", first, 0), (link, 2): ("stray", second, 0)}, 6))
    return mixed_case("stray_twice", "two stray words in a row between two blocks and between two descriptors with "
                      "each pair of tags, and a stray word before each of two consecutive blocks and two consecutive "
                      "descriptors, each after a core reset and followed by blocks under the neighbours timing",
                      scenarios, 0x57B0, STRAY_TWICE_MISSES)


def stray_losses():
    # a stray word of each kind and place, with each tag, followed by a descriptor without desc_last and
    # by a block cut short by smp_last on its word 99
    places = (("smp", "stray", 1), ("smp", "end", 1), ("smp", "marked", 1), ("smp", "stray", 0),
              ("desc", "stray", 1), ("desc", "end", 1), ("desc", "marked", 1), ("desc", "stray", 0))
    scenarios = []
    for link, kind, place in places:
        for tag in range(4):
            stray = (kind, tag, 0) if kind == "stray" else (kind, tag)
            for follow, error in (("desc", ("missing",)), ("smp", ("short",))):
                where = f"{kind} word at {link} {place}, tag {tag}, then {follow} {place + 1} {error[0]}"
                scenarios.append((where, {(link, place): stray, (follow, place + 1): error}, 6))
    return mixed_case("stray_losses", "a stray word of each kind and place with each tag, followed by a descriptor "
                      "without desc_last and by a block cut short, each after a core reset and followed by blocks "
                      "under the neighbours timing", scenarios, 0x57C0, STRAY_LOSSES_MISSES)


STRAY_TWICE_MISSES = ()
STRAY_LOSSES_MISSES = ()


def registers():
    case = Case("registers", "register defaults, back-to-back accesses, ignored sweep counts, writes during a "
                             "block and write-1-to-clear status")
    # defaults and unused addresses
    for address in (model.REG_NOISE, model.REG_SWEEPS, model.REG_STATUS, 0x3, 0x7, 0xF):
        case.reg_read(address)
    case.reg_write(0x5, 0xFFFF)
    case.reg_read(0x5)

    # back to back, acknowledged every second cycle
    case.reg_write(model.REG_NOISE, 0x0123)
    case.reg_read(model.REG_NOISE)
    for value in (0, 5, 6, 7):
        case.reg_write(model.REG_SWEEPS, value)
        case.reg_read(model.REG_SWEEPS)
    case.reg_write(model.REG_SWEEPS, 1)
    case.reg_read(model.REG_SWEEPS)
    case.reg_write(model.REG_STATUS, 0x0000)
    case.reg_read(model.REG_STATUS)
    first = case.reg_mark()

    blocks = channel.simulate(channel.nominal_channel(), 3, seed=81, snr_db=SNR_DB,
                              transmitter=channel.Transmitter(first_block=70))

    # block 0 runs at sweep count 1 while sweep count 4 is written
    case.descriptor(blocks[0].descriptor_words)
    case.sample_block(blocks[0], hold=[first])
    case.after_starts("reg")
    case.reg_write(model.REG_SWEEPS, 4)
    case.reg_write(model.REG_NOISE, 0x0345)
    case.reg_read(model.REG_SWEEPS)
    second = case.reg_mark()

    # block 1 takes those values; a write while it runs reaches block 2 only
    case.descriptor(blocks[1].descriptor_words)
    case.sample_block(blocks[1], hold=[second])
    case.after_starts("reg")
    case.reg_write(model.REG_NOISE, 0x0080)
    case.reg_write(model.REG_SWEEPS, 0)
    third = case.reg_mark()
    case.descriptor(blocks[2].descriptor_words)
    case.sample_block(blocks[2], hold=[third])

    # a NOISE write that reaches the core copy while block 2 drains the diagonals of round 0 and
    # takes their reciprocals; the block keeps the noise floor latched at its start
    case.after_starts("reg")
    case.sleep("reg", DRAIN_SLEEP)
    case.reg_write(model.REG_NOISE, 0x0300)

    # a short block sets SMP_FRAME; clearing another bit leaves it set
    case.sample_words([0x0101010101010101 * n for n in range(10)], 0, last_at=9)
    case.wait("reg", "smp", case.smp_words)
    case.sleep("reg", SYNC_SLEEP)
    saturation_free = ~model.STATUS_SAT & 0xFFFF
    case.reg_read(model.REG_STATUS, saturation_free)
    case.reg_write(model.REG_STATUS, model.STATUS_SAT | model.STATUS_PAIR)
    case.sleep("reg", SYNC_SLEEP)
    case.reg_read(model.REG_STATUS, saturation_free)
    case.reg_write(model.REG_STATUS, model.STATUS_SMP_FRAME)
    case.sleep("reg", SYNC_SLEEP)
    case.reg_read(model.REG_STATUS, saturation_free)

    case.quiesce()
    for address in (model.REG_NOISE, model.REG_SWEEPS, model.REG_STATUS):
        case.reg_read(address)
    return case


def corner_samples(descriptor, rng):
    # branch 0 drives every descrambled chip of slot 0 to its largest value in the code's direction,
    # the other branches are random full-scale values
    code = model.scrambling_code(descriptor.code_number, descriptor.start_block)
    slot = descriptor.slots[0]
    chips = []
    for n in range(model.BLOCK_CHIPS):
        c1, q = code[n]
        direction = c1 * model.ovsf_sign(slot.spreading_factor, slot.code, n)
        branch0 = (127 if direction > 0 else -128, 127 if direction * q > 0 else -128)
        others = [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(3)]
        chips.append([branch0] + others)
    return chips


def full_scale():
    case = Case("full_scale", "full-scale samples, a silent block and very weak blocks that drive taps and chips "
                              "into saturation, then clipped samples; status SAT as the model gives it")
    rng = random.Random(91)
    transmitter = channel.Transmitter(first_block=100, dpcch_gain=31, slots=slots((2, 1, 31), (4, 3, 31)))
    corner = channel.simulate(channel.nominal_channel(), 1, seed=91, snr_db=SNR_DB, transmitter=transmitter,
                              level_rms=150.0)[0]
    weak = channel.simulate(channel.nominal_channel(), 2, seed=92, snr_db=SNR_DB,
                            transmitter=channel.Transmitter(first_block=110), level_rms=2.0)
    clipped = one_block(channel.nominal_channel(), 93, 0, channel.Transmitter(first_block=113), level_rms=150.0)

    # the unit tap passes the corner samples straight to the despreader
    corner_words = [model.pack_sample_word(chip) for chip in corner_samples(corner.descriptor, rng)]
    case.descriptor(corner.descriptor_words)
    case.sample_words(corner_words, 0)

    # a silent block gives a zero gain and a normalization shift of 0, and collapses the taps
    silent = one_block(channel.nominal_channel(), 94, 1, channel.Transmitter(first_block=111))
    case.descriptor(silent.descriptor_words)
    case.sample_words([0] * model.BLOCK_CHIPS, 1)

    # weak blocks raise the taps to their limits, and the clipped block then saturates the chips
    for block, tag in zip(weak, (2, 3)):
        retag(block, tag)
        case.descriptor(block.descriptor_words)
        case.sample_block(block)
    case.descriptor(clipped.descriptor_words)
    case.sample_block(clipped)

    # branches 1 and 2 24 dB above branches 0 and 3, so that only a middle branch sets the shift
    lopsided = one_block(channel.nominal_channel(), 95, 1, channel.Transmitter(first_block=114))
    lopsided.samples = branch_scaled(lopsided.samples, (1 / 16, 1, 1, 1 / 16))
    case.descriptor(lopsided.descriptor_words)
    case.sample_block(lopsided)

    case.quiesce()
    case.reg_read(model.REG_STATUS)
    case.reg_write(model.REG_STATUS, 0x000F)
    case.sleep("reg", SYNC_SLEEP)
    case.reg_read(model.REG_STATUS)
    for output in case.model.outputs:
        result = output.result
        chips = [value for chip in result.z1 + result.z2 for value in chip]
        taps = [value for sweep in result.taps_per_sweep for row in sweep for tap in row for value in tap]
        case.notes.append(f"loaded diagonals {result.normalized.loaded}, shift {result.normalized.shift}, "
                          f"soft symbol peak {max(max(abs(i), abs(q)) for i, q in result.soft1[0])}, "
                          f"{sum(value in (-512, 511) for value in chips)} chip and "
                          f"{sum(value in (-512, 511) for value in taps)} tap components at their limits, "
                          f"saturated {result.saturated}")
    return case


def channels():
    case = Case("channels", "the first blocks of the model's convergence cases, after a core reset each: a channel "
                            "turned 90 degrees, one 6 dB low and one a chip late, the last followed by blocks "
                            "with either DPCCH bit or none known, a block with a symbol at the outer level, and "
                            "eight blocks of a two-antenna multipath channel")
    # the stimulus of the convergence cases: seed 1, 26 dB, gc 16, SF2 and SF4 code 1 at gain 12, 12 blocks
    transmitter = channel.Transmitter(dpcch_gain=16, slots=slots((2, 1, 12), (4, 1, 12)))
    known_after = [(True, False), (False, True), (False, False)]
    # the two resets between the cases cut a third block at different depths of its processing
    delays = (13000, 9000)
    for number, (_, label, link) in enumerate(convergence.cases()[:3]):
        if number:
            case.core_reset(keep=len(case.model.outputs) - 1, delay=delays[number - 1])
            case.marker_words()
        stimulus = channel.simulate(link, 12, seed=1, snr_db=26.0, transmitter=transmitter)
        count = 3 if number < 2 else 2 + len(known_after)
        for k, block in enumerate(stimulus[:count]):
            if k >= 2:
                block.descriptor.bit_known = known_after[k - 2]
                block.descriptor_words = model.pack_descriptor(block.descriptor)
            case.descriptor(block.descriptor_words)
            case.sample_block(block)
            result = case.model.outputs[-1].result
            case.notes.append(f"{label}, block {k}: DPCCH bits known {block.descriptor.bit_known}, "
                              f"{channel.symbol_errors(result.decisions, block.symbols)} first-pass decision "
                              f"errors, {channel.llr_bit_errors(result.beats, block.symbols)} LLR bit errors, "
                              f"DPCCH-only rebuild {result.dpcch_only}")

    # a turn of the channel inside a block, with only bit 0 known, leaves the reference gain 27
    # degrees off the real axis. The next block, turned further and with neither bit known, has its
    # pilots 3 and 22 degrees from the decision boundary, so its bits need the exact reference
    case.core_reset()
    case.marker_words()
    turn = channel.simulate(channel.nominal_channel(), 3, seed=7, snr_db=SNR_DB,
                            transmitter=channel.Transmitter(first_block=30))
    turn[1].samples = turned(turn[1].samples, 60, first=256)
    turn[2].samples = turned(turn[2].samples, 110)
    for block, known in zip(turn, [(True, True), (True, False), (False, False)]):
        block.descriptor.bit_known = known
        block.descriptor_words = model.pack_descriptor(block.descriptor)
        case.descriptor(block.descriptor_words)
        case.sample_block(block)
    result = case.model.outputs[-1].result
    reference = math.atan2(result.gain_reference_pass1[1], result.gain_reference_pass1[0])
    angles = [round((math.degrees(math.atan2(q, i) - reference) + 180) % 360 - 180, 1)
              for i, q in result.pass1.pilots]
    case.notes.append(f"turned blocks: reference gain {result.gain_reference_pass1}, pilots {result.pass1.pilots} "
                      f"at {angles} degrees from it, bits decided {result.pass1.bits}")

    # after a fourth core reset, the first block of the release 1.0 workload, with NEXT clear. Its first
    # pass leaves one rotated symbol a few units short of the outer level, so that a slicer off by a
    # few units rebuilds the chips of that symbol wrongly and moves most LLRs of the block
    case.core_reset()
    case.marker_words()
    block = channel.simulate(channel.nominal_channel(), 6, seed=11, snr_db=SNR_DB,
                             transmitter=channel.Transmitter(first_block=122))[0]
    case.descriptor(block.descriptor_words)
    case.sample_block(block)
    result = case.model.outputs[-1].result
    distance, where = outer_distance(result.pass1, result.descriptor)
    if distance > EDGE_UNITS:
        raise ValueError(f"channels: the last block has no rotated symbol within {EDGE_UNITS} of the outer level")
    case.notes.append(f"release 1.0 workload block 0: {where} lies {distance} units from the outer level")

    # after a fifth core reset, the two-antenna multipath channel A of the model's multipath runs at the
    # register defaults, over whose first blocks pass 1 settles and then stays settled
    case.core_reset()
    case.marker_words()
    link = channel.Channel.from_paths(channel.MULTIPATH_A_PATHS)
    stimulus = channel.simulate(link, MULTIPATH_BLOCKS, seed=convergence.MULTIPATH_SEED,
                                snr_db=convergence.MULTIPATH_SNR_DB, transmitter=convergence.default_transmitter())
    counts = []
    for k, block in enumerate(stimulus):
        case.descriptor(block.descriptor_words)
        case.sample_block(block)
        result = case.model.outputs[-1].result
        counts.append(channel.symbol_errors(result.decisions, block.symbols))
        case.notes.append(f"multipath block {k}: {counts[-1]} first-pass decision errors, "
                          f"{channel.llr_bit_errors(result.beats, block.symbols)} LLR bit errors, "
                          f"normalization shift {result.normalized.shift}, diagonal load {result.normalized.load}")
    if max(counts[convergence.MULTIPATH_SETTLED_FROM - 1:]) > convergence.MULTIPATH_ERROR_LIMIT:
        raise ValueError(f"channels: pass 1 does not stay settled on channel A ({counts} decision errors per block)")
    return case


def outer_distance(despread_result, descriptor):
    # the rotated symbol part nearest the outer level, and how far |u| lies from the least |u| that
    # reaches it
    nearest = None
    for m, slot in enumerate(descriptor.slots):
        if not slot.enabled:
            continue
        unit = descriptor.dpcch_gain * 64 * despread_result.known_count
        edge = -(-model.threshold(slot.gain, despread_result) // unit)
        for k, symbol in enumerate(despread_result.soft[m]):
            for part, u in zip("IQ", model.derotate(symbol, despread_result)):
                distance = abs(abs(u) - edge)
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, f"slot {m} symbol {k} {part} ({u} against {edge})")
    return nearest


RUNS = {run.__name__: run for run in (workload, sweeps1, llr_stall, input_stall, core_reset, ctrl_reset, framing,
                                      registers, full_scale, channels, neighbours, head_miss, stray_pairs,
                                      stray_places, stray_twice, stray_losses)}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("runs", nargs="*", help=f"runs to write, of {', '.join(RUNS)} (default: all)")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error(f"no run named {', '.join(unknown)}")
    for name in arguments.runs or RUNS:
        RUNS[name]().write()


if __name__ == "__main__":
    main()
