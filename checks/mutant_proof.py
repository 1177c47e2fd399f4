#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : formal checks of mutant 23 of the fetch unit
# ============================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT             = Path(__file__).resolve().parent.parent
CHECKS           = ROOT / "checks"
SOLVER_MEMORY_KB = 3500000


class EditError(Exception):
    pass


# ----------------------------------------------------------------------------
# Text edits
# ----------------------------------------------------------------------------

def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise EditError(f"{what}: expected one match of {old!r}, found {count}")
    return text.replace(old, new)


def insert_after(text, anchor, addition, what, count=1):
    found = text.count(anchor)
    if found != count:
        raise EditError(f"{what}: expected {count} matches of {anchor!r}, found {found}")
    return text.replace(anchor, anchor + addition)


def connect(text, module, instance, ports, what):
    start = re.search(rf"\b{module}\b[^;]*?\b{instance}\s*\(", text, re.S)
    if not start:
        raise EditError(f"{what}: instance {instance} of {module} not found")
    end = text.index("\n  );", start.end())
    added = "".join(f",\n    .{port} ({net})" for port, net in ports)
    return text[:end] + added + text[end:]


# Mutant 23
MUTATED_LINE = "assign single_rsp_d = single_mask[3] ? neighbour_d : 64'd0;"


def edit_fetch(text):
    text = insert_after(text, "output logic [63:0]  single_rsp_d,\n",
                        "  output logic [63:0]  single_rsp_d_mutant,\n", "fetch ports")
    mutant = MUTATED_LINE.replace("single_rsp_d", "single_rsp_d_mutant").replace("64'd0", "64'd1")
    text = insert_after(text, MUTATED_LINE + "\n", f"  {mutant}\n", "mutated line")

    # The burst of a beat arriving now is the head burst, or the next one
    # when the head ends in this cycle. A single-read burst is one beat.
    text = replace_once(text, "  output logic         rresp_error\n);",
                        "  output logic         rresp_error,\n"
                        "  output logic         single_burst_next,\n"
                        "  output logic         single_open_fetch\n"
                        ");", "fetch ports")
    text = insert_after(text, "assign burst_end = response_valid && response_last;\n",
                        "\n"
                        "  logic [TAG_POINTER-1:0] tag_next_pointer;\n"
                        "\n"
                        "  assign tag_next_pointer  = (tag_read_pointer == TAG_LAST) ? '0 : tag_read_pointer + 1'b1;\n"
                        "  assign single_burst_next = tag_memory[burst_end ? tag_next_pointer : tag_read_pointer].stream\n"
                        "                             == STREAM_SINGLE;\n"
                        "\n"
                        "  // where the last burst of a single read was written\n"
                        "  logic [TAG_POINTER-1:0] single_last_pointer;\n"
                        "\n"
                        "  always_ff @(posedge unit_clock) begin\n"
                        "    if (grant_single && single_info[0]) begin\n"
                        "      single_last_pointer <= tag_write_pointer;\n"
                        "    end\n"
                        "  end\n", "fetch burst")
    return insert_after(text, "assign single_rsp_d = single_mask[3] ? neighbour_d : 64'd0;\n",
                        "  assign single_open_fetch = job_start && ((single_state != SINGLE_IDLE) || single_rsp_valid\n"
                        "                                           || single_empty_response);\n", "fetch open")


def edit_seq(text):
    text = insert_after(text, "output logic [5:0]          issue_psum_address,\n",
                        "  output logic                single_open_seq,\n", "seq ports")
    return insert_after(text, "assign single_req_mask  = d_mask;\n",
                        "  assign single_open_seq  = start_job && (single_req_valid || single_pending || single_ready);\n",
                        "seq open")


# Every register that can hold a value changed by the mutant gets a taint
# bit, loaded by the same clock gate from the taint of its inputs. The
# source is exact: the mutant's bypass register is kept as its difference
# from bypass_d, and a lane's d byte is tainted when the two differ.
def edit_sampler(text):
    if len(re.findall(r"\bword_d\b", text)) != 5:
        raise EditError("sampler: word_d has readers beyond the lanes")

    text = insert_after(text, "input  logic [63:0]  single_rsp_d,\n",
                        "  input  logic [63:0]  single_rsp_d_mutant,\n", "sampler ports")
    text = replace_once(text, "  output logic [63:0]  sample\n);",
                        "  output logic [63:0]  sample,\n"
                        "  output logic [7:0]   sample_taint,\n"
                        "  output logic         source_taint,\n"
                        "  output logic         lane_zero_missing\n"
                        ");", "sampler ports")

    text = insert_after(text, "logic [63:0] bypass_d;\n",
                        "  logic [63:0] bypass_d_difference = 64'd0;\n"
                        "  logic [63:0] bypass_d_mutant;\n"
                        "\n"
                        "  assign bypass_d_mutant = bypass_d ^ bypass_d_difference;\n",
                        "bypass shadow")
    text = insert_after(text, "bypass_d <= single_rsp_d;\n",
                        "    bypass_d_difference <= single_rsp_d_mutant ^ single_rsp_d;\n", "bypass load")

    lines = [line for line in text.splitlines() if re.match(r"\s*word_d\s*=", line)]
    if len(lines) != 2:
        raise EditError(f"sampler: expected two word_d lines, found {len(lines)}")
    mirror = "".join(re.sub(r"\bbypass_d\b", "bypass_d_mutant",
                            re.sub(r"\bword_d\b", "word_d_mutant", line)) + "\n" for line in lines)
    text = insert_after(text, lines[-1] + "\n", mirror, "word_d mirror")
    text = insert_after(text, "logic [63:0]  word_d;\n", "  logic [63:0]  word_d_mutant;\n", "word_d mirror net")

    lane = (
        "\n"
        "    logic d_taint;\n"
        "    logic dc1_taint = 1'b0;\n"
        "    logic u2_taint  = 1'b0;\n"
        "    logic v3_taint  = 1'b0;\n"
        "\n"
        "    assign d_taint         = word_d_mutant[8*l +: 8] != word_d[8*l +: 8];\n"
        "    assign word_d_taint[l] = d_taint;\n"
        "    assign sample_taint[l] = v3_taint;\n"
        "\n"
        "    always_ff @(posedge stage1_clock) dc1_taint <= d_taint;\n"
        "    always_ff @(posedge stage2_clock) u2_taint  <= dc1_taint;\n"
        "    always_ff @(posedge stage3_clock) v3_taint  <= u2_taint;\n"
    )
    text = insert_after(text, "assign d = word_d[8*l +: 8];\n", lane, "lane taint")

    # A stage-1 load outside reset is a functional load
    text = replace_once(text, "  for (genvar l = 0; l < LANES; l++) begin : g_lane\n",
                        "  logic [LANES-1:0] word_d_taint;\n"
                        "\n"
                        "  assign source_taint      = reset_n && |(lane_valid0 & word_d_taint);\n"
                        "  assign lane_zero_missing = reset_n && issue_valid && !issue_lane_enable[0];\n"
                        "\n"
                        "  for (genvar l = 0; l < LANES; l++) begin : g_lane\n",
                        "sampler taint")
    return text


