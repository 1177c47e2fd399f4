#!/usr/bin/env python3
# ============================================================================
# cell_budget.py : cells and area by unit and by layout class
# ============================================================================

import argparse
import csv
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Units and layout classes
# ----------------------------------------------------------------------------

# Unit rows of the cell table, in table order
UNITS = [
    ("sampler", "Sampler and crossbar"),
    ("fetch", "Fetch unit and fill path"),
    ("offset_fifo", "Sampler-offset FIFO"),
    ("weight_store", "Weight store"),
    ("bbox", "Bounding-box unit"),
    ("sequencer", "Sequencer"),
    ("stream", "Stream FIFO and output"),
    ("config", "Configuration"),
    ("columns", "Four columns with requantizers"),
    ("clock_gates", "Clock gates"),
]
UNIT_ORDER = {key: index for index, (key, _) in enumerate(UNITS)}

# Instance prefixes of each row's registers. The first pattern that matches
# takes the instance, so the two storage rows come ahead of their own units.
PREFIXES = [
    ("offset_fifo", r"u_fetch\.offset_memory\["),
    ("weight_store", r"u_mac\.(g_entry\[|g_param\[|write_data\[|write_weight_beat\[|write_param_beat|entry_valid\[)"),
    ("sampler", r"u_(sampler|halo)\."),
    ("fetch", r"u_fetch\."),
    ("bbox", r"u_bbox\."),
    ("sequencer", r"u_seq\."),
    ("stream", r"u_stream\."),
    ("config", r"u_(config|clock_mux|core_reset_sync|fabric_reset_sync|core_reset_fabric_sync)\."),
    ("columns", r"u_(mac|psum|requant)\."),
]
PREFIXES = [(unit, re.compile(pattern)) for unit, pattern in PREFIXES]

# Main storage, counted in flops
STORAGE = [
    ("Sampler-offset FIFO", r"u_fetch\.offset_memory\["),
    ("Read tag FIFO", r"u_fetch\.tag_memory\["),
    ("Weight store entries and parameters", r"u_mac\.(g_entry|g_param)\["),
    ("Stream FIFO", r"u_stream\.g_entry\["),
    ("Partial-sum word carried", r"u_psum\.g_column\[\d+\]\.g_word\["),
    ("Active and shadow weights", r"u_mac\.g_column\[\d+\]\.(active|shadow)_weights\["),
]
STORAGE = [(label, re.compile(pattern)) for label, pattern in STORAGE]

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake(ram|regfile)_")
TIE = re.compile(r"^TIE(HI|LO)x")
FILL = re.compile(r"^(FILLER|DECAP)")

# Each layout cell must satisfy exactly one of these. A cell counts as from
# synthesis when its instance name is in the synthesized netlist.
CLASSES = [
    ("logic", "Logic from synthesis", "synthesis",
     lambda name, master, synthesized: synthesized is not None and not FLOP.match(synthesized)
     and not CLOCK_GATE.match(master) and not MACRO.match(master)),
    ("scan_flops", "Flops swapped to scan flops", "synthesis",
     lambda name, master, synthesized: synthesized is not None and FLOP.match(synthesized) is not None
     and not SCAN_FLOP.match(synthesized) and SCAN_FLOP.match(master) is not None),
    ("other_flops", "Flops kept without scan", "synthesis",
     lambda name, master, synthesized: synthesized is not None and FLOP.match(synthesized) is not None
     and FLOP.match(master) is not None and not SCAN_FLOP.match(master)),
    ("clock_gates", "Clock gates", "synthesis",
     lambda name, master, synthesized: synthesized is not None and CLOCK_GATE.match(master) is not None),
    ("ties", "Tie cells", "flow",
     lambda name, master, synthesized: synthesized is None and TIE.match(master) is not None),
    ("clock_tree", "Clock-tree buffers", "flow",
     lambda name, master, synthesized: synthesized is None
     and re.match(r"(clkbuf_|sram_clock_buffer_\d+$)", name) is not None),
    ("hold", "Hold buffers", "flow",
     lambda name, master, synthesized: synthesized is None and re.fullmatch(r"hold\d+", name) is not None),
    ("repair", "Repair buffers", "flow",
     lambda name, master, synthesized: synthesized is None
     and re.fullmatch(r"(rebuffer|load_slew)\d+", name) is not None),
    ("remap", "Logic remapped by repair", "flow",
     lambda name, master, synthesized: synthesized is None and re.fullmatch(r"remap\d+", name) is not None),
    ("ports", "Port buffers", "flow",
     lambda name, master, synthesized: synthesized is None
     and re.fullmatch(r"(input|output)\d+", name) is not None),
    ("lockup", "Lockup latches", "flow",
     lambda name, master, synthesized: synthesized is None and re.fullmatch(r"scan_lockup_\d+", name) is not None),
    ("scan_out", "Scan-out gates and buffers", "flow",
     lambda name, master, synthesized: synthesized is None
     and re.fullmatch(r"scan_out_(gate|buffer)_\d+", name) is not None),
    ("taps", "Taps and boundary cells", "physical",
     lambda name, master, synthesized: synthesized is None and master.startswith("TAPCELL")
     and re.match(r"(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)", name) is not None),
    ("macros", "SRAM macros", "macro",
     lambda name, master, synthesized: MACRO.match(master) is not None),
    ("fill", "Fillers and decaps", "physical",
     lambda name, master, synthesized: synthesized is None and FILL.match(master) is not None
     and name.startswith("FILLER_")),
]
PLACED_CELLS = [key for key, _, origin, _ in CLASSES if origin in ("synthesis", "flow")]

