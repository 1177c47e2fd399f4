# ============================================================================
# mutant_proof_netlist.py : one-clock formal netlist of dce
# ============================================================================

# Run by yosys -y. The copy made by mutant_proof.py is read and flattened,
# every register behind a clock gate becomes an enabled register on the
# gate's source clock, the fabric domain and the macros are cut free, and
# the result is written as RTLIL for sby.

import os

from pyosys import libyosys as ys

FILES   = os.environ["MUTANT_PROOF_FILES"]
OWN     = ("dce_sampler.sv", "mutant_proof_top.sv")
NETLIST = os.environ["MUTANT_PROOF_NETLIST"]

GATES = {f"$paramod$ICGx{drive}_ASAP7_75t_L" for drive in range(1, 6)} | {f"\\ICGx{drive}_ASAP7_75t_L" for drive in range(1, 6)}
REGISTERS = {"$dff", "$aldff", "$adff"}


def run(command):
    ys.run_pass(command, design)


def key(signal):
    return ys.log_signal(signal)


def plain(name):
    return name.str().removeprefix("\\")


def fail(message):
    ys.log_error(f"mutant_proof: {message}\n")


# ----------------------------------------------------------------------------
# Read and flatten
# ----------------------------------------------------------------------------

design = ys.yosys_get_design()

run(f"read_slang {FILES} --top mutant_proof_top")
run("hierarchy -top mutant_proof_top")
run("proc")

run("flatten")

# The design's own checks belong to the testbench and are not proved here.
# read_slang flattens on reading, so they are found by source file.
top = design.top_module()
FORMAL = {"$check", "$assert", "$assume", "$cover", "$live", "$fair"}
removed = 0
for cell in [top.cells_[name] for name in list(top.cells_)]:
    if cell.type.str() in FORMAL:
        source = cell.get_src_attribute()
        if not any(own in source for own in OWN):
            top.remove(cell)
            removed += 1
kept = sum(1 for name in top.cells_ if top.cells_[name].type.str() in FORMAL)
ys.log(f"mutant_proof: {removed} design checks removed, {kept} properties kept\n")
run("memory -nomap")
run("memory_map")
run("opt_expr")
run("opt_clean")
run("dffunmap")
run("opt_expr")
run("opt_clean")

top = design.top_module()

# ----------------------------------------------------------------------------
# Clock gates to enables
# ----------------------------------------------------------------------------

gates = {}
for cell in [top.cells_[name] for name in list(top.cells_)]:
    if cell.type.str() in GATES:
        enable = top.Or(ys.IdString(f"$mutant_proof$enable${len(gates)}"), cell.getPort(ys.IdString("\\ENA")),
                        cell.getPort(ys.IdString("\\SE")))
        gates[key(cell.getPort(ys.IdString("\\GCLK")))] = (cell, cell.getPort(ys.IdString("\\CLK")), enable)

ys.log(f"mutant_proof: {len(gates)} clock gates\n")


def source_clock(clock):
    enables = []
    while key(clock) in gates:
        _, clock, enable = gates[key(clock)]
        enables.append(enable)
    return clock, enables


converted = 0
for cell in [top.cells_[name] for name in list(top.cells_)]:
    kind = cell.type.str()
    if kind not in REGISTERS:
        continue
    clock = cell.getPort(ys.IdString("\\CLK"))
    if key(clock) not in gates:
        continue
    if kind != "$dff":
        fail(f"{cell.name.str()} ({kind}) sits behind a clock gate")
    root, enables = source_clock(clock)
    enable = enables[0]
    for index, extra in enumerate(enables[1:]):
        enable = top.And(ys.IdString(f"$mutant_proof$chain${converted}${index}"), enable, extra)
    data = top.Mux(ys.IdString(f"$mutant_proof$hold${converted}"), cell.getPort(ys.IdString("\\Q")),
                   cell.getPort(ys.IdString("\\D")), enable)
    cell.setPort(ys.IdString("\\D"), data)
    cell.setPort(ys.IdString("\\CLK"), root)
    converted += 1

ys.log(f"mutant_proof: {converted} gated registers made enabled\n")

for cell, _, _ in gates.values():
    top.remove(cell)

