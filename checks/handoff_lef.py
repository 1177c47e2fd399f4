#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py : LEF abstract against the routed DEF and the floorplan
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

from handoff_common import ROOT, FLOW_HOME, CheckError, commit, need

NOTES         = os.path.join(ROOT, "doc", "integration.rst")
PINS_SCRIPT   = os.path.join(ROOT, "flow", "pins.tcl")
FLOW_CONFIG   = os.path.join(ROOT, "flow", "config.mk")
KIT_CONFIG    = os.path.join(FLOW_HOME, "platforms", "asap7", "config.mk")
SUPPLY_LAYER  = "M9"
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 10)]
MIDDLE_UM     = 1.0

# DEF orientations as (x, y) -> (x', y') about the placement point
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),     "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),     "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL handoff_lef: {message}")
    return 1


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(path, macro="dce"):
    """Size, pins {name: (direction, use, {(layer, rect)})} and
    obstructions {layer: [rect]} of one macro, in nm."""
    with open(path) as source:
        text = source.read()
    body = re.search(rf"^\s*MACRO {macro}\s*$(.*?)^\s*END {macro}\s*$", text, re.M | re.S)
    if body is None:
        raise CheckError(f"no MACRO {macro} in {path}")
    body = body.group(1)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    scale = int(units.group(1)) if units else 1000
    def nm(value):
        return round(float(value) * scale)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", body, re.M)
    if size is None:
        raise CheckError(f"no SIZE for {macro} in {path}")
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+)\s*;", body, re.M)
    offset = (nm(origin.group(1)), nm(origin.group(2))) if origin else (0, 0)

    def shapes(block):
        found = set()
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [nm(value) for value in words[-4:]]
                x0, y0, x1, y1 = numbers
                found.add((layer, (min(x0, x1) + offset[0], min(y0, y1) + offset[1],
                                   max(x0, x1) + offset[0], max(y0, y1) + offset[1])))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                raise CheckError(f"{words[0]} shapes in {path} are not read")
        return found

    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, block = match.groups()
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes(block))
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        for layer, rect in shapes(obs.group(1)):
            obstructions.setdefault(layer, []).append(rect)
    return (nm(size.group(1)), nm(size.group(2))), pins, obstructions


def read_def(path):
    """Die area and pins {name: (direction, use, {(layer, rect)})} in DEF units."""
    die = None
    pins = {}
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                if int(line.split()[3]) != 1000:
                    raise CheckError(f"{path} has {line.split()[3]} units a micron, not 1000")
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CheckError(f"the die area of {path} is not a rectangle")
                die = tuple(numbers)
            elif line.startswith("PINS"):
                text = []
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                for statement in " ".join(text).split(";"):
                    if statement.strip():
                        name, pin = def_pin(statement)
                        pins[name] = pin
                break
    if die is None or not pins:
        raise CheckError(f"no die area or no pins in {path}")
    return die, pins


