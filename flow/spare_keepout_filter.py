#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_keepout_filter.py  Spare pin keep-outs clear of the tie routes
# -----------------------------------------------------------------------------
#
# Usage: spare_keepout_filter.py FINAL_DEF KEEPOUTS OUT
#
# The tie nets of the spares (spare_*) are routed after the keep-outs come
# off, through the keep-outs' margins. An ECO that puts the keep-outs back
# leaves out those within CLEARANCE of a tie wire or via on their layer, or
# the router takes the tie wires for spacing faults. Every other net was
# routed with all keep-outs in place.

import re
import sys
from collections import defaultdict

CLEARANCE = 330
BUCKET    = 20000


def fail(message):
    sys.exit(f"spare_keepout_filter: {message}")


def via_layers(name):
    match = re.match(r"[Vv]ia(\d)", name)
    if match:
        index = int(match.group(1))
        return [f"Metal{index}", f"Metal{index + 1}"]
    if re.match(r"(?i)topvia1", name):
        return ["Metal5", "TopMetal1"]
    return []


def tie_shapes(def_path):
    shapes = defaultdict(list)
    in_nets = False
    net = None
    layer = None
    last = None
    for line in open(def_path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1)
            layer = None
            continue
        if net is None or not net.startswith("spare_"):
            continue
        match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)(.*)", line)
        if not match:
            continue
        layer = match.group(1)
        rest = match.group(2)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            px = int(x) if x != "*" else points[-1][0]
            py = int(y) if y != "*" else points[-1][1]
            points.append((px, py))
        for first, second in zip(points, points[1:]):
            shapes[layer].append((min(first[0], second[0]), min(first[1], second[1]),
                                  max(first[0], second[0]), max(first[1], second[1])))
        tail = rest.split(")")[-1].split()
        if tail and points:
            for via_layer in via_layers(tail[0]):
                x, y = points[-1]
                shapes[via_layer].append((x, y, x, y))
    return shapes


def main():
    if len(sys.argv) != 4:
        fail("usage: spare_keepout_filter.py FINAL_DEF KEEPOUTS OUT")
    def_path, keepout_path, out_path = sys.argv[1:]
    shapes = tie_shapes(def_path)
    if not shapes:
        fail(f"no routed tie net in {def_path}")

    buckets = defaultdict(list)
    for layer, boxes in shapes.items():
        for box in boxes:
            for bx in range((box[0] - CLEARANCE) // BUCKET, (box[2] + CLEARANCE) // BUCKET + 1):
                for by in range((box[1] - CLEARANCE) // BUCKET, (box[3] + CLEARANCE) // BUCKET + 1):
                    buckets[(layer, bx, by)].append(box)

    kept = 0
    dropped = 0
    with open(out_path, "w") as handle:
        for line in open(keepout_path):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"unparsed keep-out line: {line.strip()}")
            layer = fields[0]
            x0, y0, x1, y1 = (int(value) for value in fields[1:])
            near = False
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    for box in buckets.get((layer, bx, by), []):
                        if (box[0] - CLEARANCE < x1 and box[2] + CLEARANCE > x0
                                and box[1] - CLEARANCE < y1 and box[3] + CLEARANCE > y0):
                            near = True
            if near:
                dropped += 1
                continue
            handle.write(line)
            kept += 1
    print(f"spare keep-outs: {kept} kept, {dropped} dropped beside tie wires "
          f"({sum(len(boxes) for boxes in shapes.values())} tie shapes)")


if __name__ == "__main__":
    main()
