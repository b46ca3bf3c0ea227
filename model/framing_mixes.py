#!/usr/bin/env python3
"""Pairs of framing errors on the two input links, run through the pairing of the port-level model.

Each scenario sends blocks 0 to 11 after a core reset, with one framing error on block or descriptor 4
to 7, or two framing errors on item 5 and on item 5, 6 or 7, on the same link or on the other, every kind
with every tag (Eigg-EQ Interface, sections Framing errors and Descriptor link). Descriptor k is sent after the last word of block k - 2
("earliest", the bound of the Eigg-EQ Integration Notes, section Neighbours), of block k - 1 ("full
rate", still complete before chip 511 of block k) or of block k ("late", after the full-rate bound). The
pairing runs without the equalizer. A scenario is judged:

  wrong  a block goes with another block's descriptor;
  stop   both sample buffers hold blocks when the next block is due, which the neighbours timing does
         not let the descriptor source resolve;
  cost   more good blocks are lost than the scenario has stray words, or a block is lost more than one
         after the last item with an error (more than two when both errors are stray words);
  ok     otherwise.

The script prints the count of each verdict by number of errors, descriptor timing and error kinds, with
one example of each class, and exits 1 when a scenario is wrong at any timing or stops at the earliest or
the full-rate timing. Costs and stops at the late timing are figures, not failures.

  python3 model/framing_mixes.py [--model DIR] [--jobs N]

--model takes the model from another folder, such as that of an earlier release.
"""
import argparse
import collections
import functools
import importlib
import multiprocessing
import sys
import types
from pathlib import Path

BLOCKS = 12
FIRST = 5
STRAY = 120
TIMINGS = {"earliest": -2, "full rate": -1, "late": 0}
model = None


def load(folder):
    global model
    sys.path.insert(0, str(folder))
    model = importlib.import_module("eigg_eq_model")

    class Pairing(model.StreamModel):
        # the pairing alone: a paired block is done at once
        def _process_waiting(self):
            for output in self.waiting:
                output.result = types.SimpleNamespace(beats=[])
            self.waiting = []

    return Pairing


def catalogue():
    # missing marker; the item cut short by the marker on word 99 of a block or word 1 of a descriptor, with
    # the rest left out; the marker on word 99 of a block or word 1 of a descriptor with the rest sent, the
    # next sample word carrying the tag given (a descriptor's word 2 carries tag 0, its reserved bits); a
    # stray word without the marker before the item (its tag, the tag on the item's last word); a stray
    # word with the marker before the item; the item without its marker and a stray word with it after the
    # item; a stray word inside the item, after sample word 199 or descriptor word 1
    errors = [("missing",), ("short",)]
    errors += [("early", tag) for tag in range(4)]
    errors += [("between", tag, end) for tag in range(4) for end in range(4)]
    errors += [("marked", tag) for tag in range(4)]
    errors += [("end", tag) for tag in range(4)]
    errors += [("inside", tag, end) for tag in range(4) for end in range(4)]
    return errors


BROKEN = {"missing", "short", "early", "between", "end", "inside"}
STRAYS = {"between": 1, "marked": 1, "end": 1, "inside": 1}


@functools.lru_cache(maxsize=None)
def sample_word(k, n):
    return model.pack_sample_word([(k, n % 100), (0, 0), (0, 0), (0, 0)])


@functools.lru_cache(maxsize=None)
def block_words(k, error):
    # (data, last, tag) for each word sent for block k
    words = [(sample_word(k, n), n == 511, k % 4 if n == 0 else 0) for n in range(512)]
    stray = sample_word(STRAY, 0)
    if error is None:
        return words
    kind = error[0]
    if kind == "missing":
        words[511] = (words[511][0], False, 0)
    elif kind == "short":
        words = words[:99] + [(words[99][0], True, 0)]
    elif kind == "early":
        words[99] = (words[99][0], True, 0)
        words[100] = (words[100][0], False, error[1])
    elif kind == "between":
        words[511] = (words[511][0], True, error[2])
        words = [(stray, False, error[1])] + words
    elif kind == "marked":
        words = [(stray, True, error[1])] + words
    elif kind == "end":
        words[511] = (words[511][0], False, 0)
        words = words + [(stray, True, error[1])]
    elif kind == "inside":
        words[511] = (words[511][0], True, error[2])
        words = words[:200] + [(stray, False, error[1])] + words[200:]
    return words


def descriptor_words(k, error):
    def tagged(word, tag):
        return (word & 0x3FFFFFFF) | (tag << 30)

    words = [((k % 4) << 30) | k, 0x100, 0x1, 0x2]
    out = [(word, w == 3) for w, word in enumerate(words)]
    if error is None:
        return out
    kind = error[0]
    stray = tagged(0x55, error[1]) if kind not in ("missing", "short") else None
    if kind == "missing":
        out[3] = (words[3], False)
    elif kind == "short":
        out = [out[0], (words[1], True)]
    elif kind == "early":
        out[1] = (words[1], True)
    elif kind == "between":
        out[3] = (tagged(words[3], error[2]), True)
        out = [(stray, False)] + out
    elif kind == "marked":
        out = [(stray, True)] + out
    elif kind == "end":
        out[3] = (words[3], False)
        out = out + [(stray, True)]
    elif kind == "inside":
        out[3] = (tagged(words[3], error[2]), True)
        out = out[:2] + [(stray, False)] + out[2:]
    return out


