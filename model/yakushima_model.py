"""Bit-exact reference model of the Yakushima-SA matrix array."""

from dataclasses import dataclass
from fractions import Fraction

PE_DEPTH = 5
COLUMNS = 8
PALETTE_ENTRIES = 16
MIN_ROWS_PER_BLOCK = 8
MAX_ROWS_PER_BLOCK = 0xFFFF

CANONICAL_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000
FP16_MAX = 0x7BFF
FP16_MAX_VALUE = 65504

IDX_DATA_BITS = 64
PAL_DATA_BITS = 128
OUT_DATA_BITS = 32 * COLUMNS
PALETTE_BEATS = 2


def latency(depth=PE_DEPTH):
    return 3 * depth + 13


LATENCY = latency()


def lane_count(depth=PE_DEPTH):
    return 2 * depth


def act_data_bits(depth=PE_DEPTH):
    return 16 * lane_count(depth)


# FP16 fields

def fp16_is_nan(half):
    return (half & 0x7C00) == 0x7C00 and (half & 0x03FF) != 0


def fp16_is_infinite(half):
    return (half & 0x7FFF) == 0x7C00


def fp16_is_zero(half):
    return (half & 0x7FFF) == 0


def fp16_is_finite(half):
    return (half & 0x7C00) != 0x7C00


def fp16_significand(half):
    """Finite FP16 as (sign, significand, exponent), value = significand * 2**exponent."""
    sign = half >> 15 & 1
    biased = half >> 10 & 0x1F
    fraction = half & 0x3FF
    if biased == 0:
        return sign, fraction, -24
    return sign, fraction | 0x400, biased - 25


# FP32 fields

def fp32_is_nan(word):
    return (word & 0x7F800000) == 0x7F800000 and (word & 0x007FFFFF) != 0


def fp32_is_infinite(word):
    return (word & 0x7FFFFFFF) == FP32_INFINITY


def fp32_is_finite(word):
    return (word & 0x7F800000) != 0x7F800000


def fp32_significand(word):
    """Finite FP32 as (sign, significand, exponent), value = significand * 2**exponent."""
    sign = word >> 31 & 1
    biased = word >> 23 & 0xFF
    fraction = word & 0x7FFFFF
    if biased == 0:
        return sign, fraction, -149
    return sign, fraction | 0x800000, biased - 150


def fp32_value(word):
    """Exact value of a finite FP32 word."""
    sign, significand, exponent = fp32_significand(word)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


