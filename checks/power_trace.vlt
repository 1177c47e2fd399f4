// ============================================================================
// power_trace.vlt : trace only the design under test
// ============================================================================

`verilator_config

// The testbench and its bus models add volume and no cell activity.
tracing_off -scope "power_trace.*"
tracing_on  -scope "power_trace.bench.dut*"

// The macro clock check of a patched bench sits inside the macro models. Its
// realtime variables are no cell activity, and the power reader cannot
// parse real values.
tracing_off -file "*/dce_tb_macro_clocks.sv"
