#!/usr/bin/env python3
# ==================================================================
# scan_flush.py    shift patterns through every scan chain
# ==================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
PERIOD_NS = 50.0
PATTERN = "0011"
SPARE_CYCLES = 16
TOP = "scan_flush_tb"

# Q gets a small delay through UNIT_DELAY, which the kit's models put on
# flops and latches alone. Without it, in an event simulator, a flop
# behind a clock gate or a longer buffer chain takes its edge a delta
# after the flop before it and catches the new value, so a bit skips a
# position.
Q_DELAY = "#0.1"

BENCH = """\
`timescale 1ns/1ps

module {top};

  localparam int      CYCLES = {cycles};
  localparam realtime PERIOD = {period};

  logic              clock   = 1'b0;
  logic [7:0]        scan_in = 8'd0;
  logic              rst_n   = 1'b1;
  logic              hresetn = 1'b1;
  wire               scan_mode = 1'b1;
  wire  [7:0]        scan_out;
  logic [7:0]        stimulus [0:CYCLES-1];
  logic [CYCLES-1:0] observed [0:7];

  always #(PERIOD / 2) clock = ~clock;

  // Both clocks in phase, shift selected, resets released
  tdec dut (
    .clk_core   (clock),
    .hclk       (clock),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .trc0_valid (1'b0),
    .trc0_ready (),
    .trc0_data  (32'd0),
    .trc0_sync  (1'b0),
    .trc1_valid (1'b0),
    .trc1_ready (),
    .trc1_data  (32'd0),
    .trc1_sync  (1'b0),
    .rec_valid  (),
    .rec_ready  (1'b1),
    .rec_data   (),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .scan_en    (1'b1),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The test protocol holds both resets high whenever scan_mode is high
  // (tdec specification, section 8.2)
  always @(scan_mode or rst_n or hresetn) begin
    if (scan_mode === 1'b1 && (rst_n !== 1'b1 || hresetn !== 1'b1)) begin
      $display("FLUSH reset low with scan_mode high at %0d ns: rst_n %b hresetn %b", $time, rst_n, hresetn);
      $error("reset low with scan_mode high");
    end
  end

  // Sample each output before the next bit goes in
  initial begin
    $readmemb("{stimulus}", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      if (cycle == {pulse_cycle}) begin
        rst_n = 1'b0;
      end else if (cycle == {pulse_cycle} + 1) begin
        rst_n = 1'b1;
      end
      for (int chain = 0; chain < 8; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      scan_in = stimulus[cycle];
    end
    for (int chain = 0; chain < 8; chain++) begin
      $display("FLUSH chain %0d %b", chain, observed[chain]);
    end
    $display("FLUSH done");
    $finish;
  end

endmodule
"""


# ------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------


def read_chains(path):
    lengths = {}
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chain = int(words[1])
            lengths[chain] = 0
        elif chain is None:
            raise ValueError(f"{path}:{number}: cell before the first chain")
        elif words[0] == "lockup" or words[0].startswith("scan_out"):
            continue
        elif len(words) == 3 and words[2] in ("rise", "fall"):
            lengths[chain] += 1
        else:
            raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(lengths)}, {CHAINS} expected")
    return [lengths[index] for index in range(CHAINS)]


# ------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------


