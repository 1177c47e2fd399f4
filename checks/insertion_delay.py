#!/usr/bin/env python3
# ============================================================================
# insertion_delay.py : core clock insertion delay per corner
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import gate_sim
from gate_sim import ROOT

LIMIT_PS    = 350.0
CORNERS     = ("SS", "FF", "TT")
TIMEOUT_S   = 1200


def fail(message):
    print(f"FAIL insertion_delay: {message}")
    return 1


def run_corner(corner, def_file, sdc_file, parasitics, log_dir):
    environment = dict(os.environ,
                       INSERTION_CORNER=corner,
                       INSERTION_DEF=def_file,
                       INSERTION_SDC=sdc_file,
                       INSERTION_PARASITICS=parasitics)
    command = ["openroad", "-no_init", "-threads", "1", "-exit",
               os.path.join(ROOT, "checks", "insertion_delay.tcl")]
    log_file = os.path.join(log_dir, f"insertion_{corner}.log")
    with open(log_file, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=environment, timeout=TIMEOUT_S, cwd=ROOT)
    with open(log_file) as log:
        text = log.read()
    return result.returncode, text, log_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="layout after clock tree synthesis or routing")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "dce_func.sdc"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "insertion"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=len(CORNERS), help="corners timed at once")
    arguments = parser.parse_args()

    try:
        layout = gate_sim.copy_layout(os.path.abspath(arguments.def_file), os.path.abspath(arguments.build))
    except (gate_sim.CheckError, OSError) as error:
        return fail(error)
    parasitics = "extract" if gate_sim.routed(layout) else "placement"
    print(f"insertion_delay: {arguments.def_file} at commit {gate_sim.commit()}, parasitics by {parasitics}")

    # ------------------------------------------------------------------------
    # One timer session per corner
    # ------------------------------------------------------------------------

    def session(corner):
        return run_corner(corner, layout, os.path.abspath(arguments.sdc), parasitics, arguments.build)

    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        jobs = {corner: pool.submit(session, corner) for corner in arguments.corners}

    failures = 0
    for corner in arguments.corners:
        try:
            status, text, log_file = jobs[corner].result()
        except subprocess.TimeoutExpired:
            failures += fail(f"{corner}: timer session ran past {TIMEOUT_S} s")
            continue
        except OSError as error:
            failures += fail(f"{corner}: cannot run the timer: {error}")
            continue
        for line in text.splitlines():
            if line.startswith("FAIL"):
                print(line)
        tree = re.search(r"^TREE \S+ buffers (\d+) unbuffered_sinks (\d+) example (\S*)", text, re.M)
        latency = {}
        for match in re.finditer(r"^LATENCY \S+ (\w+) (\d+)(?: (\S+) (\S+) (\S+))?$", text, re.M):
            group, count = match.group(1), int(match.group(2))
            latency[group] = (count, *(float(value) for value in match.groups()[2:])) if count else (0,)
        if status != 0 or tree is None or any(group not in latency for group in ("all", "registers", "fabric")):
            failures += fail(f"{corner}: timer session ended with status {status}, see {log_file}")
            continue

        buffers, unbuffered, example = int(tree.group(1)), int(tree.group(2)), tree.group(3)
        if buffers == 0 or unbuffered > 0:
            failures += fail(f"{corner}: no built clock tree, {unbuffered} sinks reached without a "
                             f"clock buffer (for example {example}), {buffers} clock buffers")
            continue
        if latency.get("macros", (0,))[0] == 0:
            failures += fail(f"{corner}: no macro clock pin on core_clk")
            continue
        if latency["fabric"][0] == 0:
            failures += fail(f"{corner}: no register clock pin on fabric_clk")
            continue

        count, low, high, mean = latency["all"]
        verdict = "PASS" if high <= LIMIT_PS else "FAIL"
        failures += verdict == "FAIL"
        for group in ("registers", "macros", "all"):
            sinks, group_low, group_high, group_mean = latency[group]
            print(f"{verdict if group == 'all' else '    '} insertion_delay {corner:2s} {group:9s} "
                  f"sinks {sinks:6d}  min {group_low:6.1f} ps  max {group_high:6.1f} ps  "
                  f"mean {group_mean:6.1f} ps")
        sinks, group_low, group_high, group_mean = latency["fabric"]
        print(f"     insertion_delay {corner:2s} {'fabric':9s} "
              f"sinks {sinks:6d}  min {group_low:6.1f} ps  max {group_high:6.1f} ps  "
              f"mean {group_mean:6.1f} ps  (fabric_clk, no limit)")
        print(f"     insertion_delay {corner:2s} tree      buffers {buffers}, limit {LIMIT_PS:.0f} ps on core_clk")

    if failures:
        print(f"FAIL insertion_delay: {failures} of {len(arguments.corners)} corners")
        return 1
    print(f"PASS insertion_delay: {len(arguments.corners)} corners within {LIMIT_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL insertion_delay: {type(error).__name__}: {error}")
        sys.exit(1)
