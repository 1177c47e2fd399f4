// ============================================================================
// dce_mac.sv : weight store and adder-tree MAC columns
// ============================================================================

module dce_mac #(
  parameter int COLUMNS = 4
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    unit_clock_enable,

  input  logic                    issue_valid,
  input  logic [COLUMNS-1:0]      issue_column_enable,
  input  logic                    issue_tap_first,

  input  logic [63:0]             sample,

  input  logic                    wgt_wr_valid,
  input  logic [3:0]              wgt_wr_tap,
  input  logic [2:0]              wgt_wr_beat,
  input  logic [127:0]            wgt_wr_data,

  input  logic                    wgt_release,
  input  logic [3:0]              wgt_release_tap,

  input  logic                    shadow_load,
  input  logic [3:0]              shadow_tap,
  output logic                    shadow_free,
  output logic [8:0]              entry_valid,

  output logic [24*COLUMNS-1:0]   column_sum,
  output logic [16*COLUMNS-1:0]   requant_scale,
  output logic [5*COLUMNS-1:0]    requant_shift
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

  localparam int TAPS          = 9;
  localparam int WEIGHT_BEATS  = (COLUMNS + 1) / 2;
  localparam int PARAM_BEATS   = (COLUMNS + 3) / 4;
  localparam int WEIGHT_BITS   = 64 * COLUMNS;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // 3:2 compressors
  function automatic logic [31:0] compress16(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = x ^ y ^ z;
    carry = {((x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0])), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [37:0] compress19(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    logic [18:0] sum;
    logic [18:0] carry;
    sum   = x ^ y ^ z;
    carry = {((x[17:0] & y[17:0]) | (x[17:0] & z[17:0]) | (y[17:0] & z[17:0])), 1'b0};
    return {carry, sum};
  endfunction

  // signed 8x8 product, carry-save (Baugh-Wooley)
  function automatic logic [31:0] multiply(input logic [7:0] x, input logic [7:0] w);
    logic [15:0] row [9];
    logic [31:0] level1 [3];
    logic [31:0] level2 [2];
    logic [31:0] level3;
    for (int j = 0; j < 8; j++) begin
      row[j] = 16'b0;
      for (int i = 0; i < 8; i++) begin
        if ((i == 7) != (j == 7)) begin
          row[j][i + j] = ~(x[i] & w[j]);
        end else begin
          row[j][i + j] = x[i] & w[j];
        end
      end
    end
    row[8] = 16'h8100;

    for (int i = 0; i < 3; i++) begin
      level1[i] = compress16(row[3*i], row[3*i + 1], row[3*i + 2]);
    end
    level2[0] = compress16(level1[0][15:0], level1[0][31:16], level1[1][15:0]);
    level2[1] = compress16(level1[1][31:16], level1[2][15:0], level1[2][31:16]);
    level3    = compress16(level2[0][15:0], level2[0][31:16], level2[1][15:0]);
    return compress16(level3[15:0], level3[31:16], level2[1][31:16]);
  endfunction

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  // column_valid[s] is the valid bit of stage s per column and the
  // registered enable of the stage s + 1 clock gates.
  logic [COLUMNS-1:0] column_valid [8];
  logic [2:0]         tap_first;
  logic [COLUMNS-1:0] swap;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      for (int s = 0; s < 8; s++) begin
        column_valid[s] <= '0;
      end
      tap_first <= '0;
      swap      <= '0;
    end else begin
      column_valid[0] <= issue_column_enable & {COLUMNS{issue_valid}};
      for (int s = 1; s < 8; s++) begin
        column_valid[s] <= column_valid[s - 1];
      end
      tap_first <= {tap_first[1:0], issue_tap_first & issue_valid};
      swap      <= column_valid[2] & {COLUMNS{tap_first[2]}};
    end
  end

  // --------------------------------------------------------------------------
  // Weight store
  // --------------------------------------------------------------------------

  // The decoded beat enables and the data are registered first, so every
  // store gate takes its enable straight from a flop.
  logic                              write_data_clock;
  logic [127:0]                      write_data;
  logic [TAPS*WEIGHT_BEATS-1:0]      write_weight_beat;
  logic [PARAM_BEATS-1:0]            write_param_beat;

  dce_clock_gate write_data_gate (
    .clock       (clock),
    .enable      (wgt_wr_valid | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= wgt_wr_data;
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      write_weight_beat <= '0;
      write_param_beat  <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        for (int b = 0; b < WEIGHT_BEATS; b++) begin
          write_weight_beat[k*WEIGHT_BEATS + b] <= wgt_wr_valid && (wgt_wr_tap == 4'(k)) && (wgt_wr_beat == 3'(b));
        end
      end
      for (int b = 0; b < PARAM_BEATS; b++) begin
        write_param_beat[b] <= wgt_wr_valid && (wgt_wr_tap == 4'd8) && (wgt_wr_beat == 3'(WEIGHT_BEATS + b));
      end
    end
  end

  logic [WEIGHT_BITS-1:0] entry_weights [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_entry
    for (genvar b = 0; b < WEIGHT_BEATS; b++) begin : g_beat
      localparam int WIDTH = (WEIGHT_BITS - 128*b < 128) ? WEIGHT_BITS - 128*b : 128;

      logic             beat_clock;
      logic [WIDTH-1:0] beat_data;

      dce_clock_gate beat_gate (
        .clock       (clock),
        .enable      (write_weight_beat[k*WEIGHT_BEATS + b] | ~reset_n),
        .scan_en     (scan_en),
        .gated_clock (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        beat_data <= write_data[WIDTH-1:0];
      end

      assign entry_weights[k][128*b +: WIDTH] = beat_data;
    end
  end

  // parameter words (SCALE and SHIFT)
  logic [20:0] entry_params [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_param
    logic        param_clock;
    logic [20:0] param_word;

    dce_clock_gate param_gate (
      .clock       (clock),
      .enable      (write_param_beat[c / 4] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (param_clock)
    );

    always_ff @(posedge param_clock) begin
      param_word <= write_data[32*(c % 4) +: 21];
    end

    assign entry_params[c] = param_word;
  end

  // entry valid flags
  logic [TAPS-1:0] entry_written;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      entry_written[k] = write_weight_beat[k*WEIGHT_BEATS + WEIGHT_BEATS - 1];
    end
    entry_written[8] = write_param_beat[PARAM_BEATS - 1];
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (entry_written[k]) begin
          entry_valid[k] <= 1'b1;
        end else if (wgt_release && (wgt_release_tap == 4'(k))) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  // shadow state
  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      shadow_free <= 1'b1;
    end else if (shadow_load) begin
      shadow_free <= 1'b0;
    end else if (swap[0]) begin
      shadow_free <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------

  logic params_load;

  assign params_load = shadow_load && (shadow_tap == 4'd8);

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column

    logic shadow_clock;
    logic params_clock;
    logic active_clock;
    logic sample_clock;
    logic partial_clock;
    logic product_clock;
    logic tree_clock;
    logic sum_clock;

    dce_clock_gate shadow_gate (
      .clock       (clock),
      .enable      (shadow_load | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (shadow_clock)
    );

    dce_clock_gate params_gate (
      .clock       (clock),
      .enable      (params_load | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (params_clock)
    );

    dce_clock_gate active_gate (
      .clock       (clock),
      .enable      (swap[c] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (active_clock)
    );

    dce_clock_gate sample_gate (
      .clock       (clock),
      .enable      (column_valid[3][c] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (sample_clock)
    );

    dce_clock_gate partial_gate (
      .clock       (clock),
      .enable      (column_valid[4][c] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (partial_clock)
    );

    dce_clock_gate product_gate (
      .clock       (clock),
      .enable      (column_valid[5][c] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (product_clock)
    );

    dce_clock_gate tree_gate (
      .clock       (clock),
      .enable      (column_valid[6][c] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (tree_clock)
    );

    dce_clock_gate sum_gate (
      .clock       (clock),
      .enable      (column_valid[7][c] | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (sum_clock)
    );

    // weights and parameters
    logic [63:0] shadow_weights;
    logic [63:0] active_weights;
    logic [15:0] scale;
    logic [4:0]  shift;

    always_ff @(posedge shadow_clock) begin
      shadow_weights <= entry_weights[shadow_tap][64*c +: 64];
    end

    always_ff @(posedge params_clock) begin
      scale <= entry_params[c][15:0];
      shift <= entry_params[c][20:16];
    end

    always_ff @(posedge active_clock) begin
      active_weights <= shadow_weights;
    end

    assign requant_scale[16*c +: 16] = scale;
    assign requant_shift[5*c +: 5]   = shift;

    // sample copy (edge 4)
    logic [63:0] column_sample;

    always_ff @(posedge sample_clock) begin
      column_sample <= sample;
    end

    // multipliers (edges 5 and 6)
    logic [15:0] partial_sum   [8];
    logic [15:0] partial_carry [8];
    logic [15:0] product       [8];

    always_ff @(posedge partial_clock) begin
      for (int m = 0; m < 8; m++) begin
        {partial_carry[m], partial_sum[m]} <= multiply(column_sample[8*m +: 8], active_weights[8*m +: 8]);
      end
    end

    always_ff @(posedge product_clock) begin
      for (int m = 0; m < 8; m++) begin
        product[m] <= partial_sum[m] + partial_carry[m];
      end
    end

    // adder tree (edges 7 and 8)
    logic [18:0] tree_row [8];
    logic [37:0] level1 [2];
    logic [37:0] level2 [2];
    logic [37:0] level3;
    logic [37:0] level4;

    always_comb begin
      for (int m = 0; m < 8; m++) begin
        tree_row[m] = {{3{product[m][15]}}, product[m]};
      end
      level1[0] = compress19(tree_row[0], tree_row[1], tree_row[2]);
      level1[1] = compress19(tree_row[3], tree_row[4], tree_row[5]);
      level2[0] = compress19(level1[0][18:0], level1[0][37:19], level1[1][18:0]);
      level2[1] = compress19(level1[1][37:19], tree_row[6], tree_row[7]);
      level3    = compress19(level2[0][18:0], level2[0][37:19], level2[1][18:0]);
      level4    = compress19(level3[18:0], level3[37:19], level2[1][37:19]);
    end

    logic [18:0] tree_sum;
    logic [18:0] tree_carry;
    logic [18:0] total;

    always_ff @(posedge tree_clock) begin
      tree_sum   <= level4[18:0];
      tree_carry <= level4[37:19];
    end

    always_ff @(posedge sum_clock) begin
      total <= tree_sum + tree_carry;
    end

    assign column_sum[24*c +: 24] = {{5{total[18]}}, total};

  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clock) begin
    if (reset_n) begin
      assert (!(wgt_wr_valid && (wgt_wr_tap < 4'd9) && entry_valid[wgt_wr_tap])) else $error("weight write into a valid store entry");
      assert (!(wgt_wr_valid && (wgt_wr_tap > 4'd8))) else $error("weight write to a tap beyond 8");
      assert (!(shadow_load && !shadow_free)) else $error("shadow load while the shadow holds unused weights");
      assert (!(shadow_load && (shadow_tap < 4'd9) && !entry_valid[shadow_tap])) else $error("shadow load from an empty store entry");
      assert (!(swap[0] && shadow_free)) else $error("weight swap with an empty shadow");
    end
  end

endmodule
