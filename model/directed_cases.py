# ====================================================================
# directed_cases.py      hand-built tdec cases with checked records
# ====================================================================

import random

from case_format import Case, CaseError, Channel
from rv_program import (Frame, Hart, Op, Program, always, chance, execute,
                        path_records, plain_return, switch_return)
from tdec_model import (Raw, branch_packet, decode_channel, pack,
                        sync_packet)

ADDI   = 0x00150513
C_ADDI = 0x0505

BRANCH, JUMP, INDIRECT, RETURN, SYNC, COUNT, ERROR = range(7)


# ====================================================================
# Code builder
# ====================================================================

class Code:
    def __init__(self, base):
        self.base = base
        self.program = Program(base)

    def org(self, offset):
        self.program.org(offset)
        return self

    def label(self, name):
        self.program.label(name)
        return self

    def addi(self, count=1):
        for _ in range(count):
            self.program.add(Op("fill", False, word=ADDI))
        return self

    def c_addi(self, count=1):
        for _ in range(count):
            self.program.add(Op("fill", True, word=C_ADDI))
        return self

    def op(self, kind, compressed=False, target="", **fields):
        self.program.add(Op(kind, compressed, target, **fields))
        return self

    def branch(self, target, compressed=False, behaviour=None):
        return self.op("branch", compressed, target, register=9 if compressed else 11,
                       funct3=1, behaviour=behaviour)

    def jump(self, target, compressed=False):
        return self.op("jump", compressed, target)

    def call(self, target, compressed=False, link=1):
        return self.op("call", compressed, target, link=link)

    def ret(self, compressed=False, link=1, behaviour=None):
        return self.op("ret", compressed, link=link, behaviour=behaviour)

    def indirect(self, compressed=False, register=10, behaviour=None):
        return self.op("ijump", compressed, register=register, behaviour=behaviour)

    def function(self, name):
        self.program.function = name
        return self.label(name)

    def build(self, limit=0x1FF0):
        self.program.layout(limit)
        return self.program

    def __getitem__(self, name):
        return self.program.labels[name]


def hand_channel(program, items, expect, depth=32, padding=None):
    words = pack(items, padding=padding or (lambda width: 0))
    return Channel(program.base, depth, program.image(), words, expect=expect)


def noisy(seed):
    rng = random.Random(seed)
    return lambda width: rng.getrandbits(width)


def stop(address):
    return branch_packet([], address, 0)


def target(address, irreport=0, irdepth=0):
    return branch_packet([], address, 1, irreport, irdepth)


def run_channel(program, hart, depth, budget, entry, traps=None, syncs=None, seed=0):
    """Channel from a scripted run; the expectation is the retired path."""
    run = execute(program, hart, depth, budget, entry=entry,
                  traps=traps or {}, syncs=syncs or [], sync_interval=None)
    stream = pack(run.packets, padding=noisy(seed))
    return Channel(program.base, depth, program.image(), stream, expect=path_records(run.steps))


# ====================================================================
# Walk only as far as the trace defines
# ====================================================================

def idle_loop_code(base):
    code = Code(base).org(0x100)
    code.addi(2).branch("idle").addi()
    code.label("idle").op("wfi").jump("idle", compressed=True).addi()
    code.org(0x200).addi(2).op("mret")
    return code.build()


def idle_loop_trap():
    program = idle_loop_code(0x0)
    first = hand_channel(program, [
        sync_packet(0x100), branch_packet([0], 0x110, 0), sync_packet(0x200, 1),
        target(0x114), stop(0x110), sync_packet(0x200, 1), target(0x114),
    ], [
        (BRANCH, 3, 0x108, 0x100), (SYNC, 1, 0x110, 0x110), (INDIRECT, 3, 0x208, 0x200),
        (JUMP, 1, 0x114, 0x114), (SYNC, 1, 0x110, 0x110), (INDIRECT, 3, 0x208, 0x200),
    ])
    program = idle_loop_code(0x4000)
    second = hand_channel(program, [
        sync_packet(0x4100), branch_packet([0], 0x4114, 0), sync_packet(0x4200, 1),
        target(0x4110), stop(0x4110), sync_packet(0x4200, 1), target(0x4114),
    ], [
        (BRANCH, 3, 0x4108, 0x4100), (SYNC, 2, 0x4114, 0x4110), (INDIRECT, 3, 0x4208, 0x4200),
        (SYNC, 1, 0x4110, 0x4110), (INDIRECT, 3, 0x4208, 0x4200),
    ])
    return Case("idle_loop_trap", [first, second])


