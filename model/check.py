#!/usr/bin/env python3
# ============================================================================
# check.py : round-trip and bound checks of the reference model
# ============================================================================

import random
import sys
from concurrent.futures import ProcessPoolExecutor

import gen_cases
import qsc
import tables

CASES_DIR = gen_cases.CASES_DIR
MODEL_COUNTS = gen_cases.MODEL_COUNTS

# bounds stated by the specification
MOST_PER_DECISION = 2
MOST_PER_SYMBOL = 7
MOST_PER_FLUSH = 3
MOST_SHIFTS = 8

# SQUASH as printed in the specification
SPEC_SQUASH = (1, 2, 4, 6, 10, 17, 27, 45, 74, 120, 194, 311, 488, 747, 1102, 1546, 2048,
               2550, 2994, 3349, 3608, 3785, 3902, 3976, 4022, 4051, 4069, 4079, 4086,
               4090, 4092, 4094, 4095)

RANDOM_STREAMS = 40


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# File reading
# ----------------------------------------------------------------------------

def read_hex(path, bits):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text and "//" in line:
            continue
        try:
            value = int(text, 16)
        except ValueError:
            raise CheckError(f"{path.name}:{number}: cannot read {line!r}") from None
        if value >> bits:
            raise CheckError(f"{path.name}:{number}: {line!r} is wider than {bits} bits")
        values.append(value)
    if not values:
        raise CheckError(f"{path} holds no values")
    return values


def port_blocks(port):
    """Split the port's {last, byte} values into blocks of bytes."""
    blocks, current = [], bytearray()
    for value in port:
        current.append(value & 0xFF)
        if value >> 8:
            blocks.append(bytes(current))
            current = bytearray()
    if current:
        raise CheckError(f"{len(current)} bytes after the last out_last")
    return blocks


def first_difference(actual, expected):
    for index, (a, e) in enumerate(zip(actual, expected)):
        if a != e:
            return f"entry {index}: {a:#x}, expected {e:#x}"
    if len(actual) != len(expected):
        return f"{len(actual)} entries, expected {len(expected)}"
    return None


# ----------------------------------------------------------------------------
# Checks of one encoding
# ----------------------------------------------------------------------------

def bound_problems(results):
    problems = []
    for index, r in enumerate(results):
        if r.most_per_decision > MOST_PER_DECISION:
            problems.append(f"block {index}: {r.most_per_decision} bytes in one decision")
        if r.most_per_symbol > MOST_PER_SYMBOL:
            problems.append(f"block {index}: {r.most_per_symbol} bytes in one symbol")
        if not 2 <= r.flush_bytes <= MOST_PER_FLUSH:
            problems.append(f"block {index}: flush emitted {r.flush_bytes} bytes")
        if r.most_shifts > MOST_SHIFTS:
            problems.append(f"block {index}: {r.most_shifts} shifts in one decision")
        if not 1 <= r.p8_low <= r.p8_high <= 255:
            problems.append(f"block {index}: p8 ran from {r.p8_low} to {r.p8_high}")
    return problems


def word_problems(results):
    problems = []
    for index, r in enumerate(results):
        for position, word in enumerate(r.words):
            last, count = word >> 26 & 1, word >> 24 & 3
            final = position == len(r.words) - 1
            if word >> 27 or last != final or count == 0 or (not final and count != 3):
                problems.append(f"block {index}: word {position} is {word:#09x}")
                break
        if bytes(byte for _, byte in qsc.unpack_words(r.words)) != r.data:
            problems.append(f"block {index}: words do not unpack to the block's bytes")
    return problems


def round_trip_problems(blocks, streams, models):
    problems = []
    if len(streams) != len(blocks):
        problems.append(f"{len(streams)} coded blocks for {len(blocks)} input blocks")
    decoder = qsc.Decoder(models)
    for index, (block, data) in enumerate(zip(blocks, streams)):
        expected = [qsc.clamp_quality(w & 0xFF) for w in block]
        try:
            decoded = decoder.decode_block(data, [w >> 8 & 1 for w in block])
        except qsc.StreamError as error:
            problems.append(f"block {index}: decoder stopped: {error}")
            continue
        difference = first_difference(decoded, expected)
        if difference:
            problems.append(f"block {index}: decoded {difference}")
    return problems


# ----------------------------------------------------------------------------
# Case expectations
# ----------------------------------------------------------------------------

def expect_workload(words, summary):
    yield summary["qualities"] == 30000 and summary["blocks"] == 2, "two blocks of 15,000"
    yield summary["reads"] == 200, "150-symbol reads"


def expect_short_blocks(words, summary):
    sizes = [len(block) for block in qsc.split_blocks(words)]
    yield sizes == [1, 2, 7, 150, 600], f"block sizes {sizes}"


