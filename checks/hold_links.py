#!/usr/bin/env python3
# ============================================================================
# hold_links.py : hold buffers and scan links of a routed layout
# ============================================================================

import argparse
import collections
import os
import statistics
import subprocess
import sys

import gate_sim
from gate_sim import ROOT

TIMEOUT_S = 1800
FIELDS    = ("capture", "launch", "capture_unit", "launch_unit", "capture_gate", "launch_gate",
             "capture_arrival", "launch_arrival", "hold_buffers", "other_buffers", "si_hold_slack")


def fail(message):
    print(f"FAIL hold_links: {message}")
    return 1


def number(text):
    return None if text in ("", "NA") else float(text)


def read_links(path):
    links = []
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            values = line.split()
            if len(values) != len(FIELDS):
                raise gate_sim.CheckError(f"{path}:{line_number}: unparsed line")
            link = dict(zip(FIELDS, values))
            link["hold_buffers"] = int(link["hold_buffers"])
            links.append(link)
    return links


def read_buffers(path):
    total = None
    by_pin = collections.Counter()
    with open(path) as summary:
        for line in summary:
            values = line.split()
            if values[:2] == ["hold", "buffers"]:
                total = int(values[2])
            elif values[:1] == ["pin"] and len(values) == 3:
                kinds = values[1].split("+")
                kind = "SI" if "SI" in kinds else "macro" if "macro" in kinds else \
                       "D" if "D" in kinds else "other"
                by_pin[kind] += int(values[2])
            else:
                raise gate_sim.CheckError(f"{path}: unparsed line '{line.strip()}'")
    if total is None:
        raise gate_sim.CheckError(f"{path}: no count of hold buffers")
    return total, by_pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "dce_shift.sdc"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "hold"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    layout = gate_sim.copy_layout(os.path.abspath(arguments.def_file), build)
    if not gate_sim.routed(layout):
        return fail(f"{arguments.def_file} is not routed")
    print(f"hold_links: {arguments.def_file} at commit {gate_sim.commit()}, {arguments.corner}, "
          f"shift constraints, extracted wires")

    # ------------------------------------------------------------------------
    # Timer session
    # ------------------------------------------------------------------------

    environment = dict(os.environ, HOLD_CORNER=arguments.corner, HOLD_DEF=layout,
                       HOLD_SDC=os.path.abspath(arguments.sdc), HOLD_OUT=build,
                       HOLD_PARASITICS="extract")
    links_file   = os.path.join(build, f"scan_links_{arguments.corner}.txt")
    buffers_file = os.path.join(build, f"hold_buffers_{arguments.corner}.txt")
    for stale in (links_file, buffers_file):
        if os.path.exists(stale):
            os.remove(stale)
    gate_sim.run(["openroad", "-no_init", "-threads", str(arguments.threads), "-exit",
                  os.path.join(ROOT, "checks", "hold_links.tcl")],
                 os.path.join(build, f"hold_links_{arguments.corner}.log"), TIMEOUT_S,
                 environment=environment)

    total, by_pin = read_buffers(buffers_file)
    links = read_links(links_file)
    if not links:
        return fail("no scan link found")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print(f"hold buffers {total:6d}  on scan inputs {by_pin['SI']}, flop data inputs {by_pin['D']}, "
          f"macro inputs {by_pin['macro']}, other pins {by_pin['other']}")
    print(f"scan links   {len(links):6d}")
    print(f"{'links':22s} {'count':>7s} {'buffered':>9s} {'buffers':>8s}")
    for title, group in (("same clock gate", [link for link in links
                                              if link["capture_gate"] == link["launch_gate"]]),
                         ("between clock gates", [link for link in links
                                                  if link["capture_gate"] != link["launch_gate"]])):
        print(f"{title:22s} {len(group):7d} {sum(link['hold_buffers'] > 0 for link in group):9d} "
              f"{sum(link['hold_buffers'] for link in group):8d}")

    skews = collections.defaultdict(lambda: [0, 0, 0])
    for link in links:
        capture, launch = number(link["capture_arrival"]), number(link["launch_arrival"])
        if capture is None or launch is None:
            continue
        row = skews[int((capture - launch) // 5) * 5]
        row[0] += 1
        row[1] += link["hold_buffers"] > 0
        row[2] += link["hold_buffers"]
    print("capture minus launch clock arrival:")
    for low in sorted(skews):
        print(f"  {low:4d} to {low + 5:4d} ps  links {skews[low][0]:6d}  buffered {skews[low][1]:6d}  "
              f"buffers {skews[low][2]:6d}")

    slacks = [number(link["si_hold_slack"]) for link in links if number(link["si_hold_slack"]) is not None]
    if not slacks:
        return fail("no hold slack at any scan input")
    print(f"scan input hold slack: min {min(slacks):.1f} ps, median {statistics.median(slacks):.1f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (gate_sim.CheckError, OSError) as error:
        sys.exit(fail(error))