def straight_code(base, count):
    code = Code(base).org(0x100)
    for index in range(count):
        if index % 3 == 0:
            code.c_addi()
        else:
            code.addi()
    program = code.build()
    return program, sorted(program.ops)


def periodic_sync():
    program, at = straight_code(0x0, 40)
    first = hand_channel(program, [
        sync_packet(at[0]), stop(at[19]), sync_packet(at[20]), stop(at[34]), sync_packet(at[35]),
    ], [(SYNC, 20, at[19], at[0]), (SYNC, 15, at[34], at[20])], padding=noisy(1))
    program, at = straight_code(0x2000, 12)
    second = hand_channel(program, [
        sync_packet(at[0]), stop(at[0]), sync_packet(at[1]), stop(at[1]),
        sync_packet(at[2]), stop(at[5]), sync_packet(at[6]),
    ], [(SYNC, 1, at[0], at[0]), (SYNC, 1, at[1], at[1]), (SYNC, 4, at[5], at[2])],
        padding=noisy(2))
    return Case("periodic_sync", [first, second])


def sync_after_branches():
    code = Code(0x0).org(0x100).label("top")
    code.addi().branch("c", compressed=True).branch("d").addi().c_addi()
    code.label("c").c_addi().label("d").addi().branch("top", compressed=True).addi(2)
    code.org(0x200).addi(2).op("mret")
    program = code.build()
    first = hand_channel(program, [
        sync_packet(0x100), branch_packet([1, 0, 0, 0, 1], 0x118, 0), sync_packet(0x200, 1),
        target(0x11C), stop(0x11C),
    ], [
        (BRANCH, 3, 0x106, 0x100), (BRANCH, 2, 0x116, 0x112), (BRANCH, 2, 0x104, 0x100),
        (SYNC, 4, 0x118, 0x110), (INDIRECT, 3, 0x208, 0x200), (SYNC, 1, 0x11C, 0x11C),
    ], padding=noisy(3))

    code = Code(0x2000).org(0x100).addi()
    code.label("loop").c_addi(2).branch("loop", compressed=True).addi()
    code.org(0x300).addi()
    program = code.build()
    expect = [(BRANCH, 4, 0x2108, 0x2100)] + [(BRANCH, 3, 0x2108, 0x2104)] * 29
    expect += [(SYNC, 3, 0x2108, 0x2104), (SYNC, 1, 0x2300, 0x2300)]
    second = hand_channel(program, [
        sync_packet(0x2100), branch_packet([0] * 30 + [1]), sync_packet(0x2300), stop(0x2300),
    ], expect, padding=noisy(4))
    return Case("sync_after_branches", [first, second])


def interrupt_before_jump():
    code = Code(0x0).org(0x100).addi(8).jump("far").org(0x160).label("far").addi(2)
    code.org(0x200).addi().op("mret")
    program = code.build()
    first = hand_channel(program, [
        sync_packet(0x100), stop(0x110), sync_packet(0x200, 1), target(0x114),
        stop(0x160), sync_packet(0x200, 1), target(0x164),
    ], [
        (SYNC, 5, 0x110, 0x100), (INDIRECT, 2, 0x204, 0x200), (JUMP, 4, 0x120, 0x114),
        (SYNC, 1, 0x160, 0x160), (INDIRECT, 2, 0x204, 0x200),
    ])
    second = hand_channel(program, [
        sync_packet(0x100), stop(0x110), sync_packet(0x114), stop(0x160), sync_packet(0x164),
    ], [(SYNC, 5, 0x110, 0x100), (JUMP, 4, 0x120, 0x114), (SYNC, 1, 0x160, 0x160)])
    return Case("interrupt_before_jump", [first, second])


def revisited_stop_address():
    code = Code(0x0).org(0x100).addi(2).indirect().org(0x200).addi().op("mret")
    program = code.build()
    first = hand_channel(program, [
        sync_packet(0x100), stop(0x104), sync_packet(0x200, 1),
    ], [(SYNC, 2, 0x104, 0x100)])
    second = hand_channel(program, [
        sync_packet(0x100), target(0x104), stop(0x104), sync_packet(0x200, 1),
    ], [(INDIRECT, 3, 0x108, 0x100), (SYNC, 1, 0x104, 0x104)])
    if first.expect == second.expect:
        raise CaseError("revisited_stop_address: both runs give the same records")
    return Case("revisited_stop_address", [first, second])


