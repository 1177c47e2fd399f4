#!/usr/bin/env python3
# ============================================================================
# block_power.py : whole-block power of the windows with the macros
# ============================================================================

import argparse
import json
import os
import re
import sys

import gate_sim
import power_ratios
import workload_traces
from gate_sim import CheckError, ROOT

IDLE_LIMIT    = 0.15
MIN_ANNOTATED = power_ratios.MIN_ANNOTATED
WINDOWS       = power_ratios.WINDOWS
HALO_MACRO    = "fakeram_256x64"
PSUM_MACRO    = "fakeregfile_64x64"
NUMBER        = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


# ----------------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------------

def analyse(def_file, sdc_file, parasitics, traces, work, timeout):
    environment = dict(os.environ,
                       POWER_DEF=def_file, POWER_SDC=sdc_file, POWER_PARASITICS=parasitics,
                       POWER_TRACES=" ".join(f"{window} {traces[window]}" for window in WINDOWS),
                       POWER_OUTPUT=work)
    for window in WINDOWS:
        stale = os.path.join(work, f"{window}.json")
        if os.path.exists(stale):
            os.remove(stale)
    log_file = os.path.join(work, "power.log")
    gate_sim.run(["openroad", "-no_init", "-threads", "1", "-exit",
                  os.path.join(ROOT, "checks", "block_power.tcl")],
                 log_file, timeout, environment=environment)
    with open(log_file) as log:
        text = log.read()

    macro_count = re.search(r"^MACROS (\d+)$", text, re.M)
    if not macro_count or int(macro_count.group(1)) == 0:
        raise CheckError(f"no macro found in the layout, see {log_file}")

    results = {}
    for window in WINDOWS:
        section = re.search(rf"^WINDOW {window} .*?^WINDOW END {window}$", text, re.M | re.S)
        if not section:
            raise CheckError(f"no power report for the {window} window, see {log_file}")
        body = section.group(0)
        counts = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)\s*$", body, re.M)}
        annotated, unannotated = counts.get("vcd", 0), counts.get("unannotated", 0)
        if annotated + unannotated == 0 or annotated / (annotated + unannotated) < MIN_ANNOTATED:
            raise CheckError(f"{window} trace annotates {annotated} pins, {unannotated} left out")

        macros = {}
        table = body.split(f"MACRO POWER {window}", 1)[-1]
        for values in re.findall(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$",
                                 table, re.M):
            macros[values[4].replace("\\", "")] = 1e3 * float(values[3])
        if len(macros) != int(macro_count.group(1)):
            raise CheckError(f"{window}: power of {len(macros)} of {macro_count.group(1)} macros reported")

        with open(os.path.join(work, f"{window}.json")) as report:
            design = json.load(report)
        results[window] = {"design": design, "macros": macros, "annotated": annotated}
    return results


def masters(def_file):
    """Macro instances of the DEF by master, with the escapes taken out."""
    found = {}
    with open(def_file) as layout:
        for line in layout:
            match = re.match(r"^\s*-\s+(\S+)\s+(fake\w+)\s", line)
            if match:
                found[match.group(1).replace("\\", "")] = match.group(2)
    return found


def figures(result, kinds):
    design = result["design"]
    total = power_ratios.group(design, "total")
    macro = power_ratios.group(design, "macro")
    pad = power_ratios.group(design, "pad")
    block = 1e3 * (float(total["total"]) - float(pad["total"]))
    macros = 1e3 * float(macro["total"])
    values = {"block": block, "macros": macros, "cells": block - macros,
              "halo": sum(power for name, power in result["macros"].items() if kinds[name] == HALO_MACRO),
              "psum": sum(power for name, power in result["macros"].items() if kinds[name] == PSUM_MACRO),
              "macro_leakage": 1e3 * float(macro["leakage"]), "instances": result["macros"]}

    # Instances and design report must agree
    if abs(values["halo"] + values["psum"] - macros) > max(1e-3, 1e-3 * macros):
        raise CheckError(f"macro power {macros:.3f} mW, but its instances sum to "
                         f"{values['halo'] + values['psum']:.3f} mW")
    return values


# ----------------------------------------------------------------------------
# Release 1.0 reference
# ----------------------------------------------------------------------------

