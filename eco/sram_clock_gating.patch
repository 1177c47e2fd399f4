# ============================================================================
# sram_clock_gating.patch : macro clock gates and their testbench check
# ============================================================================

--- a/rtl/dce.sv
+++ b/rtl/dce.sv
@@ -463,6 +463,8 @@
 
   dce_halo u_halo (
     .clock                 (core_clk),
+    .reset_n               (core_reset_n),
+    .scan_en               (scan_en),
     .halo_read_copy        (halo_read_copy),
     .halo_read_enable      (halo_read_enable),
     .halo_read_address     (halo_read_address),
--- a/rtl/dce_halo.sv
+++ b/rtl/dce_halo.sv
@@ -4,6 +4,8 @@
 
 module dce_halo (
   input  logic         clock,
+  input  logic         reset_n,
+  input  logic         scan_en,
 
   input  logic         halo_read_copy,
   input  logic [3:0]   halo_read_enable,
@@ -39,6 +41,8 @@
 
       dce_sram_halo sram (
         .clock        (clock),
+        .reset_n      (reset_n),
+        .scan_en      (scan_en),
         .chip_enable  (read | write),
         .write_enable (write),
         .address      (write ? fill_write_address[8*COLUMN_PARITY +: 8] : halo_read_address[8*b +: 8]),
--- a/rtl/dce_psum.sv
+++ b/rtl/dce_psum.sv
@@ -158,6 +158,8 @@
   for (genvar m = 0; m < 2; m++) begin : g_macro
     dce_sram_psum sram (
       .clock         (clock),
+      .reset_n       (reset_n),
+      .scan_en       (scan_en),
       .read_enable   (read_enable[m]),
       .read_address  (issue_psum_address),
       .write_enable  (write_enable[m]),
--- a/rtl/dce_sram_halo.sv
+++ b/rtl/dce_sram_halo.sv
@@ -4,6 +4,8 @@
 
 module dce_sram_halo (
   input  logic        clock,
+  input  logic        reset_n,
+  input  logic        scan_en,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -11,8 +13,20 @@
   output logic [63:0] read_data
 );
 
+  // The layout sizes this gate for the macro pin and puts it in place of
+  // the pin's clock buffer, because a gate behind that buffer would take
+  // the hold margin of the macro inputs.
+  logic macro_clock;
+
+  dce_clock_gate #(.DRIVE(5)) macro_gate (
+    .clock       (clock),
+    .enable      (chip_enable | ~reset_n),
+    .scan_en     (scan_en),
+    .gated_clock (macro_clock)
+  );
+
   fakeram_256x64 macro (
-    .clk     (clock),
+    .clk     (macro_clock),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/dce_sram_psum.sv
+++ b/rtl/dce_sram_psum.sv
@@ -4,6 +4,8 @@
 
 module dce_sram_psum (
   input  logic        clock,
+  input  logic        reset_n,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   input  logic        write_enable,
@@ -13,9 +15,29 @@
   output logic [63:0] read_data
 );
 
+  // The layout sizes each gate for its macro pin and puts it in place of
+  // the pin's clock buffer, because a gate behind that buffer would take
+  // the hold margin of the macro inputs.
+  logic read_clock;
+  logic write_clock;
+
+  dce_clock_gate #(.DRIVE(5)) read_gate (
+    .clock       (clock),
+    .enable      (read_enable | ~reset_n),
+    .scan_en     (scan_en),
+    .gated_clock (read_clock)
+  );
+
+  dce_clock_gate #(.DRIVE(5)) write_gate (
+    .clock       (clock),
+    .enable      (write_enable | ~reset_n),
+    .scan_en     (scan_en),
+    .gated_clock (write_clock)
+  );
+
   fakeregfile_64x64 macro (
-    .rclk      (clock),
-    .wclk      (clock),
+    .rclk      (read_clock),
+    .wclk      (write_clock),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_address),
--- a/tb/dce_tb_macro_clocks.sv
+++ b/tb/dce_tb_macro_clocks.sv
@@ -0,0 +1,116 @@
+// ============================================================================
+// dce_tb_macro_clocks.sv : macro clock edges only on an access
+// ============================================================================
+
+// ----------------------------------------------------------------------------
+// Counts over every macro clock pin
+// ----------------------------------------------------------------------------
+
+package dce_tb_macro_pkg;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // Ten macros, one clock pin on each halo bank and two on each psum file
+  localparam int MacroClockPins = 12;
+
+  int     macro_pins         = 0;
+  bit     macro_reported     = 1'b0;
+  longint macro_access_edges = 0;
+  longint macro_held_edges   = 0;
+
+endpackage
+
+// ----------------------------------------------------------------------------
+// Clock pin check
+// ----------------------------------------------------------------------------
+
+// The macro models hold one of these on each clock pin, so the check runs
+// alike on the RTL and on a netlist.
+module dce_tb_macro_clock_check (
+  input logic clock,
+  input logic access
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import dce_tb_pkg::*;
+  import dce_tb_macro_pkg::*;
+
+  string   pin;
+  bit      judging      = 1'b0;
+  bit      in_reset     = 1'b1;
+  realtime last_fall    = -1.0;
+  realtime period       = 0.0;
+  realtime release_time = 0.0;
+
+  initial begin
+    pin = $sformatf("%m");
+    macro_pins++;
+  end
+
+  // core_cycle steps at each falling edge of core_clk, which gives the
+  // period. Edges are judged from the first falling edge in core reset on.
+  // The simulator may wake this block at time zero, which is no edge.
+  always @(core_cycle) begin
+    if (core_cycle != 0) begin
+      if (last_fall >= 0.0)
+        period = $realtime - last_fall;
+      last_fall = $realtime;
+      if (core_in_reset)
+        judging = 1'b1;
+    end
+  end
+
+  // A release in the same time step as a clock edge may come before or
+  // after the edge, so the edge takes note of it too.
+  function automatic void follow_reset();
+    if (core_in_reset)
+      in_reset = 1'b1;
+    else if (in_reset) begin
+      in_reset     = 1'b0;
+      release_time = $realtime;
+    end
+  endfunction
+
+  always @(core_in_reset)
+    follow_reset();
+
+  // The synchronized reset holds the gate open for the first two rising
+  // edges after core_rst_n rises, and the second of them comes at most two
+  // periods after the release (half a picosecond covers rounding). The
+  // testbench never raises scan_en, so an edge that only the test enable
+  // would pass counts as one without an access.
+  function automatic bit held_open();
+    return core_in_reset || ($realtime - release_time < 2.0 * period + 0.0005);
+  endfunction
+
+  always @(posedge clock) begin
+    follow_reset();
+    if (judging) begin
+      if (held_open())
+        macro_held_edges++;
+      else if (access === 1'b1)
+        macro_access_edges++;
+      else
+        fail($sformatf("%s: clock edge without an access in cycle %0d", pin, core_cycle));
+    end
+  end
+
+  // The first pin to finish reports for all. A bench that never runs
+  // core_clk through the testbench package, such as the four-state check,
+  // is left alone.
+  final begin
+    if (!macro_reported && core_cycle != 0) begin
+      macro_reported = 1'b1;
+      $display("- macro clock pins: %0d watched, %0d edges with an access, %0d held open by reset",
+               macro_pins, macro_access_edges, macro_held_edges);
+      if (macro_pins != MacroClockPins)
+        fail($sformatf("%0d macro clock pins watched, the design has %0d", macro_pins, MacroClockPins));
+      else if (macro_held_edges == 0)
+        fail("no macro clock edge seen while the core reset holds the gates open");
+    end
+  end
+
+endmodule
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -28,4 +28,10 @@
     end
   end
 
+  // clock only with chip enable
+  dce_tb_macro_clock_check clock_check (
+    .clock  (clk),
+    .access (ce_in)
+  );
+
 endmodule
--- a/tb/models/fakeregfile_64x64.sv
+++ b/tb/models/fakeregfile_64x64.sv
@@ -116,4 +116,18 @@
       end
   end
 
+  // --------------------------------------------------------------------------
+  // Clock gating
+  // --------------------------------------------------------------------------
+
+  dce_tb_macro_clock_check read_check (
+    .clock  (rclk),
+    .access (ren_in)
+  );
+
+  dce_tb_macro_clock_check write_check (
+    .clock  (wclk),
+    .access (wen_in)
+  );
+
 endmodule
