diff -ruN base11/rtl/dce_config.sv fix/rtl/dce_config.sv
--- base11/rtl/dce_config.sv
+++ fix/rtl/dce_config.sv
@@ -70,6 +70,7 @@
   logic core_reset_synced_n;
   logic core_in_reset;
   logic core_reset_reported;
+  logic core_reset_reported_late;
 
   assign fabric_reset = !fabric_reset_n;
 
@@ -83,7 +84,8 @@
 
   // STATUS shows CORE_RESET one cycle late, together with the cleared JOBS
   always_ff @(posedge fabric_clock) begin
-    core_reset_reported <= core_in_reset;
+    core_reset_reported      <= core_in_reset;
+    core_reset_reported_late <= core_reset_reported;
   end
 
   // ==========================================================================
@@ -207,6 +209,7 @@
   logic [1:0] done_gray_synced;
   logic [1:0] error_gray_synced;
   logic [1:0] done_gray_late;
+  logic [1:0] done_gray_later;
   logic [1:0] error_gray_late;
 
   dce_sync #(.WIDTH(6)) u_status_sync (
@@ -215,10 +218,14 @@
     .data_out ({acknowledge_synced, engaged_synced, done_gray_synced, error_gray_synced})
   );
 
-  // Completion counts take one more cycle than the core reset. A counter
-  // cleared by a core reset is then never seen before CORE_RESET itself.
+  // Completion counts take one more cycle than the core reset, and the done
+  // count one more than the error count. Each bit resolves on its own in
+  // its synchronizer, so the error bit of a completion can arrive one
+  // fabric cycle after its done bit, but never after the done count has
+  // passed its extra register.
   always_ff @(posedge fabric_clock) begin
     done_gray_late  <= done_gray_synced;
+    done_gray_later <= done_gray_late;
     error_gray_late <= error_gray_synced;
   end
 
@@ -255,6 +262,8 @@
 
   logic [1:0] done_gray_seen;
   logic [1:0] error_gray_seen;
+  logic [1:0] error_gray_taken;
+  logic       done_moved;
   logic       completions_discarded;
   logic       done_step;
   logic       error_step;
@@ -263,14 +272,22 @@
     gray_next = {value[0], !value[1]};
   endfunction
 
-  assign completions_discarded = fabric_reset || core_in_reset || recovering;
-  assign done_step             = !completions_discarded && (done_gray_seen != done_gray_late);
-  assign error_step            = !completions_discarded && (error_gray_seen != error_gray_late);
+  // The error count is taken only in a cycle in which the done count
+  // moves, or while completions are discarded, so DONE and ERROR of one
+  // completion are set together and a core reset discards both. Discarding
+  // lasts two cycles beyond the core reset: one for the extra register of the
+  // done count, and one for a count cleared by a short core pulse, which can
+  // resolve one fabric edge late.
+  assign completions_discarded = fabric_reset || core_in_reset || core_reset_reported || core_reset_reported_late || recovering;
+  assign done_moved            = done_gray_seen != done_gray_later;
+  assign error_gray_taken      = (done_moved || completions_discarded) ? error_gray_late : error_gray_seen;
+  assign done_step             = !completions_discarded && done_moved;
+  assign error_step            = !completions_discarded && (error_gray_seen != error_gray_taken);
 
   always_ff @(posedge fabric_clock) begin
     if (completions_discarded) begin
-      done_gray_seen  <= done_gray_late;
-      error_gray_seen <= error_gray_late;
+      done_gray_seen  <= done_gray_later;
+      error_gray_seen <= error_gray_taken;
     end else begin
       if (done_step) begin
         done_gray_seen <= gray_next(done_gray_seen);
diff -ruN base11/rtl/dce_seq.sv fix/rtl/dce_seq.sv
--- base11/rtl/dce_seq.sv
+++ fix/rtl/dce_seq.sv
@@ -265,6 +265,11 @@
   logic [1:0]  copy_state    [2];
   logic [12:0] copy_origin_x [2];
   logic [12:0] copy_origin_y [2];
+  logic [4:0]  copy_fill_x0  [2];
+  logic [4:0]  copy_fill_x1  [2];
+  logic [4:0]  copy_fill_y0  [2];
+  logic [4:0]  copy_fill_y1  [2];
+  logic [1:0]  copy_fill_empty;
   logic [1:0]  copy_normal;
 
   logic        fill_accept;
@@ -291,12 +296,19 @@
     end
   end
 
