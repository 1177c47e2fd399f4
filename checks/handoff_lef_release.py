#!/usr/bin/env python3
# ============================================================================
# handoff_lef_release.py : LEF abstract against an earlier release's
# ============================================================================

import argparse
import os
import re
import sys

from handoff_common import ROOT, CheckError, commit, need
from handoff_lef import read_lef

SHAPE_WORDS = {"PORT", "LAYER", "RECT", "END", "DIRECTION", "USE"}


def fail(message):
    print(f"FAIL handoff_lef_release: {message}")
    return 1


def macro_text(path, macro="dce"):
    with open(path) as source:
        text = source.read()
    body = re.search(rf"^\s*MACRO {macro}\s*$(.*?)^\s*END {macro}\s*$", text, re.M | re.S)
    if body is None:
        raise CheckError(f"no MACRO {macro} in {path}")
    return body.group(1)


def header(body):
    """Statements of the macro ahead of its first pin: class, origin, size,
    site and symmetry."""
    lines = []
    for line in body.splitlines():
        if re.match(r"\s*(PIN|OBS)\b", line):
            break
        if line.strip():
            lines.append(" ".join(line.split()))
    if not any(line.startswith("SIZE ") for line in lines):
        raise CheckError("the macro has no SIZE")
    return lines


def pin_attributes(body):
    """{pin: [statement]} of everything in a pin but its direction, use and
    shapes, such as antenna areas."""
    found = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, block = match.groups()
        found[name] = sorted(" ".join(line.split()) for line in block.splitlines()
                             if line.split() and line.split()[0] not in SHAPE_WORDS)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "eco", "views"))
    parser.add_argument("--reference", default=os.path.join(ROOT, "build", "flow", "views", "dce.lef"))
    arguments = parser.parse_args()

    try:
        lef_file = need(os.path.join(arguments.views, "dce.lef"))
        reference_file = need(arguments.reference)
        (width, height), pins, obstructions = read_lef(lef_file)
        (reference_width, reference_height), reference_pins, reference_obstructions = read_lef(reference_file)
        body, reference_body = macro_text(lef_file), macro_text(reference_file)
        lines, reference_lines = header(body), header(reference_body)
        attributes, reference_attributes = pin_attributes(body), pin_attributes(reference_body)
    except (CheckError, OSError) as error:
        return fail(error)
    print(f"handoff_lef_release: {os.path.relpath(lef_file, ROOT)} against {os.path.relpath(reference_file, ROOT)} "
          f"at commit {commit()}")

    failures = 0

    # Outline, class and origin
    if (width, height) != (reference_width, reference_height) or lines != reference_lines:
        failures += fail(f"outline {width / 1000} x {height / 1000} um against "
                         f"{reference_width / 1000} x {reference_height / 1000} um, header "
                         f"{sorted(set(lines) ^ set(reference_lines))[:4]}")
    else:
        print(f"PASS handoff_lef_release outline {width / 1000} x {height / 1000} um and "
              f"{len(lines)} header statements as before")

    # Signal pins with their direction, use, layers and shapes
    signals = {name for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    reference_signals = {name for name, pin in reference_pins.items() if pin[1] not in ("POWER", "GROUND")}
    problems = []
    if signals != reference_signals:
        problems.append(f"signal pins only in the new abstract: {sorted(signals - reference_signals)[:5]}, "
                        f"only in the old one: {sorted(reference_signals - signals)[:5]}")
    for name in sorted(signals & reference_signals):
        direction, use, shapes = pins[name]
        old_direction, old_use, old_shapes = reference_pins[name]
        if (direction, use) != (old_direction, old_use):
            problems.append(f"{name} is {direction} {use}, was {old_direction} {old_use}")
        if shapes != old_shapes:
            problems.append(f"{name} has {sorted(shapes - old_shapes)[:2]}, was {sorted(old_shapes - shapes)[:2]}")
        if attributes.get(name) != reference_attributes.get(name):
            problems.append(f"{name} carries {attributes.get(name)}, was {reference_attributes.get(name)}")
    for text in problems[:10]:
        print(f"     {text}")
    if len(problems) > 10:
        print(f"     and {len(problems) - 10} more")
    failures += len(problems)
    if not problems:
        layers = sorted({layer for name in signals for layer, _ in pins[name][2]})
        print(f"PASS handoff_lef_release {len(signals)} signal pins with the same direction, use, "
              f"attributes and shapes on {', '.join(layers)}")

    # Supply straps
    supplies = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    reference_supplies = {name: pin for name, pin in reference_pins.items() if pin[1] in ("POWER", "GROUND")}
    problems = []
    if not reference_supplies:
        problems.append("the old abstract has no supply pins")
    if set(supplies) != set(reference_supplies):
        problems.append(f"supply pins {sorted(supplies)}, were {sorted(reference_supplies)}")
    for name in sorted(set(supplies) & set(reference_supplies)):
        if supplies[name][:2] != reference_supplies[name][:2]:
            problems.append(f"{name} is {' '.join(supplies[name][:2])}, was {' '.join(reference_supplies[name][:2])}")
        if supplies[name][2] != reference_supplies[name][2]:
            added = sorted(supplies[name][2] - reference_supplies[name][2])
            removed = sorted(reference_supplies[name][2] - supplies[name][2])
            problems.append(f"{name} straps differ: {len(added)} new, {len(removed)} gone, "
                            f"first {(added + removed)[:1]}")
    for text in problems:
        print(f"     {text}")
    failures += len(problems)
    if not problems:
        print("PASS handoff_lef_release supply straps " +
              ", ".join(f"{name} {len(pin[2])} on {'/'.join(sorted({layer for layer, _ in pin[2]}))}"
                        for name, pin in sorted(supplies.items())) + " as before")

    # Obstructions
    layers = sorted(set(obstructions) | set(reference_obstructions))
    changed = [layer for layer in layers
               if sorted(obstructions.get(layer, [])) != sorted(reference_obstructions.get(layer, []))]
    if changed or not layers:
        failures += fail(f"obstructions differ on {changed or 'every layer, as there are none'}")
    else:
        print(f"PASS handoff_lef_release obstructions on {', '.join(layers)} as before")

    if failures:
        print(f"FAIL handoff_lef_release: {failures} failures")
        return 1
    print("PASS handoff_lef_release: the abstract can replace the earlier release's at the top")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL handoff_lef_release: {type(error).__name__}: {error}")
        sys.exit(1)
