# ============================================================================
# dce.toml : sign-off configuration of the DCE block
# ============================================================================

include = "signoff/dce.limits.toml"
design  = "design.json"

# A stage other than the final one can be judged with -D stage=3_place.
[vars]
results = "build/flow/orfs/results/asap7/dce/base"
stage   = "6_final"

[files]
synth = "build/flow/synth/dce.v"
def   = "$results/$stage.def"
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

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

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
# columns. These 110 bits have no register of the same name in the final
# netlist (the rtl check's points.txt) and every other MAC register is
# compared by name. The product and total bits that they feed rest on the
# check's random cycles. The synthesized netlist is proved equal to the RTL
# by the team's equivalence check, and the final netlist equal to the
# synthesized one by sign-off.
[[retimed]]
registers = [
  "u_mac.g_column[0].partial_sum[14]", "u_mac.g_column[0].partial_sum[15]",
  "u_mac.g_column[0].partial_sum[30]", "u_mac.g_column[0].partial_sum[31]",
  "u_mac.g_column[0].partial_sum[47]", "u_mac.g_column[0].partial_sum[79]",
  "u_mac.g_column[0].partial_sum[94]", "u_mac.g_column[0].partial_sum[95]",
  "u_mac.g_column[0].partial_sum[110]", "u_mac.g_column[0].partial_sum[111]",
  "u_mac.g_column[0].partial_sum[126]", "u_mac.g_column[0].partial_sum[127]",
  "u_mac.g_column[0].product[0][15]", "u_mac.g_column[0].product[1][15]",
  "u_mac.g_column[0].product[2][15]", "u_mac.g_column[0].product[5][15]",
  "u_mac.g_column[0].product[6][14]", "u_mac.g_column[0].product[6][15]",
  "u_mac.g_column[0].product[7][15]", "u_mac.g_column[0].tree_carry[15]",
  "u_mac.g_column[0].tree_carry[16]", "u_mac.g_column[0].tree_carry[17]",
  "u_mac.g_column[0].tree_carry[18]", "u_mac.g_column[0].tree_sum[14]",
  "u_mac.g_column[0].tree_sum[15]", "u_mac.g_column[0].tree_sum[16]",
  "u_mac.g_column[0].tree_sum[17]", "u_mac.g_column[0].tree_sum[18]",
  "u_mac.g_column[1].partial_sum[14]", "u_mac.g_column[1].partial_sum[30]",
  "u_mac.g_column[1].partial_sum[31]", "u_mac.g_column[1].partial_sum[47]",
  "u_mac.g_column[1].partial_sum[78]", "u_mac.g_column[1].partial_sum[79]",
  "u_mac.g_column[1].partial_sum[95]", "u_mac.g_column[1].partial_sum[110]",
  "u_mac.g_column[1].partial_sum[111]", "u_mac.g_column[1].partial_sum[126]",
  "u_mac.g_column[1].partial_sum[127]", "u_mac.g_column[1].product[0][15]",
  "u_mac.g_column[1].product[1][15]", "u_mac.g_column[1].product[3][14]",
  "u_mac.g_column[1].product[3][15]", "u_mac.g_column[1].product[5][15]",
  "u_mac.g_column[1].product[6][14]", "u_mac.g_column[1].product[6][15]",
  "u_mac.g_column[1].product[7][14]", "u_mac.g_column[1].product[7][15]",
  "u_mac.g_column[1].tree_carry[15]", "u_mac.g_column[1].tree_carry[16]",
  "u_mac.g_column[1].tree_carry[17]", "u_mac.g_column[1].tree_carry[18]",
  "u_mac.g_column[1].tree_sum[14]", "u_mac.g_column[1].tree_sum[15]",
  "u_mac.g_column[1].tree_sum[16]", "u_mac.g_column[1].tree_sum[17]",
  "u_mac.g_column[1].tree_sum[18]", "u_mac.g_column[2].partial_sum[14]",
  "u_mac.g_column[2].partial_sum[15]", "u_mac.g_column[2].partial_sum[30]",
  "u_mac.g_column[2].partial_sum[31]", "u_mac.g_column[2].partial_sum[47]",
  "u_mac.g_column[2].partial_sum[94]", "u_mac.g_column[2].partial_sum[95]",
  "u_mac.g_column[2].partial_sum[110]", "u_mac.g_column[2].partial_sum[111]",
  "u_mac.g_column[2].partial_sum[126]", "u_mac.g_column[2].product[1][15]",
  "u_mac.g_column[2].product[2][15]", "u_mac.g_column[2].product[5][15]",
  "u_mac.g_column[2].product[6][14]", "u_mac.g_column[2].product[6][15]",
  "u_mac.g_column[2].product[7][15]", "u_mac.g_column[2].tree_carry[15]",
  "u_mac.g_column[2].tree_carry[16]", "u_mac.g_column[2].tree_carry[17]",
  "u_mac.g_column[2].tree_carry[18]", "u_mac.g_column[2].tree_sum[14]",
  "u_mac.g_column[2].tree_sum[15]", "u_mac.g_column[2].tree_sum[16]",
  "u_mac.g_column[2].tree_sum[17]", "u_mac.g_column[2].tree_sum[18]",
  "u_mac.g_column[3].partial_sum[14]", "u_mac.g_column[3].partial_sum[15]",
  "u_mac.g_column[3].partial_sum[30]", "u_mac.g_column[3].partial_sum[31]",
  "u_mac.g_column[3].partial_sum[47]", "u_mac.g_column[3].partial_sum[78]",
  "u_mac.g_column[3].partial_sum[79]", "u_mac.g_column[3].partial_sum[95]",
  "u_mac.g_column[3].partial_sum[110]", "u_mac.g_column[3].partial_sum[111]",
  "u_mac.g_column[3].partial_sum[126]", "u_mac.g_column[3].product[1][15]",
  "u_mac.g_column[3].product[2][15]", "u_mac.g_column[3].product[3][14]",
  "u_mac.g_column[3].product[3][15]", "u_mac.g_column[3].product[6][14]",
  "u_mac.g_column[3].product[6][15]", "u_mac.g_column[3].product[7][14]",
  "u_mac.g_column[3].product[7][15]", "u_mac.g_column[3].tree_carry[15]",
  "u_mac.g_column[3].tree_carry[16]", "u_mac.g_column[3].tree_carry[17]",
  "u_mac.g_column[3].tree_carry[18]", "u_mac.g_column[3].tree_sum[14]",
  "u_mac.g_column[3].tree_sum[15]", "u_mac.g_column[3].tree_sum[16]",
  "u_mac.g_column[3].tree_sum[17]", "u_mac.g_column[3].tree_sum[18]"
]
reason    = "synthesis recodes the carry-save partial sums and products of the multipliers"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Four-state power-on check
[[fault]]
name    = "stream_valid_reset"
patch   = "tests/faults/stream_valid_reset.patch"
command = "make xcheck"
says    = "axis_tvalid is unknown"