def expect_const63(words, summary):
    yield all(w & 0xFF == 63 for w in words), "constant 63"
    yield summary["blocks"] == 1 and summary["bytes"] > 2048, "one block past 2,048 bytes"


def expect_const_run(words, summary):
    yield all(w & 0xFF == 63 for w in words), "constant 63"
    yield summary["blocks"] == 1 and summary["qualities"] == 6000, "one block of 6,000"


def expect_out_of_range(words, summary):
    raw = {w & 0xFF for w in words}
    yield {64, 70, 93, 255} <= raw, "values 64, 70, 93 and 255 present"
    yield summary["clamped symbols"] == sum(w & 0xFF > 63 for w in words), "clamp count"


def expect_run_then_far(words, summary):
    yield summary["lowest p8"] == 1 and summary["highest p8"] == 255, "p8 reaches 1 and 255"
    yield summary["most shifts in one decision"] == MOST_SHIFTS, "an eight-shift decision"


def expect_partner(words, summary):
    yield summary["sibling counter reads"] > 0, "sibling counters read back to back"
    yield summary["same counter reads"] > 0, "one counter read back to back"


def expect_double_byte(words, summary):
    yield summary["two-byte decisions"] >= 1, "a decision completing two bytes"


def expect_blocks_max_flush(words, summary):
    yield summary["three-byte flushes"] == summary["blocks"], "every flush emits three bytes"
    fills = [summary[f"last words of {n} byte{'s' if n > 1 else ''}"] for n in (1, 2, 3)]
    yield all(fills), f"last words of 1, 2 and 3 bytes ({fills})"


EXPECTATIONS = {
    "workload": expect_workload,
    "short_blocks": expect_short_blocks,
    "const63": expect_const63,
    "const_run": expect_const_run,
    "out_of_range": expect_out_of_range,
    "run_then_far": expect_run_then_far,
    "partner": expect_partner,
    "double_byte": expect_double_byte,
    "blocks_max_flush": expect_blocks_max_flush,
}


# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

def check_case(name, models):
    folder = CASES_DIR / name
    words = read_hex(folder / "input.hex", 10)
    expected = read_hex(folder / f"expected_m{models}.hex", 9)
    recorded = read_hex(folder / f"summary_m{models}.hex", 32)
    blocks = qsc.split_blocks(words)

    results = qsc.Encoder(models).encode(words)
    problems = bound_problems(results) + word_problems(results)
    port = [last << 8 | byte for r in results for last, byte in qsc.unpack_words(r.words)]
    difference = first_difference(port, expected)
    if difference:
        problems.append(f"output differs from expected_m{models}.hex at {difference}")
    problems += round_trip_problems(blocks, port_blocks(expected), models)

    summary = gen_cases.summarize(words, results, models)
    for index, (label, value) in enumerate(summary.items()):
        if index >= len(recorded) or recorded[index] != value:
            problems.append(f"summary field {index} ({label}) is not {value}")
    if len(recorded) != len(summary):
        problems.append(f"summary holds {len(recorded)} fields, expected {len(summary)}")
    for held, what in EXPECTATIONS[name](words, summary):
        if not held:
            problems.append(f"case does not give {what}")

    detail = (f"{summary['qualities']:6d} qualities {summary['blocks']:2d} blocks "
              f"{summary['bytes']:5d} bytes {gen_cases.bits_per_quality(summary):6.4f} bits/q, "
              f"stuffed {summary['stuffed bytes']}, two-byte {summary['two-byte decisions']}, "
              f"clamped {summary['clamped symbols']}")
    return problems, detail


def random_block(rng):
    length = rng.choice((1, 2, 3, rng.randint(4, 40), rng.randint(40, 1500), 3000))
    style = rng.randrange(5)
    values = []
    if style == 0:
        values = [rng.randint(0, 255) for _ in range(length)]
    elif style == 1:
        while len(values) < length:
            values += gen_cases.synthetic_read(rng)
    elif style == 2:
        run = rng.choice((0, 2, 37, 63))
        while len(values) < length:
            values += [run] * rng.randint(1, 600) + [rng.choice((rng.randint(0, 63), 32, 63))]
    elif style == 3:
        values = [rng.choice((0, 1, 62, 63, 64, 255)) for _ in range(length)]
    else:
        while len(values) < length:
            values += [0] * rng.randint(1, 30) + [rng.choice((63, 32, 40, 16, 48))]
        values = [0] * rng.randint(100, 600) + values
    values = values[:length]
    read_length = rng.choice((1, 7, 150, 100000))
    words = [qsc.symbol_word(v, sor=i % read_length == 0 and rng.random() < 0.95)
             for i, v in enumerate(values)]
    words[-1] |= 1 << 9
    return words


