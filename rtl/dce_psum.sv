// ============================================================================
// dce_psum.sv : partial-sum store and accumulate
// ============================================================================

module dce_psum #(
  parameter int COLUMNS = 4
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  unit_clock_enable,

  input  logic                  issue_valid,
  input  logic [COLUMNS-1:0]    issue_column_enable,
  input  logic [5:0]            issue_psum_address,
  input  logic                  issue_zero,
  input  logic                  issue_final,
  input  logic                  issue_tile_last,
  input  logic                  issue_job_last,

  input  logic [24*COLUMNS-1:0] column_sum,

  output logic [COLUMNS-1:0]    final_valid,
  output logic [24*COLUMNS-1:0] final_sum,
  output logic                  final_tile_last,
  output logic                  final_job_last
);

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  // The registers that no finer gate covers run on unit_clock, which
  // stops while the core has no job queued or running. Finer gates stay
  // on clock, so no register is behind two gates of this source.
  logic unit_clock;

  dce_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_clock_enable || !reset_n),
    .scan_en     (scan_en),
    .gated_clock (unit_clock)
  );

  // The write pins are loaded at edge 9 and the macro writes at edge 10.
  // READ_TO_WRITE must stay at 13 or less, the bound from halo read to
  // psum write.
  localparam int STAGES        = 10;
  localparam int READ_TO_WRITE = 10;

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  // Column 0 is present in every column group, so column_valid[s][0] is
  // the valid bit of stage s.
  logic [COLUMNS-1:0] column_valid [STAGES];
  logic [STAGES-1:0]  stage_clock;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      for (int s = 0; s < STAGES; s++) begin
        column_valid[s] <= '0;
      end
    end else begin
      column_valid[0] <= issue_column_enable & {COLUMNS{issue_valid}};
      for (int s = 1; s < STAGES; s++) begin
        column_valid[s] <= column_valid[s - 1];
      end
    end
  end

  dce_clock_gate stage0_gate (
    .clock       (clock),
    .enable      (issue_valid | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (stage_clock[0])
  );

  for (genvar s = 1; s < STAGES; s++) begin : g_stage_gate
    dce_clock_gate stage_gate (
      .clock       (clock),
      .enable      (column_valid[s - 1][0] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (stage_clock[s])
    );
  end

  logic [5:0]          address    [STAGES];
  logic [STAGES-2:0]   final_flag;
  logic [STAGES-1:0]   tile_last;
  logic [STAGES-1:0]   job_last;
  logic                zero0;

  always_ff @(posedge stage_clock[0]) begin
    zero0 <= issue_zero;
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [5:0] address_q;
    logic       tile_last_q;
    logic       job_last_q;

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock[0]) begin
        address_q   <= issue_psum_address;
        tile_last_q <= issue_tile_last;
        job_last_q  <= issue_job_last;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[s]) begin
        address_q   <= address[s - 1];
        tile_last_q <= tile_last[s - 1];
        job_last_q  <= job_last[s - 1];
      end
    end

    assign address[s]   = address_q;
    assign tile_last[s] = tile_last_q;
    assign job_last[s]  = job_last_q;
  end

  // final flag up to edge 8
  for (genvar s = 0; s < STAGES - 1; s++) begin : g_final
    logic final_q;

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock[0]) begin
        final_q <= issue_final;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[s]) begin
        final_q <= final_flag[s - 1];
      end
    end

    assign final_flag[s] = final_q;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [127:0] read_data;
  logic         unused_read_data;
  logic [127:0] write_data;
  logic [127:0] write_mask;
  logic [1:0]   read_enable;
  logic [1:0]   write_enable;

  // Column 2 straddles the two macros and columns are present as a
  // prefix, so column 2 decides whether the upper macro is used at all.
  assign read_enable[0]  = issue_valid;
  assign read_enable[1]  = issue_valid & issue_column_enable[2];
  assign write_enable[0] = column_valid[9][0];
  assign write_enable[1] = column_valid[9][2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    dce_sram_psum sram (
      .clock         (clock),
      .read_enable   (read_enable[m]),
      .read_address  (issue_psum_address),
      .write_enable  (write_enable[m]),
      .write_address (address[9]),
      .write_data    (write_data[64*m +: 64]),
      .write_mask    (write_mask[64*m +: 64]),
      .read_data     (read_data[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Column slices
  // --------------------------------------------------------------------------

  logic [23:0] write_sum [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column

    logic [STAGES-1:1] word_clock;

    for (genvar s = 1; s < STAGES; s++) begin : g_word_gate
      dce_clock_gate word_gate (
        .clock       (clock),
        .enable      (column_valid[s - 1][c] | ~reset_n),
        .scan_en     (scan_en),
        .gated_clock (word_clock[s])
      );
    end

    // stored word or zero (edge 1)
    logic [23:0] word [1:8];
    logic [23:0] sum;

    for (genvar s = 1; s <= 8; s++) begin : g_word
      logic [23:0] word_q;

      if (s == 1) begin : g_first
        always_ff @(posedge word_clock[1]) begin
          word_q <= zero0 ? 24'b0 : read_data[24*c +: 24];
        end
      end else begin : g_next
        always_ff @(posedge word_clock[s]) begin
          word_q <= word[s - 1];
        end
      end

      assign word[s] = word_q;
    end

    // accumulate at the write pins (edge 9)
    always_ff @(posedge word_clock[9]) begin
      sum <= word[8] + column_sum[24*c +: 24];
    end

    assign write_sum[c] = sum;
    assign write_data[24*c +: 24] = write_sum[c];
    assign write_mask[24*c +: 24] = {24{column_valid[9][c]}};
    assign final_sum[24*c +: 24]  = write_sum[c];

  end

  if (24*COLUMNS < 128) begin : g_pad
    assign write_data[127:24*COLUMNS] = '0;
    assign write_mask[127:24*COLUMNS] = '0;
    assign unused_read_data           = ^read_data[127:24*COLUMNS];
  end

  // --------------------------------------------------------------------------
  // Final sums
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      final_valid <= '0;
    end else begin
      final_valid <= column_valid[8] & {COLUMNS{final_flag[8]}};
    end
  end

  assign final_tile_last = tile_last[9];
  assign final_job_last  = job_last[9];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic revisit_hazard;

  always_comb begin
    revisit_hazard = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      if (column_valid[s][0] && (address[s] == issue_psum_address)) begin
        revisit_hazard = 1'b1;
      end
    end
  end

  always @(posedge clock) begin
    if (reset_n) begin
      assert (!(issue_valid && revisit_hazard)) else $error("psum read of a pixel whose write is still in flight");
      assert (!write_enable[0] ||
              ($past(issue_valid, READ_TO_WRITE) && ($past(issue_psum_address, READ_TO_WRITE) == address[9])))
        else $error("psum write does not follow its read by the pipeline length");
    end
  end

endmodule
