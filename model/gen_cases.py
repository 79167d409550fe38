#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : encoder test cases for the testbench
# ============================================================================

import pathlib
import random
import sys
from concurrent.futures import ProcessPoolExecutor

import qsc

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
MODEL_COUNTS = (5, 4)
READ_LENGTH = 150
WORKERS = 4

# Illumina four-level binning, (upper bound, value)
BINS = ((2, 2), (14, 12), (30, 23), (255, 37))


# ----------------------------------------------------------------------------
# Synthetic reads
# ----------------------------------------------------------------------------

def binned(q):
    return next(value for upper, value in BINS if q <= upper)


def synthetic_read(rng, length=READ_LENGTH):
    binning = rng.random() < 0.4
    start = rng.uniform(35.0, 40.0)
    fall = rng.uniform(4.0, 16.0)
    tail_start = rng.randint(2 * length // 3, length - 1) if rng.random() < 0.05 else length
    noise = 0.0
    qualities = []
    for pos in range(length):
        x = pos / length
        noise = 0.7 * noise + rng.gauss(0.0, 1.5 + 3.0 * x)
        q = round(start - fall * x * x + noise)
        if pos >= tail_start or rng.random() < 0.012:
            q = 2
        q = min(max(q, 0), 41)
        qualities.append(binned(q) if binning else q)
    return qualities


def block_words(reads):
    """One block of reads, each a list of raw values."""
    words = []
    for read in reads:
        for pos, data in enumerate(read):
            words.append(qsc.symbol_word(data, sor=pos == 0))
    words[-1] |= 1 << 9
    return words


def synthetic_block(rng, qualities):
    reads = []
    while qualities > 0:
        reads.append(synthetic_read(rng, min(READ_LENGTH, qualities)))
        qualities -= READ_LENGTH
    return block_words(reads)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload():
    rng = random.Random(20240611)
    return synthetic_block(rng, 15000) + synthetic_block(rng, 15000)


def short_blocks():
    rng = random.Random(731)
    words = []
    words += block_words([[37]])
    # A block opened without a read start still restarts the contexts.
    words += [qsc.symbol_word(36), qsc.symbol_word(35, eob=True)]
    words += block_words([synthetic_read(rng, 4), synthetic_read(rng, 3)])
    words += synthetic_block(rng, 150)
    words += synthetic_block(rng, 600)
    return words


def const63():
    return block_words([[63] * READ_LENGTH for _ in range(3200)])


def const_run():
    return block_words([[63] * READ_LENGTH for _ in range(40)])


def out_of_range():
    rng = random.Random(93)
    reads = [synthetic_read(rng) for _ in range(4)]
    reads[0][40:44] = [64, 63, 70, 62]
    reads[1][75] = 93
    reads[2][100:103] = [255, 255, 63]
    reads[3][10] = 128
    reads[3][120] = 64
    return block_words(reads)


def run_then_far():
    read = [2] * 6000 + [40, 63] + [2] * 40 + [63, 40, 2, 2, 63]
    return block_words([read])


def partner():
    pairs = ((0, 1), (32, 33), (0, 2), (32, 34), (0, 4), (0, 8), (0, 16), (0, 32), (31, 32), (62, 63))
    read = []
    for pair in pairs:
        read += list(pair) * 20
    return block_words([read])


def double_byte():
    """Runs of 0 drive the code value toward 1.0, so 0xFF bytes are held
    often; a rare symbol after such a run shifts eight times in one decision."""
    rng = random.Random(8)
    for _ in range(2000):
        read = [0] * rng.randint(100, 600)
        for _ in range(80):
            read.append(rng.choice((63, 32, 40, 16, 48)))
            read += [0] * rng.randint(1, 30)
        words = block_words([read])
        firsts = []
        for models in MODEL_COUNTS:
            symbols = qsc.Encoder(models).encode_block(words).two_byte_symbols
            if not symbols:
                break
            firsts.append(symbols[0])
        else:
            return block_words([read[:max(firsts) + 1]])
    raise RuntimeError("no input with a two-byte decision for every MODELS value")


def blocks_max_flush():
    """Blocks until, for every MODELS value, last words of 1, 2 and 3 bytes
    have each closed a block whose flush emitted three bytes."""
    rng = random.Random(4242)
    wanted = {(models, fill) for models in MODEL_COUNTS for fill in (1, 2, 3)}
    words = []
    for _ in range(200):
        block = synthetic_block(rng, rng.randint(30, 450))
        found = set()
        for models in MODEL_COUNTS:
            result = qsc.Encoder(models).encode_block(block)
            if result.flush_bytes == 3:
                found.add((models, (len(result.data) - 1) % 3 + 1))
        if found & wanted:
            words += block
            wanted -= found
        if not wanted:
            return words
    raise RuntimeError(f"no block found for {sorted(wanted)}")


CASES = {
    "workload": ("two blocks of 15,000 synthetic qualities", workload),
    "short_blocks": ("blocks of 1, 2, 7, 150 and 600 qualities", short_blocks),
    "const63": ("constant 63 past 2,048 output bytes", const63),
    "const_run": ("constant 63 over 6,000 qualities", const_run),
    "out_of_range": ("values above 63 clamped mid-read", out_of_range),
    "run_then_far": ("run of 6,000 twos, then 40 and 63", run_then_far),
    "partner": ("consecutive symbols on one model word", partner),
    "double_byte": ("decisions that complete two bytes", double_byte),
    "blocks_max_flush": ("three-byte flushes, last words of 1 to 3 bytes", blocks_max_flush),
}


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

SUMMARY_FIELDS = (
    "qualities",
    "blocks",
    "reads",
    "bytes",
    "output words",
    "clamped symbols",
    "0xFF bytes",
    "stuffed bytes",
    "two-byte decisions",
    "most bytes in one decision",
    "most bytes in one symbol",
    "most shifts in one decision",
    "carries into the held byte",
    "carries that made 0xFF",
    "carries past a 0xFF",
    "three-byte flushes",
    "two-byte flushes",
    "last words of 1 byte",
    "last words of 2 bytes",
    "last words of 3 bytes",
    "lowest p8",
    "highest p8",
    "sibling counter reads",
    "same counter reads",
)


def stuffed_bytes(data):
    return sum(1 for i in range(1, len(data)) if data[i - 1] == 0xFF)


def summarize(words, results, models):
    blocks = qsc.split_blocks(words)
    neighbours = [qsc.word_neighbours(block, models) for block in blocks]
    fills = [(len(r.data) - 1) % 3 + 1 for r in results]
    values = (
        sum(r.qualities for r in results),
        len(results),
        sum(r.reads for r in results),
        sum(len(r.data) for r in results),
        sum(len(r.words) for r in results),
        sum(r.clamped for r in results),
        sum(r.data.count(0xFF) for r in results),
        sum(stuffed_bytes(r.data) for r in results),
        sum(len(r.two_byte_symbols) for r in results),
        max(r.most_per_decision for r in results),
        max(r.most_per_symbol for r in results),
        max(r.most_shifts for r in results),
        sum(r.carries for r in results),
        sum(r.carries_to_ff for r in results),
        sum(r.carries_past_ff for r in results),
        sum(r.flush_bytes == 3 for r in results),
        sum(r.flush_bytes == 2 for r in results),
        fills.count(1),
        fills.count(2),
        fills.count(3),
        min(r.p8_low for r in results),
        max(r.p8_high for r in results),
        sum(n[0] for n in neighbours),
        sum(n[1] for n in neighbours),
    )
    return dict(zip(SUMMARY_FIELDS, values))


def bits_per_quality(summary):
    return 8 * summary["bytes"] / summary["qualities"]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def banner(name, description):
    rule = "// " + "=" * 76
    return [rule, f"// {name} : {description}", rule]


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def write_case(name, description, words, encoded):
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    generated = "generated by model/gen_cases.py"
    write_lines(folder / "input.hex",
                banner(f"{name}/input.hex", f"symbols, {generated}")
                + [f"{w:03x}" for w in words])

    for models, results in encoded.items():
        port = [f"{last << 8 | byte:03x}" for r in results
                for last, byte in qsc.unpack_words(r.words)]
        write_lines(folder / f"expected_m{models}.hex",
                    banner(f"{name}/expected_m{models}.hex", f"port bytes, {generated}") + port)

        summary = summarize(words, results, models)
        lines = banner(f"{name}/summary_m{models}.hex", f"case summary, {generated}")
        lines += [f"// {description}",
                  f"// MODELS = {models}, {bits_per_quality(summary):.4f} bits per quality"]
        two_byte = [f"{block}:{symbol}" for block, r in enumerate(results)
                    for symbol in r.two_byte_symbols]
        if two_byte:
            shown = " ".join(two_byte[:12]) + (" ..." if len(two_byte) > 12 else "")
            lines.append(f"// two-byte decisions at block:symbol {shown}")
        lines += [f"{value:08x}  // {index:2d} {label}"
                  for index, (label, value) in enumerate(summary.items())]
        write_lines(folder / f"summary_m{models}.hex", lines)
        yield models, summary


def encode_case(job):
    name, models, words = job
    return name, models, qsc.Encoder(models).encode(words)


def main():
    inputs = {name: builder() for name, (_, builder) in CASES.items()}
    jobs = [(name, models, words) for name, words in inputs.items() for models in MODEL_COUNTS]
    encoded = {name: {} for name in CASES}
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        for name, models, results in pool.map(encode_case, jobs):
            encoded[name][models] = results

    for name, (description, _) in CASES.items():
        for models, summary in write_case(name, description, inputs[name], encoded[name]):
            print(f"{name:17s} MODELS={models} {summary['qualities']:7d} qualities "
                  f"{summary['blocks']:2d} blocks {summary['bytes']:5d} bytes "
                  f"{bits_per_quality(summary):7.4f} bits/q, "
                  f"0xFF {summary['0xFF bytes']}, stuffed {summary['stuffed bytes']}, "
                  f"two-byte {summary['two-byte decisions']}, "
                  f"clamped {summary['clamped symbols']}")
    total = sum(path.stat().st_size for path in CASES_DIR.rglob("*.hex"))
    print(f"gen_cases: {len(CASES)} cases in {CASES_DIR}, {total / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
