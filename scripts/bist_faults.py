#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bist_faults.py  Memory self-test runs against injected SRAM faults
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shlex
import signal
import subprocess
import sys
import time

# -----------------------------------------------------------------------------
# Macros and registers
# -----------------------------------------------------------------------------

WORDS = 256

MACROS = (
    ("u_level_bank0.u_macro", 32),
    ("u_level_bank1.u_macro", 32),
    ("u_level_bank2.u_macro", 32),
    ("u_level_bank3.u_macro", 32),
    ("u_state_bank0.u_macro", 64),
    ("u_state_bank1.u_macro", 64),
)

STATUS_DONE = 1 << 1
STATUS_FAIL = 1 << 2

# Elements 1 to 5 read every address once, in each of seven backgrounds
READS_PER_MACRO = 7 * 5 * WORDS

PARAMETERS = {
    "stuck0":             ("addr", "bit"),
    "stuck1":             ("addr", "bit"),
    "transition":         ("addr", "bit", "edge"),
    "bit_coupling":       ("addr", "bit", "aggressor_bit", "edge"),
    "bit_state_coupling": ("addr", "bit", "aggressor_bit", "state", "value"),
    "word_coupling":      ("addr", "bit", "aggressor_addr", "aggressor_bit", "edge"),
    "decoder":            ("addr", "target"),
}

EDGES = ("rise", "fall", "both")

# -----------------------------------------------------------------------------
# March C- model
# -----------------------------------------------------------------------------

# Direction and operations of elements 0 to 5
MARCH = (
    (+1, ("w0",)),
    (+1, ("r0", "w1")),
    (+1, ("r1", "w0")),
    (-1, ("r0", "w1")),
    (-1, ("r1", "w0")),
    (+1, ("r0",)),
)


def background(number, address, width):
    value = 0
    for bit in range(width):
        if number == 0:
            level = 0
        elif number == 1:
            level = (bit ^ address) & 1
        else:
            level = (bit >> (number - 1)) & 1
        value |= level << bit
    return value


class FaultyArray:
    """Words as value and known-bit mask; a cell changes only from a known value."""

    def __init__(self, width, kind, parameters):
        self.full = (1 << width) - 1
        self.value = [0] * WORDS
        self.known = [0] * WORDS
        self.kind = kind
        self.parameters = parameters
        edge = parameters.get("edge", "both")
        self.on_rise = edge in ("rise", "both")
        self.on_fall = edge in ("fall", "both")

    def word_of(self, address):
        if self.kind == "decoder" and address == self.parameters["addr"]:
            return self.parameters["target"]
        return address

    def changes(self, old_value, old_known, new_value, bit):
        if not (old_known >> bit) & 1:
            return False
        before = (old_value >> bit) & 1
        after = (new_value >> bit) & 1
        return (self.on_rise and before == 0 and after == 1) or (self.on_fall and before == 1 and after == 0)

    def write(self, address, data):
        word = self.word_of(address)
        old_value = self.value[word]
        old_known = self.known[word]
        new_value = data
        fault = self.parameters
        if self.kind != "decoder" and word == fault["addr"]:
            mask = 1 << fault["bit"]
            if self.kind == "stuck0":
                new_value &= ~mask
            elif self.kind == "stuck1":
                new_value |= mask
            elif self.kind == "transition" and self.changes(old_value, old_known, data, fault["bit"]):
                new_value = (new_value & ~mask) | (old_value & mask)
            elif self.kind == "bit_coupling" and self.changes(old_value, old_known, data, fault["aggressor_bit"]):
                new_value ^= mask
            elif self.kind == "bit_state_coupling" and (data >> fault["aggressor_bit"]) & 1 == fault["state"]:
                new_value = (new_value & ~mask) | (fault["value"] << fault["bit"])
        self.value[word] = new_value
        self.known[word] = self.full
        if (self.kind == "word_coupling" and word == fault["aggressor_addr"]
                and self.changes(old_value, old_known, new_value, fault["aggressor_bit"])):
            self.value[fault["addr"]] ^= 1 << fault["bit"]

    def read(self, address):
        word = self.word_of(address)
        value = self.value[word]
        known = self.known[word]
        fault = self.parameters
        if self.kind in ("stuck0", "stuck1") and word == fault["addr"]:
            mask = 1 << fault["bit"]
            value = (value | mask) if self.kind == "stuck1" else (value & ~mask)
            known |= mask
        return value, known