# Classes that are also counted by the stem of the instance name
BY_STEM = ("clock_gates", "ties", "clock_tree", "repair", "ports", "scan_out")
STEM = re.compile(r"[A-Za-z]+(?:_[A-Za-z]+)*")


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    areas = {}
    directions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as liberty:
            for line in liberty:
                stripped = line.strip()
                if stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                    if match:
                        cell = match.group(1)
                        pin = None
                elif cell is None:
                    continue
                elif stripped.startswith("area"):
                    match = re.match(r"area\s*:\s*([\d.eE+-]+)", stripped)
                    if match and pin is None:
                        area = float(match.group(1))
                        if cell in areas and abs(areas[cell] - area) > 1e-6:
                            raise BudgetError(f"{path}: cell {cell} has two areas, {areas[cell]} and {area}")
                        areas[cell] = area
                elif stripped.startswith(("pin", "bus")):
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                    if match:
                        pin = match.group(2)
                elif stripped.startswith("direction") and pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        directions[cell][pin] = match.group(1)
    if not areas:
        raise BudgetError("no cell area in the Liberty files")
    return areas, directions


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = site = None
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    target = sizes if macro is not None else sites
                    name = macro if macro is not None else site
                    if name is None:
                        continue
                    if name in target and target[name] != size:
                        raise BudgetError(f"{path}: {name} has two sizes, {target[name]} and {size}")
                    target[name] = size
    if not sizes:
        raise BudgetError("no MACRO size in the LEF files")
    return sizes, sites


def kit_files(platform):
    liberty = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "*_SS_*.lib*")))
    liberty += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "fake*.lib")))
    lef = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not liberty:
        raise BudgetError(f"no SS Liberty files under {platform}/lib/NLDM")
    if not lef:
        raise BudgetError(f"no LEF files under {platform}/lef")
    return liberty, lef


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b.*;\s*$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")