run("opt_clean")

# ----------------------------------------------------------------------------
# Cone of the mutant
# ----------------------------------------------------------------------------

# Ports and macro input pins in the forward cone of single_rsp_d, written
# for the cone check. The clock gates are enables by now, so a value that
# reaches an enable counts as reached. The cone is taken on single-bit
# gates and nets, so that a bus carries no bit into its neighbours, and
# without optimization, which would fold the mutated multiplexer into the
# bypass register.
CONE = os.environ.get("MUTANT_PROOF_CONE", "")
if CONE:
    run("setattr -set keep 1 w:dut.single_rsp_d w:dut.u_sampler.bypass_d")
    run("techmap")
    run("opt_clean")
    run("splitnets -ports")
    selection = CONE + ".selection"
    run(f"select -write {selection} w:dut.single_rsp_d* %a %co* %a")
    top = design.top_module()
    cone = {line.split("/", 1)[1] for line in open(selection).read().splitlines() if "/" in line}
    buses = {name.split("[")[0] for name in cone}
    if "dut.u_sampler.bypass_d" not in buses:
        fail("bypass_d is not in the cone of single_rsp_d")

    reached = {f"dut.{port}" for port in os.environ["MUTANT_PROOF_PORTS"].split()
               if f"dut.{port}" in buses or port in buses}
    macros = CONE + ".macros"
    run(f"select -write {macros} t:fakeram_256x64 t:fakeregfile_64x64")
    for line in open(macros).read().splitlines():
        cell = top.cell(ys.IdString("\\" + line.split("/", 1)[1]))
        kind = plain(cell.type)
        for port, signal in cell.connections_.items():
            wires = {plain(bit.wire.name) for bit in signal.to_sigbit_vector() if bit.wire is not None}
            if not cell.output(port) and wires & cone:
                reached.add(f"{kind}.{plain(port)}")

    with open(CONE, "w") as output:
        output.write("".join(name + "\n" for name in sorted(reached)))
    ys.log("mutant_proof: cone written\n")
    ys.log_flush()
    os._exit(0)

# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------

# Macro read data is free in every cycle
run("cutpoint -blackbox")

# Nets of the task, free in every cycle
for net in os.environ.get("MUTANT_PROOF_CUT", "").split():
    if top.wire(ys.IdString(f"\\dut.{net}")) is None:
        fail(f"net {net} not found")
    run(f"cutpoint w:dut.{net}")
ys.log(f"mutant_proof: {len(os.environ.get('MUTANT_PROOF_CUT', '').split())} nets cut\n")

# Registers on the fabric clock change freely at every core edge, which
# covers any phase of the asynchronous fabric clock.
fabric = top.wire(ys.IdString("\\fabric_clk"))
core = top.wire(ys.IdString("\\core_clk"))
if fabric is None or core is None:
    fail("clock ports not found")

cut = 0
for cell in [top.cells_[name] for name in list(top.cells_)]:
    kind = cell.type.str()
    if kind not in REGISTERS:
        continue
    clock = key(cell.getPort(ys.IdString("\\CLK")))
    if clock == key(ys.SigSpec(fabric)):
        output = cell.getPort(ys.IdString("\\Q"))
        top.remove(cell)
        top.connect(output, top.Anyseq(ys.IdString(f"$mutant_proof$fabric${cut}"), output.size()))
        cut += 1
    elif clock != key(ys.SigSpec(core)):
        fail(f"{cell.name.str()} is clocked by {clock}")

ys.log(f"mutant_proof: {cut} fabric-domain registers cut\n")

run("opt_clean")
run("setundef -undriven -anyseq")

# Unknown values of the RTL (default branches, indices out of range) may
# take any value. Gates first, because sby's own mapping would otherwise
# leave x bits that the AIGER writer refuses.
run("techmap")
run("opt -fast")
run("setundef -anyseq")
run("opt_clean")
run("stat")
run(f"write_rtlil {NETLIST}")
ys.log("mutant_proof: netlist written\n")
ys.log_flush()

# This build of pyosys crashes while yosys tears down a design that Python
# has touched, so the script leaves at once after the netlist is written.
os._exit(0)
