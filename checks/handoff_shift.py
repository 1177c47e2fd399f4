#!/usr/bin/env python3
# ============================================================================
# handoff_shift.py : shift-mode Liberty views against the routed netlist
# ============================================================================

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from handoff_common import ROOT, LIBRARY_CORNERS, CheckError, commit, need, timer
from handoff_top import block_ports, slacks, wrapper_spef

CORNERS      = ("slow", "typical", "fast")
TOLERANCE_PS = 3.0
TIMEOUT_S    = 1800
SCRIPT       = os.path.join(ROOT, "checks", "handoff_shift.tcl")
NOTES        = os.path.join(ROOT, "doc", "integration.rst")
LAUNCH_CELL  = "DFFHQNx1_ASAP7_75t_R"
CLOCK_PORT   = "core_clk"
LOOSE_PORTS  = {"scan_mode", "fabric_clk"}
GROUPS       = ("scan", "functional")


def fail(message):
    print(f"FAIL handoff_shift: {message}")
    return 1


def shift_budget():
    """Outside budget and period in ps of every port in shift mode, from
    Table 1 of the notes."""
    with open(NOTES) as notes:
        text = notes.read()
    table = re.search(r"Table 1\. Outside budgets.*?\n\n(.*?)\n\n", text, re.S)
    if table is None:
        raise CheckError("no Table 1 of outside budgets in the integration notes")
    rows = re.findall(r"^\s*All ports in shift mode\s+\S+\s+core_clk\s+([\d.]+) (ps|ns) of ([\d.]+) (ps|ns)\s*$",
                      table.group(1), re.M)
    if len(rows) != 1:
        raise CheckError(f"read {len(rows)} shift-mode rows from Table 1 of the notes, not 1")
    budget, budget_unit, period, period_unit = rows[0]
    scale = {"ps": 1.0, "ns": 1000.0}
    return float(budget) * scale[budget_unit], float(period) * scale[period_unit]


