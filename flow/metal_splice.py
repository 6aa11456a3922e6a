#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_splice.py  Routing of changed nets spliced into a DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ROUTING_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpliceError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def read_lines(path):
    with open(path, newline="") as handle:
        return handle.readlines()


def section(lines, name, path):
    """Index range of a DEF section, from its head line to its END line."""
    heads = [index for index, line in enumerate(lines) if line.startswith(name + " ")]
    ends = [index for index, line in enumerate(lines) if line.rstrip() == "END " + name]
    if len(heads) != 1 or len(ends) != 1 or ends[0] < heads[0]:
        raise SpliceError(f"{path}: no single {name} section")
    return heads[0], ends[0]


def net_statements(lines, path):
    """Line range of each statement of the NETS section, by net name."""
    head, end = section(lines, "NETS", path)
    statements = {}
    start = None
    for index in range(head + 1, end):
        text = lines[index].strip()
        if start is None:
            if not text:
                continue
            if not text.startswith("- "):
                raise SpliceError(f"{path}:{index + 1}: net statement expected")
            start = index
        if text.endswith(";"):
            name = lines[start].split()[1]
            if name in statements:
                raise SpliceError(f"{path}:{start + 1}: net {name} appears twice")
            statements[name] = (start, index + 1)
            start = None
    if start is not None:
        raise SpliceError(f"{path}:{start + 1}: net statement without ';'")
    return statements


def split_statement(lines, path, first):
    """Head, routing and tail lines of one net statement, its ';' taken off."""
    last = lines[-1].rstrip("\r\n")
    ending = lines[-1][len(last):]
    if not last.rstrip().endswith(";"):
        raise SpliceError(f"{path}:{first + 1}: statement does not end with ';'")
    lines = lines[:-1] + [last.rstrip()[:-1].rstrip() + ending]
    head, routing, tail = [], [], []
    for offset, line in enumerate(lines):
        text = line.strip()
        if text.startswith(ROUTING_STARTS) or (text.startswith("NEW ") and routing):
            if tail:
                raise SpliceError(f"{path}:{first + offset + 1}: routing after other attributes")
            routing.append(line)
        elif routing or tail:
            if not text.startswith("+ "):
                raise SpliceError(f"{path}:{first + offset + 1}: unread line in the routing")
            tail.append(line)
        else:
            if any(f" {start} " in f" {text} " for start in ROUTING_STARTS):
                raise SpliceError(f"{path}:{first + offset + 1}: routing that starts inside a line")
            head.append(line)
    return head, routing, tail


def join_statement(head, routing, tail):
    lines = head + routing + tail
    last = lines[-1].rstrip("\r\n")
    return lines[:-1] + [last + " ;" + lines[-1][len(last):]]


def connections(head):
    """Pins of a net statement's head, without its attributes."""
    text = " ".join(line.strip() for line in head)
    text = text.split(" + ", 1)[0]
    return sorted(CONNECTION.findall(text))