def edit_mac(text):
    text = insert_after(text, "input  logic [63:0]             sample,\n",
                        "  input  logic [7:0]              sample_taint,\n", "mac ports")
    text = insert_after(text, "output logic [24*COLUMNS-1:0]   column_sum,\n",
                        "  output logic [COLUMNS-1:0]      column_sum_taint,\n", "mac ports")
    column = (
        "\n"
        "    logic sample_taint_q = 1'b0;\n"
        "    logic partial_taint  = 1'b0;\n"
        "    logic product_taint  = 1'b0;\n"
        "    logic tree_taint     = 1'b0;\n"
        "    logic total_taint    = 1'b0;\n"
        "\n"
        "    always_ff @(posedge sample_clock)  sample_taint_q <= |sample_taint;\n"
        "    always_ff @(posedge partial_clock) partial_taint  <= sample_taint_q;\n"
        "    always_ff @(posedge product_clock) product_taint  <= partial_taint;\n"
        "    always_ff @(posedge tree_clock)    tree_taint     <= product_taint;\n"
        "    always_ff @(posedge sum_clock)     total_taint    <= tree_taint;\n"
        "\n"
        "    assign column_sum_taint[c] = total_taint;\n"
    )
    return insert_after(text, "assign column_sum[24*c +: 24] = {{5{total[18]}}, total};\n", column, "mac taint")


def edit_psum(text):
    text = insert_after(text, "input  logic [24*COLUMNS-1:0] column_sum,\n",
                        "  input  logic [COLUMNS-1:0]    column_sum_taint,\n", "psum ports")
    text = insert_after(text, "output logic [24*COLUMNS-1:0] final_sum,\n",
                        "  output logic [COLUMNS-1:0]    final_sum_taint,\n"
                        "  output logic                  write_taint,\n", "psum ports")
    text = replace_once(text, "  logic [23:0] write_sum [COLUMNS];\n",
                        "  logic [23:0]        write_sum [COLUMNS];\n"
                        "  logic [COLUMNS-1:0] column_written;\n"
                        "\n"
                        "  assign write_taint = |(column_written & final_sum_taint);\n", "psum taint")
    # A column's bits are written when their mask bit and the enable of
    # a macro that holds them are both set.
    column = (
        "\n"
        "    logic sum_taint = 1'b0;\n"
        "\n"
        "    always_ff @(posedge word_clock[9]) sum_taint <= column_sum_taint[c];\n"
        "\n"
        "    assign final_sum_taint[c] = sum_taint;\n"
        "    assign column_written[c]  = column_valid[9][c] && (((24*c < 64) && write_enable[0]) ||\n"
        "                                                       ((24*c + 23 >= 64) && write_enable[1]));\n"
    )
    return insert_after(text, "assign final_sum[24*c +: 24]  = write_sum[c];\n", column, "psum taint")


def edit_requant(text):
    text = insert_after(text, "input  logic [24*COLUMNS-1:0] final_sum,\n",
                        "  input  logic [COLUMNS-1:0]    final_sum_taint,\n", "requant ports")
    text = insert_after(text, "output logic [8*COLUMNS-1:0]  result_data,\n",
                        "  output logic [COLUMNS-1:0]    result_taint,\n", "requant ports")
    column = (
        "\n"
        "    logic partial_taint  = 1'b0;\n"
        "    logic product_taint  = 1'b0;\n"
        "    logic quotient_taint = 1'b0;\n"
        "    logic result_taint_q = 1'b0;\n"
        "\n"
        "    always_ff @(posedge column_clock[1]) partial_taint  <= final_sum_taint[c];\n"
        "    always_ff @(posedge column_clock[2]) product_taint  <= partial_taint;\n"
        "    always_ff @(posedge column_clock[3]) quotient_taint <= product_taint;\n"
        "    always_ff @(posedge column_clock[4]) result_taint_q <= quotient_taint;\n"
        "\n"
        "    assign result_taint[c] = column_valid[STAGES][c] && result_taint_q;\n"
    )
    if "localparam int STAGES = 4;" not in text:
        raise EditError("requant: expected four stages")
    return insert_after(text, "assign result_data[8*c +: 8] = column_valid[STAGES][c] ? result : 8'b0;\n",
                        column, "requant taint")


def edit_stream(text):
    text = insert_after(text, "input  logic [8*COLUMNS-1:0] result_data,\n",
                        "  input  logic [COLUMNS-1:0]   result_taint,\n", "stream ports")
    text = insert_after(text, "output logic                 axis_tlast,\n",
                        "  output logic                 stream_taint,\n", "stream ports")
    text = replace_once(text, "  for (genvar i = 0; i < DEPTH; i++) begin : g_entry\n",
                        "  logic [DEPTH-1:0] entry_taint;\n"
                        "  logic             head_taint;\n"
                        "  logic             tdata_taint = 1'b0;\n"
                        "  logic             hold_taint  = 1'b0;\n"
                        "\n"
                        "  assign head_taint   = entry_taint[read_pointer];\n"
                        "  assign stream_taint = axis_tvalid && tdata_taint;\n"
                        "\n"
                        "  for (genvar i = 0; i < DEPTH; i++) begin : g_entry\n", "stream taint")
    text = insert_after(text, "assign entry[i] = entry_data;\n",
                        "\n"
                        "    logic entry_taint_q = 1'b0;\n"
                        "\n"
                        "    always_ff @(posedge entry_clock) entry_taint_q <= |result_taint;\n"
                        "\n"
                        "    assign entry_taint[i] = entry_taint_q;\n", "stream entry taint")
    text = insert_after(text, "        axis_tdata <= 32'(head_data);\n",
                        "        tdata_taint <= head_taint;\n", "stream one beat")
    text = insert_after(text, "        axis_tdata     <= head_data[31:0];\n",
                        "        tdata_taint    <= head_taint;\n"
                        "        hold_taint     <= head_taint;\n", "stream two beats")
    text = insert_after(text, "        axis_tdata     <= {24'b0, hold_data};\n",
                        "        tdata_taint    <= hold_taint;\n", "stream two beats")
    return text


