#!/usr/bin/env python3
import argparse
import dataclasses

import channel
import eigg_eq_model as model

EDGE_CHIPS = 8


def cases():
    nominal = channel.nominal_channel()
    return [
        ("a", "90 degree phase", nominal.rotated(90)),
        ("b", "level 6 dB low", nominal.scaled(-6)),
        ("c", "one-chip path offset", channel.Channel.from_paths(channel.NOMINAL_PATHS, offset_chips=1)),
        ("d", "nominal", nominal),
    ]


# two-antenna multipath runs: fixed stimulus, and a bound on pass 1 symbol errors once settled
MULTIPATH_BLOCKS = 12
MULTIPATH_SEED = 1
MULTIPATH_SNR_DB = 23.0
MULTIPATH_SWEEPS = (4, 2)
MULTIPATH_SETTLED_FROM = 6
MULTIPATH_ERROR_LIMIT = 4


def multipath_cases():
    return [
        ("A", channel.Channel.from_paths(channel.MULTIPATH_A_PATHS)),
        ("B", channel.Channel.from_paths(channel.MULTIPATH_B_PATHS)),
    ]


def default_transmitter(dpcch_gain=16, code_gain=12):
    return channel.Transmitter(dpcch_gain=dpcch_gain,
                               slots=(model.CodeSlot(True, 2, 1, code_gain),
                                      model.CodeSlot(True, 4, 1, code_gain)))


def multipath_run(link, sweeps, noise_floor=model.NOISE_DEFAULT):
    rows = run_case(link, MULTIPATH_BLOCKS, MULTIPATH_SEED, MULTIPATH_SNR_DB, sweeps, noise_floor,
                    default_transmitter())
    counts = [row[0] for row in rows]
    settled = all(count <= MULTIPATH_ERROR_LIMIT for count in counts[MULTIPATH_SETTLED_FROM - 1:])
    return rows, settled


def multipath_main(noise_floor):
    print(f"two-antenna multipath: {MULTIPATH_BLOCKS} blocks after reset, seed {MULTIPATH_SEED}, chip SNR "
          f"{MULTIPATH_SNR_DB:g} dB per branch, NF = {noise_floor}, gc = 16, slots SF2 code 1 and SF4 code 1 "
          f"at g = 12, NEXT clear")
    print(f"pass: at most {MULTIPATH_ERROR_LIMIT} pass 1 symbol errors in every block from block "
          f"{MULTIPATH_SETTLED_FROM} on")
    print()
    print(f"{'channel':<9}{'S':>2}{'result':>8}  pass 1 errors per block (LLR)")
    failures = []
    for label, link in multipath_cases():
        for sweeps in MULTIPATH_SWEEPS:
            rows, settled = multipath_run(link, sweeps, noise_floor)
            if not settled:
                failures.append(f"{label} at S = {sweeps}")
            per_block = " ".join(f"{row[0]}({row[2]})" + ("s" if row[3] else "") + ("d" if row[4] else "")
                                 for row in rows)
            print(f"{label:<9}{sweeps:>2}{'pass' if settled else 'FAIL':>8}  {per_block}")
    print()
    if failures:
        print("not settled: " + ", ".join(failures))
    else:
        print("every multipath run settled")
    return 1 if failures else 0


def inner_errors(decisions, symbols, descriptor):
    # symbols within one window span of either block end see the zero fill of an absent neighbour
    errors = 0
    for m, slot in enumerate(descriptor.slots):
        sf = slot.spreading_factor
        for i, (decided, sent) in enumerate(zip(decisions[m], symbols[m])):
            if sf * i >= EDGE_CHIPS and sf * (i + 1) <= model.BLOCK_CHIPS - EDGE_CHIPS:
                errors += decided != sent
    return errors


def first_clean(counts):
    # a clean stretch must hold two blocks to show that it stays clean
    for start in range(len(counts) - 1):
        if not any(counts[start:]):
            return start + 1
    return None


def contiguous_results(stimulus, sweeps, noise_floor):
    stream = model.StreamModel()
    stream.register_write(model.REG_NOISE, noise_floor)
    stream.register_write(model.REG_SWEEPS, sweeps)
    if stream.core_copy != {"noise": noise_floor, "sweeps": sweeps}:
        raise ValueError(f"NF {noise_floor} or S {sweeps} cannot be written to the registers")
    stream.sample_word(0, True)
    stream.descriptor_word(0, True)
    for block in stimulus:
        words = model.pack_descriptor(dataclasses.replace(block.descriptor, next_block=True))
        for n, chip in enumerate(block.samples):
            stream.sample_word(model.pack_sample_word(chip), n == model.BLOCK_CHIPS - 1, block.descriptor.tag)
        for w, word in enumerate(words):
            stream.descriptor_word(word, w == 3)

    # the closing word ends the stream, so the last block reads chips 512..514 as zero
    stream.sample_word(0, True)
    if len(stream.outputs) != len(stimulus) or any(output.result is None for output in stream.outputs):
        raise RuntimeError("the stream model did not process every block")
    return [output.result for output in stream.outputs]


