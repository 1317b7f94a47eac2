import random

import numpy as np
import pytest

from model import make_vectors
from model.yakushima_model import (
    CANONICAL_NAN, COLUMNS, LATENCY, PE_DEPTH, Block, column_trace, fp16_product, fp32_add, fp32_round,
    fp32_significand, fp32_value,
    lane_count, lane_group, lane_matrix_row, latency, pack_act, pack_index_beats, pack_out,
    pack_palette_beats, r1_bound, r1_fault, r1_violations, row_results, run_stream,
    stream_results, unpack_act, unpack_index_beats, unpack_out, unpack_palette_beats,
)

FULL_SCALE_PRODUCT = 0x4F7FC004


# Hand-worked multiplier cases

@pytest.mark.parametrize("a, b, product", [
    (0x3C00, 0x3C00, 0x3F800000),
    (0x3C00, 0xBC00, 0xBF800000),
    (0x4200, 0x3800, 0x3FC00000),
    (0x7BFF, 0x7BFF, FULL_SCALE_PRODUCT),
    (0xFBFF, 0x7BFF, 0xCF7FC004),
    (0x0001, 0x0001, 0x27800000),
    (0x8001, 0x0001, 0xA7800000),
    (0x03FF, 0x3C00, 0x387FC000),
    (0x03FF, 0x03FF, 0x317F8010),
    (0x0400, 0x0001, 0x2C800000),
    (0x0000, 0x7BFF, 0x00000000),
    (0x8000, 0x7BFF, 0x80000000),
    (0x8000, 0x8000, 0x00000000),
    (0x7C00, 0x3C00, 0x7F800000),
    (0x7C00, 0xC000, 0xFF800000),
    (0xFC00, 0x0001, 0xFF800000),
    (0x7C00, 0x0000, CANONICAL_NAN),
    (0x8000, 0xFC00, CANONICAL_NAN),
    (0x7E00, 0x3C00, CANONICAL_NAN),
    (0x7C01, 0x0000, CANONICAL_NAN),
    (0xFFFF, 0x7C00, CANONICAL_NAN),
])
def test_product_hand_cases(a, b, product):
    assert fp16_product(a, b) == product
    assert fp16_product(b, a) == product


# Hand-worked adder cases

@pytest.mark.parametrize("a, b, total", [
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x4B800000, 0x3F800000, 0x4B800000),
    (0x4B800000, 0x40400000, 0x4B800002),
    (0x4B800001, 0x3F800000, 0x4B800002),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800000, 0x34400000, 0x3F800002),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),
    (0x4B7FFFFF, 0x3F000000, 0x4B800000),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x50FFC004, 0xD0FFC004, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, 0x3F800000, 0x3F800000),
    (0xBF800000, 0x80000000, 0xBF800000),
    (0x3F800001, 0xBF800000, 0x34000000),
    (0x00800001, 0x80800000, 0x00000000),
    (0x80800001, 0x00800000, 0x80000000),
    (0x00000001, 0x00000001, 0x00000000),
    (0x00400000, 0x00400000, 0x00800000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, CANONICAL_NAN),
    (0x7FC00000, 0x3F800000, CANONICAL_NAN),
    (0x7F800001, 0x00000000, CANONICAL_NAN),
    (0xFFFFFFFF, 0x7F800000, CANONICAL_NAN),
])
def test_add_hand_cases(a, b, total):
    assert fp32_add(a, b) == total
    assert fp32_add(b, a) == total


# Cross-check against numpy

def numpy_products(a, b):
    with np.errstate(all="ignore"):
        product = a.view(np.float16).astype(np.float32) * b.view(np.float16).astype(np.float32)
    bits = product.view(np.uint32).copy()
    bits[np.isnan(product)] = CANONICAL_NAN
    return bits


def numpy_sums(a, b):
    with np.errstate(all="ignore"):
        total = a.view(np.float32) + b.view(np.float32)
    bits = total.view(np.uint32).copy()
    subnormal = ((bits & 0x7F800000) == 0) & ((bits & 0x007FFFFF) != 0)
    bits[subnormal] &= np.uint32(0x80000000)
    return bits, np.isnan(total)


def test_product_against_numpy_every_half():
    every = np.arange(0x10000, dtype=np.uint16)
    for other in (0x3C00, 0xBC00, 0x7BFF, 0x0001, 0x83FF, 0x0000, 0x7C00, 0x3555):
        others = np.full_like(every, other)
        expected = numpy_products(every, others)
        model = [fp16_product(int(a), other) for a in every]
        assert model == expected.tolist()