def check_random(models):
    rng = random.Random(1000 + models)
    problems, qualities, two_byte, most_symbol = [], 0, 0, 0
    for stream in range(RANDOM_STREAMS):
        words = []
        for _ in range(rng.randint(1, 4)):
            words += random_block(rng)
        blocks = qsc.split_blocks(words)
        results = qsc.Encoder(models).encode(words)
        found = (bound_problems(results) + word_problems(results)
                 + round_trip_problems(blocks, [r.data for r in results], models))
        problems += [f"stream {stream}: {p}" for p in found]
        qualities += len(words)
        two_byte += sum(len(r.two_byte_symbols) for r in results)
        most_symbol = max([most_symbol] + [r.most_per_symbol for r in results])
    detail = (f"{RANDOM_STREAMS} streams, {qualities} qualities, two-byte {two_byte}, "
              f"most bytes in one symbol {most_symbol}")
    return problems, detail


def check_corruption(models):
    """A flipped byte must make the decoder diverge or stop."""
    folder = CASES_DIR / "workload"
    words = read_hex(folder / "input.hex", 10)
    data = port_blocks(read_hex(folder / f"expected_m{models}.hex", 9))[0]
    block = qsc.split_blocks(words)[0]
    position = len(data) // 2
    damaged = bytearray(data)
    damaged[position] ^= 0xFF
    expected = [qsc.clamp_quality(w & 0xFF) for w in block]
    try:
        decoded = qsc.Decoder(models).decode_block(bytes(damaged), [w >> 8 & 1 for w in block])
    except qsc.StreamError as error:
        return [], f"byte {position} of workload block 0 flipped, decoder stopped ({error}), expected"
    difference = first_difference(decoded, expected)
    if difference is None:
        return [f"byte {position} flipped and the block still decoded"], ""
    return [], f"byte {position} of workload block 0 flipped, decoded {difference}, expected"


def check_checker():
    """The port comparison must report an altered expected byte."""
    port = [0x012, 0x034, 0x156]
    altered = [0x012, 0x035, 0x156]
    if first_difference(port, altered) is None:
        return ["an altered expected byte went unreported"], ""
    try:
        port_blocks([0x012, 0x034])
    except CheckError:
        return [], "altered byte and missing out_last reported, expected"
    return ["a stream without out_last went unreported"], ""


def check_tables():
    problems = []
    if tables.SQUASH != SPEC_SQUASH:
        problems.append("SQUASH differs from the values printed in the specification")
    stretch = tables.STRETCH
    if (stretch[0], stretch[-1]) != (-1419, 1419):
        problems.append(f"STRETCH runs from {stretch[0]} to {stretch[-1]}")
    if any(stretch[127 - i] != -stretch[i] for i in range(128)):
        problems.append("STRETCH is not antisymmetric")
    if any(b <= a for a, b in zip(stretch, stretch[1:])):
        problems.append("STRETCH is not increasing")
    package = tables.PACKAGE_PATH
    if not package.is_file():
        problems.append(f"missing {package}")
    elif package.read_text() != tables.render_package():
        problems.append(f"{package.name} differs from what tables.py writes")
    return problems, "STRETCH and SQUASH, SystemVerilog package up to date"


def run_job(job):
    label, function, arguments = job
    try:
        problems, detail = function(*arguments)
    except Exception as error:
        problems, detail = [f"{type(error).__name__}: {error}"], ""
    return label, problems, detail


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    jobs = [("tables", check_tables, ()), ("checker self-test", check_checker, ())]
    for name in gen_cases.CASES:
        for models in MODEL_COUNTS:
            jobs.append((f"{name} MODELS={models}", check_case, (name, models)))
    for models in MODEL_COUNTS:
        jobs.append((f"random MODELS={models}", check_random, (models,)))
        jobs.append((f"corrupted stream MODELS={models}", check_corruption, (models,)))

    extra = sorted(path.name for path in CASES_DIR.glob("*")
                   if path.is_dir() and path.name not in gen_cases.CASES)
    passed = failed = 0
    with ProcessPoolExecutor(max_workers=gen_cases.WORKERS) as pool:
        for label, problems, detail in pool.map(run_job, jobs):
            if problems:
                failed += 1
                print(f"FAIL  {label}")
                for problem in problems[:10]:
                    print(f"      {problem}")
            else:
                passed += 1
                print(f"PASS  {label:30s} {detail}")
    for name in extra:
        failed += 1
        print(f"FAIL  {name}: folder in {CASES_DIR} that no generator writes")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
