// ============================================================================
// power_trace.vlt : trace only the design under test
// ============================================================================

`verilator_config

// The testbench and its bus models add volume and no cell activity.
tracing_off -scope "power_trace.*"
tracing_on  -scope "power_trace.bench.dut*"

