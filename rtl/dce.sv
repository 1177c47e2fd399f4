// ============================================================================
// dce.sv : deformable convolution engine top level
// ============================================================================

module dce #(
  parameter int COLUMNS = 4
) (
  // Clocks, resets, interrupt and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  output logic         irq,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI4-Stream master
  output logic         axis_tvalid,
  input  logic         axis_tready,
  output logic [31:0]  axis_tdata,
  output logic [3:0]   axis_tkeep,
  output logic         axis_tlast,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // ==========================================================================
  // Constant port values
  // ==========================================================================

  // Scan chains are stitched in the layout. The RTL leaves scan_in open and
  // ties scan_out low.
  assign axi_arsize  = 3'b100;
  assign axi_arburst = 2'b01;
  assign scan_out    = 8'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic fabric_clock;
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_fabric_n;

  dce_clock_mux u_clock_mux (
    .core_clock   (core_clk),
    .fabric_clock (fabric_clk),
    .scan_mode    (scan_mode),
    .clock        (fabric_clock)
  );

  dce_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  dce_reset_sync u_fabric_reset_sync (
    .clock       (fabric_clock),
    .scan_mode   (scan_mode),
    .reset_in_n  (fabric_rst_n),
    .reset_out_n (fabric_reset_n)
  );

  dce_reset_sync u_core_reset_fabric_sync (
    .clock       (fabric_clock),
    .scan_mode   (scan_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_fabric_n)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Configuration to sequencer
  logic         start_valid;
  logic         start_accept;
  logic [8:0]   start_width_tiles_m1;
  logic [8:0]   start_height_tiles_m1;
  logic [4:0]   start_in_ch_m1;
  logic [7:0]   start_out_ch_m1;
  logic [31:4]  start_input_base;
  logic [31:4]  start_offset_base;
  logic [31:4]  start_weight_base;
  logic         core_busy;
  logic         job_end;
  logic         job_end_error;

  // Running job
  logic         job_start;
  logic [8:0]   job_width_tiles_m1;
  logic [8:0]   job_height_tiles_m1;
  logic [4:0]   job_in_ch_m1;
  logic [7:0]   job_out_ch_m1;
  logic [31:4]  job_input_base;
  logic [31:4]  job_offset_base;
  logic [31:4]  job_weight_base;

  // Box stream and result
  logic         box_next_ready;
  logic         box_tile_start;
  logic         box_beat_valid;
  logic [127:0] box_beat_data;
  logic         box_valid;
  logic         box_take;
  logic         box_quadrant_mode;
  logic [51:0]  box_origin_x;
  logic [51:0]  box_origin_y;
  logic [51:0]  box_fill_x0;
  logic [51:0]  box_fill_x1;
  logic [51:0]  box_fill_y0;
  logic [51:0]  box_fill_y1;
  logic [3:0]   box_fill_empty;

  // Sampler offsets
  logic         ofs_valid;
  logic [127:0] ofs_data;
  logic         ofs_pop;

  // Weight store
  logic         wgt_wr_valid;
  logic [3:0]   wgt_wr_tap;
  logic [2:0]   wgt_wr_beat;
  logic [127:0] wgt_wr_data;
  logic         wgt_release;
  logic [3:0]   wgt_release_tap;
  logic         shadow_load;
  logic [3:0]   shadow_tap;
  logic         shadow_free;
  logic [8:0]   entry_valid;

  // Halo fills and reads
  logic         fill_cmd_valid;
  logic         fill_cmd_ready;
  logic         fill_cmd_copy;
  logic [1:0]   fill_cmd_group;
  logic [12:0]  fill_cmd_origin_x;
  logic [12:0]  fill_cmd_origin_y;
  logic [12:0]  fill_cmd_x0;
  logic [12:0]  fill_cmd_x1;
  logic [12:0]  fill_cmd_y0;
  logic [12:0]  fill_cmd_y1;
  logic         fill_cmd_empty;
  logic         fill_done;
  logic         fill_done_copy;
  logic         fill_write_copy;
  logic         fill_write_row_parity;
  logic [1:0]   fill_write_enable;
  logic [15:0]  fill_write_address;
  logic [127:0] fill_write_data;
  logic         halo_read_copy;
  logic [3:0]   halo_read_enable;
  logic [31:0]  halo_read_address;
  logic [511:0] halo_read_data;

  // Single reads
  logic         single_req_valid;
  logic         single_req_ready;
  logic [12:0]  single_req_x0;
  logic [12:0]  single_req_y0;
  logic [1:0]   single_req_group;
  logic [3:0]   single_req_mask;
  logic         single_rsp_valid;
  logic [63:0]  single_rsp_a;
  logic [63:0]  single_rsp_b;
  logic [63:0]  single_rsp_c;
  logic [63:0]  single_rsp_d;
  logic         rresp_error;

  // Sample pipeline
  logic                    issue_valid;
  logic                    issue_copy;
  logic                    issue_x_parity;
  logic                    issue_y_parity;
  logic [3:0]              issue_mask;
  logic                    issue_single;
  logic [5:0]              issue_fx;
  logic [5:0]              issue_fy;
  logic [7:0]              issue_lane_enable;
  logic [COLUMNS-1:0]      issue_column_enable;
  logic                    issue_tap_first;
  logic                    issue_zero;
  logic                    issue_final;
  logic                    issue_tile_last;
  logic                    issue_job_last;
  logic [5:0]              issue_psum_address;
  logic [63:0]             sample;
  logic [24*COLUMNS-1:0]   column_sum;
  logic [16*COLUMNS-1:0]   requant_scale;
  logic [5*COLUMNS-1:0]    requant_shift;
  logic [COLUMNS-1:0]      final_valid;
  logic [24*COLUMNS-1:0]   final_sum;
  logic                    final_tile_last;
  logic                    final_job_last;
  logic                    result_valid;
  logic [COLUMNS-1:0]      result_present;
  logic [8*COLUMNS-1:0]    result_data;
  logic                    result_tile_last;
  logic                    result_job_last;
  logic                    stream_credit;
  logic                    stream_job_end;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  dce_config #(
    .COLUMNS (COLUMNS)
  ) u_config (
    .fabric_clock        (fabric_clock),
    .fabric_reset_n      (fabric_reset_n),
    .core_reset_fabric_n (core_reset_fabric_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .core_clock          (core_clk),
    .core_reset_n        (core_reset_n),
    .start_valid         (start_valid),
    .start_accept        (start_accept),
    .width_tiles_m1      (start_width_tiles_m1),
    .height_tiles_m1     (start_height_tiles_m1),
    .in_ch_m1            (start_in_ch_m1),
    .out_ch_m1           (start_out_ch_m1),
    .input_base          (start_input_base),
    .offset_base         (start_offset_base),
    .weight_base         (start_weight_base),
    .job_end             (job_end),
    .job_end_error       (job_end_error),
    .core_busy           (core_busy)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  dce_seq #(
    .COLUMNS (COLUMNS)
  ) u_seq (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .start_valid           (start_valid),
    .start_width_tiles_m1  (start_width_tiles_m1),
    .start_height_tiles_m1 (start_height_tiles_m1),
    .start_in_ch_m1        (start_in_ch_m1),
    .start_out_ch_m1       (start_out_ch_m1),
    .start_input_base      (start_input_base),
    .start_offset_base     (start_offset_base),
    .start_weight_base     (start_weight_base),
    .start_accept          (start_accept),
    .core_busy             (core_busy),
    .job_end               (job_end),
    .job_end_error         (job_end_error),
    .job_start             (job_start),
    .job_active            (),
    .job_width_tiles_m1    (job_width_tiles_m1),
    .job_height_tiles_m1   (job_height_tiles_m1),
    .job_in_ch_m1          (job_in_ch_m1),
    .job_out_ch_m1         (job_out_ch_m1),
    .job_input_base        (job_input_base),
    .job_offset_base       (job_offset_base),
    .job_weight_base       (job_weight_base),
    .rresp_error           (rresp_error),
    .box_valid             (box_valid),
    .box_take              (box_take),
    .box_quadrant_mode     (box_quadrant_mode),
    .box_origin_x          (box_origin_x),
    .box_origin_y          (box_origin_y),
    .box_fill_x0           (box_fill_x0),
    .box_fill_x1           (box_fill_x1),
    .box_fill_y0           (box_fill_y0),
    .box_fill_y1           (box_fill_y1),
    .box_fill_empty        (box_fill_empty),
    .fill_cmd_valid        (fill_cmd_valid),
    .fill_cmd_ready        (fill_cmd_ready),
    .fill_cmd_copy         (fill_cmd_copy),
    .fill_cmd_group        (fill_cmd_group),
    .fill_cmd_origin_x     (fill_cmd_origin_x),
    .fill_cmd_origin_y     (fill_cmd_origin_y),
    .fill_cmd_x0           (fill_cmd_x0),
    .fill_cmd_x1           (fill_cmd_x1),
    .fill_cmd_y0           (fill_cmd_y0),
    .fill_cmd_y1           (fill_cmd_y1),
    .fill_cmd_empty        (fill_cmd_empty),
    .fill_done             (fill_done),
    .fill_done_copy        (fill_done_copy),
    .ofs_valid             (ofs_valid),
    .ofs_data              (ofs_data),
    .ofs_pop               (ofs_pop),
    .single_req_valid      (single_req_valid),
    .single_req_ready      (single_req_ready),
    .single_req_x0         (single_req_x0),
    .single_req_y0         (single_req_y0),
    .single_req_group      (single_req_group),
    .single_req_mask       (single_req_mask),
    .single_rsp_valid      (single_rsp_valid),
    .wgt_release           (wgt_release),
    .wgt_release_tap       (wgt_release_tap),
    .shadow_load           (shadow_load),
    .shadow_tap            (shadow_tap),
    .shadow_free           (shadow_free),
    .entry_valid           (entry_valid),
    .stream_credit         (stream_credit),
    .stream_job_end        (stream_job_end),
    .issue_valid           (issue_valid),
    .issue_copy            (issue_copy),
    .issue_x_parity        (issue_x_parity),
    .issue_y_parity        (issue_y_parity),
    .issue_mask            (issue_mask),
    .issue_single          (issue_single),
    .issue_fx              (issue_fx),
    .issue_fy              (issue_fy),
    .issue_lane_enable     (issue_lane_enable),
    .issue_column_enable   (issue_column_enable),
    .issue_tap_first       (issue_tap_first),
    .issue_zero            (issue_zero),
    .issue_final           (issue_final),
    .issue_tile_last       (issue_tile_last),
    .issue_job_last        (issue_job_last),
    .issue_psum_address    (issue_psum_address),
    .halo_read_copy        (halo_read_copy),
    .halo_read_enable      (halo_read_enable),
    .halo_read_address     (halo_read_address)
  );

  // ==========================================================================
  // Fetch and bounding box
  // ==========================================================================

  dce_fetch #(
    .COLUMNS (COLUMNS)
  ) u_fetch (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .unit_clock_enable     (core_busy),
    .job_start             (job_start),
    .width_tiles_m1        (job_width_tiles_m1),
    .height_tiles_m1       (job_height_tiles_m1),
    .in_ch_m1              (job_in_ch_m1),
    .out_ch_m1             (job_out_ch_m1),
    .input_base            (job_input_base),
    .offset_base           (job_offset_base),
    .weight_base           (job_weight_base),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .box_next_ready        (box_next_ready),
    .box_tile_start        (box_tile_start),
    .box_beat_valid        (box_beat_valid),
    .box_beat_data         (box_beat_data),
    .ofs_valid             (ofs_valid),
    .ofs_data              (ofs_data),
    .ofs_pop               (ofs_pop),
    .wgt_wr_valid          (wgt_wr_valid),
    .wgt_wr_tap            (wgt_wr_tap),
    .wgt_wr_beat           (wgt_wr_beat),
    .wgt_wr_data           (wgt_wr_data),
    .wgt_release           (wgt_release),
    .wgt_release_tap       (wgt_release_tap),
    .fill_cmd_valid        (fill_cmd_valid),
    .fill_cmd_ready        (fill_cmd_ready),
    .fill_cmd_copy         (fill_cmd_copy),
    .fill_cmd_group        (fill_cmd_group),
    .fill_cmd_origin_x     (fill_cmd_origin_x),
    .fill_cmd_origin_y     (fill_cmd_origin_y),
    .fill_cmd_x0           (fill_cmd_x0),
    .fill_cmd_x1           (fill_cmd_x1),
    .fill_cmd_y0           (fill_cmd_y0),
    .fill_cmd_y1           (fill_cmd_y1),
    .fill_cmd_empty        (fill_cmd_empty),
    .fill_done             (fill_done),
    .fill_done_copy        (fill_done_copy),
    .fill_write_copy       (fill_write_copy),
    .fill_write_row_parity (fill_write_row_parity),
    .fill_write_enable     (fill_write_enable),
    .fill_write_address    (fill_write_address),
    .fill_write_data       (fill_write_data),
    .single_req_valid      (single_req_valid),
    .single_req_ready      (single_req_ready),
    .single_req_x0         (single_req_x0),
    .single_req_y0         (single_req_y0),
    .single_req_group      (single_req_group),
    .single_req_mask       (single_req_mask),
    .single_rsp_valid      (single_rsp_valid),
    .single_rsp_a          (single_rsp_a),
    .single_rsp_b          (single_rsp_b),
    .single_rsp_c          (single_rsp_c),
    .single_rsp_d          (single_rsp_d),
    .rresp_error           (rresp_error)
  );

  dce_bbox u_bbox (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .unit_clock_enable (core_busy),
    .job_start         (job_start),
    .width_tiles_m1    (job_width_tiles_m1),
    .height_tiles_m1   (job_height_tiles_m1),
    .box_beat_valid    (box_beat_valid),
    .box_beat_data     (box_beat_data),
    .box_tile_start    (box_tile_start),
    .box_next_ready    (box_next_ready),
    .box_valid         (box_valid),
    .box_take          (box_take),
    .box_quadrant_mode (box_quadrant_mode),
    .box_origin_x      (box_origin_x),
    .box_origin_y      (box_origin_y),
    .box_fill_x0       (box_fill_x0),
    .box_fill_x1       (box_fill_x1),
    .box_fill_y0       (box_fill_y0),
    .box_fill_y1       (box_fill_y1),
    .box_fill_empty    (box_fill_empty)
  );

  // ==========================================================================
  // Halo buffer and sampler
  // ==========================================================================

  dce_halo u_halo (
    .clock                 (core_clk),
    .halo_read_copy        (halo_read_copy),
    .halo_read_enable      (halo_read_enable),
    .halo_read_address     (halo_read_address),
    .fill_write_copy       (fill_write_copy),
    .fill_write_row_parity (fill_write_row_parity),
    .fill_write_enable     (fill_write_enable),
    .fill_write_address    (fill_write_address),
    .fill_write_data       (fill_write_data),
    .halo_read_data        (halo_read_data)
  );

  dce_sampler u_sampler (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .unit_clock_enable (core_busy),
    .issue_valid       (issue_valid),
    .issue_copy        (issue_copy),
    .issue_x_parity    (issue_x_parity),
    .issue_y_parity    (issue_y_parity),
    .issue_mask        (issue_mask),
    .issue_single      (issue_single),
    .issue_fx          (issue_fx),
    .issue_fy          (issue_fy),
    .issue_lane_enable (issue_lane_enable),
    .halo_read_data    (halo_read_data),
    .single_rsp_valid  (single_rsp_valid),
    .single_rsp_a      (single_rsp_a),
    .single_rsp_b      (single_rsp_b),
    .single_rsp_c      (single_rsp_c),
    .single_rsp_d      (single_rsp_d),
    .sample            (sample)
  );

  // ==========================================================================
  // MAC array, partial sums, requantizer, stream
  // ==========================================================================

  dce_mac #(
    .COLUMNS (COLUMNS)
  ) u_mac (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .unit_clock_enable   (core_busy),
    .issue_valid         (issue_valid),
    .issue_column_enable (issue_column_enable),
    .issue_tap_first     (issue_tap_first),
    .sample              (sample),
    .wgt_wr_valid        (wgt_wr_valid),
    .wgt_wr_tap          (wgt_wr_tap),
    .wgt_wr_beat         (wgt_wr_beat),
    .wgt_wr_data         (wgt_wr_data),
    .wgt_release         (wgt_release),
    .wgt_release_tap     (wgt_release_tap),
    .shadow_load         (shadow_load),
    .shadow_tap          (shadow_tap),
    .shadow_free         (shadow_free),
    .entry_valid         (entry_valid),
    .column_sum          (column_sum),
    .requant_scale       (requant_scale),
    .requant_shift       (requant_shift)
  );

  dce_psum #(
    .COLUMNS (COLUMNS)
  ) u_psum (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .unit_clock_enable   (core_busy),
    .issue_valid         (issue_valid),
    .issue_column_enable (issue_column_enable),
    .issue_psum_address  (issue_psum_address),
    .issue_zero          (issue_zero),
    .issue_final         (issue_final),
    .issue_tile_last     (issue_tile_last),
    .issue_job_last      (issue_job_last),
    .column_sum          (column_sum),
    .final_valid         (final_valid),
    .final_sum           (final_sum),
    .final_tile_last     (final_tile_last),
    .final_job_last      (final_job_last)
  );

  dce_requant #(
    .COLUMNS (COLUMNS)
  ) u_requant (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .unit_clock_enable (core_busy),
    .final_valid      (final_valid),
    .final_sum        (final_sum),
    .final_tile_last  (final_tile_last),
    .final_job_last   (final_job_last),
    .requant_scale    (requant_scale),
    .requant_shift    (requant_shift),
    .result_valid     (result_valid),
    .result_present   (result_present),
    .result_data      (result_data),
    .result_tile_last (result_tile_last),
    .result_job_last  (result_job_last)
  );

  dce_stream #(
    .COLUMNS (COLUMNS)
  ) u_stream (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .unit_clock_enable (core_busy),
    .result_valid     (result_valid),
    .result_present   (result_present),
    .result_data      (result_data),
    .result_tile_last (result_tile_last),
    .result_job_last  (result_job_last),
    .axis_tvalid      (axis_tvalid),
    .axis_tready      (axis_tready),
    .axis_tdata       (axis_tdata),
    .axis_tkeep       (axis_tkeep),
    .axis_tlast       (axis_tlast),
    .stream_credit    (stream_credit),
    .stream_job_end   (stream_job_end)
  );

endmodule
