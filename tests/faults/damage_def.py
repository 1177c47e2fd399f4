#!/usr/bin/env python3
# ============================================================================
# damage_def.py : deliberate layout faults for the own checks
# ============================================================================

import argparse
import re
import sys


class DamageError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


class Layout:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.nets = {}
        self.net_of = {}

        # A statement runs from '-' to the line that ends in ';'
        section, start = None, None
        for number, line in enumerate(self.lines):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue
            if section is None:
                continue
            if words[:1] == ["-"]:
                start = number
            if start is not None and line.rstrip().endswith(";"):
                self.read_statement(section, start, number)
                start = None
        if not self.components or not self.nets:
            raise DamageError(f"{path}: no COMPONENTS or NETS section")

    def read_statement(self, section, first, last):
        text = " ".join(self.lines[first:last + 1])
        words = text.split()
        if section == "COMPONENTS":
            self.components[words[1]] = {"master": words[2], "line": first}
            return
        head, _, rest = text.partition(" + ")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.nets[words[1]] = {"pins": pins, "rest": rest, "lines": (first, last), "changed": False}
        for pin in pins:
            self.net_of[pin] = words[1]

    def instances(self, name_pattern, master_pattern):
        found = sorted(name for name, component in self.components.items()
                       if re.search(name_pattern, name) and re.match(master_pattern, component["master"]))
        if not found:
            raise DamageError(f"no instance {name_pattern} of {master_pattern}")
        return found

    def net(self, instance, pin):
        if (instance, pin) not in self.net_of:
            raise DamageError(f"{instance} {pin} is on no net")
        return self.net_of[(instance, pin)]

    def move_pin(self, pin, target):
        source = self.net_of.pop(pin)
        self.nets[source]["pins"].remove(pin)
        self.nets[source]["changed"] = True
        if target is not None:
            self.nets[target]["pins"].append(pin)
            self.nets[target]["changed"] = True
            self.net_of[pin] = target

    def set_component(self, name, old, new):
        number = self.components[name]["line"]
        line = self.lines[number]
        if old not in line:
            raise DamageError(f"component {name} has no {old}")
        self.lines[number] = line.replace(old, new, 1)

    # A changed net is written without its wires, which no longer reach its
    # pins and would stop parasitic extraction.
    def write(self):
        for name, net in self.nets.items():
            if not net["changed"]:
                continue
            first, last = net["lines"]
            pins = "".join(f" ( {instance} {pin} )" for instance, pin in net["pins"])
            keep = []
            for item in net["rest"].rstrip().rstrip(";").split(" + "):
                if item.split()[:1] and item.split()[0] in ROUTING:
                    break
                keep.append(item.strip())
            attributes = "".join(f" + {item}" for item in keep if item)
            self.lines[first] = f"    - {name}{pins}{attributes} ;"
            for number in range(first + 1, last + 1):
                self.lines[number] = None
        with open(self.path, "w") as output:
            output.write("\n".join(line for line in self.lines if line is not None))


# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------

def idle_gates_open(layout):
    """Enables of the unit gates and the box pipeline gate tied high.

    Their registers hold by their own logic, so the workload still passes
    and only the idle clock power rises. The unit gates alone left idle
    power less than one point over the limit.
    """
    ties = [layout.net(tie, "H") for tie in layout.instances(r"", r"TIEHIx")]
    high = next((net for net in ties if all(pin[0] != "PIN" for pin in layout.nets[net]["pins"])), None)
    if high is None:
        raise DamageError("no tie-high net inside the block")
    gates = layout.instances(r"^u_\w+\.u_unit_gate\.|^u_bbox\.u_gate\.", r"ICGx")
    for gate in gates:
        layout.move_pin((gate, "ENA"), high)
    return f"{len(gates)} clock gates enabled from the tie net {high}"


def mac_gates_bypassed(layout):
    """Each MAC array clock gate's loads moved onto the clock that feeds it."""
    moved = 0
    gates = layout.instances(r"^u_mac\.", r"ICGx")
    for gate in gates:
        gated, clock = layout.net(gate, "GCLK"), layout.net(gate, "CLK")
        for pin in list(layout.nets[gated]["pins"]):
            if pin != (gate, "GCLK"):
                layout.move_pin(pin, clock)
                moved += 1
    return f"{moved} loads of {len(gates)} MAC array clock gates moved to the ungated clock"


def branch(layout, net):
    """Clock buffers below a net, and the other pins that they reach."""
    buffers, sinks, pending = [], [], [net]
    while pending:
        current = pending.pop()
        for instance, pin in layout.nets[current]["pins"]:
            master = layout.components.get(instance, {}).get("master", "")
            if pin == "A" and master.startswith("BUF") and (instance, "Y") in layout.net_of:
                buffers.append(instance)
                pending.append(layout.net(instance, "Y"))
            elif pin not in ("Y", "GCLK"):
                sinks.append((instance, pin))
    return buffers, sinks


