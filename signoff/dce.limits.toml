# DCE sign-off limits, from the specification

kind  = "block"
kit   = "asap7"
cells = 96000                      # twice the planned 48,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[timing]
max_delay_ns = 0.938               # crossings and asynchronous inputs: one core period

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.938             # 1,066 MHz
uncertainty_ns = [0.008, 0.028]    # hold, setup

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 4.0               # 250 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0              # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface
[[timing.port]]
name      = "axi_*"                # AXI4 read master, north, NoC
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "axis_*"               # AXI4-Stream, east, activation unit
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"                # AHB-Lite, west, fabric clock
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "irq"                  # interrupt, west, fabric clock
modes     = ["func"]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"                    # scan shift: scan and every other port
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
corner   = "SS"
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.5 }

# Throughput: cycles per tile, channel group and column group
[[goal]]
figure = "bench_pass_cycles"
max    = 576

# Outline at RTL freeze: 3:2 at 53% starting utilization
# (232.524 x 156.6 um die, 228.204 x 152.28 um core)
[[goal]]
figure = "die_area_um2"
max    = 36500
