#!/usr/bin/env python3
# ============================================================================
# handoff_damage.py : deliberate test damage to one hand-off view
# ============================================================================

# Deliberate test bug: each kind damages one file of a views folder in
# place, so that a hand-off check that passes on the real views fails. Run
# it only on a copy of the views (the fault runs of sign-off copy the
# project and its build first).

import argparse
import os
import re
import sys


def edit(path, pattern, replace, count=1):
    with open(path) as source:
        text = source.read()
    changed, done = re.subn(pattern, replace, text, count=count, flags=re.M | re.S)
    if done != count:
        sys.exit(f"handoff_damage: '{pattern}' found {done} times in {path}, not {count}")
    with open(path, "w") as result:
        result.write(changed)


def sdc_budget(views):
    """The AXI output budget of the slow functional file grows by 30 ps."""
    def later(match):
        return f"{match.group(1)}{float(match.group(2)) + 30:7.1f}{match.group(3)}"
    edit(os.path.join(views, "dce_func_handoff_slow.sdc"),
         r"^(set_output_delay\s+-clock core_clk -max\s+)([-\d.]+)( \$axi_outputs)", later)


def sdc_name(views):
    """The stream ports of the slow functional file are misspelt, so their
    delays match no port."""
    edit(os.path.join(views, "dce_func_handoff_slow.sdc"), r"get_ports axis_\*", "get_ports axs_*", count=2)


def grow_tables(path, pin, step):
    """Every constraint and delay table of one pin grows by step ps."""
    with open(path) as source:
        text = source.read()
    start = text.index(f'pin("{pin}")')
    end = text.index("pin(", start + 10)
    block = re.sub(r'values\(([^)]*)\)',
                   lambda match: "values(" + ", ".join(
                       '"' + ",".join(f"{float(value) + step:.2f}" for value in row.split(",")) + '"'
                       for row in re.findall(r'"([^"]*)"', match.group(1))) + ")",
                   text[start:end])
    if block == text[start:end]:
        sys.exit(f"handoff_damage: no tables for {pin} in {path}")
    with open(path, "w") as result:
        result.write(text[:start] + block + text[end:])


def lib_arc(views):
    """Every setup and hold table of axis_tready in the slow view grows by
    20 ps, as if the view had been written from another layout."""
    grow_tables(os.path.join(views, "dce_slow.lib"), "axis_tready", 20)


def shift_lib_arc(views):
    """Every setup and hold table of scan_in[3] in the slow shift-mode view
    grows by 20 ps."""
    grow_tables(os.path.join(views, "dce_shift_slow.lib"), "scan_in[3]", 20)


def lib_arc_typical(views):
    """Every setup and hold table of axis_tready in the typical view grows
    by 20 ps; the slow and fast views are left as they are."""
    grow_tables(os.path.join(views, "dce_typical.lib"), "axis_tready", 20)


def shift_lib_arc_typical(views):
    """Every setup and hold table of scan_in[3] in the typical shift-mode
    view grows by 20 ps; the slow and fast views are left as they are."""
    grow_tables(os.path.join(views, "dce_shift_typical.lib"), "scan_in[3]", 20)


def lef_layer(views):
    """The irq pin of the abstract moves from M4 to M3."""
    edit(os.path.join(views, "dce.lef"), r"(PIN irq\n.*?LAYER )M4( ;)", r"\1M3\2")


def lef_pin_moved(views):
    """The irq pin of the abstract moves two tracks along the west edge, so
    it no longer meets the earlier release's pin at the top."""
    def moved(match):
        y0, y1 = (float(value) + 0.192 for value in (match.group(2), match.group(4)))
        return f"{match.group(1)}{y0:g}{match.group(3)}{y1:g}"
    edit(os.path.join(views, "dce.lef"), r"(PIN irq\n.*?RECT\s+\S+ )([\d.]+)( \S+ )([\d.]+)", moved)


KINDS = {"sdc-budget": sdc_budget, "sdc-name": sdc_name, "lib-arc": lib_arc, "lef-layer": lef_layer,
         "shift-lib-arc": shift_lib_arc, "lef-pin-moved": lef_pin_moved,
         "lib-arc-typical": lib_arc_typical, "shift-lib-arc-typical": shift_lib_arc_typical}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("--views", default=os.path.join("build", "flow", "views"))
    arguments = parser.parse_args()
    KINDS[arguments.kind](arguments.views)
    print(f"handoff_damage: {arguments.kind} in {arguments.views}")


if __name__ == "__main__":
    main()
