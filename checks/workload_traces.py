#!/usr/bin/env python3
# ============================================================================
# workload_traces.py : traced power windows of a layout's netlist
# ============================================================================

import argparse
import fcntl
import hashlib
import json
import os
import sys
from concurrent.futures import ThreadPoolExecutor

import gate_sim
import power_ratios
from gate_sim import CheckError

WINDOWS = power_ratios.WINDOWS
STAMP   = "traces.json"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_stamp(folder):
    path = os.path.join(folder, STAMP)
    if not os.path.isfile(path):
        return None
    with open(path) as stamp:
        return json.load(stamp)


TRACE_CONFIG      = "checks/power_trace.vlt"
MACRO_CLOCK_CHECK = "checks/power_trace_macro_clocks.sv"


def sources_digest(bench):
    """One digest of the files that decide what a trace holds: the bench and the trace configuration."""
    sha = hashlib.sha256()
    for source in (TRACE_CONFIG, *bench_sources(bench)):
        sha.update(source.encode())
        sha.update(bytes.fromhex(digest(os.path.join(gate_sim.ROOT, source))))
    return sha.hexdigest()


def check_stamp(stamp, def_file, folder, bench):
    """The traces must come from exactly this layout and lie in this folder.

    A copy of the build folder may hold the stamp without the traces, while
    the paths that the stamp records still lead to the original's.
    """
    if stamp is None:
        raise CheckError("no traces of the workload")
    if stamp.get("sha256") != digest(def_file):
        raise CheckError(f"the traces were made from {stamp.get('layout')}, not from {def_file}")
    if stamp.get("bench", "tb") != bench:
        raise CheckError(f"the traces were made with the testbench in {stamp.get('bench', 'tb')}, not in {bench}")
    if stamp.get("sources") != sources_digest(bench):
        raise CheckError("the testbench or the trace configuration changed after the traces were made")
    for window in WINDOWS:
        trace = os.path.join(folder, os.path.basename(stamp["traces"][window]))
        if not os.path.isfile(trace):
            raise CheckError(f"trace {trace} is missing")
        stamp["traces"][window] = trace
    return stamp


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def bench_sources(bench):
    """The testbench files, taken from the folder BENCH in place of tb/."""
    def moved(source):
        return os.path.join(bench, source[len("tb/"):]) if source.startswith("tb/") else source
    sources = [moved(source) for source in (*gate_sim.MACRO_FILES, *power_ratios.BENCH_SOURCES)]
    # Macro models that check their clocks get the trace build's module for
    # the check, which does not stop the run (power_trace_macro_clocks.sv).
    for model in sources:
        path = os.path.join(gate_sim.ROOT, model)
        if not os.path.isfile(path):
            continue
        with open(path) as text:
            if "dce_tb_macro_clock_check" in text.read():
                sources.insert(1, MACRO_CLOCK_CHECK)
                break
    for source in sources:
        if not os.path.isfile(os.path.join(gate_sim.ROOT, source)):
            raise CheckError(f"no testbench file {source}")
    return sources


def make_traces(def_file, folder, threads, bench):
    bench_files = bench_sources(bench)
    layout = gate_sim.copy_layout(def_file, folder)
    netlist = gate_sim.write_netlist(layout, folder)
    models = gate_sim.write_cell_models(netlist, folder)
    sources = [TRACE_CONFIG, models, netlist, *bench_files]
    binary = gate_sim.verilate("power_trace", sources, folder, threads, trace=True)

    windows, pass_cycles = power_ratios.find_windows(binary, folder, timeout=1800)
    with ThreadPoolExecutor(max_workers=min(3, threads)) as pool:
        jobs = {window: pool.submit(power_ratios.trace_window, binary, folder, window, *windows[window], 3600)
                for window in WINDOWS}
        traces = {window: job.result() for window, job in jobs.items()}

    return {"layout": def_file, "sha256": digest(layout), "commit": gate_sim.commit(),
            "bench": bench, "sources": sources_digest(bench), "pass_cycles": pass_cycles, "windows": windows, "traces": traces}


def workload_traces(def_file, folder, threads, bench="tb"):
    """Traces of the three windows, simulated unless the folder holds this layout's."""
    def_file = os.path.abspath(def_file)
    folder = os.path.abspath(folder)
    if not os.path.isfile(def_file):
        raise CheckError(f"no layout {def_file}")
    os.makedirs(folder, exist_ok=True)

    # Two checks may ask for the same traces at once. The second waits for
    # the first and then reads its traces.
    with open(os.path.join(folder, "lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        try:
            return check_stamp(read_stamp(folder), def_file, folder, bench), False
        except (CheckError, KeyError, ValueError):
            pass

        stale = os.path.join(folder, STAMP)
        if os.path.exists(stale):
            os.remove(stale)
        stamp = make_traces(def_file, folder, threads, bench)
        with open(stale, "w") as record:
            json.dump(stamp, record, indent=2)
        return stamp, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed, clock-tree or routed layout")
    parser.add_argument("--build", required=True, help="folder of the traces")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bench", default="tb",
                        help="folder of the testbench, relative to the repository (a patched copy for an ECO)")
    arguments = parser.parse_args()

    try:
        stamp, simulated = workload_traces(arguments.def_file, arguments.build, arguments.threads,
                                           os.path.normpath(arguments.bench))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL workload_traces: {error}")
        return 1

    source = "simulated" if simulated else "reused"
    print(f"workload_traces: {arguments.def_file} at commit {stamp['commit']}, testbench in "
          f"{stamp.get('bench', 'tb')}, traces {source}, pass_cycles {stamp['pass_cycles']}")
    for window in WINDOWS:
        start, end = stamp["windows"][window]
        print(f"workload_traces: {window:7s} window {start} to {end} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL workload_traces: {type(error).__name__}: {error}")
        sys.exit(1)
