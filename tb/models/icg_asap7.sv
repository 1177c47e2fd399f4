// ============================================================================
// icg_asap7.sv : clock-gate cell models for simulation
// ============================================================================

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

  always @(posedge CLK)
    if (dce_tb_pkg::gates_closed && enable_latched)
      dce_tb_pkg::fail($sformatf("%m passes a clock edge in the idle window"));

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

  always @(posedge CLK)
    if (dce_tb_pkg::gates_closed && enable_latched)
      dce_tb_pkg::fail($sformatf("%m passes a clock edge in the idle window"));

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

  always @(posedge CLK)
    if (dce_tb_pkg::gates_closed && enable_latched)
      dce_tb_pkg::fail($sformatf("%m passes a clock edge in the idle window"));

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

  always @(posedge CLK)
    if (dce_tb_pkg::gates_closed && enable_latched)
      dce_tb_pkg::fail($sformatf("%m passes a clock edge in the idle window"));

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

  always @(posedge CLK)
    if (dce_tb_pkg::gates_closed && enable_latched)
      dce_tb_pkg::fail($sformatf("%m passes a clock edge in the idle window"));

endmodule