def stimulus(lengths):
    fill = max(lengths) + SPARE_CYCLES
    streams = []
    ones = []
    for chain in range(CHAINS):
        bits = [int(bit) for bit in (PATTERN * fill)[:fill]]
        # Each chain's one sits at its own place, so crossed chains show
        ones.append(fill + fill // 2 + 8 * chain)
        bits.extend([0] * (fill + 8 * CHAINS + max(lengths) + SPARE_CYCLES))
        bits[ones[-1]] = 1
        streams.append(bits)
    return streams, ones, fill


# ------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------


def judge(chain, length, sent, one_in, fill, seen):
    mismatches = 0
    unknown = 0
    for cycle in range(length, len(seen)):
        if seen[cycle] not in "01":
            unknown += 1
        elif int(seen[cycle]) != sent[cycle - length]:
            mismatches += 1

    # The one is looked for only where the pattern has left, so a chain
    # up to a quarter of its length off is still measured
    quiet = fill + length + fill // 4
    one_out = [cycle for cycle in range(quiet, len(seen)) if seen[cycle] == "1"]
    measured = one_out[0] - one_in if len(one_out) == 1 else None

    ok = mismatches == 0 and unknown == 0 and measured == length
    print(f"{'PASS' if ok else 'FAIL'}  chain {chain}  length {length}  "
          f"walking one after {measured if measured is not None else 'none'}  "
          f"{mismatches} wrong and {unknown} unknown of {len(seen) - length} bits")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs, given a file list")
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--reset-pulse", type=int, default=-1, metavar="CYCLE",
                        help="pulse rst_n low for one cycle at this shift cycle, "
                             "against the test protocol (a bad input)")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        lengths = read_chains(args.chains)
        for path in (args.netlist, args.sram_model, f"{args.cells}/primitives.v",
                     f"{args.cells}/sky130_fd_sc_hd.v"):
            if not Path(path).is_file():
                raise ValueError(f"{path} is missing")
    except (OSError, ValueError) as error:
        print(f"FAIL  scan flush cannot run: {error}")
        return 1

    streams, ones, fill = stimulus(lengths)
    cycles = len(streams[0])
    with open(work / "stimulus.txt", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    (work / "defines.v").write_text(f"`define FUNCTIONAL\n`define UNIT_DELAY {Q_DELAY}\n")
    (work / f"{TOP}.sv").write_text(BENCH.format(top=TOP, cycles=cycles, period=PERIOD_NS, pulse_cycle=args.reset_pulse,
                                                 stimulus=os.path.abspath(work / "stimulus.txt")))
    files = [work / "defines.v", f"{args.cells}/primitives.v", f"{args.cells}/sky130_fd_sc_hd.v",
             args.sram_model, args.netlist, work / f"{TOP}.sv"]
    (work / "files.f").write_text("".join(f"{os.path.abspath(path)}\n" for path in files))

    # Simulation
    command = shlex.split(args.simulator) + [os.path.abspath(work / "files.f")]
    start = time.monotonic()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        print(f"FAIL  scan flush: simulation over {args.timeout:.0f} s")
        return 1
    except OSError as error:
        print(f"FAIL  scan flush: simulator did not start: {error}")
        return 1
    seconds = time.monotonic() - start
    (work / "simulation.log").write_text(run.stdout)

    # Judge
    resets = [line.strip() for line in run.stdout.splitlines() if line.strip().startswith("FLUSH reset low")]
    for line in resets[:4]:
        print(f"FAIL  {line[len('FLUSH '):]}")
    if resets:
        print(f"FAIL  scan flush: {len(resets)} reset changes against the test protocol")
        return 1
    seen = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^FLUSH chain (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2).lower()[::-1]
    done = any(line.strip() == "FLUSH done" for line in run.stdout.splitlines())
    if run.returncode != 0 or not done or sorted(seen) != list(range(CHAINS)) \
            or any(len(bits) != cycles for bits in seen.values()):
        print(f"FAIL  scan flush: simulation ended with status {run.returncode} and "
              f"{len(seen)} of {CHAINS} chains read, see {work / 'simulation.log'}")
        return 1

    passed = sum(judge(chain, lengths[chain], streams[chain], ones[chain], fill, seen[chain])
                 for chain in range(CHAINS))
    print(f"FIGURE scan_flush_chains_passed {passed} of {CHAINS} ({sum(lengths)} cells, "
          f"{cycles} shift cycles at {1000 / PERIOD_NS:.0f} MHz, {seconds:.1f} s)")
    return 0 if passed == CHAINS and seconds <= args.timeout else 1


if __name__ == "__main__":
    sys.exit(main())
