# -----------------------------------------------------------------------------
# fill_timing.py  Slack and net capacitance with and without fill
# -----------------------------------------------------------------------------

import argparse
import sys

MODES   = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
PATHS   = ("max", "min")

# Sign-off's corner folders
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Endpoints within this margin of sign-off's worst slack take the fill's
# change; beyond it the margin exceeds any change the flow's lists show
NEAR_NS = 1.0


def read_slack(path, faults):
    slack = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return slack
    for line in lines:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in MODES or fields[1] not in CORNERS or fields[2] not in PATHS:
            faults.append(f"{path}: unparsed line '{line}'")
            continue
        try:
            slack[tuple(fields[:3])] = float(fields[3])
        except ValueError:
            faults.append(f"{path}: unparsed slack '{line}'")
    return slack


def read_endpoints(path, faults):
    slack = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return slack
    for line in lines:
        if not line.strip():
            continue
        fields = line.split(None, 3)
        if len(fields) != 4 or fields[0] not in PATHS or fields[1] not in CORNERS:
            faults.append(f"{path}: unparsed line '{line}'")
            continue
        key = (fields[0], fields[1], fields[3])
        slack[key] = min(slack.get(key, float("inf")), float(fields[2]))
    if not slack:
        faults.append(f"{path}: no endpoints")
    return slack


def read_signoff(path, faults):
    """Worst slack of each endpoint at sign-off, by path type."""
    slack = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return slack
    for line in lines:
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 6 or fields[1] not in PATHS:
            faults.append(f"{path}: unparsed slack line '{line}'")
            continue
        key = (fields[1], fields[5])
        slack[key] = min(slack.get(key, float("inf")), float(fields[4]))
    if not slack:
        faults.append(f"{path}: no slack lines")
    return slack