def via_definitions(lines, path):
    """Text of each via that the DEF itself defines, by name."""
    try:
        head, end = section(lines, "VIAS", path)
    except SpliceError:
        return {}
    definitions = {}
    name = None
    for line in lines[head + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            definitions[name] = ""
        if name is not None:
            definitions[name] += " ".join(text.split()) + " "
        if text.endswith(";"):
            name = None
    return definitions


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

def splice(patched_path, scratch_path, nets_path, out_path):
    patched = read_lines(patched_path)
    scratch = read_lines(scratch_path)
    with open(nets_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SpliceError(f"{nets_path} lists no net")
    if len(set(names)) != len(names):
        raise SpliceError(f"{nets_path} lists a net twice")

    # The scratch DEF must hold the patched DEF's cells exactly
    for name in ("COMPONENTS", "PINS"):
        first, last = section(patched, name, patched_path)
        scratch_first, scratch_last = section(scratch, name, scratch_path)
        if patched[first:last + 1] != scratch[scratch_first:scratch_last + 1]:
            raise SpliceError(f"{name} of {scratch_path} differ from {patched_path}")

    patched_nets = net_statements(patched, patched_path)
    scratch_nets = net_statements(scratch, scratch_path)
    patched_vias = via_definitions(patched, patched_path)
    scratch_vias = via_definitions(scratch, scratch_path)

    replaced = {}
    for name in names:
        if name not in patched_nets:
            raise SpliceError(f"net {name} is not in {patched_path}")
        if name not in scratch_nets:
            raise SpliceError(f"net {name} is not in the NETS of {scratch_path}")
        first, last = patched_nets[name]
        head, _, tail = split_statement(patched[first:last], patched_path, first)
        scratch_first, scratch_last = scratch_nets[name]
        scratch_head, routing, _ = split_statement(scratch[scratch_first:scratch_last], scratch_path, scratch_first)
        if connections(head) != connections(scratch_head):
            raise SpliceError(f"net {name} connects other pins in {scratch_path}")
        if not routing and len(connections(head)) > 1:
            raise SpliceError(f"net {name} is unrouted in {scratch_path}")

        # A via that the scratch DEF defines must be in the patched DEF alike
        for word in " ".join(routing).split():
            if word in scratch_vias and patched_vias.get(word) != scratch_vias[word]:
                raise SpliceError(f"net {name} uses via {word}, which {patched_path} does not define alike")
        replaced[name] = (routing, join_statement(head, routing, tail))

    # Final DEF
    starts = {patched_nets[name][0]: name for name in replaced}
    final = []
    index = 0
    while index < len(patched):
        if index in starts:
            name = starts[index]
            final.extend(replaced[name][1])
            index = patched_nets[name][1]
        else:
            final.append(patched[index])
            index += 1
    with open(out_path, "w", newline="") as handle:
        handle.writelines(final)
    return patched, patched_nets, replaced


# -----------------------------------------------------------------------------
# Check of the written DEF
# -----------------------------------------------------------------------------

def check(out_path, patched, patched_nets, replaced):
    final = read_lines(out_path)
    final_nets = net_statements(final, out_path)
    if set(final_nets) != set(patched_nets):
        raise SpliceError(f"{out_path} holds other nets than the patched DEF")

    # Lines outside the NETS section
    head, end = section(patched, "NETS", "patched DEF")
    final_head, final_end = section(final, "NETS", out_path)
    if patched[:head + 1] != final[:final_head + 1] or patched[end:] != final[final_end:]:
        raise SpliceError(f"{out_path} differs from the patched DEF outside its NETS")

    differing = []
    for name, (first, last) in patched_nets.items():
        final_first, final_last = final_nets[name]
        if name in replaced:
            head, routing, tail = split_statement(final[final_first:final_last], out_path, final_first)
            patched_head, _, patched_tail = split_statement(patched[first:last], "patched DEF", first)
            if routing != replaced[name][0] or head != patched_head or tail != patched_tail:
                differing.append(name)
        elif patched[first:last] != final[final_first:final_last]:
            differing.append(name)
    if differing:
        raise SpliceError(f"{len(differing)} nets differ from what was asked, first {differing[0]}")
    routed_lines = sum(len(routing) for routing, _ in replaced.values())
    print(f"metal_splice: {len(replaced)} nets spliced with {routed_lines} routing lines, "
          f"{len(patched_nets) - len(replaced)} nets unchanged")


def main():
    parser = argparse.ArgumentParser(description="Splices the routing of changed nets from a scratch DEF into a DEF.")
    parser.add_argument("patched_def", help="DEF with the changed nets connected")
    parser.add_argument("scratch_def", help="DEF in which the changed nets were routed")
    parser.add_argument("nets", help="file of the changed nets' names, one a line, as the DEF writes them")
    parser.add_argument("out_def", help="final DEF")
    arguments = parser.parse_args()
    try:
        patched, patched_nets, replaced = splice(arguments.patched_def, arguments.scratch_def,
                                                 arguments.nets, arguments.out_def)
        check(arguments.out_def, patched, patched_nets, replaced)
    except (SpliceError, OSError) as error:
        sys.exit(f"metal_splice: {error}")


if __name__ == "__main__":
    main()