+  // The fill region lies inside the 32x32 window, so its bounds are kept
+  // as five-bit offsets from the copy's origin.
   always_ff @(posedge seq_clock) begin
     for (int k = 0; k < 2; k++) begin
       if (fill_accept && (fill_cmd_copy == 1'(k))) begin
-        copy_origin_x[k] <= fill_cmd_origin_x;
-        copy_origin_y[k] <= fill_cmd_origin_y;
-        copy_normal[k]   <= fill_cmd_normal;
+        copy_origin_x[k]   <= fill_cmd_origin_x;
+        copy_origin_y[k]   <= fill_cmd_origin_y;
+        copy_fill_x0[k]    <= 5'(fill_cmd_x0 - fill_cmd_origin_x);
+        copy_fill_x1[k]    <= 5'(fill_cmd_x1 - fill_cmd_origin_x);
+        copy_fill_y0[k]    <= 5'(fill_cmd_y0 - fill_cmd_origin_y);
+        copy_fill_y1[k]    <= 5'(fill_cmd_y1 - fill_cmd_origin_y);
+        copy_fill_empty[k] <= fill_cmd_empty;
+        copy_normal[k]     <= fill_cmd_normal;
       end
     end
   end
@@ -781,14 +793,39 @@
   logic [7:0]         d_lane_enable;
   logic [COLUMNS-1:0] d_column_enable;
 
+  // A halo copy holds only the region that its fill wrote. Error beats can
+  // put a sample beside that region, and an empty fill writes nothing, so
+  // a neighbour inside the image but outside the region makes the sample a
+  // single read. The test is exact only inside the window.
+  logic [5:0]         fill_wx;
+  logic [5:0]         fill_wy;
+  logic               filled_x0;
+  logic               filled_x1;
+  logic               filled_y0;
+  logic               filled_y1;
+  logic [3:0]         filled;
+  logic               fill_miss;
+
+  always_comb begin
+    fill_wx   = {1'b0, c_wx[4:0]};
+    fill_wy   = {1'b0, c_wy[4:0]};
+    filled_x0 = (fill_wx >= {1'b0, copy_fill_x0[c_copy]}) && (fill_wx <= {1'b0, copy_fill_x1[c_copy]});
+    filled_x1 = (fill_wx + 6'd1 >= {1'b0, copy_fill_x0[c_copy]}) && (fill_wx + 6'd1 <= {1'b0, copy_fill_x1[c_copy]});
+    filled_y0 = (fill_wy >= {1'b0, copy_fill_y0[c_copy]}) && (fill_wy <= {1'b0, copy_fill_y1[c_copy]});
+    filled_y1 = (fill_wy + 6'd1 >= {1'b0, copy_fill_y0[c_copy]}) && (fill_wy + 6'd1 <= {1'b0, copy_fill_y1[c_copy]});
+    filled    = {filled_x1 & filled_y1, filled_x0 & filled_y1, filled_x1 & filled_y0, filled_x0 & filled_y0};
+    fill_miss = copy_fill_empty[c_copy] ? (|c_mask) : (|(c_mask & ~filled));
+  end
+
   // The 2x2 neighbourhood must lie inside the 32x32 window, so the top
-  // left neighbour may sit at most at 30 in either direction.
+  // left neighbour may sit at most at 30 in either direction, and inside
+  // the filled region.
   logic               in_window;
   logic [3:0]         bank_enable;
   logic [31:0]        bank_address;
 
   always_comb begin
