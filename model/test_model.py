#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chn_model as model

BLOCK = model.BLOCK
PLAIN = [16384, -16384, 10923, 32767, -32768, 1]


def single_node(row, i_values, q_values=None):
    """Mask 0x1 with one coefficient row at level 0; returns per-block tag streams."""
    q_values = q_values or [0] * len(i_values)
    chan     = model.Channelizer(0x1, [row] + [[0] * 6] * 4)
    blocks   = chan.run(list(zip(i_values, q_values)))
    return chan, [model.by_tag(b) for b in blocks]


def component(stream, part):
    return [sample[part] for sample in stream]


# -----------------------------------------------------------------------------
# Rounding and saturation
# -----------------------------------------------------------------------------

def test_round_half_even():
    cases = [
        # value        result
        (     16384,       0),
        (     49152,       2),
        (     81920,       2),
        (    -16384,       0),
        (    -49152,      -2),
        (    -81920,      -2),
        (     16383,       0),
        (     16385,       1),
        (    -16385,      -1),
        (    163840,       5),
    ]
    for value, result in cases:
        assert model.rne(value) == result, (value, model.rne(value), result)


def test_saturate():
    assert model.sat16(32767)  == 32767
    assert model.sat16(32768)  == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768

    # 32767.5 ties up to 32768 and saturates; -32768.5 ties to -32768 and does not
    assert model.sat16(model.rne(1073725440))  == 32767
    assert model.rne(1073725440)               == 32768
    assert model.rne(-1073758208)              == -32768


# -----------------------------------------------------------------------------
# Node arithmetic
# -----------------------------------------------------------------------------

def test_impulse_taps():
    i_values    = [0] * BLOCK
    q_values    = [0] * BLOCK
    i_values[0] = 3
    q_values[0] = -3
    _, blocks   = single_node(PLAIN, i_values, q_values)
    expected    = [2, -2, 1, 3, -3, 0, 0, -3, 3, 1, -2, 2] + [0] * 116

    for tag in (2, 3):
        assert component(blocks[0][tag], 0) == expected
        assert component(blocks[0][tag], 1) == [-v for v in expected]


def test_centre_ties():
    i_values     = [0] * BLOCK
    i_values[11] = 3
    i_values[13] = 5
    _, blocks    = single_node(PLAIN, i_values)
    low          = component(blocks[0][2], 0)
    high         = component(blocks[0][3], 0)
    assert low[10:14]  == [0, 2, 2, 0]
    assert high[10:14] == [0, -2, -2, 0]


def test_history_across_blocks():
    i_values      = [0] * (2 * BLOCK)
    i_values[234] = 1000
    i_values[255] = 7
    _, blocks     = single_node(PLAIN, i_values)

    low0 = component(blocks[0][2], 0)
    assert low0[117:128] == [500, -500, 333, 1000, -1000, 0, 0, -1000, 1000, 333, -500]
    assert not any(low0[:117])

    low1  = component(blocks[1][2], 0)
    high1 = component(blocks[1][3], 0)
    assert low1[:7]  == [500, 0, 0, 0, 0, 4, 0]
    assert high1[:7] == [500, 0, 0, 0, 0, -4, 0]
    assert not any(low1[7:]) and not any(high1[7:])


def test_saturation_extremes():
    full = [-32768] * 6

    chan, blocks = single_node(full, [-32768] * (2 * BLOCK))
    assert chan.stats[0].a_max == 12884901888
    assert set(component(blocks[1][2], 0)) == {32767}
    assert set(component(blocks[1][3], 0)) == {32767}

    chan, blocks = single_node(full, [32767] * (2 * BLOCK))
    assert chan.stats[0].a_min == -12884508672
    assert set(component(blocks[1][2], 0)) == {-32768}
    assert set(component(blocks[1][3], 0)) == {-32768}


# -----------------------------------------------------------------------------
# Tree shape and order
# -----------------------------------------------------------------------------

def test_tree_shape():
    assert model.split_nodes(0x7FFFFFFF)[:8] == [1, 2, 4, 8, 16, 17, 9, 18]
    assert model.leaves(0x00000000) == [1]
    assert model.leaves(0x7FFFFFFE) == [1]
    assert model.leaves(0x00000003) == [3, 4, 5]
    assert model.leaves(0x40004045) == [2, 6, 14, 30, 62, 63]
    assert model.leaves(0x0001008B) == [3, 5, 9, 16, 34, 35]
    assert model.leaves(0x7FFFFFFF) == list(range(32, 64))


def test_order_and_pass_through():
    rng     = random.Random(7)
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(BLOCK)]

    ordered = model.Channelizer(0x3, [PLAIN] * 5).run(samples)[0]
    assert [t for t, _, _ in ordered] == [3] * 128 + [4, 5] * 64

    ordered = model.Channelizer(0x0, [PLAIN] * 5).run(samples)[0]
    assert [(i, q) for _, i, q in ordered] == samples
    assert {t for t, _, _ in ordered} == {1}


# -----------------------------------------------------------------------------
# Whole-stream convolution
# -----------------------------------------------------------------------------

def convolve_tree(mask, coefficients, stream, position=1):
    """Leaf streams of the tree from a plain 23-tap filter over the whole stream."""
    if not model.splits(mask, position):
        return {position: stream}
    row  = coefficients[model.level(position)]
    taps = [0] * 23
    for k in range(6):
        taps[2 * k]      = row[k]
        taps[22 - 2 * k] = row[k]
    result = {}
    for child, centre in ((2 * position, 16384), (2 * position + 1, -16384)):
        taps[11] = centre
        out = []
        for m in range(len(stream) // 2):
            total = sum(taps[j] * stream[2 * m - j] for j in range(23) if 2 * m - j >= 0)
            out.append(model.sat16(model.rne(total)))
        result.update(convolve_tree(mask, coefficients, out, child))
    return result


def test_blocks_match_convolution():
    rng          = random.Random(11)
    coefficients = [[rng.randint(-32768, 32767) for _ in range(6)] for _ in range(5)]
    values       = [rng.randint(-32768, 32767) for _ in range(3 * BLOCK)]
    for mask in (0x7FFFFFFF, 0x40004045, 0x00000001):
        chan    = model.Channelizer(mask, coefficients)
        blocks  = chan.run([(v, -v - 1) for v in values])
        for part, stream in ((0, values), (1, [-v - 1 for v in values])):
            streams = {}
            for ordered in blocks:
                for tag, i_value, q_value in ordered:
                    streams.setdefault(tag, []).append((i_value, q_value)[part])
            assert streams == convolve_tree(mask, coefficients, stream), hex(mask)


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    tests  = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS  %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s  %s" % (name, error))
    print("%d of %d checks failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
