# ============================================================================
# qsc.py : bit-exact reference encoder and decoder
# ============================================================================

from dataclasses import dataclass

from tables import SQUASH, STRETCH

LEVELS = 6
COUNTERS = 2048
WEIGHT_SETS = 256
PROB_CLEAR = 2048
COUNT_LIMIT = 12
WEIGHT_CLEAR = 256
WEIGHT_LIMIT = 2047
RANGE_HALF = 2048


class StreamError(Exception):
    pass


# ----------------------------------------------------------------------------
# Symbols and blocks
# ----------------------------------------------------------------------------

def symbol_word(data, sor=False, eob=False):
    return (int(eob) << 9) | (int(sor) << 8) | (data & 0xFF)


def split_blocks(words):
    blocks, current = [], []
    for word in words:
        current.append(word)
        if word >> 9 & 1:
            blocks.append(current)
            current = []
    if current:
        raise ValueError(f"{len(current)} symbols after the last block end")
    return blocks


def clamp_quality(data):
    return min(data, 63)


# ----------------------------------------------------------------------------
# Read contexts
# ----------------------------------------------------------------------------

class Contexts:
    def __init__(self):
        self.restart()

    def restart(self):
        self.prev1 = self.prev2 = self.pos = self.delta = 0

    def models(self, count):
        prev1, prev2 = self.prev1, self.prev2
        values = (prev1 >> 1,
                  (prev1 >> 3) << 2 | prev2 >> 4,
                  (self.pos >> 5) << 2 | prev1 >> 4,
                  (self.delta >> 5) << 2 | prev1 >> 4,
                  (prev2 >> 2) << 1 | int(prev1 > prev2))
        return values[:count]

    def mixer(self):
        return (self.pos >> 6) << 3 | self.prev1 >> 3

    def advance(self, q):
        self.delta = min(self.delta + abs(q - self.prev1), 255)
        self.pos = min(self.pos + 1, 255)
        self.prev2 = self.prev1
        self.prev1 = q


def tree_path(q):
    return tuple(((q >> (5 - level)) & 1, (1 << level) | (q >> (6 - level)))
                 for level in range(LEVELS))


TREE_PATHS = tuple(tree_path(q) for q in range(64))


def word_neighbours(block, models=5):
    """Count model reads that meet the previous symbol's read of the same level.

    Returns (siblings, same counters): a sibling read lands on the other half
    of the word that the previous symbol wrote, a same-counter read on the
    counter itself.
    """
    contexts = Contexts()
    previous = None
    siblings = same = 0
    for index, word in enumerate(block):
        if word >> 8 & 1 or index == 0:
            contexts.restart()
        q = clamp_quality(word & 0xFF)
        current = [c << 6 | node for c in contexts.models(models) for _, node in TREE_PATHS[q]]
        if previous is not None:
            for now, before in zip(current, previous):
                if now == before:
                    same += 1
                elif now >> 1 == before >> 1:
                    siblings += 1
        previous = current
        contexts.advance(q)
    return siblings, same


# ----------------------------------------------------------------------------
# Models and mixer
# ----------------------------------------------------------------------------

