diff -ruN a/model/chn_model.py b/model/chn_model.py
--- a/model/chn_model.py	2026-12-24 09:21:32.618299179 +0000
+++ b/model/chn_model.py	2026-12-24 09:26:47.144663336 +0000
@@ -52,6 +52,10 @@
     return position.bit_length() - 1
 
 
+def node_bit(position):
+    return 1 << (position - 1)
+
+
 def splits(mask, position):
     if position > 31 or not (mask >> (position - 1)) & 1:
         return False
@@ -116,6 +120,9 @@
         self.leaves       = leaves(mask)
         self.history      = {p: ([0] * HISTORY, [0] * HISTORY) for p in self.nodes}
         self.stats        = [LevelStats() for _ in range(LEVELS)]
+        self.block_clip   = 0
+        self.block_clips  = []
+        self.clips        = 0
 
     def filter(self, position, stream, part):
         """Low and high outputs of one node for one component (0 = I, 1 = Q)."""
@@ -144,6 +151,8 @@
                 rounded = rne(total)
                 stats.sat_high += rounded > 32767
                 stats.sat_low  += rounded < -32768
+                if rounded != sat16(rounded):
+                    self.block_clip |= node_bit(position)
                 out.append(sat16(rounded))
 
         self.history[position][part][:] = x[-HISTORY:]
@@ -175,7 +184,13 @@
         """Whole blocks of (I, Q) pairs; returns one ordered leaf list per block."""
         if len(samples) % BLOCK:
             raise ValueError("input is not a whole number of blocks")
-        return [self.run_block(samples[b:b + BLOCK]) for b in range(0, len(samples), BLOCK)]
+        blocks = []
+        for b in range(0, len(samples), BLOCK):
+            self.block_clip = 0
+            blocks.append(self.run_block(samples[b:b + BLOCK]))
+            self.block_clips.append(self.block_clip)
+            self.clips |= self.block_clip
+        return blocks
 
 
 def by_tag(ordered):
@@ -212,6 +227,10 @@
     return lines
 
 
+def clip_lines(chan):
+    return ["%08x" % w for w in [chan.clips] + chan.block_clips]
+
+
 def coefficient_rows(words):
     if len(words) != LEVELS * TAPS:
         raise ValueError("need 30 coefficient words, found %d" % len(words))
@@ -225,6 +244,7 @@
     parser.add_argument("--coef",  help="30 coefficient words (hex), level-major")
     parser.add_argument("--input", required=True, help="one {Q, I} word per line (hex)")
     parser.add_argument("--out",   required=True, help="expected leaf samples (hex)")
+    parser.add_argument("--sat",   help="clip words, whole run then one per block (hex)")
     args = parser.parse_args()
 
     # Configuration
@@ -247,11 +267,15 @@
     blocks  = model.run(samples)
     with open(args.out, "w") as handle:
         handle.write("\n".join(output_lines(blocks)) + "\n")
+    if args.sat:
+        with open(args.sat, "w") as handle:
+            handle.write("\n".join(clip_lines(model)) + "\n")
 
     for L, stats in enumerate(model.stats):
         print("level %d  A %d .. %d  A+-C %d .. %d  sat +%d -%d  ties %d"
               % (L, stats.a_min, stats.a_max, stats.sum_min, stats.sum_max,
                  stats.sat_high, stats.sat_low, stats.ties))
+    print("clips %08x" % model.clips)
     return 0
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 09:21:32.618365674 +0000
+++ b/model/gen_cases.py	2026-12-24 10:24:14.209087517 +0000
@@ -13,6 +13,8 @@
 #   NAME.out.hex  one expected leaf sample of 10 digits per line, 256 per block,
 #                 as {last, tag[5:0], Q[15:0], I[15:0]} in bits 38:0.
 #   NAME.count    the number of blocks, one word of 8 hex digits.
