#!/usr/bin/env python3
# ============================================================================
# handoff_top.py : Liberty views against the routed netlist at a top level
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from handoff_common import ROOT, LIBRARY_CORNERS, CheckError, commit, need, timer

CORNERS      = ("slow", "typical", "fast")
TOLERANCE_PS = 3.0
TIMEOUT_S    = 1800
SCRIPT       = os.path.join(ROOT, "checks", "handoff_top.tcl")
NOTES        = os.path.join(ROOT, "doc", "integration.rst")
LAUNCH_CELL  = "DFFHQNx1_ASAP7_75t_R"
CLOCK_PORTS  = {"core_clk", "fabric_clk"}
LOOSE_PORTS  = {"core_rst_n", "fabric_rst_n", "scan_mode", "scan_en", "scan_in", "scan_out"}


def fail(message):
    print(f"FAIL handoff_top: {message}")
    return 1


def budgets():
    """Port patterns, edge and budget in ps from Table 1 of the notes."""
    with open(NOTES) as notes:
        text = notes.read()
    table = re.search(r"Table 1\. Outside budgets.*?\n\n(.*?)\n\n", text, re.S)
    if table is None:
        raise CheckError("no Table 1 of outside budgets in the integration notes")
    found = []
    for line in table.group(1).splitlines():
        match = re.match(r"\s*((?:``\S+``,?\s*)+)\s+(north|east|west)\s+(\w+)\s+([\d.]+) (ps|ns) of", line)
        if match is None:
            continue
        patterns = re.findall(r"``(\S+)``", match.group(1))
        value = float(match.group(4)) * (1000.0 if match.group(5) == "ns" else 1.0)
        found.append((patterns, match.group(2), value))
    if len(found) != 3:
        raise CheckError(f"read {len(found)} rows of budgets from Table 1 of the notes, not 3")
    return found


def block_ports(netlist):
    """(name, direction, width) of module dce, from the netlist's header."""
    ports = []
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(3), match.group(1), int(match.group(2) or 0) + 1))
            elif re.match(r"\s*wire\b", line):
                break
    if not ports:
        raise CheckError(f"no ports found in {netlist}")
    return ports


