// ============================================================================
// dce_tb_axi_memory.sv : AXI4 read slave over the case memory image
// ============================================================================

module dce_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import dce_tb_pkg::*;

  localparam int Words      = 262144;
  localparam int MaxRegions = 64;
  localparam int MaxPoison  = 4096;

  // --------------------------------------------------------------------------
  // Memory image, regions and poisoned words
  // --------------------------------------------------------------------------

  // The image covers Words words from image_base on. Regions and poisoned
  // words are absolute word addresses.
  logic [127:0] memory       [0:Words-1];
  logic [63:0]  region_table [0:MaxRegions];
  logic [31:0]  poison_table [0:MaxPoison];
  logic [31:0]  base_table   [0:0];
  bit           poisoned     [0:Words-1];
  longint       poison_words [$];
  longint       image_base   = 0;
  int           region_count = 0;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load(string directory);
    int poison_count = 0;

    foreach (memory[w]) begin
      memory[w]   = '0;
      poisoned[w] = 1'b0;
    end
    poison_words.delete();
    foreach (region_table[r])
      region_table[r] = '0;
    foreach (poison_table[p])
      poison_table[p] = 32'hFFFF_FFFF;

    if (!file_exists({directory, "/mem.hex"}) || !file_exists({directory, "/regions.hex"})
        || !file_exists({directory, "/poison.hex"}) || !file_exists({directory, "/base.hex"})) begin
      fail($sformatf("case files missing in %s", directory));
      return;
    end
    $readmemh({directory, "/base.hex"}, base_table);
    image_base = longint'(base_table[0]);
    $readmemh({directory, "/mem.hex"}, memory);
    $readmemh({directory, "/regions.hex"}, region_table);
    $readmemh({directory, "/poison.hex"}, poison_table);

    region_count = 0;
    while (region_count < MaxRegions && region_table[region_count] != '0)
      region_count++;
    if (region_count == 0)
      fail("regions.hex lists no region");

    while (poison_count < MaxPoison && poison_table[poison_count] != 32'hFFFF_FFFF) begin
      if (!in_image(poison_table[poison_count]))
        fail($sformatf("poison.hex word 0x%0h lies outside the memory", poison_table[poison_count]));
      else begin
        poisoned[poison_table[poison_count] - image_base] = 1'b1;
        poison_words.push_back(poison_table[poison_count]);
      end
      poison_count++;
    end
    note($sformatf("memory: %0d regions, %0d poisoned words, image at 0x%08h",
                   region_count, poison_count, image_base * 16));
  endtask

  function automatic bit in_image(longint word);
    return word >= image_base && word < image_base + Words;
  endfunction

  function automatic bit readable(longint word);
    for (int r = 0; r < region_count; r++)
      if (word >= region_table[r][63:32] && word < region_table[r][31:0])
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Traffic settings and counters
  // --------------------------------------------------------------------------

  // Latencies are given by the testbench before the clocks start.
  int latency_min     = 0;
  int latency_max     = 0;
  int ar_stall_pct    = 0;
  int r_stall_pct     = 0;
  bit poison_single   = 1'b0;

  int error_beats     = 0;
  int spared_beats    = 0;
  int beats_returned  = 0;
  int bursts_accepted = 0;

  // --------------------------------------------------------------------------
  // Outstanding bursts
  // --------------------------------------------------------------------------

  typedef struct {
    longint word;
    int     beats;
    longint due;
  } burst_t;

  burst_t outstanding[$];
  int     beat_index     = 0;
  longint edge_count     = 0;
  bit     offered_bad    = 1'b0;
  bit     offered_spared = 1'b0;

  // The slave is reset with core_rst_n and drops rvalid as soon as it asserts.
  logic        rvalid_held = 1'b0;
  assign       rvalid      = rvalid_held && rst_n;

  logic        held_valid = 1'b0;
  logic [31:0] held_addr;
  logic [7:0]  held_len;
  logic [2:0]  held_size;
  logic [1:0]  held_burst;

  function automatic void check_request();
    longint first = longint'(araddr) >> 4;

    if (araddr[3:0] != 4'd0)
      fail($sformatf("AR address 0x%08h is not 16-byte aligned", araddr));
    if (arlen > 8'd15)
      fail($sformatf("AR length %0d beats at 0x%08h exceeds 16", arlen + 1, araddr));
    if (arsize != 3'b100)
      fail($sformatf("AR size %0d at 0x%08h is not 16 bytes", arsize, araddr));
    if (arburst != 2'b01)
      fail($sformatf("AR burst type %0d at 0x%08h is not INCR", arburst, araddr));
    if ((araddr & 32'hFFF) + (32'(arlen) + 1) * 16 > 32'h1000)
      fail($sformatf("AR burst of %0d beats at 0x%08h crosses 4 KB", arlen + 1, araddr));
    for (int b = 0; b <= int'(arlen); b++)
      if (!readable(first + b))
        fail($sformatf("AR burst at 0x%08h (%0d beats) reads word 0x%0h outside every region",
                       araddr, arlen + 1, first + b));
  endfunction

  // --------------------------------------------------------------------------
  // Channel logic
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count++;

    if (!rst_n) begin
      if (reset_checks && arvalid)
        fail($sformatf("arvalid high at a clock edge while core reset is asserted (address 0x%08h)", araddr));
      if (reset_checks && rready)
        fail("rready high at a clock edge while core reset is asserted");
      outstanding.delete();
      beat_index  = 0;
      held_valid  = 1'b0;
      arready     <= 1'b1;
      rvalid_held <= 1'b0;
      rlast       <= 1'b0;
      rresp       <= 2'b00;
    end else begin
      // AR stability while waiting
      if (held_valid) begin
        if (!arvalid)
          fail($sformatf("arvalid dropped before arready (address 0x%08h)", held_addr));
        else if (araddr != held_addr || arlen != held_len || arsize != held_size || arburst != held_burst)
          fail($sformatf("AR payload changed while waiting: 0x%08h/%0d became 0x%08h/%0d",
                         held_addr, held_len, araddr, arlen));
      end
      held_valid = arvalid && !arready;
      held_addr  = araddr;
      held_len   = arlen;
      held_size  = arsize;
      held_burst = arburst;

      // R handshake
      if (rvalid && rready) begin
        beats_returned++;
        if (offered_bad)
          error_beats++;
        if (offered_spared)
          spared_beats++;
        beat_index++;
        if (beat_index == outstanding[0].beats) begin
          void'(outstanding.pop_front());
          beat_index = 0;
        end
      end

      // R never waits once the core is out of reset
      if (rvalid && !rready)
        fail("rready low while read data is offered");

      // AR handshake
      if (arvalid && arready) begin
        burst_t burst;
        check_request();
        burst.word  = longint'(araddr) >> 4;
        burst.beats = int'(arlen[3:0]) + 1;
        burst.due   = edge_count + latency_min
                      + (latency_max > latency_min ? $urandom_range(latency_max - latency_min) : 0);
        if (outstanding.size() != 0 && burst.due < outstanding[$].due)
          burst.due = outstanding[$].due;
        outstanding.push_back(burst);
        bursts_accepted++;
      end

      arready <= ($urandom_range(99) >= ar_stall_pct);

      // Next R beat, in order and at most one per cycle
      if (rvalid && !rready) begin
        rvalid_held <= 1'b1;
      end else if (outstanding.size() != 0 && outstanding[0].due <= edge_count + 1
                   && $urandom_range(99) >= r_stall_pct) begin
        longint word;
        bit     bad;
        bit     listed;

        // With poison_single set, a poisoned word answers with an error only
        // in a one-beat burst and reads good in longer bursts.
        word   = outstanding[0].word + beat_index;
        listed = in_image(word) && poisoned[word - image_base];
        bad    = listed && (!poison_single || outstanding[0].beats == 1);
        offered_bad    = bad;
        offered_spared = listed && !bad;
        rvalid_held <= 1'b1;
        rdata       <= bad ? {$urandom, $urandom, $urandom, $urandom} : (in_image(word) ? memory[word - image_base] : '0);
        rresp       <= bad ? 2'b10 : 2'b00;
        rlast       <= (beat_index == outstanding[0].beats - 1);
      end else begin
        rvalid_held <= 1'b0;
        rlast       <= 1'b0;
      end
    end
  end

endmodule
