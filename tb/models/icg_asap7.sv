// ============================================================================
// icg_asap7.sv : clock-gate cell models with gating checks
// ============================================================================

// ----------------------------------------------------------------------------
// Gating rules
// ----------------------------------------------------------------------------

// Each cell model holds one of these. The gate's role follows from the cell's
// instance name (dce_tb_pkg::classify_gate).
module icg_rules (
  input logic CLK,
  input logic enable_latched
);

  import dce_tb_pkg::*;

  int gate;
  bit core_gate;
  bit judged;

  // %m names the initial block's scope, so the path is cut after the cell.
  initial begin
    string path = $sformatf("%m");
    gate = register_gate(path.substr(0, find(path, ".rules") - 1), core_gate, judged);
  end

  // Core gates are open in reset (DCE Specification, Section 6.2), and
  // otherwise pass only the edges of the samples that need them.
  always @(posedge CLK) begin
    if (core_gate && core_reset_seen()) begin
      if (enable_latched)
        reset_edges_judged++;
      else
        gates_shut.push_back(gate);
    end
    if (enable_latched) begin
      if (gates_closed)
        gates_idle.push_back(gate);
      if (judged && core_settled()) begin
        gates_passed.push_back(gate);
        gates_cycle = core_cycle;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Cells
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

  icg_rules rules (
    .CLK            (CLK),
    .enable_latched (enable_latched)
  );

endmodule

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

  icg_rules rules (
    .CLK            (CLK),
    .enable_latched (enable_latched)
  );

endmodule

module ICGx3_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

  icg_rules rules (
    .CLK            (CLK),
    .enable_latched (enable_latched)
  );

endmodule

module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

  icg_rules rules (
    .CLK            (CLK),
    .enable_latched (enable_latched)
  );

endmodule

module ICGx5_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

  icg_rules rules (
    .CLK            (CLK),
    .enable_latched (enable_latched)
  );

endmodule
