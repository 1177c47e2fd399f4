#!/usr/bin/env python3
# ============================================================================
# macro_clock.py : macro clock edges against accesses
# ============================================================================

import argparse
import os
import sys

import layout_counts
import workload_traces
from gate_sim import CheckError

WINDOWS     = workload_traces.WINDOWS
SCOPE       = ("bench", "dut")
CLOCK_PORT  = "core_clk"
RESET_CELL  = "u_core_reset_sync.bypass"

# Clock pin and the enable that it samples, by macro
ACCESS_PINS = {"fakeram_256x64":    (("clk", "ce_in"),),
               "fakeregfile_64x64": (("rclk", "ren_in"), ("wclk", "wen_in"))}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def clock_pins(def_file):
    """Each macro clock pin with its net, its enable's net and the reset net."""
    components, nets = layout_counts.read_def(def_file)

    # The trace names a net as the DEF does, less the escapes
    net_of = {pin: net.replace("\\", "") for net, pins in nets.items() for pin in pins}
    pins = []
    for instance, master in sorted(components.items()):
        for clock, enable in ACCESS_PINS.get(master, ()):
            for pin in (clock, enable):
                if (instance, pin) not in net_of:
                    raise CheckError(f"{instance} pin {pin} is on no net")
            name = instance.replace("\\", "") + "/" + clock
            pins.append({"name": name, "clock": net_of[(instance, clock)], "enable": net_of[(instance, enable)]})
    if not pins:
        raise CheckError("no macro clock pin in the layout")
    if (RESET_CELL, "Y") not in net_of:
        raise CheckError(f"no net on {RESET_CELL} Y, the synchronized core reset")
    return pins, net_of[(RESET_CELL, "Y")]


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def read_header(trace, names):
    """Identifier codes of the named one-bit signals of the design scope."""
    codes, scope = {}, []
    for raw in trace:
        words = raw.split()
        if not words:
            continue
        if words[0] == b"$scope":
            scope.append(words[2].decode())
        elif words[0] == b"$upscope":
            scope.pop()
        elif words[0] == b"$var" and tuple(scope[-len(SCOPE):]) == SCOPE:
            name = words[4].decode()
            if name in names:
                if words[2] != b"1":
                    raise CheckError(f"signal {name} is {words[2].decode()} bits wide")
                codes[name] = words[3]
        elif words[0] == b"$enddefinitions":
            return codes
    raise CheckError("trace has no end of definitions")


def count_edges(trace_file, pins, reset_net):
    names = {CLOCK_PORT, reset_net, *(pin["clock"] for pin in pins), *(pin["enable"] for pin in pins)}
    with open(trace_file, "rb", buffering=1 << 22) as trace:
        codes = read_header(trace, names)
        missing = sorted(names - set(codes))
        if missing:
            raise CheckError(f"{trace_file} lacks {', '.join(missing[:4])} of the design scope")

        # Current value of each signal, by code
        value = {code: b"x" for code in codes.values()}
        clock_code, reset_code = codes[CLOCK_PORT], codes[reset_net]
        watched = [(codes[pin["clock"]], codes[pin["enable"]]) for pin in pins]
        counts = [{"edges": 0, "access": 0, "reset": 0, "idle": 0, "missed": 0} for _ in pins]
        cycles = 0
        changes = {}
        started = False

        def settle():
            # Decide each rising edge on the values before the time step, as
            # the macro and the clock gate's latch sample them.
            nonlocal cycles
            core_edge = value[clock_code] == b"0" and changes.get(clock_code) == b"1"
            cycles += core_edge
            in_reset = value[reset_code] == b"0"
            for count, (clock, enable) in zip(counts, watched):
                edge = value[clock] == b"0" and changes.get(clock) == b"1"
                access = value[enable] == b"1"
                if edge:
                    count["edges"] += 1
                    if access:
                        count["access"] += 1
                    elif in_reset:
                        count["reset"] += 1
                    else:
                        count["idle"] += 1
                elif core_edge and access and not in_reset:
                    count["missed"] += 1
            value.update(changes)
            changes.clear()

        for raw in trace:
            first = raw[:1]
            if first == b"#":
                if started:
                    settle()
                started = True
            elif first in (b"0", b"1", b"x", b"z"):
                code = raw[1:].rstrip()
                if code in value:
                    changes[code] = first
        settle()
    return counts, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed, clock-tree or routed layout")
    parser.add_argument("--traces", required=True,
                        help="folder of the workload traces, simulated there unless they are this layout's")
    parser.add_argument("--bench", default="tb",
                        help="folder of the testbench that the traces are simulated with (a patched copy for an ECO)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        pins, reset_net = clock_pins(arguments.def_file)
        stamp, simulated = workload_traces.workload_traces(arguments.def_file, arguments.traces,
                                                           arguments.threads,
                                                           os.path.normpath(arguments.bench))
        print(f"macro_clock: {arguments.def_file} at commit {stamp['commit']}, {len(pins)} macro clock pins, "
              f"traces {'simulated' if simulated else 'reused'} from {arguments.traces}")
        results = {window: count_edges(stamp["traces"][window], pins, reset_net) for window in WINDOWS}
    except (CheckError, OSError, ValueError, KeyError, IndexError, layout_counts.DefError) as error:
        print(f"FAIL macro_clock: {error}")
        return 1

    # ------------------------------------------------------------------------
    # Edges per pin and window
    # ------------------------------------------------------------------------

    failures = 0
    for window in WINDOWS:
        counts, cycles = results[window]
        start, end = stamp["windows"][window]
        print(f"     macro_clock {window}: {start} to {end} ns, {cycles} core clock cycles")
        print(f"     {'pin':50s} {'edges':>7s} {'access':>7s} {'reset':>7s} {'without':>7s} {'missed':>7s}")
        for pin, count in zip(pins, counts):
            print(f"     {pin['name']:50s} {count['edges']:7d} {count['access']:7d} {count['reset']:7d} "
                  f"{count['idle']:7d} {count['missed']:7d}")
        if cycles == 0:
            failures += 1
            print(f"FAIL macro_clock {window}: no core clock edge in the window")
            continue

        idle = sum(count["idle"] for count in counts)
        pins_idle = sum(count["idle"] > 0 for count in counts)
        verdict = "PASS" if idle == 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} macro_clock {window} edges without access {idle} on {pins_idle} of {len(pins)} pins")

        # An access with no edge would be a gate that stays shut, so the
        # count shows that edges and accesses were lined up.
        missed = sum(count["missed"] for count in counts)
        verdict = "PASS" if missed == 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} macro_clock {window} accesses without edge {missed}")

    if failures:
        print(f"FAIL macro_clock: {failures} failures")
        return 1
    print(f"PASS macro_clock: {len(pins)} macro clock pins clocked only for an access or a core reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL macro_clock: {type(error).__name__}: {error}")
        sys.exit(1)