# ====================================================================
# Traps and reported returns
# ====================================================================

def call_chain(base, handler_closing="mret"):
    code = Code(base).org(0x100)
    code.function("main").addi().label("top").addi().call("f").c_addi()
    code.branch("top", compressed=True, behaviour=always).ret()
    code.function("f").addi().branch("f_skip", compressed=True, behaviour=chance(0.5)).addi()
    code.label("f_skip").call("g", compressed=True).addi().ret(compressed=True)
    code.function("g").c_addi().label("g_loop").addi()
    code.branch("g_loop", compressed=True, behaviour=chance(0.6)).ret()
    code.function("leaf").addi().ret(compressed=True)
    code.org(0x600).function("handler").addi()
    code.branch("h_skip", compressed=True, behaviour=chance(0.5)).addi()
    code.label("h_skip").call("leaf").addi().op(handler_closing)
    return code.build()


def trap():
    channels = []
    for index, (base, closing, depth, traps) in enumerate([
            (0x0, "mret", 32, [9, 31, 58, 100, 131]),
            (0x2000, "sret", 16, [5, 22, 47, 83, 119])]):
        program = call_chain(base, closing)
        hart = Hart(random.Random(20 + index), program)
        handler = program.labels["handler"]
        channels.append(run_channel(program, hart, depth, 160, "main",
                                    traps={step: handler for step in traps}, seed=30 + index))
    return Case("trap", channels)


def nested_code(base, landing_pads=False):
    code = Code(base).org(0x100)
    code.function("main").addi().label("top").addi().call("f1").c_addi()
    code.branch("top", compressed=True, behaviour=always).ret()
    for name, callee in [("f1", "f2"), ("f2", "f3"), ("f3", "leaf")]:
        code.function(name).addi()
        code.branch(name + "_skip", compressed=True, behaviour=chance(0.5)).c_addi()
        code.label(name + "_skip").call(callee, compressed=name == "f2").addi().ret(compressed=True)
        if landing_pads:
            code.label("lp_" + name).c_addi()
            code.branch(name + "_lp_skip", compressed=True, behaviour=chance(0.5)).addi()
            code.label(name + "_lp_skip").ret()
    code.function("leaf").addi()
    code.branch("leaf_skip", compressed=True, behaviour=chance(0.5)).addi()
    code.label("leaf_skip").ret(behaviour=None)
    return code


def longjmp_to(skipped):
    def behaviour(hart, op):
        frames = hart.frames
        if len(frames) <= skipped:
            return plain_return(hart, op)
        address = frames[-skipped].return_address
        del frames[-skipped:]
        return address
    return behaviour


def longjmp():
    channels = []
    for index, (base, depth, skipped) in enumerate([(0x0, 32, 3), (0x2000, 16, 2)]):
        code = nested_code(base)
        code.program.items[-1].behaviour = longjmp_to(skipped)
        program = code.build()
        hart = Hart(random.Random(40 + index), program)
        channels.append(run_channel(program, hart, depth, 400, "main",
                                    syncs=[250], seed=50 + index))
    return Case("longjmp", channels)


def unwind_from(remaining):
    def behaviour(hart, op):
        frame = hart.frames.pop()
        hart.unwinding = remaining
        return hart.landing_pads[frame.caller]
    return behaviour


def unwind():
    channels = []
    for index, (base, depth, remaining) in enumerate([(0x0, 32, 1), (0x2000, 32, 2)]):
        code = nested_code(base, landing_pads=True)
        code.program.items[-1].behaviour = unwind_from(remaining)
        program = code.build()
        hart = Hart(random.Random(60 + index), program)
        hart.landing_pads = {name: program.labels["lp_" + name] for name in ("f1", "f2", "f3")}
        channels.append(run_channel(program, hart, depth, 400, "main", seed=70 + index))
    return Case("unwind", channels)