def wrapper(ports, rows, verilog, table):
    """A top with a register outside each interface port of the block. The
    other ports stay ports of the top. Returns {port bit: (net, pin)}."""
    top_ports = ["core_clk", "fabric_clk", "core_outside_clk", "fabric_outside_clk", "data_in"]
    declarations = [f"  input {name};" for name in top_ports]
    connections = []
    cells = []
    records = []
    outside = {}
    for name, direction, width in ports:
        if name in CLOCK_PORTS:
            connections.append(f".{name}({name})")
            continue
        if name in LOOSE_PORTS:
            top_ports.append(name)
            declarations.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
            connections.append(f".{name}({name})")
            continue
        row = [row for row in rows if any(fnmatch.fnmatch(name, pattern) for pattern in row[0])]
        if len(row) != 1:
            raise CheckError(f"port {name} has {len(row)} budgets in Table 1 of the notes")
        _, edge, budget = row[0]
        clock = "fabric_outside_clk" if edge == "west" else "core_outside_clk"
        bits = [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
        nets = []
        for bit in bits:
            net = re.sub(r"\[(\d+)\]", r"_\1", bit)
            nets.append(net)
            declarations.append(f"  wire {net};")
            if direction == "input":
                cell = f"launch_{edge}_{net}"
                cells.append(f"  {LAUNCH_CELL} {cell} (.CLK({clock}), .D(data_in), .QN({net}));")
                outside[bit] = (net, f"{cell}:QN O")
            else:
                cell = f"capture_{edge}_{net}"
                cells.append(f"  {LAUNCH_CELL} {cell} (.CLK({clock}), .D({net}), .QN());")
                outside[bit] = (net, f"{cell}:D I")
            records.append(f"{bit} {direction} {edge} {budget:g} {cell}")
        bus = nets[0] if width == 1 else "{" + ", ".join(reversed(nets)) + "}"
        connections.append(f".{name}({bus})")
    text = [f"module dce_handoff_top ({', '.join(top_ports)});"]
    text += declarations
    text.append("  dce u_dce (" + ",\n    ".join(connections) + ");")
    text += cells
    text.append("endmodule")
    with open(verilog, "w") as result:
        result.write("\n".join(text) + "\n")
    with open(table, "w") as result:
        result.write("\n".join(records) + "\n")
    return outside


def wrapper_spef(spef, outside, kept, target):
    """The block's parasitics, renamed into the top. A port net of an
    interface becomes the top's net, with the outside register's pin where
    the port was, so the timer sees the whole wire from that register on.
    The nets of the ports in kept are the top's own port nets."""
    nodes = {bit: pin.split()[0] for bit, (_, pin) in outside.items()}
    sections = {"*NAME_MAP", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END"}
    renamed = {}
    section = ""
    with open(spef) as source, open(target, "w") as result:
        for line in source:
            words = line.split()
            head = words[0] if words else ""
            if head in sections:
                section = head

            if section == "*NAME_MAP" and len(words) == 2 and head[1:].isdigit():
                name = words[1]
                if name in outside:
                    name = outside[name][0]
                elif name not in kept:
                    name = "u_dce/" + name
                renamed[head] = name
                result.write(f"{head} {name}\n")
            elif section == "*PORTS" and len(words) == 2 and head in outside:
                continue
            elif section == "*CONN" and head == "*P" and words[1] in outside:
                result.write(f"*I {outside[words[1]][1]}\n")
            elif section in ("*CAP", "*RES") and any(word in nodes for word in words[1:3]):
                # Coupling capacitors join the port nodes of other nets too.
                result.write(" ".join(nodes.get(word, word) for word in words) + "\n")
            else:
                result.write(line)

    # Ports that the netlist joins to another port by an assign have no net
    # of their own.
    return sorted(set(net for net, _ in outside.values()) - set(renamed.values()))


def slacks(text, log_file):
    found = {}
    for match in re.finditer(r"^SLACK (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        name, direction, edge, setup, hold = match.groups()
        found[name] = (edge, None if setup == "INF" else float(setup), None if hold == "INF" else float(hold))
    if not found:
        raise CheckError(f"no port slacks in {log_file}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "flow", "views"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "handoff", "top"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=3, help="timer sessions at once")
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    print(f"handoff_top: {views} at commit {commit()}, tolerance {TOLERANCE_PS} ps")

    try:
        netlist = need(os.path.join(views, "dce.v"))
        spef = need(os.path.join(views, "dce.spef"))
        views_lib = {corner: need(os.path.join(views, f"dce_{corner}.lib")) for corner in arguments.corners}
        verilog = os.path.join(build, "dce_handoff_top.v")
        table = os.path.join(build, "ports.txt")
        ports = block_ports(netlist)
        outside = wrapper(ports, budgets(), verilog, table)
        kept = set()
        for name, _, width in ports:
            if name in CLOCK_PORTS | LOOSE_PORTS:
                kept.update([f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name])
        top_spef = os.path.join(build, "dce_handoff_top.spef")
        aliases = wrapper_spef(spef, outside, kept, top_spef)
    except (CheckError, OSError) as error:
        return fail(error)
    print(f"handoff_top: {len(outside)} port bits with a register outside, budgets from Table 1 of the notes, "
          f"{len(aliases)} of them joined to another port in the netlist")

    # ------------------------------------------------------------------------
    # Timer sessions: the netlist first, for the insertion delay
    # ------------------------------------------------------------------------

    def session(corner, block, settings):
        log_file = os.path.join(build, f"{block}_{corner}.log")
        environment = {
            "HANDOFF_CORNER":  LIBRARY_CORNERS[corner],
            "HANDOFF_BLOCK":   block.split("_")[0],
            "HANDOFF_WRAPPER": verilog,
            "HANDOFF_PORTS":   table,
            "HANDOFF_REPORT":  os.path.join(build, f"{block}_{corner}_paths.rpt"),
            "HANDOFF_VIEW_DERATE": "none" if block == "liberty_underated" else "global",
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
                insertion = dict(re.findall(r"^INSERTION (\w+) \d+ (\S+)$", text, re.M))
                if set(insertion) != {"core_clk", "fabric_clk"}:
                    raise CheckError(f"no insertion delay in {log_file}")
                results[corner, "netlist"] = slacks(text, log_file)
                bare = re.search(r"^PARASITICS (\d+)$", text, re.M)
                if bare is None:
                    raise CheckError(f"no parasitics count in {log_file}")
                if int(bare.group(1)):
                    failures += fail(f"{corner}: {bare.group(1)} loaded nets without parasitics, see {log_file}")
                print(f"handoff_top: {corner} netlist, mean insertion core_clk {float(insertion['core_clk']):.1f} ps, "
                      f"fabric_clk {float(insertion['fabric_clk']):.1f} ps")
            except CheckError as error:
                failures += fail(f"{corner} netlist: {error}")
                continue
            for block in ("liberty", "liberty_underated"):
                liberty_jobs[corner, block] = pool.submit(session, corner, block, {
                    "HANDOFF_LIBERTY": views_lib[corner],
                    "HANDOFF_CORE_INSERTION": insertion["core_clk"],
                    "HANDOFF_FABRIC_INSERTION": insertion["fabric_clk"],
                })
        for (corner, block), job in liberty_jobs.items():
            try:
                text, log_file = job.result()
                results[corner, block] = slacks(text, log_file)
            except CheckError as error:
                failures += fail(f"{corner} {block}: {error}")

    # ------------------------------------------------------------------------
    # Worst slack per interface, view against netlist
    # ------------------------------------------------------------------------

    # Every port is judged. The table gives each interface's worst slack,
    # and beside it the view timed without derates on its own arcs, which
    # shows whether the views already carry them.
    names = {"north": "AXI4 (north)", "east": "AXI4-Stream (east)", "west": "AHB-Lite, irq (west)"}
    print(f"{'corner':7s} {'interface':21s} {'check':6s} {'netlist':>9s} {'view':>9s} {'diff':>7s} "
          f"{'view, no derate':>16s} {'diff':>7s}")
    for corner in arguments.corners:
        if (corner, "netlist") not in results or (corner, "liberty") not in results:
            continue
        reference = results[corner, "netlist"]
        for edge in ("north", "east", "west"):
            for index, check in ((1, "setup"), (2, "hold")):
                row = []
                for block in ("netlist", "liberty", "liberty_underated"):
                    values = [slack[index] for slack in results.get((corner, block), {}).values()
                              if slack[0] == edge and slack[index] is not None]
                    row.append(min(values) if values else None)
                if row[0] is None or row[1] is None:
                    failures += fail(f"{corner} {edge} {check}: no timed port")
                    continue
                plain = "" if row[2] is None else f"{row[2]:16.1f} {row[2] - row[0]:+7.1f}"
                print(f"{corner:7s} {names[edge]:21s} {check:6s} {row[0]:9.1f} {row[1]:9.1f} "
                      f"{row[1] - row[0]:+7.1f} {plain}")

        misses = []
        for name, (edge, setup, hold) in reference.items():
            view = results[corner, "liberty"].get(name)
            if view is None:
                misses.append((float("inf"), f"{name} has no slack through the timing view"))
                continue
            for check, mine, theirs in (("setup", view[1], setup), ("hold", view[2], hold)):
                if (mine is None) != (theirs is None):
                    misses.append((float("inf"), f"{name} {check} is timed through one model only"))
                elif mine is not None and abs(mine - theirs) > TOLERANCE_PS:
                    misses.append((abs(mine - theirs), f"{name} {check}: view {mine:.1f} ps, "
                                                       f"netlist {theirs:.1f} ps ({mine - theirs:+.1f})"))
        failures += len(misses)
        verdict = "FAIL" if misses else "PASS"
        print(f"{verdict} handoff_top {corner}: {len(reference)} port bits, "
              f"{len(misses)} with a slack more than {TOLERANCE_PS} ps apart")
        for _, text in sorted(misses, reverse=True)[:10]:
            print(f"     {text}")
        if len(misses) > 10:
            print(f"     and {len(misses) - 10} more")

    if failures:
        print(f"FAIL handoff_top: {failures} failures")
        return 1
    print(f"PASS handoff_top: every port's slack through the timing views within {TOLERANCE_PS} ps "
          f"of the netlist with its parasitics")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL handoff_top: {type(error).__name__}: {error}")
        sys.exit(1)
