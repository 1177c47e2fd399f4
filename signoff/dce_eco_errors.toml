# ============================================================================
# dce_eco_errors.toml : sign-off configuration of DCE release 1.1.1
# ============================================================================

include = "signoff/dce.limits.toml"
design  = "eco/design_errors.json"

[vars]
results = "build/flow/orfs/results/asap7/dce/eco_errors"
release = "build/flow/orfs/results/asap7/dce/eco"

[files]
synth = "build/eco_errors/synth/dce.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dce_shift.sdc"]

# ----------------------------------------------------------------------------
# Clock and reset pins
# ----------------------------------------------------------------------------

# The locked port budgets name the interfaces only, so the clock and reset
# pins get the same driver and load here.
[[timing.port]]
name    = "*_clk"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name    = "*_rst_n"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The patched models hold the testbench's macro clock check on each clock
# pin, so its file comes with them.
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco_errors/source/tb/dce_tb_macro_clocks.sv", "build/eco_errors/source/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco_errors/source/tb/dce_tb_macro_clocks.sv", "build/eco_errors/source/tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "+test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_arsize", "axi_arburst"]
reason = "reads are 16-byte INCR beats in bursts of at most 16, so the low address bits, the upper length bits, the size and the burst type are fixed"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "axi_rresp[0]"]
reason = "NONSEQ and SEQ transfers are served alike, and so are OKAY and EXOKAY, or SLVERR and DECERR"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the fabric-domain flops to the core flops"

# The macro clock gates take scan_en as their test enable, so the functional
# comparison holds it low as for every other gate.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL leaves scan_in unread and scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_last",
          "u_core_reset_fabric_sync.stage_first", "u_core_reset_fabric_sync.stage_last"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and is released by a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.stage_first", "u_fabric_reset_sync.stage_last"]
modes  = ["func"]
reason = "the fabric reset asserts asynchronously and is released by its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_config.u_core_reset_sync.data_out"]
reason = "the core reset seen in the fabric domain passes a two-flop synchronizer before fabric logic uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.start_request", "u_config.core_acknowledge", "u_config.core_engaged",
          "u_config.core_done_gray", "u_config.core_error_gray"]
reason = "four-phase start request and acknowledge, busy level, and Gray completion counts, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_config.holding_width", "u_config.holding_height", "u_config.in_ch_m1", "u_config.out_ch_m1",
          "u_config.input_base", "u_config.offset_base", "u_config.weight_base"]
reason = "job words held stable while the start request is high and captured only once the synchronized request is seen"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets static while the chains shift"

# ----------------------------------------------------------------------------
# Recoded registers
# ----------------------------------------------------------------------------

# Synthesis recodes the carry-save sums and products of the multiplier
# columns, so 110 of their bits have no register of the same name in the
# final netlist, and the check's random cycles cannot compare the product and
# total bits that they feed register by register. The whole MAC is listed: it
# and the partial sums that it feeds rest on the random cycles. The team's
# equivalence check proves the filled database equal to the patched RTL, and
# sign-off's equiv check proves the final netlist equal to the synthesized one.
[[retimed]]
registers = ["u_mac.*"]
reason    = "synthesis recodes the carry-save partial sums and products of the multipliers"

# ----------------------------------------------------------------------------
# Release 1.1 layout
# ----------------------------------------------------------------------------

# The NPU top holds the outline and pins of release 1.0, which release 1.1
# kept, and the ECO places only new cells.
[frozen]
start  = "$release/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = []
reason = "the abstract at the NPU top must stay valid, so every cell of release 1.1 keeps its place"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Fill test of the single-read decision (DCE Specification, Section 2.3).
# With it gone, the bench's error runs read stale halo words.
[[fault]]
name  = "errors_fill_miss_ignored"
build = "rm -rf build/eco_errors/source && make eco-errors-source && patch -p1 -d build/eco_errors/source < eco/faults/fill_miss_ignored.patch"
fails = "bench"

# Macro clock check of the testbench
[[fault]]
name  = "errors_macro_enable_stuck"
build = "rm -rf build/eco_errors/source && make eco-errors-source && patch -p1 -d build/eco_errors/source < eco/faults/macro_enable_stuck.patch"
fails = "bench"

# Layout counts
[[fault]]
name    = "errors_mac_gates_bypassed"
build   = "python3 tests/faults/damage_def.py mac_gates_bypassed build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"
command = "make eco-errors-layout-counts"
says    = "FAIL  gated flops"
needs   = ["build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"]

# Insertion delay
[[fault]]
name    = "errors_gated_branch_collapsed"
build   = "python3 tests/faults/damage_def.py gated_branch_collapsed build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"
command = "make eco-errors-insertion-delay CHECKS_THREADS=3"
says    = "FAIL insertion_delay SS all"
needs   = ["build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"]