def edit_top(text):
    if "parameter int COLUMNS = 4" not in text:
        raise EditError("top: the lemmas are written for COLUMNS = 4")
    text = replace_once(text, "  output logic         ahb_hresp\n);",
                        "  output logic         ahb_hresp,\n"
                        "\n"
                        "  // taint of mutant 23\n"
                        "  output logic         source_taint,\n"
                        "  output logic         lane_zero_missing,\n"
                        "  output logic         write_taint,\n"
                        "  output logic         stream_taint,\n"
                        "  output logic         single_burst_next,\n"
                        "  output logic         single_open_at_start\n"
                        ");", "top ports")
    text = insert_after(text, "logic         rresp_error;\n",
                        "  logic         single_open_fetch;\n"
                        "  logic         single_open_seq;\n"
                        "\n"
                        "  assign single_open_at_start = single_open_fetch || single_open_seq;\n", "top nets")
    text = insert_after(text, "logic [63:0]  single_rsp_d;\n",
                        "  logic [63:0]  single_rsp_d_mutant;\n"
                        "  logic [7:0]   sample_taint;\n"
                        "  logic [COLUMNS-1:0] column_sum_taint;\n"
                        "  logic [COLUMNS-1:0] final_sum_taint;\n"
                        "  logic [COLUMNS-1:0] result_taint;\n", "top nets")
    text = connect(text, "dce_fetch", "u_fetch",
                   [("single_rsp_d_mutant", "single_rsp_d_mutant"), ("single_burst_next", "single_burst_next"),
                    ("single_open_fetch", "single_open_fetch")], "top")
    text = connect(text, "dce_seq", "u_seq", [("single_open_seq", "single_open_seq")], "top")
    text = connect(text, "dce_sampler", "u_sampler",
                   [("single_rsp_d_mutant", "single_rsp_d_mutant"), ("sample_taint", "sample_taint"),
                    ("source_taint", "source_taint"), ("lane_zero_missing", "lane_zero_missing")], "top")
    text = connect(text, "dce_mac", "u_mac",
                   [("sample_taint", "sample_taint"), ("column_sum_taint", "column_sum_taint")], "top")
    text = connect(text, "dce_psum", "u_psum",
                   [("column_sum_taint", "column_sum_taint"), ("final_sum_taint", "final_sum_taint"),
                    ("write_taint", "write_taint")], "top")
    text = connect(text, "dce_requant", "u_requant",
                   [("final_sum_taint", "final_sum_taint"), ("result_taint", "result_taint")], "top")
    text = connect(text, "dce_stream", "u_stream",
                   [("result_taint", "result_taint"), ("stream_taint", "stream_taint")], "top")
    return text


# Damaged copies, one for each check
FAULTS = {
    "valid": ("dce_sampler.sv", "lane_valid0 <= issue_lane_enable & {LANES{issue_valid}};",
              "lane_valid0 <= issue_lane_enable;"),
    "ready": ("dce_seq.sv", "      single_ready     <= 1'b0;\n", "      single_ready     <= 1'b1;\n"),
    "early": ("dce_mac.sv", ".enable      (column_valid[7][c] | ~reset_n),",
              ".enable      (column_valid[6][c] | ~reset_n),"),
    "lane":  ("dce_seq.sv", "lane_enable[l] = {slot_group, 3'(l)} <= job_in_ch_m1;",
              "lane_enable[l] = {slot_group, 3'(l)} < job_in_ch_m1;"),
    "empty": ("dce_stream.sv", "assign load        = (count != 6'd0) & (~output_valid | pixel_done);",
              "assign load        = ~output_valid | pixel_done;"),
    "keep":  ("dce_stream.sv", "axis_tkeep      <= 4'(head_present);",
              "axis_tkeep      <= 4'(head_present) ^ head_data[3:0];"),
}


# ----------------------------------------------------------------------------
# Formal top and cell models
# ----------------------------------------------------------------------------

CELLS = """\
// ============================================================================
// cells.sv : formal models of the kit cells and macros
// ============================================================================

module INVx1_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Clock gates and macros stay as boxes. The netlist step turns each gated
// register into an enabled one and cuts the macro outputs free.
"""

for drive in range(1, 6):
    CELLS += (f"(* blackbox *)\nmodule ICGx{drive}_ASAP7_75t_L (output logic GCLK, input logic ENA, "
              "input logic SE, input logic CLK);\nendmodule\n\n")

CELLS += """\
(* blackbox *)
module fakeram_256x64 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                       input logic [63:0] wd_in, output logic [63:0] rd_out);
endmodule

(* blackbox *)
module fakeregfile_64x64 (input logic rclk, input logic wclk, input logic ren_in, input logic wen_in,
                          input logic [5:0] raddr_in, input logic [5:0] waddr_in, input logic [63:0] wdata_in,
                          input logic [63:0] wmask_in, output logic [63:0] rdata_out);
endmodule
"""

PORTS = """\
  output logic         axi_arvalid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_rready,
  output logic         axis_tvalid,
  output logic [31:0]  axis_tdata,
  output logic [3:0]   axis_tkeep,
  output logic         axis_tlast,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,
  output logic [7:0]   scan_out
"""