def test_product_against_numpy_random():
    rng = np.random.default_rng(11)
    a = rng.integers(0, 0x10000, 100_000, dtype=np.uint16)
    b = rng.integers(0, 0x10000, 100_000, dtype=np.uint16)
    expected = numpy_products(a, b)
    model = [fp16_product(int(x), int(y)) for x, y in zip(a, b)]
    assert model == expected.tolist()


def add_operands(rng, count):
    def words(sign, biased, fraction):
        return (sign.astype(np.uint32) << 31) | (biased.astype(np.uint32) << 23) | fraction.astype(np.uint32)

    sign = lambda: rng.integers(0, 2, count)
    fraction = lambda: rng.integers(0, 1 << 23, count)
    near = rng.integers(1, 255, count)

    pairs = [
        (rng.integers(0, 1 << 32, count, dtype=np.uint32), rng.integers(0, 1 << 32, count, dtype=np.uint32)),
        (words(sign(), near, fraction()), words(sign(), np.clip(near + rng.integers(-3, 4, count), 0, 254), fraction())),
        (words(sign(), rng.integers(0, 3, count), fraction()), words(sign(), rng.integers(0, 3, count), fraction())),
        (words(sign(), rng.integers(250, 255, count), fraction()), words(sign(), rng.integers(225, 255, count), fraction())),
        (words(sign(), rng.integers(79, 163, count), fraction() & ~0x3), words(sign(), rng.integers(79, 163, count), fraction())),
    ]
    a = np.concatenate([pair[0] for pair in pairs])
    b = np.concatenate([pair[1] for pair in pairs])

    # Heavy cancellation, b = -a plus a few units in the last place
    a_cancel = words(sign(), near, fraction())
    b_cancel = (a_cancel ^ np.uint32(0x80000000)) + rng.integers(-3, 4, count).astype(np.uint32)
    return np.concatenate([a, a_cancel]), np.concatenate([b, b_cancel])


def test_add_against_numpy():
    rng = np.random.default_rng(7)
    a, b = add_operands(rng, 10_000)
    expected, nan = numpy_sums(a, b)
    keep = ~nan
    assert keep.sum() > 50_000
    model = [fp32_add(int(x), int(y)) for x, y in zip(a[keep], b[keep])]
    assert model == expected[keep].tolist()


def numpy_stream(blocks, depth):
    """Column results of every row, summed in float32 in the same fixed order."""
    results = []
    for block in blocks:
        if not block.rows:
            continue
        weights = np.array(block.weight_matrix(), dtype=np.uint16).view(np.float16).astype(np.float32)
        activations = np.array(block.rows, dtype=np.uint16).view(np.float16).astype(np.float32)
        with np.errstate(all="ignore"):
            products = activations[:, :, None] * weights[None, :, :]
            west = np.zeros((len(block.rows), COLUMNS), dtype=np.float32)
            east = np.zeros((len(block.rows), COLUMNS), dtype=np.float32)
            for row in range(depth):
                west = west + products[:, row, :]
                east = east + products[:, depth + row, :]
            total = west + east
        bits = total.view(np.uint32).copy()
        bits[np.isnan(total)] = CANONICAL_NAN
        results.extend(bits.tolist())
    return results


# R1 full-scale case

def test_full_scale_sums():
    trace = column_trace([0x7BFF] * 8, [0x7BFF] * 8, depth=4)
    assert trace.products == (FULL_SCALE_PRODUCT,) * 8
    assert fp32_value(trace.west_sums[1]) == 8_581_548_032
    assert trace.west_sums[1] == 0x4FFFC004
    assert fp32_value(trace.result) == 34_326_192_128
    assert trace.result == 0x50FFC004
    assert trace.result >> 23 & 0xFF == 161
    assert np.uint32(trace.result).view(np.float32) == np.float32(34_326_192_128)


def test_full_scale_bound():
    assert r1_bound(4) == 34_326_192_128
    weights = [[0x7BFF] * COLUMNS for _ in range(8)]
    assert r1_violations([0x7BFF] * 8, weights, depth=4) == []
    assert r1_violations([0xFBFF, 0x7BFF] * 4, weights, depth=4) == []
    assert r1_violations([0xFBFF] * 4 + [0x7BFF] * 4, weights, depth=4) == []


@pytest.mark.parametrize("depth", [3, 4, 5])
def test_random_rows_meet_bound(depth):
    rng = random.Random(depth)
    largest = 0
    smallest = 255
    for _ in range(300):
        activations = [make_vectors.wide_half(rng) for _ in range(2 * depth)]
        weights = [[make_vectors.wide_half(rng) for _ in range(COLUMNS)] for _ in range(2 * depth)]
        assert r1_violations(activations, weights, depth) == []
        for column in range(COLUMNS):
            trace = column_trace(activations, [row[column] for row in weights], depth)
            exponents = [word >> 23 & 0xFF for word in trace.intermediates() if word & 0x7FFFFFFF]
            largest = max(largest, *exponents)
            smallest = min(smallest, *exponents)
    assert 79 <= smallest and largest <= 162


