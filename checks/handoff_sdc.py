#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : stand-alone hand-off constraints against the committed ones
# ============================================================================

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from handoff_common import ROOT, LIBRARY_CORNERS, CheckError, commit, need, timer

MODES        = ("func", "shift")
TOLERANCE_PS = 1.0
TIMEOUT_S    = 1200
SCRIPT       = os.path.join(ROOT, "checks", "handoff_sdc.tcl")

# Anything that would tie a stand-alone file to sign-off's helper
HELPER_WORDS = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff", re.M)
REFERENCE    = re.compile(r"^# (\w+) reaches (\S+), the register$", re.M)
ARRIVAL_SET  = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")


def fail(message):
    print(f"FAIL handoff_sdc: {message}")
    return 1


def reference_sdc(committed, handoff_text, target):
    """The committed constraints with each budget counted from the register
    that the hand-off file names, so that the timer itself resolves them."""
    registers = dict(REFERENCE.findall(handoff_text))
    if not registers:
        raise CheckError("the hand-off file names no register for its clocks")
    lines = []
    with open(committed) as source:
        for line in source.read().splitlines():
            if re.match(r"^\s*source\s", line):
                continue
            match = ARRIVAL_SET.match(line)
            if match:
                name, clock = match.groups()
                if clock not in registers:
                    raise CheckError(f"the hand-off file names no register for {clock}")
                line = f"set {name} [list -clock {clock} -reference_pin [get_pins {{{registers[clock]}}}]]"
            lines.append(line)
    with open(target, "w") as result:
        result.write("\n".join(lines) + "\n")


