#!/usr/bin/env python3
# ==================================================================
# four_state_reset.py    control outputs known after reset, from X
# ==================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOP = "four_state_tb"
CORE_OUTPUTS = ["trc0_ready", "trc1_ready", "rec_valid"] + [f"scan_out[{bit}]" for bit in range(8)]
AHB_OUTPUTS = ["hreadyout", "hresp"]

# Kit flops get a small Q delay, so that an event simulator never lets a
# flop with a later clock catch the new value of the flop before it.
DEFINES = "`define FUNCTIONAL\n`define UNIT_DELAY #0.1\n"

# Transfers after reset: address, write, data. Both channels stay
# disabled, because an enabled walker would read image words that the
# model holds as X and pass them on.
TRANSFERS = [
    (0x4004, 0, 0),
    (0x4028, 0, 0),
    (0x4008, 1, 0x00002000),
    (0x4008, 0, 0),
    (0x4010, 1, 0x00000010),
    (0x0010, 1, 0x12345678),
    (0x0010, 0, 0),
    (0x2024, 1, 0x0000ABCD),
    (0x2024, 0, 0),
    (0x8000, 0, 0),
    (0x4018, 1, 0),
    (0x4000, 1, 0),
    (0x4004, 0, 0),
]

BENCH = """\
`timescale 1ns/1ps

module {top};

  localparam realtime CORE_PERIOD = {core_period};
  localparam realtime AHB_PERIOD  = 20.0;
  localparam realtime AHB_PHASE   = 3.1;
  localparam realtime CORE_RESET  = {core_reset};
  localparam realtime DRIVE       = 1.0;
  localparam int      CYCLES      = {cycles};
  localparam int      TRANSFERS   = {transfer_count};
  localparam int      WAIT_LIMIT  = 64;

  logic        clk_core   = 1'b0;
  logic        hclk       = 1'b0;
  logic        rst_n      = 1'b0;
  logic        hresetn    = 1'b0;
  logic        trc0_valid = 1'b0;
  logic [31:0] trc0_data  = 32'd0;
  logic        trc0_sync  = 1'b0;
  logic        trc1_valid = 1'b0;
  logic [31:0] trc1_data  = 32'd0;
  logic        trc1_sync  = 1'b0;
  logic        rec_ready  = 1'b1;
  logic        hsel       = 1'b0;
  logic [15:0] haddr      = 16'd0;
  logic [1:0]  htrans     = 2'd0;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'd2;
  logic [31:0] hwdata     = 32'd0;
  logic [7:0]  scan_in    = 8'd0;
  wire         trc0_ready;
  wire         trc1_ready;
  wire         rec_valid;
  wire  [79:0] rec_data;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;
  wire         hready;
  logic        released   = 1'b0;
  int          served     = 0;

  // A single slave on the bus sees its own hreadyout as hready
  assign hready = hreadyout !== 1'b0;

  // Clocks, asynchronous to each other
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(AHB_PHASE);
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  tdec dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .trc0_valid (trc0_valid),
    .trc0_ready (trc0_ready),
    .trc0_data  (trc0_data),
    .trc0_sync  (trc0_sync),
    .trc1_valid (trc1_valid),
    .trc1_ready (trc1_ready),
    .trc1_data  (trc1_data),
    .trc1_sync  (trc1_sync),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Resets at their minimum length, both low from the start
  initial begin
    #(CORE_RESET);
    rst_n = 1'b1;
  end

  initial begin
    @(posedge hclk);
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
  end

  initial begin
    wait (rst_n && hresetn);
    released = 1'b1;
  end

  // Trace words and record back-pressure, known but random
  initial begin
    process::self().srandom({seed});
    forever begin
      @(posedge clk_core);
      #(DRIVE);
      trc0_valid = $urandom_range(1);
      trc0_data  = $urandom;
      trc0_sync  = $urandom_range(3) == 0;
      trc1_valid = $urandom_range(1);
      trc1_data  = $urandom;
      trc1_sync  = $urandom_range(3) == 0;
      rec_ready  = $urandom_range(1);
      scan_in    = $urandom;
    end
  end

  // AHB-Lite transfers
  task automatic transfer(input logic [15:0] address, input logic write, input logic [31:0] data);
    int waited;
    @(posedge hclk);
    #(DRIVE);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    @(posedge hclk);
    #(DRIVE);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge hclk);
      #(DRIVE);
      waited++;
    end
    if (hreadyout === 1'b1) begin
      served++;
    end
    $display("transfer %h %s %h response %b after %0d waits", address, write ? "write" : "read",
             write ? data : hrdata, hresp, waited);
  endtask

  initial begin
    wait (released);
    repeat (6) @(posedge hclk);
{transfers}
  end

  // Samples at the falling edge of each output's clock
  int core_samples = 0;
  int ahb_samples  = 0;
  int core_unknown [0:{core_last}];
  int ahb_unknown  [0:{ahb_last}];

  always @(negedge clk_core) begin
    if (released) begin
      logic [{core_last}:0] outputs;
      outputs = {{scan_out, rec_valid, trc1_ready, trc0_ready}};
      core_samples++;
      for (int index = 0; index <= {core_last}; index++) begin
        if ($isunknown(outputs[index])) begin
          core_unknown[index]++;
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (released) begin
      logic [{ahb_last}:0] outputs;
      outputs = {{hresp, hreadyout}};
      ahb_samples++;
      for (int index = 0; index <= {ahb_last}; index++) begin
        if ($isunknown(outputs[index])) begin
          ahb_unknown[index]++;
        end
      end
    end
  end

  initial begin
    foreach (core_unknown[index]) core_unknown[index] = 0;
    foreach (ahb_unknown[index]) ahb_unknown[index] = 0;
    wait (released);
    repeat (CYCLES) @(posedge clk_core);
{report}
    $display("RESULT transfers %0d of %0d", served, TRANSFERS);
    $display("RESULT done");
    $finish;
  end

endmodule
"""


