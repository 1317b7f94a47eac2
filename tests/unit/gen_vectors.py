#!/usr/bin/env python3
"""Vector generator for the arithmetic and partition unit tests.

Expected values come from numpy float32 arithmetic: FP16 products are exact in float32 and
float32 adds round to nearest even. Every NaN result is written as the canonical 0x7FC00000.
"""

import argparse
import pathlib

import numpy as np

CANONICAL_NAN = 0x7FC00000
ADD_LATENCY = 3

# FP16 values for the directed multiplier cases
FP16_DIRECTED = [
    0x0000, 0x8000,                  # signed zeros
    0x0001, 0x8001, 0x0002, 0x0155,  # subnormals
    0x03FF, 0x83FF, 0x0200,
    0x0400, 0x8400, 0x0401,          # smallest normals
    0x3C00, 0xBC00, 0x3C01, 0x3BFF,  # around one
    0x4000, 0x3555, 0x5A5A, 0xC8F3,
    0x7BFF, 0xFBFF, 0x7BFE,          # largest finite
    0x7C00, 0xFC00,                  # infinities
    0x7E00, 0xFE00, 0x7C01, 0x7FFF,  # quiet, negative and signalling NaNs
]

# multiplicands swept against every FP16 value
FP16_SWEEP = [0x3C00, 0x0001, 0x03FF, 0x7BFF, 0x8400, 0x3555]


def fp16_to_f32(bits):
    return np.asarray(bits, dtype=np.uint16).view(np.float16).astype(np.float32)


def f32_bits(values):
    values = np.asarray(values, dtype=np.float32)
    bits = values.view(np.uint32).copy()
    bits[np.isnan(values)] = CANONICAL_NAN
    return bits


