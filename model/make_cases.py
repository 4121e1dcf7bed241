#!/usr/bin/env python3
# ====================================================================
# make_cases.py      generates and cross-checks the tdec test cases
# ====================================================================

import argparse
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_format import HEADER, Case, CaseError, Channel, verify_case, write_case
from rv_program import Generator, execute, path_records
from tdec_model import MASK32, Packet, StallCounter, Unpacker, decode_channel, pack
from trace_encoder import AmbiguousTrace
import directed_cases


# ====================================================================
# Random programs
# ====================================================================

def random_channel(seed, base, depth, budget, functions=24, tasks=None,
                   trap_rate=0.002, sync_interval=(300, 1200)):
    """One channel from a random program; its expectation is the retired path."""
    rng = random.Random(seed)
    if tasks is None:
        tasks = rng.randint(1, 3)
    generator = Generator(rng, base, functions=functions, tasks=tasks,
                          recursion_limit=depth + 12)
    program = generator.build()
    run = execute(program, generator.hart(), depth, budget, trap_rate, sync_interval)
    stream = pack(run.packets, padding=lambda width: rng.getrandbits(width))
    return Channel(base, depth, program.image(), stream, expect=path_records(run.steps))


def workload():
    return Case("workload", [
        random_channel(1001, 0x00000000, 32, 27000, functions=40, trap_rate=0.0005,
                       sync_interval=(2000, 4000)),
        random_channel(1002, 0x00002000, 32, 27000, functions=40, trap_rate=0.0005,
                       sync_interval=(2000, 4000)),
    ])


def random_cases():
    plans = [
        ("random_depth32_a", 11, 0x00000000, 32, 21, 0x80000000, 32),
        ("random_depth32_b", 12, 0x7FFFE000, 32, 22, 0x00004000, 32),
        ("random_depth16_a", 13, 0x00002000, 16, 23, 0x10000000, 16),
        ("random_depth16_b", 14, 0xFFFFE000, 16, 24, 0x00000000, 16),
        ("random_shallow", 15, 0x00006000, 4, 25, 0x20002000, 1),
    ]
    cases = []
    for name, seed0, base0, depth0, seed1, base1, depth1 in plans:
        cases.append(Case(name, [random_channel(seed0, base0, depth0, 6000),
                                 random_channel(seed1, base1, depth1, 6000)]))
    return cases


# ====================================================================
# Self-checks
# ====================================================================

def check_packing(seeds):
    """Random packets through the packer and the unpacker come back unchanged."""
    for seed in range(seeds):
        rng = random.Random(seed)
        base = rng.randrange(1 << 19) << 13
        packets = []
        for _ in range(rng.randint(1, 40)):
            kind = rng.randrange(4)
            address = (base + 2 * rng.randrange(0x1000)) if rng.random() < 0.8 \
                else 2 * rng.getrandbits(31)
            if kind == 0:
                packets.append(Packet(1, 0, rng.getrandbits(31)))
            elif kind == 1:
                packets.append(Packet(1, rng.randint(1, 31), rng.getrandbits(31), address,
                                      rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(6)))
            elif kind == 2:
                packets.append(Packet(2, 0, 0, address, rng.getrandbits(1),
                                      rng.getrandbits(1), rng.getrandbits(6)))
            else:
                packets.append(Packet(3, address=address, subformat=rng.randrange(2)))
        if packets[0].format != 3:
            packets.insert(0, Packet(3, address=base))
        words = pack(packets, padding=lambda width: rng.getrandbits(width))
        unpacker = Unpacker(base)
        for sync, word in words:
            unpacker.push(sync, word)
        if unpacker.format_errors or len(unpacker.entries) != len(packets):
            raise CaseError(f"packing seed {seed}: {len(unpacker.entries)} entries "
                            f"from {len(packets)} packets, {unpacker.format_errors} errors")
        for packet, entry in zip(packets, unpacker.entries):
            if not same_packet(packet, entry, base):
                raise CaseError(f"packing seed {seed}: {packet} read back as {entry}")


def same_packet(packet, entry, base):
    if packet.format == 3:
        return entry.kind == "sync" and entry.address == packet.address \
            and entry.subformat == packet.subformat \
            and entry.in_image == ((packet.address >> 13) == (base >> 13))
    count = packet.branches if packet.format == 1 and packet.branches else (
        31 if packet.format == 1 else 0)
    if entry.kind != "branch" or len(entry.map_bits) != count:
        return False
    if any(((packet.map >> index) & 1) != bit for index, bit in enumerate(entry.map_bits)):
        return False
    has_address = not (packet.format == 1 and packet.branches == 0)
    if entry.has_address != has_address:
        return False
    if has_address:
        return (entry.address, entry.discon, entry.irreport, entry.irdepth) == \
            (packet.address, packet.discon, packet.irreport, packet.irdepth)
    return True


def check_robustness(seeds):
    """Damaged and random streams must decode without a fault in the model."""
    for seed in range(seeds):
        rng = random.Random(seed ^ 0xF00D)
        base = rng.choice([0, 0x2000, 0xFFFFE000])
        channel = random_channel(seed, base, rng.choice([1, 16, 32]), 800)
        stream = list(channel.stream)
        if seed % 2:
            stream = [(int(rng.random() < 0.1), rng.getrandbits(32)) for _ in stream]
        else:
            for _ in range(rng.randint(1, 8)):
                index = rng.randrange(len(stream))
                sync, word = stream[index]
                stream[index] = (sync ^ int(rng.random() < 0.2), word ^ (1 << rng.randrange(32)))
        result = decode_channel(channel.image, stream, base, channel.depth)
        errors = 0
        for cause, count, end, start in result.records:
            inside = (end >> 13) == (base >> 13) and (start >> 13) == (base >> 13)
            if not (0 <= cause <= 6 and 0 <= count <= 0xFFF and inside):
                raise CaseError(f"robustness seed {seed}: bad record {cause} {count} {end:#x} {start:#x}")
            errors += cause == 6
        if errors > result.walk_errors + result.format_errors:
            raise CaseError(f"robustness seed {seed}: {errors} error records for "
                            f"{result.walk_errors} walk and {result.format_errors} format errors")