def test_bound_faults():
    assert r1_fault(0x50FFC004, depth=4) is None
    assert r1_fault(0x50FFC005, depth=4) == "magnitude above 2D x 65504**2"
    assert r1_fault(0x50FFC004, depth=3) == "magnitude above 2D x 65504**2"
    assert r1_fault(0x27800000) is None
    assert r1_fault(0x27000000) == "not a multiple of 2**-48"
    assert r1_fault(0x7F800000) == "not finite"
    with pytest.raises(ValueError):
        r1_violations([0x7C00] * 8, [[0x3C00] * COLUMNS] * 8, depth=4)


# Port words

def test_act_lane_map():
    activations = [0x1111 * (row + 1) for row in range(8)]
    assert pack_act(activations, depth=4) == 0x8888_4444_7777_3333_6666_2222_5555_1111
    assert [lane_matrix_row(lane, 4) for lane in range(8)] == [0, 4, 1, 5, 2, 6, 3, 7]
    assert [lane_group(lane, 3) for lane in range(6)] == [0, 1, 2, 4, 5, 6]
    assert [lane_group(lane, 4) for lane in range(8)] == list(range(8))
    assert [lane_group(lane, 5) for lane in range(10)] == [0, 0, 1, 2, 3, 4, 4, 5, 6, 7]


def test_index_beat_map():
    indices = [[(row + column) % 16 for column in range(COLUMNS)] for row in range(8)]
    beats = pack_index_beats(indices, depth=4)
    assert beats[0] == 0xB7A6_9584_7362_5140
    assert beats[3] == 0xEA_D9_C8_B7_A6_95_84_73


def test_palette_and_out_maps():
    palette = [0x0101 * entry for entry in range(16)]
    assert pack_palette_beats(palette) == [0x0707_0606_0505_0404_0303_0202_0101_0000,
                                           0x0F0F_0E0E_0D0D_0C0C_0B0B_0A0A_0909_0808]
    assert pack_out(list(range(1, 9))) == int("".join(f"{value:08x}" for value in range(8, 0, -1)), 16)


@pytest.mark.parametrize("depth", [3, 4, 5])
def test_round_trips(depth):
    rng = random.Random(100 + depth)
    for _ in range(200):
        activations = [rng.getrandbits(16) for _ in range(2 * depth)]
        assert unpack_act(pack_act(activations, depth), depth) == activations
        act_data = rng.getrandbits(32 * depth)
        assert pack_act(unpack_act(act_data, depth), depth) == act_data

        indices = [[rng.getrandbits(4) for _ in range(COLUMNS)] for _ in range(2 * depth)]
        assert unpack_index_beats(pack_index_beats(indices, depth), depth) == indices
        beats = [rng.getrandbits(64) for _ in range(depth)]
        assert pack_index_beats(unpack_index_beats(beats, depth), depth) == beats

        palette = [rng.getrandbits(16) for _ in range(16)]
        assert unpack_palette_beats(pack_palette_beats(palette)) == palette

        results = [rng.getrandbits(32) for _ in range(COLUMNS)]
        assert unpack_out(pack_out(results)) == results
        out_data = rng.getrandbits(256)
        assert pack_out(unpack_out(out_data)) == out_data


def test_word_widths():
    with pytest.raises(ValueError):
        unpack_act(1 << 128, depth=4)
    with pytest.raises(ValueError):
        unpack_index_beats([1 << 64, 0, 0, 0], depth=4)
    with pytest.raises(ValueError):
        unpack_palette_beats([1 << 128, 0])
    with pytest.raises(ValueError):
        pack_index_beats([[16] * COLUMNS] * 8, depth=4)


# Stream

def constant_block(index, palette_entry, activation, rows, depth=PE_DEPTH):
    palette = [0x0000] * 16
    palette[index] = palette_entry
    lanes = lane_count(depth)
    return Block([[index] * COLUMNS for _ in range(lanes)], palette, [[activation] * lanes for _ in range(rows)])