def first_failure(width, kind, parameters):
    """(address, background, element) of the first failing read, or None."""
    array = FaultyArray(width, kind, parameters)
    for number in range(7):
        patterns = [background(number, address, width) for address in range(WORDS)]
        for element, (direction, operations) in enumerate(MARCH):
            addresses = range(WORDS) if direction > 0 else range(WORDS - 1, -1, -1)
            for address in addresses:
                for operation in operations:
                    word = patterns[address] if operation[1] == "0" else patterns[address] ^ array.full
                    if operation[0] == "w":
                        array.write(address, word)
                        continue
                    value, known = array.read(address)
                    if known != array.full:
                        raise ValueError(f"read of unwritten bits at address {address}")
                    if value != word:
                        return address, number, element
    return None


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, macro, kind, parameters, expected):
        self.name = name
        self.macro = macro
        self.kind = kind
        self.parameters = parameters
        self.expected = expected

    def plusargs(self):
        words = [f"+sram_fault={self.kind}", f"+sram_fault_scope={MACROS[self.macro][0]}"]
        for key, value in self.parameters.items():
            words.append(f"+sram_fault_{key}={value}")
        return words

    def fault_text(self):
        return self.kind + " " + ",".join(f"{key}={value}" for key, value in self.parameters.items())


def parse_number(text):
    return int(text, 0)


def read_cases(path):
    cases = []
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            where = f"{path}:{number}"
            if len(fields) != 9:
                errors.append(f"{where}: {len(fields)} fields, 9 wanted")
                continue
            name, macro, kind, parameter_text = fields[:4]
            try:
                macro = int(macro)
                if not 0 <= macro < len(MACROS):
                    raise ValueError(f"macro {macro}")
                if kind not in PARAMETERS:
                    raise ValueError(f"fault {kind}")
                parameters = {}
                for item in parameter_text.split(","):
                    key, value = item.split("=", 1)
                    parameters[key] = value if key == "edge" else parse_number(value)
                if set(parameters) != set(PARAMETERS[kind]):
                    raise ValueError(f"parameters {sorted(parameters)} for {kind}, "
                                     f"{sorted(PARAMETERS[kind])} wanted")
                if "edge" in parameters and parameters["edge"] not in EDGES:
                    raise ValueError(f"edge {parameters['edge']}")
                limits = {"addr": WORDS, "aggressor_addr": WORDS, "target": WORDS, "bit": MACROS[macro][1],
                          "aggressor_bit": MACROS[macro][1], "state": 2, "value": 2}
                for key, limit in limits.items():
                    if key in parameters and not 0 <= parameters[key] < limit:
                        raise ValueError(f"{key}={parameters[key]} out of range")
                pairs = (("addr", "aggressor_addr"), ("bit", "aggressor_bit"), ("addr", "target"))
                if kind == "word_coupling":
                    pairs = pairs[:1]
                for victim, aggressor in pairs:
                    if aggressor in parameters and parameters[victim] == parameters[aggressor]:
                        raise ValueError(f"{victim} and {aggressor} are one")
                mask = parse_number(fields[4])
                if mask == 0:
                    if fields[5:] != ["-", "-", "-", "-"]:
                        raise ValueError("a case found by no compare takes '-' for its failure fields")
                    expected = (0, None)
                else:
                    expected = (mask, tuple(int(field) for field in fields[5:]))
            except ValueError as error:
                errors.append(f"{where}: {error}")
                continue
            if any(case.name == name for case in cases):
                errors.append(f"{where}: case {name} listed twice")
            cases.append(Case(name, macro, kind, parameters, expected))
    return cases, errors


def model_result(case):
    width = MACROS[case.macro][1]
    found = first_failure(width, case.kind, case.parameters)
    if found is None:
        return (0, None)
    address, number, element = found
    return (1 << case.macro, (case.macro, address, number, element))


def result_text(result):
    mask, failure = result
    if failure is None:
        return f"MACRO_FAIL 0x{mask:02x} no failing compare"
    macro, address, number, element = failure
    return f"MACRO_FAIL 0x{mask:02x} MACRO {macro} ADDR {address} BACKGROUND {number} ELEMENT {element}"


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

RESULT_LINE = re.compile(r"^MBIST_RESULT status=0x([0-9a-fA-FxXzZ]{8}) fail=0x([0-9a-fA-FxXzZ]{8})\s*$", re.M)
READS_LINE = re.compile(r"^MBIST_READS counts=([0-9,]+) sums=([0-9a-fA-FxXzZ,]+)\s*$", re.M)
ARMED_LINE = re.compile(r"^SRAM_FAULT_ARMED (\S+) ", re.M)