# Floorplan check. It is run directly, because make floorplan-check would
# first rerun the placement in the copy.
[[fault]]
name    = "halo_macro_turned"
build   = "python3 tests/faults/damage_def.py halo_macro_turned build/flow/orfs/results/asap7/dce/base/3_place.def"
command = "python3 flow/check_floorplan.py build/flow/orfs/results/asap7/dce/base/3_place.def flow/config.mk"
says    = "FAIL  macro orientation and order"
needs   = ["build/flow/orfs/results/asap7/dce/base/3_place.def",
           "build/flow/orfs/results/asap7/dce/base/2_floorplan.def"]

# Layout counts
[[fault]]
name    = "mac_gates_bypassed"
build   = "python3 tests/faults/damage_def.py mac_gates_bypassed build/flow/orfs/results/asap7/dce/base/6_final.def"
command = "make layout-counts"
says    = "FAIL  gated flops"
needs   = ["build/flow/orfs/results/asap7/dce/base/6_final.def"]

# Insertion delay
[[fault]]
name    = "gated_branch_collapsed"
build   = "python3 tests/faults/damage_def.py gated_branch_collapsed build/flow/orfs/results/asap7/dce/base/6_final.def"
command = "make insertion-delay CHECKS_THREADS=3"
says    = "FAIL insertion_delay SS all"
needs   = ["build/flow/orfs/results/asap7/dce/base/6_final.def"]