# Scan flush, with the chain report of this ECO
[[fault]]
name    = "errors_chain_link_skipped"
build   = "python3 tests/faults/damage_def.py chain_link_skipped build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"
command = "make eco-errors-scan-flush CHECKS_THREADS=3"
says    = "FAIL scan_flush chain"
needs   = ["build/flow/orfs/results/asap7/dce/eco_errors/6_final.def",
           "build/flow/orfs/reports/asap7/dce/eco_errors/scan_chains.rpt"]

# Power ratios, block power and macro clock edges. Each simulates the
# workload on the damaged copy for about an hour, so these run only with
# --release. The clean run reads the traces that the faults name.
[[fault]]
name    = "errors_idle_gates_open"
build   = "python3 tests/faults/damage_def.py idle_gates_open build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"
command = "make eco-errors-power-ratios CHECKS_THREADS=3"
says    = "FAIL power_ratios idle/full"
needs   = ["build/flow/orfs/results/asap7/dce/eco_errors/6_final.def",
           "build/eco_errors/checks/traces/full.vcd",
           "build/eco_errors/checks/traces/partial.vcd",
           "build/eco_errors/checks/traces/idle.vcd"]
release = true

[[fault]]
name    = "errors_macro_gates_open_power"
build   = "python3 tests/faults/damage_def.py macro_gates_open build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"
command = "make eco-errors-block-power CHECKS_THREADS=3"
says    = "FAIL block_power idle/full"
needs   = ["build/flow/orfs/results/asap7/dce/eco_errors/6_final.def",
           "build/flow/orfs/results/asap7/dce/base/6_final.def",
           "build/eco_errors/checks/traces/full.vcd",
           "build/eco_errors/checks/traces/partial.vcd",
           "build/eco_errors/checks/traces/idle.vcd"]
release = true

[[fault]]
name    = "errors_macro_gates_open_edges"
build   = "python3 tests/faults/damage_def.py macro_gates_open build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"
command = "make eco-errors-macro-clock CHECKS_THREADS=3"
says    = "FAIL macro_clock idle edges without access"
needs   = ["build/flow/orfs/results/asap7/dce/eco_errors/6_final.def",
           "build/eco_errors/checks/traces/full.vcd",
           "build/eco_errors/checks/traces/partial.vcd",
           "build/eco_errors/checks/traces/idle.vcd"]
release = true

# Macro clock pins against release 1.0 (DCE Design Review, row C1)
[[fault]]
name    = "errors_macro_gate_weak"
build   = "python3 tests/faults/damage_def.py macro_gate_weak build/flow/orfs/results/asap7/dce/eco_errors/6_final.def"
command = "make eco-errors-macro-pins CHECKS_THREADS=3"
says    = "FAIL macro_clock_pins"
needs   = ["build/flow/orfs/results/asap7/dce/eco_errors/6_final.def",
           "build/flow/orfs/results/asap7/dce/base/6_final.def"]

# Hand-off views of release 1.1.1. The shift-mode comparison times both
# corners twice, so it runs only with --release.
[[fault]]
name    = "errors_handoff_shift_lib_arc"
build   = "python3 tests/faults/handoff_damage.py shift-lib-arc --views build/eco_errors/views"
command = "make eco-errors-handoff-shift-check"
says    = "scan_in[3] hold: view"
needs   = ["build/eco_errors/views/dce.v", "build/eco_errors/views/dce.spef",
           "build/eco_errors/views/dce_shift_slow.lib", "build/eco_errors/views/dce_shift_typical.lib",
           "build/eco_errors/views/dce_shift_fast.lib"]
release = true

[[fault]]
name    = "errors_handoff_shift_lib_arc_typical"
build   = "python3 tests/faults/handoff_damage.py shift-lib-arc-typical --views build/eco_errors/views"
command = "make eco-errors-handoff-shift-check"
says    = "FAIL handoff_shift typical"
needs   = ["build/eco_errors/views/dce.v", "build/eco_errors/views/dce.spef",
           "build/eco_errors/views/dce_shift_slow.lib", "build/eco_errors/views/dce_shift_typical.lib",
           "build/eco_errors/views/dce_shift_fast.lib"]
release = true

[[fault]]
name    = "errors_handoff_lef_pin_moved"
build   = "python3 tests/faults/handoff_damage.py lef-pin-moved --views build/eco_errors/views"
command = "make eco-errors-handoff-lef-release-check"
says    = "FAIL handoff_lef_release"
needs   = ["build/eco_errors/views/dce.lef", "build/flow/views/dce.lef"]
