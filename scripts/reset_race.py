#!/usr/bin/env python3
# ==================================================================
# reset_race.py    reset release sweep on the timed netlist
# ==================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT\s+)(\S+)(\s+)(\S+)(\s+.*)$")
TRIPLE = re.compile(r"\((-?[0-9.]+)?:(-?[0-9.]+)?:(-?[0-9.]+)?\)")
CASE = re.compile(r"^CASE (\d+) lead ([0-9.]+) phase ([0-9.]+) first (\S+) later (\d+)/(\d+) (HANG|served)$")
RESULT = re.compile(r"^RESULT cases (\d+) hangs (\d+) first_okay (\d+) first_error (\d+) "
                    r"later (\d+)/(\d+) wrong_data (\d+)$")


def skewed_sdf(source, target, port, scope, skew):
    """Copy an SDF, adding skew to every wire from port into scope."""
    count = 0
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        match = INTERCONNECT.match(line)
        if match and match.group(2) == port and match.group(4).startswith(scope + "/"):
            def shift(value):
                return "" if value is None else f"{float(value) + skew:.4f}"
            tail = TRIPLE.sub(lambda triple: "(" + ":".join(shift(part) for part in triple.groups()) + ")",
                              match.group(5))
            line = match.group(1) + match.group(2) + match.group(3) + match.group(4) + tail + "\n"
            count += 1
        lines.append(line)
    target.write_text("".join(lines))
    return count


def windows(hangs):
    """Phase ranges of the hangs, by lead."""
    by_lead = {}
    for lead, phase in hangs:
        by_lead.setdefault(lead, []).append(phase)
    parts = []
    for lead in sorted(by_lead):
        phases = sorted(by_lead[lead])
        parts.append(f"lead {lead:.3f} ns: {len(phases)} phases {phases[0]:.3f} to {phases[-1]:.3f} ns")
    return "; ".join(parts)


def run(label, command, work, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return label, None, f"over {timeout:.0f} s", time.monotonic() - start
    except OSError as error:
        return label, None, f"simulator did not start: {error}", time.monotonic() - start
    (work / "simulation.log").write_text(result.stdout)
    return label, result, "", time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--skew", action="append", type=float, required=True,
                        help="delay added on the reset port into the scope, ns")
    parser.add_argument("--port", default="rst_n")
    parser.add_argument("--scope", default="u_reset_sync")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, given a file list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--core-period-ns", type=float, required=True)
    parser.add_argument("--lead-first-ns", type=float, default=0.05)
    parser.add_argument("--lead-last-ns", type=float, default=0.9)
    parser.add_argument("--lead-step-ns", type=float, default=0.05)
    parser.add_argument("--phase-step-ns", type=float, default=0.01)
    parser.add_argument("--first-response", choices=["OKAY", "ERROR"],
                        help="the response every first read must get")
    parser.add_argument("--timeout", type=float, default=600.0)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    leads = round((args.lead_last_ns - args.lead_first_ns) / args.lead_step_ns) + 1
    phases = int(args.core_period_ns / args.phase_step_ns - 1.0e-6) + 1
    expected_cases = leads * phases

    # Inputs
    try:
        corners = []
        for item in args.sdf:
            corner, separator, name = item.partition("=")
            if not separator or not corner:
                raise ValueError(f"--sdf {item}: give CORNER=FILE")
            corners.append((corner, Path(name)))
        sources = [Path(args.cells) / "primitives.v", Path(args.cells) / "sky130_fd_sc_hd.v",
                   Path(args.sram_model), Path(args.netlist), Path(args.bench)]
        for path in sources + [path for _, path in corners]:
            if not path.is_file():
                raise ValueError(f"{path} is missing")
    except ValueError as error:
        print(f"FAIL  reset race sweep cannot start: {error}")
        return 1

    (work / "files.f").write_text("".join(f"{os.path.abspath(path)}\n" for path in sources))
    sweep = [f"+core_period_ns={args.core_period_ns}", f"+lead_first_ns={args.lead_first_ns}",
             f"+lead_last_ns={args.lead_last_ns}", f"+lead_step_ns={args.lead_step_ns}",
             f"+phase_step_ns={args.phase_step_ns}"]

    # One run a corner and skew, each with its own copy of the SDF
    runs = []
    for corner, sdf in corners:
        for skew in args.skew:
            label = f"{corner} skew {skew:.3f} ns"
            folder = work / f"{corner}_skew_{skew:.3f}"
            folder.mkdir(parents=True, exist_ok=True)
            annotated = folder / "tdec.sdf"
            wires = skewed_sdf(sdf, annotated, args.port, args.scope, skew)
            if wires == 0:
                print(f"FAIL  {label}: no wire from {args.port} into {args.scope} in {sdf}")
                return 1
            command = shlex.split(args.simulator) + [os.path.abspath(work / "files.f"),
                                                     f"+sdf={os.path.abspath(annotated)}"] + sweep
            runs.append((label, command, folder, wires))

    # Simulation
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda item: run(item[0], item[1], item[2], args.timeout), runs))
    seconds = time.monotonic() - start

    # Judge
    failed = 0
    total_cases = 0
    total_hangs = 0
    for (label, _, folder, wires), (_, result, problem, run_seconds) in zip(runs, outcomes):
        log = folder / "simulation.log"
        if result is None:
            print(f"FAIL  {label}: {problem}")
            failed += 1
            continue
        summary = None
        done = False
        hangs = []
        case_lines = 0
        for line in result.stdout.splitlines():
            line = line.strip()
            match = CASE.match(line)
            if match:
                case_lines += 1
                if match.group(7) == "HANG":
                    hangs.append((float(match.group(2)), float(match.group(3))))
            match = RESULT.match(line)
            if match:
                summary = [int(value) for value in match.groups()]
            done = done or line == "RESULT done"
        if result.returncode != 0 or not done or summary is None:
            print(f"FAIL  {label}: simulation ended with status {result.returncode} and no result, see {log}")
            failed += 1
            continue
        cases, hang_count, first_okay, first_error, served, issued, wrong = summary
        if cases != expected_cases or case_lines != cases or hang_count != len(hangs):
            print(f"FAIL  {label}: {cases} cases reported and {case_lines} listed, "
                  f"{expected_cases} swept, see {log}")
            failed += 1
            continue
        total_cases += cases
        total_hangs += hang_count

        text = (f"{cases} cases, {hang_count} hangs, first read OKAY {first_okay} ERROR {first_error}, "
                f"later reads {served} of {issued} served ({wires} wires skewed, {run_seconds:.0f} s)")
        problems = []
        if hang_count:
            problems.append(windows(hangs))
        if wrong:
            problems.append(f"{wrong} OKAY reads of CTRL not 0")
        if args.first_response:
            matching = first_error if args.first_response == "ERROR" else first_okay
            if matching != cases:
                problems.append(f"{cases - matching} first reads without {args.first_response}")
        if problems:
            print(f"FAIL  {label}: {text}")
            for problem in problems:
                print(f"FAIL  {label}: {problem}")
            failed += 1
        else:
            print(f"PASS  {label}: {text}")

    print(f"FIGURE reset_race_hangs {total_hangs} ({total_cases} cases in {len(runs)} runs, leads "
          f"{args.lead_first_ns:.3f} to {args.lead_last_ns:.3f} ns by {args.lead_step_ns:.3f}, clk_core phases "
          f"by {args.phase_step_ns:.3f} ns, {seconds:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
