// ============================================================================
// error_responses_logic.sv : logic that the error-response ECO inserts
// ============================================================================

// Inputs that end in _n come from the QN pins of the layout's flops, so they
// carry the inverted register value. Bits 5r+4 to 5r of a held bound
// belong to region r, and bits 5k+4 to 5k of a copy bound to copy k. The
// module is the patched RTL of dce_seq and dce_config for the cells between
// those flops, and the equivalence check proves the result against that
// RTL.
module dce_eco_logic (
  // fill command of the sequencer
  input  logic [19:0] held_x0_n,
  input  logic [19:0] held_x1_n,
  input  logic [19:0] held_y0_n,
  input  logic [19:0] held_y1_n,
  input  logic [3:0] held_empty_n,
  input  logic       held_quadrant_mode_n,
  input  logic [1:0] fill_region_n,
  input  logic [4:0] fill_origin_x,
  input  logic [4:0] fill_origin_y,
  output logic [4:0] fill_x0,
  output logic [4:0] fill_x1,
  output logic [4:0] fill_y0,
  output logic [4:0] fill_y1,
  output logic       fill_empty,

  // stage C of the sequencer
  input  logic [4:0] c_wx_n,
  input  logic [4:0] c_wy_n,
  input  logic       c_copy_n,
  input  logic [3:0] c_mask_n,
  input  logic [9:0] copy_fill_x0_n,
  input  logic [9:0] copy_fill_x1_n,
  input  logic [9:0] copy_fill_y0_n,
  input  logic [9:0] copy_fill_y1_n,
  input  logic [1:0] copy_fill_empty_n,
  input  logic [3:0] bank_enable_window,
  input  logic       single_window,
  output logic [3:0] bank_enable,
  output logic       single,

  // completions of the configuration slave
  input  logic [1:0] done_gray_late_n,
  input  logic [1:0] done_gray_later_n,
  input  logic [1:0] done_gray_seen_n,
  input  logic [1:0] error_gray_late_n,
  input  logic [1:0] error_gray_seen_n,
  input  logic       completions_kept_window,
  input  logic       core_reset_reported_n,
  input  logic       core_reset_reported_late_n,
  output logic       core_reset_reported_late_next,
  output logic [1:0] done_gray_later_next,
  output logic [1:0] error_gray_taken_n,
  output logic       completions_kept
);

  // --------------------------------------------------------------------------
  // Fill bounds from the origin
  // --------------------------------------------------------------------------

  logic [1:0] region;

  always_comb begin
    region     = held_quadrant_mode_n ? 2'd0 : ~fill_region_n;
    fill_x0    = ~held_x0_n[5*region +: 5] - fill_origin_x;
    fill_x1    = ~held_x1_n[5*region +: 5] - fill_origin_x;
    fill_y0    = ~held_y0_n[5*region +: 5] - fill_origin_y;
    fill_y1    = ~held_y1_n[5*region +: 5] - fill_origin_y;
    fill_empty = ~held_empty_n[region];
  end

  // --------------------------------------------------------------------------
  // Fill test at stage C
  // --------------------------------------------------------------------------

  logic [5:0] wx;
  logic [5:0] wy;
  logic [5:0] x0;
  logic [5:0] x1;
  logic [5:0] y0;
  logic [5:0] y1;
  logic [3:0] mask;
  logic [3:0] filled;
  logic       empty;
  logic       miss;

  always_comb begin
    wx     = {1'b0, ~c_wx_n};
    wy     = {1'b0, ~c_wy_n};
    x0     = {1'b0, ~copy_fill_x0_n[5*(!c_copy_n) +: 5]};
    x1     = {1'b0, ~copy_fill_x1_n[5*(!c_copy_n) +: 5]};
    y0     = {1'b0, ~copy_fill_y0_n[5*(!c_copy_n) +: 5]};
    y1     = {1'b0, ~copy_fill_y1_n[5*(!c_copy_n) +: 5]};
    empty  = !copy_fill_empty_n[!c_copy_n];
    mask   = ~c_mask_n;
    filled = {(wx + 6'd1 >= x0) && (wx + 6'd1 <= x1) && (wy + 6'd1 >= y0) && (wy + 6'd1 <= y1),
              (wx >= x0) && (wx <= x1) && (wy + 6'd1 >= y0) && (wy + 6'd1 <= y1),
              (wx + 6'd1 >= x0) && (wx + 6'd1 <= x1) && (wy >= y0) && (wy <= y1),
              (wx >= x0) && (wx <= x1) && (wy >= y0) && (wy <= y1)};
    miss   = empty ? (|mask) : (|(mask & ~filled));
    bank_enable = miss ? 4'b0000 : bank_enable_window;
    single      = single_window || miss;
  end

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------

  always_comb begin
    core_reset_reported_late_next = !core_reset_reported_n;
    done_gray_later_next          = ~done_gray_late_n;
    completions_kept              = completions_kept_window && core_reset_reported_n && core_reset_reported_late_n;
    error_gray_taken_n            = ((done_gray_seen_n != done_gray_later_n) || !completions_kept) ? error_gray_late_n : error_gray_seen_n;
  end

endmodule