def def_pin(statement):
    words = statement.replace("(", " ").replace(")", " ").split()
    if words[0] != "-":
        raise CheckError(f"cannot read the DEF pin '{statement.strip()[:60]}'")
    name = words[1]
    direction = use = ""
    layers = []
    shapes = set()

    def place(x, y, orientation):
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in layers:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            shapes.add((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        layers.clear()

    at = 2
    while at < len(words):
        word = words[at]
        if word == "DIRECTION":
            direction = words[at + 1]
        elif word == "USE":
            use = words[at + 1]
        elif word == "LAYER":
            layer = words[at + 1]
            at += 2
            while not words[at].lstrip("-").isdigit():
                at += 2
            layers.append((layer, tuple(int(value) for value in words[at:at + 4])))
            at += 3
        elif word in ("PLACED", "FIXED", "COVER"):
            place(int(words[at + 1]), int(words[at + 2]), words[at + 3])
            at += 3
        at += 1
    if layers:
        raise CheckError(f"DEF pin {name} has shapes without a placement")
    return name, (direction, use or "SIGNAL", shapes)


def edge_table():
    """(patterns, edge, count) rows of Table 3 of the integration notes."""
    with open(NOTES) as notes:
        text = notes.read()
    table = re.search(r"Table 3\. Pins by edge.*?\n\n(.*?)\n\n", text, re.S)
    if table is None:
        raise CheckError("no Table 3 of pins by edge in the integration notes")
    rows = []
    for line in table.group(1).splitlines():
        match = re.match(r"\s*(North|East|South|West)\s+(.*?)\s+(\d+)\s*$", line)
        if match:
            rows.append((re.findall(r"``(\S+)``", match.group(2)), match.group(1).lower(), int(match.group(3))))
    if not rows:
        raise CheckError("cannot read Table 3 of the integration notes")
    return rows


def pin_layers():
    """Layer of the pins on horizontal and vertical edges, and pins that the
    pin script places on a layer of their own."""
    settings = {}
    for path in (KIT_CONFIG, FLOW_CONFIG):
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*(?:export\s+)?(IO_PLACER_[HV])\s*[?:]?=\s*(\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    if set(settings) != {"IO_PLACER_H", "IO_PLACER_V"}:
        raise CheckError(f"no pin layers in {KIT_CONFIG}")
    fixed = {}
    with open(PINS_SCRIPT) as script:
        for match in re.finditer(r"place_pin -pin_name (\S+)\s+-layer (\S+)", script.read()):
            fixed[match.group(1)] = match.group(2)
    # East and west pins sit on the horizontal layer, north and south on the vertical one.
    return {"east": settings["IO_PLACER_H"], "west": settings["IO_PLACER_H"],
            "north": settings["IO_PLACER_V"], "south": settings["IO_PLACER_V"]}, fixed


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def side(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [name for name, touches in (("west", x0 == 0), ("east", x1 == width),
                                        ("south", y0 == 0), ("north", y1 == height)) if touches]
    return sides[0] if len(sides) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "flow", "views"))
    parser.add_argument("--def-file", default=os.path.join(ROOT, "build", "flow", "orfs", "results", "asap7",
                                                           "dce", "base", "6_final.def"))
    arguments = parser.parse_args()

    try:
        lef_file = need(os.path.join(arguments.views, "dce.lef"))
        def_file = need(arguments.def_file)
        (width, height), lef_pins, obstructions = read_lef(lef_file)
        die, def_pins = read_def(def_file)
        rows = edge_table()
        layers, fixed = pin_layers()
    except (CheckError, OSError) as error:
        return fail(error)
    print(f"handoff_lef: {os.path.relpath(lef_file, ROOT)} against {os.path.relpath(def_file, ROOT)} "
          f"at commit {commit()}")

    failures = 0

    # Outline
    if die[:2] != (0, 0) or (die[2] - die[0], die[3] - die[1]) != (width, height):
        failures += fail(f"outline {width / 1000} x {height / 1000} um, the DEF's die is {die}")
    else:
        print(f"PASS handoff_lef outline {width / 1000} x {height / 1000} um, equal to the DEF's die")

    # Every pin of the DEF, with its direction, use and shapes
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing or extra:
        failures += fail(f"pins only in the DEF: {missing[:5]}, only in the LEF: {extra[:5]}")
    different = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if (def_direction, def_use) != (lef_direction, lef_use):
            different.append(f"{name} is {lef_direction} {lef_use} in the LEF, {def_direction} {def_use} in the DEF")
        elif def_shapes != lef_shapes:
            different.append(f"{name} shapes differ: LEF {sorted(lef_shapes)[:2]}, DEF {sorted(def_shapes)[:2]}")
    for text in different[:10]:
        print(f"     {text}")
    failures += len(different)
    if not (missing or extra or different):
        print(f"PASS handoff_lef {len(lef_pins)} pins with the DEF's direction, use and shapes")

    # Signal pins by edge and layer
    counts = {}
    misplaced = []
    for name, (_, use, shapes) in sorted(lef_pins.items()):
        if use != "SIGNAL":
            continue
        row = [row for row in rows if any(fnmatch.fnmatch(name, pattern) for pattern in row[0])]
        if len(row) != 1:
            misplaced.append(f"{name} matches {len(row)} rows of Table 3")
            continue
        edge = row[0][1]
        counts[edge] = counts.get(edge, 0) + 1
        expected_layer = fixed.get(name, layers[edge])
        for layer, rect in shapes:
            found = side(rect, width, height)
            if found != edge or layer != expected_layer:
                misplaced.append(f"{name} on the {found or 'no'} edge on {layer}, "
                                 f"expected the {edge} edge on {expected_layer}")
        if name == "core_clk":
            middles = [(rect[0] + rect[2]) / 2 for _, rect in shapes]
            if not middles or any(abs(middle - width / 2) > MIDDLE_UM * 1000 for middle in middles):
                misplaced.append(f"core_clk at x = {[m / 1000 for m in middles]} um, "
                                 f"not within {MIDDLE_UM} um of the middle {width / 2000} um")
    for patterns, edge, count in rows:
        if counts.get(edge, 0) != count:
            misplaced.append(f"{counts.get(edge, 0)} pins on the {edge} edge, Table 3 gives {count}")
    for text in misplaced[:10]:
        print(f"     {text}")
    failures += len(misplaced)
    if not misplaced:
        print("PASS handoff_lef signal pins by edge: " +
              ", ".join(f"{edge} {counts.get(edge, 0)} on {layers[edge]}" for _, edge, _ in rows) +
              ", core_clk at the middle of the north edge")

    # Supply pins on M9
    supplies = {name: pin for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
    problems = []
    if sorted(pin[1] for pin in supplies.values()) != ["GROUND", "POWER"]:
        problems.append(f"supply pins {sorted(supplies)}, expected one power and one ground pin")
    for name, (_, use, shapes) in supplies.items():
        off = [layer for layer, _ in shapes if layer != SUPPLY_LAYER]
        outside = [rect for _, rect in shapes if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
        if not shapes or off or outside:
            problems.append(f"{name} has {len(shapes)} shapes, {len(off)} off {SUPPLY_LAYER}, "
                            f"{len(outside)} outside the outline")
    for text in problems:
        print(f"     {text}")
    failures += len(problems)
    if not problems:
        print("PASS handoff_lef supply pins " +
              ", ".join(f"{name} {len(pin[2])} straps" for name, pin in sorted(supplies.items())) +
              f" on {SUPPLY_LAYER}, as in the DEF")

    # Every routing layer blocked over the outline
    open_layers = [layer for layer in SIGNAL_LAYERS
                   if (0, 0, width, height) not in obstructions.get(layer, [])]
    if open_layers:
        failures += fail(f"layers {open_layers} are not blocked over the whole outline")
    else:
        print(f"PASS handoff_lef obstructions over the outline on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    if failures:
        print(f"FAIL handoff_lef: {failures} failures")
        return 1
    print("PASS handoff_lef: the abstract matches the routed layout and the floorplan")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL handoff_lef: {type(error).__name__}: {error}")
        sys.exit(1)