def read_reference(reference_file, reference_def):
    if not os.path.isfile(reference_file):
        raise CheckError(f"no reference figures {reference_file}")
    with open(reference_file) as record:
        reference = json.load(record)
    if reference.get("sha256") != workload_traces.digest(reference_def):
        raise CheckError(f"{reference_file} was measured on {reference.get('layout')}, "
                         f"not on {reference_def}")
    return reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed, clock-tree or routed layout")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "dce_func.sdc"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "block_power"))
    parser.add_argument("--traces", required=True,
                        help="folder of the workload traces, simulated there unless they are this layout's")
    parser.add_argument("--bench", default="tb",
                        help="folder of the testbench that the traces are simulated with (a patched copy for an ECO)")
    parser.add_argument("--reference", help="figures of release 1.0, written by this script")
    parser.add_argument("--reference-def", help="release 1.0 layout that the reference was measured on")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-verdict", action="store_true",
                        help="print the ratios as a reference, with no limit applied")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.build)
    record_file = os.path.join(work, "block_power.json")
    if os.path.exists(record_file):
        os.remove(record_file)
    try:
        reference = None
        if arguments.reference:
            if not arguments.reference_def:
                raise CheckError("--reference needs --reference-def")
            reference = read_reference(arguments.reference, arguments.reference_def)

        stamp, simulated = workload_traces.workload_traces(arguments.def_file, arguments.traces,
                                                           arguments.threads,
                                                           os.path.normpath(arguments.bench))
        layout = gate_sim.copy_layout(os.path.abspath(arguments.def_file), work)
        if workload_traces.digest(layout) != stamp["sha256"]:
            raise CheckError(f"{arguments.def_file} changed after it was traced")
        parasitics = "extract" if gate_sim.routed(layout) else "placement"
        print(f"block_power: {arguments.def_file} at commit {gate_sim.commit()}, parasitics by {parasitics}")
        print(f"block_power: traces {'simulated' if simulated else 'reused'} from {arguments.traces}, "
              f"pass_cycles {stamp['pass_cycles']}")
        for window in WINDOWS:
            print(f"block_power: {window:7s} window {stamp['windows'][window][0]} to "
                  f"{stamp['windows'][window][1]} ns")

        results = analyse(layout, os.path.abspath(arguments.sdc), parasitics, stamp["traces"], work,
                          timeout=3600)
        kinds = masters(layout)
        missing = sorted(set(results["full"]["macros"]) - set(kinds))
        if missing:
            raise CheckError(f"macros {missing} are not in the DEF")
        values = {window: figures(results[window], kinds) for window in WINDOWS}
    except (CheckError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL block_power: {error}")
        return 1

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------

    print("block_power: whole block at SS from gate-level activity, macros by their Liberty power")
    print(f"     {'window':8s} {'block':>9s} {'cells':>9s} {'macros':>9s} {'halo':>9s} {'psum':>9s} "
          f"{'leakage':>9s} {'annotated':>10s}")
    for window in WINDOWS:
        row = values[window]
        print(f"     {window:8s} {row['block']:7.3f}mW {row['cells']:7.3f}mW {row['macros']:7.3f}mW "
              f"{row['halo']:7.3f}mW {row['psum']:7.3f}mW {row['macro_leakage']:7.3f}mW "
              f"{results[window]['annotated']:10d}")

    print("block_power: macro power by instance, mW")
    print(f"     {'macro':46s} " + " ".join(f"{window:>8s}" for window in WINDOWS))
    for name in sorted(kinds):
        print(f"     {name:46s} " + " ".join(f"{values[window]['instances'][name]:8.3f}" for window in WINDOWS))

    record = {"layout": os.path.abspath(arguments.def_file), "sha256": stamp["sha256"],
              "commit": gate_sim.commit(), "windows": stamp["windows"],
              "figures": {window: {key: value for key, value in values[window].items()}
                          for window in WINDOWS}}
    with open(record_file, "w") as output:
        json.dump(record, output, indent=2)

    # ------------------------------------------------------------------------
    # Ratios and the release 1.0 comparison
    # ------------------------------------------------------------------------

    full = values["full"]["block"]
    if full <= 0:
        print("FAIL block_power: full-load power is not positive")
        return 1
    failures = 0

    # Release 1.0 clocks its macros in every cycle, so its figures serve the
    # ECO as a reference and are printed without a verdict.
    ratio = values["idle"]["block"] / full
    if arguments.no_verdict:
        print(f"     block_power idle/full {100 * ratio:5.1f}% (reference, no verdict)")
        print(f"     block_power partial/full {100 * values['partial']['block'] / full:5.1f}% (reference, no verdict)")
        return 0

    verdict = "PASS" if ratio <= IDLE_LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} block_power idle/full {100 * ratio:5.1f}% (limit {100 * IDLE_LIMIT:.0f}%)")
    print(f"     block_power partial/full {100 * values['partial']['block'] / full:5.1f}% (no limit)")

    if reference is None:
        print("     block_power full load not compared, no release 1.0 figure given")
    else:
        before = float(reference["figures"]["full"]["block"])
        verdict = "PASS" if full <= before else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} block_power full {full:.3f} mW, release 1.0 {before:.3f} mW "
              f"({100 * (full - before) / before:+.1f}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL block_power: {type(error).__name__}: {error}")
        sys.exit(1)