def parse(text, log_file):
    """Ports as {name: (direction, state, setup, hold)}, SDC warnings and
    check_setup findings."""
    ports = {}
    for match in re.finditer(r"^PORT (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        name, direction, state, setup, hold = match.groups()
        ports[name] = (direction, state,
                       None if setup == "INF" else float(setup),
                       None if hold == "INF" else float(hold))
    sdc = re.search(r"^BEGIN_SDC$(.*?)^END_SDC$", text, re.M | re.S)
    setup = re.search(r"^BEGIN_CHECK_SETUP$(.*?)^END_CHECK_SETUP$", text, re.M | re.S)
    if not ports or sdc is None or setup is None:
        raise CheckError(f"cannot read the timer's report, see {log_file}")
    warnings = [line.strip() for line in sdc.group(1).splitlines()
                if re.search(r"warning|error", line, re.I)]
    findings = sorted(line.strip() for line in setup.group(1).splitlines() if line.strip())
    helper = re.findall(r"^HELPER (\S+)$", text, re.M)
    return ports, warnings, findings, helper


def compare(mode, corner, handoff, reference):
    """Failures of one hand-off file against the reference timing."""
    problems = []
    ports, warnings, findings, helper = handoff
    reference_ports, _, reference_findings, _ = reference
    for line in warnings:
        problems.append(f"reading the file: {line}")
    for command in helper:
        problems.append(f"the file defines {command}, so it does not stand alone")
    for line in findings:
        if line not in reference_findings:
            problems.append(f"check_setup: {line}")
    if set(ports) != set(reference_ports):
        problems.append(f"port lists differ: {sorted(set(ports) ^ set(reference_ports))[:5]}")
    worst = 0.0
    for name in sorted(set(ports) & set(reference_ports)):
        direction, state, setup, hold = ports[name]
        _, reference_state, reference_setup, reference_hold = reference_ports[name]
        if state != reference_state:
            problems.append(f"{name} is {state}, the committed constraints leave it {reference_state}")
            continue
        for side, value, expected in (("setup", setup, reference_setup), ("hold", hold, reference_hold)):
            if (value is None) != (expected is None):
                problems.append(f"{name} {side} slack {value} against {expected}")
            elif value is not None:
                difference = abs(value - expected)
                worst = max(worst, difference)
                if difference > TOLERANCE_PS:
                    problems.append(f"{name} {side} slack {value:.2f} ps against {expected:.2f} ps")
    return problems, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "flow", "views"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "handoff", "sdc"))
    parser.add_argument("--corners", nargs="+", default=list(LIBRARY_CORNERS))
    parser.add_argument("--threads", type=int, default=3, help="timer sessions at once")
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    print(f"handoff_sdc: {views} at commit {commit()}, tolerance {TOLERANCE_PS} ps")

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    jobs = []
    failures = 0
    try:
        netlist = need(os.path.join(views, "dce.v"))
        spef = need(os.path.join(views, "dce.spef"))
        for corner in arguments.corners:
            for mode in MODES:
                handoff = need(os.path.join(views, f"dce_{mode}_handoff_{corner}.sdc"))
                committed = need(os.path.join(views, f"dce_{mode}.sdc"))
                with open(handoff) as source:
                    text = source.read()
                for match in HELPER_WORDS.finditer(text):
                    failures += fail(f"{os.path.basename(handoff)} holds '{match.group(0).strip()}'")
                reference = os.path.join(build, f"dce_{mode}_reference_{corner}.sdc")
                reference_sdc(committed, text, reference)
                jobs.append((corner, mode, handoff, reference))
    except (CheckError, OSError) as error:
        return fail(error)

    # ------------------------------------------------------------------------
    # Timer sessions
    # ------------------------------------------------------------------------

    def session(corner, mode, role, sdc):
        log_file = os.path.join(build, f"{mode}_{corner}_{role}.log")
        text = timer(SCRIPT, log_file, {
            "HANDOFF_CORNER":  LIBRARY_CORNERS[corner],
            "HANDOFF_NETLIST": netlist,
            "HANDOFF_SPEF":    spef,
            "HANDOFF_SDC":     sdc,
            "HANDOFF_ROLE":    role,
        }, TIMEOUT_S)
        return parse(text, log_file)

    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = {}
        for corner, mode, handoff, reference in jobs:
            results[corner, mode, "handoff"] = pool.submit(session, corner, mode, "handoff", handoff)
            results[corner, mode, "reference"] = pool.submit(session, corner, mode, "reference", reference)

    # ------------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------------

    timed_anywhere = {}
    for corner, mode, _, _ in jobs:
        try:
            handoff = results[corner, mode, "handoff"].result()
            reference = results[corner, mode, "reference"].result()
        except CheckError as error:
            failures += fail(f"{mode} {corner}: {error}")
            continue
        problems, worst = compare(mode, corner, handoff, reference)
        ports = handoff[0]
        states = {state: sum(1 for port in ports.values() if port[1] == state)
                  for state in ("timed", "clock", "constant", "untimed")}
        for name, (_, state, _, _) in ports.items():
            timed_anywhere.setdefault((corner, name), set()).add(state)
        untimed = sorted(name for name, port in ports.items() if port[1] == "untimed")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        print(f"{verdict} handoff_sdc {mode:5s} {corner:7s} {len(ports)} ports: "
              f"{states['timed']} timed, {states['clock']} clocks, {states['constant']} constant, "
              f"{states['untimed']} untimed; slack within {worst:.2f} ps of the committed constraints")
        if untimed:
            print(f"     untimed in {mode}: {' '.join(untimed[:12])}"
                  f"{' ...' if len(untimed) > 12 else ''}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     and {len(problems) - 20} more")

    # Every port must be timed in some mode, unless it is a clock or held.
    for (corner, name), states in sorted(timed_anywhere.items()):
        if states <= {"untimed"}:
            failures += fail(f"{name} is timed in no mode at {corner}")

    if failures:
        print(f"FAIL handoff_sdc: {failures} failures")
        return 1
    print(f"PASS handoff_sdc: {len(jobs)} files stand alone and time their ports as the committed constraints do")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL handoff_sdc: {type(error).__name__}: {error}")
        sys.exit(1)