def gated_branch_collapsed(layout):
    """The buffers below the clock gate with the most sinks taken out of the tree."""
    gates = layout.instances(r"", r"ICGx")
    branches = {gate: branch(layout, layout.net(gate, "GCLK")) for gate in gates}
    gate = max(gates, key=lambda name: (len(branches[name][1]), name))
    buffers, sinks = branches[gate]
    if not buffers:
        raise DamageError(f"no clock buffer below {gate}")
    gated = layout.net(gate, "GCLK")
    for buffer in buffers:
        layout.move_pin((buffer, "A"), None)
    for pin in sinks:
        if layout.net_of.get(pin) != gated:
            layout.move_pin(pin, gated)
    return f"{len(buffers)} clock buffers below {gate} left out, it drives {len(sinks)} sinks alone"


def chain_link_skipped(layout):
    """One scan flop takes its scan input from two flops up the chain."""
    flops = set(layout.instances(r"", r"SDF"))
    for flop in sorted(flops):
        net = layout.net(flop, "SI")
        previous = [instance for instance, pin in layout.nets[net]["pins"] if pin == "QN" and instance in flops]
        if previous and (previous[0], "SI") in layout.net_of:
            layout.move_pin((flop, "SI"), layout.net(previous[0], "SI"))
            return f"scan input of {flop} moved past {previous[0]}"
    raise DamageError("no scan link from one flop straight to the next")


def halo_macro_turned(layout):
    """The first halo macro mirrored to face away from its channel."""
    macros = [name for name in layout.instances(r"", r"fakeram_256x64")
              if re.search(r"\) FN ;", layout.lines[layout.components[name]["line"]])]
    if not macros:
        raise DamageError("no halo macro in FN")
    layout.set_component(macros[0], ") FN ;", ") N ;")
    return f"halo macro {macros[0]} turned from FN to N"


def macro_gates_open(layout):
    """Enables of the clock gates on the macro clock pins tied high.

    The macros are then clocked in every cycle, as in release 1.0, so the
    workload still passes and only the macro clock edges and the idle
    power show the damage.
    """
    ties = [layout.net(tie, "H") for tie in layout.instances(r"", r"TIEHIx")]
    high = next((net for net in ties if all(pin[0] != "PIN" for pin in layout.nets[net]["pins"])), None)
    if high is None:
        raise DamageError("no tie-high net inside the block")
    gates = set()
    for macro in layout.instances(r"", r"fake"):
        for clock in ("clk", "rclk", "wclk"):
            if (macro, clock) not in layout.net_of:
                continue
            net = layout.net(macro, clock)

            # Up through clock buffers to the first clock gate
            for _ in range(16):
                drivers = [(instance, pin) for instance, pin in layout.nets[net]["pins"] if pin in ("Y", "GCLK")]
                if not drivers:
                    break
                instance, pin = drivers[0]
                master = layout.components[instance]["master"]
                if pin == "GCLK" and master.startswith("ICG"):
                    gates.add(instance)
                    break
                if not master.startswith("BUF") or (instance, "A") not in layout.net_of:
                    break
                net = layout.net(instance, "A")
    if not gates:
        raise DamageError("no clock gate drives a macro clock pin")
    for gate in sorted(gates):
        layout.move_pin((gate, "ENA"), high)
    return f"{len(gates)} macro clock gates enabled from the tie net {high}"


def macro_gate_weak(layout):
    """The gate of the latest halo macro pin in LVT, as a first ECO had it.

    Its footprint is that of the SLVT gate, so the wires still reach its
    pins, and the pin comes later than the budget allows at FF.
    """
    gates = layout.instances(r"u_halo\.g_copy\\\[0\\\]\.g_bank\\\[1\\\]\.sram\.macro_gate", r"ICG.*_SL$")
    master = layout.components[gates[0]]["master"]
    slower = master[:-len("_SL")] + "_L"
    layout.set_component(gates[0], f" {master} ", f" {slower} ")
    return f"{gates[0]} changed from {master} to {slower}"


DAMAGES = {damage.__name__: damage for damage in
           (idle_gates_open, mac_gates_bypassed, gated_branch_collapsed, chain_link_skipped, halo_macro_turned,
            macro_gates_open, macro_gate_weak)}


def main():
    parser = argparse.ArgumentParser(description="Damage a DEF in place for a sign-off fault.")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        layout = Layout(arguments.def_file)
        print(f"damage_def: {DAMAGES[arguments.damage](layout)} in {arguments.def_file}")
        layout.write()
    except (DamageError, OSError) as error:
        print(f"damage_def: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