def context_switch():
    channels = []
    for index, (base, tasks) in enumerate([(0x0, 2), (0x2000, 3)]):
        code = Code(base).org(0x100)
        for task in range(tasks):
            name = "main" if task == 0 else f"task_{task}"
            code.function(name).c_addi().label(name + "_top").addi().call(f"work_{task}")
            code.call("switch", compressed=task == 1).addi()
            code.branch(name + "_top", compressed=True, behaviour=always).ret()
            code.function(f"work_{task}").addi()
            code.branch(f"work_{task}_skip", compressed=True, behaviour=chance(0.5)).c_addi()
            code.label(f"work_{task}_skip").ret(compressed=task == 0)
        code.function("switch").addi().branch("switch_skip", behaviour=chance(0.5)).c_addi()
        code.label("switch_skip").ret(behaviour=switch_return)
        program = code.build()
        hart = Hart(random.Random(80 + index), program)
        hart.tasks = [[]] + [[Frame(program.labels[f"task_{task}"], "", f"task_{task}")]
                             for task in range(1, tasks)]
        channels.append(run_channel(program, hart, 32, 300, "main", seed=90 + index))
    return Case("context_switch", channels)


# ====================================================================
# Return stack depth
# ====================================================================

def recursion_depths(targets):
    queue = list(targets)

    def behaviour(hart, op):
        depth = sum(1 for frame in hart.frames if frame.callee == "rec")
        if depth == 1:
            hart.recursion_target = queue.pop(0) if queue else 1
        return depth >= hart.recursion_target
    return behaviour


def stack_depth():
    channels = []
    for index, (base, depth, targets) in enumerate([
            (0x0, 32, [40, 32, 33, 3]), (0x2000, 16, [20, 16, 17, 3])]):
        code = Code(base).org(0x100)
        code.function("main").addi().label("top").addi().call("rec").c_addi()
        code.branch("top", compressed=True, behaviour=always).ret()
        code.function("rec").addi()
        code.branch("base", compressed=True, behaviour=recursion_depths(targets))
        code.addi().call("rec").c_addi().label("base").addi().ret(compressed=True)
        program = code.build()
        hart = Hart(random.Random(100 + index), program)
        budget = 8 * sum(targets) + 40
        channel = run_channel(program, hart, depth, budget, "main", seed=110 + index)

        # the same stream walked at the other depth must fail the check
        other = 16 if depth == 32 else 32
        result = decode_channel(channel.image, channel.stream, channel.base, other)
        if result.records == channel.expect:
            raise CaseError(f"stack_depth: depth {other} decodes the depth {depth} stream")
        channels.append(channel)
    return Case("stack_depth", channels)


# ====================================================================
# Image edges
# ====================================================================

def jump_out_of_image():
    code = Code(0x0).org(0x100).addi().jump("out")
    code.org(0x300).indirect()
    code.org(0x1F00).label("f").addi().ret(compressed=True)
    code.org(0x1FFA).addi().call("f", compressed=True)
    code.program.fixed["out"] = 0x2104
    program = code.build(limit=0x2000)
    first = hand_channel(program, [
        sync_packet(0x100), target(0x100),
        sync_packet(0x1FFA), stop(0x1F08),
        sync_packet(0x300), target(0x4000),
    ], [
        (ERROR, 1, 0x104, 0x100),
        (JUMP, 2, 0x1FFE, 0x1FFA), (ERROR, 1, 0x1F04, 0x1F00),
        (ERROR, 0, 0x300, 0x300),
    ])

    code = Code(0xFFFFE000).org(0x100).addi().jump("wrap")
    code.org(0x200).jump("last").org(0x1FFE).label("last").c_addi()
    code.program.fixed["wrap"] = 0x00000000
    program = code.build(limit=0x2000)
    second = hand_channel(program, [
        sync_packet(0xFFFFE100), target(0xFFFFE100),
        sync_packet(0xFFFFE200), target(0xFFFFE100),
    ], [
        (ERROR, 1, 0xFFFFE104, 0xFFFFE100),
        (JUMP, 1, 0xFFFFE200, 0xFFFFE200), (ERROR, 0, 0xFFFFFFFE, 0xFFFFFFFE),
    ])
    return Case("jump_out_of_image", [first, second])


