#!/usr/bin/env python3
# ==================================================================
# check_sdc.py    hand-off SDC in a plain OpenSTA session
# ==================================================================

import argparse
import os
import re
import subprocess

from viewlib import Verdicts, read_netlist, sample

SESSION = """\
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
read_spef {spef}
write_sdc -no_timestamp {written}

# Register clock pins with no clock that are not tied to a constant
foreach pin [all_registers -clock_pins] {{
  if {{![llength [get_property $pin clocks]] && [sta::pin_sim_logic_value $pin] ni {{0 1}}}} {{
    puts "unclocked: [get_full_name $pin]"
  }}
}}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "session: done"
"""


def commands(text):
    return [line.strip() for line in text.replace("\\\n", " ").splitlines() if line.strip()]


def ports_of(command):
    names = []
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", command):
        names.extend(group.split())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True, help="folder for the session and its log")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    verdicts = Verdicts()
    netlist = read_netlist(args.netlist)
    with open(args.sdc) as source:
        text = source.read()

    # Nothing read from elsewhere
    outside = [command for command in commands(text)
               if re.match(r"(source|at_mean_arrival|mean_clock_arrival)\b", command)
               or re.search(r"\[\s*(source|at_mean_arrival|mean_clock_arrival)\b", command)]
    verdicts.check(not outside, "stand-alone", f"{len(outside)} commands read files or call procedures "
                   "of the sign-off command" + (f": {outside[0]}" if outside else ""))

    # The plain session
    os.makedirs(args.work, exist_ok=True)
    written = os.path.join(args.work, "as_read.sdc")
    if os.path.exists(written):
        os.remove(written)
    session = os.path.join(args.work, "session.tcl")
    with open(session, "w") as target:
        target.write(SESSION.format(libs=" ".join(os.path.abspath(lib) for lib in args.lib),
                                    netlist=os.path.abspath(args.netlist), top=netlist["name"],
                                    sdc=os.path.abspath(args.sdc), spef=os.path.abspath(args.spef),
                                    written=written))
    run = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", session],
                         capture_output=True, text=True, timeout=600)
    log = run.stdout + run.stderr
    with open(os.path.join(args.work, "session.log"), "w") as target:
        target.write(log)
    complaints = [line for line in log.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    finished = run.returncode == 0 and "session: done" in log and os.path.exists(written)
    verdicts.check(finished and not complaints, "plain session",
                   f"exit {run.returncode}, {len(complaints)} warnings or errors"
                   + (f", first: {complaints[0].strip()}" if complaints else "")
                   + ("" if finished else ", the session did not finish"))
    if not finished:
        verdicts.exit()

    # Every clock propagated and every register clocked
    with open(written) as source:
        as_read = commands(source.read())
    clocks = {}
    for command in as_read:
        match = re.match(r"create_clock -name (\S+) -period (\S+)", command)
        if match:
            clocks[match.group(1)] = ports_of(command)
    propagated = set(re.findall(r"set_propagated_clock \[get_clocks \{([^}]*)\}\]", "\n".join(as_read)))
    unclocked = [line.split(None, 1)[1] for line in log.splitlines() if line.startswith("unclocked:")]
    verdicts.check(clocks and set(clocks) <= propagated and not unclocked, "clocks",
                   f"{len(clocks)} clocks ({', '.join(sorted(clocks))}), {len(set(clocks) - propagated)} "
                   f"not propagated, {len(unclocked)} register clock pins without a clock"
                   + (f": {sample(unclocked)}" if unclocked else ""))

    # Every port constrained
    clock_ports = {port for ports in clocks.values() for port in ports}
    delayed_in = {port for command in as_read if command.startswith("set_input_delay") for port in ports_of(command)}
    bounded = {port for command in as_read if command.startswith("set_max_delay")
               for port in ports_of(command.split(" -to ")[0])}
    delayed_out = {port for command in as_read if command.startswith("set_output_delay") for port in ports_of(command)}
    inputs = {name for name, kind in netlist["ports"].items() if kind == "input"}
    outputs = {name for name, kind in netlist["ports"].items() if kind == "output"}
    free_in = inputs - clock_ports - delayed_in - bounded
    free_out = outputs - delayed_out
    verdicts.check(not free_in, "inputs", f"{len(inputs)} inputs: {len(clock_ports)} clocks, "
                   f"{len(delayed_in)} with an input delay, {len(bounded - delayed_in)} bounded by a maximum delay only, "
                   f"{len(free_in)} free" + (f": {sample(free_in)}" if free_in else ""))
    verdicts.check(not free_out, "outputs", f"{len(outputs)} outputs, {len(free_out)} without an output delay"
                   + (f": {sample(free_out)}" if free_out else ""))
    slack = dict(re.findall(r"^worst slack (max|min) (\S+)", log, re.M))
    verdicts.figure(f"worst setup slack {slack.get('max', 'none')} ns, hold slack {slack.get('min', 'none')} ns")
    verdicts.exit()


if __name__ == "__main__":
    main()
