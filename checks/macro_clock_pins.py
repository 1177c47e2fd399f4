#!/usr/bin/env python3
# ============================================================================
# macro_clock_pins.py : SRAM clock pin arrivals against release 1.0
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import gate_sim
from gate_sim import ROOT

CORNERS      = ("SS", "TT", "FF")
PINS         = 12
CAP_PS       = 350.0
SS_WINDOW_PS = 15.0
FF_LATER_PS  = 5.0
TIMEOUT_S    = 1200


def fail(message):
    print(f"FAIL macro_clock_pins: {message}")
    return 1


def arrivals(name, def_file, corner, sdc_file, build):
    work = os.path.join(build, name)
    layout = gate_sim.copy_layout(def_file, os.path.join(work, corner))
    environment = dict(os.environ, MACRO_PINS_CORNER=corner, MACRO_PINS_DEF=layout,
                       MACRO_PINS_SDC=sdc_file)
    log_file = os.path.join(work, f"pins_{corner}.log")
    gate_sim.run(["openroad", "-no_init", "-threads", "1", "-exit",
                  os.path.join(ROOT, "checks", "macro_clock_pins.tcl")],
                 log_file, TIMEOUT_S, environment=environment)
    with open(log_file) as log:
        text = log.read()
    count = re.search(r"^PINS (\d+)$", text, re.M)
    if "FAIL" in text or count is None:
        raise gate_sim.CheckError(f"{name} {corner}: no arrivals, see {log_file}")
    found = {pin: float(value) for pin, value in re.findall(r"^ARRIVAL (\S+) (\S+)$", text, re.M)}
    if len(found) != int(count.group(1)):
        raise gate_sim.CheckError(f"{name} {corner}: {count.group(1)} pins but {len(found)} arrivals read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="final DEF of release 1.0")
    parser.add_argument("changed", help="final DEF after the change")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "dce_func.sdc"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "macro_pins"))
    parser.add_argument("--threads", type=int, default=3, help="timer sessions at once")
    arguments = parser.parse_args()

    print(f"macro_clock_pins: {arguments.changed} against {arguments.release} at commit {gate_sim.commit()}")
    jobs = {}
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        for name, def_file in (("release", arguments.release), ("changed", arguments.changed)):
            for corner in CORNERS:
                jobs[name, corner] = pool.submit(arrivals, name, os.path.abspath(def_file), corner,
                                                 os.path.abspath(arguments.sdc),
                                                 os.path.abspath(arguments.build))
    try:
        table = {key: job.result() for key, job in jobs.items()}
    except (gate_sim.CheckError, subprocess.TimeoutExpired, OSError) as error:
        return fail(error)

    pins = sorted(table["release", "SS"])
    failures = 0
    for corner in CORNERS:
        for name in ("release", "changed"):
            if sorted(table[name, corner]) != pins:
                failures += fail(f"{name} {corner}: other macro clock pins than release SS")
    if len(pins) != PINS:
        failures += fail(f"{len(pins)} macro clock pins, not {PINS}")
    if failures:
        return 1

    # ------------------------------------------------------------------------
    # Budget per pin
    # ------------------------------------------------------------------------

    print(f"     {'pin':48s}" + "".join(f" {corner + ' before':>10s} {'after':>7s} {'change':>7s}"
                                      for corner in CORNERS))
    for pin in pins:
        misses = []
        cells = ""
        for corner in CORNERS:
            before = table["release", corner][pin]
            after = table["changed", corner][pin]
            change = after - before
            cells += f" {before:10.1f} {after:7.1f} {change:+7.1f}"
            if after > CAP_PS:
                misses.append(f"{corner} {after:.1f} ps over {CAP_PS:.0f} ps")
        ss_change = table["changed", "SS"][pin] - table["release", "SS"][pin]
        ff_change = table["changed", "FF"][pin] - table["release", "FF"][pin]
        if abs(ss_change) > SS_WINDOW_PS:
            misses.append(f"SS moved {ss_change:+.1f} ps")
        if ff_change > FF_LATER_PS:
            misses.append(f"FF {ff_change:+.1f} ps later")
        verdict = "FAIL" if misses else "PASS"
        failures += bool(misses)
        print(f"{verdict} {pin:48s}{cells}" + (f"  ({', '.join(misses)})" if misses else ""))

    if failures:
        print(f"FAIL macro_clock_pins: {failures} of {len(pins)} pins outside the budget")
        return 1
    print(f"PASS macro_clock_pins: {len(pins)} pins within {SS_WINDOW_PS:.0f} ps at SS, at most "
          f"{FF_LATER_PS:.0f} ps later at FF and under {CAP_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
