// ============================================================================
// dce_sampler.sv : eight-lane separable bilinear sampler
// ============================================================================

module dce_sampler (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         unit_clock_enable,

  input  logic         issue_valid,
  input  logic         issue_copy,
  input  logic         issue_x_parity,
  input  logic         issue_y_parity,
  input  logic [3:0]   issue_mask,
  input  logic         issue_single,
  input  logic [5:0]   issue_fx,
  input  logic [5:0]   issue_fy,
  input  logic [7:0]   issue_lane_enable,

  input  logic [511:0] halo_read_data,

  input  logic         single_rsp_valid,
  input  logic [63:0]  single_rsp_a,
  input  logic [63:0]  single_rsp_b,
  input  logic [63:0]  single_rsp_c,
  input  logic [63:0]  single_rsp_d,

  output logic [63:0]  sample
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

  localparam int LANES = 8;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // 3:2 compressors
  function automatic logic [27:0] compress14(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z);
    logic [13:0] sum;
    logic [13:0] carry;
    sum   = x ^ y ^ z;
    carry = {((x[12:0] & y[12:0]) | (x[12:0] & z[12:0]) | (y[12:0] & z[12:0])), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [39:0] compress20(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
    logic [19:0] sum;
    logic [19:0] carry;
    sum   = x ^ y ^ z;
    carry = {((x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0])), 1'b0};
    return {carry, sum};
  endfunction

  // 64 base + fraction difference. Every value fits 14 bits signed, so
  // the rows are reduced modulo 2^14.
  function automatic logic [13:0] interpolate(input logic [7:0] base, input logic [8:0] difference, input logic [5:0] fraction);
    logic [13:0] row [7];
    logic [27:0] level1a;
    logic [27:0] level1b;
    logic [27:0] level2;
    logic [27:0] level3;
    logic [27:0] level4;
    row[0] = {base, 6'b0};
    for (int i = 0; i < 6; i++) begin
      row[i + 1] = fraction[i] ? ({{5{difference[8]}}, difference} << i) : 14'b0;
    end

    level1a = compress14(row[0], row[1], row[2]);
    level1b = compress14(row[3], row[4], row[5]);
    level2  = compress14(level1a[13:0], level1a[27:14], level1b[13:0]);
    level3  = compress14(level2[13:0], level2[27:14], level1b[27:14]);
    level4  = compress14(level3[13:0], level3[27:14], row[6]);
    return level4[13:0] + level4[27:14];
  endfunction

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  // Lane 0 is present in every channel group, so its valid bit also
  // qualifies the shared control registers.
  logic [LANES-1:0] lane_valid0;
  logic [LANES-1:0] lane_valid1;
  logic [LANES-1:0] lane_valid2;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      lane_valid0 <= '0;
      lane_valid1 <= '0;
      lane_valid2 <= '0;
    end else begin
      lane_valid0 <= issue_lane_enable & {LANES{issue_valid}};
      lane_valid1 <= lane_valid0;
      lane_valid2 <= lane_valid1;
    end
  end

  logic control0_clock;
  logic control1_clock;
  logic control2_clock;

  dce_clock_gate control0_gate (
    .clock       (clock),
    .enable      (issue_valid | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (control0_clock)
  );

  dce_clock_gate control1_gate (
    .clock       (clock),
    .enable      (lane_valid0[0] | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (control1_clock)
  );

  dce_clock_gate control2_gate (
    .clock       (clock),
    .enable      (lane_valid1[0] | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (control2_clock)
  );

  logic       copy0;
  logic       x_parity0;
  logic       y_parity0;
  logic [3:0] mask0;
  logic       single0;
  logic [5:0] fx0;
  logic [5:0] fy0;
  logic [5:0] fx1;
  logic [5:0] fy1;
  logic [6:0] fy_complement2;
  logic [5:0] fy2;

  always_ff @(posedge control0_clock) begin
    copy0     <= issue_copy;
    x_parity0 <= issue_x_parity;
    y_parity0 <= issue_y_parity;
    mask0     <= issue_mask;
    single0   <= issue_single;
    fx0       <= issue_fx;
    fy0       <= issue_fy;
  end

  always_ff @(posedge control1_clock) begin
    fx1 <= fx0;
    fy1 <= fy0;
  end

  always_ff @(posedge control2_clock) begin
    fy2            <= fy1;
    fy_complement2 <= 7'd64 - {1'b0, fy1};
  end

  // --------------------------------------------------------------------------
  // Bypass register for single reads
  // --------------------------------------------------------------------------

  logic        bypass_clock;
  logic [63:0] bypass_a;
  logic [63:0] bypass_b;
  logic [63:0] bypass_c;
  logic [63:0] bypass_d;

  dce_clock_gate bypass_gate (
    .clock       (clock),
    .enable      (single_rsp_valid | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_a <= single_rsp_a;
    bypass_b <= single_rsp_b;
    bypass_c <= single_rsp_c;
    bypass_d <= single_rsp_d;
  end

  // --------------------------------------------------------------------------
  // Copy select and corner crossbar
  // --------------------------------------------------------------------------

  logic [255:0] copy_data;
  logic [1:0]   bank_a;
  logic [1:0]   bank_b;
  logic [1:0]   bank_c;
  logic [1:0]   bank_d;
  logic [63:0]  word_a;
  logic [63:0]  word_b;
  logic [63:0]  word_c;
  logic [63:0]  word_d;

  always_comb begin
    copy_data = copy0 ? halo_read_data[511:256] : halo_read_data[255:0];

    bank_a = {y_parity0, x_parity0};
    bank_b = {y_parity0, ~x_parity0};
    bank_c = {~y_parity0, x_parity0};
    bank_d = {~y_parity0, ~x_parity0};

    word_a = single0 ? bypass_a : copy_data[64*bank_a +: 64];
    word_b = single0 ? bypass_b : copy_data[64*bank_b +: 64];
    word_c = single0 ? bypass_c : copy_data[64*bank_c +: 64];
    word_d = single0 ? bypass_d : copy_data[64*bank_d +: 64];

    word_a = mask0[0] ? word_a : 64'b0;
    word_b = mask0[1] ? word_b : 64'b0;
    word_c = mask0[2] ? word_c : 64'b0;
    word_d = mask0[3] ? word_d : 64'b0;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic stage1_clock;
    logic stage2_clock;
    logic stage3_clock;

    dce_clock_gate stage1_gate (
      .clock       (clock),
      .enable      (lane_valid0[l] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (stage1_clock)
    );

    dce_clock_gate stage2_gate (
      .clock       (clock),
      .enable      (lane_valid1[l] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (stage2_clock)
    );

    dce_clock_gate stage3_gate (
      .clock       (clock),
      .enable      (lane_valid2[l] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (stage3_clock)
    );

    // neighbours and differences (edge 1)
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    logic [7:0] d;
    logic [7:0] a1;
    logic [8:0] ba1;
    logic [7:0] c1;
    logic [8:0] dc1;

    assign a = word_a[8*l +: 8];
    assign b = word_b[8*l +: 8];
    assign c = word_c[8*l +: 8];
    assign d = word_d[8*l +: 8];

    always_ff @(posedge stage1_clock) begin
      a1  <= a;
      ba1 <= {b[7], b} - {a[7], a};
      c1  <= c;
      dc1 <= {d[7], d} - {c[7], c};
    end

    // interpolation in x (edge 2)
    logic [13:0] t2;
    logic [13:0] u2;

    always_ff @(posedge stage2_clock) begin
      t2 <= interpolate(a1, ba1, fx1);
      u2 <= interpolate(c1, dc1, fx1);
    end

    // Interpolation in y is kept in carry-save form at edge 3. It forms
    // v = 64t + fy(u - t) as (64 - fy)t + fy u, which needs no subtraction
    // ahead of the partial products.
    logic [19:0] row [13];
    logic [39:0] level1 [4];
    logic [39:0] level2 [3];
    logic [39:0] level3 [2];
    logic [39:0] level4;
    logic [39:0] level5;

    always_comb begin
      for (int i = 0; i < 6; i++) begin
        row[i] = fy2[i] ? ({{6{u2[13]}}, u2} << i) : 20'b0;
      end
      for (int i = 0; i < 7; i++) begin
        row[6 + i] = fy_complement2[i] ? ({{6{t2[13]}}, t2} << i) : 20'b0;
      end

      for (int i = 0; i < 4; i++) begin
        level1[i] = compress20(row[3*i], row[3*i + 1], row[3*i + 2]);
      end
      level2[0] = compress20(level1[0][19:0], level1[0][39:20], level1[1][19:0]);
      level2[1] = compress20(level1[1][39:20], level1[2][19:0], level1[2][39:20]);
      level2[2] = compress20(level1[3][19:0], level1[3][39:20], row[12]);
      level3[0] = compress20(level2[0][19:0], level2[0][39:20], level2[1][19:0]);
      level3[1] = compress20(level2[1][39:20], level2[2][19:0], level2[2][39:20]);
      level4    = compress20(level3[0][19:0], level3[0][39:20], level3[1][19:0]);
      level5    = compress20(level4[19:0], level4[39:20], level3[1][39:20]);
    end

    logic [19:0] v_sum3;
    logic [19:0] v_carry3;

    always_ff @(posedge stage3_clock) begin
      v_sum3   <= level5[19:0];
      v_carry3 <= level5[39:20];
    end

    // Rounding feeds the column registers at edge 4. The rounded value
    // sign(v) floor((|v| + 2048) / 4096) equals v[19:12] plus one when the
    // remainder exceeds half, or equals half with v not negative.
    logic [19:0] v;
    logic        round_up;

    always_comb begin
      v        = v_sum3 + v_carry3;
      round_up = v[11] & (~v[19] | (|v[10:0]));
    end

    assign sample[8*l +: 8] = v[19:12] + {7'b0, round_up};

  end

endmodule