# Scan flush
[[fault]]
name    = "chain_link_skipped"
build   = "python3 tests/faults/damage_def.py chain_link_skipped build/flow/orfs/results/asap7/dce/base/6_final.def"
command = "make scan-flush CHECKS_THREADS=3"
says    = "FAIL scan_flush chain"
needs   = ["build/flow/orfs/results/asap7/dce/base/6_final.def"]

# Power ratios. The gate-level workload on the clean and the damaged copy
# takes over an hour, so this fault runs only with --release.
[[fault]]
name    = "idle_gates_open"
build   = "python3 tests/faults/damage_def.py idle_gates_open build/flow/orfs/results/asap7/dce/base/6_final.def"
command = "make power-ratios CHECKS_THREADS=3"
says    = "FAIL power_ratios idle/full"
needs   = ["build/flow/orfs/results/asap7/dce/base/6_final.def"]
release = true

# Hand-off views. Each damage edits one file of the copied views folder.
# The constraint and timing-view comparisons time both modes or both
# corners twice, so they run only with --release.
[[fault]]
name    = "handoff_lef_layer"
build   = "python3 tests/faults/handoff_damage.py lef-layer"
command = "make handoff-lef-check"
says    = "FAIL handoff_lef"
needs   = ["build/flow/views/dce.lef",
           "build/flow/orfs/results/asap7/dce/base/6_final.def"]

[[fault]]
name    = "handoff_sdc_budget"
build   = "python3 tests/faults/handoff_damage.py sdc-budget"
command = "make handoff-sdc-check"
says    = "FAIL handoff_sdc"
needs   = ["build/flow/views/dce.v", "build/flow/views/dce.spef",
           "build/flow/views/dce_func.sdc", "build/flow/views/dce_shift.sdc",
           "build/flow/views/dce_func_handoff_slow.sdc", "build/flow/views/dce_func_handoff_typical.sdc",
           "build/flow/views/dce_func_handoff_fast.sdc", "build/flow/views/dce_shift_handoff_slow.sdc",
           "build/flow/views/dce_shift_handoff_typical.sdc", "build/flow/views/dce_shift_handoff_fast.sdc"]
release = true

[[fault]]
name    = "handoff_lib_arc"
build   = "python3 tests/faults/handoff_damage.py lib-arc"
command = "make handoff-top-check"
says    = "FAIL handoff_top"
needs   = ["build/flow/views/dce.v", "build/flow/views/dce.spef",
           "build/flow/views/dce_slow.lib", "build/flow/views/dce_typical.lib",
           "build/flow/views/dce_fast.lib"]
release = true

[[fault]]
name    = "handoff_lib_arc_typical"
build   = "python3 tests/faults/handoff_damage.py lib-arc-typical"
command = "make handoff-top-check"
says    = "FAIL handoff_top typical"
needs   = ["build/flow/views/dce.v", "build/flow/views/dce.spef",
           "build/flow/views/dce_slow.lib", "build/flow/views/dce_typical.lib",
           "build/flow/views/dce_fast.lib"]
release = true

# Clock-gating rules of the testbench (DCE Specification, Sections 6.2
# and 7.1). Each patch breaks one rule in the RTL and leaves the outputs
# bit-exact, so only the bench's gating checks can catch it.
[[fault]]
patch = "tests/faults/gate_operand_column3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_tree_closed_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_stream_entry14.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_lane7_unisolated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_weight_beat_early.patch"
fails = "bench"