TAINTS = """\
  logic         source_taint;
  logic         lane_zero_missing;
  logic         write_taint;
  logic         stream_taint;
  logic         single_burst_next;
  logic         single_open_at_start;
"""

CONNECTIONS = [
    "core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n", "irq", "scan_out",
    "axi_arvalid", "axi_arready", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst",
    "axi_rvalid", "axi_rready", "axi_rdata", "axi_rresp", "axi_rlast",
    "axis_tvalid", "axis_tready", "axis_tdata", "axis_tkeep", "axis_tlast",
    "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready",
    "ahb_hreadyout", "ahb_hrdata", "ahb_hresp",
]

OUTPUTS = ["irq", "scan_out", "axi_arvalid", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst", "axi_rready",
           "axis_tvalid", "axis_tdata", "axis_tkeep", "axis_tlast", "ahb_hreadyout", "ahb_hrdata", "ahb_hresp"]

TAINT_CONNECTIONS = ["source_taint", "lane_zero_missing", "write_taint", "stream_taint", "single_burst_next",
                     "single_open_at_start"]


def formal_top(properties, taint):
    ports = [f"    .{name:<17} ({name})" for name in CONNECTIONS + (TAINT_CONNECTIONS if taint else [])]
    ports = ["    .scan_mode         (1'b0)", "    .scan_en           (1'b0)", "    .scan_in           (8'd0)"] + ports
    checks = "".join(f"      {label:<15}: {kind} ({expression});\n" for label, kind, expression in properties)
    ports = ",\n".join(ports)
    return f"""\
// ============================================================================
// mutant_proof_top.sv : dce with its environment for the proof
// ============================================================================

module mutant_proof_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         axi_arready,
  input  logic         axi_rvalid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axis_tready,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
{PORTS});

{TAINTS}
  // functional mode
  dce dut (
{ports}
  );

  // Core reset in the first cycle, from any state
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first : assume (!core_rst_n);
    end
  end

  // The NoC is reset with core_rst_n and returns read data only for a
  // burst that it has accepted and not yet ended with rlast.
  logic [7:0] bursts;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bursts <= 8'd0;
    end else begin
      bursts <= bursts + 8'(axi_arvalid && axi_arready) - 8'(axi_rvalid && axi_rready && axi_rlast);
    end
  end

  always_comb begin
    read_after_address : assume (!axi_rvalid || (core_rst_n && bursts != 8'd0));
  end

  // properties from the end of the first reset cycle on
  always_comb begin
    if (started) begin
{checks}    end
  end

endmodule
"""


# Strengthening of the after-reset proof, proved with it. A stage that
# holds a sample after reset was loaded from the stage before it in a
# functional cycle, so its taint is clear. The stream FIFO is never
# tainted, because the requantizer's result is zero unless its column is
# valid, and the valid bits clear in the first reset cycle.
def pipeline_lemmas(columns):
    lemmas = [
        ("bypass_low", "dut.u_sampler.bypass_d_difference[63:1] == '0"),
        ("lane_valid1", "!dut.u_sampler.lane_valid1[0] || !dut.u_sampler.g_lane[0].dc1_taint"),
        ("lane_valid2", "!dut.u_sampler.lane_valid2[0] || !dut.u_sampler.g_lane[0].u2_taint"),
        ("output_clean", "!dut.u_stream.tdata_taint"),
    ]
    for lane in range(1, 8):
        for stage in ("dc1", "u2", "v3"):
            lemmas.append((f"lane{lane}_{stage}", f"!dut.u_sampler.g_lane[{lane}].{stage}_taint"))
    for c in range(columns):
        mac = f"dut.u_mac.column_valid"
        column = f"dut.u_mac.g_column[{c}]"
        psum = f"dut.u_psum.column_valid"
        requant = f"dut.u_requant.column_valid"
        for stage in range(3):
            lemmas.append((f"lane_column{c}_{stage}", f"!{mac}[{stage}][{c}] || dut.u_sampler.lane_valid{stage}[0]"))
        lemmas.append((f"column{c}_v3", f"!{mac}[3][{c}] || !dut.u_sampler.g_lane[0].v3_taint"))
        for stage, name in ((4, "sample_taint_q"), (5, "partial_taint"), (6, "product_taint"), (7, "tree_taint")):
            lemmas.append((f"column{c}_{stage}", f"!{mac}[{stage}][{c}] || !{column}.{name}"))
        for stage in range(8):
            lemmas.append((f"psum{c}_{stage}", f"{psum}[{stage}][{c}] == {mac}[{stage}][{c}]"))
        lemmas.append((f"psum{c}_8", f"!{psum}[8][{c}] || !{column}.total_taint"))
        lemmas.append((f"psum{c}_9", f"!{psum}[9][{c}] || !dut.u_psum.g_column[{c}].sum_taint"))
        lemmas.append((f"final{c}", f"!dut.u_psum.final_valid[{c}] || {psum}[9][{c}]"))
        for stage, name in ((1, "partial_taint"), (2, "product_taint"), (3, "quotient_taint"), (4, "result_taint_q")):
            lemmas.append((f"requant{c}_{stage}", f"!{requant}[{stage}][{c}] || !dut.u_requant.g_column[{c}].{name}"))
    lemmas.append(("entries_clean", "dut.u_stream.entry_taint == '0"))
    return lemmas


# ----------------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------------

SOURCE  = ("source_clean", "!source_taint")
LANE    = ("lane_zero", "!lane_zero_missing")
WRITTEN = ("written_clean", "!write_taint")
STREAM  = ("streamed_clean", "!stream_taint")
BURST   = ("single_one_beat", "!(axi_rvalid && single_burst_next && !axi_rlast)")

SEQUENCER = "dut.u_seq"
FETCH     = "dut.u_fetch"
SAMPLER   = "dut.u_sampler"
IDLE      = f"({FETCH}.single_state == 3'd0)"
WAIT      = f"({FETCH}.single_state == 3'd5)"
QUIET     = f"({IDLE} && !{FETCH}.single_rsp_valid && !{FETCH}.single_empty_response)"
BYPASS    = f"{SAMPLER}.bypass_d_difference[0]"

