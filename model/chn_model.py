#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chn_model.py  Bit-exact reference model of the channelizer
# -----------------------------------------------------------------------------

import argparse
import sys

BLOCK       = 256
HISTORY     = 22
LEVELS      = 5
TAPS        = 6
CENTRE      = 11
FRACTION    = 15
ACCUM_BITS  = 36


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def rne(value):
    quotient, remainder = divmod(value, 1 << FRACTION)
    half = 1 << (FRACTION - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def pack(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


def unpack(word):
    return signed16(word), signed16(word >> 16)


# -----------------------------------------------------------------------------
# Tree shape
# -----------------------------------------------------------------------------

def level(position):
    return position.bit_length() - 1


def splits(mask, position):
    if position > 31 or not (mask >> (position - 1)) & 1:
        return False
    return position == 1 or splits(mask, position >> 1)


def split_nodes(mask, position=1):
    """Split nodes in pre-order, the order the hardware runs them."""
    if not splits(mask, position):
        return []
    return ([position]
            + split_nodes(mask, 2 * position)
            + split_nodes(mask, 2 * position + 1))


def leaves(mask):
    nodes = split_nodes(mask)
    if not nodes:
        return [1]
    children = [c for p in nodes for c in (2 * p, 2 * p + 1)]
    return sorted(c for c in children if c not in nodes)


# -----------------------------------------------------------------------------
# Channelizer
# -----------------------------------------------------------------------------

class LevelStats:
    def __init__(self):
        self.a_min    = 0
        self.a_max    = 0
        self.sum_min  = 0
        self.sum_max  = 0
        self.sat_high = 0
        self.sat_low  = 0
        self.ties     = 0

    def merge(self, other):
        self.a_min    = min(self.a_min, other.a_min)
        self.a_max    = max(self.a_max, other.a_max)
        self.sum_min  = min(self.sum_min, other.sum_min)
        self.sum_max  = max(self.sum_max, other.sum_max)
        self.sat_high += other.sat_high
        self.sat_low  += other.sat_low
        self.ties     += other.ties


class Channelizer:
    """One enabled run: fixed mask and coefficients, histories start at zero."""

    def __init__(self, mask, coefficients):
        if not 0 <= mask < (1 << 31):
            raise ValueError("mask must fit 31 bits")
        if len(coefficients) != LEVELS or any(len(c) != TAPS for c in coefficients):
            raise ValueError("need 5 levels of 6 coefficients")
        for c in (c for row in coefficients for c in row):
            if not -32768 <= c <= 32767:
                raise ValueError("coefficient %d is not Q1.15" % c)
        self.mask         = mask
        self.coefficients = [list(row) for row in coefficients]
        self.nodes        = split_nodes(mask)
        self.leaves       = leaves(mask)
        self.history      = {p: ([0] * HISTORY, [0] * HISTORY) for p in self.nodes}
        self.stats        = [LevelStats() for _ in range(LEVELS)]

    def filter(self, position, stream, part):
        """Low and high outputs of one node for one component (0 = I, 1 = Q)."""
        coef  = self.coefficients[level(position)]
        stats = self.stats[level(position)]
        x     = self.history[position][part] + stream
        low   = []
        high  = []

        # x[n] of the node is x[n + HISTORY] here
        for m in range(len(stream) // 2):
            base  = 2 * m + HISTORY
            accum = 0
            for k in range(TAPS):
                accum += coef[k] * (x[base - 2 * k] + x[base - 22 + 2 * k])
            centre = x[base - CENTRE] << (FRACTION - 1)
            stats.a_min = min(stats.a_min, accum)
            stats.a_max = max(stats.a_max, accum)

            for total, out in ((accum + centre, low), (accum - centre, high)):
                assert -(1 << (ACCUM_BITS - 1)) <= total < (1 << (ACCUM_BITS - 1))
                stats.sum_min = min(stats.sum_min, total)
                stats.sum_max = max(stats.sum_max, total)
                if total & 0x7FFF == 0x4000:
                    stats.ties += 1
                rounded = rne(total)
                stats.sat_high += rounded > 32767
                stats.sat_low  += rounded < -32768
                out.append(sat16(rounded))

        self.history[position][part][:] = x[-HISTORY:]
        return low, high

    def run_block(self, samples):
        """One block of (I, Q) pairs in, leaf samples (tag, I, Q) out in hardware order."""
        assert len(samples) == BLOCK
        if not self.nodes:
            return [(1, i, q) for i, q in samples]

        streams = {1: ([s[0] for s in samples], [s[1] for s in samples])}
        ordered = []
        for p in self.nodes:
            x_i, x_q         = streams.pop(p)
            low_i, high_i    = self.filter(p, x_i, 0)
            low_q, high_q    = self.filter(p, x_q, 1)
            streams[2 * p]     = (low_i, low_q)
            streams[2 * p + 1] = (high_i, high_q)
            for m in range(len(low_i)):
                for child, i_out, q_out in ((2 * p, low_i, low_q), (2 * p + 1, high_i, high_q)):
                    if child not in self.nodes:
                        ordered.append((child, i_out[m], q_out[m]))

        assert len(ordered) == BLOCK
        return ordered

    def run(self, samples):
        """Whole blocks of (I, Q) pairs; returns one ordered leaf list per block."""
        if len(samples) % BLOCK:
            raise ValueError("input is not a whole number of blocks")
        return [self.run_block(samples[b:b + BLOCK]) for b in range(0, len(samples), BLOCK)]


def by_tag(ordered):
    """Per-tag streams of one block, each in time order."""
    streams = {}
    for tag, i_value, q_value in ordered:
        streams.setdefault(tag, []).append((i_value, q_value))
    return streams


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def output_line(tag, i_value, q_value, last):
    return "%010x" % ((last << 38) | (tag << 32) | pack(i_value, q_value))


def output_lines(blocks):
    lines = []
    for ordered in blocks:
        for index, (tag, i_value, q_value) in enumerate(ordered):
            lines.append(output_line(tag, i_value, q_value, int(index == len(ordered) - 1)))
    return lines


def coefficient_rows(words):
    if len(words) != LEVELS * TAPS:
        raise ValueError("need 30 coefficient words, found %d" % len(words))
    return [[signed16(w) for w in words[L * TAPS:(L + 1) * TAPS]] for L in range(LEVELS)]


def main():
    parser = argparse.ArgumentParser(description="Bit-exact channelizer reference model")
    parser.add_argument("--cfg",   help="mask word then 30 coefficient words (hex)")
    parser.add_argument("--mask",  help="split mask, overrides the one in --cfg")
    parser.add_argument("--coef",  help="30 coefficient words (hex), level-major")
    parser.add_argument("--input", required=True, help="one {Q, I} word per line (hex)")
    parser.add_argument("--out",   required=True, help="expected leaf samples (hex)")
    args = parser.parse_args()

    # Configuration
    mask  = None
    words = None
    if args.cfg:
        cfg   = read_hex(args.cfg)
        mask  = cfg[0]
        words = cfg[1:]
    if args.coef:
        words = read_hex(args.coef)
    if args.mask:
        mask = int(args.mask, 0)
    if mask is None or words is None:
        parser.error("give --cfg, or --mask with --coef")

    # Run and write
    model   = Channelizer(mask, coefficient_rows(words))
    samples = [unpack(w) for w in read_hex(args.input)]
    blocks  = model.run(samples)
    with open(args.out, "w") as handle:
        handle.write("\n".join(output_lines(blocks)) + "\n")

    for L, stats in enumerate(model.stats):
        print("level %d  A %d .. %d  A+-C %d .. %d  sat +%d -%d  ties %d"
              % (L, stats.a_min, stats.a_max, stats.sum_min, stats.sum_max,
                 stats.sat_high, stats.sat_low, stats.ties))
    return 0


if __name__ == "__main__":
    sys.exit(main())