def net_names(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    names = []
    for part in text.split(","):
        part = part.strip()
        if not part or CONSTANT.match(part):
            continue
        names.append(part)
    return names


def read_netlist(path):
    instances = {}
    current = None
    in_header = False
    in_comment = False
    modules = 0
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            stripped = line.strip()
            if in_comment:
                in_comment = "*/" not in stripped
                continue
            if stripped.startswith("/*"):
                in_comment = "*/" not in stripped
                continue
            if not stripped or stripped.startswith("//"):
                continue
            if in_header:
                in_header = not stripped.endswith(");")
                continue
            if stripped.startswith("module "):
                modules += 1
                in_header = not stripped.endswith(");")
                continue
            if stripped == "endmodule":
                continue
            if current is not None:
                if stripped == ");":
                    current = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    raise BudgetError(f"{path}:{number}: unparsed connection: {stripped[:60]}")
                current["pins"][match.group(1)] = net_names(match.group(2))
                continue
            if DECLARATION.match(line):
                continue
            match = INSTANCE.match(line)
            if not match:
                raise BudgetError(f"{path}:{number}: unparsed line: {stripped[:60]}")
            name = match.group(2).lstrip("\\")
            if name in instances:
                raise BudgetError(f"{path}:{number}: instance {name} appears twice")
            current = {"master": match.group(1), "pins": {}}
            instances[name] = current
    if modules != 1:
        raise BudgetError(f"{path}: {modules} modules, the flat netlist should hold one")
    if current is not None:
        raise BudgetError(f"{path}: instance not closed at the end of the file")
    if not instances:
        raise BudgetError(f"{path}: no instances")
    return instances


# ----------------------------------------------------------------------------
# Units of the netlist
# ----------------------------------------------------------------------------

def prefix_unit(name):
    for unit, pattern in PREFIXES:
        if pattern.match(name):
            return unit
    return None


def assign_units(instances, directions):
    # Net drivers and loads
    drivers = defaultdict(list)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for name, instance in instances.items():
        pins = directions.get(instance["master"])
        if pins is None:
            raise BudgetError(f"cell {instance['master']} of {name} has no pins in the Liberty files")
        for pin, nets in instance["pins"].items():
            direction = pins.get(pin)
            if direction is None:
                raise BudgetError(f"pin {pin} of {instance['master']} ({name}) is not in the Liberty files")
            for net in nets:
                if direction == "output":
                    drivers[net].append(name)
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
                    inputs[name].append(net)

    # Named registers, macros and cells take the unit of their prefix
    label = {}
    for name in instances:
        unit = prefix_unit(name)
        if unit is not None:
            label[name] = unit

    # A clock gate that synthesis inferred takes the unit of the cells that
    # its gated clock reaches.
    gates = [name for name, instance in instances.items()
             if CLOCK_GATE.match(instance["master"]) and name not in label]
    for _ in range(8):
        remaining = []
        for name in gates:
            votes = Counter(label[load] for net in outputs[name] for load in loads[net] if load in label)
            if votes:
                label[name] = max(votes, key=lambda unit: (votes[unit], -UNIT_ORDER[unit]))
            else:
                remaining.append(name)
        if len(remaining) == len(gates):
            break
        gates = remaining

    # Unnamed cells take the unit of the nearest labelled cell, counted in
    # cells along driver-to-load links in either direction. At equal
    # distance the cells that it feeds outvote those that drive it, then the
    # larger count wins, then the earlier row.
    contested = 0
    frontier = list(label)
    while frontier:
        votes = defaultdict(lambda: (Counter(), Counter()))
        for name in frontier:
            unit = label[name]
            for net in inputs[name]:
                for driver in drivers[net]:
                    if driver not in label:
                        votes[driver][0][unit] += 1
            for net in outputs[name]:
                for load in loads[net]:
                    if load not in label:
                        votes[load][1][unit] += 1
        for name, (fed, feeding) in votes.items():
            if len(set(fed) | set(feeding)) > 1:
                contested += 1
            chosen = fed if fed else feeding
            label[name] = max(chosen, key=lambda unit: (chosen[unit], -UNIT_ORDER[unit]))
        frontier = list(votes)

    unassigned = [name for name in instances if name not in label]
    if unassigned:
        raise BudgetError(f"{len(unassigned)} cells reach no named register, for example {unassigned[0]}")
    return label, contested


def unit_budget(instances, areas, directions):
    label, contested = assign_units(instances, directions)
    rows = {unit: {"flops": 0, "flop_area": 0.0, "other": 0, "other_area": 0.0} for unit, _ in UNITS}
    macros = {"count": 0, "area": 0.0}
    storage = Counter()
    for name, instance in instances.items():
        master = instance["master"]
        if master not in areas:
            raise BudgetError(f"cell {master} of {name} has no area in the Liberty files")
        area = areas[master]
        if MACRO.match(master):
            macros["count"] += 1
            macros["area"] += area
            continue
        unit = "clock_gates" if CLOCK_GATE.match(master) else label[name]
        if FLOP.match(master):
            rows[unit]["flops"] += 1
            rows[unit]["flop_area"] += area
            for storage_name, pattern in STORAGE:
                if pattern.match(name):
                    storage[storage_name] += 1
        else:
            rows[unit]["other"] += 1
            rows[unit]["other_area"] += area
    return rows, macros, contested, storage


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path):
    design = {"dbu": None, "die": None, "rows": [], "components": [], "nets": []}
    section = None
    ended = set()
    statement = ""
    connections = None
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[9] != "1":
                        raise BudgetError(f"{path}: unparsed row: {stripped[:60]}")
                    design["rows"].append({"site": words[2], "x": float(words[3]), "y": float(words[4]),
                                           "count": int(words[7]), "step": float(words[11])})
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END "):
                ended.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + stripped
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise BudgetError(f"{path}: unparsed component: {' '.join(words[:6])}")
                design["components"].append((words[1].replace("\\", ""), words[2]))
                continue

            # Net connections come ahead of the first '+', and the wiring after
            # it is skipped up to the closing ';'.
            if connections is None:
                if not stripped.startswith("- "):
                    raise BudgetError(f"{path}: unparsed net: {stripped[:60]}")
                connections = ""
            if "+" not in connections:
                connections += " " + stripped
            if stripped.endswith(";"):
                head = connections.split("+")[0].rstrip(" ;")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                design["nets"].append([(instance.replace("\\", ""), pin) for instance, pin in pins])
                connections = None
    for name in ("COMPONENTS", "NETS"):
        if name not in ended:
            raise BudgetError(f"{path}: no complete {name} section")
    if not design["components"] or not design["nets"]:
        raise BudgetError(f"{path}: no components or no nets")
    if design["dbu"] is None or design["die"] is None or not design["rows"]:
        raise BudgetError(f"{path}: no UNITS, DIEAREA or ROW statement")
    return design