# A job ends only when all its samples have left the sequencer and the
# sampler's first stages, and no single read is open.
JOB_END = ("job_end_quiet",
           f"!{SEQUENCER}.end_job || ({SEQUENCER}.slots_finished && !{SEQUENCER}.a_valid && !{SEQUENCER}.b_valid"
           f" && !{SEQUENCER}.c_valid && !{SEQUENCER}.d_valid && !{SEQUENCER}.single_req_valid && !{SEQUENCER}.single_pending"
           f" && !{SEQUENCER}.single_ready && !{SEQUENCER}.issue_valid && ({SAMPLER}.lane_valid0 == '0) && {QUIET})")

# The fetch unit completes a single read only while it waits for one
STRAY = ("single_expected", f"!dut.core_reset_n || !{FETCH}.single_response_now || {WAIT}")

# The single-read handshake between the sequencer's issue head, the fetch
# unit and the sampler's bypass register
HANDSHAKE = [
    ("bypass_high", f"{SAMPLER}.bypass_d_difference[63:1] == '0"),
    ("sampled",     f"!({SAMPLER}.lane_valid0[0] && {SAMPLER}.single0 && {SAMPLER}.mask0[3]) || !{BYPASS}"),
    ("issued",      f"!({SEQUENCER}.issue_valid && {SEQUENCER}.issue_single) || ({BYPASS} == !{SEQUENCER}.issue_mask[3]"
                    f" && !{SEQUENCER}.single_req_valid && !{SEQUENCER}.single_pending && !{SEQUENCER}.single_ready"
                    f" && {QUIET} && {FETCH}.single_mask == {SEQUENCER}.issue_mask)"),
    ("requested",   f"!{SEQUENCER}.single_req_valid || ({SEQUENCER}.d_valid && {SEQUENCER}.d_single"
                    f" && !{SEQUENCER}.single_pending && !{SEQUENCER}.single_ready && {QUIET})"),
    ("pending",     f"!{SEQUENCER}.single_pending || ({SEQUENCER}.d_valid && {SEQUENCER}.d_single"
                    f" && !{SEQUENCER}.single_ready && {FETCH}.single_mask == {SEQUENCER}.d_mask && !{QUIET})"),
    ("ready",       f"!{SEQUENCER}.single_ready || ({SEQUENCER}.d_valid && {SEQUENCER}.d_single && {QUIET}"
                    f" && {FETCH}.single_mask == {SEQUENCER}.d_mask && {BYPASS} == !{FETCH}.single_mask[3])"),
    ("quiet",       f"{SEQUENCER}.single_pending || {QUIET}"),
    ("fetch_state", f"{FETCH}.single_state <= 3'd5"),
    ("job_run",     f"!{SEQUENCER}.job_active || {SEQUENCER}.run_valid"),
    ("run_enable",  f"!{SEQUENCER}.run_valid || {SEQUENCER}.seq_enable"),
    ("busy",        f"({SEQUENCER}.run_valid || {SEQUENCER}.next_valid) == {SEQUENCER}.core_busy"),
    ("job_idle",    f"{SEQUENCER}.job_active || (!{SEQUENCER}.a_valid && !{SEQUENCER}.b_valid && !{SEQUENCER}.c_valid"
                    f" && !{SEQUENCER}.d_valid && !{SEQUENCER}.single_req_valid && !{SEQUENCER}.single_pending"
                    f" && !{SEQUENCER}.single_ready)"),
    ("job_start",   f"!{SEQUENCER}.job_start || (!{SEQUENCER}.d_valid && !{SEQUENCER}.single_req_valid"
                    f" && !{SEQUENCER}.single_pending && !{SEQUENCER}.single_ready)"),
    ("response",    f"!{FETCH}.single_rsp_valid || ({IDLE} && !{FETCH}.single_empty_response)"),
    ("empty",       f"!{FETCH}.single_empty_response || {IDLE}"),
]

# Nets of dce cut free for a task. Cutting only adds behaviour, so a
# proof on the cut model holds on the whole design. The fetch unit's
# single-read mask and neighbour d are cut rather than single_rsp_d, so
# that the two bypass values still differ in bit 0 alone.
SEQUENCER_OUTPUTS = [
    "core_busy", "issue_valid", "issue_copy", "issue_x_parity", "issue_y_parity", "issue_mask", "issue_single",
    "issue_fx", "issue_fy", "issue_lane_enable", "issue_column_enable", "issue_tap_first", "issue_zero",
    "issue_final", "issue_tile_last", "issue_job_last", "issue_psum_address",
    "single_rsp_valid", "single_rsp_a", "single_rsp_b", "single_rsp_c", "u_fetch.single_mask", "u_fetch.neighbour_d",
]
SEQUENCER_INPUTS = [
    "start_valid", "start_width_tiles_m1", "start_height_tiles_m1", "start_in_ch_m1", "start_out_ch_m1",
    "start_input_base", "start_offset_base", "start_weight_base", "rresp_error",
    "box_valid", "box_quadrant_mode", "box_origin_x", "box_origin_y", "box_fill_x0", "box_fill_x1",
    "box_fill_y0", "box_fill_y1", "box_fill_empty", "fill_cmd_ready", "fill_done", "fill_done_copy",
    "ofs_valid", "ofs_data", "single_req_ready", "single_rsp_valid", "shadow_free", "entry_valid",
    "stream_credit", "stream_job_end",
]

# The single-read path of the fetch unit and the sequencer's issue head
# stay whole; the other request streams and the job geometry are free.
FUNCTIONAL_CUT = [
    "start_valid", "start_width_tiles_m1", "start_height_tiles_m1", "start_in_ch_m1", "start_out_ch_m1",
    "start_input_base", "start_offset_base", "start_weight_base", "rresp_error",
    "box_valid", "box_quadrant_mode", "box_origin_x", "box_origin_y", "box_fill_x0", "box_fill_x1",
    "box_fill_y0", "box_fill_y1", "box_fill_empty", "fill_cmd_ready", "fill_done", "fill_done_copy",
    "ofs_valid", "ofs_data", "shadow_free", "entry_valid", "stream_credit", "stream_job_end",
    "job_width_tiles_m1", "job_height_tiles_m1", "job_in_ch_m1", "job_out_ch_m1", "job_input_base",
    "job_offset_base", "job_weight_base", "box_next_ready", "ofs_pop", "wgt_release", "wgt_release_tap",
    "fill_cmd_valid", "fill_cmd_copy", "fill_cmd_group", "fill_cmd_origin_x", "fill_cmd_origin_y",
    "fill_cmd_x0", "fill_cmd_x1", "fill_cmd_y0", "fill_cmd_y1", "fill_cmd_empty",
]

