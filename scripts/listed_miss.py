#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# listed_miss.py  Run one of the project's checks whose miss is listed
# -----------------------------------------------------------------------------

# Runs a check of the project that a row of tb/pending lists under a key
# without a colon, and prints its verdict on the last line:
#
#   PASS KEY  the check passed and no row lists it
#   OPEN KEY  the check failed on the listed item alone, and the row holds
#             the measured figure: the count of each FAIL line ("9 of
#             2,982"), or the first group of --figure on the check's output
#
# Exit status 0 for those two, 1 for every other outcome: the check passed
# while a row still lists it (the row must be removed), it failed with no
# row, it failed on a line that the row does not cover, the row's figure is
# not the one measured, or the check did not run to a verdict (an exit
# status other than 0 or 1, a FAIL status with no FAIL line). Exit status 2
# on arguments or a pending list that cannot be read.
#
#   listed_miss.py --key KEY --item REGEX [--figure REGEX] [--pending FILE] -- COMMAND ...

import argparse
import re
import subprocess
import sys

# A figure is a count of a total, as "9 of 2,982"
FIGURE = re.compile(r"\b[0-9][0-9,]*(?:\.[0-9]+)? of [0-9][0-9,]*(?:\.[0-9]+)?\b")


def read_rows(path):
    """Rows of a pending list: key, reason."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                raise ValueError(f"{path}:{number}: a row without a reason: {text}")
            rows[parts[0]] = parts[1]
    return rows


def measured_figures(fails, output, figure):
    """The figures that the row must hold, or None where one is missing."""
    if figure is None:
        found = [FIGURE.search(line) for line in fails]
        if not all(found):
            return None
        return [match.group(0) for match in found]
    match = re.search(figure, output, re.MULTILINE)
    if match is None:
        return None
    return [match.group(1) if match.groups() else match.group(0)]


def verdict(key, item, rows, status, output, pending="tb/pending", figure=None):
    """Verdict word and message for one run of the check."""
    fails = [line for line in output.splitlines() if line.startswith("FAIL")]
    listed = key in rows
    if status == 0:
        if fails:
            return "FAIL", f"exit status 0 with FAIL lines: {fails[0]}"
        if listed:
            return "FAIL", f"the check passed and {pending} still lists it: remove the row"
        return "PASS", "the check passed"
    if status != 1:
        return "FAIL", f"the check did not run to a verdict (exit status {status})"
    if not fails:
        return "FAIL", "exit status 1 without a FAIL line"
    other = [line for line in fails if not re.search(item, line)]
    if other:
        return "FAIL", f"a miss that the row does not cover: {other[0]}"
    if not listed:
        return "FAIL", f"failed and {pending} has no row {key}: {fails[0]}"
    measured = measured_figures(fails, output, figure)
    if measured is None:
        return "FAIL", "no figure in the output: " + (fails[0] if figure is None else figure)
    for value in measured:
        # Whole figures only: 9 of 2,982 is not in 19 of 2,982
        if not re.search(r"(?<![0-9.,])" + re.escape(value) + r"(?![0-9])", rows[key]):
            return "FAIL", f"the figure in the row is not the measured {value}: {rows[key]}"
    return "OPEN", f"listed in {pending}: {rows[key]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--key", required=True, help="the row's key, without a colon")
    parser.add_argument("--item", required=True, help="regular expression that every FAIL line must match")
    parser.add_argument("--figure", help="regular expression whose first group on the output is the figure")
    parser.add_argument("--pending", default="tb/pending", help="the pending list")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the check's command")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("listed_miss.py: no command", file=sys.stderr)
        return 2
    if ":" in args.key:
        print(f"listed_miss.py: key {args.key} has a colon, which names a check of the sign-off command",
              file=sys.stderr)
        return 2
    try:
        rows = read_rows(args.pending)
        re.compile(args.item)
        if args.figure is not None:
            re.compile(args.figure)
    except (OSError, ValueError, re.error) as error:
        print(f"listed_miss.py: {error}", file=sys.stderr)
        return 2

    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(run.stdout)
    word, message = verdict(args.key, args.item, rows, run.returncode, run.stdout, args.pending, args.figure)
    print(f"{word} {args.key}: {message}")
    return 0 if word in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    sys.exit(main())
