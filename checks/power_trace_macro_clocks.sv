// ============================================================================
// power_trace_macro_clocks.sv : macro clock pins of the power-trace build
// ============================================================================

// The patched macro models hold the testbench's macro clock check on each
// clock pin, which stops the simulation at the first edge without an access.
// A power trace is a measurement: it must run to its last window whatever
// the macro clocks do, so that the power checks judge the trace and the
// macro clock check (checks/macro_clock.py) counts every edge without an
// access from it. The trace build therefore takes this module in place of
// the testbench's check. It has the same ports and judges nothing; the
// gate-level runs of the testbench keep the testbench's own check.
module dce_tb_macro_clock_check (
  input logic clock,
  input logic access
);
endmodule