class Predictor:
    """Counters, weights and contexts of one block.

    A symbol whose updates left every counter and weight unchanged is kept
    in `replay` with its six p8 values, and the cache is emptied by the first
    update that changes anything. Until then the same contexts and quality
    give the same decisions, so saturated runs skip the mixer arithmetic.
    """

    def __init__(self, models=5):
        if models not in (4, 5):
            raise ValueError("MODELS must be 4 or 5")
        self.models = models
        self.contexts = Contexts()
        self.clear()

    def clear(self):
        self.prob = [[PROB_CLEAR] * COUNTERS for _ in range(self.models)]
        self.count = [[0] * COUNTERS for _ in range(self.models)]
        self.weight = [[WEIGHT_CLEAR] * WEIGHT_SETS for _ in range(self.models)]
        self.replay = {}
        self.contexts.restart()
        self.p8_low = 255
        self.p8_high = 1

    def begin_symbol(self, sor):
        if sor:
            self.contexts.restart()
        self.bases = [c << 6 for c in self.contexts.models(self.models)]
        self.mixer_context = self.contexts.mixer()
        key = self.mixer_context
        for c in self.bases:
            key = key << 5 | c >> 6
        self.key = key
        self.changed = False

    def predict(self, level, node):
        address = (level << 5) | self.mixer_context
        indices = [base | node for base in self.bases]
        stretches = []
        dot = 0
        for prob, weight, index in zip(self.prob, self.weight, indices):
            s = STRETCH[prob[index] >> 5]
            stretches.append(s)
            dot += weight[address] * s

        t = dot >> 10
        if t > 2047:
            t = 2047
        elif t < -2047:
            t = -2047
        u = t + 2048
        j, fraction = u >> 7, u & 127
        p_mix = (SQUASH[j] * (128 - fraction) + SQUASH[j + 1] * fraction + 64) >> 7
        p_mix = min(max(p_mix, 1), 4095)
        p8 = min(max(p_mix >> 4, 1), 255)

        self.set_address, self.indices, self.stretches, self.p_mix = address, indices, stretches, p_mix
        if p8 < self.p8_low:
            self.p8_low = p8
        if p8 > self.p8_high:
            self.p8_high = p8
        return p8

    def update(self, bit):
        error = (bit << 12) - self.p_mix
        address = self.set_address
        changed = False
        for prob, count, weight, index, s in zip(self.prob, self.count, self.weight,
                                                 self.indices, self.stretches):
            p, n = prob[index], count[index]
            if bit:
                p_next = p + ((4095 - p) >> ((n >> 1) + 1))
            else:
                p_next = p - (p >> ((n >> 1) + 1))
            if p_next != p:
                prob[index] = p_next
                changed = True
            if n < COUNT_LIMIT:
                count[index] = n + 1
                changed = True

            w = weight[address]
            w_next = w + ((s * error + 8192) >> 14)
            if w_next > WEIGHT_LIMIT:
                w_next = WEIGHT_LIMIT
            elif w_next < -WEIGHT_LIMIT:
                w_next = -WEIGHT_LIMIT
            if w_next != w:
                weight[address] = w_next
                changed = True
        if changed:
            self.changed = True

    def end_symbol(self, q, p8_values):
        if self.changed:
            self.replay.clear()
        else:
            self.replay[self.key] = (q, tuple(p8_values))
        self.contexts.advance(q)


# ----------------------------------------------------------------------------
# Arithmetic coder
# ----------------------------------------------------------------------------

class CoderOverflow(Exception):
    pass


class ArithmeticEncoder:
    def __init__(self):
        self.range = 4095
        self.low = 0
        self.count = 8
        self.byte = 0
        self.held = False
        self.out = bytearray()
        self.most_shifts = 0
        self.carries = 0
        self.carries_to_ff = 0
        self.carries_past_ff = 0

    def encode(self, bit, p8):
        r1 = (self.range * p8) >> 8
        if bit:
            span = r1
        else:
            self.low += r1
            span = self.range - r1

        shifts = 0
        while span < RANGE_HALF:
            span <<= 1
            self.low <<= 1
            self.count -= 1
            shifts += 1
            if self.count == 0:
                self.byte_out()
        self.range = span
        if shifts > self.most_shifts:
            self.most_shifts = shifts

    def byte_out(self):
        low = self.low
        if low >> 21:
            raise CoderOverflow(f"low register holds {low:#x}, beyond 21 bits")

        if self.held and self.byte == 0xFF:
            self.carries_past_ff += low >> 20
            self.out.append(self.byte)
            self.byte, self.low, self.count = low >> 13, low & 0x1FFF, 7
        elif not low >> 20:
            if self.held:
                self.out.append(self.byte)
            self.byte, self.low, self.count = low >> 12, low & 0xFFF, 8
        else:
            if not self.held:
                raise CoderOverflow("carry into the first byte of a block")
            self.byte += 1
            low &= 0xFFFFF
            self.out.append(self.byte)
            self.carries += 1
            if self.byte == 0xFF:
                self.carries_to_ff += 1
                self.byte, self.low, self.count = low >> 13, low & 0x1FFF, 7
            else:
                self.byte, self.low, self.count = low >> 12, low & 0xFFF, 8
        self.held = True

    def flush(self):
        self.low = (self.low + 2047) & ~0x7FF
        for _ in range(2):
            self.low <<= self.count
            self.count = 0
            self.byte_out()
        self.out.append(self.byte)
        if self.low:
            raise CoderOverflow(f"flush left {self.low:#x} in the low register")


def code_value(data):
    """Return the block's code value as an integer and its width in bits."""
    # A byte after 0xFF sits seven bits down, so its MSB adds into the 0xFF's LSB.
    value, width, after_ff = 0, 0, False
    for byte in data:
        step = 7 if after_ff else 8
        value = (value << step) + byte
        width += step
        after_ff = byte == 0xFF
    return value, width


class ArithmeticDecoder:
    def __init__(self, data):
        value, width = code_value(data)
        if value >> width:
            raise StreamError("code value is not below 1.0")
        text = format(value, f"0{width}b") if width else ""
        head = text[:12].ljust(12, "0")
        self.value = int(head, 2)
        self.bits = bytes(int(c) for c in text[12:])
        self.position = 0
        self.range = 4095
        if self.value >= self.range:
            raise StreamError("code value is outside the first interval")

    def decode(self, p8):
        r1 = (self.range * p8) >> 8
        value = self.value
        if value < r1:
            bit, span = 1, r1
        else:
            bit, span = 0, self.range - r1
            value -= r1

        bits, position = self.bits, self.position
        while span < RANGE_HALF:
            span <<= 1
            try:
                value = value << 1 | bits[position]
            except IndexError:
                value <<= 1
            position += 1
        self.position = position
        self.range = span
        self.value = value
        if value >= span:
            raise StreamError(f"code value left the interval after {position} shifts")
        return bit


