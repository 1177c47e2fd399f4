// ============================================================================
// dce_fetch.sv : AXI4 read master and fetch buffers
// ============================================================================

module dce_fetch #(
  parameter int COLUMNS = 4
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         unit_clock_enable,

  // Running job
  input  logic         job_start,
  input  logic [8:0]   width_tiles_m1,
  input  logic [8:0]   height_tiles_m1,
  input  logic [4:0]   in_ch_m1,
  input  logic [7:0]   out_ch_m1,
  input  logic [31:4]  input_base,
  input  logic [31:4]  offset_base,
  input  logic [31:4]  weight_base,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Box stream
  input  logic         box_next_ready,
  output logic         box_tile_start,
  output logic         box_beat_valid,
  output logic [127:0] box_beat_data,

  // Sampler offsets
  output logic         ofs_valid,
  output logic [127:0] ofs_data,
  input  logic         ofs_pop,

  // Weight store
  output logic         wgt_wr_valid,
  output logic [3:0]   wgt_wr_tap,
  output logic [2:0]   wgt_wr_beat,
  output logic [127:0] wgt_wr_data,
  input  logic         wgt_release,
  input  logic [3:0]   wgt_release_tap,

  // Halo fills
  input  logic         fill_cmd_valid,
  output logic         fill_cmd_ready,
  input  logic         fill_cmd_copy,
  input  logic [1:0]   fill_cmd_group,
  input  logic [12:0]  fill_cmd_origin_x,
  input  logic [12:0]  fill_cmd_origin_y,
  input  logic [12:0]  fill_cmd_x0,
  input  logic [12:0]  fill_cmd_x1,
  input  logic [12:0]  fill_cmd_y0,
  input  logic [12:0]  fill_cmd_y1,
  input  logic         fill_cmd_empty,
  output logic         fill_done,
  output logic         fill_done_copy,
  output logic         fill_write_copy,
  output logic         fill_write_row_parity,
  output logic [1:0]   fill_write_enable,
  output logic [15:0]  fill_write_address,
  output logic [127:0] fill_write_data,

  // Single reads
  input  logic         single_req_valid,
  output logic         single_req_ready,
  input  logic [12:0]  single_req_x0,
  input  logic [12:0]  single_req_y0,
  input  logic [1:0]   single_req_group,
  input  logic [3:0]   single_req_mask,
  output logic         single_rsp_valid,
  output logic [63:0]  single_rsp_a,
  output logic [63:0]  single_rsp_b,
  output logic [63:0]  single_rsp_c,
  output logic [63:0]  single_rsp_d,

  output logic         rresp_error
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

  localparam int TAP_BEATS    = (COLUMNS + 1) / 2;
  localparam int PARAM_BEATS  = (COLUMNS + 3) / 4;
  localparam int RECORD_BEATS = 9 * TAP_BEATS;
  localparam int OFS_DEPTH    = 48;
  localparam int BULK_CAP     = 64;
  localparam int TAG_DEPTH    = 48;
  localparam int TAG_INFO     = 15;
  localparam int TAG_POINTER  = $clog2(TAG_DEPTH);

  localparam logic [TAG_POINTER-1:0] TAG_LAST = TAG_POINTER'(TAG_DEPTH - 1);

  localparam logic [2:0] STREAM_BOX    = 3'd0;
  localparam logic [2:0] STREAM_OFFSET = 3'd1;
  localparam logic [2:0] STREAM_WEIGHT = 3'd2;
  localparam logic [2:0] STREAM_SINGLE = 3'd3;
  localparam logic [2:0] STREAM_HALO   = 3'd4;

  typedef struct packed {
    logic [2:0]          stream;
    logic [TAG_INFO-1:0] info;
  } tag_t;

  // Words to the next 4 KB boundary, 1 to 256
  function automatic logic [8:0] boundary_words(input logic [7:0] word_low);
    boundary_words = 9'd256 - {1'b0, word_low};
  endfunction

  // ==========================================================================
  // Job geometry
  // ==========================================================================

  logic        setup_busy;
  logic        constants_ready;
  logic [3:0]  setup_count;
  logic [9:0]  setup_multiplier;
  logic [18:0] setup_multiplicand;
  logic [18:0] plane_tiles;
  logic [9:0]  width_tiles;
  logic [9:0]  height_tiles;
  logic [1:0]  group_last;
  logic [27:0] ofs_row_words;
  logic [27:0] ofs_quad_row_words;
  logic [27:0] ofs_tile_row_words;
  logic [27:0] ofs_tap_words;
  logic [27:0] in_row_words;
  logic [27:0] in_plane_words;
  logic [27:0] param_words;
  logic [27:0] column_group_words;

  assign width_tiles        = {1'b0, width_tiles_m1} + 10'd1;
  assign height_tiles       = {1'b0, height_tiles_m1} + 10'd1;
  assign group_last         = 2'(in_ch_m1 / 5'd8);
  assign ofs_row_words      = 28'(width_tiles) << 1;
  assign ofs_quad_row_words = 28'(width_tiles) << 3;
  assign ofs_tile_row_words = 28'(width_tiles) << 4;
  assign in_row_words       = 28'(width_tiles) << 2;
  assign ofs_tap_words      = 28'(plane_tiles) << 4;
  assign in_plane_words     = 28'(plane_tiles) << 5;
  assign param_words        = 28'(RECORD_BEATS) * (28'(group_last) + 28'd1);
  assign column_group_words = param_words + 28'(PARAM_BEATS);

  // Tiles per plane by shift and add, once per job
  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      setup_busy      <= 1'b0;
      constants_ready <= 1'b0;
    end else if (job_start) begin
      setup_busy      <= 1'b1;
      constants_ready <= 1'b0;
    end else if (setup_busy && setup_count == 4'd9) begin
      setup_busy      <= 1'b0;
      constants_ready <= 1'b1;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (job_start) begin
      setup_count        <= 4'd0;
      setup_multiplier   <= height_tiles;
      setup_multiplicand <= 19'(width_tiles);
      plane_tiles        <= 19'd0;
    end else if (setup_busy) begin
      setup_count        <= setup_count + 4'd1;
      setup_multiplier   <= setup_multiplier >> 1;
      setup_multiplicand <= setup_multiplicand << 1;
      if (setup_multiplier[0]) begin
        plane_tiles <= plane_tiles + setup_multiplicand;
      end
    end
  end

  // ==========================================================================
  // Read-address grant
  // ==========================================================================

  logic        request_weight;
  logic        request_offset;
  logic        request_single;
  logic        request_halo;
  logic        request_box;
  logic        grant_allowed;
  logic        grant_weight;
  logic        grant_offset;
  logic        grant_single;
  logic        grant_halo;
  logic        grant_box;
  logic        grant_any;
  logic [27:0] grant_address;
  logic [3:0]  grant_len_m1;
  tag_t        grant_tag;
  logic [6:0]  bulk_room;
  logic [6:0]  tag_count;
  logic        ar_stage_valid;

  assign grant_allowed = !ar_stage_valid && (tag_count != 7'(TAG_DEPTH));
  assign grant_weight  = grant_allowed && request_weight;
  assign grant_offset  = grant_allowed && request_offset && !request_weight;
  assign grant_single  = grant_allowed && request_single && !request_weight && !request_offset;
  assign grant_halo    = grant_allowed && request_halo && !request_weight && !request_offset && !request_single;
  assign grant_box     = grant_allowed && request_box && !request_weight && !request_offset && !request_single && !request_halo;
  assign grant_any     = grant_weight || grant_offset || grant_single || grant_halo || grant_box;

  // ==========================================================================
  // Weight stream
  // ==========================================================================

  logic        weight_active;
  logic [27:0] weight_address;
  logic [27:0] weight_group_base;
  logic [27:0] weight_column_base;
  logic [8:0]  weight_column_channel;
  logic [1:0]  weight_group;
  logic [8:0]  weight_tile_x;
  logic [8:0]  weight_tile_y;
  logic [3:0]  weight_tap;
  logic [2:0]  weight_remaining;
  logic [2:0]  weight_beat;
  logic        weight_params;
  logic        weight_reserved;
  logic [8:0]  weight_free;
  logic [2:0]  weight_len;
  logic [TAG_INFO-1:0] weight_info;
  logic        weight_phase_end;
  logic        weight_column_last;
  logic        weight_tile_last;

  assign weight_len         = (9'(weight_remaining) <= boundary_words(weight_address[7:0])) ? weight_remaining
                                                                                     : 3'(boundary_words(weight_address[7:0]));
  assign weight_phase_end   = (weight_len == weight_remaining);
  assign weight_column_last = (weight_column_channel + 9'(COLUMNS)) > {1'b0, out_ch_m1};
  assign weight_tile_last   = (weight_tile_x == width_tiles_m1) && (weight_tile_y == height_tiles_m1);
  assign request_weight     = weight_active && constants_ready && (weight_reserved || weight_free[weight_tap]);
  assign weight_info        = TAG_INFO'({weight_tap, weight_beat});

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      weight_active <= 1'b0;
      weight_free   <= 9'h1FF;
    end else if (job_start) begin
      weight_active         <= 1'b1;
      weight_free           <= 9'h1FF;
      weight_address        <= weight_base;
      weight_group_base     <= weight_base;
      weight_column_base    <= weight_base;
      weight_column_channel <= 9'd0;
      weight_group          <= 2'd0;
      weight_tile_x         <= 9'd0;
      weight_tile_y         <= 9'd0;
      weight_tap            <= 4'd0;
      weight_remaining      <= 3'(TAP_BEATS);
      weight_beat           <= 3'd0;
      weight_params         <= 1'b0;
      weight_reserved       <= 1'b0;
    end else begin
      if (wgt_release) begin
        weight_free[wgt_release_tap] <= 1'b1;
      end
      if (grant_weight) begin
        if (!weight_reserved) begin
          weight_free[weight_tap] <= 1'b0;
        end
        weight_address   <= weight_address + 28'(weight_len);
        weight_remaining <= weight_remaining - weight_len;
        weight_beat      <= weight_beat + weight_len;
        weight_reserved  <= 1'b1;
        if (weight_phase_end) begin
          if (!weight_params && weight_tap != 4'd8) begin
            weight_tap       <= weight_tap + 4'd1;
            weight_remaining <= 3'(TAP_BEATS);
            weight_beat      <= 3'd0;
            weight_reserved  <= 1'b0;
          end else if (!weight_params) begin
            weight_params    <= 1'b1;
            weight_address   <= weight_column_base + param_words;
            weight_remaining <= 3'(PARAM_BEATS);
            weight_beat      <= 3'(TAP_BEATS);
          end else begin
            weight_params    <= 1'b0;
            weight_tap       <= 4'd0;
            weight_remaining <= 3'(TAP_BEATS);
            weight_beat      <= 3'd0;
            weight_reserved  <= 1'b0;
            if (weight_group != group_last) begin
              weight_group      <= weight_group + 2'd1;
              weight_group_base <= weight_group_base + 28'(RECORD_BEATS);
              weight_address    <= weight_group_base + 28'(RECORD_BEATS);
            end else if (!weight_column_last) begin
              weight_group          <= 2'd0;
              weight_column_channel <= weight_column_channel + 9'(COLUMNS);
              weight_column_base    <= weight_column_base + column_group_words;
              weight_group_base     <= weight_column_base + column_group_words;
              weight_address        <= weight_column_base + column_group_words;
            end else begin
              weight_group          <= 2'd0;
              weight_column_channel <= 9'd0;
              weight_column_base    <= weight_base;
              weight_group_base     <= weight_base;
              weight_address        <= weight_base;
              if (weight_tile_last) begin
                weight_active <= 1'b0;
              end
              if (weight_tile_x == width_tiles_m1) begin
                weight_tile_x <= 9'd0;
                weight_tile_y <= weight_tile_y + 9'd1;
              end else begin
                weight_tile_x <= weight_tile_x + 9'd1;
              end
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sampler offset stream
  // ==========================================================================

  logic        offset_active;
  logic [27:0] offset_address;
  logic [27:0] offset_tap_base;
  logic [27:0] offset_tile_base;
  logic [27:0] offset_tile_row_base;
  logic [27:0] offset_quad_next;
  logic [1:0]  offset_row;
  logic [3:0]  offset_tap;
  logic [1:0]  offset_quadrant;
  logic [1:0]  offset_group;
  logic [8:0]  offset_column_channel;
  logic [8:0]  offset_tile_x;
  logic [8:0]  offset_tile_y;
  logic [5:0]  offset_reserved;
  logic [1:0]  offset_quadrant_next;
  logic        offset_column_last;

  assign offset_quadrant_next = offset_quadrant + 2'd1;
  assign offset_quad_next     = offset_tile_base + (offset_quadrant_next[1] ? ofs_quad_row_words : 28'd0) + 28'(offset_quadrant_next[0]);
  assign offset_column_last   = (offset_column_channel + 9'(COLUMNS)) > {1'b0, out_ch_m1};
  assign request_offset       = offset_active && constants_ready && (offset_reserved != 6'(OFS_DEPTH));

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      offset_active <= 1'b0;
    end else if (job_start) begin
      offset_active         <= 1'b1;
      offset_address        <= offset_base;
      offset_tap_base       <= offset_base;
      offset_tile_base      <= offset_base;
      offset_tile_row_base  <= offset_base;
      offset_row            <= 2'd0;
      offset_tap            <= 4'd0;
      offset_quadrant       <= 2'd0;
      offset_group          <= 2'd0;
      offset_column_channel <= 9'd0;
      offset_tile_x         <= 9'd0;
      offset_tile_y         <= 9'd0;
    end else if (grant_offset) begin
      offset_row <= offset_row + 2'd1;
      if (offset_row != 2'd3) begin
        offset_address <= offset_address + ofs_row_words;
      end else if (offset_tap != 4'd8) begin
        offset_tap      <= offset_tap + 4'd1;
        offset_tap_base <= offset_tap_base + ofs_tap_words;
        offset_address  <= offset_tap_base + ofs_tap_words;
      end else if (offset_quadrant != 2'd3) begin
        offset_tap      <= 4'd0;
        offset_quadrant <= offset_quadrant_next;
        offset_tap_base <= offset_quad_next;
        offset_address  <= offset_quad_next;
      end else begin
        offset_tap      <= 4'd0;
        offset_quadrant <= 2'd0;
        offset_tap_base <= offset_tile_base;
        offset_address  <= offset_tile_base;
        if (offset_group != group_last) begin
          offset_group <= offset_group + 2'd1;
        end else if (!offset_column_last) begin
          offset_group          <= 2'd0;
          offset_column_channel <= offset_column_channel + 9'(COLUMNS);
        end else begin
          offset_group          <= 2'd0;
          offset_column_channel <= 9'd0;
          if (offset_tile_x != width_tiles_m1) begin
            offset_tile_x    <= offset_tile_x + 9'd1;
            offset_tile_base <= offset_tile_base + 28'd2;
            offset_tap_base  <= offset_tile_base + 28'd2;
            offset_address   <= offset_tile_base + 28'd2;
          end else begin
            offset_tile_x        <= 9'd0;
            offset_tile_y        <= offset_tile_y + 9'd1;
            offset_tile_row_base <= offset_tile_row_base + ofs_tile_row_words;
            offset_tile_base     <= offset_tile_row_base + ofs_tile_row_words;
            offset_tap_base      <= offset_tile_row_base + ofs_tile_row_words;
            offset_address       <= offset_tile_row_base + ofs_tile_row_words;
            if (offset_tile_y == height_tiles_m1) begin
              offset_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Box stream
  // ==========================================================================

  logic        box_active;
  logic        box_reading;
  logic [27:0] box_address;
  logic [27:0] box_row_address;
  logic [27:0] box_tap_base;
  logic [27:0] box_tile_base;
  logic [27:0] box_tile_row_base;
  logic [2:0]  box_row;
  logic [3:0]  box_tap;
  logic [8:0]  box_tile_x;
  logic [8:0]  box_tile_y;
  logic        box_second;
  logic        box_split;
  logic [1:0]  box_len;

  // A row of one tap is two beats, which cross 4 KB when OFFSET_BASE is odd
  assign box_split   = !box_second && (box_address[7:0] == 8'hFF);
  assign box_len     = (box_second || box_split) ? 2'd1 : 2'd2;
  assign request_box = box_reading && (bulk_room >= 7'(box_len));

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      box_active     <= 1'b0;
      box_reading    <= 1'b0;
      box_tile_start <= 1'b0;
    end else if (job_start) begin
      box_active        <= 1'b1;
      box_reading       <= 1'b0;
      box_tile_start    <= 1'b0;
      box_tile_base     <= offset_base;
      box_tile_row_base <= offset_base;
      box_tile_x        <= 9'd0;
      box_tile_y        <= 9'd0;
    end else begin
      box_tile_start <= 1'b0;
      if (box_active && constants_ready && !box_reading && !box_tile_start && box_next_ready) begin
        box_tile_start  <= 1'b1;
        box_reading     <= 1'b1;
        box_address     <= box_tile_base;
        box_row_address <= box_tile_base;
        box_tap_base    <= box_tile_base;
        box_row         <= 3'd0;
        box_tap         <= 4'd0;
        box_second      <= 1'b0;
      end
      if (grant_box) begin
        if (box_split) begin
          box_second  <= 1'b1;
          box_address <= box_address + 28'd1;
        end else begin
          box_second <= 1'b0;
          box_row    <= box_row + 3'd1;
          if (box_row != 3'd7) begin
            box_row_address <= box_row_address + ofs_row_words;
            box_address     <= box_row_address + ofs_row_words;
          end else if (box_tap != 4'd8) begin
            box_tap         <= box_tap + 4'd1;
            box_tap_base    <= box_tap_base + ofs_tap_words;
            box_row_address <= box_tap_base + ofs_tap_words;
            box_address     <= box_tap_base + ofs_tap_words;
          end else begin
            box_reading <= 1'b0;
            if (box_tile_x != width_tiles_m1) begin
              box_tile_x    <= box_tile_x + 9'd1;
              box_tile_base <= box_tile_base + 28'd2;
            end else begin
              box_tile_x        <= 9'd0;
              box_tile_y        <= box_tile_y + 9'd1;
              box_tile_row_base <= box_tile_row_base + ofs_tile_row_words;
              box_tile_base     <= box_tile_row_base + ofs_tile_row_words;
              if (box_tile_y == height_tiles_m1) begin
                box_active <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Halo fill stream
  // ==========================================================================

  typedef enum logic [2:0] {
    HALO_IDLE,
    HALO_MULTIPLY,
    HALO_SETUP,
    HALO_ROW,
    HALO_CALC,
    HALO_ISSUE
  } halo_state_t;

  halo_state_t halo_state;
  logic        halo_copy;
  logic [12:0] halo_origin_x;
  logic [12:0] halo_origin_y;
  logic [12:0] halo_x0;
  logic [12:0] halo_x1;
  logic [12:0] halo_y;
  logic [12:0] halo_y1;
  logic [27:0] halo_plane_base;
  logic [27:0] halo_row_base;
  logic [27:0] halo_address;
  logic [12:0] halo_even_x;
  logic [4:0]  halo_remaining;
  logic        halo_row_first;
  logic        halo_row_end;
  logic [4:0]  halo_len;
  logic [4:0]  halo_len_next;
  logic [3:0]  halo_count;
  logic [11:0] halo_multiplier;
  logic [21:0] halo_multiplicand;
  logic [21:0] halo_product;
  logic        empty_done_pending;
  logic        empty_done_copy;
  logic        fill_done_from_beat;
  logic        fill_done_from_empty;
  logic [27:0] halo_group_words;
  logic [5:0]  halo_wx_first;
  logic [4:0]  halo_wy;
  logic [TAG_INFO-1:0] halo_info;

  assign halo_group_words = (fill_cmd_group[0] ? in_plane_words : 28'd0) + (fill_cmd_group[1] ? (in_plane_words << 1) : 28'd0);
  assign fill_cmd_ready   = (halo_state == HALO_IDLE) && !empty_done_pending && constants_ready;
  assign request_halo     = (halo_state == HALO_ISSUE) && (bulk_room >= 7'(halo_len));
  assign halo_wx_first    = 6'(halo_even_x - halo_origin_x);
  assign halo_wy          = 5'(halo_y - halo_origin_y);
  assign halo_info        = {halo_wy, halo_wx_first, halo_row_first && halo_x0[0], halo_row_end && !halo_x1[0],
                             halo_copy, halo_row_end && (halo_y == halo_y1)};

  always_comb begin
    halo_len_next = halo_remaining;
    if (halo_len_next > 5'd16) begin
      halo_len_next = 5'd16;
    end
    if (9'(halo_len_next) > boundary_words(halo_address[7:0])) begin
      halo_len_next = 5'(boundary_words(halo_address[7:0]));
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n || job_start) begin
      halo_state         <= HALO_IDLE;
      empty_done_pending <= 1'b0;
    end else begin
      if (fill_done_from_empty) begin
        empty_done_pending <= 1'b0;
      end
      case (halo_state)
        HALO_IDLE: begin
          if (fill_cmd_valid && fill_cmd_ready) begin
            halo_copy         <= fill_cmd_copy;
            halo_origin_x     <= fill_cmd_origin_x;
            halo_origin_y     <= fill_cmd_origin_y;
            halo_x0           <= fill_cmd_x0;
            halo_x1           <= fill_cmd_x1;
            halo_y            <= fill_cmd_y0;
            halo_y1           <= fill_cmd_y1;
            halo_plane_base   <= input_base + halo_group_words;
            halo_count        <= 4'd0;
            halo_multiplier   <= fill_cmd_y0[11:0];
            halo_multiplicand <= 22'(width_tiles);
            halo_product      <= 22'd0;
            if (fill_cmd_empty) begin
              empty_done_pending <= 1'b1;
              empty_done_copy    <= fill_cmd_copy;
            end else begin
              halo_state <= HALO_MULTIPLY;
            end
          end
        end
        HALO_MULTIPLY: begin
          halo_count        <= halo_count + 4'd1;
          halo_multiplier   <= halo_multiplier >> 1;
          halo_multiplicand <= halo_multiplicand << 1;
          if (halo_multiplier[0]) begin
            halo_product <= halo_product + halo_multiplicand;
          end
          if (halo_count == 4'd11) begin
            halo_state <= HALO_SETUP;
          end
        end
        HALO_SETUP: begin
          halo_row_base <= halo_plane_base + (28'(halo_product) << 2);
          halo_state    <= HALO_ROW;
        end
        HALO_ROW: begin
          halo_address   <= halo_row_base + 28'(halo_x0[12:1]);
          halo_even_x    <= {halo_x0[12:1], 1'b0};
          halo_remaining <= 5'(halo_x1[12:1] - halo_x0[12:1]) + 5'd1;
          halo_row_first <= 1'b1;
          halo_state     <= HALO_CALC;
        end
        HALO_CALC: begin
          halo_len     <= halo_len_next;
          halo_row_end <= (halo_len_next == halo_remaining);
          halo_state   <= HALO_ISSUE;
        end
        HALO_ISSUE: begin
          if (grant_halo) begin
            halo_address   <= halo_address + 28'(halo_len);
            halo_even_x    <= halo_even_x + {7'd0, halo_len, 1'b0};
            halo_remaining <= halo_remaining - halo_len;
            halo_row_first <= 1'b0;
            if (!halo_row_end) begin
              halo_state <= HALO_CALC;
            end else if (halo_y == halo_y1) begin
              halo_state <= HALO_IDLE;
            end else begin
              halo_y        <= halo_y + 13'd1;
              halo_row_base <= halo_row_base + in_row_words;
              halo_state    <= HALO_ROW;
            end
          end
        end
        default: halo_state <= HALO_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Single reads
  // ==========================================================================

  typedef enum logic [2:0] {
    SINGLE_IDLE,
    SINGLE_MULTIPLY,
    SINGLE_SETUP,
    SINGLE_CALC,
    SINGLE_ISSUE,
    SINGLE_WAIT
  } single_state_t;

  single_state_t single_state;
  logic [12:0] single_x0;
  logic [3:0]  single_mask;
  logic        single_row_both;
  logic [3:0]  single_todo;
  logic [3:0]  single_todo_next;
  logic [1:0]  single_pick;
  logic [27:0] single_plane_base;
  logic [27:0] single_row_base;
  logic [27:0] single_address;
  logic [3:0]  single_count;
  logic [11:0] single_multiplier;
  logic [21:0] single_multiplicand;
  logic [21:0] single_product;
  logic [4:0]  single_info;
  logic [27:0] single_group_words;
  logic        request_row_first;
  logic        request_row_second;
  logic        request_column_left;
  logic        request_column_right;
  logic [3:0]  request_todo;
  logic [12:1] single_x0_right;
  logic        single_response_now;
  logic        single_empty_response;

  assign request_row_first    = single_req_mask[0] || single_req_mask[1];
  assign request_row_second   = single_req_mask[2] || single_req_mask[3];
  assign request_column_left  = single_req_mask[0] || single_req_mask[2];
  assign request_column_right = single_req_mask[1] || single_req_mask[3];
  assign single_group_words   = (single_req_group[0] ? in_plane_words : 28'd0) + (single_req_group[1] ? (in_plane_words << 1) : 28'd0);
  assign single_x0_right      = single_x0[12:1] + 12'(single_x0[0]);
  assign single_req_ready     = (single_state == SINGLE_IDLE) && constants_ready;
  assign request_single       = (single_state == SINGLE_ISSUE);

  // Beats to read: bit 0 left and bit 1 right column of the first row, bits 2
  // and 3 of the second. With x0 even one beat holds both columns.
  always_comb begin
    if (!single_req_x0[0]) begin
      request_todo = {1'b0, request_row_second && (request_column_left || request_column_right),
                      1'b0, request_row_first && (request_column_left || request_column_right)};
    end else begin
      request_todo = {request_row_second && request_column_right, request_row_second && request_column_left,
                      request_row_first && request_column_right, request_row_first && request_column_left};
    end
  end

  always_comb begin
    if (single_todo[0]) begin
      single_pick = 2'd0;
    end else if (single_todo[1]) begin
      single_pick = 2'd1;
    end else if (single_todo[2]) begin
      single_pick = 2'd2;
    end else begin
      single_pick = 2'd3;
    end
    single_todo_next              = single_todo;
    single_todo_next[single_pick] = 1'b0;
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n || job_start) begin
      single_state          <= SINGLE_IDLE;
      single_empty_response <= 1'b0;
    end else begin
      single_empty_response <= 1'b0;
      case (single_state)
        SINGLE_IDLE: begin
          if (single_req_valid && single_req_ready) begin
            single_x0           <= single_req_x0;
            single_mask         <= single_req_mask;
            single_row_both     <= request_row_first && request_row_second;
            single_todo         <= request_todo;
            single_plane_base   <= input_base + single_group_words;
            single_count        <= 4'd0;
            single_multiplier   <= 12'(request_row_first ? single_req_y0 : single_req_y0 + 13'd1);
            single_multiplicand <= 22'(width_tiles);
            single_product      <= 22'd0;
            if (request_todo == 4'd0) begin
              single_empty_response <= 1'b1;
            end else begin
              single_state <= SINGLE_MULTIPLY;
            end
          end
        end
        SINGLE_MULTIPLY: begin
          single_count        <= single_count + 4'd1;
          single_multiplier   <= single_multiplier >> 1;
          single_multiplicand <= single_multiplicand << 1;
          if (single_multiplier[0]) begin
            single_product <= single_product + single_multiplicand;
          end
          if (single_count == 4'd11) begin
            single_state <= SINGLE_SETUP;
          end
        end
        SINGLE_SETUP: begin
          single_row_base <= single_plane_base + (28'(single_product) << 2);
          single_state    <= SINGLE_CALC;
        end
        SINGLE_CALC: begin
          single_address <= single_row_base
                          + ((single_pick[1] && single_row_both) ? in_row_words : 28'd0)
                          + 28'(single_pick[0] ? single_x0_right : single_x0[12:1]);
          single_info    <= {single_pick[1], single_x0[0], !single_pick[0], single_pick[0] || !single_x0[0],
                             single_todo_next == 4'd0};
          single_todo    <= single_todo_next;
          single_state   <= SINGLE_ISSUE;
        end
        SINGLE_ISSUE: begin
          if (grant_single) begin
            single_state <= single_info[0] ? SINGLE_WAIT : SINGLE_CALC;
          end
        end
        SINGLE_WAIT: begin
          if (single_response_now) begin
            single_state <= SINGLE_IDLE;
          end
        end
        default: single_state <= SINGLE_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Grant multiplexer
  // ==========================================================================

  always_comb begin
    grant_address = box_address;
    grant_len_m1  = 4'(box_len - 2'd1);
    grant_tag     = '{stream: STREAM_BOX, info: '0};
    if (grant_weight) begin
      grant_address = weight_address;
      grant_len_m1  = 4'(weight_len - 3'd1);
      grant_tag     = '{stream: STREAM_WEIGHT, info: weight_info};
    end else if (grant_offset) begin
      grant_address = offset_address;
      grant_len_m1  = 4'd0;
      grant_tag     = '{stream: STREAM_OFFSET, info: '0};
    end else if (grant_single) begin
      grant_address = single_address;
      grant_len_m1  = 4'd0;
      grant_tag     = '{stream: STREAM_SINGLE, info: TAG_INFO'(single_info)};
    end else if (grant_halo) begin
      grant_address = halo_address;
      grant_len_m1  = 4'(halo_len - 5'd1);
      grant_tag     = '{stream: STREAM_HALO, info: halo_info};
    end
  end

  // ==========================================================================
  // Read-address channel
  // ==========================================================================

  // The stage register takes a grant while the output is stalled. A grant
  // then never depends on axi_arready in the same cycle.
  logic        ar_valid;
  logic        ar_output_free;
  logic [27:0] ar_stage_address;
  logic [3:0]  ar_stage_len_m1;
  logic [27:0] ar_address;
  logic [3:0]  ar_len_m1;
  logic        read_ready;

  assign ar_output_free = !ar_valid || axi_arready;
  assign axi_araddr     = {ar_address, 4'd0};
  assign axi_arlen      = {4'd0, ar_len_m1};

  // The synchronized reset asserts without a clock edge and also masks both
  // handshake outputs, which go low at once.
  assign axi_arvalid    = ar_valid && reset_n;
  assign axi_rready     = read_ready && reset_n;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      ar_valid       <= 1'b0;
      ar_stage_valid <= 1'b0;
      ar_address     <= 28'd0;
      ar_len_m1      <= 4'd0;
    end else if (ar_output_free) begin
      ar_valid <= ar_stage_valid || grant_any;
      if (ar_stage_valid) begin
        ar_stage_valid <= 1'b0;
        ar_address     <= ar_stage_address;
        ar_len_m1      <= ar_stage_len_m1;
      end else if (grant_any) begin
        ar_address     <= grant_address;
        ar_len_m1      <= grant_len_m1;
      end
    end else if (grant_any) begin
      ar_stage_valid <= 1'b1;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!ar_output_free && grant_any) begin
      ar_stage_address <= grant_address;
      ar_stage_len_m1  <= grant_len_m1;
    end
  end

  // ==========================================================================
  // Tag FIFO of outstanding bursts
  // ==========================================================================

  logic                         tag_clock;
  logic                         tag_gate_open;
  tag_t                         tag_memory [TAG_DEPTH];
  logic [TAG_POINTER-1:0]       tag_write_pointer;
  logic [TAG_POINTER-1:0]       tag_read_pointer;
  tag_t                         tag_head;
  logic                         response_valid;
  logic                         response_last;
  logic                         response_error;
  logic [127:0]                 response_data;
  logic                         burst_end;

  always_ff @(posedge unit_clock) begin
    tag_gate_open <= weight_active || offset_active || box_active || (halo_state != HALO_IDLE)
                  || (single_state != SINGLE_IDLE) || fill_cmd_valid || single_req_valid;
  end

  dce_clock_gate u_tag_gate (
    .clock       (clock),
    .enable      (tag_gate_open || !reset_n),
    .scan_en     (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (grant_any) begin
      tag_memory[tag_write_pointer] <= grant_tag;
    end
  end

  assign tag_head  = tag_memory[tag_read_pointer];
  assign burst_end = response_valid && response_last;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer  <= '0;
      tag_count         <= 7'd0;
    end else begin
      if (grant_any) begin
        tag_write_pointer <= (tag_write_pointer == TAG_LAST) ? '0 : tag_write_pointer + 1'b1;
      end
      if (burst_end) begin
        tag_read_pointer <= (tag_read_pointer == TAG_LAST) ? '0 : tag_read_pointer + 1'b1;
      end
      tag_count <= tag_count + 7'(grant_any) - 7'(burst_end);
    end
  end

  // ==========================================================================
  // Read-data channel
  // ==========================================================================

  // An error beat is replaced by zero as it is registered
  logic [3:0] beat_index;
  logic       beat_error;

  assign beat_error = (axi_rresp == 2'b10) || (axi_rresp == 2'b11);

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      read_ready     <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      rresp_error    <= 1'b0;
      beat_index     <= 4'd0;
    end else begin
      read_ready     <= 1'b1;
      response_valid <= axi_rvalid && read_ready;
      response_error <= axi_rvalid && read_ready && beat_error;
      rresp_error    <= response_error;
      if (response_valid) begin
        beat_index <= response_last ? 4'd0 : beat_index + 4'd1;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    response_last <= axi_rlast;
    response_data <= beat_error ? 128'd0 : axi_rdata;
  end

  // ==========================================================================
  // Bulk cap
  // ==========================================================================

  logic bulk_return;
  logic [6:0] bulk_issue;

  assign bulk_return = response_valid && ((tag_head.stream == STREAM_HALO) || (tag_head.stream == STREAM_BOX));
  assign bulk_issue  = grant_halo ? 7'(halo_len) : (grant_box ? 7'(box_len) : 7'd0);

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      bulk_room <= 7'(BULK_CAP);
    end else begin
      bulk_room <= bulk_room - bulk_issue + 7'(bulk_return);
    end
  end

  // ==========================================================================
  // Beat steering
  // ==========================================================================

  logic         stream_box;
  logic         stream_offset;
  logic         stream_weight;
  logic         stream_single;
  logic         stream_halo;
  logic [4:0]   beat_wy;
  logic [5:0]   beat_wx_first;
  logic         beat_skip_low;
  logic         beat_skip_high;
  logic         beat_copy;
  logic         beat_fill_last;
  logic [5:0]   beat_wx;
  logic [4:1]   beat_wx_high;
  logic         beat_swap;
  logic         write_low;
  logic         write_high;

  assign stream_box    = response_valid && (tag_head.stream == STREAM_BOX);
  assign stream_offset = response_valid && (tag_head.stream == STREAM_OFFSET);
  assign stream_weight = response_valid && (tag_head.stream == STREAM_WEIGHT);
  assign stream_single = response_valid && (tag_head.stream == STREAM_SINGLE);
  assign stream_halo   = response_valid && (tag_head.stream == STREAM_HALO);

  assign {beat_wy, beat_wx_first, beat_skip_low, beat_skip_high, beat_copy, beat_fill_last} = tag_head.info;

  // The two pixels of a beat land in opposite column-parity banks
  assign beat_wx              = beat_wx_first + {1'b0, beat_index, 1'b0};
  assign beat_wx_high         = beat_wx[4:1] + 4'(beat_wx[0]);
  assign beat_swap            = beat_wx[0];
  assign write_low            = !((beat_index == 4'd0) && beat_skip_low);
  assign write_high           = !(response_last && beat_skip_high);
  assign fill_done_from_beat  = stream_halo && response_last && beat_fill_last;
  assign fill_done_from_empty = empty_done_pending && !fill_done_from_beat;

  // ==========================================================================
  // Delivery registers
  // ==========================================================================

  logic         delivery_clock;
  logic [127:0] delivery_data;

  dce_clock_gate u_delivery_gate (
    .clock       (clock),
    .enable      (response_valid || !reset_n),
    .scan_en     (scan_en),
    .gated_clock (delivery_clock)
  );

  always_ff @(posedge delivery_clock) begin
    if (stream_halo && beat_swap) begin
      delivery_data <= {response_data[63:0], response_data[127:64]};
    end else begin
      delivery_data <= response_data;
    end
    wgt_wr_tap  <= tag_head.info[6:3];
    wgt_wr_beat <= tag_head.info[2:0] + 3'(beat_index);
    fill_write_copy       <= beat_copy;
    fill_write_row_parity <= beat_wy[0];
    if (beat_swap) begin
      fill_write_address <= {beat_wy[4:1], beat_wx[4:1], beat_wy[4:1], beat_wx_high};
    end else begin
      fill_write_address <= {beat_wy[4:1], beat_wx_high, beat_wy[4:1], beat_wx[4:1]};
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      box_beat_valid    <= 1'b0;
      wgt_wr_valid      <= 1'b0;
      fill_write_enable <= 2'b00;
      fill_done         <= 1'b0;
      single_rsp_valid  <= 1'b0;
    end else begin
      box_beat_valid    <= stream_box;
      wgt_wr_valid      <= stream_weight;
      fill_write_enable <= !stream_halo ? 2'b00 : (beat_swap ? {write_low, write_high} : {write_high, write_low});
      fill_done         <= fill_done_from_beat || fill_done_from_empty;
      single_rsp_valid  <= single_response_now || single_empty_response;
    end
    if (fill_done_from_beat) begin
      fill_done_copy <= beat_copy;
    end else if (fill_done_from_empty) begin
      fill_done_copy <= empty_done_copy;
    end
  end

  assign box_beat_data   = delivery_data;
  assign wgt_wr_data     = delivery_data;
  assign fill_write_data = delivery_data;

  // ==========================================================================
  // Single-read response
  // ==========================================================================

  logic [63:0] single_left_half;
  logic [63:0] single_right_half;
  logic [63:0] neighbour_a;
  logic [63:0] neighbour_b;
  logic [63:0] neighbour_c;
  logic [63:0] neighbour_d;
  logic        beat_row_second;
  logic        beat_odd;
  logic        beat_take_left;
  logic        beat_take_right;
  logic        beat_single_last;

  assign {beat_row_second, beat_odd, beat_take_left, beat_take_right, beat_single_last} = tag_head.info[4:0];
  assign single_left_half    = beat_odd ? response_data[127:64] : response_data[63:0];
  assign single_right_half   = beat_odd ? response_data[63:0] : response_data[127:64];
  assign single_response_now = stream_single && beat_single_last;

  always_ff @(posedge delivery_clock) begin
    if (stream_single && !beat_row_second && beat_take_left) begin
      neighbour_a <= single_left_half;
    end
    if (stream_single && !beat_row_second && beat_take_right) begin
      neighbour_b <= single_right_half;
    end
    if (stream_single && beat_row_second && beat_take_left) begin
      neighbour_c <= single_left_half;
    end
    if (stream_single && beat_row_second && beat_take_right) begin
      neighbour_d <= single_right_half;
    end
  end

  assign single_rsp_a = single_mask[0] ? neighbour_a : 64'd0;
  assign single_rsp_b = single_mask[1] ? neighbour_b : 64'd0;
  assign single_rsp_c = single_mask[2] ? neighbour_c : 64'd0;
  assign single_rsp_d = single_mask[3] ? neighbour_d : 64'd0;

  // ==========================================================================
  // Sampler offset FIFO
  // ==========================================================================

  logic         offset_clock;
  logic [111:0] offset_memory [OFS_DEPTH];
  logic [111:0] offset_packed;
  logic [111:0] offset_head;
  logic [5:0]   offset_write_pointer;
  logic [5:0]   offset_read_pointer;
  logic [5:0]   offset_count;

  dce_clock_gate u_offset_gate (
    .clock       (clock),
    .enable      (response_valid || !reset_n),
    .scan_en     (scan_en),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (stream_offset) begin
      offset_memory[offset_write_pointer] <= offset_packed;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!reset_n || job_start) begin
      offset_write_pointer <= 6'd0;
      offset_read_pointer  <= 6'd0;
      offset_count         <= 6'd0;
      offset_reserved      <= 6'd0;
    end else begin
      if (stream_offset) begin
        offset_write_pointer <= (offset_write_pointer == 6'(OFS_DEPTH - 1)) ? 6'd0 : offset_write_pointer + 6'd1;
      end
      if (ofs_pop) begin
        offset_read_pointer <= (offset_read_pointer == 6'(OFS_DEPTH - 1)) ? 6'd0 : offset_read_pointer + 6'd1;
      end
      offset_count    <= offset_count + 6'(stream_offset) - 6'(ofs_pop);
      offset_reserved <= offset_reserved + 6'(grant_offset) - 6'(ofs_pop);
    end
  end

  assign ofs_valid = (offset_count != 6'd0);
  assign offset_head = offset_memory[offset_read_pointer];

  // The sampler uses the top six fraction bits, so the two lowest fraction
  // bits of dx and dy are not stored and read as zero.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offset_packed[28*p +: 28] = {response_data[32*p+18 +: 14], response_data[32*p+2 +: 14]};
      ofs_data[32*p +: 32]      = {offset_head[28*p+14 +: 14], 2'b00, offset_head[28*p +: 14], 2'b00};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge unit_clock) begin
    if (reset_n) begin
      assert (!(response_valid && tag_count == 7'd0)) else $error("dce_fetch: read beat with no burst outstanding");
      assert (!(ofs_pop && !ofs_valid)) else $error("dce_fetch: offset FIFO popped while empty");
      assert (!(stream_offset && offset_count == 6'(OFS_DEPTH))) else $error("dce_fetch: offset FIFO overflow");
      assert (!(stream_halo && write_low && beat_wx[5])) else $error("dce_fetch: halo pixel left of the window");
      assert (!(ar_valid && (axi_araddr[11:4] + 9'(axi_arlen) > 9'd255))) else $error("dce_fetch: burst crosses 4 KB");
      assert (!(wgt_release && weight_free[wgt_release_tap])) else $error("dce_fetch: weight entry released twice");
    end
  end

endmodule