def simulate(command, files, plusargs, log_path, timeout):
    words = [files if word == "{files}" else word for word in shlex.split(command)] + plusargs
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in words) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(words, stdout=log, stderr=subprocess.STDOUT, cwd=os.path.dirname(log_path),
                                       start_new_session=True)
        except OSError as error:
            return f"not started: {error}", "not started", 0.0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = f"time-out after {timeout:.0f} s"
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        text = log.read()
    return text, status, seconds


def parse_run(text, status):
    """Register values and read sums of a run, or a list of problems."""
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if "SRAM_FAULT_ERROR" in text:
        problems.extend(line for line in text.splitlines() if line.startswith("SRAM_FAULT_ERROR"))
    for word in ("MBIST_ERROR", "MBIST_TIMEOUT"):
        problems.extend(line.strip() for line in text.splitlines() if word in line)
    results = RESULT_LINE.findall(text)
    reads = READS_LINE.findall(text)
    if len(results) != 1:
        problems.append(f"{len(results)} MBIST_RESULT lines")
        return None, problems
    status_text, fail_text = results[0]
    if re.search(r"[xXzZ]", status_text + fail_text):
        problems.append(f"unknown bits: status=0x{status_text} fail=0x{fail_text}")
        return None, problems
    run = {"status": int(status_text, 16), "fail": int(fail_text, 16), "armed": ARMED_LINE.findall(text)}
    if len(reads) != 1:
        problems.append(f"{len(reads)} MBIST_READS lines")
    else:
        run["counts"] = [int(count) for count in reads[0][0].split(",")]
        run["sums"] = reads[0][1].split(",")
    return run, problems


def register_values(result):
    mask, failure = result
    status = STATUS_DONE | (mask << 8) | (STATUS_FAIL if mask else 0)
    if failure is None:
        return status, 0
    macro, address, number, element = failure
    return status, macro | (address << 8) | (number << 16) | (element << 20)


def compare(expected, run):
    """Mismatches between the expected result and the registers read."""
    status, fail = register_values(expected)
    problems = []
    seen_mask = (run["status"] >> 8) & 0x3F
    fields = (
        ("MBSTATUS", status, run["status"], 0xFFFFFFFF),
        ("MACRO_FAIL", status >> 8, seen_mask, 0x3F),
        ("MACRO", fail, run["fail"], 0x7),
        ("ADDR", fail >> 8, run["fail"] >> 8, 0xFF),
        ("BACKGROUND", fail >> 16, run["fail"] >> 16, 0x7),
        ("ELEMENT", fail >> 20, run["fail"] >> 20, 0x7),
        ("MBFAIL", fail, run["fail"], 0xFFFFFFFF),
    )
    for name, wanted, seen, mask in fields:
        if (wanted & mask) != (seen & mask):
            width = 8 if mask == 0xFFFFFFFF else 2
            if name in ("ADDR", "BACKGROUND", "ELEMENT", "MACRO"):
                problems.append(f"{name} expected {wanted & mask} seen {seen & mask}")
            else:
                problems.append(f"{name} expected 0x{wanted & mask:0{width}x} seen 0x{seen & mask:0{width}x}")
    return problems