def check_stall_counter():
    # Interface description, section 8.1: one edge of lag, the write wins
    # over the increment it meets, and the count wraps at 2^32
    link = [(1, 0), (1, 0), (1, 1), (0, 0), (1, 0), (1, 0), (1, 0), (0, 1), (0, 1)]
    counter = StallCounter()
    values = [counter.edge(valid, ready, clear=(index == 6)) for index, (valid, ready) in enumerate(link)]
    if values != [0, 1, 2, 2, 2, 3, 0, 1, 1]:
        raise CaseError(f"stall counter: {values}")
    counter.value = MASK32
    counter.pending = True
    if counter.edge(0, 1) != 0:
        raise CaseError("stall counter: no wrap at 2^32")

    # Section 8.2: a stall on every edge, held from edge 3 to edge 6,
    # alone and with a write to RECSTALL at edge 5
    for clear_edge, expected in ((None, [0, 1, 2, 3, 3, 3, 3, 3, 4, 5]),
                                 (5, [0, 1, 2, 3, 3, 0, 0, 0, 1, 2])):
        counter = StallCounter()
        values = [counter.edge(1, 0, clear=(index == clear_edge), hold=(3 <= index <= 6))
                  for index in range(10)]
        if values != expected:
            raise CaseError(f"stall counter with the hold: {values}")


def check_random(seeds, first=0):
    failures = 0
    for seed in range(first, first + seeds):
        rng = random.Random(seed ^ 0x5EED)
        depth = rng.choice([1, 2, 4, 8, 16, 16, 24, 32, 32, 32])
        base = rng.choice([0, 0x2000, 0x80000000, 0xFFFFE000, rng.randrange(1 << 19) << 13])
        try:
            channel = random_channel(seed, base, depth, rng.randint(1500, 6000),
                                     functions=rng.randint(8, 40),
                                     trap_rate=rng.choice([0.0, 0.001, 0.004, 0.01]),
                                     sync_interval=rng.choice([(50, 200), (300, 1200), None]))
            channel.run(f"seed {seed}", 0)
            if channel.result.format_errors or channel.result.walk_errors:
                raise CaseError(f"seed {seed}: errors in a clean trace")
        except (CaseError, AmbiguousTrace) as error:
            failures += 1
            print(f"FAIL seed {seed} depth {depth} base {base:#010x}: {error}")
    return failures


# ====================================================================
# Main
# ====================================================================

def all_cases():
    cases = [workload()] + random_cases() + directed_cases.cases()
    names = [case.name for case in cases]
    if len(set(names)) != len(names):
        raise CaseError("duplicate case names")
    return cases


def clear_generated(out):
    if not os.path.isdir(out):
        return
    for name in os.listdir(out):
        config = os.path.join(out, name, "config.txt")
        if os.path.isfile(config):
            with open(config) as handle:
                if handle.readline().rstrip("\n") == HEADER:
                    shutil.rmtree(os.path.join(out, name))


def main():
    parser = argparse.ArgumentParser(description="tdec test cases")
    parser.add_argument("--out", help="write every case into this folder")
    parser.add_argument("--check", action="store_true",
                        help="cross-check the model over many random seeds")
    parser.add_argument("--verify", metavar="FOLDER",
                        help="decode the cases in this folder and compare them")
    parser.add_argument("--seeds", type=int, default=300)
    parser.add_argument("--first", type=int, default=0)
    arguments = parser.parse_args()
    if not (arguments.out or arguments.check or arguments.verify):
        parser.error("give --out, --check or --verify")

    status = 0
    if arguments.out:
        cases = [case.run() for case in all_cases()]
        clear_generated(arguments.out)
        for case in cases:
            write_case(case, arguments.out)
            sizes = " ".join(f"ch{index} {len(channel.stream)} words "
                             f"{len(channel.result.records)} records "
                             f"{channel.result.windows} windows"
                             for index, channel in enumerate(case.channels))
            print(f"{case.name:28} {sizes}")
        print(f"{len(cases)} cases written to {arguments.out}")

    if arguments.verify:
        names = sorted(name for name in os.listdir(arguments.verify)
                       if os.path.isfile(os.path.join(arguments.verify, name, "config.txt")))
        failed = 0
        for name in names:
            problems = verify_case(os.path.join(arguments.verify, name))
            if problems:
                failed += 1
                print(f"FAIL {name}\n" + "\n".join(problems))
        print(f"verify: {len(names) - failed} passed, {failed} failed")
        status = 1 if failed or not names else status

    if arguments.check:
        check_packing(arguments.seeds)
        check_robustness(arguments.seeds)
        check_stall_counter()
        failures = check_random(arguments.seeds, arguments.first)
        passed = arguments.seeds - failures
        print(f"cross-check: {passed} passed, {failures} failed")
        status = 1 if failures else status
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CaseError, AmbiguousTrace) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)