def bench(cycles, core_reset, seed, core_period):
    transfers = "\n".join(f"    transfer(16'h{address:04X}, 1'b{write}, 32'h{data:08X});"
                          for address, write, data in TRANSFERS)
    report = [f'    $display("RESULT output {name} clk_core %0d %0d", core_samples, core_unknown[{index}]);'
              for index, name in enumerate(CORE_OUTPUTS)]
    report += [f'    $display("RESULT output {name} hclk %0d %0d", ahb_samples, ahb_unknown[{index}]);'
               for index, name in enumerate(AHB_OUTPUTS)]
    return BENCH.format(top=TOP, cycles=cycles, core_reset=core_reset, seed=seed, core_period=core_period,
                        transfer_count=len(TRANSFERS), transfers=transfers,
                        core_last=len(CORE_OUTPUTS) - 1, ahb_last=len(AHB_OUTPUTS) - 1,
                        report="\n".join(report))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for the RTL")
    source.add_argument("--netlist")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs, given a file list")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--core-reset-ns", type=float, default=40.0)
    parser.add_argument("--core-period-ns", type=float, required=True, help="the grade's clk_core period")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--root", default=".", help="project root, against which design.json names its files")
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        if args.design:
            design = [Path(args.root) / name for name in json.load(open(args.design))["files"]]
        else:
            design = [Path(args.netlist)]
        models = [Path(args.cells) / "primitives.v", Path(args.cells) / "sky130_fd_sc_hd.v",
                  Path(args.sram_model)]
        for path in models + design:
            if not path.is_file():
                raise ValueError(f"{path} is missing")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  four-state run cannot start: {error}")
        return 1

    (work / "defines.v").write_text(DEFINES)
    (work / f"{TOP}.sv").write_text(bench(args.cycles, args.core_reset_ns, args.seed, args.core_period_ns))
    files = [work / "defines.v"] + models + design + [work / f"{TOP}.sv"]
    (work / "files.f").write_text("".join(f"{os.path.abspath(path)}\n" for path in files))

    # Simulation
    command = shlex.split(args.simulator) + [os.path.abspath(work / "files.f")]
    start = time.monotonic()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        print(f"FAIL  four-state run over {args.timeout:.0f} s")
        return 1
    except OSError as error:
        print(f"FAIL  four-state run: simulator did not start: {error}")
        return 1
    seconds = time.monotonic() - start
    (work / "simulation.log").write_text(run.stdout)

    # Judge
    results = {}
    served = None
    done = False
    for line in run.stdout.splitlines():
        line = line.strip()
        match = re.match(r"^RESULT output (\S+) (\S+) (\d+) (\d+)$", line)
        if match:
            results[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        match = re.match(r"^RESULT transfers (\d+) of (\d+)$", line)
        if match:
            served = (int(match.group(1)), int(match.group(2)))
        done = done or line == "RESULT done"
    expected = CORE_OUTPUTS + AHB_OUTPUTS
    if run.returncode != 0 or not done or served is None or sorted(results) != sorted(expected):
        print(f"FAIL  four-state run ended with status {run.returncode}, {len(results)} of "
              f"{len(expected)} outputs read, see {work / 'simulation.log'}")
        return 1

    unknown = 0
    samples = 0
    for name in expected:
        clock, count, bad = results[name]
        samples += count
        unknown += bad
        print(f"{'PASS' if bad == 0 and count > 0 else 'FAIL'}  {name:<12} {bad} unknown of "
              f"{count} samples at the falling edge of {clock}")
    transfers_ok = served[0] == served[1]
    print(f"{'PASS' if transfers_ok else 'FAIL'}  transfers    {served[0]} of {served[1]} completed")
    print(f"FIGURE four_state_unknown_samples {unknown} ({samples} samples of {len(expected)} "
          f"control outputs after reset, {args.cycles} clk_core cycles, {seconds:.1f} s)")
    ok = unknown == 0 and transfers_ok and all(results[name][1] > 0 for name in expected)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
