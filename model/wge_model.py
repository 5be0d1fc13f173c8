"""Bit-exact reference model of the weight-gradient engine's streams."""

import numpy as np

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEXT_SCALE_FACTOR = 0x3C010204
KRANGE = 64
KRANGE_BEATS = 96
SCALE_BEATS = 6

OP_ACT = 0
OP_ERR = 1
OP_SCALE = 2
OP_HEADER = 3

GRAD_VALUE = 0
GRAD_FIRST = 1
GRAD_SCALE = 2


class Events:
    """Counts of FP32 corner cases met while computing, for case coverage."""

    def __init__(self):
        self.counts = {}

    def add(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1


NO_EVENTS = Events()


# fp32 operand decode

def _decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return ("nan", sign, 0, 0)
        return ("inf", sign, 0, 0)
    if exponent == 0:
        return ("zero", sign, 0, 0)
    return ("num", sign, fraction | (1 << 23), exponent - 150)


def _zero(sign):
    return sign << 31


def _infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def _round(sign, magnitude, exponent, events=NO_EVENTS):
    # magnitude * 2**exponent is the exact nonzero result
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        quotient = magnitude >> shift
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
        if remainder:
            events.add("inexact")
        exponent += shift
    else:
        quotient = magnitude << (24 - width)
        exponent -= 24 - width

    biased = exponent + 150
    if biased < 1:
        events.add("flush")
        if sign:
            events.add("flush_negative")
        return _zero(sign)
    if biased > 254:
        events.add("overflow")
        return _infinity(sign)
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


def fmul(a, b, events=NO_EVENTS):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        events.add("nan_input")
        return CANONICAL_NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            events.add("zero_times_infinity")
            return CANONICAL_NAN
        events.add("infinity_input")
        return _infinity(sign)
    if kind_a == "zero" or kind_b == "zero":
        if sign:
            events.add("negative_zero")
        return _zero(sign)
    return _round(sign, mant_a * mant_b, exp_a + exp_b, events)


def fadd(a, b, events=NO_EVENTS):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    if kind_a == "nan" or kind_b == "nan":
        events.add("nan_input")
        return CANONICAL_NAN
    if kind_a == "inf" and kind_b == "inf":
        if sign_a != sign_b:
            events.add("infinity_difference")
            return CANONICAL_NAN
        return _infinity(sign_a)
    if kind_a == "inf":
        return _infinity(sign_a)
    if kind_b == "inf":
        return _infinity(sign_b)
    if kind_a == "zero" and kind_b == "zero":
        if sign_a and sign_b:
            events.add("negative_zero_sum")
            return _zero(1)
        return _zero(0)
    if kind_a == "zero":
        return _round(sign_b, mant_b, exp_b, events)
    if kind_b == "zero":
        return _round(sign_a, mant_a, exp_a, events)

    exponent = min(exp_a, exp_b)
    value_a = mant_a << (exp_a - exponent)
    value_b = mant_b << (exp_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        events.add("exact_zero_sum")
        return _zero(0)
    if total < 0:
        return _round(1, -total, exponent, events)
    return _round(0, total, exponent, events)


def int_to_fp32(value, events=NO_EVENTS):
    value &= 0xFFFFFFFF
    if value & 0x80000000:
        value -= 1 << 32
    if value == 0:
        return 0
    if value < 0:
        return _round(1, -value, 0, events)
    return _round(0, value, 0, events)


def magnitude(bits):
    return bits & 0x7FFFFFFF


def next_scale(maximum, events=NO_EVENTS):
    return fmul(magnitude(maximum), NEXT_SCALE_FACTOR, events)


def is_nan(bits):
    return magnitude(bits) > POSITIVE_INFINITY


# operand stream

class Job:
    def __init__(self, steps, scales, errors, activations):
        self.steps = steps
        self.scales = list(scales)
        self.errors = errors
        self.activations = activations

    @property
    def kranges(self):
        return (self.steps + KRANGE - 1) // KRANGE

    def krange_length(self, krange):
        if krange < self.kranges - 1:
            return KRANGE
        return self.steps - KRANGE * (self.kranges - 1)


def _int8(byte):
    return byte - 256 if byte & 0x80 else byte


def _byte(value):
    return int(value) & 0xFF


def encode_job(job, columns, filler=None):
    """Operand beats (tuser, tlast, data) of one job.

    errors is 32 x (64 R) and activations (2C) x (64 R), both int; the k-steps
    past the job's length are padding and are taken as they stand.  filler, if
    given, is a callable returning random bytes for unused scale slots and
    unused activation bytes.
    """
    beats = [(OP_HEADER, 0, (job.steps - 1) & 0xFFFF)]

    scale_words = list(job.scales) + [0] * (SCALE_BEATS * 8 - len(job.scales))
    for beat in range(SCALE_BEATS):
        data = 0
        for slot in range(8):
            index = 8 * beat + slot
            word = scale_words[index]
            if index >= 32 + 2 * columns and filler is not None:
                word = int.from_bytes(filler(4), "little")
            data |= word << (32 * slot)
        beats.append((OP_SCALE, 0, data))

    for krange in range(job.kranges):
        base = KRANGE * krange
        for group in range(16):
            for order in range(6):
                if order in (2, 5):
                    index = 2 * group + (order == 5)
                    block, quad = divmod(index, 16)
                    data = 0
                    for word in range(4):
                        step = base + 4 * quad + word
                        pattern = bytearray(filler(8)) if filler is not None else bytearray(8)
                        for column in range(columns):
                            pattern[column] = _byte(job.activations[columns * block + column][step])
                        data |= int.from_bytes(pattern, "little") << (64 * word)
                    beats.append((OP_ACT, 0, data))
                else:
                    tile = (0, 1, None, 2, 3)[order]
                    row_block, octet = divmod(group, 8)
                    data = 0
                    for word in range(8):
                        step = base + 8 * octet + word
                        pattern = 0
                        for row in range(4):
                            channel = 8 * tile + 4 * row_block + row
                            pattern |= _byte(job.errors[channel][step]) << (8 * row)
                        data |= pattern << (32 * word)
                    beats.append((OP_ERR, 0, data))

    tuser, _, data = beats[-1]
    beats[-1] = (tuser, 1, data)
    return beats


def decode_jobs(beats, columns):
    """Jobs in an operand stream, taken by position after each header.

    Beats before the first header are discarded, as the engine does after a
    reset.  The codes of the beats inside a job are not read.
    """
    jobs = []
    position = 0
    while position < len(beats):
        if beats[position][0] != OP_HEADER:
            position += 1
            continue
        steps = (beats[position][2] & 0xFFFF) + 1
        position += 1

        scales = []
        for beat in range(SCALE_BEATS):
            data = beats[position + beat][2]
            for slot in range(8):
                scales.append((data >> (32 * slot)) & 0xFFFFFFFF)
        position += SCALE_BEATS
        scales = scales[:32 + 2 * columns]

        kranges = (steps + KRANGE - 1) // KRANGE
        errors = np.zeros((32, KRANGE * kranges), dtype=np.int64)
        activations = np.zeros((2 * columns, KRANGE * kranges), dtype=np.int64)
        for krange in range(kranges):
            base = KRANGE * krange
            for group in range(16):
                for order in range(6):
                    data = beats[position][2]
                    position += 1
                    if order in (2, 5):
                        index = 2 * group + (order == 5)
                        block, quad = divmod(index, 16)
                        for word in range(4):
                            step = base + 4 * quad + word
                            pattern = (data >> (64 * word)) & (2 ** 64 - 1)
                            for column in range(columns):
                                value = _int8((pattern >> (8 * column)) & 0xFF)
                                activations[columns * block + column][step] = value
                    else:
                        tile = (0, 1, None, 2, 3)[order]
                        row_block, octet = divmod(group, 8)
                        for word in range(8):
                            step = base + 8 * octet + word
                            pattern = (data >> (32 * word)) & 0xFFFFFFFF
                            for row in range(4):
                                channel = 8 * tile + 4 * row_block + row
                                errors[channel][step] = _int8((pattern >> (8 * row)) & 0xFF)
        jobs.append(Job(steps, scales, errors, activations))
    return jobs


# engine

def partials(job, krange):
    """INT32 partials of one K-range, 32 x 2C, from the unpadded k-steps."""
    base = KRANGE * krange
    length = job.krange_length(krange)
    errors = job.errors[:, base:base + length]
    activations = job.activations[:, base:base + length]
    products = errors @ activations.T
    return (products + 2 ** 31) % 2 ** 32 - 2 ** 31


def gradient(job, columns, events=NO_EVENTS):
    """Final FP32 values G[o][i], accumulated K-range by K-range."""
    scale_out = job.scales[:32]
    scale_in = job.scales[32:32 + 2 * columns]
    scale_product = [[fmul(scale_out[o], scale_in[i], events) for i in range(2 * columns)]
                     for o in range(32)]

    values = [[0] * (2 * columns) for _ in range(32)]
    for krange in range(job.kranges):
        block = partials(job, krange)
        for o in range(32):
            for i in range(2 * columns):
                term = fmul(int_to_fp32(int(block[o][i]), events), scale_product[o][i], events)
                if krange == 0:
                    values[o][i] = term
                else:
                    values[o][i] = fadd(values[o][i], term, events)
    return values


def next_scales(values, events=NO_EVENTS):
    result = []
    for row in values:
        maximum = max(magnitude(value) for value in row)
        result.append(next_scale(maximum, events))
    return result


def gradient_beats(values, scales, columns):
    """Result beats (tuser, tlast, data) of one job."""
    beats = []
    for row_block in range(2):
        for column_block in range(2):
            for beat in range(4 * columns):
                row, column = divmod(beat, columns)
                data = 0
                for tile in range(4):
                    value = values[8 * tile + 4 * row_block + row][columns * column_block + column]
                    data |= value << (32 * tile)
                beats.append((GRAD_VALUE, 0, data))
    beats[0] = (GRAD_FIRST, 0, beats[0][2])

    for beat in range(8):
        data = 0
        for slot in range(4):
            data |= scales[4 * beat + slot] << (32 * slot)
        beats.append((GRAD_SCALE, int(beat == 7), data))
    return beats


def run_engine(operand_beats, columns, events=NO_EVENTS):
    """Expected gradient stream for an operand stream."""
    result = []
    for job in decode_jobs(operand_beats, columns):
        values = gradient(job, columns, events)
        result.extend(gradient_beats(values, next_scales(values, events), columns))
    return result


# self-check against numpy

def _normal_samples(generator, count):
    exponents = generator.integers(1, 255, count, dtype=np.uint32)
    fractions = generator.integers(0, 1 << 23, count, dtype=np.uint32)
    signs = generator.integers(0, 2, count, dtype=np.uint32)
    return (signs << 31) | (exponents << 23) | fractions


def _is_normal_or_zero(bits):
    exponent = (bits >> 23) & 0xFF
    return exponent != 0xFF and (exponent != 0 or bits & 0x7FFFFF == 0)


def self_check(count=20000, seed=1):
    """Compares the FP32 functions with numpy float32 on normal values."""
    generator = np.random.default_rng(seed)
    failures = []

    # scaled exponents keep most sums and products normal
    a = _normal_samples(generator, count)
    b = _normal_samples(generator, count)
    near = generator.integers(0, 2, count).astype(bool)
    b[near] = (b[near] & 0x807FFFFF) | (a[near] & 0x7F800000)
    for name, function, operation in (("fmul", fmul, np.multiply), ("fadd", fadd, np.add)):
        with np.errstate(all="ignore"):
            expected = operation(a.view(np.float32), b.view(np.float32)).view(np.uint32)
        compared = 0
        for x, y, reference in zip(a.tolist(), b.tolist(), expected.tolist()):
            if not _is_normal_or_zero(reference) or reference & 0x7FFFFFFF == 0:
                continue
            compared += 1
            got = function(x, y)
            if got != reference:
                failures.append(f"{name}({x:08x}, {y:08x}) = {got:08x}, numpy {reference:08x}")
        if compared < count // 4:
            failures.append(f"{name}: only {compared} normal results compared")

    integers = generator.integers(-2 ** 31, 2 ** 31, count, dtype=np.int64)
    integers[:8] = [0, 1, -1, 2 ** 31 - 1, -2 ** 31, 2 ** 24 + 1, 2 ** 24 + 3, -(2 ** 25) - 2]
    expected = integers.astype(np.float32).view(np.uint32)
    for value, reference in zip(integers.tolist(), expected.tolist()):
        got = int_to_fp32(value)
        if got != reference:
            failures.append(f"int_to_fp32({value}) = {got:08x}, numpy {reference:08x}")

    # fixed cases of the flush, NaN and zero-sign rules
    fixed = [
        (fmul, 0x3F8F0000, NEXT_SCALE_FACTOR, 0x3C102040),
        (fmul, 0x00800000, 0x3F000000, 0x00000000),
        (fmul, 0x80800000, 0x3F000000, 0x80000000),
        (fmul, 0x3F7FFFFE, 0x00800001, 0x00800000),
        (fmul, 0x00000001, 0x3F800000, 0x00000000),
        (fmul, 0x80000001, 0x3F800000, 0x80000000),
        (fmul, 0x7F800000, 0x00000000, CANONICAL_NAN),
        (fmul, 0xFF800000, 0x3F800000, 0xFF800000),
        (fmul, 0x7F7FFFFF, 0x40000000, 0x7F800000),
        (fmul, 0xFFC00001, 0x3F800000, CANONICAL_NAN),
        (fadd, 0x7F800000, 0xFF800000, CANONICAL_NAN),
        (fadd, 0x80000000, 0x80000000, 0x80000000),
        (fadd, 0x80000000, 0x00000000, 0x00000000),
        (fadd, 0x3F800000, 0xBF800000, 0x00000000),
        (fadd, 0x00800001, 0x80800000, 0x00000000),
        (fadd, 0x80800001, 0x00800000, 0x80000000),
        (fadd, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
        (fadd, 0x80000001, 0x80000000, 0x80000000),
    ]
    for function, x, y, reference in fixed:
        got = function(x, y)
        if got != reference:
            failures.append(f"{function.__name__}({x:08x}, {y:08x}) = {got:08x}, expected {reference:08x}")
    return failures


if __name__ == "__main__":
    problems = self_check()
    for line in problems[:20]:
        print(line)
    print("fp32 self-check", "failed" if problems else "passed")
    raise SystemExit(1 if problems else 0)
