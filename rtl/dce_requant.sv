// ============================================================================
// dce_requant.sv : per-column scale, round and saturate
// ============================================================================

module dce_requant #(
  parameter int COLUMNS = 4
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  unit_clock_enable,

  input  logic [COLUMNS-1:0]    final_valid,
  input  logic [24*COLUMNS-1:0] final_sum,
  input  logic                  final_tile_last,
  input  logic                  final_job_last,

  input  logic [16*COLUMNS-1:0] requant_scale,
  input  logic [5*COLUMNS-1:0]  requant_shift,

  output logic                  result_valid,
  output logic [COLUMNS-1:0]    result_present,
  output logic [8*COLUMNS-1:0]  result_data,
  output logic                  result_tile_last,
  output logic                  result_job_last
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

  localparam int STAGES = 4;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // 3:2 compressor
  function automatic logic [79:0] compress(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    logic [39:0] sum;
    logic [39:0] carry;
    sum   = x ^ y ^ z;
    carry = {((x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0])), 1'b0};
    return {carry, sum};
  endfunction

  // signed 24x16 product, carry-save (radix-4 Booth)
  function automatic logic [79:0] multiply(input logic [23:0] x, input logic [15:0] scale);
    logic [39:0] row [9];
    logic [39:0] extended;
    logic [39:0] magnitude;
    logic [2:0]  group;
    logic        one;
    logic        two;
    logic        negative;
    logic [79:0] level1 [3];
    logic [79:0] level2 [2];
    logic [79:0] level3;
    logic [79:0] level4;
    extended = {{16{x[23]}}, x};
    row[8]   = 40'b0;
    for (int i = 0; i < 8; i++) begin
      group     = (i == 0) ? {scale[1:0], 1'b0} : scale[2*i + 1 -: 3];
      one       = group[1] ^ group[0];
      two       = (group == 3'b100) || (group == 3'b011);
      negative  = group[2];
      magnitude = one ? extended : (two ? {extended[38:0], 1'b0} : 40'b0);
      row[i]    = (negative ? ~magnitude : magnitude) << (2*i);
      row[8][2*i] = negative;
    end

    for (int i = 0; i < 3; i++) begin
      level1[i] = compress(row[3*i], row[3*i + 1], row[3*i + 2]);
    end
    level2[0] = compress(level1[0][39:0], level1[0][79:40], level1[1][39:0]);
    level2[1] = compress(level1[1][79:40], level1[2][39:0], level1[2][79:40]);
    level3    = compress(level2[0][39:0], level2[0][79:40], level2[1][39:0]);
    level4    = compress(level3[39:0], level3[79:40], level2[1][79:40]);
    return level4;
  endfunction

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [COLUMNS-1:0] column_valid [1:STAGES];
  logic [STAGES:1]    stage_clock;
  logic [STAGES:1]    tile_last;
  logic [STAGES:1]    job_last;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        column_valid[s] <= '0;
      end
    end else begin
      column_valid[1] <= final_valid;
      for (int s = 2; s <= STAGES; s++) begin
        column_valid[s] <= column_valid[s - 1];
      end
    end
  end

  dce_clock_gate stage1_gate (
    .clock       (clock),
    .enable      (final_valid[0] | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (stage_clock[1])
  );

  for (genvar s = 2; s <= STAGES; s++) begin : g_stage_gate
    dce_clock_gate stage_gate (
      .clock       (clock),
      .enable      (column_valid[s - 1][0] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (stage_clock[s])
    );
  end

  always_ff @(posedge stage_clock[1]) begin
    tile_last[1] <= final_tile_last;
    job_last[1]  <= final_job_last;
  end

  for (genvar s = 2; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge stage_clock[s]) begin
      tile_last[s] <= tile_last[s - 1];
      job_last[s]  <= job_last[s - 1];
    end
  end

  assign result_valid     = column_valid[STAGES][0];
  assign result_present   = column_valid[STAGES];
  assign result_tile_last = tile_last[STAGES];
  assign result_job_last  = job_last[STAGES];

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column

    logic [STAGES:1] column_clock;

    dce_clock_gate partial_gate (
      .clock       (clock),
      .enable      (final_valid[c] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (column_clock[1])
    );

    for (genvar s = 2; s <= STAGES; s++) begin : g_column_gate
      dce_clock_gate column_gate (
        .clock       (clock),
        .enable      (column_valid[s - 1][c] | ~reset_n),
        .scan_en     (scan_en),
        .gated_clock (column_clock[s])
      );
    end

    logic [15:0] scale;
    logic [4:0]  shift;

    assign scale = requant_scale[16*c +: 16];
    assign shift = requant_shift[5*c +: 5];

    // partial products to two rows (edge 10)
    logic [39:0] partial_sum;
    logic [39:0] partial_carry;

    always_ff @(posedge column_clock[1]) begin
      {partial_carry, partial_sum} <= multiply(final_sum[24*c +: 24], scale);
    end

    // product (edge 11)
    logic [39:0] product;

    always_ff @(posedge column_clock[2]) begin
      product <= partial_sum + partial_carry;
    end

    // shift with guard and sticky (edge 12)
    logic [39:0] quotient;
    logic [39:0] guard_mask;
    logic [39:0] sticky_mask;
    logic        guard;
    logic        sticky;

    always_comb begin
      quotient = $signed(product) >>> shift;
      for (int i = 0; i < 40; i++) begin
        guard_mask[i]  = (i + 1 == int'(shift));
        sticky_mask[i] = (i + 1 < int'(shift));
      end
      guard  = |(product & guard_mask);
      sticky = |(product & sticky_mask);
    end

    logic [7:0] quotient_low;
    logic       quotient_fits;
    logic       quotient_negative;
    logic       round_up;

    always_ff @(posedge column_clock[3]) begin
      quotient_low      <= quotient[7:0];
      quotient_fits     <= (&quotient[39:7]) | ~(|quotient[39:7]);
      quotient_negative <= quotient[39];
      round_up          <= guard & (sticky | quotient[0]);
    end

    // round half to even, saturate (edge 13)
    logic [7:0] result;

    always_ff @(posedge column_clock[4]) begin
      if (!quotient_fits) begin
        result <= quotient_negative ? 8'h80 : 8'h7f;
      end else if (round_up && (quotient_low == 8'h7f)) begin
        result <= 8'h7f;
      end else begin
        result <= quotient_low + {7'b0, round_up};
      end
    end

    assign result_data[8*c +: 8] = column_valid[STAGES][c] ? result : 8'b0;

  end

endmodule