def run(pairing, errors, lag):
    samples = {k: error for (link, k), error in errors.items() if link == "smp"}
    descriptors = {k: error for (link, k), error in errors.items() if link == "desc"}
    stream = pairing()
    stream.sample_word(0, True, 0)
    stream.descriptor_word(0, True)
    sent = 0

    def send_descriptor(j):
        for data, last in descriptor_words(j, descriptors.get(j)):
            stream.descriptor_word(data, last)

    while sent < -lag:
        send_descriptor(sent)
        sent += 1
    for k in range(BLOCKS):
        if len(stream.block_queue) >= 2:
            return "stop", k
        for data, last, tag in block_words(k, samples.get(k)):
            stream.sample_word(data, last, tag)
        while sent <= k - lag and sent < BLOCKS:
            send_descriptor(sent)
            sent += 1
    while sent < BLOCKS:
        send_descriptor(sent)
        sent += 1
    pairs = [(output.block.chips[0][0][0], output.descriptor_words[0] & 0xFFFF) for output in stream.outputs]
    wrong = [pair for pair in pairs if pair[0] != pair[1]]
    if wrong:
        return "wrong", wrong
    broken = {k for (link, k), error in errors.items() if error[0] in BROKEN}
    strays = sum(STRAYS.get(error[0], 0) for error in errors.values())
    lost = sorted(set(range(BLOCKS)) - {pair[0] for pair in pairs})
    extra = [k for k in lost if k not in broken]
    last = max(k for _, k in errors)
    if len(extra) > strays or any(k > last + max(strays, 1) for k in lost):
        return "cost", lost
    return "ok", lost


def job(arguments):
    folder, timing, links, step = arguments
    pairing = load(folder)
    lag = TIMINGS[timing]
    counts = collections.Counter()
    examples = {}
    if links is None:
        # one error alone, on item 4, 5, 6 or 7 of either link
        for link in ("smp", "desc"):
            for place in range(FIRST - 1, FIRST + 3):
                for error in catalogue():
                    errors = {(link, place): error}
                    verdict, detail = run(pairing, errors, lag)
                    key = (timing, verdict, f"one: {link} {error[0]}")
                    counts[key] += 1
                    if verdict != "ok":
                        examples.setdefault(key, (errors, detail))
        return counts, examples
    for first in catalogue():
        for second in catalogue():
            if links[0] == links[1] and step == 0:
                continue
            errors = {(links[0], FIRST): first, (links[1], FIRST + step): second}
            verdict, detail = run(pairing, errors, lag)
            key = (timing, verdict, f"{links[0]} {first[0]} + {links[1]} {second[0]}")
            counts[key] += 1
            if verdict != "ok":
                examples.setdefault(key, (errors, detail))
    return counts, examples


def main():
    parser = argparse.ArgumentParser(description="Pairs of framing errors through the model's pairing.")
    parser.add_argument("--model", default=str(Path(__file__).resolve().parent), help="folder of eigg_eq_model.py")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    folder = Path(arguments.model).resolve()
    if not (folder / "eigg_eq_model.py").is_file():
        print(f"FAIL  no eigg_eq_model.py in {folder}")
        return 1
    work = [(str(folder), timing, links, step) for timing in TIMINGS
            for links in (("smp", "smp"), ("desc", "desc"), ("smp", "desc"), ("desc", "smp")) for step in (0, 1, 2)]
    work += [(str(folder), timing, None, None) for timing in TIMINGS]
    counts = collections.Counter()
    examples = {}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for found, shown in pool.imap_unordered(job, work):
            counts.update(found)
            for key, value in shown.items():
                examples.setdefault(key, value)
    print(f"model: {folder}")
    print(f"{BLOCKS} blocks in each scenario: one error on item {FIRST - 1} to {FIRST + 2}, or two errors on item {FIRST} "
          f"and item {FIRST} to {FIRST + 2}")
    print()
    print("errors  timing      scenarios      ok    cost    stop   wrong")
    for group in ("one", "two"):
        for timing in TIMINGS:
            by = collections.Counter()
            for (t, verdict, kinds), n in counts.items():
                if t == timing and kinds.startswith("one:") == (group == "one"):
                    by[verdict] += n
            print(f"{group:7s} {timing:10s} {sum(by.values()):10d} {by['ok']:7d} {by['cost']:7d} {by['stop']:7d} "
                  f"{by['wrong']:7d}")
    print()
    print("scenarios that are not ok, by timing, verdict and error kinds, with one example each:")
    for key in sorted(k for k in counts if k[1] != "ok"):
        errors, detail = examples[key]
        shown = ", ".join(f"{link} {k} {error}" for (link, k), error in errors.items())
        print(f"  {key[0]:9s} {key[1]:5s} {counts[key]:5d}  {key[2]:24s} e.g. {shown}: {detail}")
    failed = sum(n for (timing, verdict, _), n in counts.items()
                 if verdict == "wrong" or (verdict == "stop" and timing != "late"))
    print()
    if failed:
        print(f"FAIL  {failed} scenarios pair a block with another's descriptor, or stop at the earliest or full-rate timing")
        return 1
    print("PASS  no scenario pairs a block with another's descriptor, and none stops at the earliest or full-rate timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