def wrapper(ports, budget, verilog, table):
    """A top with a register outside every port of the block but its clock,
    scan_mode and fabric_clk. Returns {port bit: (net, pin)}."""
    top_ports = ["core_clk", "core_outside_clk", "data_in"]
    declarations = [f"  input {name};" for name in top_ports]
    connections = []
    cells = []
    records = []
    outside = {}
    for name, direction, width in ports:
        if name == CLOCK_PORT:
            connections.append(f".{name}({name})")
            continue
        if name in LOOSE_PORTS:
            top_ports.append(name)
            declarations.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
            connections.append(f".{name}({name})")
            continue
        group = "scan" if name.startswith("scan_") else "functional"
        bits = [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
        nets = []
        for bit in bits:
            net = re.sub(r"\[(\d+)\]", r"_\1", bit)
            nets.append(net)
            declarations.append(f"  wire {net};")
            if direction == "input":
                cell = f"launch_{group}_{net}"
                cells.append(f"  {LAUNCH_CELL} {cell} (.CLK(core_outside_clk), .D(data_in), .QN({net}));")
                outside[bit] = (net, f"{cell}:QN O")
            else:
                cell = f"capture_{group}_{net}"
                cells.append(f"  {LAUNCH_CELL} {cell} (.CLK(core_outside_clk), .D({net}), .QN());")
                outside[bit] = (net, f"{cell}:D I")
            records.append(f"{bit} {direction} {group} {budget:g} {cell}")
        bus = nets[0] if width == 1 else "{" + ", ".join(reversed(nets)) + "}"
        connections.append(f".{name}({bus})")
    if not any(record.split()[2] == "scan" for record in records):
        raise CheckError("the block has no scan ports")
    text = [f"module dce_handoff_shift ({', '.join(top_ports)});"]
    text += declarations
    text.append("  dce u_dce (" + ",\n    ".join(connections) + ");")
    text += cells
    text.append("endmodule")
    with open(verilog, "w") as result:
        result.write("\n".join(text) + "\n")
    with open(table, "w") as result:
        result.write("\n".join(records) + "\n")
    return outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "flow", "views"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "handoff", "shift"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=3, help="timer sessions at once")
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    print(f"handoff_shift: {views} at commit {commit()}, tolerance {TOLERANCE_PS} ps")

    try:
        netlist = need(os.path.join(views, "dce.v"))
        spef = need(os.path.join(views, "dce.spef"))
        views_lib = {corner: need(os.path.join(views, f"dce_shift_{corner}.lib")) for corner in arguments.corners}
        budget, period = shift_budget()
        verilog = os.path.join(build, "dce_handoff_shift.v")
        table = os.path.join(build, "ports.txt")
        ports = block_ports(netlist)
        outside = wrapper(ports, budget, verilog, table)
        kept = set()
        for name, _, width in ports:
            if name == CLOCK_PORT or name in LOOSE_PORTS:
                kept.update([f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name])
        top_spef = os.path.join(build, "dce_handoff_shift.spef")
        aliases = wrapper_spef(spef, outside, kept, top_spef)
    except (CheckError, OSError) as error:
        return fail(error)
    scan_bits = sorted(bit for bit in outside if bit.startswith("scan_"))
    print(f"handoff_shift: {len(outside)} port bits with a register outside, {len(scan_bits)} of them scan, "
          f"{budget:g} ps of {period:g} ps outside from Table 1 of the notes, "
          f"{len(aliases)} joined to another port in the netlist")

    # ------------------------------------------------------------------------
    # Timer sessions: the netlist first, for the insertion delay
    # ------------------------------------------------------------------------

    def session(corner, block, settings):
        log_file = os.path.join(build, f"{block}_{corner}.log")
        environment = {
            "HANDOFF_CORNER":  LIBRARY_CORNERS[corner],
            "HANDOFF_BLOCK":   block,
            "HANDOFF_WRAPPER": verilog,
            "HANDOFF_PORTS":   table,
            "HANDOFF_PERIOD":  f"{period:g}",
            "HANDOFF_REPORT":  os.path.join(build, f"{block}_{corner}_paths.rpt"),
        }
        environment.update(settings)
        text = timer(SCRIPT, log_file, environment, TIMEOUT_S)
        return text, log_file

    failures = 0
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        netlist_jobs = {corner: pool.submit(session, corner, "netlist",
                                            {"HANDOFF_NETLIST": netlist, "HANDOFF_SPEF": top_spef})
                        for corner in arguments.corners}
        liberty_jobs = {}
        for corner in arguments.corners:
            try:
                text, log_file = netlist_jobs[corner].result()
                insertion = re.findall(r"^INSERTION core_clk (\d+) (\S+)$", text, re.M)
                if len(insertion) != 1:
                    raise CheckError(f"no insertion delay in {log_file}")
                results[corner, "netlist"] = slacks(text, log_file)
                bare = re.search(r"^PARASITICS (\d+)$", text, re.M)
                if bare is None:
                    raise CheckError(f"no parasitics count in {log_file}")
                if int(bare.group(1)):
                    failures += fail(f"{corner}: {bare.group(1)} loaded nets without parasitics, see {log_file}")
                registers, mean = insertion[0]
                print(f"handoff_shift: {corner} netlist, mean insertion core_clk {float(mean):.1f} ps "
                      f"over {registers} registers")
            except CheckError as error:
                failures += fail(f"{corner} netlist: {error}")
                continue
            liberty_jobs[corner] = pool.submit(session, corner, "liberty", {
                "HANDOFF_LIBERTY": views_lib[corner],
                "HANDOFF_CORE_INSERTION": mean,
            })
        for corner, job in liberty_jobs.items():
            try:
                text, log_file = job.result()
                results[corner, "liberty"] = slacks(text, log_file)
            except CheckError as error:
                failures += fail(f"{corner} liberty: {error}")

    # ------------------------------------------------------------------------
    # Worst slack per group, view against netlist
    # ------------------------------------------------------------------------

    names = {"scan": "scan_en, scan_in, scan_out", "functional": "other ports"}
    print(f"{'corner':7s} {'ports':27s} {'check':6s} {'netlist':>9s} {'view':>9s} {'diff':>7s}")
    for corner in arguments.corners:
        if (corner, "netlist") not in results or (corner, "liberty") not in results:
            continue
        reference = results[corner, "netlist"]
        view = results[corner, "liberty"]
        for group in GROUPS:
            for index, check in ((1, "setup"), (2, "hold")):
                row = []
                for side in (reference, view):
                    values = [slack[index] for slack in side.values()
                              if slack[0] == group and slack[index] is not None]
                    row.append(min(values) if values else None)
                if row[0] is None or row[1] is None:
                    failures += fail(f"{corner} {group} {check}: no timed port")
                    continue
                print(f"{corner:7s} {names[group]:27s} {check:6s} {row[0]:9.1f} {row[1]:9.1f} "
                      f"{row[1] - row[0]:+7.1f}")

        # Every scan port must be timed on both sides, in both checks.
        misses = []
        for bit in scan_bits:
            for index, check in ((1, "setup"), (2, "hold")):
                if reference.get(bit, (None, None, None))[index] is None:
                    misses.append((float("inf"), f"{bit} {check} is not timed in the netlist"))

        largest = {"setup": (0.0, ""), "hold": (0.0, "")}
        for name, (group, setup, hold) in reference.items():
            theirs = view.get(name)
            if theirs is None:
                misses.append((float("inf"), f"{name} has no slack through the timing view"))
                continue
            for check, mine, expected in (("setup", theirs[1], setup), ("hold", theirs[2], hold)):
                if (mine is None) != (expected is None):
                    misses.append((float("inf"), f"{name} {check} is timed through one model only"))
                elif mine is not None:
                    difference = abs(mine - expected)
                    if difference >= largest[check][0]:
                        largest[check] = (difference, name)
                    if difference > TOLERANCE_PS:
                        misses.append((difference, f"{name} {check}: view {mine:.1f} ps, "
                                                   f"netlist {expected:.1f} ps ({mine - expected:+.1f})"))
        failures += len(misses)
        verdict = "FAIL" if misses else "PASS"
        print(f"{verdict} handoff_shift {corner}: {len(reference)} port bits, "
              f"{len(misses)} with a slack more than {TOLERANCE_PS} ps apart or untimed; largest difference "
              f"setup {largest['setup'][0]:.2f} ps ({largest['setup'][1]}), "
              f"hold {largest['hold'][0]:.2f} ps ({largest['hold'][1]})")
        for _, text in sorted(misses, reverse=True)[:10]:
            print(f"     {text}")
        if len(misses) > 10:
            print(f"     and {len(misses) - 10} more")

    if failures:
        print(f"FAIL handoff_shift: {failures} failures")
        return 1
    print(f"PASS handoff_shift: every port's shift-mode slack through the timing views within {TOLERANCE_PS} ps "
          f"of the netlist with its parasitics")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL handoff_shift: {type(error).__name__}: {error}")
        sys.exit(1)