-    in_window = (c_wx[12:5] == 8'd0) && (c_wx[4:0] != 5'd31) && (c_wy[12:5] == 8'd0) && (c_wy[4:0] != 5'd31);
+    in_window = (c_wx[12:5] == 8'd0) && (c_wx[4:0] != 5'd31) && (c_wy[12:5] == 8'd0) && (c_wy[4:0] != 5'd31) && !fill_miss;
     for (int b = 0; b < 4; b++) begin
       bank_enable[b]          = in_window && c_mask[{c_wy[0] ^ b[1], c_wx[0] ^ b[0]}];
       bank_address[8*b +: 4]  = c_wx[4:1] + {3'b0, c_wx[0] & ~b[0]};
diff -ruN base11/tb/crossing.mk fix/tb/crossing.mk
--- base11/tb/crossing.mk
+++ fix/tb/crossing.mk
@@ -0,0 +1,51 @@
+# ============================================================================
+# crossing.mk : dce_config crossing testbench with a skewed synchronizer
+# ============================================================================
+
+# ----------------------------------------------------------------------------
+# Sources
+# ----------------------------------------------------------------------------
+
+CROSSING_BUILD   ?= build/tb/crossing
+CROSSING_RTL     ?= rtl
+CROSSING_TB      ?= tb
+THREADS          ?= 1
+
+# dce_sync_skewed.sv takes the place of rtl/dce_sync.sv
+CROSSING_FILES   := $(CROSSING_TB)/dce_tb_pkg.sv \
+                    $(CROSSING_TB)/models/icg_asap7.sv \
+                    $(CROSSING_TB)/models/asap7_cells.sv \
+                    $(CROSSING_TB)/dce_sync_skewed.sv \
+                    $(CROSSING_RTL)/dce_clock_gate.sv \
+                    $(CROSSING_RTL)/dce_reset_sync.sv \
+                    $(CROSSING_RTL)/dce_config.sv \
+                    $(CROSSING_TB)/dce_config_crossing_tb.sv
+
+# ----------------------------------------------------------------------------
+# Targets
+# ----------------------------------------------------------------------------
+
+.PHONY: crossing crossing-files
+
+# File list for the four-state simulator
+crossing-files:
+	mkdir -p $(CROSSING_BUILD)
+	printf '%s\n' $(abspath $(CROSSING_FILES)) > $(CROSSING_BUILD)/files.f
+
+# Flops start from random values. The design's own assertions report but do
+# not stop the run, and the run passes only with exit code 0, no error
+# message and the pass line.
+crossing: $(CROSSING_BUILD)/crossing_tb
+	@$(CROSSING_BUILD)/crossing_tb +verilator+error+limit+1000 +verilator+rand+reset+2 \
+	  +verilator+seed+1 > $(CROSSING_BUILD)/crossing.log 2>&1; status=$$?; \
+	grep -e '^crossing ' -e '^CROSSING' $(CROSSING_BUILD)/crossing.log; \
+	test $$status -eq 0 && ! grep -q '%Error' $(CROSSING_BUILD)/crossing.log \
+	  && grep -q '^CROSSING PASS' $(CROSSING_BUILD)/crossing.log
+
+$(CROSSING_BUILD)/crossing_tb: $(CROSSING_FILES)
+	mkdir -p $(CROSSING_BUILD)
+	verilator --binary --timing --assert --x-assign unique --x-initial unique \
+	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
+	  --top-module dce_config_crossing_tb --Mdir $(CROSSING_BUILD)/obj -j $(THREADS) \
+	  -o ../crossing_tb $(CROSSING_FILES) > $(CROSSING_BUILD)/build.log 2>&1 \
+	  || (tail -40 $(CROSSING_BUILD)/build.log; exit 1)
diff -ruN base11/tb/dce_config_crossing_tb.sv fix/tb/dce_config_crossing_tb.sv
--- base11/tb/dce_config_crossing_tb.sv
+++ fix/tb/dce_config_crossing_tb.sv
@@ -0,0 +1,589 @@
+// ============================================================================
+// dce_config_crossing_tb.sv : completion crossing of dce_config under skew
+// ============================================================================
+
+module dce_config_crossing_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // --------------------------------------------------------------------------
+  // Registers and fields
+  // --------------------------------------------------------------------------
+
+  localparam logic [7:0] RegControl   = 8'h04;
+  localparam logic [7:0] RegStatus    = 8'h08;
+  localparam logic [7:0] RegEvents    = 8'h0C;
+  localparam logic [7:0] RegIrqEnable = 8'h10;
+
+  localparam logic [31:0] EventDone    = 32'h1;
+  localparam logic [31:0] EventError   = 32'h2;
+  localparam logic [31:0] EventAborted = 32'h4;
+
+  localparam int StatusReady     = 0;
+  localparam int StatusCoreReset = 4;
+
+  // Status synchronizer bits: acknowledge, engaged, done count, error count
+  localparam logic [5:0] SkewNone  = 6'b000000;
+  localparam logic [5:0] DoneLate  = 6'b001100;
+  localparam logic [5:0] ErrorLate = 6'b000011;
+
+  // --------------------------------------------------------------------------
+  // Clocks and resets
+  // --------------------------------------------------------------------------
+
+  real  core_period   = 0.938;
+  real  fabric_period = 4.0;
+  logic core_clk      = 1'b0;
+  logic fabric_clk    = 1'b0;
+  logic core_rst_n    = 1'b0;
+  logic fabric_rst_n  = 1'b0;
+
+  initial
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+
+  initial begin
+    #1.3;
+    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
+  end
+
+  logic core_reset_n;
+  logic fabric_reset_n;
+  logic core_reset_fabric_n;
+
+  dce_reset_sync u_core_reset_sync (
+    .clock       (core_clk),
+    .scan_mode   (1'b0),
+    .reset_in_n  (core_rst_n),
+    .reset_out_n (core_reset_n)
+  );
+
+  dce_reset_sync u_fabric_reset_sync (
+    .clock       (fabric_clk),
+    .scan_mode   (1'b0),
+    .reset_in_n  (fabric_rst_n),
+    .reset_out_n (fabric_reset_n)
+  );
+
+  dce_reset_sync u_core_reset_fabric_sync (
+    .clock       (fabric_clk),
+    .scan_mode   (1'b0),
+    .reset_in_n  (core_rst_n),
+    .reset_out_n (core_reset_fabric_n)
+  );
+
+  // --------------------------------------------------------------------------
+  // Design under test
+  // --------------------------------------------------------------------------
+
+  logic        ahb_hsel   = 1'b0;
+  logic [7:0]  ahb_haddr  = '0;
+  logic [1:0]  ahb_htrans = 2'b00;
+  logic        ahb_hwrite = 1'b0;
+  logic [2:0]  ahb_hsize  = 3'b010;
+  logic [31:0] ahb_hwdata = '0;
+  logic        ahb_hreadyout;
+  logic [31:0] ahb_hrdata;
+  logic        ahb_hresp;
+  logic        irq;
+
+  logic        start_valid;
+  logic        start_accept;
+  logic [8:0]  width_tiles_m1;
+  logic [8:0]  height_tiles_m1;
+  logic [4:0]  in_ch_m1;
+  logic [7:0]  out_ch_m1;
+  logic [31:4] input_base;
+  logic [31:4] offset_base;
+  logic [31:4] weight_base;
+  logic        job_end       = 1'b0;
+  logic        job_end_error = 1'b0;
+  logic        core_busy     = 1'b0;
+
+  dce_config u_config (
+    .fabric_clock        (fabric_clk),
+    .fabric_reset_n      (fabric_reset_n),
+    .core_reset_fabric_n (core_reset_fabric_n),
+    .scan_en             (1'b0),
+    .ahb_hsel            (ahb_hsel),
+    .ahb_haddr           (ahb_haddr),
+    .ahb_htrans          (ahb_htrans),
+    .ahb_hwrite          (ahb_hwrite),
+    .ahb_hsize           (ahb_hsize),
+    .ahb_hwdata          (ahb_hwdata),
+    .ahb_hready          (ahb_hreadyout),
+    .ahb_hreadyout       (ahb_hreadyout),
+    .ahb_hrdata          (ahb_hrdata),
+    .ahb_hresp           (ahb_hresp),
+    .irq                 (irq),
+    .core_clock          (core_clk),
+    .core_reset_n        (core_reset_n),
+    .start_valid         (start_valid),
+    .start_accept        (start_accept),
+    .width_tiles_m1      (width_tiles_m1),
+    .height_tiles_m1     (height_tiles_m1),
+    .in_ch_m1            (in_ch_m1),
+    .out_ch_m1           (out_ch_m1),
+    .input_base          (input_base),
+    .offset_base         (offset_base),
+    .weight_base         (weight_base),
+    .job_end             (job_end),
+    .job_end_error       (job_end_error),
+    .core_busy           (core_busy)
+  );
+
+  // --------------------------------------------------------------------------
+  // Core side
+  // --------------------------------------------------------------------------
+
+  // The sequencer takes a start at once and runs the job until the
+  // testbench ends it.
+  int jobs_started = 0;
+
+  assign start_accept = start_valid;
+
+  always @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      core_busy <= 1'b0;
+    end else if (start_valid && start_accept) begin
+      core_busy <= 1'b1;
+      jobs_started++;
+    end else if (job_end) begin
+      core_busy <= 1'b0;
+    end
+  end
+
+  task automatic end_job(bit error);
+    @(negedge core_clk);
+    job_end       = 1'b1;
+    job_end_error = error;
+    @(negedge core_clk);
+    job_end       = 1'b0;
+    job_end_error = 1'b0;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Failures
+  // --------------------------------------------------------------------------
+
+  // Cases and failures are kept in queues rather than counters, because one
+  // simulator folded counters that inlined tasks increment to their value
+  // before the loop.
+  string cases_run[$];
+  string failures[$];
+  int    report_limit = 4;
+  string group;
+  int    group_first_case;
+  int    group_first_failure;
+
+  function automatic void fail(string message);
+    failures.push_back(message);
+    if (failures.size() - group_first_failure <= report_limit)
+      $display("[%0.3f ns] FAIL %s: %s", $realtime, group, message);
+  endfunction
+
+  function automatic void open_group(string name);
+    group               = name;
+    group_first_case    = cases_run.size();
+    group_first_failure = failures.size();
+  endfunction
+
+  function automatic void close_group();
+    int cases  = cases_run.size() - group_first_case;
+    int missed = failures.size() - group_first_failure;
+    if (missed > report_limit)
+      $display("[%0.3f ns] FAIL %s: %0d more failures not shown", $realtime, group, missed - report_limit);
+    $display("crossing %s: %s, %0d cases, %0d failures", group, missed == 0 ? "PASS" : "FAIL", cases, missed);
+  endfunction
+
+  function automatic string error_name(bit error);
+    if (error)
+      return "error";
+    return "no error";
+  endfunction
+
+  function automatic string skew_name(logic [5:0] late);
+    if (late == DoneLate)
+      return "done late";
+    if (late == ErrorLate)
+      return "error late";
+    return "no skew";
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // AHB transfers
+  // --------------------------------------------------------------------------
+
+  // Transfers are driven at the falling edge of fabric_clk. The read data of
+  // a transfer and irq are both sampled at the falling edge inside its data
+  // phase, so they show the same cycle of EVENTS.
+  task automatic address_phase(logic [7:0] address, logic write);
+    ahb_hsel   = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr  = address;
+    ahb_hwrite = write;
+  endtask
+
+  task automatic bus_idle();
+    ahb_hsel   = 1'b0;
+    ahb_htrans = 2'b00;
+  endtask
+
+  task automatic reg_write(logic [7:0] address, logic [31:0] data);
+    @(negedge fabric_clk);
+    address_phase(address, 1'b1);
+    @(negedge fabric_clk);
+    bus_idle();
+    ahb_hwdata = data;
+  endtask
+
+  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
+    @(negedge fabric_clk);
+    address_phase(address, 1'b0);
+    @(negedge fabric_clk);
+    bus_idle();
+    data = ahb_hrdata;
+  endtask
+
+  // One read of the register in every fabric cycle
+  logic [31:0] trace_value[$];
+  bit          trace_irq[$];
+
+  task automatic poll(logic [7:0] address, int cycles);
+    trace_value.delete();
+    trace_irq.delete();
+    @(negedge fabric_clk);
+    address_phase(address, 1'b0);
+    repeat (cycles) begin
+      @(negedge fabric_clk);
+      trace_value.push_back(ahb_hrdata);
+      trace_irq.push_back(irq);
+    end
+    bus_idle();
+  endtask
+
+  function automatic int first_cycle(logic [31:0] mask, bit use_irq = 1'b0);
+    foreach (trace_value[c])
+      if (use_irq ? trace_irq[c] : (trace_value[c] & mask) != 0)
+        return c;
+    return -1;
+  endfunction
+
+  // Four cycles of the trace from the cycle before DONE
+  function automatic string trace_text(int from, bit jobs_field);
+    string text = "";
+    for (int c = from < 0 ? 0 : from; c < trace_value.size() && c < from + 4; c++)
+      if (jobs_field)
+        text = {text, $sformatf(" %0d", trace_value[c][3:2])};
+      else
+        text = {text, $sformatf(" 0x%0h", trace_value[c][3:0])};
+    return text;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Job control
+  // --------------------------------------------------------------------------
+
+  task automatic fabric_cycles(int n);
+    repeat (n) @(posedge fabric_clk);
+  endtask
+
+  task automatic wait_status(int bit_index, bit value, string what);
+    logic [31:0] status;
+    for (int i = 0; i < 40; i++) begin
+      reg_read(RegStatus, status);
+      if (status[bit_index] == value)
+        return;
+    end
+    fail($sformatf("%s not seen in 40 reads (STATUS 0x%08h)", what, status));
+  endtask
+
+  // Both resets, then one accepted job that the core is running, with the
+  // interrupt on DONE alone
+  task automatic start_one_job(logic [5:0] late);
+    u_config.u_status_sync.late = SkewNone;
+    core_rst_n   = 1'b0;
+    fabric_rst_n = 1'b0;
+    fabric_cycles(4);
+    fabric_rst_n = 1'b1;
+    #(core_period * 1.5);
+    core_rst_n   = 1'b1;
+    wait_status(StatusReady, 1'b1, "READY after both resets");
+    reg_write(RegIrqEnable, EventDone);
+    u_config.u_status_sync.late = late;
+    start_next_job();
+  endtask
+
+  task automatic start_next_job();
+    int          started = jobs_started;
+    logic [31:0] status;
+
+    reg_write(RegControl, 32'h1);
+    for (int i = 0; i < 40 && jobs_started == started; i++)
+      @(posedge fabric_clk);
+    if (jobs_started == started)
+      fail("START not taken by the core within 40 fabric cycles");
+    reg_read(RegStatus, status);
+    if (status[3:2] !== 2'd1)
+      fail($sformatf("STATUS 0x%08h with one job running, expected JOBS 1", status));
+  endtask
+
+  // A completed job: one W1C of DONE and ERROR, JOBS back to 0
+  task automatic report_job(bit error, string what);
+    logic [31:0] events;
+    logic [31:0] status;
+    fabric_cycles(12);
+    reg_read(RegEvents, events);
+    reg_read(RegStatus, status);
+    if (events[3:0] !== (error ? EventDone | EventError : EventDone) || status[3:2] !== 2'd0)
+      fail($sformatf("%s: EVENTS 0x%0h and JOBS %0d, expected EVENTS 0x%0h and JOBS 0",
+                     what, events[3:0], status[3:2], error ? 3 : 1));
+    reg_write(RegEvents, EventDone | EventError);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Completion in one fabric cycle
+  // --------------------------------------------------------------------------
+
+  // The same completion is run twice, reading EVENTS in every cycle and
+  // then STATUS in every cycle. irq, enabled for DONE alone, marks the cycle
+  // of DONE in both runs. ERROR and the decrement of JOBS must fall in that
+  // cycle.
+  task automatic completion_case(logic [5:0] late, real phase, bit error);
+    string name = $sformatf("%s, %s, completion %0.2f ns after a fabric edge",
+                            skew_name(late), error_name(error), phase);
+    int    done_irq [2];
+    int    done_cycle;
+    int    error_cycle;
+    int    jobs_cycle;
+    string events_text;
+    string jobs_text;
+
+    cases_run.push_back(name);
+    for (int run = 0; run < 2; run++) begin
+      start_one_job(late);
+      fork
+        poll(run == 0 ? RegEvents : RegStatus, 16);
+        begin
+          fabric_cycles(3);
+          #(phase);
+          end_job(error);
+        end
+      join
+
+      foreach (trace_value[c])
+        if ($isunknown(trace_value[c][3:0]) || $isunknown(trace_irq[c])) begin
+          fail($sformatf("%s: %s or irq unknown in cycle %0d", name, run == 0 ? "EVENTS" : "STATUS", c));
+          break;
+        end
+      done_irq[run] = first_cycle('0, 1'b1);
+      if (done_irq[run] < 0) begin
+        fail($sformatf("%s: irq for DONE not seen in 16 cycles", name));
+        return;
+      end
+
+      // cycles from the one before DONE
+      if (run == 0) begin
+        done_cycle  = first_cycle(EventDone) - done_irq[0];
+        error_cycle = first_cycle(EventError);
+        error_cycle = error_cycle < 0 ? error_cycle : error_cycle - done_irq[0];
+        events_text = trace_text(done_irq[0] - 1, 1'b0);
+      end else begin
+        jobs_cycle = -1;
+        foreach (trace_value[c])
+          if (jobs_cycle < 0 && trace_value[c][3:2] === 2'd0)
+            jobs_cycle = c - done_irq[1];
+        jobs_text = trace_text(done_irq[1] - 1, 1'b1);
+      end
+    end
+
+    // DONE, ERROR and the decrement of JOBS in the cycle in which irq rose
+    if (done_cycle != 0)
+      fail($sformatf("%s: DONE read %0d cycles from the rise of irq", name, done_cycle));
+    if ((error && error_cycle != 0) || (!error && error_cycle >= 0) || jobs_cycle != 0)
+      fail($sformatf("%s: EVENTS%s with JOBS%s from the cycle before DONE", name, events_text, jobs_text));
+    u_config.u_status_sync.late = SkewNone;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Core reset across a completion
+  // --------------------------------------------------------------------------
+
+  // A core reset that asserts after the core has counted the completion
+  // may come before, between or after the two counts reach the fabric side.
+  // DONE and ERROR must be set together or not at all, a job not reported
+  // as done is reported as aborted, and JOBS ends at 0.
+  task automatic core_reset_case(logic [5:0] late, real delay, real pulse);
+    string       name = $sformatf("%s, %0.1f ns core reset %0.2f ns after the completion",
+                                  skew_name(late), pulse, delay);
+    logic [31:0] events;
+    logic [31:0] status;
+
+    cases_run.push_back(name);
+    start_one_job(late);
+    fabric_cycles(3);
+    end_job(1'b1);
+    #(delay);
+    core_rst_n = 1'b0;
+    #(pulse);
+    core_rst_n = 1'b1;
+    fabric_cycles(30);
+    reg_read(RegEvents, events);
+    reg_read(RegStatus, status);
+
+    if (events[1:0] !== 2'b00 && events[1:0] !== 2'b11)
+      fail($sformatf("%s: EVENTS 0x%0h, DONE and ERROR of one completion split", name, events[3:0]));
+    else if (events[1:0] === 2'b00 && events[2] !== 1'b1)
+      fail($sformatf("%s: EVENTS 0x%0h, the job is neither done nor aborted", name, events[3:0]));
+    else if (events[1:0] === 2'b11 && events[2] !== 1'b0)
+      fail($sformatf("%s: EVENTS 0x%0h, the job is both done and aborted", name, events[3:0]));
+    if (status[3:2] !== 2'd0 || status[StatusCoreReset] !== 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h after the reset, expected JOBS 0 and CORE_RESET 0", name, status));
+    u_config.u_status_sync.late = SkewNone;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Short core reset after a reported job
+  // --------------------------------------------------------------------------
+
+  // The reset returns both counts to zero. With no job accepted, a 1 ns
+  // pulse must leave EVENTS clear and JOBS at 0 even when the done bits
+  // take the return one edge late. The return reaches the synchronizer at
+  // most two core periods after the assertion (the next core edge and the
+  // crossing bound of one period), so a fabric edge can meet it late only
+  // when that edge follows the assertion by 1.876 ns or less. The phases
+  // swept place the first fabric edge 1.05 to 1.85 ns after the assertion,
+  // after the end of the pulse.
+  task automatic reset_drop_case(logic [5:0] late, real phase);
+    string       name = $sformatf("%s, 1 ns core reset %0.2f ns after a fabric edge, JOBS 0",
+                                  skew_name(late), phase);
+    logic [31:0] events;
+    logic [31:0] status;
+
+    cases_run.push_back(name);
+    start_one_job(SkewNone);
+    fabric_cycles(3);
+    end_job(1'b1);
+    report_job(1'b1, {name, ", job before the reset"});
+
+    u_config.u_status_sync.late = late;
+    @(posedge fabric_clk);
+    #(phase);
+    core_rst_n = 1'b0;
+    #1.0;
+    core_rst_n = 1'b1;
+    fabric_cycles(30);
+    reg_read(RegEvents, events);
+    reg_read(RegStatus, status);
+    if (events[3:0] !== 4'h0 || status[3:2] !== 2'd0 || status[StatusCoreReset] !== 1'b0)
+      fail($sformatf("%s: EVENTS 0x%0h and STATUS 0x%08h, expected EVENTS 0 and JOBS 0",
+                     name, events[3:0], status));
+    u_config.u_status_sync.late = SkewNone;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Core reset after the done count has wrapped
+  // --------------------------------------------------------------------------
+
+  // Four completions, the first with an error, bring the 2-bit done count
+  // back to its reset value while the error count is not. A core reset then
+  // clears the error count alone, and the next job without error must set
+  // DONE only.
+  task automatic wrap_case(logic [5:0] late);
+    string name = $sformatf("%s, four jobs, core reset, one job", skew_name(late));
+
+    cases_run.push_back(name);
+    start_one_job(late);
+    fabric_cycles(3);
+    end_job(1'b1);
+    report_job(1'b1, {name, ", job 1"});
+    for (int j = 2; j <= 4; j++) begin
+      start_next_job();
+      fabric_cycles(3);
+      end_job(1'b0);
+      report_job(1'b0, $sformatf("%s, job %0d", name, j));
+    end
+
+    core_rst_n = 1'b0;
+    fabric_cycles(5);
+    core_rst_n = 1'b1;
+    wait_status(StatusCoreReset, 1'b0, "CORE_RESET clear after the reset");
+    wait_status(StatusReady, 1'b1, "READY after the core reset");
+    start_next_job();
+    fabric_cycles(3);
+    end_job(1'b0);
+    report_job(1'b0, {name, ", job after the reset"});
+    u_config.u_status_sync.late = SkewNone;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Main
+  // --------------------------------------------------------------------------
+
+  localparam logic [5:0] Skews [3] = '{SkewNone, ErrorLate, DoneLate};
+
+  task automatic run_completion();
+    open_group("completion");
+    for (int s = 0; s < 3; s++)
+      for (int p = 0; p < 8; p++) begin
+        completion_case(Skews[s], 0.25 + 0.5 * p, 1'b1);
+        completion_case(Skews[s], 0.25 + 0.5 * p, 1'b0);
+      end
+    close_group();
+  endtask
+
+  // Pulses of 1 ns and 200 ns, from just after the completion until both
+  // counts have been reported
+  task automatic run_core_reset();
+    open_group("core_reset");
+    for (int s = 0; s < 3; s++)
+      for (int d = 0; d < 48; d++) begin
+        core_reset_case(Skews[s], 0.25 + 0.5 * d, 1.0);
+        core_reset_case(Skews[s], 0.25 + 0.5 * d, 200.0);
+      end
+    close_group();
+  endtask
+
+  task automatic run_reset_drop();
+    open_group("reset_drop");
+    for (int s = 0; s < 3; s++)
+      for (int p = 0; p < 5; p++)
+        reset_drop_case(Skews[s], 2.15 + 0.2 * p);
+    close_group();
+  endtask
+
+  task automatic run_wrap();
+    open_group("wrap");
+    for (int s = 0; s < 3; s++)
+      wrap_case(Skews[s]);
+    close_group();
+  endtask
+
+  function automatic void finish_run();
+    if (failures.size() == 0) begin
+      $display("CROSSING PASS");
+      $finish;
+    end else begin
+      $display("CROSSING FAIL, %0d failures", failures.size());
+      $fatal(1, "dce_config crossing test failed");
+    end
+  endfunction
+
+  // +scenario=NAME runs one group, +report=N shows N failures of a group
+  initial begin
+    string only;
+    only = "";
+    void'($value$plusargs("scenario=%s", only));
+    void'($value$plusargs("report=%d", report_limit));
+    if (only == "" || only == "completion")
+      run_completion();
+    if (only == "" || only == "core_reset")
+      run_core_reset();
+    if (only == "" || only == "reset_drop")
+      run_reset_drop();
+    if (only == "" || only == "wrap")
+      run_wrap();
+    finish_run();
+  end
+
+endmodule
diff -ruN base11/tb/dce_sync_skewed.sv fix/tb/dce_sync_skewed.sv
--- base11/tb/dce_sync_skewed.sv
+++ fix/tb/dce_sync_skewed.sv
@@ -0,0 +1,29 @@
+// ============================================================================
+// dce_sync_skewed.sv : synchronizer stand-in with late-resolving bits
+// ============================================================================
+
+// Replaces rtl/dce_sync.sv in the crossing testbench. The testbench arms
+// bits in late through the instance path. At the next change of an armed
+// bit, the first stage keeps the old value for one more clock edge, as a
+// flop does that goes metastable and resolves to the old value, and the
+// bit is disarmed.
+module dce_sync #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clock,
+  input  logic [WIDTH-1:0] data_in,
+  output logic [WIDTH-1:0] data_out
+);
+
+  logic [WIDTH-1:0] late = '0;
+  logic [WIDTH-1:0] stage_first;
+  logic [WIDTH-1:0] held;
+
+  always @(posedge clock) begin
+    held         = late & (data_in ^ stage_first);
+    late         = late & ~held;
+    data_out    <= stage_first;
+    stage_first <= (data_in & ~held) | (stage_first & held);
+  end
+
+endmodule
diff -ruN base11/tb/dce_tb.sv fix/tb/dce_tb.sv
--- base11/tb/dce_tb.sv
+++ fix/tb/dce_tb.sv
@@ -819,10 +819,11 @@
   endtask
 
   // DONE (and ERROR when a read beat was answered with an error) must show
-  // within 4 fabric cycles of the last beat; one cycle is allowed for the
-  // read's own address phase.
+  // within 5 fabric cycles of the last beat, since the done count passes one
+  // more register than the error count; one cycle is allowed for the read's
+  // own address phase.
   task automatic check_done(int j, bit expect_error);
-    realtime     deadline = sink.last_end_time + 5 * fabric_period;
+    realtime     deadline = sink.last_end_time + 6 * fabric_period;
     result_t     result;
     bit          seen     = 1'b0;
     logic [31:0] status;
@@ -1075,6 +1076,74 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Test: error responses that leave a sample outside its fill
+  // --------------------------------------------------------------------------
+
+  // The case named by +fill_case marks each poisoned offset word to fail
+  // either its box read (two-beat bursts) or its sampler-offset read
+  // (one-beat bursts), while the other read of the word is good. A zeroed
+  // sampler offset, or a sample left out of the box, then puts a live sample
+  // inside the window but outside the region that its halo copy was filled
+  // with, or in a tile or quadrant with an empty fill. The expected beats
+  // take the failed beat as zero.
+  task automatic run_fill_errors(string name);
+    int errors_before;
+    int spared_before;
+    int errors_expected = 0;
+    int spared_expected = 0;
+
+    core_cycles(50);
+    if (sink.jobs.size() != 0) begin
+      fail("jobs still outstanding before the fill case");
+      return;
+    end
+
+    case_name = name;
+    jobs.delete();
+    load_case();
+    note($sformatf("case %s loaded, error responses on box or sampler-offset reads only", case_name));
+    watchdog_ns = $realtime + 50000.0 + real'(case_passes()) * 576.0 * core_period * 12.0;
+    if (memory.poison_words.size() == 0)
+      fail($sformatf("case %s poisons no word", case_name));
+
+    // Each offset word is read once per tile for the box and once per pass
+    // of its tile for the sampler.
+    foreach (memory.poison_words[p]) begin
+      longint address    = memory.poison_words[p] * 16;
+      int     owner      = -1;
+      int     tile_reads = 0;
+      foreach (jobs[j])
+        if (address >= jobs[j].offset_base
+            && address < jobs[j].offset_base + 9 * longint'(jobs[j].height) * jobs[j].width * 4)
+          owner = j;
+      if (owner < 0 || memory.poison_kinds[p] == PoisonEvery) begin
+        fail($sformatf("case %s: poisoned word 0x%0h is not an offset word failing one read alone",
+                       case_name, memory.poison_words[p]));
+        continue;
+      end
+      tile_reads = jobs[owner].groups * jobs[owner].column_groups;
+      if (memory.poison_kinds[p] == PoisonLong) begin
+        errors_expected += 1;
+        spared_expected += tile_reads;
+      end else begin
+        errors_expected += tile_reads;
+        spared_expected += 1;
+      end
+    end
+
+    errors_before = memory.error_beats;
+    spared_before = memory.spared_beats;
+    run_jobs();
+    if (memory.error_beats - errors_before != errors_expected
+        || memory.spared_beats - spared_before != spared_expected)
+      fail($sformatf("case %s: %0d error beats and %0d good beats of poisoned words, expected %0d and %0d",
+                     case_name, memory.error_beats - errors_before, memory.spared_beats - spared_before,
+                     errors_expected, spared_expected));
+    note($sformatf("case %s: %0d error beats, %0d good beats of poisoned words",
+                   case_name, memory.error_beats - errors_before, memory.spared_beats - spared_before));
+  endtask
+
+  // --------------------------------------------------------------------------
   // Test: sustained workload and power windows
   // --------------------------------------------------------------------------
 
@@ -2222,6 +2291,7 @@
   initial begin
     string   test        = "jobs";
     string   offset_case = "";
+    string   fill_case   = "";
     int      stalls      = 1;
 
     void'($value$plusargs("test=%s", test));
@@ -2255,6 +2325,8 @@
                         run_jobs();
                         if ($value$plusargs("offset_case=%s", offset_case))
                           run_offset_errors(offset_case);
+                        if ($value$plusargs("fill_case=%s", fill_case))
+                          run_fill_errors(fill_case);
                       end
       "registers":    run_registers();
       "core_reset":   run_core_reset();
diff -ruN base11/tb/dce_tb_axi_memory.sv fix/tb/dce_tb_axi_memory.sv
--- base11/tb/dce_tb_axi_memory.sv
+++ fix/tb/dce_tb_axi_memory.sv
@@ -39,7 +39,9 @@
   logic [31:0]  poison_table [0:MaxPoison];
   logic [31:0]  base_table   [0:0];
   bit           poisoned     [0:Words-1];
+  logic [3:0]   poison_reads [0:Words-1];
   longint       poison_words [$];
+  logic [3:0]   poison_kinds [$];
   longint       image_base   = 0;
   int           region_count = 0;
 
@@ -55,10 +57,12 @@
     int poison_count = 0;
 
     foreach (memory[w]) begin
-      memory[w]   = '0;
-      poisoned[w] = 1'b0;
+      memory[w]       = '0;
+      poisoned[w]     = 1'b0;
+      poison_reads[w] = PoisonEvery;
     end
     poison_words.delete();
+    poison_kinds.delete();
     foreach (region_table[r])
       region_table[r] = '0;
     foreach (poison_table[p])
@@ -82,11 +86,17 @@
       fail("regions.hex lists no region");
 
     while (poison_count < MaxPoison && poison_table[poison_count] != 32'hFFFF_FFFF) begin
-      if (!in_image(poison_table[poison_count]))
-        fail($sformatf("poison.hex word 0x%0h lies outside the memory", poison_table[poison_count]));
+      longint     word = longint'(poison_table[poison_count][27:0]);
+      logic [3:0] kind = poison_table[poison_count][31:28];
+      if (!in_image(word))
+        fail($sformatf("poison.hex word 0x%0h lies outside the memory", word));
+      else if (kind > PoisonLong)
+        fail($sformatf("poison.hex word 0x%0h has burst selection %0d", word, kind));
       else begin
-        poisoned[poison_table[poison_count] - image_base] = 1'b1;
-        poison_words.push_back(poison_table[poison_count]);
+        poisoned[word - image_base]     = 1'b1;
+        poison_reads[word - image_base] = kind;
+        poison_words.push_back(word);
+        poison_kinds.push_back(kind);
       end
       poison_count++;
     end
@@ -121,6 +131,16 @@
   int beats_returned  = 0;
   int bursts_accepted = 0;
 
+  // With poison_single set, a word poisoned for every burst answers with
+  // an error only in a one-beat burst and reads good in longer bursts.
+  function automatic bit answers_error(logic [3:0] kind, int beats);
+    case (kind)
+      PoisonSingle: return beats == 1;
+      PoisonLong:   return beats > 1;
+      default:      return !poison_single || beats == 1;
+    endcase
+  endfunction
+
   // --------------------------------------------------------------------------
   // Outstanding bursts
   // --------------------------------------------------------------------------
@@ -243,11 +263,9 @@
         bit     bad;
         bit     listed;
 
-        // With poison_single set, a poisoned word answers with an error only
-        // in a one-beat burst and reads good in longer bursts.
         word   = outstanding[0].word + beat_index;
         listed = in_image(word) && poisoned[word - image_base];
-        bad    = listed && (!poison_single || outstanding[0].beats == 1);
+        bad    = listed && answers_error(poison_reads[word - image_base], outstanding[0].beats);
         offered_bad    = bad;
         offered_spared = listed && !bad;
         rvalid_held <= 1'b1;
diff -ruN base11/tb/dce_tb_pkg.sv fix/tb/dce_tb_pkg.sv
--- base11/tb/dce_tb_pkg.sv
+++ fix/tb/dce_tb_pkg.sv
@@ -73,6 +73,16 @@
   } result_t;
 
   // --------------------------------------------------------------------------
+  // Poisoned words
+  // --------------------------------------------------------------------------
+
+  // Bursts that answer a poisoned word with an error, from bits 31:28 of its
+  // poison.hex line
+  localparam logic [3:0] PoisonEvery  = 4'd0;
+  localparam logic [3:0] PoisonSingle = 4'd1;
+  localparam logic [3:0] PoisonLong   = 4'd2;
+
+  // --------------------------------------------------------------------------
   // Pass starts seen at the partial-sum macros
   // --------------------------------------------------------------------------
 
diff -ruN base11/tb/run.mk fix/tb/run.mk
--- base11/tb/run.mk
+++ fix/tb/run.mk
@@ -32,7 +32,7 @@
         "+test=jobs +case=border +seed=4" \
         "+test=jobs +case=extremes +seed=5 +stalls=0" \
         "+test=jobs +case=box32 +seed=6" \
-        "+test=errors +case=errors +seed=7 +offset_case=offset_errors" \
+        "+test=errors +case=errors +seed=7 +offset_case=offset_errors +fill_case=fill_errors" \
         "+test=registers +case=small +seed=8" \
         "+test=core_reset +case=small +seed=9" \
         "+test=reset_pulses +case=small +seed=10" \
