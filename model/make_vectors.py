"""Testbench vectors for the Yakushima-SA scenarios, written with the reference model."""

import argparse
import random
import struct
import sys
from pathlib import Path

from .yakushima_model import (
    COLUMNS, PALETTE_BEATS, PALETTE_ENTRIES, PE_DEPTH, Block, act_data_bits, lane_count,
    pack_index_beats, pack_palette_beats, run_stream, unpack_act, unpack_index_beats,
    unpack_out, unpack_palette_beats,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
COMMAND = "python3 -m model.make_vectors"

SPECIAL_HALVES = [
    0x0000, 0x8000, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFE00, 0xFFFF,
    0x0001, 0x8001, 0x03FF, 0x0400, 0x7BFF, 0xFBFF, 0x3C00, 0xBC00,
]

HEADER_FIELDS = ["PE_DEPTH", "ROWS_PER_BLOCK", "blocks", "rows"]


# Value sources

def half_from_float(value):
    value = max(-65504.0, min(65504.0, value))
    return struct.unpack("<H", struct.pack("<e", value))[0]


def gaussian_half(rng, sigma):
    return half_from_float(rng.gauss(0.0, sigma))


def wide_half(rng):
    """Finite FP16 with a uniform biased exponent, subnormals included."""
    return rng.getrandbits(1) << 15 | rng.randrange(31) << 10 | rng.getrandbits(10)


def mixed_half(rng, special_share):
    draw = rng.random()
    if draw < special_share:
        return rng.choice(SPECIAL_HALVES)
    if draw < 0.5:
        return wide_half(rng)
    return gaussian_half(rng, 4.0)


def random_block(rng, depth, rows, draw, draw_activation=None):
    draw_activation = draw_activation or draw
    return Block(
        indices=[[rng.randrange(PALETTE_ENTRIES) for _ in range(COLUMNS)] for _ in range(lane_count(depth))],
        palette=[draw() for _ in range(PALETTE_ENTRIES)],
        rows=[[draw_activation() for _ in range(lane_count(depth))] for _ in range(rows)],
    )


# Scenarios

def workload(rng, depth):
    rows_per_block = 8
    blocks = [random_block(rng, depth, rows_per_block,
                           lambda: gaussian_half(rng, 1.0), lambda: gaussian_half(rng, 2.0))
              for _ in range(128)]
    return rows_per_block, blocks


def by_column(depth, choose):
    """Index block from choose(matrix row, column)."""
    return [[choose(row, column) for column in range(COLUMNS)] for row in range(lane_count(depth))]


def full_scale_block(depth):
    palette = [0x7BFF, 0xFBFF, 0x3C00, 0x0001, 0x8001, 0x03FF, 0x0000, 0x8000,
               0x7BFE, 0x3C01, 0x6C00, 0xBC00, 0x0400, 0x5BFF, 0x1400, 0x7800]

    def choose(row, column):
        west = row < depth
        bank_row = row if west else row - depth
        if column == 0:
            return 0
        if column == 1:
            return 1
        if column == 2:
            return row % 2
        if column == 3:
            return 0 if west else 1
        if column == 4:
            return [0, 1][bank_row] if bank_row < 2 else 3
        if column == 5:
            return [0, 3, 1][bank_row] if bank_row < 3 else 6
        if column == 6:
            return 2
        return 5

    lanes = lane_count(depth)
    rows = [
        [0x7BFF] * lanes,
        [0xFBFF] * lanes,
        [0x7BFF if row % 2 == 0 else 0xFBFF for row in range(lanes)],
        [0x7BFF if row < depth else 0xFBFF for row in range(lanes)],
        [0xFBFF if row < depth else 0x7BFF for row in range(lanes)],
        [0x0000 if row % 2 == 0 else 0x8000 for row in range(lanes)],
        [0x0001 if row % 2 == 0 else 0x83FF for row in range(lanes)],
        [0x7BFF if row % 3 == 0 else 0x0001 for row in range(lanes)],
    ]
    return Block(by_column(depth, choose), palette, rows)


def special_block(depth):
    palette = [0x7E00, 0x7C01, 0xFFFF, 0x7C00, 0xFC00, 0x0000, 0x8000, 0x0001,
               0x8001, 0x03FF, 0x0400, 0x3C00, 0xBC00, 0x7BFF, 0xFBFF, 0x4000]

    def choose(row, column):
        west = row < depth
        bank_row = row if west else row - depth
        if column == 1:
            return 3 if row == 0 else 11
        if column == 2:
            return (3 if west else 4) if bank_row == 0 else 11
        if column == 3:
            return [3, 4][row] if row < 2 else 11
        if column == 4:
            return 0 if row == depth - 1 else 11
        if column == 5:
            return 1 if row == 2 else 2 if row == lane_count(depth) - 1 else 11
        if column == 6:
            return 5 + row % 2
        if column == 7:
            return 7 + row % 4
        return 11

    lanes = lane_count(depth)
    rows = [
        [0x3C00] * lanes,
        [0x0000] * lanes,
        [0xBC00] * lanes,
        [0x7C00] * lanes,
        [0x7C00 if row % 2 == 0 else 0xFC00 for row in range(lanes)],
        [0x7E00 if row == 1 else 0x3C00 for row in range(lanes)],
        [0x0001 if row % 2 == 0 else 0x8400 for row in range(lanes)],
        [0x7BFF if row < depth else 0x8000 for row in range(lanes)],
    ]
    return Block(by_column(depth, choose), palette, rows)


def tie_block(depth):
    palette = [0x6C00, 0x3C00, 0x4200, 0x3800, 0xBC00, 0xEC00, 0x0000, 0x4000,
               0x3E00, 0x6800, 0x5C00, 0x1C00, 0x0001, 0x7BFF, 0x8000, 0x3555]

    def choose(row, column):
        west = row < depth
        bank_row = row if west else row - depth
        if bank_row == 0:
            return 2 if column == 3 and not west else 0
        if column == 0:
            return 1 if bank_row == 1 else 6
        if column == 1:
            return 2 if bank_row == 1 else 6
        if column == 2:
            return 1
        if column == 3:
            return 6
        if column == 4:
            return 4 if bank_row == 1 else 6
        if column == 5:
            return 5 if bank_row == 1 else 12
        if column == 6:
            return 8 if bank_row == 1 else 6
        return 15

    lanes = lane_count(depth)
    one = 0x3C00
    rows = [
        [0x6C00 if row in (0, depth) else one for row in range(lanes)],
        [0x6C00 if row == 0 else one for row in range(lanes)],
        [0x6C00 if row == depth else one for row in range(lanes)],
        [0xEC00 if row in (0, depth) else one for row in range(lanes)],
        [0x6C00 if row in (0, depth) else 0x4200 for row in range(lanes)],
        [0x6C00 if row in (0, depth) else 0x3800 for row in range(lanes)],
        [0x6C00 if row in (0, depth) else 0xBC00 for row in range(lanes)],
        [0x6C00 if row in (0, depth) else 0x4000 for row in range(lanes)],
    ]
    return Block(by_column(depth, choose), palette, rows)


def special(rng, depth):
    rows_per_block = 8
    blocks = [full_scale_block(depth), special_block(depth), tie_block(depth)]

    for _ in range(2):
        block = random_block(rng, depth, rows_per_block, lambda: rng.choice([0x7BFF, 0xFBFF]))
        blocks.append(block)

    for _ in range(3):
        blocks.append(random_block(rng, depth, rows_per_block, lambda: mixed_half(rng, 0.25)))
    return rows_per_block, blocks


def random_blocks(rows_per_block, count):
    def scenario(rng, depth):
        blocks = [random_block(rng, depth, rows_per_block, lambda: mixed_half(rng, 0.02))
                  for _ in range(count)]
        return rows_per_block, blocks
    return scenario


SCENARIOS = {
    "workload": (1, workload),
    "special": (2, special),
    "random_rpb8": (3, random_blocks(8, 32)),
    "random_rpb12": (4, random_blocks(12, 24)),
}


# Files

def generated_line(depth):
    command = COMMAND if depth == PE_DEPTH else f"{COMMAND} --depth {depth}"
    return f"// generated by {command}, do not edit\n"


def hex_word(word, bits):
    return f"{word:0{bits // 4}x}"


def case_texts(name, depth=PE_DEPTH):
    seed, build = SCENARIOS[name]
    rows_per_block, blocks = build(random.Random(seed), depth)
    outputs = run_stream(blocks, rows_per_block, depth)
    first = generated_line(depth)

    header = [first, "// " + ", ".join(HEADER_FIELDS) + "\n"]
    header += [hex_word(value, 32) + "\n" for value in (depth, rows_per_block, len(blocks), len(outputs))]

    weights = [first]
    for block in blocks:
        weights += [hex_word(beat, 64) + "\n" for beat in pack_index_beats(block.indices, depth)]
        weights += [hex_word(beat, 128) + "\n" for beat in pack_palette_beats(block.palette)]

    rows = [first] + [hex_word(output.act_data, act_data_bits(depth)) + "\n" for output in outputs]
    expected = [first] + [hex_word(output.out_data, 256) + "\n" for output in outputs]

    return {
        f"{name}_header.hex": "".join(header),
        f"{name}_weights.hex": "".join(weights),
        f"{name}_rows.hex": "".join(rows),
        f"{name}_expected.hex": "".join(expected),
    }


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def read_case(directory, name):
    """Header dictionary, blocks and expected out_data words of one scenario."""
    directory = Path(directory)
    header = dict(zip(HEADER_FIELDS, read_words(directory / f"{name}_header.hex"), strict=True))
    depth = header["PE_DEPTH"]
    weights = read_words(directory / f"{name}_weights.hex")
    rows = read_words(directory / f"{name}_rows.hex")
    expected = read_words(directory / f"{name}_expected.hex")

    beats_per_block = depth + PALETTE_BEATS
    if len(weights) != header["blocks"] * beats_per_block:
        raise ValueError(f"{name}: {len(weights)} weight beats for {header['blocks']} blocks")
    if len(rows) != header["rows"] or len(expected) != header["rows"]:
        raise ValueError(f"{name}: row count differs from the header")

    blocks = []
    for number in range(header["blocks"]):
        beats = weights[number * beats_per_block:(number + 1) * beats_per_block]
        first_row = number * header["ROWS_PER_BLOCK"]
        blocks.append(Block(
            indices=unpack_index_beats(beats[:depth], depth),
            palette=unpack_palette_beats(beats[depth:]),
            rows=[unpack_act(word, depth) for word in rows[first_row:first_row + header["ROWS_PER_BLOCK"]]],
        ))
    return header, blocks, expected


def check_case(directory, name):
    """Rows whose expected file differs from the model, as (row, column, file word, model word)."""
    header, blocks, expected = read_case(directory, name)
    outputs = run_stream(blocks, header["ROWS_PER_BLOCK"], header["PE_DEPTH"])
    mismatches = []
    for row, (output, word) in enumerate(zip(outputs, expected, strict=True)):
        for column, (file_result, model_result) in enumerate(zip(unpack_out(word), output.results)):
            if file_result != model_result:
                mismatches.append((row, column, file_result, model_result))
    return mismatches


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=PE_DEPTH, choices=[3, 4, 5])
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", type=Path, metavar="DIR",
                        help="compare the expected files in DIR with the model instead of writing")
    options = parser.parse_args(arguments)

    if options.check:
        failed = False
        for name in SCENARIOS:
            mismatches = check_case(options.check, name)
            for row, column, file_result, model_result in mismatches[:10]:
                print(f"{name}: row {row} column {column}: file {file_result:08x}, model {model_result:08x}")
            print(f"{name}: {len(mismatches)} mismatches")
            failed |= bool(mismatches)
        return 1 if failed else 0

    options.out.mkdir(parents=True, exist_ok=True)
    for name in SCENARIOS:
        for file_name, text in case_texts(name, options.depth).items():
            (options.out / file_name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