+#   NAME.sat.hex  the nodes that clip, bit p-1 for node p, as words of 8 digits.
+#                 Word 0 covers the whole case and word 1 + b covers block b.
 #
 # Lines of out.hex follow the schedule order. Order across tags is free, the
 # order within one tag is binding, and last is set on the 256th line of every
@@ -70,6 +72,24 @@
 ]
 
 
+# Half-band rows scaled so that alternate levels gain and lose. A full-scale
+# input then clips at chosen levels only: levels 0, 2 and 4 with EVEN_GAIN,
+# levels 1 and 3 with ODD_GAIN.
+def scaled(row, gain):
+    return [max(-32768, min(32767, round(c * gain))) for c in row]
+
+
+EVEN_GAIN = [scaled(HALFBAND[L], g) for L, g in enumerate((1.5, 0.7, 1.6, 0.6, 1.7))]
+ODD_GAIN  = [scaled(HALFBAND[L], g) for L, g in enumerate((0.9, 1.5, 0.7, 1.6, 0.6))]
+
+# Level 0 sums to half of two operands, plus the centre, plus 2^-15 of a third
+EDGE_COEF = [[0, 0, 0, 0, 1, 16384]] + [[0] * model.TAPS] * (model.LEVELS - 1)
+
+# Level 0 passes half of every odd sample, and levels 1 and 2 add two operands
+# and half of the centre
+PAIR_COEF = [[0] * model.TAPS] + [[0, 0, 0, 0, 0, 32767]] * 2 + [[0] * model.TAPS] * 2
+
+
 # -----------------------------------------------------------------------------
 # Inputs
 # -----------------------------------------------------------------------------
@@ -108,6 +128,62 @@
     return samples
 
 
+def paths(count, dc_on_i):
+    """Full-scale DC on one component and a tone at a third of the rate on the other.
+
+    DC runs down the low branches and the third-rate tone down the high ones,
+    so each clipping node clips through one component and one branch only.
+    """
+    third = [round(30000 * math.cos(2 * math.pi * n / 3)) for n in range(count)]
+    if dc_on_i:
+        return [(-32768, t) for t in third]
+    return [(t, 32767) for t in third]
+
+
+# Samples 28 to 32 of each block, as (I, Q), put result 20 of node 1 on the
+# limits: +32767.5 (clips), -32768.5 (does not), +32767.49 and -32768.49 (do
+# not), -32768.5 less 2^-15 (clips) and +32768 exactly (clips).
+EDGE_OFFSETS = (28, 29, 30, 32)
+EDGE_BLOCKS  = [
+    # x28             x29       x30              x32
+    ((32767, 0),      (1, 0),   (32767, 0),      (0, 0)),
+    ((0, -32768),     (0, 1),   (0, -32768),     (0, 0)),
+    ((32767, -32768), (0, 0),   (32767, -32768), (16383, -16383)),
+    ((0, -32768),     (0, 1),   (0, -32768),     (0, -1)),
+    ((32767, 0),      (-2, 0),  (32767, 0),      (0, 0)),
+]
+
+
+def edges(count):
+    samples = [(0, 0)] * count
+    for start in range(0, count, model.BLOCK):
+        block = EDGE_BLOCKS[(start // model.BLOCK) % len(EDGE_BLOCKS)]
+        for offset, value in zip(EDGE_OFFSETS, block):
+            samples[start + offset] = value
+    return samples
+
+
+# Node 2 clips in its last result of block 1, and node 4 only in its first
+# result, which comes next in processing order. Values are u[n] = x[2n-11] / 2,
+# the input of node 2.
+PAIR_VALUES = [
+    # block  n     u[n]
+    (0,      92,   3617),
+    (0,      94,   16383),
+    (0,      98,   16383),
+    (1,      114,  16383),
+    (1,      115,  2000),
+    (1,      116,  16383),
+]
+
+
+def pair(count):
+    samples = [(0, 0)] * count
+    for block, n, value in PAIR_VALUES:
+        samples[block * model.BLOCK + 2 * n - 11] = (2 * value, 0)
+    return samples
+
+
 def ignored_mask():
     """Nodes 1, 3 and 6 split. The bits set below leaves 2 and 12 are ignored."""
     nodes = [1, 3, 6, 4, 5, 8, 9, 10, 11, 16, 21, 24]
@@ -130,6 +206,10 @@
     ("pass_through", 0x00000000,     3,      HALFBAND,     "noise"),
     ("ignored_bits", ignored_mask(), 4,      HALFBAND,     "tones"),
     ("extremes",     0x7FFFFFFF,     4,      EXTREME,      "extremes"),
+    ("clip_even",    0x7FFFFFFF,     4,      EVEN_GAIN,    "dc_i"),
+    ("clip_odd",     0x7FFFFFFF,     4,      ODD_GAIN,     "dc_q"),
+    ("clip_edges",   0x00000001,     5,      EDGE_COEF,    "edges"),
+    ("clip_pair",    0x0000000B,     2,      PAIR_COEF,    "pair"),
 ]
 
 
@@ -138,6 +218,14 @@
         return multitone(rng, count, tones=8, amplitude=2400, noise=1500)
     if kind == "noise":
         return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count)]