def test_palette_swap_and_tags():
    blocks = [constant_block(0, 0x3C00, 0x4000, 8, 4), constant_block(5, 0xC000, 0x3C00, 8, 4),
              constant_block(15, 0x3800, 0x3C00, 3, 4)]
    outputs = run_stream(blocks, rows_per_block=8, depth=4)
    assert [output.tag for output in outputs] == [0] * 8 + [1] * 8 + [0] * 3
    assert [output.block for output in outputs] == [0] * 8 + [1] * 8 + [2] * 3
    assert [output.row for output in outputs] == list(range(8)) * 2 + [0, 1, 2]
    assert outputs[0].out_data == int("41800000" * 8, 16)
    assert outputs[8].out_data == int("c1800000" * 8, 16)
    assert outputs[16].out_data == int("40800000" * 8, 16)
    assert outputs[0].act_data == int("4000" * 8, 16)


def test_block_lengths():
    assert len(stream_results([constant_block(0, 0x3C00, 0x3C00, 12)] * 2, rows_per_block=12)) == 24
    assert stream_results([constant_block(0, 0x3C00, 0x3C00, 8), constant_block(0, 0, 0, 0)]) == [
        [0x41200000] * COLUMNS] * 8
    with pytest.raises(ValueError):
        run_stream([constant_block(0, 0x3C00, 0x3C00, 7), constant_block(0, 0x3C00, 0x3C00, 8)])
    with pytest.raises(ValueError):
        run_stream([constant_block(0, 0x3C00, 0x3C00, 9)])
    with pytest.raises(ValueError):
        run_stream([constant_block(0, 0x3C00, 0x3C00, 7)], rows_per_block=7)


def test_summation_order():
    # (+0 + 2**24) + 1 + 1 + 1 rounds back to 2**24 at every step, where the exact sum is 2**24 + 3
    activations = [0x6C00, 0x3C00, 0x3C00, 0x3C00, 0x0000, 0x0000, 0x0000, 0x3C00]
    weights = [[0x6C00] * COLUMNS] + [[0x3C00] * COLUMNS] * 7
    assert row_results(activations, weights, depth=4) == [0x4B800000] * COLUMNS

    # West 2**24 plus east 3 ties at the final add and goes up to 2**24 + 4
    activations = [0x6C00, 0x0000, 0x0000, 0x0000, 0x4200, 0x0000, 0x0000, 0x0000]
    assert row_results(activations, weights, depth=4) == [0x4B800002] * COLUMNS


def test_latency():
    assert [latency(depth) for depth in (3, 4, 5)] == [22, 25, 28]
    assert LATENCY == latency(PE_DEPTH) == 28


# Vector files

@pytest.mark.parametrize("name", list(make_vectors.SCENARIOS))
def test_case_files_are_current(name):
    for file_name, text in make_vectors.case_texts(name).items():
        assert (make_vectors.CASES / file_name).read_text() == text, file_name


@pytest.mark.parametrize("name", list(make_vectors.SCENARIOS))
def test_case_files_against_numpy(name):
    header, blocks, expected = make_vectors.read_case(make_vectors.CASES, name)
    assert make_vectors.check_case(make_vectors.CASES, name) == []
    assert numpy_stream(blocks, header["PE_DEPTH"]) == [unpack_out(word) for word in expected]


def test_case_contents():
    headers = {name: make_vectors.read_case(make_vectors.CASES, name)[0] for name in make_vectors.SCENARIOS}
    assert headers["workload"]["ROWS_PER_BLOCK"] == 8
    assert headers["workload"]["blocks"] >= 64 and headers["workload"]["rows"] >= 512
    assert headers["random_rpb12"]["ROWS_PER_BLOCK"] == 12

    _, blocks, expected = make_vectors.read_case(make_vectors.CASES, "special")
    assert blocks[0].rows[0] == [0x7BFF] * lane_count()
    # ten full-scale products, each bank's sum rounded once at PE 3 and PE 4
    assert unpack_out(expected[0])[0] == 0x511FD802
    results = [word for row in expected for word in unpack_out(row)]
    assert CANONICAL_NAN in results
    assert 0x7F800000 in results and 0xFF800000 in results
    assert 0x00000000 in results

    for block in blocks:
        weights = block.weight_matrix()
        for activations in block.rows:
            if all(half & 0x7C00 != 0x7C00 for half in activations + [w for row in weights for w in row]):
                assert r1_violations(activations, weights, depth=PE_DEPTH) == []


# Corner scenario