def bits_f32(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def mul_vectors(rng, count):
    directed_a, directed_b = np.meshgrid(FP16_DIRECTED, FP16_DIRECTED)
    every = np.arange(1 << 16, dtype=np.uint32)
    sweep_a = np.tile(every, len(FP16_SWEEP))
    sweep_b = np.repeat(FP16_SWEEP, every.size)
    random_a = rng.integers(0, 1 << 16, count)
    random_b = rng.integers(0, 1 << 16, count)

    a = np.concatenate([directed_a.ravel(), sweep_a, random_a]).astype(np.uint16)
    b = np.concatenate([directed_b.ravel(), sweep_b, random_b]).astype(np.uint16)
    with np.errstate(invalid="ignore", over="ignore"):
        product = fp16_to_f32(a) * fp16_to_f32(b)
    return a, b, f32_bits(product)


def in_range_values(rng, count, low=79, high=162, exponent=None):
    """Normal FP32 values that are multiples of 2^-48 with biased exponents low..high."""
    if exponent is None:
        exponent = rng.integers(low, high + 1, count)
    exponent = np.asarray(exponent).astype(np.uint32)
    fraction = rng.integers(0, 1 << 23, count).astype(np.uint32)

    # clear fraction bits worth less than 2^-48
    cleared = np.clip(102 - exponent.astype(np.int64), 0, 23).astype(np.uint32)
    fraction &= ~((np.uint32(1) << cleared) - np.uint32(1))
    sign = rng.integers(0, 2, count).astype(np.uint32)
    return (sign << 31) | (exponent << 23) | fraction


def add_vectors(rng, count):
    pairs = []

    # full-scale chain of the review case: eight products of 65504 * 65504
    full_scale = np.float32(65504.0) * np.float32(65504.0)
    running = np.float32(0.0)
    for _ in range(8):
        pairs.append((f32_bits(running), f32_bits(full_scale)))
        running = running + full_scale
    west = np.float32(4.0) * full_scale
    pairs.append((f32_bits(west), f32_bits(west)))
    assert int(np.float32(west + west)) == 34_326_192_128

    # specials and signed zeros
    special = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
               0x7F800001, 0x3F800000, 0xBF800000, 0x5F7FFFFF, 0x27800000]
    for a in special:
        for b in special:
            pairs.append((a, b))

    # exact cancellation, x + (-x)
    values = in_range_values(rng, count // 8)
    for value in values:
        pairs.append((int(value), int(value) ^ 0x80000000))

    # near cancellation, exponents within two
    a = in_range_values(rng, count // 4, 81, 160)
    shift = rng.integers(-2, 3, a.size)
    b = in_range_values(rng, a.size, exponent=((a >> 23) & 0xFF) + shift)
    b = (b & 0x7FFFFFFF) | ((a & 0x80000000) ^ 0x80000000)
    pairs.extend(zip(a.tolist(), b.tolist()))

    # Ties: half an ulp of a, or one and a half, is exactly representable once a is large enough.
    a = in_range_values(rng, count // 4, 110, 160)
    a_exponent = ((a >> 23) & 0xFF).astype(np.uint32)
    three = rng.random(a.size) < 0.5
    half_ulp = (a_exponent - 24 + three) << 23
    half_ulp |= np.where(three, 1 << 22, 0).astype(np.uint32)
    half_ulp |= rng.integers(0, 2, a.size).astype(np.uint32) << 31
    pairs.extend(zip(a.tolist(), half_ulp.tolist()))

    # Rounding that carries into the exponent or into the top fraction bit, after each of the
    # short normalisation shifts.
    size = count * 4
    a = in_range_values(rng, size, 110, 160) & 0xFF800000
    a |= rng.choice(np.array([0, 0x3FFFFF, 0x7FFFFF], dtype=np.uint32), size)
    a ^= rng.integers(0, 4, size).astype(np.uint32)
    b_exponent = ((a >> 23) & 0xFF) - rng.integers(0, 27, size)
    b = in_range_values(rng, size, exponent=b_exponent)
    b = (b & 0x7FFFFFFF) | (rng.integers(0, 2, size).astype(np.uint32) << 31)
    with np.errstate(invalid="ignore", over="ignore"):
        result = bits_f32(a) + bits_f32(b)
        exact = bits_f32(a).astype(np.float64) + bits_f32(b).astype(np.float64)
    carried = ((f32_bits(result) & 0x3FFFFF) == 0) & (result.astype(np.float64) != exact)
    pairs.extend(zip(a[carried][:count // 8].tolist(), b[carried][:count // 8].tolist()))

    # independent random pairs
    a = in_range_values(rng, count)
    b = in_range_values(rng, count)
    zero = rng.random(count) < 0.05
    b[zero] &= 0x80000000
    pairs.extend(zip(a.tolist(), b.tolist()))

    a = np.array([int(pair[0]) for pair in pairs], dtype=np.uint32)
    b = np.array([int(pair[1]) for pair in pairs], dtype=np.uint32)
    with np.errstate(invalid="ignore", over="ignore"):
        result = bits_f32(a) + bits_f32(b)
        exact = bits_f32(a).astype(np.float64) + bits_f32(b).astype(np.float64)
        ties = np.sum(np.abs(result.astype(np.float64) - exact)
                      == np.abs(np.spacing(result)) / 2)
    return a, b, f32_bits(result), int(ties)


def random_fp16(rng, count, special_rate=0.01):
    kind = rng.random(count)
    bits = rng.integers(0, 1 << 16, count).astype(np.uint16)

    # mostly normal values, some zeros and subnormals, a few infinities and NaNs
    normal = kind >= 0.1 + special_rate
    exponent = rng.integers(1, 31, count).astype(np.uint16)
    bits[normal] = (bits[normal] & 0x83FF) | (exponent[normal] << 10)
    zero = kind < 0.05
    bits[zero] &= 0x8000
    subnormal = (kind >= 0.05) & (kind < 0.1)
    bits[subnormal] &= 0x83FF
    special = (kind >= 0.1) & (kind < 0.1 + special_rate)
    bits[special] |= 0x7C00
    return bits


class Schedule:
    """Cycle-accurate port stimulus for one west and one east partition of a column."""

    def __init__(self, depth, cycles, rng):
        self.depth = depth
        self.chain_done = ADD_LATENCY * depth + 4
        self.rng = rng
        self.cycles = cycles
        self.rst_n = np.ones(cycles, dtype=np.uint8)
        self.pal = [None] * cycles
        self.side = {}
        for name in ("west", "east"):
            self.side[name] = {
                "act_valid": np.zeros(cycles, dtype=np.uint8),
                "act_tag": rng.integers(0, 2, cycles).astype(np.uint8),
                "lanes": rng.integers(0, 1 << 16, (cycles, depth)).astype(np.uint16),
                "load_valid": np.zeros(cycles, dtype=np.uint8),
                "load_bank": rng.integers(0, 2, cycles).astype(np.uint8),
                "idx": [None] * cycles,
            }
        self.west_junk = rng.integers(0, 1 << 32, cycles, dtype=np.uint64)
        self.expect = {"west": {}, "east": {}}
        self.reset_edges = []
        self.tokens = []
        self.rows = []

    def reset(self, first, length):
        self.rst_n[first:first + length] = 0
        self.reset_edges.append((first, first + length - 1))

    def hit_by_reset(self, first, last):
        return any(low <= last and high >= first for low, high in self.reset_edges)

    def reaches(self, launch):
        return not self.hit_by_reset(launch, launch)

    def token(self, launch, bank, palette, west_idx, east_idx):
        self.tokens.append((launch, bank, palette, west_idx, east_idx))

    def row(self, accept, tag, west_lanes, east_lanes, west_weights, east_weights):
        depth = self.depth
        with np.errstate(invalid="ignore", over="ignore"):
            west_products = fp16_to_f32(west_lanes) * fp16_to_f32(west_weights)
            east_products = fp16_to_f32(east_lanes) * fp16_to_f32(east_weights)
            west_sum = np.float32(0.0)
            east_sum = np.float32(0.0)
            for r in range(depth):
                west_sum = np.float32(west_sum + west_products[r])
                east_sum = np.float32(east_sum + east_products[r])
            column = np.float32(west_sum + east_sum)
        self.rows.append((accept, tag, west_lanes, east_lanes, west_sum, column))
        return west_sum, column

    def place_token(self, launch, bank, palette, west_idx, east_idx):
        for name, offset, idx in (("west", 1, west_idx), ("east", 3, east_idx)):
            side = self.side[name]

            # the launch and skew registers of the top are cleared by its reset as well
            if self.hit_by_reset(launch, launch + offset - 1):
                continue
            side["load_valid"][launch + offset] = 1
            side["load_bank"][launch + offset] = bank
            for edge in range(launch + 1, launch + 5):
                side["idx"][edge] = idx
        for edge in range(launch + 1, launch + 5):
            self.pal[edge] = palette

    def place_row(self, accept, tag, west_lanes, east_lanes, west_sum, column):
        depth = self.depth
        for name, offset, lanes, extra, value in (
                ("west", 2, west_lanes, 1, west_sum),
                ("east", 4, east_lanes, 4, column)):
            side = self.side[name]
            entry = accept + offset
            if self.hit_by_reset(accept + 1, entry - 1):
                continue
            side["act_valid"][entry] = 1
            side["act_tag"][entry] = tag
            for r in range(depth):
                side["lanes"][entry + ADD_LATENCY * r, r] = lanes[r]
            if not self.hit_by_reset(entry, entry + self.chain_done + extra - 1):
                self.expect[name][entry + self.chain_done + extra] = int(f32_bits(value))

    def lines(self):
        depth = self.depth
        for token in self.tokens:
            self.place_token(*token)
        for row in self.rows:
            self.place_row(*row)
        held = {"west": None, "east": None}
        for edge in range(self.cycles):
            fields = [f"{self.rst_n[edge]:x}"]
            for name in ("west", "east"):
                side = self.side[name]
                lanes = 0
                for r in range(depth):
                    lanes |= int(side["lanes"][edge, r]) << (16 * r)
                idx = side["idx"][edge]
                if idx is None:
                    idx = self.rng.integers(0, 16, depth)
                idx_bits = 0
                for r in range(depth):
                    idx_bits |= int(idx[r]) << (4 * r)
                fields += [f"{side['act_valid'][edge]:x}", f"{side['act_tag'][edge]:x}",
                           f"{lanes:0{4 * depth}x}", f"{side['load_valid'][edge]:x}",
                           f"{side['load_bank'][edge]:x}", f"{idx_bits:0{depth}x}"]
            palette = self.pal[edge]
            if palette is None:
                palette = self.rng.integers(0, 1 << 16, 16)
            pal_bits = 0
            for entry in range(16):
                pal_bits |= int(palette[entry]) << (16 * entry)
            fields += [f"{pal_bits:064x}", f"{int(self.west_junk[edge]):08x}"]
            for name in ("west", "east"):
                if edge in self.expect[name]:
                    held[name] = self.expect[name][edge]
                known = held[name] is not None
                fields += [f"{int(known):x}", f"{held[name] or 0:08x}"]
            yield " ".join(fields)


def partition_schedule(rng, depth, blocks_per_run=40):
    rows_per_block_min = 8
    cycles = 2 * blocks_per_run * 20 + 200
    schedule = Schedule(depth, cycles, rng)
    schedule.reset(0, 4)
    full_scale_rows = 0

    edge = 6
    for run in range(2):
        # block 0 after a reset has parity 0 again
        block = 0
        last_token = -10
        token_edges = {}
        row0_edges = {}
        blocks = []
        rows_left = 0
        current = None
        while block < blocks_per_run or rows_left > 0:
            next_block = len(blocks)
            may_issue = next_block < blocks_per_run
            if may_issue and next_block > 0:
                may_issue = row0_edges.get(next_block - 1) is not None
            may_issue = may_issue and edge >= last_token + 5
            if may_issue and rng.random() < 0.6:
                kind = next_block % 10
                palette = random_fp16(rng, 16)
                if kind == 3:
                    palette[:] = 0x7BFF
                west_idx = rng.integers(0, 16, depth)
                east_idx = rng.integers(0, 16, depth)
                if kind == 5:
                    east_idx = west_idx
                blocks.append((kind, palette, west_idx, east_idx))
                schedule.token(edge, next_block % 2, palette, west_idx, east_idx)
                token_edges[next_block] = edge
                last_token = edge

            if rows_left == 0 and block in token_edges and token_edges[block] < edge:
                rows_left = int(rng.integers(rows_per_block_min, rows_per_block_min + 4))
                current = block
                row0_edges[block] = None

            accept = rows_left > 0 and rng.random() < 0.9
            if accept:
                kind, palette, west_idx, east_idx = blocks[current]
                west_lanes = random_fp16(rng, depth, 0.002)
                east_lanes = random_fp16(rng, depth, 0.002)
                if kind == 3:
                    west_lanes[:] = 0x7BFF
                    east_lanes[:] = 0x7BFF
                    full_scale_rows += 1
                elif kind == 5:
                    # the east chain cancels the west chain exactly
                    east_lanes = west_lanes ^ 0x8000
                elif kind == 7:
                    # negative zero products, while every sum must stay +0
                    west_lanes = (palette[west_idx] & 0x8000) ^ 0x8000
                    east_lanes = (palette[east_idx] & 0x8000) ^ 0x8000
                west_weights = palette[west_idx]
                east_weights = palette[east_idx]
                _, column = schedule.row(edge, current % 2, west_lanes, east_lanes,
                                         west_weights, east_weights)
                if kind == 3 and depth == 4:
                    assert int(column) == 34_326_192_128
                if row0_edges[current] is None:
                    row0_edges[current] = edge
                rows_left -= 1
                if rows_left == 0:
                    block += 1
            edge += 1

        if run == 0:
            # A core reset of the minimum length while rows and a token are in flight, then a
            # fresh stream from block 0.
            edge = max(edge, last_token + 5)
            schedule.token(edge, blocks_per_run % 2, random_fp16(rng, 16),
                           rng.integers(0, 16, depth), rng.integers(0, 16, depth))
            edge += int(rng.integers(1, 5))
            schedule.reset(edge, 16)
            edge += 18
    assert edge + schedule.chain_done + 12 < cycles
    return schedule, full_scale_rows


def write_pairs(path, widths, columns, corrupt):
    a, b, expected = columns
    expected = expected.copy()
    if corrupt is not None:
        expected[corrupt] ^= 1
    with open(path, "w") as out:
        for x, y, z in zip(a.tolist(), b.tolist(), expected.tolist()):
            out.write(f"{x:0{widths[0]}x} {y:0{widths[1]}x} {z:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40000)
    parser.add_argument("--depths", default="3,4,5")
    parser.add_argument("--corrupt", metavar="KIND:INDEX",
                        help="flip one expected bit at a 1-based file line (mul, add or partition) to see the test fail")
    args = parser.parse_args()

    corrupt = {}
    if args.corrupt:
        kind, index = args.corrupt.split(":")
        corrupt[kind] = int(index) - 1

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    mul = mul_vectors(rng, args.count)
    write_pairs(args.out / "mul_vectors.txt", (4, 4), mul, corrupt.get("mul"))
    a, b, result, ties = add_vectors(rng, args.count)
    write_pairs(args.out / "add_vectors.txt", (8, 8), (a, b, result), corrupt.get("add"))
    print(f"mul vectors {mul[0].size}, add vectors {a.size} ({ties} ties)")

    for depth in (int(text) for text in args.depths.split(",")):
        schedule, full_scale_rows = partition_schedule(rng, depth)
        lines = list(schedule.lines())
        if "partition" in corrupt:
            index = corrupt["partition"]
            fields = lines[index].split()
            fields[-1] = f"{int(fields[-1], 16) ^ 1:08x}"
            fields[-2] = "1"
            lines[index] = " ".join(fields)
        with open(args.out / f"partition_d{depth}.txt", "w") as out:
            out.write("\n".join(lines) + "\n")
        outputs = len(schedule.expect["east"])
        print(f"partition depth {depth}: {len(lines)} cycles, {outputs} column results, "
              f"{full_scale_rows} full-scale rows")


if __name__ == "__main__":
    main()