+    if kind == "dc_i":
+        return paths(count, True)
+    if kind == "dc_q":
+        return paths(count, False)
+    if kind == "edges":
+        return edges(count)
+    if kind == "pair":
+        return pair(count)
     return extremes(rng, count)
 
 
@@ -164,6 +252,7 @@
     write(base + ".in.hex", ["%08x" % model.pack(i, q) for i, q in samples])
     write(base + ".out.hex", model.output_lines(result))
     write(base + ".count", ["%08x" % blocks])
+    write(base + ".sat.hex", model.clip_lines(chan))
     return chan
 
 
@@ -172,7 +261,7 @@
     total = model.LevelStats()
     for index, case in enumerate(CASES):
         chan = generate(*case, index)
-        print("%-13s mask %08x  leaves %d" % (case[0], case[1], len(chan.leaves)))
+        print("%-13s mask %08x  leaves %d  clips %08x" % (case[0], case[1], len(chan.leaves), chan.clips))
         for L, stats in enumerate(chan.stats):
             if stats.a_min or stats.a_max:
                 print("    level %d  A %13d .. %12d  sat +%-4d -%-4d ties %d"
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 09:21:32.618640540 +0000
+++ b/model/test_model.py	2026-12-24 09:28:10.226628585 +0000
@@ -119,6 +119,26 @@
     assert set(component(blocks[1][3], 0)) == {-32768}
 
 
+def test_clip_set():
+    # +32767.5 rounds to 32768 and clips, -32768.5 rounds to -32768 and does not
+    row               = [0, 0, 0, 0, 0, 16384]
+    i_values          = [0] * (2 * BLOCK)
+    i_values[28:31]   = [32767, 1, 32767]
+    i_values[284:287] = [-32768, 1, -32768]
+    chan, blocks      = single_node(row, i_values)
+    assert component(blocks[0][2], 0)[20] == 32767
+    assert component(blocks[1][3], 0)[20] == -32768
+    assert chan.block_clips == [0x1, 0x0]
+    assert chan.clips == 0x1
+
+    # Every split node that clips is reported, whether its branches are leaves or not
+    for mask, clips in ((0x0, 0x0), (0x1, 0x1), (0x3, 0x3), (0x7, 0x7)):
+        chan = model.Channelizer(mask, [PLAIN] * 5)
+        chan.run([(32767, -32768)] * (2 * BLOCK))
+        assert chan.clips == clips, hex(mask)
+    assert chan.block_clips == [0x7, 0x3]
+
+
 # -----------------------------------------------------------------------------
 # Tree shape and order
 # -----------------------------------------------------------------------------