def run_off_image_end():
    code = Code(0x0).org(0x1FF0).c_addi(8)
    program = code.build(limit=0x2000)
    first = hand_channel(program, [
        sync_packet(0x1FF0), target(0x100),
        sync_packet(0x1FF0), stop(0x1FFE),
        sync_packet(0x1FF4), target(0x100),
    ], [
        (ERROR, 7, 0x1FFE, 0x1FF0),
        (SYNC, 8, 0x1FFE, 0x1FF0),
        (ERROR, 5, 0x1FFE, 0x1FF4),
    ])

    code = Code(0x2000).org(0x1FF0).addi(2).c_addi(3)
    program = code.build(limit=0x2000)
    image = program.image()
    image[0x7FF] = (image[0x7FF] & 0xFFFF) | ((ADDI & 0xFFFF) << 16)
    second = Channel(0x2000, 32, image, pack([
        sync_packet(0x3FF0), target(0x2100),
        sync_packet(0x3FF0), stop(0x3FFE),
        sync_packet(0x3FF8), target(0x2100),
    ]), expect=[
        (ERROR, 5, 0x3FFE, 0x3FF0),
        (SYNC, 6, 0x3FFE, 0x3FF0),
        (ERROR, 3, 0x3FFE, 0x3FF8),
    ])
    return Case("run_off_image_end", [first, second])


def branch_below_image():
    channels = []
    for base in (0x0, 0x2000):
        code = Code(base).org(0x0).addi()
        code.op("branch", False, "below8", register=11, funct3=0)
        code.op("branch", True, "below10", register=9, funct3=0)
        code.addi().c_addi()
        code.program.fixed.update({"below8": base - 4, "below10": base - 2})
        program = code.build()
        channels.append(hand_channel(program, [
            sync_packet(base), branch_packet([1, 0], base + 0x100, 1),
            sync_packet(base), branch_packet([0], base + 0x100, 1),
            sync_packet(base), branch_packet([1, 1], base + 0xE, 0),
        ], [
            (ERROR, 2, base + 0x8, base),
            (ERROR, 1, base + 0x4, base),
            (SYNC, 5, base + 0xE, base),
        ]))
    return Case("branch_below_image", channels)


def target_beyond_image():
    channels = []
    for base in (0x0, 0x2000):
        code = Code(base).org(0x100).op("jump", False, "far")
        code.org(0x200).label("wrapped").addi().jump("wrapped", compressed=True)
        code.org(0x300).addi()
        code.program.fixed["far"] = base + 0x4200
        program = code.build()
        channels.append(hand_channel(program, [
            sync_packet(base + 0x100), target(base + 0x100),
            sync_packet(base + 0x300), stop(base + 0x300),
        ], [(ERROR, 0, base + 0x100, base + 0x100), (SYNC, 1, base + 0x300, base + 0x300)]))
    return Case("target_beyond_image", channels)


# ====================================================================
# Walk errors
# ====================================================================

def walk_errors():
    code = Code(0x0).org(0x100).addi().branch("far", compressed=True).addi()
    code.indirect(compressed=True).ret(compressed=True).c_addi()
    code.label("far").addi().op("mret")
    program = code.build()
    first = hand_channel(program, [
        sync_packet(0x100), target(0x180),
        sync_packet(0x100), branch_packet([1], 0x10E, 0),
        sync_packet(0x100), branch_packet([1], 0x10C, 1), target(0x110), stop(0x110), target(0x100),
        sync_packet(0x4100),
        sync_packet(0x100), branch_packet([0], 0x4000, 1),
        sync_packet(0x100), sync_packet(0x6000),
        sync_packet(0x100), stop(0x104), sync_packet(0x6000),
    ], [
        (ERROR, 1, 0x104, 0x100),
        (ERROR, 3, 0x10A, 0x100),
        (INDIRECT, 4, 0x10A, 0x100), (RETURN, 1, 0x10C, 0x10C), (SYNC, 1, 0x110, 0x110),
        (ERROR, 0, 0x110, 0x110),
        (BRANCH, 2, 0x104, 0x100), (ERROR, 1, 0x114, 0x110),
        (ERROR, 0, 0x100, 0x100),
        (SYNC, 2, 0x104, 0x100), (ERROR, 0, 0x104, 0x104),
    ], padding=noisy(5))

    code = Code(0x2000).org(0x200)
    code.call("f", compressed=True).addi().call("f", compressed=True).addi(2).ret(compressed=True)
    code.org(0x220).label("f").addi().call("h", compressed=True).ret(compressed=True)
    code.org(0x230).label("h").addi().ret(compressed=True)
    program = code.build()
    second = hand_channel(program, [
        sync_packet(0x2200), target(0x2208, 1, 1), stop(0x220C),
        sync_packet(0x2200), stop(0x2300),
    ], [
        (JUMP, 1, 0x2200, 0x2200), (JUMP, 2, 0x2224, 0x2220), (RETURN, 2, 0x2234, 0x2230),
        (RETURN, 1, 0x2226, 0x2226), (SYNC, 2, 0x220C, 0x2208),
        (JUMP, 1, 0x2200, 0x2200), (JUMP, 2, 0x2224, 0x2220), (RETURN, 2, 0x2234, 0x2230),
        (RETURN, 1, 0x2226, 0x2226), (JUMP, 2, 0x2206, 0x2202), (JUMP, 2, 0x2224, 0x2220),
        (RETURN, 2, 0x2234, 0x2230), (RETURN, 1, 0x2226, 0x2226), (ERROR, 2, 0x2210, 0x2208),
    ], padding=noisy(6))
    return Case("walk_errors", [first, second])


