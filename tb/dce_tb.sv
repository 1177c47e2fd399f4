// ============================================================================
// dce_tb.sv : self-checking top-level testbench of the DCE
// ============================================================================

module dce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dce_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] RegId         = 8'h00;
  localparam logic [7:0] RegControl    = 8'h04;
  localparam logic [7:0] RegStatus     = 8'h08;
  localparam logic [7:0] RegEvents     = 8'h0C;
  localparam logic [7:0] RegIrqEnable  = 8'h10;
  localparam logic [7:0] RegSize       = 8'h14;
  localparam logic [7:0] RegChannels   = 8'h18;
  localparam logic [7:0] RegInputBase  = 8'h1C;
  localparam logic [7:0] RegOffsetBase = 8'h20;
  localparam logic [7:0] RegWeightBase = 8'h24;

  localparam logic [31:0] IdValue      = 32'hDCE1_0004;
  localparam logic [31:0] MaskIrq      = 32'h0000_000F;
  localparam logic [31:0] MaskSize     = 32'h00FF_00FF;
  localparam logic [31:0] MaskChannels = 32'h00FF_001F;
  localparam logic [31:0] MaskBase     = 32'hFFFF_FFF0;

  localparam logic [31:0] EventDone    = 32'h1;
  localparam logic [31:0] EventError   = 32'h2;
  localparam logic [31:0] EventAborted = 32'h4;
  localparam logic [31:0] EventRefused = 32'h8;

  localparam int StatusReady      = 0;
  localparam int StatusBusy       = 1;
  localparam int StatusCoreReset  = 4;
  localparam int StatusRecovering = 5;

  localparam int WriteBackLimit   = 13;
  localparam int MaxJobs          = 16;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  core_period   = 0.938;
  real  fabric_period = 4.0;
  real  fabric_phase  = 0.0;
  int   seed          = 1;
  int   noc_latency   = 64;
  logic core_clk      = 1'b0;
  logic fabric_clk    = 1'b0;
  logic core_rst_n    = 1'b0;
  logic fabric_rst_n  = 1'b0;
  logic scan_mode     = 1'b0;
  logic scan_en       = 1'b0;
  bit   fabric_held   = 1'b0;
  bit   clocks_ready  = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", core_period) && (core_period < 0.1 || core_period > 100.0)) begin
      fail($sformatf("period_ns=%f out of range", core_period));
      $finish;
    end
    fabric_phase = 0.25 + real'((seed * 1361) % 3500) / 1000.0;

    // NoC read latency
    if ($value$plusargs("noc_latency=%d", noc_latency)) begin
      if (noc_latency < 1 || noc_latency > 1000) begin
        fail($sformatf("noc_latency=%0d out of range", noc_latency));
        $finish;
      end
      note($sformatf("NoC read latency %0d cycles", noc_latency));
    end
    memory.latency_min = noc_latency;
    memory.latency_max = noc_latency;
    clocks_ready = 1'b1;
  end

  initial begin
    wait (clocks_ready);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // fabric_held stops fabric_clk at its next high level
  initial begin
    wait (clocks_ready);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      if (!fabric_held || !fabric_clk)
        fabric_clk = ~fabric_clk;
    end
  end

  always @(negedge core_clk)
    core_cycle++;

  // --------------------------------------------------------------------------
  // Design under test and its neighbours
  // --------------------------------------------------------------------------

  logic         irq;
  logic [7:0]   scan_out;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         axis_tvalid;
  logic         axis_tready;
  logic [31:0]  axis_tdata;
  logic [3:0]   axis_tkeep;
  logic         axis_tlast;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  dce dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axis_tvalid   (axis_tvalid),
    .axis_tready   (axis_tready),
    .axis_tdata    (axis_tdata),
    .axis_tkeep    (axis_tkeep),
    .axis_tlast    (axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  dce_tb_axi_memory memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  dce_tb_stream_sink sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (axis_tvalid),
    .tready (axis_tready),
    .tdata  (axis_tdata),
    .tkeep  (axis_tkeep),
    .tlast  (axis_tlast)
  );

  // The AHB master follows the clock of the fabric-domain flops.
  logic ahb_clk;
  assign ahb_clk = scan_mode ? core_clk : fabric_clk;

  dce_tb_ahb_master ahb (
    .clk       (ahb_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Interrupt and reset monitors
  // --------------------------------------------------------------------------

  int fabric_reset_edges = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      if (fabric_reset_edges > 2 && irq)
        fail("irq high during fabric reset");
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // Completion snapshots: error beats and pass starts belong to the job
  // that the stream has just finished, because jobs never overlap.
  int     completions_seen = 0;
  int     error_beats_at_end[$];
  int     passes_at_end[$];

  always @(posedge core_clk) begin
    if (sink.completed != completions_seen) begin
      completions_seen = sink.completed;
      error_beats_at_end.push_back(memory.error_beats);
      passes_at_end.push_back(pass_start_cycle.size());
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  typedef struct {
    logic [31:0] size;
    logic [31:0] channels;
    logic [31:0] input_base;
    logic [31:0] offset_base;
    logic [31:0] weight_base;
    int          beats;
    int          first;
    int          width;
    int          height;
    int          groups;
    int          column_groups;
    int          passes;
  } job_t;

  string case_name = "small";
  string case_dir;
  job_t  jobs[$];

  task automatic load_case();
    string root = "tests/cases";
    logic [191:0] table_rows [0:MaxJobs];
    int fd;
    int first = 0;

    void'($value$plusargs("case_root=%s", root));
    case_dir = {root, "/", case_name};

    memory.load(case_dir);
    sink.load(case_dir);
    fd = $fopen({case_dir, "/jobs.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s/jobs.hex missing", case_dir));
      return;
    end
    $fclose(fd);
    foreach (table_rows[r])
      table_rows[r] = '0;
    $readmemh({case_dir, "/jobs.hex"}, table_rows);

    for (int r = 0; r < MaxJobs && table_rows[r] != '0; r++) begin
      job_t job;
      int   in_channels;
      int   out_channels;
      job.size          = table_rows[r][191:160];
      job.channels      = table_rows[r][159:128];
      job.input_base    = table_rows[r][127:96];
      job.offset_base   = table_rows[r][95:64];
      job.weight_base   = table_rows[r][63:32];
      job.beats         = table_rows[r][31:0];
      job.first         = first;
      job.width         = (int'(job.size[7:0]) + 1) * 8;
      job.height        = (int'(job.size[23:16]) + 1) * 8;
      in_channels       = int'(job.channels[4:0]) + 1;
      out_channels      = int'(job.channels[23:16]) + 1;
      job.groups        = (in_channels + 7) / 8;
      job.column_groups = (out_channels + 3) / 4;
      job.passes        = job.width * job.height / 64 * job.column_groups * job.groups;
      if (job.beats != job.width * job.height * job.column_groups)
        fail($sformatf("jobs.hex job %0d lists %0d beats, its geometry gives %0d",
                       r, job.beats, job.width * job.height * job.column_groups));
      note($sformatf("job %0d: %0d x %0d, %0d in, %0d out, %0d passes, %0d beats",
                     r, job.width, job.height, in_channels, out_channels, job.passes, job.beats));
      first += job.beats;
      jobs.push_back(job);
    end
    if (jobs.size() == 0)
      fail($sformatf("%s/jobs.hex lists no job", case_dir));
    load_reads();
  endtask

  // --------------------------------------------------------------------------
  // Job memory ranges
  // --------------------------------------------------------------------------

  // Byte ranges of the input map, the offsets and the weights of a job, with
  // two beats per tap record and one parameter beat for four columns.
  function automatic bit in_job(int j, longint address);
    longint input_end  = jobs[j].input_base + longint'(jobs[j].groups) * jobs[j].height * jobs[j].width * 8;
    longint offset_end = jobs[j].offset_base + 9 * longint'(jobs[j].height) * jobs[j].width * 4;
    longint weight_end = jobs[j].weight_base
                         + longint'(jobs[j].column_groups) * (9 * jobs[j].groups * 2 + 1) * 16;
    return (address >= jobs[j].input_base && address < input_end)
        || (address >= jobs[j].offset_base && address < offset_end)
        || (address >= jobs[j].weight_base && address < weight_end);
  endfunction

  function automatic bit job_poisoned(int j);
    foreach (memory.poison_words[p])
      if (in_job(j, memory.poison_words[p] * 16))
        return 1'b1;
    return 1'b0;
  endfunction

  // The reads of a job start only after the previous job has sent its last
  // beat, which is what ties an error response to its own job.
  always @(posedge core_clk) begin
    if (core_rst_n && axi_arvalid && axi_arready && sink.jobs.size() != 0
        && !in_job(sink.jobs[0].job, axi_araddr)) begin
      foreach (jobs[j])
        if (in_job(j, axi_araddr))
          fail($sformatf("read at 0x%08h belongs to job %0d while job %0d still sends (%0d of %0d beats)",
                         axi_araddr, j, sink.jobs[0].job, sink.received, sink.jobs[0].beats));
    end
  end

  // --------------------------------------------------------------------------
  // Read accounting
  // --------------------------------------------------------------------------

  localparam int MaxReadRuns = 65536;

  // A line of reads.hex is a run of words that one job reads equally often:
  // job, first word, length and count, 32 bits each. The lines of a job are
  // consecutive. Jobs with a poisoned word are not listed, because an error
  // beat may move their boxes.
  logic [127:0] read_runs  [0:MaxReadRuns-1];
  int           read_first [MaxJobs];
  int           read_total [MaxJobs];
  int           reads_seen [longint];
  int           reads_completed = 0;

  task automatic load_reads();
    int fd = $fopen({case_dir, "/reads.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s/reads.hex missing", case_dir));
      return;
    end
    $fclose(fd);
    foreach (read_runs[r])
      read_runs[r] = '0;
    foreach (read_total[j]) begin
      read_first[j] = 0;
      read_total[j] = 0;
    end
    $readmemh({case_dir, "/reads.hex"}, read_runs);

    for (int r = 0; r < MaxReadRuns && read_runs[r][63:32] != 0; r++) begin
      int j = int'(read_runs[r][127:96]);
      if (j >= jobs.size())
        fail($sformatf("reads.hex line %0d names job %0d of %0d", r, j, jobs.size()));
      else if (read_total[j] != 0 && read_first[j] + read_total[j] != r)
        fail($sformatf("reads.hex lines of job %0d are not consecutive", j));
      else begin
        if (read_total[j] == 0)
          read_first[j] = r;
        read_total[j]++;
      end
    end
    foreach (jobs[j])
      if ((read_total[j] == 0) != job_poisoned(j))
        fail($sformatf("reads.hex holds %0d runs for job %0d, which %0s poisoned", read_total[j], j,
                       job_poisoned(j) ? "is" : "is not"));
  endtask

  function automatic string word_name(int j, longint word);
    longint address    = word * 16;
    longint plane      = longint'(jobs[j].height) * jobs[j].width;
    longint input_end  = jobs[j].input_base + jobs[j].groups * plane * 8;
    longint offset_end = jobs[j].offset_base + 9 * plane * 4;
    if (address >= jobs[j].input_base && address < input_end) begin
      longint pixel = (address - jobs[j].input_base) / 8;
      return $sformatf("input word 0x%0h (group %0d, x=%0d and %0d, y=%0d)", word, pixel / plane,
                       pixel % jobs[j].width, pixel % jobs[j].width + 1, pixel % plane / jobs[j].width);
    end
    if (address >= jobs[j].offset_base && address < offset_end) begin
      longint index = (address - jobs[j].offset_base) / 4;
      return $sformatf("offset word 0x%0h (tap %0d, x=%0d to %0d, y=%0d)", word, index / plane,
                       index % jobs[j].width, index % jobs[j].width + 3, index % plane / jobs[j].width);
    end
    if (in_job(j, address))
      return $sformatf("weight word 0x%0h (byte 0x%0h of the weights)", word, address - jobs[j].weight_base);
    return $sformatf("word 0x%0h outside job %0d", word, j);
  endfunction

  // Every listed word read exactly as often as the job's fills, single
  // reads, offset streams and weight loads give, and no other word read.
  function automatic void check_reads(int j);
    int wrong = 0;
    for (int r = read_first[j]; r < read_first[j] + read_total[j]; r++) begin
      longint first  = longint'(read_runs[r][95:64]);
      int     length = int'(read_runs[r][63:32]);
      int     count  = int'(read_runs[r][31:0]);
      for (longint word = first; word < first + length; word++) begin
        int seen = reads_seen.exists(word) ? reads_seen[word] : 0;
        if (seen != count) begin
          if (wrong < 4)
            fail($sformatf("job %0d read %0s %0d times, expected %0d", j, word_name(j, word), seen, count));
          wrong++;
        end
        reads_seen.delete(word);
      end
    end
    foreach (reads_seen[word]) begin
      if (wrong < 4)
        fail($sformatf("job %0d read %0s %0d times, expected never", j, word_name(j, word), reads_seen[word]));
      wrong++;
    end
  endfunction

  // Reads are charged to the job that completes next. The handshake seen
  // here is taken at the next rising edge, after the completions counted so
  // far. A core reset abandons the count with the jobs.
  always @(negedge core_clk) begin
    if (sink.completed != reads_completed) begin
      reads_completed = sink.completed;
      if (!job_poisoned(sink.last_job))
        check_reads(sink.last_job);
      reads_seen.delete();
    end
    if (core_rst_n && axi_arvalid && axi_arready)
      for (int b = 0; b <= int'(axi_arlen); b++)
        reads_seen[(longint'(axi_araddr) >> 4) + b]++;
  end

  // --------------------------------------------------------------------------
  // Issued samples
  // --------------------------------------------------------------------------

  // A pass issues 576 samples, quadrant by quadrant, tap by tap, pixel by
  // pixel (DCE Specification, Section 2.1), and a job issues nothing before
  // the previous job has sent its last beat. Counting the samples seen at
  // the issue gate since the last completion or core reset therefore gives
  // each one its pass and slot, and with them the columns, lanes and final
  // flag against which the stage gates are judged (Section 7.1).
  localparam int PassSlots = 576;

  int       core_resets      = 0;
  int       tracked_resets   = 0;
  int       tracked_done     = 0;
  int       tracked_job      = -1;
  longint   tracked_samples  = 0;
  longint   tracked_limit    = 0;
  int       tracked_pass     = 0;
  int       tracked_slot     = 0;
  bit       tracked_last     = 1'b0;
  bit [7:0] tracked_columns  = '0;
  bit [7:0] tracked_lanes    = '0;
  int       pass_starts_seen = 0;

  // Column group and channel group of the pass, in the loop order tile,
  // column group, channel group
  function automatic void enter_pass();
    int groups       = jobs[tracked_job].groups;
    int group        = tracked_pass % groups;
    int column_group = tracked_pass / groups % jobs[tracked_job].column_groups;
    int columns      = int'(jobs[tracked_job].channels[23:16]) + 1 - 4 * column_group;
    int lanes        = int'(jobs[tracked_job].channels[4:0]) + 1 - 8 * group;
    for (int c = 0; c < 8; c++) begin
      tracked_columns[c] = c < 4 && c < columns;
      tracked_lanes[c]   = c < lanes;
    end
    tracked_last = group == groups - 1;
  endfunction

  function automatic void track_issue(longint cycle);
    // the job that the stream owes next
    if (tracked_job < 0) begin
      if (sink.jobs.size() == 0) begin
        fail($sformatf("sample issued in cycle %0d while no job is owed on the stream", cycle));
        return;
      end
      tracked_job   = sink.jobs[0].job;
      tracked_limit = longint'(jobs[tracked_job].passes) * PassSlots;
      tracked_pass  = 0;
      tracked_slot  = 0;
      enter_pass();
    end
    if (tracked_samples >= tracked_limit) begin
      fail($sformatf("sample issued in cycle %0d beyond the %0d passes of job %0d",
                     cycle, jobs[tracked_job].passes, tracked_job));
      return;
    end

    record_issue(cycle, tracked_pass * PassSlots + tracked_slot,
                 tracked_last && tracked_slot % 144 >= 128, tracked_columns, tracked_lanes);
    tracked_samples++;
    tracked_slot++;
    if (tracked_slot == PassSlots && tracked_samples < tracked_limit) begin
      tracked_pass++;
      tracked_slot = 0;
      enter_pass();
    end
  endfunction

  // A pass start seen at the partial-sum macros is slot 0 of a pass.
  function automatic void check_pass_start(longint cycle);
    int index = int'(cycle & (IssueHistory - 1));
    if (issue_cycle[index] != cycle)
      fail($sformatf("pass start read at the partial-sum macros in cycle %0d, with no sample at the issue gate",
                     cycle));
    else if (issue_slot[index] % PassSlots != 0)
      fail($sformatf("pass start read at the partial-sum macros in cycle %0d, which the issue count makes slot %0d",
                     cycle, issue_slot[index] % PassSlots));
  endfunction

  // --------------------------------------------------------------------------
  // Weight store writes
  // --------------------------------------------------------------------------

  // Read beats return in request order on one ID, so each beat of a weight
  // read is known by its address: entry k and beat b of a tap record, or
  // the parameter beat that belongs to entry 8 (DCE Interface Specification,
  // Section 4.4). Only the store gates of that entry and beat may open for
  // it (DCE Specification, Section 7.1).
  longint read_words[$];

  // Seen at the falling edge, taken at the next rising edge
  function automatic void watch_weight_reads();
    if (!core_rst_n)
      return;
    if (axi_arvalid && axi_arready)
      for (int b = 0; b <= int'(axi_arlen); b++)
        read_words.push_back((longint'(axi_araddr) >> 4) + b);
    if (axi_rvalid && axi_rready && read_words.size() != 0)
      weight_word(read_words.pop_front());
  endfunction

  function automatic void weight_word(longint word);
    int     j;
    longint record_bytes;
    longint offset;

    if (sink.jobs.size() == 0)
      return;
    j            = sink.jobs[0].job;
    record_bytes = (9 * jobs[j].groups * 2 + 1) * 16;
    offset       = word * 16 - jobs[j].weight_base;
    if (offset < 0 || offset >= record_bytes * jobs[j].column_groups)
      return;
    offset = offset % record_bytes;
    if (offset < 9 * jobs[j].groups * 32)
      weight_beat_read(int'(offset / 32 % 9), int'(offset / 16 % 2));
    else
      weight_beat_read(8, -1);
  endfunction

  always @(negedge core_clk) begin
    if (core_in_reset) begin
      core_quiet      = 0;
      core_reset_held = core_reset_held < 1000 ? core_reset_held + 1 : core_reset_held;
    end else begin
      core_quiet      = core_quiet < 1000 ? core_quiet + 1 : core_quiet;
      core_reset_held = 0;
    end

    // A core reset or a completion starts the count again. A completed job
    // must have issued all its passes.
    if (core_resets != tracked_resets) begin
      tracked_resets  = core_resets;
      tracked_done    = sink.completed;
      tracked_job     = -1;
      tracked_samples = 0;
    end else if (sink.completed != tracked_done) begin
      check_weights_written(sink.last_job);
      if (issue_gate && tracked_job != sink.last_job)
        fail($sformatf("job %0d completed without a sample seen at the issue gate", sink.last_job));
      else if (issue_gate && tracked_samples != tracked_limit)
        fail($sformatf("job %0d completed after %0d samples at the issue gate, its %0d passes hold %0d",
                       tracked_job, tracked_samples, jobs[tracked_job].passes, tracked_limit));
      tracked_done    = sink.completed;
      tracked_job     = -1;
      tracked_samples = 0;
    end

    // samples and read beats first, then the gates that look back at them
    foreach (gates_passed[g])
      if (gate_role[gates_passed[g]] == RoleIssue)
        track_issue(gates_cycle);
    watch_weight_reads();
    judge_gates();

    while (pass_starts_seen < pass_start_cycle.size()) begin
      if (issue_gate && core_settled())
        check_pass_start(pass_start_cycle[pass_starts_seen]);
      pass_starts_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // Register accesses are served by the AHB master one at a time.
  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    ahb.request_kind = AccessWrite;
    ahb.request_addr = addr;
    ahb.request_data = data;
    ahb.requests++;
    wait (ahb.answers == ahb.requests);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    ahb.request_kind = AccessRead;
    ahb.request_addr = addr;
    ahb.requests++;
    wait (ahb.answers == ahb.requests);
    data = ahb.answer;
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    ahb.request_kind = AccessExpect;
    ahb.request_addr = addr;
    ahb.request_data = expected;
    ahb.request_mask = mask;
    ahb.requests++;
    wait (ahb.answers == ahb.requests);
  endtask

  // Wrong size or alignment: two-cycle ERROR and no effect
  task automatic reg_error(logic [7:0] addr, logic write, logic [2:0] size, logic [31:0] data = '0);
    ahb.request_kind  = AccessError;
    ahb.request_addr  = addr;
    ahb.request_data  = data;
    ahb.request_write = write;
    ahb.request_size  = size;
    ahb.requests++;
    wait (ahb.answers == ahb.requests);
  endtask

  // IDLE and BUSY with the slave selected: zero-wait OKAY and no effect
  task automatic reg_idle(logic [7:0] addr, logic write, logic [1:0] trans, logic [31:0] data);
    ahb.request_kind  = AccessIdle;
    ahb.request_addr  = addr;
    ahb.request_data  = data;
    ahb.request_write = write;
    ahb.request_trans = trans;
    ahb.requests++;
    wait (ahb.answers == ahb.requests);
  endtask

  function automatic logic [31:0] status_value(bit ready, bit busy, int jobs_count,
                                               bit core_reset, bit recovering);
    return {26'd0, recovering, core_reset, 2'(jobs_count), busy, ready};
  endfunction

  task automatic fabric_cycles(int n);
    repeat (n) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic configure(int j);
    logic [7:0]  addrs  [5] = '{RegSize, RegChannels, RegInputBase, RegOffsetBase, RegWeightBase};
    logic [31:0] values [5];
    values[0] = jobs[j].size;
    values[1] = jobs[j].channels;
    values[2] = jobs[j].input_base;
    values[3] = jobs[j].offset_base;
    values[4] = jobs[j].weight_base;
    for (int r = 0; r < 5; r++)
      reg_write(addrs[r], values[r]);
  endtask

  function automatic void expect_stream(int j, bit optional = 1'b0);
    sink.expect_job(j, jobs[j].first, jobs[j].beats, jobs[j].width, jobs[j].column_groups, optional);
  endfunction

  // Jobs accepted by the fabric side since the last reset of the count, and
  // the stream completions that came before that point.
  int accepted_jobs            = 0;
  int reported_jobs            = 0;
  int completions_before_reset = 0;
  int job_of_report[$];

  function automatic void restart_accounting();
    accepted_jobs            = 0;
    reported_jobs            = 0;
    completions_before_reset = sink.completed;
    job_of_report.delete();
  endfunction

  // START with READY high: JOBS rises at once and the stream owes the job.
  task automatic start_job(int j);
    logic [31:0] status;
    reg_read(RegStatus, status);
    if (!status[StatusReady])
      fail($sformatf("READY low before START of job %0d (STATUS 0x%08h)", j, status));
    reg_write(RegControl, 32'h1);
    accepted_jobs++;
    job_of_report.push_back(j);
    expect_stream(j);
    reg_read(RegStatus, status);
    if (int'(status[3:2]) != accepted_jobs - reported_jobs || !status[StatusBusy])
      fail($sformatf("STATUS 0x%08h after START of job %0d, expected JOBS %0d and BUSY",
                     status, j, accepted_jobs - reported_jobs));
  endtask

  // A START is in flight for at most 6 fabric cycles.
  task automatic wait_ready(int limit = 8);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(RegStatus, status);
      if (status[StatusReady])
        return;
    end
    fail($sformatf("READY still low %0d reads after START (STATUS 0x%08h)", limit, status));
  endtask

  task automatic expect_refused(string why);
    logic [31:0] events;
    logic [31:0] status_before;
    logic [31:0] status_after;
    reg_read(RegStatus, status_before);
    reg_write(RegControl, 32'h1);
    reg_read(RegStatus, status_after);
    reg_read(RegEvents, events);
    if (!events[3])
      fail($sformatf("START %s not refused (EVENTS 0x%08h)", why, events));
    if (status_after[3:2] != status_before[3:2])
      fail($sformatf("START %s changed JOBS: STATUS 0x%08h became 0x%08h", why, status_before, status_after));
    reg_write(RegEvents, EventRefused);
    reg_expect(RegEvents, 32'h0, EventRefused);
  endtask

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  bit poll_while_waiting = 1'b1;

  // Polls STATUS and EVENTS on the way: no DONE before the last beat, and
  // JOBS equal to the jobs still owed.
  task automatic wait_stream_jobs(int target, bit check_status = 1'b1, int stall_limit = 40000);
    int     last_beats  = -1;
    int     last_stream = -1;
    longint quiet_since = core_cycle;
    int     poll_count  = 0;

    while (sink.completed < target) begin
      core_cycles(16);
      if (memory.beats_returned != last_beats || sink.taken_total != last_stream) begin
        last_beats  = memory.beats_returned;
        last_stream = sink.taken_total;
        quiet_since = core_cycle;
      end else if (core_cycle - quiet_since > stall_limit) begin
        fail($sformatf("no read or stream beat for %0d cycles: %0d of %0d jobs complete, %0d beats into the next, %0d bursts, %0d read beats",
                       stall_limit, sink.completed, target, sink.received,
                       memory.bursts_accepted, memory.beats_returned));
        return;
      end

      poll_count++;
      if (poll_while_waiting && poll_count % 64 == 0) begin
        logic [31:0] status;
        logic [31:0] events;
        int          done_before = sink.completed;
        int          unreported  = sink.completed - completions_before_reset - reported_jobs;
        int          owed        = accepted_jobs - (sink.completed - completions_before_reset);
        reg_read(RegEvents, events);
        reg_read(RegStatus, status);
        if (check_status && unreported == 0 && sink.completed == done_before) begin
          if (events[0])
            fail($sformatf("EVENTS.DONE set before the last beat of the running job (EVENTS 0x%08h)", events));
          if (int'(status[3:2]) != owed || !status[StatusBusy])
            fail($sformatf("STATUS 0x%08h while %0d jobs are owed", status, owed));
        end
      end
    end
  endtask

  // DONE (and ERROR when a read beat was answered with an error) must show
  // within 4 fabric cycles of the last beat; one cycle is allowed for the
  // read's own address phase.
  task automatic check_done(int j, bit expect_error);
    realtime     deadline = sink.last_end_time + 5 * fabric_period;
    result_t     result;
    bit          seen     = 1'b0;
    logic [31:0] status;

    for (int i = 0; i < 8; i++)
      ahb.queue(RegEvents, 1'b0);
    for (int i = 0; i < 8; i++) begin
      ahb.take(result);
      void'(ahb.okay(result));
      if (result.rdata[0])
        seen = 1'b1;
      else if (seen)
        fail($sformatf("job %0d: EVENTS.DONE cleared itself (EVENTS 0x%08h)", j, result.rdata));
      else if (result.address_time >= deadline) begin
        fail($sformatf("job %0d: EVENTS.DONE not set %0.1f ns after its last beat (EVENTS 0x%08h)",
                       j, result.address_time - sink.last_end_time, result.rdata));
        seen = 1'b1;
      end
    end
    if (result.rdata[1] != expect_error)
      fail($sformatf("job %0d completed with EVENTS 0x%08h, ERROR expected %0b",
                     j, result.rdata, expect_error));
    if (result.rdata[3:2] != 2'b00)
      fail($sformatf("job %0d completed with EVENTS 0x%08h, ABORTED or REFUSED set", j, result.rdata));

    reported_jobs++;
    reg_write(RegEvents, EventDone | EventError);
    reg_expect(RegEvents, 32'h0, EventDone | EventError);
    reg_read(RegStatus, status);
    if (int'(status[3:2]) != accepted_jobs - reported_jobs)
      fail($sformatf("STATUS 0x%08h after job %0d completed, expected JOBS %0d",
                     status, j, accepted_jobs - reported_jobs));
  endtask

  // Until the stream has sent the job that brings the completions to target,
  // DONE stays clear and JOBS still counts the job.
  task automatic watch_running(int target);
    logic [31:0] events;
    logic [31:0] status;
    while (sink.completed < target) begin
      reg_read(RegEvents, events);
      if (sink.completed < target && events[0])
        fail($sformatf("EVENTS 0x%08h: DONE set while the job still sends (%0d of %0d beats)",
                       events, sink.received, sink.jobs.size() != 0 ? sink.jobs[0].beats : 0));
      reg_read(RegStatus, status);
      if (sink.completed < target && int'(status[3:2]) != accepted_jobs - reported_jobs)
        fail($sformatf("STATUS 0x%08h while the job still sends, expected JOBS %0d",
                       status, accepted_jobs - reported_jobs));
      fabric_cycles(4);
    end
  endtask

  function automatic int error_beats_of(int completion);
    return error_beats_at_end[completion] - (completion == 0 ? 0 : error_beats_at_end[completion - 1]);
  endfunction

  function automatic void check_passes(int completion, int j);
    int first_pass = completion == 0 ? 0 : passes_at_end[completion - 1];
    int count      = passes_at_end[completion] - first_pass;
    if (count != jobs[j].passes)
      fail($sformatf("job %0d: %0d pass starts seen at the partial-sum macros, its geometry gives %0d",
                     j, count, jobs[j].passes));
  endfunction

  // --------------------------------------------------------------------------
  // Reset control
  // --------------------------------------------------------------------------

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_quiet = 0;
    core_resets++;
    gates_passed.delete();
    read_words.delete();
    forget_weight_beats();
    sink.abandon_all();
    reads_seen.delete();
    psum_flush();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  // Outputs are judged only once the reset has acted, because a gate-level
  // run starts from a random state.
  task automatic power_on_reset();
    ahb.idle_checks = 1'b0;
    fabric_cycles(3);
    ahb.idle_checks = 1'b1;
    reset_checks    = 1'b1;
    #($urandom_range(3000) / 1000.0);
    fabric_rst_n = 1'b1;
    core_cycles(20);
    #($urandom_range(900) / 1000.0);
    release_core_reset();
    wait_core_out_of_reset();
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      reg_read(RegStatus, status);
      if (!status[StatusCoreReset])
        return;
    end
    fail($sformatf("STATUS.CORE_RESET still set 20 reads after release (STATUS 0x%08h)", status));
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  realtime watchdog_ns = 0;

  // A test that loads a second case moves the deadline on.
  initial begin
    wait (watchdog_ns > 0);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: run exceeded %0.0f ns", watchdog_ns));
    $finish;
  end

  function automatic longint case_passes();
    longint total = 0;
    foreach (jobs[j])
      total += jobs[j].passes;
    return total;
  endfunction

  task automatic finish_run();
    if (sink.jobs.size() != 0)
      fail($sformatf("stream ended with %0d beats of job %0d still missing",
                     sink.jobs[0].beats - sink.received, sink.jobs[0].job));
    psum_check_pending(WriteBackLimit);

    // A run whose jobs left the gate checks idle has not checked them. The
    // RTL takes every clock-gate cell from tb/models. A netlist run may take
    // them all from the kit's models, and then no gating rule is judged, or
    // leave only some here, recognised by the gates that synthesis added.
    note($sformatf("clock gates: %0d cells, %0d added by synthesis, %0d stage edges, %0d weight store edges and %0d edges in core reset judged",
                   gate_count, gates_added, stage_edges_judged, weight_edges_judged, reset_edges_judged));
    if (gate_count == 0)
      note("no clock-gate cell has the model of tb/models, so the gating rules were not judged");
    else if (!issue_gate && gates_added == 0)
      fail("the issue gate (u_psum.stage0_gate) is not among the modelled clock-gate cells");
    else if (!issue_gate)
      note("the issue gate is a netlist cell without the model of tb/models, so no stage gate was judged");
    else if (sink.completed != 0 && (stage_edges_judged == 0 || weight_edges_judged == 0))
      fail("jobs completed, but no stage or weight store gate edge was judged");
    if (gate_count > gates_added && reset_edges_judged == 0)
      fail("no clock gate edge was judged in core reset");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // A burst returns after noc_latency cycles plus a random extra of up to
  // extra_latency cycles.
  function automatic void set_traffic(int ar_stall, int r_stall, int extra_latency, int ready_pct);
    memory.ar_stall_pct = ar_stall;
    memory.r_stall_pct  = r_stall;
    memory.latency_min  = noc_latency;
    memory.latency_max  = noc_latency + extra_latency;
    sink.ready_pct      = ready_pct;
  endfunction

  // --------------------------------------------------------------------------
  // Test: jobs of a case, queued two at a time
  // --------------------------------------------------------------------------

  // Jobs of the case in order, two accepted at a time. A job must see error
  // responses exactly when the case poisons a word in its ranges.
  task automatic run_jobs();
    int next = 0;
    int base;

    restart_accounting();
    base = sink.completed;
    configure(0);
    start_job(0);
    next = 1;
    if (next < jobs.size()) begin
      wait_ready();
      configure(next);
      start_job(next);
      next++;
    end

    for (int done = 0; done < jobs.size(); done++) begin
      bit expect_error = job_poisoned(done);
      wait_stream_jobs(base + done + 1);
      core_cycles(2);
      if ((error_beats_of(base + done) > 0) != expect_error)
        fail($sformatf("job %0d received %0d error beats, its ranges hold %0s poisoned word",
                       done, error_beats_of(base + done), expect_error ? "a" : "no"));
      check_done(done, expect_error);
      check_passes(base + done, done);
      note($sformatf("job %0d reported, %0d error beats", done, error_beats_of(base + done)));
      if (next < jobs.size()) begin
        configure(next);
        start_job(next);
        next++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: error responses on sampler-offset reads only
  // --------------------------------------------------------------------------

  // The case named by +offset_case poisons sampler-offset words, which then
  // answer SLVERR in one-beat bursts (sampler offsets) and OKAY in two-beat
  // bursts (box reads). In tiles with large equal offsets the zeroed offset
  // moves the sample out of the normal window, which makes it a single read.
  // The expected beats assume the poisoned words read as zero.
  task automatic run_offset_errors(string name);
    int errors_before;
    int spared_before;

    core_cycles(50);
    if (sink.jobs.size() != 0) begin
      fail("jobs still outstanding before the sampler-offset case");
      return;
    end

    case_name = name;
    jobs.delete();
    load_case();
    note($sformatf("case %s loaded, error responses on one-beat bursts only", case_name));
    watchdog_ns = $realtime + 50000.0 + real'(case_passes()) * 576.0 * core_period * 12.0;
    if (memory.poison_words.size() == 0)
      fail($sformatf("case %s poisons no word", case_name));

    memory.poison_single = 1'b1;
    errors_before = memory.error_beats;
    spared_before = memory.spared_beats;
    run_jobs();
    memory.poison_single = 1'b0;
    if (memory.error_beats == errors_before || memory.spared_beats == spared_before)
      fail($sformatf("case %s: %0d poisoned one-beat reads and %0d good reads of poisoned words",
                     case_name, memory.error_beats - errors_before, memory.spared_beats - spared_before));
    note($sformatf("case %s: %0d error beats, %0d good beats of poisoned words",
                   case_name, memory.error_beats - errors_before, memory.spared_beats - spared_before));
  endtask

  // --------------------------------------------------------------------------
  // Test: sustained workload and power windows
  // --------------------------------------------------------------------------

  // Receiver stalls in job 1 (two column groups, 128 beats a tile): from
  // quadrant 3 of column group 0 in tiles 0 and 1, long enough in tile 1 to
  // stall issue in the next pass, and from quadrant 1 in tile 3, which
  // keeps the quadrant 3 finals waiting at issue. Tile 2 is left alone
  // because it holds the partial-load window.
  task automatic run_workload_jobs();
    int holds_before = sink.holds_started;
    int held_before  = sink.held_valid;

    sink.hold_at(1, 48, 400);
    sink.hold_at(1, 128 + 48, 900);
    sink.hold_at(1, 3 * 128 + 16, 600);
    run_jobs();
    if (sink.holds_started - holds_before != 3 || sink.held_valid - held_before < 1000)
      fail($sformatf("backpressure on job 1: %0d of 3 holds made, %0d cycles with a beat waiting",
                     sink.holds_started - holds_before, sink.held_valid - held_before));
    note($sformatf("backpressure on job 1: %0d cycles with a beat waiting", sink.held_valid - held_before));
  endtask

  // Cycles per pass of job 0, from its second pass to its last. The
  // completion number of job 0 selects the workload part.
  function automatic bit report_pass_cycles(string figure, int completion,
                                            output int first_pass, output int last_pass);
    int     passes = completion == 0 ? 0 : passes_at_end[completion - 1];
    longint span;
    real    per_pass;

    first_pass = passes + 1;
    last_pass  = passes_at_end[completion] - 1;
    if (last_pass - first_pass < 1) begin
      fail($sformatf("job 0 has %0d passes, too few to measure", passes_at_end[completion] - passes));
      return 1'b0;
    end
    span     = pass_start_cycle[last_pass] - pass_start_cycle[first_pass];
    per_pass = real'(span) / real'(last_pass - first_pass);
    note($sformatf("pass starts of job 0: %0d, cycles %0d to %0d, %0.2f cycles per pass",
                   passes_at_end[completion] - passes, pass_start_cycle[first_pass],
                   pass_start_cycle[last_pass], per_pass));
    $display("FIGURE %s %0d", figure, (span + (last_pass - first_pass) - 1) / (last_pass - first_pass));
    return 1'b1;
  endfunction

  task automatic run_workload();
    int      first_pass;
    int      last_pass;
    int      partial;
    realtime idle_start;
    int      bursts_before;
    int      beats_before;
    int      second_latency;
    int      completion;

    if (jobs.size() != 2) begin
      fail($sformatf("workload case has %0d jobs, expected 2", jobs.size()));
      return;
    end
    set_traffic(0, 0, 0, 100);
    poll_while_waiting = 1'b0;
    run_workload_jobs();

    // Full load
    if (!report_pass_cycles("pass_cycles", 0, first_pass, last_pass))
      return;
    $display("FIGURE full_start_ns %0d", longint'($ceil(pass_start_time[first_pass])));
    $display("FIGURE full_end_ns %0d", longint'($floor(pass_start_time[last_pass])));

    // Partial load: the last two-column pass of job 1 that has a successor
    partial = -1;
    for (int p = passes_at_end[0]; p < passes_at_end[1] - 1; p++)
      if ((p - passes_at_end[0]) / jobs[1].groups % jobs[1].column_groups == jobs[1].column_groups - 1)
        partial = p;
    if (partial < 0 || jobs[1].column_groups < 2) begin
      fail("job 1 has no final column group to measure partial load");
      return;
    end
    $display("FIGURE partial_start_ns %0d", longint'($ceil(pass_start_time[partial])));
    $display("FIGURE partial_end_ns %0d", longint'($floor(pass_start_time[partial + 1])));

    // Idle: running clocks, empty queue, no bus traffic
    core_cycles(100);
    bursts_before = memory.bursts_accepted;
    beats_before  = sink.taken_total;
    idle_start    = $realtime;
    gates_closed  = 1'b1;
    core_cycles(2100);
    gates_closed  = 1'b0;
    if (memory.bursts_accepted != bursts_before || sink.taken_total != beats_before)
      fail("read or stream traffic during the idle window");
    $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'($floor($realtime)));

    // Second part at another NoC latency. It starts after the idle window,
    // so the power windows are the same with or without it.
    if (!$value$plusargs("second_latency=%d", second_latency))
      return;
    if (second_latency < 1 || second_latency > 1000) begin
      fail($sformatf("second_latency=%0d out of range", second_latency));
      return;
    end
    note($sformatf("second part at %0d cycles of NoC read latency", second_latency));
    watchdog_ns = $realtime + 50000.0 + real'(case_passes()) * 576.0 * core_period * 12.0;
    memory.latency_min = second_latency;
    memory.latency_max = second_latency;
    completion = sink.completed;
    run_workload_jobs();
    void'(report_pass_cycles($sformatf("pass_cycles_latency%0d", second_latency), completion,
                             first_pass, last_pass));
  endtask

  // --------------------------------------------------------------------------
  // Test: registers, transfers and START outcomes
  // --------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] events;
    logic [7:0]  unused [4] = '{8'h28, 8'h40, 8'h80, 8'hFC};

    // Reset values
    begin
      logic [7:0]  addrs  [14] = '{RegId, RegControl, RegStatus, RegEvents, RegIrqEnable, RegSize,
                                  RegChannels, RegInputBase, RegOffsetBase, RegWeightBase,
                                  8'h28, 8'h40, 8'h80, 8'hFC};
      logic [31:0] values [14] = '{IdValue, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0,
                                  32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      for (int r = 0; r < 14; r++)
        reg_expect(addrs[r], values[r]);
    end

    // Writable bits and read-only registers
    for (int pattern = 0; pattern < 3; pattern++) begin
      logic [31:0] value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h5555_AAAA : $urandom;
      reg_write(RegSize,       value);
      reg_write(RegChannels,   ~value);
      reg_write(RegInputBase,  value ^ 32'h1234_5678);
      reg_write(RegOffsetBase, ~value ^ 32'h0F0F_0F0F);
      reg_write(RegWeightBase, value + 32'h10);
      reg_write(RegIrqEnable,  value >> 3);
      reg_write(RegId,         value);
      reg_write(RegStatus,     value);
      foreach (unused[u])
        reg_write(unused[u], value);
      reg_expect(RegSize,       value & MaskSize);
      reg_expect(RegChannels,   ~value & MaskChannels);
      reg_expect(RegInputBase,  (value ^ 32'h1234_5678) & MaskBase);
      reg_expect(RegOffsetBase, (~value ^ 32'h0F0F_0F0F) & MaskBase);
      reg_expect(RegWeightBase, (value + 32'h10) & MaskBase);
      reg_expect(RegIrqEnable,  (value >> 3) & MaskIrq);
      reg_expect(RegId,         IdValue);
      reg_expect(RegControl,    32'h0);
      foreach (unused[u])
        reg_expect(unused[u], 32'h0);
    end
    reg_write(RegIrqEnable, 32'h0);

    // Wrong size or alignment: ERROR and no effect
    configure(0);
    reg_error(RegSize, 1'b1, 3'b000, 32'hFFFF_FFFF);
    reg_error(RegSize, 1'b1, 3'b001, 32'hFFFF_FFFF);
    reg_error(RegSize, 1'b1, 3'b011, 32'hFFFF_FFFF);
    reg_error(RegSize + 8'd1, 1'b1, 3'b010, 32'hFFFF_FFFF);
    reg_error(RegSize + 8'd2, 1'b1, 3'b010, 32'hFFFF_FFFF);
    reg_error(RegChannels + 8'd3, 1'b1, 3'b000, 32'hFFFF_FFFF);
    reg_error(RegControl, 1'b1, 3'b000, 32'h1);
    reg_error(RegControl + 8'd2, 1'b1, 3'b010, 32'h1);
    reg_error(RegId, 1'b0, 3'b000, 32'h0);
    reg_error(RegId + 8'd1, 1'b0, 3'b010, 32'h0);
    reg_error(RegStatus, 1'b0, 3'b001, 32'h0);
    reg_expect(RegSize,     jobs[0].size & MaskSize);
    reg_expect(RegChannels, jobs[0].channels & MaskChannels);

    // IDLE and BUSY: zero-wait OKAY, no effect
    reg_idle(RegControl, 1'b1, 2'b00, 32'h1);
    reg_idle(RegControl, 1'b1, 2'b01, 32'h1);
    reg_idle(RegSize, 1'b1, 2'b01, 32'h0);
    reg_idle(RegEvents, 1'b0, 2'b00, 32'h0);
    reg_expect(RegSize,   jobs[0].size & MaskSize);
    reg_expect(RegStatus, status_value(1, 0, 0, 0, 0));
    reg_expect(RegEvents, 32'h0);

    // START, then START while the first is in flight
    ahb.queue(RegControl, 1'b1, 32'h1);
    ahb.queue(RegControl, 1'b1, 32'h1);
    begin
      result_t result;
      ahb.take(result);
      void'(ahb.okay(result));
      ahb.take(result);
      void'(ahb.okay(result));
    end
    accepted_jobs++;
    job_of_report.push_back(0);
    expect_stream(0);
    reg_read(RegStatus, status);
    reg_read(RegEvents, events);
    if (int'(status[3:2]) != 1 || !status[StatusBusy])
      fail($sformatf("STATUS 0x%08h after START and a START in flight, expected JOBS 1", status));
    if (!events[3])
      fail($sformatf("START while a start is in flight not refused (EVENTS 0x%08h)", events));

    // Staging writes after START belong to later jobs
    reg_write(RegSize,       32'h0003_0007);
    reg_write(RegChannels,   32'h0000_0003);
    reg_write(RegInputBase,  32'h0);
    reg_write(RegOffsetBase, 32'h0);
    reg_write(RegWeightBase, 32'h0);

    // REFUSED with interrupt enable
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    reg_write(RegIrqEnable, EventRefused);
    fabric_cycles(2);
    if (!irq)
      fail("irq low with REFUSED set and enabled");
    reg_write(RegEvents, EventDone | EventError | EventAborted);
    reg_expect(RegEvents, EventRefused);
    reg_write(RegEvents, EventRefused);
    reg_expect(RegEvents, 32'h0);
    fabric_cycles(2);
    if (irq)
      fail("irq high after REFUSED was cleared");

    // Second job queued, then START while JOBS = 2
    wait_ready();
    configure(jobs.size() > 1 ? 1 : 0);
    start_job(jobs.size() > 1 ? 1 : 0);
    reg_read(RegStatus, status);
    if (status[StatusReady] || int'(status[3:2]) != 2)
      fail($sformatf("STATUS 0x%08h with two jobs accepted", status));
    reg_write(RegControl, 32'h1);
    fabric_cycles(2);
    if (!irq)
      fail("irq low after START while JOBS = 2 with REFUSED enabled");
    reg_expect(RegEvents, EventRefused);
    reg_expect(RegStatus, 32'h8, 32'hC);
    reg_write(RegEvents, EventRefused);

    // START in every fabric cycle from just before the first completion until
    // well after it. The START in the cycle that counts the completion is
    // refused, the one after it is accepted, and the rest are refused again.
    begin
      int first_end = sink.completed;
      int issued    = 0;
      int after     = 0;
      while (sink.completed == first_end && sink.received < sink.jobs[0].beats - 3)
        core_cycles(1);
      if (sink.completed != first_end)
        fail("first job ended before the START sequence began");
      while (after < 12 && issued < 2000) begin
        ahb.queue(RegControl, 1'b1, 32'h1);
        issued++;
        @(posedge fabric_clk);
        if (sink.completed != first_end)
          after++;
      end
      repeat (issued)
        collect_okay();
      reg_read(RegStatus, status);
      reg_read(RegEvents, events);
      if (!events[0] || !events[3] || events[2])
        fail($sformatf("EVENTS 0x%08h after %0d STARTs across a completion at JOBS = 2, expected DONE and REFUSED",
                       events, issued));
      if (int'(status[3:2]) != 2 || !status[StatusBusy])
        fail($sformatf("STATUS 0x%08h after %0d STARTs across a completion at JOBS = 2, expected one accepted",
                       status, issued));
      note($sformatf("%0d STARTs across the completion of the first job", issued));
      accepted_jobs++;
      job_of_report.push_back(second_job());
      expect_stream(second_job());
      reg_write(RegEvents, EventRefused);
    end
    reg_write(RegIrqEnable, EventDone);

    // Completions with DONE enabled as interrupt
    for (int done = 0; done < accepted_jobs; done++) begin
      int j = job_of_report[done];
      wait_stream_jobs(done + 1);
      fabric_cycles(6);
      if (!irq)
        fail($sformatf("irq low after job %0d completed with DONE enabled", j));
      check_done(j, error_beats_of(done) > 0);
      check_passes(done, j);
      fabric_cycles(2);
      if (irq)
        fail("irq high after DONE was cleared");
    end
    reg_expect(RegStatus, status_value(1, 0, 0, 0, 0));
    reg_write(RegIrqEnable, 32'h0);

    run_scan_registers();
  endtask

  // --------------------------------------------------------------------------
  // Test: registers in scan mode
  // --------------------------------------------------------------------------

  // With scan_mode high the fabric-domain flops run on core_clk and the
  // reset synchronizers pass their inputs straight through, so the AHB
  // master moves to core_clk. fabric_clk is stopped high, which leaves
  // core_clk as the only clock that the registers may follow. scan_mode
  // changes only while both clocks are high, so that no clock gets an extra
  // edge.
  task automatic run_scan_registers();
    logic [31:0] value = $urandom;
    logic [31:0] status;
    result_t     result;

    // Enter scan mode, block idle
    fabric_held = 1'b1;
    wait (fabric_clk);
    @(posedge core_clk);
    #(core_period / 4.0);
    scan_mode = 1'b1;
    core_cycles(4);
    note("scan mode entered, fabric_clk stopped high");

    // Writes and reads on core_clk
    reg_expect(RegId, IdValue);
    reg_write(RegSize,       value);
    reg_write(RegChannels,   ~value);
    reg_write(RegInputBase,  value ^ 32'h5A5A_5A50);
    reg_write(RegOffsetBase, ~value ^ 32'h0F0F_0F00);
    reg_write(RegWeightBase, value + 32'h30);
    reg_write(RegIrqEnable,  EventRefused);
    reg_expect(RegSize,       value & MaskSize);
    reg_expect(RegChannels,   ~value & MaskChannels);
    reg_expect(RegInputBase,  (value ^ 32'h5A5A_5A50) & MaskBase);
    reg_expect(RegOffsetBase, (~value ^ 32'h0F0F_0F00) & MaskBase);
    reg_expect(RegWeightBase, (value + 32'h30) & MaskBase);
    reg_expect(RegIrqEnable,  EventRefused);
    reg_expect(RegStatus,     status_value(1, 0, 0, 0, 0));
    reg_expect(RegEvents,     32'h0);

    // Fabric reset over one core edge, at which the master presents a
    // write. With the synchronizer bypassed the reset ends with that edge,
    // so the write, taken at the next edge, completes at once and takes
    // effect.
    @(posedge core_clk);
    #(core_period / 4.0);
    fabric_rst_n = 1'b0;
    ahb.queue_in_reset(RegSize, 1'b1, ~value);
    @(posedge core_clk);
    #(core_period / 4.0);
    fabric_rst_n = 1'b1;
    ahb.take(result);
    if (result.taken_in_reset)
      fail("write after a fabric reset in scan mode was taken in reset");
    else if (ahb.okay(result))
      note("write at the first core edge after a fabric reset in scan mode completed at once");
    reg_expect(RegSize,       ~value & MaskSize);
    reg_expect(RegChannels,   32'h0);
    reg_expect(RegInputBase,  32'h0);
    reg_expect(RegOffsetBase, 32'h0);
    reg_expect(RegWeightBase, 32'h0);
    reg_expect(RegIrqEnable,  32'h0);
    reg_expect(RegId,         IdValue);
    for (int i = 0; i < 16; i++) begin
      reg_read(RegStatus, status);
      if (status == status_value(1, 0, 0, 0, 0))
        break;
    end
    if (status != status_value(1, 0, 0, 0, 0))
      fail($sformatf("STATUS 0x%08h after a fabric reset in scan mode, expected idle", status));

    // Leave scan mode; the registers keep their values
    @(posedge core_clk);
    #(core_period / 4.0);
    scan_mode   = 1'b0;
    fabric_held = 1'b0;
    fabric_cycles(4);
    note("scan mode left, fabric_clk running");
    reg_expect(RegSize,   ~value & MaskSize);
    reg_expect(RegStatus, status_value(1, 0, 0, 0, 0));
    reg_write(RegSize, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset in mid-traffic
  // --------------------------------------------------------------------------

  // STATUS reads queued back to back from the assertion on: CORE_RESET
  // within 4 fabric cycles and for at least two, READY low meanwhile, and
  // JOBS 0 from the fourth cycle on. One cycle is allowed for the read's own
  // address phase.
  function automatic void queue_status_reads(int reads);
    for (int i = 0; i < reads; i++)
      ahb.queue(RegStatus, 1'b0);
  endfunction

  task automatic judge_core_reset(realtime asserted_at, int reads);
    realtime deadline = asserted_at + 5 * fabric_period;
    result_t result;
    int      seen     = 0;
    for (int i = 0; i < reads; i++) begin
      ahb.take(result);
      void'(ahb.okay(result));
      if (result.rdata[StatusCoreReset]) begin
        seen++;
        if (result.rdata[StatusReady])
          fail($sformatf("STATUS 0x%08h shows READY during core reset", result.rdata));
      end else if (seen == 0 && result.address_time >= deadline) begin
        fail($sformatf("STATUS.CORE_RESET not set %0.1f ns after core reset (STATUS 0x%08h)",
                       result.address_time - asserted_at, result.rdata));
        seen = reads;
      end
      if (result.address_time >= deadline && result.rdata[3:2] != 2'd0)
        fail($sformatf("STATUS 0x%08h %0.1f ns after core reset, expected JOBS 0",
                       result.rdata, result.address_time - asserted_at));
    end
    if (seen < 2)
      fail($sformatf("STATUS.CORE_RESET seen in %0d fabric cycles only", seen));
  endtask

  task automatic collect_okay();
    result_t result;
    ahb.take(result);
    void'(ahb.okay(result));
  endtask

  // A transfer taken after fabric_rst_n rises waits for the synchronized
  // release and then completes with OKAY.
  task automatic collect_held();
    result_t result;
    ahb.take(result);
    if (result.taken_in_reset)
      fail($sformatf("AHB transfer to 0x%02h meant for the first edge after the fabric release was taken in reset",
                     result.command.addr));
    else if (result.error || !result.error_sequence_ok || result.waits > 3)
      fail($sformatf("AHB transfer to 0x%02h taken after fabric_rst_n rose: hresp %b after %0d wait states",
                     result.command.addr, result.error, result.waits));
  endtask

  function automatic int second_job();
    return jobs.size() > 1 ? 1 : 0;
  endfunction

  task automatic run_core_reset();
    int          cut;
    logic [31:0] status;
    logic [31:0] events;
    realtime     asserted_at;

    set_traffic(20, 20, 96, 70);
    configure(0);
    start_job(0);
    wait_ready();
    configure(second_job());
    start_job(second_job());

    // Cut the first job after a few beats, at an arbitrary phase
    cut = 4 + $urandom_range(40);
    while (sink.received < cut)
      core_cycles(1);
    #($urandom_range(900) / 1000.0);
    asserted_at = $realtime;
    note($sformatf("core reset asserted after %0d beats of job 0", cut));
    assert_core_reset();
    restart_accounting();
    queue_status_reads(8);
    judge_core_reset(asserted_at, 8);
    reg_read(RegEvents, events);
    if (!events[2])
      fail($sformatf("EVENTS.ABORTED not set after core reset with jobs running (EVENTS 0x%08h)", events));
    expect_refused("while in core reset");
    reg_write(RegEvents, EventAborted);
    reg_expect(RegEvents, 32'h0);
    fabric_cycles(10 + $urandom_range(40));

    // START in the first fabric cycle after release: refused while the
    // fabric side still sees the reset, or else a normal job
    configure(0);
    @(posedge fabric_clk);
    #(0.2);
    ahb.queue(RegControl, 1'b1, 32'h1);
    @(posedge fabric_clk);
    #(0.05 + $urandom_range(3800) / 1000.0);
    release_core_reset();
    expect_stream(0, 1'b1);
    collect_okay();
    reg_read(RegStatus, status);
    reg_read(RegEvents, events);
    if (events[3]) begin
      note("START in the first fabric cycle after core reset was refused");
      if (status[3:2] != 2'd0)
        fail($sformatf("STATUS 0x%08h after a refused START", status));
      void'(sink.resolve_optional());
      reg_write(RegEvents, EventRefused);
    end else begin
      note("START in the first fabric cycle after core reset was accepted");
      if (status[3:2] != 2'd1)
        fail($sformatf("START after core reset neither refused nor counted (STATUS 0x%08h)", status));
      sink.jobs[0].optional = 1'b0;
      accepted_jobs++;
      job_of_report.push_back(0);
    end
    wait_core_out_of_reset();

    // New jobs run bit-exact
    if (accepted_jobs == 0) begin
      wait_ready();
      start_job(0);
    end
    wait_ready();
    configure(second_job());
    start_job(second_job());
    for (int done = 0; done < 2; done++) begin
      int j = job_of_report[done];
      wait_stream_jobs(completions_before_reset + done + 1);
      core_cycles(2);
      check_done(j, error_beats_of(completions_before_reset + done) > 0);
    end
    reg_expect(RegEvents, 32'h0);

    run_completion_at_core_reset();
    run_both_resets();
  endtask

  // A new job after a reset is credited with its own completion only.
  task automatic run_fresh_job();
    restart_accounting();
    reg_write(RegEvents, 32'hF);
    configure(0);
    start_job(0);
    watch_running(completions_before_reset + 1);
    core_cycles(2);
    check_done(0, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Test: completions that meet a core reset
  // --------------------------------------------------------------------------

  // The core reset comes 0 to 5 fabric cycles after the last beat of a job.
  // The completion is reported with DONE if it reached the fabric side before
  // CORE_RESET, and counts as abandoned otherwise, never both.
  task automatic run_completion_at_core_reset();
    logic [31:0] status;
    logic [31:0] settled;
    logic [31:0] events;
    realtime     asserted_at;

    set_traffic(0, 0, 0, 100);
    for (int round = 0; round < 8; round++) begin
      bit  two   = round % 3 == 2;
      real delay = real'(round) * 2.6 + real'($urandom_range(1500)) / 1000.0;
      int  target;

      restart_accounting();
      reg_write(RegEvents, 32'hF);
      configure(0);
      start_job(0);
      if (two) begin
        wait_ready();
        start_job(0);
      end
      target = sink.completed + 1;
      while (sink.completed < target)
        @(posedge core_clk);
      #(delay);
      asserted_at = $realtime;
      assert_core_reset();
      queue_status_reads(8);
      judge_core_reset(asserted_at, 8);
      reg_read(RegEvents, settled);
      fabric_cycles(10 + $urandom_range(30));
      release_core_reset();
      wait_core_out_of_reset();
      reg_read(RegEvents, events);
      reg_read(RegStatus, status);
      note($sformatf("core reset %0.2f ns after the last beat, %0d jobs queued: EVENTS 0x%08h",
                     delay, two ? 2 : 1, events));

      if (events != settled)
        fail($sformatf("EVENTS 0x%08h in core reset became 0x%08h after the release", settled, events));
      if (events[1] || events[3])
        fail($sformatf("EVENTS 0x%08h after a core reset at a completion", events));
      if (!two && events[0] == events[2])
        fail($sformatf("EVENTS 0x%08h: a completion at a core reset must give exactly one of DONE and ABORTED",
                       events));
      if (two && !events[2])
        fail($sformatf("EVENTS 0x%08h: the second job was not abandoned", events));
      if (status != status_value(1, 0, 0, 0, 0))
        fail($sformatf("STATUS 0x%08h after a core reset at a completion, expected idle", status));

      run_fresh_job();
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: both resets together
  // --------------------------------------------------------------------------

  // Both resets fall together with a job running. With the fabric released
  // first, a START held through the synchronized release meets the core
  // still in reset and is refused, as is the START right behind it. With the
  // core released first, the block comes up idle with no event set. A START
  // in the first cycle is left out there, because it would run with the reset
  // values of the staging registers.
  task automatic run_both_resets();
    logic [31:0] status;
    logic [31:0] events;

    for (int order = 0; order < 4; order++) begin
      bit fabric_first = order % 2 == 0;

      restart_accounting();
      reg_write(RegEvents, 32'hF);
      configure(0);
      start_job(0);
      core_cycles(60 + $urandom_range(400));
      @(posedge fabric_clk);
      #(0.5 + $urandom_range(3000) / 1000.0);
      assert_core_reset();
      fabric_rst_n = 1'b0;
      restart_accounting();
      fabric_cycles(4 + $urandom_range(8));
      if (!fabric_first) begin
        #($urandom_range(3000) / 1000.0);
        release_core_reset();
        fabric_cycles(1 + $urandom_range(8));
      end

      // START taken at the first fabric edge after the release
      @(posedge fabric_clk);
      #(0.2);
      if (fabric_first) begin
        ahb.queue_in_reset(RegControl, 1'b1, 32'h1);
        ahb.queue(RegControl, 1'b1, 32'h1);
      end
      @(posedge fabric_clk);
      #(0.3 + $urandom_range(3400) / 1000.0);
      fabric_rst_n = 1'b1;
      if (fabric_first) begin
        collect_held();
        collect_okay();
      end
      reg_read(RegStatus, status);
      reg_read(RegEvents, events);
      note($sformatf("both resets, %0s released first: STATUS 0x%08h EVENTS 0x%08h",
                     fabric_first ? "fabric" : "core", status, events));

      if (fabric_first) begin
        if (!status[StatusCoreReset] || status[3:2] != 2'd0 || events != EventRefused)
          fail($sformatf("START after the fabric release with the core in reset: STATUS 0x%08h EVENTS 0x%08h, expected CORE_RESET, JOBS 0 and REFUSED only",
                         status, events));
        fabric_cycles($urandom_range(20));
        #($urandom_range(3000) / 1000.0);
        release_core_reset();
        wait_core_out_of_reset();
      end else if (status[3:2] != 2'd0 || status[StatusBusy] || events != 32'h0) begin
        fail($sformatf("STATUS 0x%08h EVENTS 0x%08h after both resets, expected no job and no event",
                       status, events));
      end

      wait_recovered(sink.completed, 1'b0);
      wait_core_out_of_reset();
      reg_expect(RegStatus, status_value(1, 0, 0, 0, 0));
      reg_expect(RegEvents, fabric_first ? EventRefused : 32'h0);
      run_fresh_job();
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset pulses against the fabric phase
  // --------------------------------------------------------------------------

  // A START pushed now is presented after the next fabric edge and taken at
  // the one after.
  task automatic run_reset_pulses();
    logic [31:0] status;
    logic [31:0] events;

    set_traffic(0, 0, 32, 100);
    for (int pulse = 0; pulse < 8; pulse++) begin
      real     width          = pulse % 2 == 0 ? 1.0 : 200.0;
      bit      with_job       = pulse % 4 < 2;
      bit      at_assertion   = pulse % 4 == 0 || pulse % 4 == 3;
      real     offset         = 0.1 + (fabric_period - 0.4) * real'((pulse * 3) % 8) / 7.0
                                + real'($urandom_range(100)) / 1000.0;
      bit      early_push     = at_assertion || offset + width < fabric_period;
      string   start_when     = at_assertion ? "at the assertion" : "after the release";
      realtime asserted_at;
      realtime release_at;
      int      bursts_at_release;

      configure(0);
      reg_write(RegEvents, 32'hF);
      if (with_job) begin
        start_job(0);
        core_cycles(40 + $urandom_range(300));
      end

      @(posedge fabric_clk);
      if (early_push)
        ahb.queue(RegControl, 1'b1, 32'h1);
      @(posedge fabric_clk);
      #(offset);
      asserted_at = $realtime;
      release_at  = asserted_at + width;
      assert_core_reset();
      restart_accounting();

      // START taken at the first fabric edge after the release, and STATUS
      // watched from the assertion on
      if (!early_push && width < fabric_period)
        ahb.queue(RegControl, 1'b1, 32'h1);
      queue_status_reads(8);
      if (!early_push && width >= fabric_period) begin
        @(posedge fabric_clk);
        while ($realtime + 2 * fabric_period <= release_at)
          @(posedge fabric_clk);
        ahb.queue(RegControl, 1'b1, 32'h1);
      end
      #(release_at - $realtime);
      release_core_reset();
      bursts_at_release = memory.bursts_accepted;
      note($sformatf("core reset pulse of %0.1f ns at %0.3f ns into the fabric cycle, job running %0b, START %s",
                     width, offset, with_job, start_when));
      if (early_push || width < fabric_period) begin
        collect_okay();
        judge_core_reset(asserted_at, 8);
      end else begin
        judge_core_reset(asserted_at, 8);
        collect_okay();
      end

      // The START was refused, or accepted and then abandoned with the
      // running job, or (only long after the assertion) accepted as a
      // normal job
      wait_core_out_of_reset();
      reg_read(RegStatus, status);
      reg_read(RegEvents, events);
      note($sformatf("after the pulse: STATUS 0x%08h EVENTS 0x%08h", status, events));
      if (with_job && !events[2])
        fail($sformatf("core reset pulse of %0.1f ns with a job running left ABORTED clear (EVENTS 0x%08h)",
                       width, events));
      if (status[3:2] == 2'd1 && (at_assertion || width < fabric_period))
        fail($sformatf("START within 4 fabric cycles of a core reset survived it (STATUS 0x%08h EVENTS 0x%08h)",
                       status, events));
      if (!with_job && int'(events[3]) + int'(events[2]) + int'(status[3:2] == 2'd1) != 1)
        fail($sformatf("START at a core reset pulse neither refused, abandoned nor run (STATUS 0x%08h EVENTS 0x%08h)",
                       status, events));

      if (status[3:2] == 2'd1) begin
        note("START after the pulse was accepted and runs");
        accepted_jobs = 1;
        job_of_report.push_back(0);
        expect_stream(0);
        wait_stream_jobs(completions_before_reset + 1);
        core_cycles(2);
        check_done(0, 1'b0);
      end else begin
        // Nothing from before or during the reset may start
        if (status != status_value(1, 0, 0, 0, 0))
          fail($sformatf("STATUS 0x%08h after a core reset pulse, expected idle", status));
        core_cycles(1200);
        if (memory.bursts_accepted != bursts_at_release)
          fail($sformatf("%0d read bursts after a core reset pulse that left no job accepted",
                         memory.bursts_accepted - bursts_at_release));
        reg_expect(RegStatus, status_value(1, 0, 0, 0, 0));
      end
      reg_write(RegEvents, 32'hF);
      reg_expect(RegEvents, 32'h0);
    end

    run_pulse_after_start();

    // The block still runs a job after the pulses
    restart_accounting();
    configure(0);
    start_job(0);
    wait_stream_jobs(completions_before_reset + 1);
    core_cycles(2);
    check_done(0, 1'b0);
  endtask

  // A START is written with READY high, and a 1 ns core reset pulse follows
  // at phases from just before the end of the write's data phase to about
  // one fabric cycle after it. The job must be abandoned for good, or the
  // START refused, and nothing may read or send after the pulse.
  task automatic run_pulse_after_start();
    logic [31:0] status;
    logic [31:0] events;

    set_traffic(0, 0, 0, 100);
    for (int step = 0; step < 10; step++) begin
      real     delay = -0.9 + 0.6 * real'(step) + real'($urandom_range(100)) / 1000.0;
      realtime asserted_at;
      int      bursts_at_release;

      restart_accounting();
      reg_write(RegEvents, 32'hF);
      configure(0);
      reg_read(RegStatus, status);
      if (status != status_value(1, 0, 0, 0, 0))
        fail($sformatf("STATUS 0x%08h before START, expected idle", status));

      // Pushed now, presented at the next edge, taken at the one after, and
      // its data phase ends one edge later
      @(posedge fabric_clk);
      #(0.2);
      ahb.queue(RegControl, 1'b1, 32'h1);
      repeat (2)
        @(posedge fabric_clk);
      #(fabric_period + delay);
      asserted_at = $realtime;
      assert_core_reset();
      #(1.0);
      release_core_reset();
      bursts_at_release = memory.bursts_accepted;
      collect_okay();
      queue_status_reads(6);
      judge_core_reset(asserted_at, 6);
      wait_core_out_of_reset();
      reg_read(RegStatus, status);
      reg_read(RegEvents, events);
      note($sformatf("1 ns core reset %0.2f ns after the START data phase: STATUS 0x%08h EVENTS 0x%08h",
                     delay, status, events));

      if (events[2] == events[3] || events[1:0] != 2'b00)
        fail($sformatf("EVENTS 0x%08h after a 1 ns core reset behind a START, expected ABORTED or REFUSED alone",
                       events));
      if (status != status_value(1, 0, 0, 0, 0))
        fail($sformatf("STATUS 0x%08h after a 1 ns core reset behind a START, expected idle", status));

      // No read and no beat from the abandoned job
      core_cycles(1500);
      if (memory.bursts_accepted != bursts_at_release)
        fail($sformatf("%0d read bursts after the START was %0s", memory.bursts_accepted - bursts_at_release,
                       events[2] ? "abandoned" : "refused"));
      reg_expect(RegEvents, events);
      reg_expect(RegStatus, status_value(1, 0, 0, 0, 0));

      run_fresh_job();
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: fabric reset
  // --------------------------------------------------------------------------

  task automatic fabric_reset_for(int edges);
    fabric_rst_n = 1'b0;
    fabric_cycles(edges);
  endtask

  // RECOVERING holds until the earlier jobs have left the stream, and START
  // is refused meanwhile, also while an earlier job still runs.
  task automatic wait_recovered(int old_completions, bit try_start);
    logic [31:0] status;
    bit          tried = !try_start;
    for (int i = 0; i < 5000; i++) begin
      reg_read(RegStatus, status);
      if (!status[StatusRecovering]) begin
        if (sink.completed < old_completions)
          fail($sformatf("RECOVERING cleared while %0d earlier jobs still send (STATUS 0x%08h)",
                         old_completions - sink.completed, status));
        return;
      end
      if (status[StatusReady] || status[3:2] != 2'd0)
        fail($sformatf("STATUS 0x%08h while recovering", status));
      if (!tried && sink.completed < old_completions) begin
        expect_refused("while recovering with an earlier job running");
        tried = 1'b1;
      end
      fabric_cycles(8);
    end
    fail("RECOVERING never cleared");
  endtask

  // A write taken while fabric_rst_n is low gets at most three wait states
  // and OKAY, and leaves the register at its reset value. One taken after
  // fabric_rst_n rises is held until the synchronized release and then
  // takes effect.
  task automatic check_reset_write(logic [31:0] mask, output bit taken_in_reset);
    result_t     result;
    logic [31:0] value;
    logic [7:0]  addr;
    string       when;

    ahb.take(result);
    taken_in_reset = result.taken_in_reset;
    addr           = result.command.addr;
    value          = result.command.wdata;
    when           = result.taken_in_reset ? "while fabric_rst_n was low" : "after fabric_rst_n rose";
    if (result.error || !result.error_sequence_ok || result.waits > 3)
      fail($sformatf("write of 0x%02h taken %0s: hresp %b after %0d wait states", addr, when,
                     result.error, result.waits));

    if (addr == RegControl) begin
      logic [31:0] status;
      logic [31:0] events;
      int          bursts = memory.bursts_accepted;
      wait_recovered(sink.completed, 1'b0);
      core_cycles(400);
      reg_read(RegStatus, status);
      reg_read(RegEvents, events);
      if (status != status_value(1, 0, 0, 0, 0) || events != 32'h0 || memory.bursts_accepted != bursts)
        fail($sformatf("START taken while fabric_rst_n was low had an effect: STATUS 0x%08h EVENTS 0x%08h, %0d read bursts",
                       status, events, memory.bursts_accepted - bursts));
    end else begin
      logic [31:0] data;
      reg_read(addr, data);
      if (result.taken_in_reset && data != 32'h0)
        fail($sformatf("write of 0x%08h to 0x%02h taken while fabric_rst_n was low (%0d wait states) took effect: reads 0x%08h",
                       value, addr, result.waits, data));
      if (!result.taken_in_reset && data != (value & mask))
        fail($sformatf("write of 0x%08h to 0x%02h taken after fabric_rst_n rose (%0d wait states) was lost: reads 0x%08h",
                       value, addr, result.waits, data));
    end
  endtask

  task automatic run_fabric_reset();
    int          cut;
    int          owed;
    logic [31:0] status;
    logic [31:0] events;
    logic [7:0]  registers [11] = '{RegId, RegControl, RegStatus, RegEvents, RegIrqEnable, RegSize,
                                    RegChannels, RegInputBase, RegOffsetBase, RegWeightBase, 8'h30};
    logic [31:0] masks [11]     = '{32'h0, 32'h0, 32'h0, 32'h0, MaskIrq, MaskSize,
                                    MaskChannels, MaskBase, MaskBase, MaskBase, 32'h0};

    // Mid-traffic: two jobs accepted, reset while the first sends
    set_traffic(15, 15, 64, 80);
    configure(0);
    start_job(0);
    wait_ready();
    configure(second_job());
    start_job(second_job());
    reg_write(RegIrqEnable, 32'hF);
    cut = 4 + $urandom_range(40);
    while (sink.received < cut)
      core_cycles(1);
    #($urandom_range(3900) / 1000.0);
    note($sformatf("fabric reset asserted after %0d beats of job 0", cut));
    owed = sink.completed + sink.jobs.size();
    fabric_reset_for(3 + $urandom_range(5));
    #(0.2);

    // A write presented during the reset, released one to three edges later
    ahb.queue_in_reset(RegSize, 1'b1, 32'h0001_0001);
    fabric_cycles(1 + $urandom_range(2));
    #(0.2 + $urandom_range(3500) / 1000.0);
    fabric_rst_n = 1'b1;
    begin
      bit in_reset;
      check_reset_write(MaskSize, in_reset);
      note($sformatf("write presented during the fabric reset was taken %0s",
                     in_reset ? "before the release" : "after the release"));
    end
    reg_read(RegStatus, status);
    if (!status[StatusRecovering] || status[StatusReady] || status[3:2] != 2'd0)
      fail($sformatf("STATUS 0x%08h after fabric reset with jobs running, expected RECOVERING", status));
    if (irq)
      fail("irq high after fabric reset");

    // Earlier jobs finish bit-exact, unreported
    wait_recovered(owed, 1'b1);
    wait_stream_jobs(owed, 1'b0);
    reg_read(RegEvents, events);
    if (events[1:0] != 2'b00)
      fail($sformatf("completion of a job started before the fabric reset was reported (EVENTS 0x%08h)", events));
    reg_write(RegEvents, 32'hF);
    restart_accounting();

    // A new job runs and reports
    configure(0);
    start_job(0);
    wait_stream_jobs(completions_before_reset + 1);
    core_cycles(2);
    check_done(0, 1'b0);

    // Two jobs queued; when the first completes, a third START is made and
    // the fabric reset hits it in flight. It runs with the words copied at
    // START, or is dropped.
    set_traffic(0, 0, 0, 100);
    restart_accounting();
    configure(0);
    start_job(0);
    wait_ready();
    start_job(0);
    wait_stream_jobs(completions_before_reset + 1);
    wait_ready(12);
    configure(second_job());
    reg_write(RegControl, 32'h1);
    expect_stream(second_job(), 1'b1);
    #($urandom_range(3000) / 1000.0);
    owed = sink.completed + 1;
    fabric_reset_for(2 + $urandom_range(3));
    #(0.3);
    fabric_rst_n = 1'b1;
    wait_recovered(owed, 1'b1);
    if (sink.resolve_optional())
      note("start in flight at the fabric reset ran");
    else
      note("start in flight at the fabric reset was dropped");
    reg_read(RegEvents, events);
    if (events[1:0] != 2'b00)
      fail($sformatf("completion of a job started before the fabric reset was reported (EVENTS 0x%08h)", events));
    reg_write(RegEvents, 32'hF);
    restart_accounting();

    // Jobs that complete during a fabric reset are never credited to the
    // job started after RECOVERING clears
    for (int round = 0; round < 4; round++) begin
      int queued = 1 + round % 2;
      int target;

      restart_accounting();
      configure(0);
      start_job(0);
      if (queued == 2) begin
        wait_ready();
        start_job(0);
      end
      target = sink.completed + queued;
      while (sink.jobs.size() > 1 || sink.received < jobs[0].beats - 1 - 4 * round)
        core_cycles(1);
      #($urandom_range(3900) / 1000.0);
      fabric_rst_n = 1'b0;
      while (sink.completed < target)
        @(posedge fabric_clk);
      fabric_cycles(3 * round + $urandom_range(3));
      #(0.3 + $urandom_range(3400) / 1000.0);
      fabric_rst_n = 1'b1;
      wait_recovered(target, 1'b0);
      reg_read(RegEvents, events);
      reg_read(RegStatus, status);
      note($sformatf("fabric reset over the completion of %0d queued jobs: STATUS 0x%08h EVENTS 0x%08h",
                     queued, status, events));
      if (events != 32'h0 || status != status_value(1, 0, 0, 0, 0))
        fail($sformatf("STATUS 0x%08h EVENTS 0x%08h after jobs completed during a fabric reset, expected idle",
                       status, events));
      run_fresh_job();
    end

    // Transfers taken while fabric_rst_n is low: OKAY within three wait
    // states and no effect, whenever the release follows
    for (int late = 0; late < 5; late++) begin
      logic [7:0]  addr  = late == 1 ? RegIrqEnable : late == 3 ? RegControl : RegSize;
      logic [31:0] value = late == 1 ? 32'hF : late == 3 ? 32'h1 : {8'd0, 8'($urandom), 8'd0, 8'($urandom)};
      bit          in_reset;
      @(posedge fabric_clk);
      #(0.5);
      fabric_rst_n = 1'b0;
      fabric_cycles(2);
      #(0.2);
      ahb.queue_in_reset(addr, 1'b1, value);
      fabric_cycles(2 + late);
      #(0.3 + $urandom_range(3400) / 1000.0);
      fabric_rst_n = 1'b1;
      check_reset_write(addr == RegIrqEnable ? MaskIrq : MaskSize, in_reset);
      if (!in_reset)
        fail($sformatf("write of 0x%02h meant to be taken during fabric reset was taken after it", addr));
      if (irq)
        fail("irq high after a write to IRQ_ENABLE taken during fabric reset");
    end

    // Transfers taken at the first and second edge after fabric_rst_n rises:
    // held, then effective
    for (int taken = 0; taken < 4; taken++) begin
      logic [31:0] value = {8'd0, 8'($urandom), 8'd0, 8'($urandom)};
      bit          in_reset;
      @(posedge fabric_clk);
      #(0.5);
      fabric_rst_n = 1'b0;
      fabric_cycles(2 + $urandom_range(2));
      #(0.2);
      if (taken % 2 == 0)
        ahb.queue_in_reset(RegSize, 1'b1, value);
      @(posedge fabric_clk);
      #(0.3 + $urandom_range(3400) / 1000.0);
      fabric_rst_n = 1'b1;
      if (taken % 2 == 1)
        ahb.queue(RegSize, 1'b1, value);
      check_reset_write(MaskSize, in_reset);
      if (in_reset)
        fail("write meant to be taken after fabric_rst_n rose was taken before it");
    end
    wait_recovered(sink.completed, 1'b0);

    // Each register written in the first fabric cycle after release and
    // read in the second; a third access reads a reset value
    set_traffic(10, 10, 32, 90);
    foreach (registers[r]) begin
      logic [31:0] value = $urandom;
      result_t result;
      for (int k = 5; k < 10; k++)
        if (registers[k] != registers[r])
          reg_write(registers[k], ~value);
      @(posedge fabric_clk);
      #(0.5);
      fabric_rst_n = 1'b0;
      fabric_cycles(2 + $urandom_range(3));
      #(0.2);
      ahb.queue_in_reset(registers[r], 1'b1, registers[r] == RegControl ? 32'h0 : value);
      ahb.queue(registers[r], 1'b0);
      ahb.queue(registers[r] == RegSize ? RegChannels : RegSize, 1'b0);
      @(posedge fabric_clk);
      #(0.5 + $urandom_range(3000) / 1000.0);
      fabric_rst_n = 1'b1;

      ahb.take(result);
      if (result.error || !result.error_sequence_ok)
        fail($sformatf("write of 0x%02h in the first cycle after fabric reset failed", registers[r]));
      ahb.take(result);
      void'(ahb.okay(result));
      case (registers[r])
        RegId:
          if (result.rdata != IdValue)
            fail($sformatf("ID read 0x%08h in the second cycle after fabric reset", result.rdata));
        RegStatus:
          if (result.rdata[StatusCoreReset] || result.rdata[3:2] != 2'd0)
            fail($sformatf("STATUS read 0x%08h in the second cycle after fabric reset", result.rdata));
        default:
          if (result.rdata != (value & masks[r]))
            fail($sformatf("register 0x%02h read 0x%08h after a write of 0x%08h in the first cycle after fabric reset",
                           registers[r], result.rdata, value));
      endcase
      ahb.take(result);
      void'(ahb.okay(result));
      if (result.rdata != 32'h0)
        fail($sformatf("register 0x%02h read 0x%08h after fabric reset, expected its reset value 0",
                       result.command.addr, result.rdata));
    end
    wait_recovered(sink.completed, 1'b0);

    // The block still runs a job
    reg_write(RegEvents, 32'hF);
    restart_accounting();
    configure(0);
    start_job(0);
    wait_stream_jobs(completions_before_reset + 1);
    core_cycles(2);
    check_done(0, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    string   test        = "jobs";
    string   offset_case = "";
    int      stalls      = 1;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("stalls=%d", stalls));
    test_name = test;
    if (test == "workload")
      case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    wait (clocks_ready);
    load_case();
    note($sformatf("test %s, case %s, seed %0d, core %0.3f ns, fabric %0.3f ns at phase %0.3f ns",
                   test, case_name, seed, core_period, fabric_period, fabric_phase));
    watchdog_ns = 50000.0 + real'(case_passes()) * 576.0 * core_period * 12.0;

    power_on_reset();

    case (test)
      "workload":     run_workload();
      "jobs":         begin
                        if (stalls)
                          set_traffic(10 + $urandom_range(20), 10 + $urandom_range(20),
                                      $urandom_range(160), 60 + $urandom_range(30));
                        else
                          set_traffic(0, 0, 16, 100);
                        run_jobs();
                      end
      "errors":       begin
                        set_traffic(10, 10, 64, 75);
                        if (memory.poison_words.size() == 0)
                          fail($sformatf("case %s poisons no word", case_name));
                        run_jobs();
                        if ($value$plusargs("offset_case=%s", offset_case))
                          run_offset_errors(offset_case);
                      end
      "registers":    run_registers();
      "core_reset":   run_core_reset();
      "reset_pulses": run_reset_pulses();
      "fabric_reset": run_fabric_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    core_cycles(50);
    finish_run();
  end

endmodule