def read_caps(path, faults):
    names = {}
    caps = {}
    scale = None
    try:
        handle = open(path)
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return caps
    in_names = False
    for line in handle:
        if line.startswith("*C_UNIT"):
            fields = line.split()
            if len(fields) != 3 or fields[2] != "PF":
                faults.append(f"{path}: unparsed unit '{line.strip()}'")
                return caps
            scale = float(fields[1])
        elif line.startswith("*NAME_MAP"):
            in_names = True
        elif line.startswith("*D_NET"):
            in_names = False
            fields = line.split()
            if scale is None:
                faults.append(f"{path}: no *C_UNIT before the nets")
                return caps
            caps[names.get(fields[1], fields[1])] = float(fields[2]) * scale
        elif in_names and line.startswith("*") and " " in line:
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
    if not caps:
        faults.append(f"{path}: no nets")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the run without fill")
    parser.add_argument("--fill", required=True, help="folder of the run with fill")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the same layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = []

    # Worst slack of the flow's extraction without and with fill, and
    # sign-off's slack of each endpoint with the fill's change at that endpoint
    lines.append(f"{'mode':8s} {'corner':6s} {'check':6s} {'flow':>8s} {'flow':>8s} {'change':>8s} "
                 f"{'change':>8s} {'sign-off':>8s} {'sign-off':>8s}  endpoint")
    lines.append(f"{'':8s} {'':6s} {'':6s} {'no fill':>8s} {'fill':>8s} {'near':>8s} "
                 f"{'any':>8s} {'no fill':>8s} {'+change':>8s}")
    for mode in MODES:
        base = read_slack(f"{args.base}/{mode}.txt", faults)
        filled = read_slack(f"{args.fill}/{mode}.txt", faults)
        base_ends = read_endpoints(f"{args.base}/{mode}_endpoints.txt", faults)
        fill_ends = read_endpoints(f"{args.fill}/{mode}_endpoints.txt", faults)
        for corner in CORNERS:
            signoff = read_signoff(f"{args.signoff}/{mode}/{SIGNOFF_CORNERS[corner]}/sta.tsv", faults)
            for path in PATHS:
                key = (mode, corner, path)
                check = "setup" if path == "max" else "hold"
                if key not in base or key not in filled:
                    faults.append(f"{mode} {corner} {check}: flow slack missing")
                    continue
                values = [value for (kind, _), value in signoff.items() if kind == path]
                if not values:
                    faults.append(f"{mode} {corner} {check}: no sign-off slack")
                    continue
                limit = min(values) + NEAR_NS
                near = [(value, name) for (kind, name), value in signoff.items() if kind == path and value < limit]
                worst_change = 0.0
                largest = (0.0, "")
                bound = (float("inf"), "")
                for value, name in near:
                    before = base_ends.get((path, corner, name))
                    after = fill_ends.get((path, corner, name))
                    if before is None or after is None:
                        faults.append(f"{mode} {corner} {check}: endpoint {name} not in the flow's lists")
                        continue
                    worst_change = min(worst_change, after - before)
                    bound = min(bound, (value + after - before, name))
                for (kind, where, name), after in fill_ends.items():
                    before = base_ends.get((kind, where, name))
                    if kind == path and where == corner and before is not None:
                        largest = min(largest, (after - before, name))
                worst_signoff = min(value for value, _ in near)
                lines.append(f"{mode:8s} {corner:6s} {check:6s} {base[key]:8.3f} {filled[key]:8.3f} "
                             f"{worst_change:8.3f} {largest[0]:8.3f} {worst_signoff:8.3f} {bound[0]:8.3f}  {bound[1]}")
                if bound[0] < 0:
                    faults.append(f"{mode} {corner} {check}: sign-off slack with the fill's change "
                                  f"{bound[0]:.3f} ns at {bound[1]}")
                if worst_signoff + NEAR_NS + largest[0] < 0:
                    faults.append(f"{mode} {corner} {check}: a change of {largest[0]:.3f} ns at {largest[1]} "
                                  f"could reach an endpoint beyond the {NEAR_NS} ns window")

    # Capacitance added to the nets of the paths near failing
    for corner in CORNERS:
        base_caps = read_caps(f"{args.base}/extract_{corner}.spef", faults)
        fill_caps = read_caps(f"{args.fill}/extract_{corner}.spef", faults)
        near = set()
        for mode in MODES:
            try:
                for line in open(f"{args.fill}/{mode}_nets.txt"):
                    if line.strip():
                        near.add(line.split(None, 1)[1].strip().replace("\\", ""))
            except OSError as error:
                faults.append(f"{args.fill}/{mode}_nets.txt: {error.strerror}")
        if not base_caps or not fill_caps:
            continue
        missing = [name for name in near if name not in base_caps or name not in fill_caps]
        if missing:
            faults.append(f"{corner}: {len(missing)} nets near failing not in the extraction, first {missing[0]}")
        added = sorted(((fill_caps[name] - base_caps[name], name) for name in near
                        if name in base_caps and name in fill_caps), reverse=True)
        total_base = sum(base_caps.values())
        total_fill = sum(fill_caps.values())
        lines.append("")
        lines.append(f"{corner}: all nets {total_base:.1f} pF without fill, {total_fill:.1f} pF with fill "
                     f"({100 * (total_fill / total_base - 1):+.2f}%)")
        if added:
            worst_added, worst_name = added[0]
            relative = max((fill_caps[name] / base_caps[name] - 1) for _, name in added if base_caps[name] > 0)
            lines.append(f"{corner}: {len(added)} nets near failing, largest addition {1000 * worst_added:.2f} fF "
                         f"({worst_name}), largest share {100 * relative:.1f}%")

    with open(args.report, "w") as out:
        out.write("\n".join(lines + faults) + "\n")
    print("\n".join(lines))
    if faults:
        print("\n".join(faults))
        print(f"fill timing: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print("fill timing: PASS")


if __name__ == "__main__":
    main()