# While the core is idle, the fetch unit has no burst outstanding and its
# single-read path is quiet.
IDLE_BURSTS = ("idle_bursts", f"dut.core_busy || ({FETCH}.tag_count == 7'd0 && !{FETCH}.ar_valid"
                              f" && !{FETCH}.ar_stage_valid)")
IDLE_SINGLE = ("idle_single", f"dut.core_busy || {QUIET}")

# The tag FIFO holds one tag for every burst granted and not yet ended,
# every grant writes its tag, and a single read's last tag is in the FIFO
# only while the fetch unit waits for it.
def tag_lemmas():
    count = f"{FETCH}.tag_count"
    read = f"7'({FETCH}.tag_read_pointer)"
    lemmas = [
        ("tag_count",    f"{count} <= 7'd48"),
        ("tag_range",    f"{FETCH}.tag_read_pointer < 6'd48 && {FETCH}.tag_write_pointer < 6'd48"),
        ("tag_pointers", f"7'({FETCH}.tag_write_pointer) == (({read} + {count} >= 7'd48) ? {read} + {count} - 7'd48"
                         f" : {read} + {count})"),
        ("tag_bursts",   "bursts <= 8'd48"),
        ("tag_balance",  f"8'({count}) == bursts + 8'({FETCH}.ar_valid) + 8'({FETCH}.ar_stage_valid)"
                         f" + 8'({FETCH}.response_valid && {FETCH}.response_last)"),
        ("gate_weight",  f"!({FETCH}.weight_active && {FETCH}.constants_ready) || {FETCH}.tag_gate_open"),
        ("gate_offset",  f"!({FETCH}.offset_active && {FETCH}.constants_ready) || {FETCH}.tag_gate_open"),
        ("gate_box",     f"!{FETCH}.box_reading || ({FETCH}.box_active && {FETCH}.tag_gate_open)"),
        ("gate_halo",    f"{FETCH}.halo_state != 3'd5 || {FETCH}.tag_gate_open"),
        ("gate_single",  f"{FETCH}.single_state != 3'd4 || {FETCH}.tag_gate_open"),
        ("single_beat",  f"!({FETCH}.response_valid && {FETCH}.tag_head.stream == 3'd3) || {FETCH}.response_last"),
    ]
    for entry in range(48):
        window = f"((7'd{entry} >= {read} ? 7'd{entry} - {read} : 7'd{entry} + 7'd48 - {read}) < {count})"
        last = f"{FETCH}.tag_memory[{entry}].stream == 3'd3 && {FETCH}.tag_memory[{entry}].info[0]"
        lemmas.append((f"tag{entry}", f"!({window} && {last}) || ({WAIT} && {FETCH}.single_last_pointer == 6'd{entry})"))
    return lemmas


# The last sample of a job carries job_last down the pipeline to the
# stream output. Nothing is issued after it, so every stage ahead of it
# is empty and the sequencer and the fetch unit's single path are quiet.
PSUM    = "dut.u_psum"
REQUANT = "dut.u_requant"
OUTPUT  = "dut.u_stream"
DRAINED = (f"{SEQUENCER}.job_active && {SEQUENCER}.slots_finished && !{SEQUENCER}.a_valid && !{SEQUENCER}.b_valid"
           f" && !{SEQUENCER}.c_valid && !{SEQUENCER}.d_valid && !{SEQUENCER}.single_req_valid"
           f" && !{SEQUENCER}.single_pending && !{SEQUENCER}.single_ready")