def hold_sinks(design, hold_buffers, masters):
    # Follow each chain of hold buffers to the pins that it ends at
    output_net = {}
    input_net = {}
    for index, pins in enumerate(design["nets"]):
        for instance, pin in pins:
            if instance in hold_buffers:
                if pin == "Y":
                    output_net[instance] = index
                elif pin == "A":
                    input_net[instance] = index
    if len(output_net) != len(hold_buffers) or len(input_net) != len(hold_buffers):
        raise BudgetError("a hold buffer has no input or output net")

    driven_by_hold = set(output_net.values())
    sinks = Counter()
    chains = 0
    for buffer in hold_buffers:
        if input_net[buffer] in driven_by_hold:
            continue
        chains += 1
        pending = [buffer]
        while pending:
            current = pending.pop()
            for instance, pin in design["nets"][output_net[current]]:
                if instance == current:
                    continue
                if instance in hold_buffers and pin == "A":
                    pending.append(instance)
                    continue
                master = masters.get(instance, "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    sinks["scan input"] += 1
                elif FLOP.match(master) and pin == "D":
                    sinks["flop data input"] += 1
                elif MACRO.match(master):
                    sinks["macro input"] += 1
                elif instance == "PIN":
                    sinks["block output"] += 1
                else:
                    sinks["logic input"] += 1
    return chains, sinks


def classify(name, master, synthesized):
    matches = [key for key, _, _, rule in CLASSES if rule(name, master, synthesized)]
    if len(matches) != 1:
        reason = "no class" if not matches else "classes " + ", ".join(matches)
        raise BudgetError(f"cell {name} ({master}) fits {reason}")
    return matches[0]


def layout_budget(design, instances, sizes, sites, areas):
    classes = {key: {"count": 0, "area": 0.0, "synthesized_area": 0.0, "stems": Counter()}
               for key, _, _, _ in CLASSES}
    present = set()
    masters = {}
    hold_buffers = set()
    for name, master in design["components"]:
        if master not in sizes:
            raise BudgetError(f"cell {name}: master {master} is not in the LEF files")
        synthesized = instances[name]["master"] if name in instances else None
        key = classify(name, master, synthesized)
        masters[name] = master
        if key == "hold":
            hold_buffers.add(name)
        width, height = sizes[master]
        classes[key]["count"] += 1
        classes[key]["area"] += width * height
        if key in BY_STEM:
            classes[key]["stems"][STEM.match(name).group(0)] += 1
        if synthesized is not None:
            present.add(name)
            classes[key]["synthesized_area"] += areas[synthesized]

    removed = {"count": 0, "area": 0.0}
    for name, instance in instances.items():
        if name not in present:
            removed["count"] += 1
            removed["area"] += areas[instance["master"]]

    # Core outline and row area from the rows
    dbu = design["dbu"]
    left = bottom = float("inf")
    right = top = float("-inf")
    row_area = 0.0
    for row in design["rows"]:
        if row["site"] not in sites:
            raise BudgetError(f"row site {row['site']} is not in the LEF files")
        site_width, site_height = sites[row["site"]]
        width = row["count"] * (row["step"] / dbu if row["step"] > 0 else site_width)
        left = min(left, row["x"] / dbu)
        bottom = min(bottom, row["y"] / dbu)
        right = max(right, row["x"] / dbu + width)
        top = max(top, row["y"] / dbu + site_height)
        row_area += width * site_height
    die = design["die"]
    outline = {
        "die_width": (die[2] - die[0]) / dbu, "die_height": (die[3] - die[1]) / dbu,
        "core_width": right - left, "core_height": top - bottom, "row_area": row_area,
    }
    outline["hold_chains"], outline["hold_sinks"] = hold_sinks(design, hold_buffers, masters)
    return classes, removed, outline


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def ruled(title):
    return f"\n{title}\n{'-' * len(title)}"


def report_units(path, rows, macros, contested, storage, total_cells, writer):
    print(ruled(f"Synthesized netlist {path}"))
    print(f"{'Unit':34s} {'Flops':>7s} {'um2':>9s} {'Other':>7s} {'um2':>9s} {'Area um2':>9s}")
    totals = Counter()
    for unit, label in UNITS:
        row = rows[unit]
        area = row["flop_area"] + row["other_area"]
        print(f"{label:34s} {row['flops']:7,d} {row['flop_area']:9,.1f} {row['other']:7,d} "
              f"{row['other_area']:9,.1f} {area:9,.1f}")
        writer.writerow(["netlist", path, unit, "flops", row["flops"], f"{row['flop_area']:.3f}"])
        writer.writerow(["netlist", path, unit, "other", row["other"], f"{row['other_area']:.3f}"])
        totals.update({"flops": row["flops"], "other": row["other"]})
        totals["flop_area"] += row["flop_area"]
        totals["other_area"] += row["other_area"]
    area = totals["flop_area"] + totals["other_area"]
    print(f"{'Total standard cells':34s} {totals['flops']:7,d} {totals['flop_area']:9,.1f} {totals['other']:7,d} "
          f"{totals['other_area']:9,.1f} {area:9,.1f}")
    print(f"{'SRAM macros (Liberty area)':34s} {'':7s} {'':9s} {macros['count']:7,d} {'':9s} {macros['area']:9,.1f}")
    cells = totals["flops"] + totals["other"]
    print(f"{cells:,d} standard cells. {contested:,d} unnamed cells lay at equal distance from cells "
          f"of two or more units.")
    writer.writerow(["netlist", path, "macros", "macros", macros["count"], f"{macros['area']:.3f}"])
    writer.writerow(["netlist", path, "contested", "other", contested, ""])
    print("Main storage in flops: " + ", ".join(f"{label} {storage[label]:,d}" for label, _ in STORAGE))
    for label, _ in STORAGE:
        writer.writerow(["netlist", path, "storage", label, storage[label], ""])
    if cells != total_cells:
        raise BudgetError(f"the units hold {cells} cells of the netlist's {total_cells}")


def report_layout(path, classes, removed, outline, writer):
    print(ruled(f"Layout {path}"))
    print(f"{'Class':36s} {'Origin':10s} {'Cells':>8s} {'Area um2':>10s} {'Change um2':>10s}")
    placed = Counter()
    for key, label, origin, _ in CLASSES:
        entry = classes[key]
        change = entry["area"] - entry["synthesized_area"] if origin == "synthesis" else entry["area"]
        shown = f"{change:+10,.1f}" if key in PLACED_CELLS else ""
        print(f"{label:36s} {origin:10s} {entry['count']:8,d} {entry['area']:10,.1f} {shown:>10s}")
        writer.writerow(["layout", path, key, origin, entry["count"], f"{entry['area']:.3f}"])
        if key in PLACED_CELLS:
            placed["count"] += entry["count"]
            placed["area"] += entry["area"]
            placed["change"] += change
    print(f"{'Synthesized cells not in the layout':36s} {'synthesis':10s} {removed['count']:8,d} "
          f"{0.0:10,.1f} {-removed['area']:+10,.1f}")
    writer.writerow(["layout", path, "removed", "synthesis", removed["count"], f"{removed['area']:.3f}"])
    placed["change"] -= removed["area"]
    print(f"{'Standard cells as placed':36s} {'':10s} {placed['count']:8,d} {placed['area']:10,.1f} "
          f"{placed['change']:+10,.1f}")
    writer.writerow(["layout", path, "placed", "", placed["count"], f"{placed['area']:.3f}"])
    print("Change is the area against the same cells in the netlist, or the whole area of the flow's cells.")

    core = outline["core_width"] * outline["core_height"]
    die = outline["die_width"] * outline["die_height"]
    used = placed["area"] + classes["taps"]["area"] + classes["macros"]["area"]
    filled = used - classes["macros"]["area"] + classes["fill"]["area"]
    print(f"Die {outline['die_width']:.3f} x {outline['die_height']:.3f} um ({die:,.1f} um2), "
          f"core {outline['core_width']:.3f} x {outline['core_height']:.3f} um ({core:,.1f} um2)")
    print(f"Utilization {100 * used / core:.1f}% (cells, taps and macros over the core), "
          f"rows {100 * filled / outline['row_area']:.1f}% occupied with fill "
          f"({outline['row_area']:,.1f} um2 of rows)")
    for key, label, _, _ in CLASSES:
        stems = classes[key]["stems"]
        if len(stems) > 1:
            print(f"{label} by name: " + ", ".join(f"{stem} {count:,d}" for stem, count in stems.most_common()))
        for stem, count in stems.items():
            writer.writerow(["layout", path, key, stem, count, ""])
    sinks = outline["hold_sinks"]
    if outline["hold_chains"]:
        ends = ", ".join(f"{count:,d} at a {kind}" for kind, count in sinks.most_common())
        print(f"{outline['hold_chains']:,d} chains of hold buffers end at {sum(sinks.values()):,d} pins: {ends}")
    for kind, count in sinks.items():
        writer.writerow(["layout", path, "hold_sink", kind, count, ""])
    writer.writerow(["layout", path, "core", "", "", f"{core:.3f}"])
    writer.writerow(["layout", path, "utilization", "", "", f"{100 * used / core:.2f}"])


def main():
    parser = argparse.ArgumentParser(description="Cell budget by unit of a netlist and by class of layouts.")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("layouts", nargs="+", help="placed or routed DEF files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--build", required=True, help="folder for cell_budget.csv")
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist] + arguments.layouts:
            if not os.path.isfile(path):
                raise BudgetError(f"{path}: no such file")
        liberty, lef = kit_files(arguments.platform)
        areas, directions = read_liberty(liberty)
        sizes, sites = read_lef(lef)
        instances = read_netlist(arguments.netlist)

        os.makedirs(arguments.build, exist_ok=True)
        with open(os.path.join(arguments.build, "cell_budget.csv"), "w", newline="") as csv_file:
            writer = csv.writer(csv_file)
            writer.writerow(["section", "source", "item", "kind", "count", "area_um2"])
            rows, macros, contested, storage = unit_budget(instances, areas, directions)
            standard = sum(1 for instance in instances.values() if not MACRO.match(instance["master"]))
            report_units(arguments.netlist, rows, macros, contested, storage, standard, writer)
            for path in arguments.layouts:
                design = read_def(path)
                classes, removed, outline = layout_budget(design, instances, sizes, sites, areas)
                report_layout(path, classes, removed, outline, writer)
    except (BudgetError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  cell budget: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
