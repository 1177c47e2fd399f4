// ============================================================================
// dce_stream.sv : output FIFO and AXI4-Stream master
// ============================================================================

module dce_stream #(
  parameter int COLUMNS = 4
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 unit_clock_enable,

  input  logic                 result_valid,
  input  logic [COLUMNS-1:0]   result_present,
  input  logic [8*COLUMNS-1:0] result_data,
  input  logic                 result_tile_last,
  input  logic                 result_job_last,

  output logic                 axis_tvalid,
  input  logic                 axis_tready,
  output logic [31:0]          axis_tdata,
  output logic [3:0]           axis_tkeep,
  output logic                 axis_tlast,

  output logic                 stream_credit,
  output logic                 stream_job_end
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

  localparam int DEPTH       = 32;
  localparam int ENTRY_BITS  = 9*COLUMNS + 2;
  localparam int TWO_BEATS   = (COLUMNS > 4) ? 1 : 0;

  // --------------------------------------------------------------------------
  // FIFO storage
  // --------------------------------------------------------------------------

  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;
  logic [5:0]            count;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] head;
  logic                  load;

  assign write_entry = {result_job_last, result_tile_last, result_present, result_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_data;

    dce_clock_gate entry_gate (
      .clock       (clock),
      .enable      ((result_valid && (write_pointer == 5'(i))) | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_entry;
    end

    assign entry[i] = entry_data;
  end

  assign head = entry[read_pointer];

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      stream_credit <= 1'b0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count         <= count + {5'b0, result_valid} - {5'b0, load};
      stream_credit <= load;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [8*COLUMNS-1:0] head_data;
  logic [COLUMNS-1:0]   head_present;
  logic                 head_tile_last;
  logic                 head_job_last;
  logic                 output_valid;
  logic                 take;
  logic                 second_beat;
  logic                 pixel_done;
  logic                 output_job_last;

  assign {head_job_last, head_tile_last, head_present, head_data} = head;

  // The synchronized reset asserts without a clock edge, and the port
  // must drop tvalid at once, so the reset gates the valid flop.
  assign axis_tvalid = output_valid & reset_n;
  assign take        = axis_tvalid & axis_tready;
  assign pixel_done  = take & (second_beat | (TWO_BEATS == 0));
  assign load        = (count != 6'd0) & (~output_valid | pixel_done);

  // The output registers change only while the FIFO holds a pixel or a
  // beat is on the port. busy is that condition one cycle ahead.
  logic busy;
  logic output_clock;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (count + {5'b0, result_valid} - {5'b0, load} != 6'd0) | (output_valid & ~pixel_done) | load;
    end
  end

  dce_clock_gate output_gate (
    .clock       (clock),
    .enable      (busy | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      output_valid   <= 1'b0;
      second_beat    <= 1'b0;
      stream_job_end <= 1'b0;
    end else begin
      if (load) begin
        output_valid <= 1'b1;
        second_beat  <= 1'b0;
      end else if (take && (TWO_BEATS != 0) && !second_beat) begin
        second_beat  <= 1'b1;
      end else if (take) begin
        output_valid <= 1'b0;
        second_beat  <= 1'b0;
      end
      stream_job_end <= pixel_done & output_job_last;
    end
  end

  // tkeep and tlast are reset so that no stream control output is
  // unknown after reset. tdata needs no reset.
  if (TWO_BEATS != 0) begin : g_two_beats

    logic [7:0] hold_data;
    logic       hold_present;
    logic       hold_tile_last;
    logic       hold_job_last;

    always_ff @(posedge output_clock) begin
      if (load) begin
        axis_tdata     <= head_data[31:0];
        hold_data      <= head_data[39:32];
        hold_present   <= head_present[4];
        hold_tile_last <= head_tile_last;
        hold_job_last  <= head_job_last;
      end else if (take && !second_beat) begin
        axis_tdata     <= {24'b0, hold_data};
      end
    end

    always_ff @(posedge output_clock) begin
      if (!reset_n) begin
        axis_tkeep      <= '0;
        axis_tlast      <= 1'b0;
        output_job_last <= 1'b0;
      end else if (load) begin
        axis_tkeep      <= head_present[3:0];
        axis_tlast      <= 1'b0;
        output_job_last <= 1'b0;
      end else if (take && !second_beat) begin
        axis_tkeep      <= {3'b0, hold_present};
        axis_tlast      <= hold_tile_last;
        output_job_last <= hold_job_last;
      end
    end

  end else begin : g_one_beat

    always_ff @(posedge output_clock) begin
      if (load) begin
        axis_tdata <= 32'(head_data);
      end
    end

    always_ff @(posedge output_clock) begin
      if (!reset_n) begin
        axis_tkeep      <= '0;
        axis_tlast      <= 1'b0;
        output_job_last <= 1'b0;
      end else if (load) begin
        axis_tkeep      <= 4'(head_present);
        axis_tlast      <= head_tile_last;
        output_job_last <= head_job_last;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clock) begin
    if (reset_n) begin
      assert (!(result_valid && (count == 6'(DEPTH)) && !load)) else $error("output FIFO overflow");
      assert (!($past(reset_n) && $past(axis_tvalid && !axis_tready)) ||
              (output_valid && (axis_tdata == $past(axis_tdata)) && (axis_tlast == $past(axis_tlast))))
        else $error("stream beat changed while waiting for tready");
    end
  end

endmodule
