// ============================================================================
// dce_bbox.sv : sample bounding box and window decision
// ============================================================================

module dce_bbox (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         unit_clock_enable,

  input  logic         job_start,
  input  logic [8:0]   width_tiles_m1,
  input  logic [8:0]   height_tiles_m1,

  input  logic         box_beat_valid,
  input  logic [127:0] box_beat_data,
  input  logic         box_tile_start,
  output logic         box_next_ready,

  output logic         box_valid,
  input  logic         box_take,
  output logic         box_quadrant_mode,
  output logic [51:0]  box_origin_x,
  output logic [51:0]  box_origin_y,
  output logic [51:0]  box_fill_x0,
  output logic [51:0]  box_fill_x1,
  output logic [51:0]  box_fill_y0,
  output logic [51:0]  box_fill_y1,
  output logic [3:0]   box_fill_empty
);

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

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

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic signed [12:0] COORD_MAX = 13'sh0FFF;
  localparam logic signed [12:0] COORD_MIN = -13'sh1000;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clock;
  logic gate_open;
  logic busy;
  logic stage_any_valid;

  always_ff @(posedge unit_clock) begin
    gate_open <= box_tile_start || busy || stage_any_valid;
  end

  dce_clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_open || !reset_n),
    .scan_en     (scan_en),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // Beat order counters
  // ==========================================================================

  logic       beat_half;
  logic [2:0] beat_row;
  logic [1:0] tap_col;
  logic [1:0] tap_row;
  logic [8:0] tile_x;
  logic [8:0] tile_y;
  logic       beat_first;
  logic       beat_last;
  logic       tile_done;

  assign beat_first = (tap_row == 2'd0) && (tap_col == 2'd0) && (beat_row == 3'd0) && !beat_half;
  assign beat_last  = (tap_row == 2'd2) && (tap_col == 2'd2) && (beat_row == 3'd7) && beat_half;

  always_ff @(posedge unit_clock) begin
    if (!reset_n || job_start) begin
      beat_half <= 1'b0;
      beat_row  <= 3'd0;
      tap_col   <= 2'd0;
      tap_row   <= 2'd0;
    end else if (box_beat_valid) begin
      beat_half <= !beat_half;
      if (beat_half) begin
        beat_row <= beat_row + 3'd1;
        if (beat_row == 3'd7) begin
          if (tap_col == 2'd2) begin
            tap_col <= 2'd0;
            tap_row <= (tap_row == 2'd2) ? 2'd0 : tap_row + 2'd1;
          end else begin
            tap_col <= tap_col + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n || job_start) begin
      tile_x <= 9'd0;
      tile_y <= 9'd0;
    end else if (tile_done) begin
      if (tile_x == width_tiles_m1) begin
        tile_x <= 9'd0;
        tile_y <= tile_y + 9'd1;
      end else begin
        tile_x <= tile_x + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Stage 1: integer sample positions
  // ==========================================================================

  logic                     stage1_valid;
  logic                     stage1_first;
  logic                     stage1_last;
  logic [1:0]               stage1_quadrant;
  logic signed [12:0]       stage1_x [4];
  logic signed [12:0]       stage1_y [4];
  logic signed [12:0]       base_x [4];
  logic signed [12:0]       base_y;
  logic signed [12:0]       offset_x [4];
  logic signed [12:0]       offset_y [4];

  always_comb begin
    base_y = $signed({1'b0, tile_y, beat_row}) + $signed({11'd0, tap_row}) - 13'sd1;
    for (int p = 0; p < 4; p++) begin
      base_x[p]   = $signed({1'b0, tile_x, 3'd0}) + $signed({10'd0, beat_half, 2'(p)}) + $signed({11'd0, tap_col}) - 13'sd1;
      offset_x[p] = 13'(signed'(box_beat_data[32*p+15 -: 8]));
      offset_y[p] = 13'(signed'(box_beat_data[32*p+31 -: 8]));
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= box_beat_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    stage1_first    <= beat_first;
    stage1_last     <= beat_last;
    stage1_quadrant <= {beat_row[2], beat_half};
    for (int p = 0; p < 4; p++) begin
      stage1_x[p] <= base_x[p] + offset_x[p];
      stage1_y[p] <= base_y + offset_y[p];
    end
  end

  // ==========================================================================
  // Stage 2: live samples
  // ==========================================================================

  logic                     stage2_valid;
  logic                     stage2_first;
  logic                     stage2_last;
  logic [1:0]               stage2_quadrant;
  logic [3:0]               stage2_live;
  logic signed [12:0]       stage2_x [4];
  logic signed [12:0]       stage2_y [4];
  logic signed [12:0]       last_x;
  logic signed [12:0]       last_y;

  assign last_x = $signed({1'b0, width_tiles_m1, 3'b111});
  assign last_y = $signed({1'b0, height_tiles_m1, 3'b111});

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // A sample is live when x0 or x0 + 1 and y0 or y0 + 1 lie inside the image
  always_ff @(posedge gated_clock) begin
    stage2_first    <= stage1_first;
    stage2_last     <= stage1_last;
    stage2_quadrant <= stage1_quadrant;
    for (int p = 0; p < 4; p++) begin
      stage2_live[p] <= (stage1_x[p] >= -13'sd1) && (stage1_x[p] <= last_x)
                     && (stage1_y[p] >= -13'sd1) && (stage1_y[p] <= last_y);
      stage2_x[p]    <= stage1_x[p];
      stage2_y[p]    <= stage1_y[p];
    end
  end

  // ==========================================================================
  // Stage 3: pair reduction
  // ==========================================================================

  logic                     stage3_valid;
  logic                     stage3_first;
  logic                     stage3_last;
  logic [1:0]               stage3_quadrant;
  logic [1:0]               stage3_live;
  logic signed [12:0]       stage3_min_x [2];
  logic signed [12:0]       stage3_max_x [2];
  logic signed [12:0]       stage3_min_y [2];
  logic signed [12:0]       stage3_max_y [2];
  logic signed [12:0]       masked_min_x [4];
  logic signed [12:0]       masked_max_x [4];
  logic signed [12:0]       masked_min_y [4];
  logic signed [12:0]       masked_max_y [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      masked_min_x[p] = stage2_live[p] ? stage2_x[p] : COORD_MAX;
      masked_max_x[p] = stage2_live[p] ? stage2_x[p] : COORD_MIN;
      masked_min_y[p] = stage2_live[p] ? stage2_y[p] : COORD_MAX;
      masked_max_y[p] = stage2_live[p] ? stage2_y[p] : COORD_MIN;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    stage3_first    <= stage2_first;
    stage3_last     <= stage2_last;
    stage3_quadrant <= stage2_quadrant;
    for (int h = 0; h < 2; h++) begin
      stage3_live[h]  <= stage2_live[2*h] || stage2_live[2*h+1];
      stage3_min_x[h] <= (masked_min_x[2*h] < masked_min_x[2*h+1]) ? masked_min_x[2*h] : masked_min_x[2*h+1];
      stage3_max_x[h] <= (masked_max_x[2*h] > masked_max_x[2*h+1]) ? masked_max_x[2*h] : masked_max_x[2*h+1];
      stage3_min_y[h] <= (masked_min_y[2*h] < masked_min_y[2*h+1]) ? masked_min_y[2*h] : masked_min_y[2*h+1];
      stage3_max_y[h] <= (masked_max_y[2*h] > masked_max_y[2*h+1]) ? masked_max_y[2*h] : masked_max_y[2*h+1];
    end
  end

  // ==========================================================================
  // Stage 4: beat reduction
  // ==========================================================================

  logic                     stage4_valid;
  logic                     stage4_first;
  logic                     stage4_last;
  logic [1:0]               stage4_quadrant;
  logic                     stage4_live;
  logic signed [12:0]       stage4_min_x;
  logic signed [12:0]       stage4_max_x;
  logic signed [12:0]       stage4_min_y;
  logic signed [12:0]       stage4_max_y;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    stage4_first    <= stage3_first;
    stage4_last     <= stage3_last;
    stage4_quadrant <= stage3_quadrant;
    stage4_live     <= |stage3_live;
    stage4_min_x    <= (stage3_min_x[0] < stage3_min_x[1]) ? stage3_min_x[0] : stage3_min_x[1];
    stage4_max_x    <= (stage3_max_x[0] > stage3_max_x[1]) ? stage3_max_x[0] : stage3_max_x[1];
    stage4_min_y    <= (stage3_min_y[0] < stage3_min_y[1]) ? stage3_min_y[0] : stage3_min_y[1];
    stage4_max_y    <= (stage3_max_y[0] > stage3_max_y[1]) ? stage3_max_y[0] : stage3_max_y[1];
  end

  // ==========================================================================
  // Running tile and quadrant boxes
  // ==========================================================================

  // Dead samples enter the reduction as COORD_MAX and COORD_MIN, which no live
  // sample reaches. A beat without live samples leaves the boxes unchanged.
  logic                     tile_live;
  logic signed [12:0]       tile_min_x;
  logic signed [12:0]       tile_max_x;
  logic signed [12:0]       tile_min_y;
  logic signed [12:0]       tile_max_y;
  logic [3:0]               quad_live;
  logic signed [12:0]       quad_min_x [4];
  logic signed [12:0]       quad_max_x [4];
  logic signed [12:0]       quad_min_y [4];
  logic signed [12:0]       quad_max_y [4];
  logic                     boxes_complete;

  always_ff @(posedge gated_clock) begin
    if (stage4_valid) begin
      if (stage4_first) begin
        tile_live  <= stage4_live;
        tile_min_x <= stage4_min_x;
        tile_max_x <= stage4_max_x;
        tile_min_y <= stage4_min_y;
        tile_max_y <= stage4_max_y;
      end else begin
        tile_live  <= tile_live || stage4_live;
        tile_min_x <= (stage4_min_x < tile_min_x) ? stage4_min_x : tile_min_x;
        tile_max_x <= (stage4_max_x > tile_max_x) ? stage4_max_x : tile_max_x;
        tile_min_y <= (stage4_min_y < tile_min_y) ? stage4_min_y : tile_min_y;
        tile_max_y <= (stage4_max_y > tile_max_y) ? stage4_max_y : tile_max_y;
      end
      for (int r = 0; r < 4; r++) begin
        if (stage4_first) begin
          quad_live[r]  <= (stage4_quadrant == 2'(r)) && stage4_live;
          quad_min_x[r] <= (stage4_quadrant == 2'(r)) ? stage4_min_x : COORD_MAX;
          quad_max_x[r] <= (stage4_quadrant == 2'(r)) ? stage4_max_x : COORD_MIN;
          quad_min_y[r] <= (stage4_quadrant == 2'(r)) ? stage4_min_y : COORD_MAX;
          quad_max_y[r] <= (stage4_quadrant == 2'(r)) ? stage4_max_y : COORD_MIN;
        end else if (stage4_quadrant == 2'(r)) begin
          quad_live[r]  <= quad_live[r] || stage4_live;
          quad_min_x[r] <= (stage4_min_x < quad_min_x[r]) ? stage4_min_x : quad_min_x[r];
          quad_max_x[r] <= (stage4_max_x > quad_max_x[r]) ? stage4_max_x : quad_max_x[r];
          quad_min_y[r] <= (stage4_min_y < quad_min_y[r]) ? stage4_min_y : quad_min_y[r];
          quad_max_y[r] <= (stage4_max_y > quad_max_y[r]) ? stage4_max_y : quad_max_y[r];
        end
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      boxes_complete <= 1'b0;
    end else begin
      boxes_complete <= stage4_valid && stage4_last;
    end
  end

  // ==========================================================================
  // Decision 1: mode and upper bounds
  // ==========================================================================

  logic                     decide1_valid;
  logic                     decide1_normal;
  logic                     decide1_tile_live;
  logic signed [12:0]       tile_span_x;
  logic signed [12:0]       tile_span_y;
  logic signed [12:0]       decide1_tile_end_x;
  logic signed [12:0]       decide1_tile_end_y;
  logic signed [12:0]       decide1_quad_end_x [4];
  logic signed [12:0]       decide1_quad_end_y [4];
  logic signed [12:0]       decide1_quad_limit_x [4];
  logic signed [12:0]       decide1_quad_limit_y [4];

  assign tile_span_x = tile_max_x - tile_min_x;
  assign tile_span_y = tile_max_y - tile_min_y;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      decide1_valid <= 1'b0;
    end else begin
      decide1_valid <= boxes_complete;
    end
  end

  // Normal mode: span + 2 <= 32 on both axes
  always_ff @(posedge gated_clock) begin
    decide1_tile_live  <= tile_live;
    decide1_normal     <= !tile_live || ((tile_span_x <= 13'sd30) && (tile_span_y <= 13'sd30));
    decide1_tile_end_x <= tile_max_x + 13'sd1;
    decide1_tile_end_y <= tile_max_y + 13'sd1;
    for (int r = 0; r < 4; r++) begin
      decide1_quad_end_x[r]   <= quad_max_x[r] + 13'sd1;
      decide1_quad_end_y[r]   <= quad_max_y[r] + 13'sd1;
      decide1_quad_limit_x[r] <= quad_min_x[r] + 13'sd31;
      decide1_quad_limit_y[r] <= quad_min_y[r] + 13'sd31;
    end
  end

  // ==========================================================================
  // Decision 2: origins and unclipped regions
  // ==========================================================================

  logic                     decide2_valid;
  logic                     decide2_quadrant_mode;
  logic [3:0]               decide2_empty;
  logic signed [12:0]       decide2_origin_x [4];
  logic signed [12:0]       decide2_origin_y [4];
  logic signed [12:0]       decide2_end_x [4];
  logic signed [12:0]       decide2_end_y [4];
  logic                     region_empty [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      region_empty[r] = decide1_normal ? !decide1_tile_live : !quad_live[r];
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      decide2_valid <= 1'b0;
    end else begin
      decide2_valid <= decide1_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    decide2_quadrant_mode <= !decide1_normal;
    for (int r = 0; r < 4; r++) begin
      decide2_empty[r] <= region_empty[r];
      if (region_empty[r]) begin
        decide2_origin_x[r] <= 13'sd0;
        decide2_origin_y[r] <= 13'sd0;
        decide2_end_x[r]    <= 13'sd0;
        decide2_end_y[r]    <= 13'sd0;
      end else if (decide1_normal) begin
        decide2_origin_x[r] <= tile_min_x;
        decide2_origin_y[r] <= tile_min_y;
        decide2_end_x[r]    <= decide1_tile_end_x;
        decide2_end_y[r]    <= decide1_tile_end_y;
      end else begin
        decide2_origin_x[r] <= quad_min_x[r];
        decide2_origin_y[r] <= quad_min_y[r];
        decide2_end_x[r]    <= (decide1_quad_end_x[r] < decide1_quad_limit_x[r]) ? decide1_quad_end_x[r] : decide1_quad_limit_x[r];
        decide2_end_y[r]    <= (decide1_quad_end_y[r] < decide1_quad_limit_y[r]) ? decide1_quad_end_y[r] : decide1_quad_limit_y[r];
      end
    end
  end

  // ==========================================================================
  // Result register: regions clipped to the image
  // ==========================================================================

  logic result_load;

  assign result_load = decide2_valid;
  assign tile_done   = decide2_valid;

  always_ff @(posedge unit_clock) begin
    if (!reset_n || job_start) begin
      box_valid <= 1'b0;
      busy      <= 1'b0;
    end else begin
      if (result_load) begin
        box_valid <= 1'b1;
      end else if (box_take) begin
        box_valid <= 1'b0;
      end
      if (box_tile_start) begin
        busy <= 1'b1;
      end else if (result_load) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (result_load) begin
      box_quadrant_mode <= decide2_quadrant_mode;
      box_fill_empty    <= decide2_empty;
      for (int r = 0; r < 4; r++) begin
        box_origin_x[13*r +: 13] <= decide2_origin_x[r];
        box_origin_y[13*r +: 13] <= decide2_origin_y[r];
        box_fill_x0[13*r +: 13]  <= (decide2_origin_x[r] < 13'sd0) ? 13'sd0 : decide2_origin_x[r];
        box_fill_y0[13*r +: 13]  <= (decide2_origin_y[r] < 13'sd0) ? 13'sd0 : decide2_origin_y[r];
        box_fill_x1[13*r +: 13]  <= (decide2_end_x[r] > last_x) ? last_x : decide2_end_x[r];
        box_fill_y1[13*r +: 13]  <= (decide2_end_y[r] > last_y) ? last_y : decide2_end_y[r];
      end
    end
  end

  assign stage_any_valid = stage1_valid || stage2_valid || stage3_valid || stage4_valid
                        || boxes_complete || decide1_valid || decide2_valid;
  assign box_next_ready  = !busy && !box_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge unit_clock) begin
    if (reset_n) begin
      assert (!(result_load && box_valid)) else $error("dce_bbox: result register overwritten");
      assert (!(box_beat_valid && !busy)) else $error("dce_bbox: box beat outside a tile read");
      assert (!(box_tile_start && !box_next_ready)) else $error("dce_bbox: tile read started while not ready");
    end
  end

endmodule