def seen_text(run):
    mask = (run["status"] >> 8) & 0x3F
    fail = run["fail"]
    return (f"MBSTATUS 0x{run['status']:08x} MBFAIL 0x{fail:08x} (MACRO_FAIL 0x{mask:02x} MACRO {fail & 7} "
            f"ADDR {(fail >> 8) & 0xFF} BACKGROUND {(fail >> 16) & 7} ELEMENT {(fail >> 20) & 7})")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Memory self-test against injected SRAM faults")
    parser.add_argument("cases", help="case file")
    parser.add_argument("--command", help="simulator command, with {files} for the file list")
    parser.add_argument("--kit-files", help="file list with the PDK's SRAM models")
    parser.add_argument("--model-files", help="file list with the fault model")
    parser.add_argument("--work", help="folder for the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a run")
    parser.add_argument("--derive", action="store_true",
                        help="print the March C- model's result for every case and run nothing")
    arguments = parser.parse_args()

    cases, errors = read_cases(arguments.cases)
    for error in errors:
        print(f"FAIL case file: {error}")

    if arguments.derive:
        for case in cases:
            mask, failure = model_result(case)
            columns = ["-"] * 4 if failure is None else [str(value) for value in failure]
            parameters = ",".join(f"{key}={value}" for key, value in case.parameters.items())
            print(f"{case.name:<20}{case.macro:<6}{case.kind:<19}{parameters:<62}0x{mask:02x} "
                  f"{columns[0]:<6}{columns[1]:<5}{columns[2]:<3}{columns[3]}")
        return 1 if errors else 0

    for name in ("command", "kit_files", "model_files", "work"):
        if not getattr(arguments, name):
            parser.error(f"--{name.replace('_', '-')} is needed")
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    for path in (arguments.kit_files, arguments.model_files):
        if not os.path.isfile(path):
            print(f"FAIL  file list {path} missing")
            return 1
    if not cases:
        print(f"FAIL  {arguments.cases}: no cases")
        return 1

    checks = 1
    failures = 1 if errors else 0

    # Expected values against the model
    table_ok = not errors
    for case in cases:
        derived = model_result(case)
        if derived != case.expected:
            table_ok = False
            print(f"FAIL  {case.name}: the case file gives {result_text(case.expected)}, "
                  f"the March C- model {result_text(derived)}")
    if not table_ok and not errors:
        failures += 1

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    kit_files = os.path.abspath(arguments.kit_files)
    model_files = os.path.abspath(arguments.model_files)

    runs = [("reference_kit", kit_files, []), ("reference_model", model_files, [])]
    runs += [(case.name, model_files, case.plusargs()) for case in cases]

    start = time.monotonic()
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(simulate, arguments.command, files, plusargs,
                               os.path.join(work, f"{name}.log"), arguments.timeout): name
                   for name, files, plusargs in runs}
        for future in concurrent.futures.as_completed(futures):
            outcomes[futures[future]] = future.result()
    wall = time.monotonic() - start

    # Fault-free runs: no failure, every read, and known read data
    references = {}
    for name in ("reference_kit", "reference_model"):
        text, status, seconds = outcomes[name]
        run, problems = parse_run(text, status)
        if run is not None:
            problems += compare((0, None), run)
            if run["armed"]:
                problems.append(f"fault armed in {', '.join(run['armed'])}")
            if "counts" in run:
                for macro, count in enumerate(run["counts"]):
                    if count != READS_PER_MACRO:
                        problems.append(f"macro {macro}: {count} reads, {READS_PER_MACRO} expected")
                for macro, value in enumerate(run["sums"]):
                    if re.search(r"[xXzZ]", value):
                        problems.append(f"macro {macro}: unknown read data (sum {value})")
        references[name] = run
        checks += 1
        failures += bool(problems)
        detail = "; ".join(problems) if problems else seen_text(run)
        print(f"{'FAIL' if problems else 'PASS'}  {name:<24} no fault  {detail}  {seconds:.1f} s")

    # Both models give the same registers and read data
    kit, model = references["reference_kit"], references["reference_model"]
    checks += 1
    if kit is None or model is None or "sums" not in kit or "sums" not in model:
        failures += 1
        print("FAIL  fault model against the PDK's model: a fault-free run gave no read data")
    else:
        same = all(kit[key] == model[key] for key in ("status", "fail", "counts", "sums"))
        failures += not same
        print(f"{'PASS' if same else 'FAIL'}  fault model against the PDK's model: "
              f"reads {','.join(map(str, model['counts']))} sums {','.join(model['sums'])}"
              + ("" if same else f", PDK's model reads {','.join(map(str, kit['counts']))} "
                                 f"sums {','.join(kit['sums'])}"))

    # Fault runs
    by_kind = {}
    for case in cases:
        text, status, seconds = outcomes[case.name]
        run, problems = parse_run(text, status)
        if run is not None:
            scope = "." + MACROS[case.macro][0] + ".u_array"
            if len(run["armed"]) != 1 or not run["armed"][0].endswith(scope):
                problems.append(f"fault armed in {run['armed'] or 'no instance'}, one instance ending {scope} wanted")
            problems += compare(case.expected, run)
        checks += 1
        failures += bool(problems)
        tally = by_kind.setdefault(case.kind, [0, 0])
        tally[0] += not problems
        tally[1] += 1
        detail = "; ".join(problems) if problems else seen_text(run)
        print(f"{'FAIL' if problems else 'PASS'}  {case.name:<24} macro {case.macro}  {case.fault_text():<50} "
              f"{detail}  {seconds:.1f} s")

    print("SUMMARY by fault: " + ", ".join(f"{kind} {passed} of {total}" for kind, (passed, total) in by_kind.items()))
    print(f"SUMMARY {checks - failures} of {checks} checks passed, {failures} failed, {len(runs)} runs "
          f"in {wall:.0f} s with {arguments.jobs} jobs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