def run_case(link, blocks, seed, snr_db, sweeps, noise_floor, transmitter, contiguous=False):
    stimulus = channel.simulate(link, blocks, seed=seed, snr_db=snr_db, transmitter=transmitter)
    if contiguous:
        results = contiguous_results(stimulus, sweeps, noise_floor)
    else:
        equalizer = model.BlockEqualizer()
        results = [equalizer.process(block.samples, block.descriptor_words, noise_floor, sweeps)
                   for block in stimulus]
    rows = []
    for block, result in zip(stimulus, results):
        rows.append((channel.symbol_errors(result.decisions, block.symbols),
                     inner_errors(result.decisions, block.symbols, block.descriptor),
                     channel.llr_bit_errors(result.beats, block.symbols),
                     result.saturated,
                     result.dpcch_only))
    return rows


def main():
    parser = argparse.ArgumentParser(description="decision loop convergence after a core reset")
    parser.add_argument("--blocks", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr", type=float, default=26.0, help="chip SNR per branch in dB")
    parser.add_argument("--sweeps", type=int, default=model.SWEEPS_DEFAULT)
    parser.add_argument("--noise-floor", type=int, default=model.NOISE_DEFAULT)
    parser.add_argument("--dpcch-gain", type=int, default=16)
    parser.add_argument("--code-gain", type=int, default=12)
    parser.add_argument("--next", action="store_true",
                        help="set NEXT on every block and send the blocks contiguously through the stream model")
    parser.add_argument("--multipath", action="store_true",
                        help="run the two-antenna multipath channels A and B at S = 4 and 2 with their own "
                             "fixed stimulus instead, and check that pass 1 stays settled")
    arguments = parser.parse_args()
    if arguments.multipath:
        return multipath_main(arguments.noise_floor)

    transmitter = default_transmitter(arguments.dpcch_gain, arguments.code_gain)
    symbols = sum(slot.symbols for slot in transmitter.slots)
    print(f"{arguments.blocks} blocks after reset, seed {arguments.seed}, chip SNR {arguments.snr:g} dB "
          f"per branch, S = {arguments.sweeps}, NF = {arguments.noise_floor}, gc = {arguments.dpcch_gain}, "
          f"slots SF2 code 1 and SF4 code 1 at g = {arguments.code_gain}, {symbols} symbols a block")
    if arguments.next:
        print("NEXT set on every block, blocks contiguous on the stream: chips -4..-1 and 512..514 are the "
              "neighbouring chips, except before the first block and after the last")
    else:
        print("NEXT clear: chips outside each block read as zero")
    print("clean: first block from which pass 1 has no symbol error to the end of the run, at least two blocks")
    print(f"inner: the same, leaving out symbols within {EDGE_CHIPS} chips of either block end")
    print("errors: pass 1 symbol errors and pass 2 LLR sign errors summed from the inner-clean block on")
    print()
    header = f"{'case':<26}{'clean':>7}{'inner':>7}{'pass 1':>8}{'LLR':>6}  pass 1 errors per block (LLR)"
    print(header)
    failures = []
    for label, name, link in cases():
        rows = run_case(link, arguments.blocks, arguments.seed, arguments.snr, arguments.sweeps,
                        arguments.noise_floor, transmitter, arguments.next)
        clean = first_clean([row[0] for row in rows])
        inner = first_clean([row[1] for row in rows])
        if inner is None:
            failures.append(name)
            symbol_count = llr_count = "-"
        else:
            symbol_count = sum(row[0] for row in rows[inner - 1:])
            llr_count = sum(row[2] for row in rows[inner - 1:])
        per_block = " ".join(f"{row[0]}({row[2]})" + ("s" if row[3] else "") + ("d" if row[4] else "")
                             for row in rows)
        print(f"{label + ') ' + name:<26}{clean or 'never':>7}{inner or 'never':>7}"
              f"{symbol_count:>8}{llr_count:>6}  {per_block}")
    print()
    if failures:
        print("not converged within the run (inner symbols): " + ", ".join(failures))
    else:
        print("every case converged within the run (inner symbols)")
    print("a trailing s marks a block that set SAT, a trailing d a block solved from DPCCH-only chips")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