def token_lemmas():
    # stage name, job_last held there, stage holds any sample of column 0
    stages = [("issue", f"{SEQUENCER}.issue_valid && {SEQUENCER}.issue_job_last", f"{SEQUENCER}.issue_valid"),
              ("psum0", f"{PSUM}.column_valid[0][0] && {PSUM}.job_last[0]",
               f"({PSUM}.column_valid[0][0] || {SAMPLER}.lane_valid0 != '0)")]
    for stage in range(1, 9):
        stages.append((f"psum{stage}", f"{PSUM}.column_valid[{stage}][0] && {PSUM}.job_last[{stage}]",
                       f"{PSUM}.column_valid[{stage}][0]"))
    stages.append(("psum9", f"{PSUM}.column_valid[9][0] && {PSUM}.job_last[9]",
                   f"({PSUM}.column_valid[9][0] || {PSUM}.final_valid[0])"))
    for stage in range(1, 5):
        stages.append((f"requant{stage}", f"{REQUANT}.column_valid[{stage}][0] && {REQUANT}.job_last[{stage}]",
                       f"{REQUANT}.column_valid[{stage}][0]"))

    # sequencer stages
    lemmas = [
        ("slot_tap",     f"{SEQUENCER}.slot_tap_row <= 2'd2 && {SEQUENCER}.slot_tap_column <= 2'd2 && {SEQUENCER}.slot_tap"
                         f" == 4'({SEQUENCER}.slot_tap_row) * 4'd3 + 4'({SEQUENCER}.slot_tap_column)"),
        ("stage_a_last", f"!({SEQUENCER}.a_valid && {SEQUENCER}.a_job_last) || {SEQUENCER}.slots_finished"),
        ("stage_b_last", f"!({SEQUENCER}.b_valid && {SEQUENCER}.b_job_last) || ({SEQUENCER}.slots_finished"
                         f" && !{SEQUENCER}.a_valid)"),
        ("stage_c_last", f"!({SEQUENCER}.c_valid && {SEQUENCER}.c_job_last) || ({SEQUENCER}.slots_finished"
                         f" && !{SEQUENCER}.a_valid && !{SEQUENCER}.b_valid)"),
        ("stage_d_last", f"!({SEQUENCER}.d_valid && {SEQUENCER}.d_job_last) || ({SEQUENCER}.slots_finished"
                         f" && !{SEQUENCER}.a_valid && !{SEQUENCER}.b_valid && !{SEQUENCER}.c_valid)"),
        ("final_valid",  f"!{PSUM}.final_valid[0] || {PSUM}.column_valid[9][0]"),
    ]

    # pipeline stages
    occupied = []
    for label, token, holds in stages:
        ahead = " && ".join([DRAINED] + [f"!{name}" for name in occupied])
        lemmas.append((f"token_{label}", f"!({token}) || ({ahead})"))
        occupied.append(holds)
    empty = " && ".join(f"!{name}" for name in occupied)

    # output FIFO and register
    lemmas += [
        ("fifo_count",   f"{OUTPUT}.count <= 6'd32 && {OUTPUT}.write_pointer == {OUTPUT}.read_pointer + {OUTPUT}.count[4:0]"),
        ("stream_busy",  f"{OUTPUT}.busy == ({OUTPUT}.count != 6'd0 || {OUTPUT}.output_valid)"),
        ("token_output", f"!({OUTPUT}.output_valid && {OUTPUT}.output_job_last) || ({DRAINED} && {empty}"
                         f" && {OUTPUT}.count == 6'd0)"),
        ("token_end",    f"!{OUTPUT}.stream_job_end || ({DRAINED} && {empty} && {OUTPUT}.count == 6'd0"
                         f" && !{OUTPUT}.output_valid && !{OUTPUT}.stream_credit)"),
        ("idle_empty",   f"{SEQUENCER}.job_active || ({empty} && !{SEQUENCER}.a_valid && !{SEQUENCER}.b_valid"
                         f" && !{SEQUENCER}.c_valid && !{SEQUENCER}.d_valid && {OUTPUT}.count == 6'd0"
                         f" && !{OUTPUT}.output_valid && !{OUTPUT}.stream_job_end && !{OUTPUT}.stream_credit)"),
    ]
    for entry in range(32):
        window = f"5'(5'd{entry} - {OUTPUT}.read_pointer) < {OUTPUT}.count"
        lemmas.append((f"token_entry{entry}", f"!({window} && {OUTPUT}.entry[{entry}][37]) || ({DRAINED} && {empty}"
                       f" && {OUTPUT}.write_pointer == 5'd{(entry + 1) % 32})"))

    # A final sample takes an output credit at issue and holds it until
    # its pixel leaves the FIFO, so the FIFO never overflows.
    held = [f"8'({SEQUENCER}.issue_valid && {SEQUENCER}.issue_final && {SEQUENCER}.issue_column_enable[0])"]
    held += [f"8'({PSUM}.column_valid[{stage}][0] && {PSUM}.final_flag[{stage}])" for stage in range(9)]
    held += [f"8'({PSUM}.final_valid[0])"]
    held += [f"8'({REQUANT}.column_valid[{stage}][0])" for stage in range(1, 5)]
    held += [f"8'({OUTPUT}.count)", f"8'({OUTPUT}.stream_credit)"]
    lemmas.append(("credits", f"8'({SEQUENCER}.credits) + {' + '.join(held)} <= 8'd32"))
    return lemmas


# The model of job_end keeps the stream output and its credits whole
JOB_END_CUT = [net for net in FUNCTIONAL_CUT if net not in ("stream_job_end", "stream_credit")]


# Assumptions that no task proves, and those that another task proves
UNPROVED  = {"idle_bursts"}
PROVED_BY = {"job_end_quiet": "job_end", "idle_single": "job_end"}

# The fetch unit sends every single read with ARLEN 0, and the NoC, as an
# AXI4 slave, returns arlen + 1 beats with rlast on the last one.
ENVIRONMENT = {"single_one_beat": "DCE Interface Specification, Section 2.2"}


TASKS = {
    # forward cone of single_rsp_d to ports and macro pins
    "cone":        {"mode": "cone", "fault": "keep"},
    # every property from reset, bounded
    "bounded":     {"mode": "bounded", "depth": 25, "fault": "valid", "cut": [],
                    "properties": [("assert", SOURCE), ("assert", LANE), ("assert", WRITTEN), ("assert", STREAM)]},
    # data loaded in reset never reaches a port or macro
    "after_reset": {"mode": "prove", "engine": "induction", "depth": 3, "fault": "early", "cut": SEQUENCER_OUTPUTS,
                    "properties": [("assume", SOURCE), ("assume", LANE), ("assert", WRITTEN), ("assert", STREAM)],
                    "lemmas": pipeline_lemmas(4)},
    # lane 0 takes part in every sample
    "lane_zero":   {"mode": "prove", "engine": "pdr", "fault": "lane", "cut": SEQUENCER_INPUTS,
                    "properties": [("assert", LANE)]},
    # functional stage-1 loads never see the changed bit
    "functional":  {"mode": "prove", "engine": "induction", "depth": 3, "fault": "ready", "cut": FUNCTIONAL_CUT,
                    "properties": [("assume", JOB_END), ("assume", IDLE_BURSTS), ("assume", IDLE_SINGLE), ("assume", BURST),
                                   ("assert", SOURCE)],
                    "lemmas": [STRAY] + HANDSHAKE + tag_lemmas()},
    # a job ends with its samples issued and its single reads closed
    "job_end":     {"mode": "prove", "engine": "induction", "depth": 3, "fault": "empty", "cut": JOB_END_CUT,
                    "properties": [("assume", IDLE_BURSTS), ("assume", BURST), ("assert", JOB_END), ("assert", IDLE_SINGLE)],
                    "lemmas": [STRAY] + HANDSHAKE + tag_lemmas() + token_lemmas()},
}


# ----------------------------------------------------------------------------
# Copy, netlist and proof
# ----------------------------------------------------------------------------