def add_facts(a, b):
    """Shift, lost bit positions of the smaller significand and whether the sticky bit decides an add.

    The smaller significand is cut two places below the larger one's last place, and the add is
    rounded once with nothing in place of the lost bits and once with a sticky unit there.
    """
    if (a & 0x7FFFFFFF) < (b & 0x7FFFFFFF):
        a, b = b, a
    sign_large, significand_large, exponent_large = fp32_significand(a)
    sign_small, significand_small, _ = fp32_significand(b)
    shift = (a >> 23 & 0xFF) - (b >> 23 & 0xFF)
    lost = [bit for bit in range(24) if significand_small >> bit & 1 and shift > bit + 2]
    kept = significand_small >> max(shift - 2, 0) << max(shift - 2, 0)
    term = (kept << 3 >> shift) if shift <= 26 else 0
    results = []
    for sticky in (0, 1):
        total = (significand_large << 3) + (term + sticky if sign_large == sign_small else -term - sticky)
        results.append(fp32_round(sign_large if total >= 0 else 1 - sign_large, abs(total), exponent_large - 3))
    return shift, lost, results[0] != results[1]


def corner_adds(depth=PE_DEPTH):
    """Every finite add with two nonzero operands in the corner blocks, as (place, a, b, sum)."""
    _, blocks, _ = make_vectors.read_case(make_vectors.CASES, "corner")
    adds = []
    for block in blocks:
        weights = block.weight_matrix()
        for activations in block.rows:
            for column in range(COLUMNS):
                trace = column_trace(activations, [row[column] for row in weights], depth)
                for bank, sums in enumerate((trace.west_sums, trace.east_sums)):
                    for position in range(1, depth):
                        operands = (sums[position - 1], trace.products[bank * depth + position])
                        adds.append((position, *operands, sums[position]))
                adds.append(("final", trace.west_sums[-1], trace.east_sums[-1], trace.result))
    return [add for add in adds if all(word & 0x7FFFFFFF and (word & 0x7F800000) != 0x7F800000
                                       for word in add[1:3])]


def test_corner_sticky_ties():
    shifts = {}
    ties = {}
    for place, a, b, _ in corner_adds():
        shift, lost, decides = add_facts(a, b)
        shifts.setdefault(place, set()).add(shift)
        if decides and len(lost) == 1:
            ties.setdefault(place, set()).add((shift, lost[0]))

    every_tie = {(shift, bit) for shift in range(3, 26) for bit in range(shift - 2)}
    for place in list(range(1, PE_DEPTH)) + ["final"]:
        assert set(range(31)) <= shifts[place], place
    for place in list(range(3, PE_DEPTH)) + ["final"]:
        assert ties[place] == every_tie, place
    # one product gives the guard and lost bits at PE 2, so they lie at most ten places apart below shift 14
    assert every_tie - ties[2] == {(12, 0), (13, 0), (13, 1)}
    # at PE 1 both operands are products, so the lost bit stays within ten places of the hidden bit
    head_ties = {(shift, bit) for shift in list(range(16, 23)) + [24] for bit in range(13, shift - 2)}
    assert head_ties <= ties[1]


def test_corner_binades_and_cancellation():
    carried = set()
    cancelled = set()
    for place, a, b, total in corner_adds():
        larger = max(a >> 23 & 0xFF, b >> 23 & 0xFF)
        if total >> 23 & 0xFF > larger and fp32_value(total) != fp32_value(a) + fp32_value(b):
            carried.add(place)
        if total & 0x7FFFFFFF and larger - (total >> 23 & 0xFF) >= 20:
            cancelled.add(place)
    assert carried >= set(range(1, PE_DEPTH))
    assert cancelled >= set(range(2, PE_DEPTH)) | {"final"}


def test_corner_special_weights():
    _, blocks, _ = make_vectors.read_case(make_vectors.CASES, "corner")
    nan_places = set()
    subnormal_places = set()
    for block in blocks:
        weights = block.weight_matrix()
        for activations in block.rows:
            for column in range(COLUMNS):
                for bank in range(2):
                    rows = range(bank * PE_DEPTH, (bank + 1) * PE_DEPTH)
                    chain = [(activations[row], weights[row][column]) for row in rows]
                    nans = [position for position, (_, weight) in enumerate(chain) if weight & 0x7FFF > 0x7C00]
                    if len(nans) == 1 and all(half & 0x7FFF and half & 0x7C00 != 0x7C00 for half, _ in chain):
                        nan_places.add((nans[0], chain[nans[0]][1] & 0x3FF))
                    active = [position for position, (half, _) in enumerate(chain) if half & 0x7FFF]
                    if len(active) == 1 and chain[active[0]][1] & 0x7C00 == 0 and chain[active[0]][1] & 0x3FF:
                        subnormal_places.add((active[0], chain[active[0]][1] & 0x3FF))
    assert {(position, 1 << bit) for position in range(PE_DEPTH) for bit in range(10)} <= nan_places
    assert {(position, 1 << bit) for position in range(PE_DEPTH) for bit in range(10)} <= subnormal_places