def fp32_round(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent to FP32, nearest even."""
    if magnitude == 0:
        return sign << 31

    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift

    biased = exponent + shift + 150
    if biased >= 0xFF:
        return sign << 31 | FP32_INFINITY

    # Tininess is judged after rounding to 24 bits. A sum below 2**-126 of
    # FP32 operands is always exact, so the choice never matters for the adder.
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | (kept & 0x7FFFFF)


# Multiplier

def fp16_product(a, b):
    """Exact FP16 x FP16 product as an FP32 word."""
    if fp16_is_nan(a) or fp16_is_nan(b):
        return CANONICAL_NAN

    sign = (a ^ b) >> 15 & 1
    if fp16_is_infinite(a) or fp16_is_infinite(b):
        if fp16_is_zero(a) or fp16_is_zero(b):
            return CANONICAL_NAN
        return sign << 31 | FP32_INFINITY

    _, significand_a, exponent_a = fp16_significand(a)
    _, significand_b, exponent_b = fp16_significand(b)
    return fp32_round(sign, significand_a * significand_b, exponent_a + exponent_b)


# Adder

def fp32_add(a, b):
    """FP32 a + b, nearest even, subnormal results flushed to signed zero."""
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN

    if fp32_is_infinite(a) or fp32_is_infinite(b):
        if fp32_is_infinite(a) and fp32_is_infinite(b) and (a ^ b) >> 31:
            return CANONICAL_NAN
        return a if fp32_is_infinite(a) else b

    sign_a, significand_a, exponent_a = fp32_significand(a)
    sign_b, significand_b, exponent_b = fp32_significand(b)
    exponent = min(exponent_a, exponent_b)
    term_a = significand_a << (exponent_a - exponent)
    term_b = significand_b << (exponent_b - exponent)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)

    if total == 0:
        if significand_a == 0 and significand_b == 0:
            return (sign_a & sign_b) << 31
        return 0
    return fp32_round(int(total < 0), abs(total), exponent)


# Array arithmetic

@dataclass(frozen=True)
class ColumnTrace:
    products: tuple
    west_sums: tuple
    east_sums: tuple
    result: int

    def intermediates(self):
        return self.products + self.west_sums + self.east_sums + (self.result,)


def column_trace(activations, weights, depth=PE_DEPTH):
    """Products and partial sums of one column; both lists are in matrix row order."""
    products = tuple(fp16_product(a, w) for a, w in zip(activations, weights, strict=True))

    west_sums = []
    total = 0
    for row in range(depth):
        total = fp32_add(total, products[row])
        west_sums.append(total)

    east_sums = []
    total = 0
    for row in range(depth, 2 * depth):
        total = fp32_add(total, products[row])
        east_sums.append(total)

    result = fp32_add(west_sums[-1], east_sums[-1])
    return ColumnTrace(products, tuple(west_sums), tuple(east_sums), result)


def row_traces(activations, weight_matrix, depth=PE_DEPTH):
    if len(activations) != lane_count(depth) or len(weight_matrix) != lane_count(depth):
        raise ValueError(f"a row has {lane_count(depth)} activations and weight rows")
    return [column_trace(activations, [weight_row[column] for weight_row in weight_matrix], depth)
            for column in range(COLUMNS)]


def row_results(activations, weight_matrix, depth=PE_DEPTH):
    return [trace.result for trace in row_traces(activations, weight_matrix, depth)]


# Sum bound

def r1_bound(depth=PE_DEPTH):
    return 2 * depth * FP16_MAX_VALUE ** 2


def r1_fault(word, depth=PE_DEPTH):
    """Why an intermediate word breaks the sum bound, or None."""
    if not fp32_is_finite(word):
        return "not finite"
    value = fp32_value(word)
    if (value * 2 ** 48).denominator != 1:
        return "not a multiple of 2**-48"
    if abs(value) > r1_bound(depth):
        return "magnitude above 2D x 65504**2"
    return None


def r1_violations(activations, weight_matrix, depth=PE_DEPTH):
    """Every product and partial sum of a finite row that breaks the sum bound.

    Returns (column, position, word, fault) tuples, where position counts
    through the products, the west sums, the east sums and the result.
    """
    operands = list(activations) + [weight for weight_row in weight_matrix for weight in weight_row]
    if not all(fp16_is_finite(half) for half in operands):
        raise ValueError("the sum bound holds for finite inputs only")

    violations = []
    for column, trace in enumerate(row_traces(activations, weight_matrix, depth)):
        for position, word in enumerate(trace.intermediates()):
            fault = r1_fault(word, depth)
            if fault:
                violations.append((column, position, word, fault))
    return violations


# Port words

def lane_matrix_row(lane, depth=PE_DEPTH):
    if lane % 2 == 0:
        return lane // 2
    return depth + lane // 2


def lane_group(lane, depth=PE_DEPTH):
    return 8 * lane // lane_count(depth)


def _check_width(word, bits, name):
    if word < 0 or word >> bits:
        raise ValueError(f"{name} is {bits} bits wide")


def pack_act(activations, depth=PE_DEPTH):
    """act_data from activations in matrix row order."""
    if len(activations) != lane_count(depth):
        raise ValueError(f"a row has {lane_count(depth)} activations")
    word = 0
    for lane in range(lane_count(depth)):
        half = activations[lane_matrix_row(lane, depth)]
        _check_width(half, 16, "an activation")
        word |= half << 16 * lane
    return word


def unpack_act(word, depth=PE_DEPTH):
    _check_width(word, act_data_bits(depth), "act_data")
    activations = [0] * lane_count(depth)
    for lane in range(lane_count(depth)):
        activations[lane_matrix_row(lane, depth)] = word >> 16 * lane & 0xFFFF
    return activations


def pack_index_beats(indices, depth=PE_DEPTH):
    """D idx_data beats from indices[matrix row][column]."""
    if len(indices) != lane_count(depth) or any(len(row) != COLUMNS for row in indices):
        raise ValueError(f"an index block is {lane_count(depth)} x {COLUMNS}")
    beats = []
    for row in range(depth):
        beat = 0
        for column in range(COLUMNS):
            west = indices[row][column]
            east = indices[depth + row][column]
            _check_width(west, 4, "an index")
            _check_width(east, 4, "an index")
            beat |= (west | east << 4) << 8 * column
        beats.append(beat)
    return beats


def unpack_index_beats(beats, depth=PE_DEPTH):
    if len(beats) != depth:
        raise ValueError(f"an index block is {depth} beats")
    indices = [[0] * COLUMNS for _ in range(lane_count(depth))]
    for row, beat in enumerate(beats):
        _check_width(beat, IDX_DATA_BITS, "idx_data")
        for column in range(COLUMNS):
            indices[row][column] = beat >> 8 * column & 0xF
            indices[depth + row][column] = beat >> 8 * column + 4 & 0xF
    return indices


def pack_palette_beats(palette):
    if len(palette) != PALETTE_ENTRIES:
        raise ValueError(f"a palette has {PALETTE_ENTRIES} entries")
    beats = []
    for beat_number in range(PALETTE_BEATS):
        beat = 0
        for slot in range(8):
            half = palette[8 * beat_number + slot]
            _check_width(half, 16, "a palette entry")
            beat |= half << 16 * slot
        beats.append(beat)
    return beats


def unpack_palette_beats(beats):
    if len(beats) != PALETTE_BEATS:
        raise ValueError(f"a palette is {PALETTE_BEATS} beats")
    palette = []
    for beat in beats:
        _check_width(beat, PAL_DATA_BITS, "pal_data")
        palette.extend(beat >> 16 * slot & 0xFFFF for slot in range(8))
    return palette


def pack_out(results):
    if len(results) != COLUMNS:
        raise ValueError(f"an output row has {COLUMNS} results")
    word = 0
    for column, result in enumerate(results):
        _check_width(result, 32, "a result")
        word |= result << 32 * column
    return word


def unpack_out(word):
    _check_width(word, OUT_DATA_BITS, "out_data")
    return [word >> 32 * column & 0xFFFFFFFF for column in range(COLUMNS)]


# Stream

@dataclass
class Block:
    indices: list
    palette: list
    rows: list

    def weight_matrix(self):
        return [[self.palette[index] for index in index_row] for index_row in self.indices]


@dataclass(frozen=True)
class RowOutput:
    block: int
    row: int
    tag: int
    act_data: int
    results: tuple

    @property
    def out_data(self):
        return pack_out(self.results)


def run_stream(blocks, rows_per_block=MIN_ROWS_PER_BLOCK, depth=PE_DEPTH):
    """Output of every row of a stream that starts at block 0 after core reset.

    Every block carries rows_per_block rows, except that the last one can stop
    early (also at zero rows, when its weights are sent but never used).
    """
    if not MIN_ROWS_PER_BLOCK <= rows_per_block <= MAX_ROWS_PER_BLOCK:
        raise ValueError(f"ROWS_PER_BLOCK must lie in {MIN_ROWS_PER_BLOCK}..{MAX_ROWS_PER_BLOCK}")

    outputs = []
    for number, block in enumerate(blocks):
        last = number == len(blocks) - 1
        if len(block.rows) > rows_per_block or (len(block.rows) < rows_per_block and not last):
            raise ValueError(f"block {number} has {len(block.rows)} rows")

        # shape and range checks
        pack_index_beats(block.indices, depth)
        pack_palette_beats(block.palette)

        weight_matrix = block.weight_matrix()
        for row, activations in enumerate(block.rows):
            results = tuple(row_results(activations, weight_matrix, depth))
            outputs.append(RowOutput(number, row, number & 1, pack_act(activations, depth), results))
    return outputs


def stream_results(blocks, rows_per_block=MIN_ROWS_PER_BLOCK, depth=PE_DEPTH):
    return [list(output.results) for output in run_stream(blocks, rows_per_block, depth)]