# ----------------------------------------------------------------------------
# Output words
# ----------------------------------------------------------------------------

def pack_words(data):
    words = []
    for start in range(0, len(data), 3):
        chunk = data[start:start + 3]
        last = int(start + 3 >= len(data))
        word = (last << 26) | (len(chunk) << 24)
        for k, byte in enumerate(chunk):
            word |= byte << (8 * k)
        words.append(word)
    return words


def unpack_words(words):
    """Bytes as the output port sends them, as (last, byte) pairs."""
    port = []
    for word in words:
        last, count = word >> 26 & 1, word >> 24 & 3
        for k in range(count):
            port.append((int(last and k == count - 1), word >> (8 * k) & 0xFF))
    return port


# ----------------------------------------------------------------------------
# Encoder and decoder
# ----------------------------------------------------------------------------

@dataclass
class BlockResult:
    data: bytes
    qualities: int
    reads: int
    clamped: int
    flush_bytes: int
    two_byte_symbols: list
    most_per_decision: int
    most_per_symbol: int
    most_shifts: int
    carries: int
    carries_to_ff: int
    carries_past_ff: int
    p8_low: int
    p8_high: int
    words: list


class Encoder:
    def __init__(self, models=5):
        self.models = models

    def encode(self, words):
        return [self.encode_block(block) for block in split_blocks(words)]

    def encode_block(self, block):
        predictor = Predictor(self.models)
        coder = ArithmeticEncoder()
        out = coder.out
        reads = clamped = most_decision = most_symbol = 0
        two_byte = []

        for index, word in enumerate(block):
            data, sor = word & 0xFF, word >> 8 & 1
            q = clamp_quality(data)
            clamped += q != data
            reads += sor
            predictor.begin_symbol(sor or index == 0)
            symbol_start = len(out)

            known = predictor.replay.get(predictor.key)
            replay = known[1] if known is not None and known[0] == q else None
            p8_values = []
            for level, (bit, node) in enumerate(TREE_PATHS[q]):
                p8 = replay[level] if replay else predictor.predict(level, node)
                before = len(out)
                coder.encode(bit, p8)
                emitted = len(out) - before
                most_decision = max(most_decision, emitted)
                if emitted == 2:
                    two_byte.append(index)
                if not replay:
                    predictor.update(bit)
                p8_values.append(p8)

            predictor.end_symbol(q, p8_values)
            most_symbol = max(most_symbol, len(out) - symbol_start)

        before = len(out)
        coder.flush()
        data = bytes(out)
        return BlockResult(
            data=data, qualities=len(block), reads=reads, clamped=clamped,
            flush_bytes=len(out) - before, two_byte_symbols=two_byte,
            most_per_decision=most_decision, most_per_symbol=most_symbol,
            most_shifts=coder.most_shifts, carries=coder.carries,
            carries_to_ff=coder.carries_to_ff, carries_past_ff=coder.carries_past_ff,
            p8_low=predictor.p8_low, p8_high=predictor.p8_high, words=pack_words(data))


class Decoder:
    """Needs the read starts and the block length, which the host keeps."""

    def __init__(self, models=5):
        self.models = models

    def decode_block(self, data, sor_flags):
        predictor = Predictor(self.models)
        coder = ArithmeticDecoder(data)
        qualities = []

        for index, sor in enumerate(sor_flags):
            predictor.begin_symbol(sor or index == 0)
            p8_values = []
            q = level = 0

            # Replayed levels changed nothing, so only the first differing one is updated.
            known = predictor.replay.get(predictor.key)
            if known is not None:
                known_q, known_p8 = known
                while level < LEVELS:
                    p8 = known_p8[level]
                    bit = coder.decode(p8)
                    q = q << 1 | bit
                    p8_values.append(p8)
                    level += 1
                    if bit != (known_q >> (6 - level)) & 1:
                        predictor.predict(level - 1, (1 << (level - 1)) | (q >> 1))
                        predictor.update(bit)
                        break

            while level < LEVELS:
                p8 = predictor.predict(level, (1 << level) | q)
                bit = coder.decode(p8)
                predictor.update(bit)
                q = q << 1 | bit
                p8_values.append(p8)
                level += 1

            predictor.end_symbol(q, p8_values)
            qualities.append(q)
        return qualities