def error_with_queued_sync():
    code = Code(0x0).org(0x100).addi().branch("x").addi().label("x")
    code.org(0x180).addi(2)
    program = code.build()
    first = hand_channel(program, [
        sync_packet(0x100), target(0x180),
        branch_packet([0, 1], 0x180, 1), stop(0x104),
        sync_packet(0x180), stop(0x184),
    ], [(ERROR, 1, 0x104, 0x100), (SYNC, 2, 0x184, 0x180)], padding=noisy(7))

    code = Code(0x0).org(0x100).addi().branch("a", compressed=True).branch("b").addi()
    code.label("a").c_addi().label("b").addi().indirect()
    code.org(0x180).addi().org(0x200).addi(2)
    program = code.build()
    second = hand_channel(program, [
        sync_packet(0x100), branch_packet([1, 0], 0x180, 1),
        Raw(0, 96), stop(0x184),
        sync_packet(0x200), stop(0x204),
    ], [
        (BRANCH, 3, 0x106, 0x100), (INDIRECT, 2, 0x114, 0x110),
        (ERROR, 0, 0x180, 0x180), (SYNC, 2, 0x204, 0x200),
    ], padding=noisy(8))
    return Case("error_with_queued_sync", [first, second])


def walk_limit():
    code = Code(0x0).org(0x100).label("self").jump("self").org(0x180).addi()
    program = code.build()
    first = hand_channel(program, [
        sync_packet(0x100), stop(0x180), sync_packet(0x180), stop(0x180),
    ], [(JUMP, 1, 0x100, 0x100)] * 2048 + [(ERROR, 0, 0x100, 0x100), (SYNC, 1, 0x180, 0x180)])

    code = Code(0x2000).org(0x200).label("loop").addi(4).c_addi().addi(4).jump("loop")
    code.org(0x300).addi()
    program = code.build()
    second = hand_channel(program, [
        sync_packet(0x2200), stop(0x2300), sync_packet(0x2300), stop(0x2300),
    ], [(JUMP, 10, 0x2222, 0x2200)] * 682
        + [(ERROR, 8, 0x221E, 0x2200), (SYNC, 1, 0x2300, 0x2300)])
    return Case("walk_limit", [first, second])


def count_full():
    code = Code(0x0).org(0x0)
    for index in range(4096):
        if index % 200 == 50 and index < 4050:
            code.op("branch", True, f"skip_{index}", register=8, funct3=1)
            code.label(f"skip_{index}")
        else:
            code.c_addi()
    program = code.build(limit=0x2000)
    first = hand_channel(program, [
        sync_packet(0x0), branch_packet([1] * 20, 0x1FFE, 0),
    ], [(COUNT, 0xFFF, 0x1FFC, 0x0), (SYNC, 1, 0x1FFE, 0x1FFE)])

    code = Code(0x2000).org(0x0).c_addi(2048).label("middle").c_addi(2046)
    code.branch("middle", compressed=False)
    program = code.build(limit=0x2000)
    second = hand_channel(program, [
        sync_packet(0x2000), branch_packet([0], 0x3000, 0),
    ], [(BRANCH, 0xFFF, 0x3FFC, 0x2000), (SYNC, 1, 0x3000, 0x3000)])
    return Case("count_full", [first, second])


# ====================================================================
# Unpacker realignment
# ====================================================================

def realign_code(base):
    code = Code(base).org(0x100).addi().branch("a_end").branch("a_end", compressed=True)
    code.branch("a_taken").addi().label("a_taken").addi().label("a_end").addi()
    code.org(0x200).addi().branch("b_end").branch("b_taken", compressed=True).addi()
    code.org(0x210).label("b_taken").addi().label("b_end")
    code.org(0x300).addi(2)
    return code.build()


