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

  // Falling edges of core_clk since the core reset was last seen, and in a
  // row with it asserted. The synchronized reset holds the core gates open
  // for two rising edges after core_rst_n rises.
  int     core_quiet      = 0;
  int     core_reset_held = 0;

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

  // --------------------------------------------------------------------------
  // Clock-gate rules
  // --------------------------------------------------------------------------

  // Every instance of the clock-gate wrapper holds one cell named icg. Gates
  // that synthesis adds have other names and are held to the idle rule only.
  typedef enum int {
    GateAdded,
    GateFabric,
    GateCore
  } gate_domain_t;

  typedef enum int {
    RoleNone,
    RoleIssue,
    RoleStage,
    RoleStreamEntry,
    RoleWeightBeat
  } gate_role_t;

  // A stage gate passes the edge given by its pipeline stage (DCE
  // Specification, Table 4) of a sample issued that many edges earlier, and
  // only when that sample needs its column or lane. A weight store gate
  // belongs to one beat of one entry, beat -1 being the parameters.
  typedef struct {
    gate_domain_t domain;
    gate_role_t   role;
    int           stage_edge;
    int           column;
    int           lane;
    bit           final_only;
    int           entry;
    int           beat;
    string        label;
  } gate_rule_t;

  function automatic int find(string text, string part, int from = 0);
    for (int i = from; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Index in the first brackets after part, or -1
  function automatic int index_after(string text, string part);
    int at = find(text, part);
    int value = 0;
    if (at < 0 || text.getc(at + part.len()) != "[")
      return -1;
    for (int i = at + part.len() + 1; i < text.len() && text.getc(i) != "]"; i++)
      value = value * 10 + int'(text.getc(i)) - int'("0");
    return value;
  endfunction

  function automatic gate_rule_t classify_gate(string path);
    gate_rule_t rule;
    int         unit;
    int         block;
    int         stage;

    rule.domain     = GateAdded;
    rule.role       = RoleNone;
    rule.stage_edge = 0;
    rule.column     = -1;
    rule.lane       = -1;
    rule.final_only = 1'b0;
    rule.entry      = -1;
    rule.beat       = -1;
    rule.label      = path;

    // wrapper instance name, without the bench and the drive-strength block
    unit  = find(path, ".u_");
    block = find(path, ".g_x");
    if (unit < 0 || block < 0 || path.substr(path.len() - 4, path.len() - 1) != ".icg")
      return rule;
    rule.label  = path.substr(unit + 1, block - 1);
    rule.domain = find(rule.label, "u_config.") == 0 ? GateFabric : GateCore;

    // issue stage
    if (rule.label == "u_psum.stage0_gate") begin
      rule.role = RoleIssue;
      return rule;
    end

    // stream FIFO entries, written at edge 14 by final samples
    if (find(rule.label, "u_stream.g_entry[") == 0) begin
      rule.role       = RoleStreamEntry;
      rule.stage_edge = 14;
      rule.final_only = 1'b1;
      return rule;
    end

    // weight store entries and the parameters of entry 8
    if (find(rule.label, "u_mac.g_entry[") == 0) begin
      rule.role  = RoleWeightBeat;
      rule.entry = index_after(rule.label, "g_entry");
      rule.beat  = index_after(rule.label, "g_beat");
      return rule;
    end
    if (find(rule.label, "u_mac.g_param[") == 0) begin
      rule.role  = RoleWeightBeat;
      rule.entry = 8;
      return rule;
    end

    rule.role = RoleStage;

    // sampler control and lanes, edges 1 to 3
    if (rule.label == "u_sampler.control1_gate")
      rule.stage_edge = 1;
    else if (rule.label == "u_sampler.control2_gate")
      rule.stage_edge = 2;
    else if (find(rule.label, "u_sampler.g_lane[") == 0) begin
      rule.lane       = index_after(rule.label, "g_lane");
      rule.stage_edge = find(rule.label, ".stage1_gate") > 0 ? 1
                      : find(rule.label, ".stage2_gate") > 0 ? 2 : 3;
    end

    // multiplier operands and column pipeline, edges 4 to 8
    else if (find(rule.label, "u_mac.g_column[") == 0) begin
      rule.column = index_after(rule.label, "g_column");
      if (find(rule.label, ".sample_gate") > 0 || find(rule.label, ".active_gate") > 0)
        rule.stage_edge = 4;
      else if (find(rule.label, ".partial_gate") > 0)
        rule.stage_edge = 5;
      else if (find(rule.label, ".product_gate") > 0)
        rule.stage_edge = 6;
      else if (find(rule.label, ".tree_gate") > 0)
        rule.stage_edge = 7;
      else if (find(rule.label, ".sum_gate") > 0)
        rule.stage_edge = 8;
      else
        rule.role = RoleNone;
    end

    // partial-sum stages and column slices, edges 1 to 9
    else if (find(rule.label, "u_psum.g_stage_gate[") == 0)
      rule.stage_edge = index_after(rule.label, "g_stage_gate");
    else if (find(rule.label, "u_psum.g_column[") == 0) begin
      rule.column     = index_after(rule.label, "g_column");
      rule.stage_edge = index_after(rule.label, "g_word_gate");
    end

    // requantizer stages and lanes, edges 10 to 13, final sums only
    else if (find(rule.label, "u_requant.") == 0 && find(rule.label, "u_unit_gate") < 0) begin
      rule.final_only = 1'b1;
      rule.column     = index_after(rule.label, "g_column");
      stage           = index_after(rule.label, "g_stage_gate");
      if (stage < 0)
        stage = index_after(rule.label, "g_column_gate");
      rule.stage_edge = stage < 0 ? 10 : 9 + stage;
    end

    else
      rule.role = RoleNone;

    if (rule.role == RoleStage && rule.stage_edge < 0)
      rule.role = RoleNone;
    return rule;
  endfunction

  // --------------------------------------------------------------------------
  // Issued samples
  // --------------------------------------------------------------------------

  // The bench gives each sample seen at the issue gate (edge 0) its job,
  // pass and slot, and keeps the last 64 cycles for the stage gates.
  localparam int IssueHistory = 64;

  longint   issue_cycle   [IssueHistory] = '{default: -1};
  int       issue_slot    [IssueHistory];
  bit       issue_final   [IssueHistory];
  bit [7:0] issue_columns [IssueHistory];
  bit [7:0] issue_lanes   [IssueHistory];

  function automatic void record_issue(longint cycle, int slot, bit final_sample,
                                       bit [7:0] columns, bit [7:0] lanes);
    int index = int'(cycle & (IssueHistory - 1));
    issue_cycle[index]   = cycle;
    issue_slot[index]    = slot;
    issue_final[index]   = final_sample;
    issue_columns[index] = columns;
    issue_lanes[index]   = lanes;
  endfunction

  // Edges at which the core reset or its synchronized tail holds the gates
  // open are not judged against samples.
  function automatic bit core_settled();
    return !core_in_reset && core_quiet >= 4;
  endfunction

  // The reset has been seen at a falling edge, so every gate latch has too.
  function automatic bit core_reset_seen();
    return core_in_reset && core_reset_held != 0;
  endfunction

  // --------------------------------------------------------------------------
  // Gate edges
  // --------------------------------------------------------------------------

  // A cell model only notes its index at a rising edge. The bench judges the
  // notes once per cycle, at the falling edge, so that the checking code
  // stands once rather than in each cell. A netlist adds the gates that
  // synthesis made, hence room for more than the 196 of the RTL. In a
  // netlist some gates may also be cells that these models do not cover,
  // and the stage rules then run only while the issue gate is modelled.
  localparam int MaxGates = 4096;

  int         gate_count  = 0;
  int         gates_added = 0;
  bit         issue_gate  = 1'b0;
  gate_role_t gate_role   [MaxGates];
  int         gate_edge   [MaxGates];
  int         gate_column [MaxGates];
  int         gate_lane   [MaxGates];
  bit         gate_final  [MaxGates];
  int         gate_entry  [MaxGates];
  int         gate_beat   [MaxGates];
  string      gate_label  [MaxGates];

  // Read beats of each weight store gate not yet written
  int         weight_pending [MaxGates];

  longint     gates_cycle = -1;
  int         gates_passed[$];
  int         gates_shut[$];
  int         gates_idle[$];

  // What the checks saw, for the end of the run
  longint     stage_edges_judged  = 0;
  longint     reset_edges_judged  = 0;
  longint     weight_edges_judged = 0;

  // Returns the index, and whether the gate is a core gate with a role.
  function automatic int register_gate(string path, output bit core_gate, output bit judged);
    gate_rule_t rule = classify_gate(path);
    int         gate = gate_count;
    if (gate == MaxGates) begin
      fail($sformatf("more than %0d clock gates", MaxGates));
      return 0;
    end
    gate_count++;
    gates_added      += rule.domain == GateAdded;
    issue_gate       |= rule.role == RoleIssue;
    gate_role[gate]   = rule.role;
    gate_edge[gate]   = rule.stage_edge;
    gate_column[gate] = rule.column;
    gate_lane[gate]   = rule.lane;
    gate_final[gate]  = rule.final_only;
    gate_entry[gate]  = rule.entry;
    gate_beat[gate]   = rule.beat;
    gate_label[gate]  = rule.label;
    weight_pending[gate] = 0;
    core_gate         = rule.domain == GateCore;
    judged            = core_gate && rule.role != RoleNone;
    return gate;
  endfunction

  function automatic string describe_sample(longint issued);
    int index = int'(issued & (IssueHistory - 1));
    return $sformatf("pass %0d slot %0d of its job, cycle %0d",
                     issue_slot[index] / 576, issue_slot[index] % 576, issued);
  endfunction

  function automatic string describe_beat(int gate);
    return gate_beat[gate] < 0 ? "(parameters)" : $sformatf("beat %0d", gate_beat[gate]);
  endfunction

  // A read beat of a tap record or of the parameters is owed to the gates
  // of its store entry and beat.
  function automatic void weight_beat_read(int entry, int beat);
    for (int gate = 0; gate < gate_count; gate++)
      if (gate_role[gate] == RoleWeightBeat && gate_entry[gate] == entry && gate_beat[gate] == beat)
        weight_pending[gate]++;
  endfunction

  // Every beat read for a job must have been written by its end.
  function automatic void check_weights_written(int job);
    for (int gate = 0; gate < gate_count; gate++)
      if (gate_role[gate] == RoleWeightBeat && weight_pending[gate] != 0) begin
        fail($sformatf("job %0d completed with %0d read beats of store entry %0d %0s not written (%s)",
                       job, weight_pending[gate], gate_entry[gate], describe_beat(gate), gate_label[gate]));
        return;
      end
  endfunction

  function automatic void forget_weight_beats();
    for (int gate = 0; gate < gate_count; gate++)
      weight_pending[gate] = 0;
  endfunction

  // A stage gate passes the edge of a sample issued gate_edge edges
  // earlier, which must need its column, lane or final stage.
  function automatic void judge_stage(int gate, longint cycle);
    longint issued = cycle - gate_edge[gate];
    int     index  = int'(issued & (IssueHistory - 1));
    if (issued < 0 || issue_cycle[index] != issued)
      fail($sformatf("%s passes edge %0d of a slot that carries no sample (cycle %0d)",
                     gate_label[gate], gate_edge[gate], issued));
    else if (gate_final[gate] && !issue_final[index])
      fail($sformatf("%s passes edge %0d of a sample that is not final (%s)",
                     gate_label[gate], gate_edge[gate], describe_sample(issued)));
    else if (gate_column[gate] >= 0 && !issue_columns[index][gate_column[gate]])
      fail($sformatf("%s passes edge %0d of a sample whose column group has no column %0d (%s)",
                     gate_label[gate], gate_edge[gate], gate_column[gate], describe_sample(issued)));
    else if (gate_lane[gate] >= 0 && !issue_lanes[index][gate_lane[gate]])
      fail($sformatf("%s passes edge %0d of a sample whose channel group has no lane %0d (%s)",
                     gate_label[gate], gate_edge[gate], gate_lane[gate], describe_sample(issued)));
  endfunction

  // The bench places the samples of issue edges before it calls this. Only
  // one stream FIFO entry is written in a cycle.
  function automatic void judge_gates();
    int entries = 0;

    foreach (gates_idle[g])
      fail($sformatf("%s passes a clock edge in the idle window", gate_label[gates_idle[g]]));
    foreach (gates_shut[g])
      fail($sformatf("%s is closed at a clock edge while the core reset is asserted",
                     gate_label[gates_shut[g]]));
    foreach (gates_passed[g]) begin
      int gate = gates_passed[g];
      if (gate_role[gate] == RoleStreamEntry) begin
        entries++;
        if (entries == 2)
          fail($sformatf("two stream FIFO entry gates, %s among them, pass the edge of cycle %0d",
                         gate_label[gate], gates_cycle));
      end
      if (gate_role[gate] == RoleWeightBeat) begin
        if (weight_pending[gate] == 0)
          fail($sformatf("%s opens in cycle %0d with no read beat of store entry %0d %0s waiting",
                         gate_label[gate], gates_cycle, gate_entry[gate], describe_beat(gate)));
        else
          weight_pending[gate]--;
        weight_edges_judged++;
      end else if (gate_role[gate] != RoleIssue && issue_gate) begin
        judge_stage(gate, gates_cycle);
        stage_edges_judged++;
      end
    end
    gates_idle.delete();
    gates_shut.delete();
    gates_passed.delete();
  endfunction

endpackage