def make_copy(rtl, build, task, fault):
    source = build / "source"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)

    taint = task["mode"] != "cone"
    edits = {"dce.sv": edit_top, "dce_fetch.sv": edit_fetch, "dce_sampler.sv": edit_sampler,
             "dce_mac.sv": edit_mac, "dce_psum.sv": edit_psum, "dce_requant.sv": edit_requant,
             "dce_stream.sv": edit_stream, "dce_seq.sv": edit_seq}
    files = sorted(rtl.glob("*.sv"))
    for path in files:
        text = path.read_text()
        if fault and path.name == FAULTS[fault][0]:
            text = replace_once(text, FAULTS[fault][1], FAULTS[fault][2], f"fault {fault}")
        if taint and path.name in edits:
            text = edits[path.name](text)
        (source / path.name).write_text(text)

    # The lemmas only strengthen the proof, and a damaged copy is run
    # without them, so that it fails on the property itself.
    properties = [(label, kind, expression) for kind, (label, expression) in task.get("properties", [])]
    if not fault:
        properties += [(label, "assert", expression) for label, expression in task.get("lemmas", [])]
    (source / "cells.sv").write_text(CELLS)
    (source / "mutant_proof_top.sv").write_text(formal_top(properties, taint))
    return [source / "cells.sv"] + [source / path.name for path in files] + [source / "mutant_proof_top.sv"]


# The command runs in a session of its own, so that a time-out also ends
# the solvers that sby started.
def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as output:
        process = subprocess.Popen(["bash", "-c", f"ulimit -v {SOLVER_MEMORY_KB}; exec " + command],
                                   stdout=output, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def netlist(files, build, task):
    os.environ["MUTANT_PROOF_FILES"] = " ".join(str(path) for path in files)
    os.environ["MUTANT_PROOF_NETLIST"] = str(build / "design.il")
    os.environ["MUTANT_PROOF_CUT"] = " ".join(task.get("cut", []))
    os.environ["MUTANT_PROOF_CONE"] = str(build / "cone.txt") if task["mode"] == "cone" else ""
    os.environ["MUTANT_PROOF_PORTS"] = " ".join(OUTPUTS)
    log = build / "netlist.log"
    status = run(f"yosys -q -l {log} -y {CHECKS / 'mutant_proof_netlist.py'}", build / "netlist.out")
    done = "mutant_proof: cone written" if task["mode"] == "cone" else "mutant_proof: netlist written"
    return status == 0 and log.exists() and done in log.read_text(errors="replace")


# Only the stream data and the partial-sum write data may be reached
CONE_EXPECTED = {"dut.axis_tdata", "fakeregfile_64x64.wdata_in"}


def check_cone(build):
    reached = set((build / "cone.txt").read_text().split())
    for name in sorted(reached):
        print(f"mutant_proof: cone reaches {name}")
    return reached == CONE_EXPECTED


def prove(build, task, args):
    work = build / "sby"
    sby = build / "mutant_proof.sby"
    # A damaged copy must fail with a trace from reset, which k-induction
    # does not look for beyond its depth, so its proofs run on PDR.
    engine = "bounded" if task["mode"] == "bounded" else (args.engine or task["engine"])
    if args.fault and engine == "induction":
        engine = "pdr"
    depth = args.depth or task.get("depth")
    options = f"[options]\ntimeout {args.timeout}\n"
    if engine != "pdr":
        options += f"depth {depth}\n"
    text = replace_once((CHECKS / "mutant_proof.sby").read_text(), "[options]\n", options, "sby options")
    sby.write_text(text)
    try:
        run(f"sby -f -d {work} {sby} {engine}", build / "sby.log", cwd=build, timeout=args.timeout + 300)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"

    status_file = work / "status"
    result = status_file.read_text().split()[0] if status_file.exists() else "UNKNOWN"
    steps = []
    for line in (build / "sby.log").read_text().splitlines():
        if "summary" in line or "DONE" in line:
            print(line)
        step = re.search(r"Checking assertions in step (\d+)", line)
        if step:
            steps.append(int(step.group(1)))
    # the last step named is still open unless the run ended
    if engine == "bounded":
        last = max(steps, default=-1) - (0 if result in ("PASS", "FAIL") else 1)
        print(f"mutant_proof: bounded check of {depth} steps, assertions decided up to step {last}")
    if result == "FAIL" and not list(work.glob("engine_*/trace*.vcd")):
        result = "FAIL without trace"
    return result


def main():
    parser = argparse.ArgumentParser(description="Formal checks of mutant 23 of the fetch unit")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--task", choices=sorted(TASKS), required=True)
    parser.add_argument("--fault", action="store_true", help="run the task on its damaged copy, which must fail")
    parser.add_argument("--engine", choices=["pdr", "induction"], help="engine other than the task's own")
    parser.add_argument("--depth", type=int, help="steps of the bounded check or of k-induction")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proof"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the solver")
    args = parser.parse_args()

    task = TASKS[args.task]
    fault = task["fault"] if args.fault else None
    name = args.task + ("_fault" if fault else "")
    build = Path(args.build).resolve() / name
    build.mkdir(parents=True, exist_ok=True)

    try:
        files = make_copy(Path(args.rtl), build, task, fault)
    except EditError as error:
        print(f"mutant_proof: {name} FAIL, copy not made: {error}")
        return 1
    if not netlist(files, build, task):
        print(f"mutant_proof: {name} FAIL, netlist step failed (see {build / 'netlist.log'})")
        return 1

    if task["mode"] == "cone":
        exact = check_cone(build)
        passed = exact != bool(fault)
        result = "as listed" if exact else "beyond the list"
    else:
        result = prove(build, task, args)
        passed = (result == "FAIL") if fault else (result == "PASS")
    verdict = "PASS" if passed else "FAIL"
    print(f"mutant_proof: {name} {verdict} (result {result}{', damaged copy' if fault else ''})")

    # A proof under assumptions that no task proves is not a proof of the
    # mutant, so it is named as conditional.
    assumed = [label for kind, (label, _) in task.get("properties", []) if kind == "assume"]
    if passed and not fault:
        for label in assumed:
            if label in PROVED_BY:
                print(f"mutant_proof: {name} assumes {label}, proved by task {PROVED_BY[label]}")
            if label in ENVIRONMENT:
                print(f"mutant_proof: {name} assumes {label}, a requirement on the NoC ({ENVIRONMENT[label]})")
        open_assumptions = [label for label in assumed if label in UNPROVED]
        if open_assumptions:
            print(f"mutant_proof: {name} holds only given the unproved assumptions {', '.join(open_assumptions)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