def realign_unknown_format():
    program = realign_code(0x0)
    cut = branch_packet([1] * 5, 0x300, 0).bits()[0]
    first = hand_channel(program, [
        Raw(sync_packet(0x300).bits()[0], 35), Raw(0x5A5A5A5A, 29),
        sync_packet(0x100), branch_packet([1, 1, 0], 0x116, 0), Raw(0, 64),
        sync_packet(0x200), branch_packet([1, 0], 0x210, 0), Raw(0, 64),
        sync_packet(0x300), stop(0x304),
        sync_packet(0x300), Raw(cut, 29),
        sync_packet(0x300), stop(0x300),
    ], [
        (BRANCH, 4, 0x10A, 0x100), (SYNC, 2, 0x116, 0x112),
        (BRANCH, 3, 0x208, 0x200), (SYNC, 1, 0x210, 0x210), (ERROR, 0, 0x210, 0x210),
        (SYNC, 2, 0x304, 0x300),
        (SYNC, 1, 0x300, 0x300),
    ])

    program = realign_code(0x2000)
    garbage = random.Random(9)
    second = hand_channel(program, [
        sync_packet(0x2100), branch_packet([1, 1, 0], 0x2116, 0),
        Raw(garbage.getrandbits(64) << 2, 64),
        sync_packet(0x2200), Raw(garbage.getrandbits(94) << 2, 96),
        branch_packet([1, 0], 0x2210, 0),
        sync_packet(0x2300), stop(0x2304),
    ], [
        (BRANCH, 4, 0x210A, 0x2100), (SYNC, 2, 0x2116, 0x2112),
        (ERROR, 0, 0x2200, 0x2200),
        (SYNC, 2, 0x2304, 0x2300),
    ], padding=noisy(10))
    return Case("realign_unknown_format", [first, second])


def format3_subformat2():
    code = Code(0x0).org(0x100).addi(2).org(0x200).addi(2).org(0x300).addi()
    program = code.build()
    first = hand_channel(program, [
        sync_packet(0x100), stop(0x104),
        sync_packet(0x200, 2), stop(0x204), stop(0x204),
        sync_packet(0x300, 1), stop(0x300),
    ], [(SYNC, 2, 0x104, 0x100), (ERROR, 0, 0x104, 0x104), (SYNC, 1, 0x300, 0x300)],
        padding=noisy(11))

    code = Code(0x2000).org(0x100).addi().indirect().org(0x140).addi()
    program = code.build()
    second = hand_channel(program, [
        sync_packet(0x2100), target(0x2140),
        sync_packet(0x2200, 3), stop(0x2140),
        sync_packet(0x2140), stop(0x2140),
    ], [(INDIRECT, 2, 0x2104, 0x2100), (ERROR, 0, 0x2140, 0x2140), (SYNC, 1, 0x2140, 0x2140)],
        padding=noisy(12))
    return Case("format3_subformat2", [first, second])


# ====================================================================
# Record base across a disable
# ====================================================================

def indirect_chain_channel(base):
    code = Code(base).org(0x20).c_addi(10).label("chain")
    for _ in range(11):
        code.indirect(compressed=True)
    program = code.build()
    chain = code["chain"]
    targets = [chain + 2 * index for index in range(1, 11)]
    expect = [(INDIRECT, 11, chain, base + 0x20)]
    expect += [(INDIRECT, 1, address, address) for address in targets[:-1]]
    items = [sync_packet(base + 0x20)] + [target(address) for address in targets]
    return hand_channel(program, items, expect)


def indirect_chain():
    return Case("indirect_chain", [Channel(), indirect_chain_channel(0x3911E000)])


def indirect_chain_moved():
    return Case("indirect_chain_moved", [Channel(), indirect_chain_channel(0x3913E000)])


# ====================================================================
# All directed cases
# ====================================================================

def cases():
    return [
        idle_loop_trap(), periodic_sync(), sync_after_branches(), trap(),
        longjmp(), context_switch(), unwind(), stack_depth(),
        jump_out_of_image(), run_off_image_end(), branch_below_image(),
        target_beyond_image(), interrupt_before_jump(), revisited_stop_address(),
        error_with_queued_sync(), walk_limit(), walk_errors(), count_full(),
        realign_unknown_format(), format3_subformat2(), indirect_chain(),
        indirect_chain_moved(),
    ]
