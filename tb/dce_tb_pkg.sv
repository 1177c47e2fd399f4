// ============================================================================
// dce_tb_pkg.sv : shared testbench state and failure reporting
// ============================================================================

package dce_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string  test_name     = "";
  int     failures      = 0;
  longint core_cycle    = 0;
  bit     core_in_reset = 1'b1;
  bit     reset_checks  = 1'b0;

  // Set by the workload test for its idle window, in which every clock gate
  // must stay closed (DCE Specification, Section 7.3). The clock-gate models
  // check it.
  bit     gates_closed  = 1'b0;

  // The first failure stops the run with its time and context, so that a
  // failing run ends early.
  function automatic void fail(string message);
    failures++;
    $display("[%0.3f ns] FAIL %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // AHB transfers
  // --------------------------------------------------------------------------

  typedef enum int {
    AccessWrite,
    AccessRead,
    AccessExpect,
    AccessError,
    AccessIdle
  } access_t;

  typedef struct {
    logic [7:0]  addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    bit          during_reset;
  } command_t;

  typedef struct {
    command_t    command;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          error_sequence_ok;
    realtime     address_time;
    bit          taken_in_reset;
  } result_t;

  // --------------------------------------------------------------------------
  // Pass starts seen at the partial-sum macros
  // --------------------------------------------------------------------------

  longint  pass_start_cycle[$];
  realtime pass_start_time[$];

  // Both macro instances report the same read, so one cycle is kept once.
  function automatic void record_pass_start(longint cycle);
    if (pass_start_cycle.size() != 0 && pass_start_cycle[$] == cycle)
      return;
    pass_start_cycle.push_back(cycle);
    pass_start_time.push_back($realtime);
  endfunction

  // --------------------------------------------------------------------------
  // Partial-sum read-to-write bookkeeping
  // --------------------------------------------------------------------------

  // Oldest read still waiting for its write, per macro instance, or -1.
  // A core reset abandons the pipeline, so the bench bumps the epoch and the
  // macro models drop their outstanding reads.
  longint psum_oldest_pending[string];
  int     psum_epoch = 0;

  function automatic void psum_flush();
    psum_epoch++;
    foreach (psum_oldest_pending[name])
      psum_oldest_pending[name] = -1;
  endfunction

  function automatic void psum_check_pending(int limit);
    foreach (psum_oldest_pending[name])
      if (psum_oldest_pending[name] >= 0 && core_cycle - psum_oldest_pending[name] > limit)
        fail($sformatf("%s: read in cycle %0d never written back (now cycle %0d)",
                       name, psum_oldest_pending[name], core_cycle));
  endfunction

endpackage
