# ====================================================================
# rv_program.py      RV32IC program builder, generator and executor
# ====================================================================

import random
from dataclasses import dataclass, field

from tdec_model import (BRANCH, CAUSE_BRANCH, CAUSE_COUNT, CAUSE_INDIRECT,
                        CAUSE_JUMP, CAUSE_RETURN, CAUSE_SYNC, COUNT_FULL,
                        IMAGE_BYTES, INDIRECT, JUMP, MASK32, MRET, RETURN,
                        SEQUENTIAL, SRET)
from trace_encoder import Step, TraceEncoder

WFI = 0x10500073


# ====================================================================
# Instruction encodings
# ====================================================================

def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def encode_jal(rd, offset):
    return (bits(offset, 20, 20) << 31) | (bits(offset, 10, 1) << 21) \
        | (bits(offset, 11, 11) << 20) | (bits(offset, 19, 12) << 12) | (rd << 7) | 0x6F


def encode_branch(funct3, rs1, rs2, offset):
    return (bits(offset, 12, 12) << 31) | (bits(offset, 10, 5) << 25) | (rs2 << 20) \
        | (rs1 << 15) | (funct3 << 12) | (bits(offset, 4, 1) << 8) \
        | (bits(offset, 11, 11) << 7) | 0x63


def encode_jalr(rd, rs1, immediate):
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (rd << 7) | 0x67


def encode_c_jump(offset, link):
    return ((1 if link else 5) << 13) | (bits(offset, 11, 11) << 12) \
        | (bits(offset, 4, 4) << 11) | (bits(offset, 9, 8) << 9) | (bits(offset, 10, 10) << 8) \
        | (bits(offset, 6, 6) << 7) | (bits(offset, 7, 7) << 6) | (bits(offset, 3, 1) << 3) \
        | (bits(offset, 5, 5) << 2) | 1


def encode_c_branch(not_zero, rs1, offset):
    return ((7 if not_zero else 6) << 13) | (bits(offset, 8, 8) << 12) \
        | (bits(offset, 4, 3) << 10) | ((rs1 - 8) << 7) | (bits(offset, 7, 6) << 5) \
        | (bits(offset, 2, 1) << 3) | (bits(offset, 5, 5) << 2) | 1


def encode_c_jr(rs1, link):
    return (4 << 13) | ((1 if link else 0) << 12) | (rs1 << 7) | 2


def filler_16(rng):
    quadrant, funct3 = rng.choice([(0, 0), (0, 2), (0, 6), (1, 0), (1, 2), (1, 3),
                                   (1, 4), (2, 0), (2, 2), (2, 4), (2, 6)])
    value = (funct3 << 13) | (rng.getrandbits(11) << 2) | quadrant
    if quadrant == 2 and funct3 == 4 and bits(value, 6, 2) == 0:
        value |= rng.randrange(1, 32) << 2
    if quadrant == 0 and funct3 == 0 and bits(value, 12, 5) == 0:
        value |= 1 << 6
    return value


def filler_32(rng):
    opcode = rng.choice([0x13, 0x13, 0x33, 0x33, 0x03, 0x23, 0x37, 0x17, 0x73])
    value = (rng.getrandbits(25) << 7) | opcode
    if opcode == 0x73 and bits(value, 14, 12) in (0, 4):
        value |= 1 << 12
    return value


# ====================================================================
# Program builder
# ====================================================================

@dataclass
class Op:
    kind: str
    compressed: bool = False
    target: str = ""
    link: int = 1
    register: int = 0
    funct3: int = 0
    word: int = 0
    immediate: int = 0
    behaviour: object = None
    function: str = ""
    address: int = 0
    target_address: int = 0

    @property
    def size(self):
        return 2 if self.compressed else 4

    @property
    def decoder_class(self):
        return {"fill": SEQUENTIAL, "wfi": SEQUENTIAL, "branch": BRANCH, "jump": JUMP,
                "call": JUMP, "icall": INDIRECT, "ijump": INDIRECT, "mret": INDIRECT,
                "sret": INDIRECT, "ret": RETURN}[self.kind]


class Program:
    def __init__(self, base, origin=0):
        self.base = base
        self.origin = origin
        self.items = []
        self.labels = {}
        self.ops = {}
        self.function = ""
        self.addresses = {}
        self.fixed = {}

    def label(self, name):
        self.items.append(name)

    def org(self, offset):
        self.items.append(offset)

    def add(self, op):
        op.function = self.function
        self.items.append(op)
        return op

    def fill(self, rng, count=1, wide=None):
        for _ in range(count):
            if wide is None and rng.random() < 0.01:
                self.add(Op("wfi"))
                continue
            compressed = rng.random() < 0.5 if wide is None else not wide
            word = filler_16(rng) if compressed else filler_32(rng)
            self.add(Op("fill", compressed, word=word))

    def place(self):
        address = self.base + self.origin
        self.labels = {}
        for item in self.items:
            if isinstance(item, str):
                self.labels[item] = address
            elif isinstance(item, int):
                address = self.base + item
            else:
                item.address = address
                address += item.size
        self.labels.update(self.fixed)
        return address

    def label_at(self, address):
        return self.addresses.get(address, "")

    def fits(self, op):
        if not op.compressed or op.kind not in ("branch", "jump", "call"):
            return True
        offset = ((self.labels[op.target] - op.address + (1 << 31)) & MASK32) - (1 << 31)
        limit = 256 if op.kind == "branch" else 2048
        return -limit <= offset < limit

    def layout(self, limit=IMAGE_BYTES - 16):
        while True:
            end = self.place()
            moved = False
            for item in self.items:
                if isinstance(item, Op) and not self.fits(item):
                    item.compressed = False
                    moved = True
            if not moved:
                break
        if end - self.base > limit:
            raise ValueError(f"program of {end - self.base:#x} bytes does not fit")
        self.ops = {}
        for item in self.items:
            if isinstance(item, Op):
                if item.target:
                    item.target_address = self.labels[item.target] & MASK32
                self.ops[item.address] = item
        self.addresses = {}
        for name, address in self.labels.items():
            self.addresses.setdefault(address, name)
        self.end = end
        return end

    def encode(self, op):
        offset = 0
        if op.target:
            offset = ((op.target_address - op.address + (1 << 31)) & MASK32) - (1 << 31)
        if op.kind == "fill":
            return op.word
        if op.kind == "wfi":
            return WFI
        if op.kind == "mret":
            return MRET
        if op.kind == "sret":
            return SRET
        if op.kind == "branch":
            if op.compressed:
                return encode_c_branch(op.funct3 & 1, op.register, offset)
            return encode_branch(op.funct3, op.register, (op.register * 7 + 3) % 32, offset)
        if op.kind == "jump":
            return encode_c_jump(offset, False) if op.compressed else encode_jal(0, offset)
        if op.kind == "call":
            return encode_c_jump(offset, True) if op.compressed else encode_jal(op.link, offset)
        if op.kind == "icall":
            if op.compressed:
                return encode_c_jr(op.register, True)
            return encode_jalr(op.link, op.register, op.immediate)
        if op.kind == "ijump":
            if op.compressed:
                return encode_c_jr(op.register, False)
            return encode_jalr(0, op.register, op.immediate)
        if op.kind == "ret":
            return encode_c_jr(op.link, False) if op.compressed else encode_jalr(0, op.link, 0)
        raise ValueError(op.kind)

    def image(self):
        """Image words by index, from word 0 to the last word holding code."""
        halfwords = {}
        for address, op in self.ops.items():
            value = self.encode(op)
            index = (address - self.base) >> 1
            halfwords[index] = value & 0xFFFF
            if not op.compressed:
                halfwords[index + 1] = value >> 16
        last = max(halfwords) >> 1
        words = {}
        for index in range(last + 1):
            words[index] = halfwords.get(2 * index, 0) | (halfwords.get(2 * index + 1, 0) << 16)
        return words


# ====================================================================
# Hart
# ====================================================================

@dataclass
class Frame:
    return_address: int
    caller: str
    callee: str


@dataclass
class Hart:
    rng: random.Random
    program: Program
    tasks: list = field(default_factory=lambda: [[]])
    current: int = 0
    in_handler: bool = False
    mepc: int = 0
    unwinding: object = None
    recursion_target: int = 0
    landing_pads: dict = field(default_factory=dict)
    handlers: list = field(default_factory=list)
    recursion_limit: int = 40

    @property
    def frames(self):
        return self.tasks[self.current]

    def execute(self, op):
        """Apply op; return (next address, taken)."""
        following = (op.address + op.size) & MASK32
        if op.kind in ("fill", "wfi"):
            return following, False
        if op.kind == "branch":
            taken = bool(op.behaviour(self, op))
            return (op.target_address if taken else following), taken
        if op.kind == "jump":
            return op.target_address, False
        if op.kind == "call":
            self.frames.append(Frame(following, op.function, op.target))
            return op.target_address, False
        if op.kind == "icall":
            target = op.behaviour(self, op)
            self.frames.append(Frame(following, op.function, self.program.label_at(target)))
            return target, False
        if op.kind == "ijump":
            return op.behaviour(self, op), False
        if op.kind in ("mret", "sret"):
            self.in_handler = False
            return self.mepc, False
        if op.kind == "ret":
            return (op.behaviour or plain_return)(self, op), False
        raise ValueError(op.kind)


# ====================================================================
# Behaviours
# ====================================================================

def plain_return(hart, op):
    frame = hart.frames.pop()
    if hart.unwinding is not None and not hart.in_handler:
        if hart.unwinding > 0:
            hart.unwinding -= 1
            return hart.landing_pads[frame.caller]
        hart.unwinding = None
    return frame.return_address


def chance(probability):
    return lambda hart, op: hart.rng.random() < probability


def always(hart, op):
    return True


def recursion_branch(hart, op):
    depth = sum(1 for frame in hart.frames if frame.callee == op.function)
    if depth == 1:
        hart.recursion_target = hart.rng.randint(1, hart.recursion_limit)
    return depth >= hart.recursion_target


def choose(labels):
    return lambda hart, op: hart.program.labels[hart.rng.choice(labels)]


def longjmp_return(hart, op):
    frames = hart.frames
    if len(frames) < 3:
        return plain_return(hart, op)
    skipped = hart.rng.randint(2, min(len(frames) - 1, 8))
    target = frames[-skipped].return_address
    del frames[-skipped:]
    return target


def throw_return(hart, op):
    frames = hart.frames
    if len(frames) < 3 or hart.unwinding is not None:
        return plain_return(hart, op)
    frame = frames.pop()
    hart.unwinding = hart.rng.randint(0, min(len(frames) - 2, 4))
    return hart.landing_pads[frame.caller]


def switch_return(hart, op):
    if len(hart.tasks) == 1:
        return plain_return(hart, op)
    choices = [index for index in range(len(hart.tasks)) if index != hart.current]
    hart.current = hart.rng.choice(choices)
    return hart.frames.pop().return_address


# ====================================================================
# Random program generator
# ====================================================================

SAVED_COMPRESSED = list(range(8, 16))
INDIRECT_REGISTERS = [6, 7, 10, 11, 12, 13, 14, 15, 28, 29, 30, 31]


class Generator:
    def __init__(self, rng, base, functions=24, tasks=2, recursion_limit=40):
        self.rng = rng
        self.program = Program(base, origin=2 * rng.randrange(0, 32))
        self.function_count = functions
        self.task_count = tasks
        self.recursion_limit = recursion_limit
        self.serial = 0
        self.functions = []
        self.linkage = {}
        self.leaf = {}

    def fresh(self, stem):
        self.serial += 1
        return f"{stem}_{self.serial}"

    # instruction forms
    def branch(self, target, behaviour, compressed=None):
        rng = self.rng
        if compressed is None:
            compressed = rng.random() < 0.4
        if compressed:
            op = Op("branch", True, target, register=rng.choice(SAVED_COMPRESSED),
                    funct3=rng.randrange(2), behaviour=behaviour)
        else:
            op = Op("branch", False, target, register=rng.randrange(32),
                    funct3=rng.choice([0, 1, 4, 5, 6, 7]), behaviour=behaviour)
        return self.program.add(op)

    def jump(self, target):
        return self.program.add(Op("jump", self.rng.random() < 0.5, target))

    def call(self, callee):
        rng = self.rng
        link = self.linkage.get(callee, 1)
        form = rng.random()
        if form < 0.65:
            return self.program.add(Op("call", link == 1 and rng.random() < 0.4, callee, link=link))
        compressed = link == 1 and rng.random() < 0.4
        register = rng.choice(INDIRECT_REGISTERS + [1, 5])
        behaviour = lambda hart, op, name=callee: hart.program.labels[name]
        return self.program.add(Op("icall", compressed, link=link, register=register,
                                   immediate=0 if compressed else rng.randrange(-64, 64),
                                   behaviour=behaviour))

    def ret(self, link, behaviour=None):
        return self.program.add(Op("ret", self.rng.random() < 0.5, link=link, behaviour=behaviour))

    # statements
    def block(self, name, nesting, size):
        rng = self.rng
        for _ in range(size):
            choice = rng.random()
            if choice < 0.3 or nesting == 0 and choice < 0.55:
                self.program.fill(rng, rng.randint(1, 5))
            elif choice < 0.45 and nesting:
                skip = self.fresh("skip")
                self.program.fill(rng, rng.randint(0, 2))
                self.branch(skip, chance(rng.choice([0.2, 0.5, 0.8])))
                self.block(name, nesting - 1, rng.randint(1, 3))
                self.program.label(skip)
            elif choice < 0.55 and nesting:
                other = self.fresh("else")
                done = self.fresh("done")
                self.branch(other, chance(0.5))
                self.block(name, nesting - 1, rng.randint(1, 2))
                self.jump(done)
                self.program.label(other)
                self.block(name, nesting - 1, rng.randint(1, 2))
                self.program.label(done)
            elif choice < 0.65 and nesting:
                top = self.fresh("loop")
                self.program.label(top)
                self.block(name, nesting - 1, rng.randint(1, 3))
                self.branch(top, chance(rng.choice([0.5, 0.7, 0.85])))
            elif choice < 0.72 and nesting:
                self.switch(name, nesting)
            elif choice < 0.95 and not self.leaf[name]:
                self.call(self.pick_callee(name))
            else:
                self.program.fill(rng, 1)

    def switch(self, name, nesting):
        rng = self.rng
        cases = [self.fresh("case") for _ in range(rng.randint(2, 4))]
        done = self.fresh("endswitch")
        register = rng.choice(INDIRECT_REGISTERS)
        compressed = rng.random() < 0.5
        self.program.fill(rng, 1)
        self.program.add(Op("ijump", compressed, register=register,
                            immediate=0 if compressed else 4 * rng.randrange(16),
                            behaviour=choose(cases)))
        for case in cases:
            self.program.label(case)
            self.block(name, nesting - 1, rng.randint(1, 2))
            self.jump(done)
        self.program.label(done)

    def pick_callee(self, name):
        rng = self.rng
        index = self.functions.index(name) if name in self.functions else -1
        later = self.functions[index + 1:]
        specials = ["rec", "longjmp", "throw"]
        if self.task_count > 1:
            specials.append("switch")
        if later and rng.random() < 0.85:
            return rng.choice(later)
        return rng.choice(specials)

    # functions
    def begin(self, name):
        self.program.function = name
        self.program.label(name)

    def landing_pad(self, name):
        rng = self.rng
        self.program.label("lp_" + name)
        self.program.fill(rng, rng.randint(0, 2))
        skip = self.fresh("skip")
        self.branch(skip, chance(0.5), compressed=True)
        self.program.fill(rng, 1)
        self.program.label(skip)
        self.ret(self.linkage.get(name, 1))

    def function(self, name):
        rng = self.rng
        self.begin(name)
        self.program.fill(rng, rng.randint(1, 4))
        self.block(name, 2, rng.randint(2, 6))
        self.program.fill(rng, rng.randint(0, 2))
        index = self.functions.index(name)
        later = [other for other in self.functions[index + 1:]
                 if self.linkage[other] == self.linkage[name]]
        if later and not self.leaf[name] and rng.random() < 0.15:
            callee = rng.choice(later)
            if rng.random() < 0.5:
                self.jump(callee)
            else:
                self.program.add(Op("ijump", rng.random() < 0.5, register=rng.choice(INDIRECT_REGISTERS),
                                    behaviour=lambda hart, op, c=callee: hart.program.labels[c]))
        else:
            self.ret(self.linkage[name])
        self.landing_pad(name)

    def task_loop(self, name):
        rng = self.rng
        self.begin(name)
        self.program.fill(rng, rng.randint(1, 3))
        top = self.fresh("task")
        self.program.label(top)
        self.block(name, 2, rng.randint(2, 5))
        if self.task_count > 1:
            self.call("switch")
        self.program.fill(rng, 1)
        self.branch(top, always)
        self.ret(1)
        self.landing_pad(name)

    def routine(self, name, behaviour):
        rng = self.rng
        self.begin(name)
        self.program.fill(rng, rng.randint(1, 3))
        skip = self.fresh("skip")
        self.branch(skip, chance(0.5))
        self.program.fill(rng, 1)
        self.program.label(skip)
        self.ret(1, behaviour)

    def recursive(self):
        rng = self.rng
        self.begin("rec")
        self.program.fill(rng, rng.randint(1, 2))
        base = self.fresh("base")
        self.branch(base, recursion_branch)
        self.program.fill(rng, rng.randint(0, 2))
        self.call("rec")
        self.program.fill(rng, rng.randint(0, 2))
        self.program.label(base)
        self.program.fill(rng, rng.randint(1, 2))
        self.ret(1)
        self.landing_pad("rec")

    def handler(self, name, closing):
        rng = self.rng
        self.begin(name)
        self.program.fill(rng, rng.randint(1, 3))
        skip = self.fresh("skip")
        self.branch(skip, chance(0.5))
        self.program.fill(rng, rng.randint(1, 2))
        self.program.label(skip)
        leaves = [name for name in self.functions if self.leaf[name]]
        if leaves and rng.random() < 0.7:
            self.call(rng.choice(leaves))
        self.program.fill(rng, rng.randint(1, 2))
        self.program.add(Op(closing))

    def build(self):
        rng = self.rng
        self.functions = [f"function_{index}" for index in range(self.function_count)]
        for name in self.functions:
            self.linkage[name] = 5 if rng.random() < 0.15 else 1
            self.leaf[name] = rng.random() < 0.3
        for name in ["main", "rec", "longjmp", "throw", "switch"] + \
                [f"task_{index}" for index in range(1, self.task_count)]:
            self.linkage[name] = 1
            self.leaf[name] = False
        self.leaf["longjmp"] = self.leaf["throw"] = self.leaf["switch"] = True

        self.program.function = "reset"
        self.program.label("reset")
        self.program.fill(rng, rng.randint(1, 3))
        self.call("main")
        self.program.label("halt")
        self.jump("halt")

        self.task_loop("main")
        for index in range(1, self.task_count):
            self.task_loop(f"task_{index}")
        pieces = [lambda n=name: self.function(n) for name in self.functions]
        pieces += [self.recursive,
                   lambda: self.routine("longjmp", longjmp_return),
                   lambda: self.routine("throw", throw_return),
                   lambda: self.routine("switch", switch_return),
                   lambda: self.handler("handler_m", "mret"),
                   lambda: self.handler("handler_s", "sret")]
        for piece in pieces:
            piece()
        self.program.layout()
        return self.program

    def hart(self):
        program = self.program
        hart = Hart(self.rng, program, recursion_limit=self.recursion_limit)
        hart.tasks = [[]] + [[Frame(program.labels[f"task_{index}"], "", f"task_{index}")]
                             for index in range(1, self.task_count)]
        hart.landing_pads = {name[3:]: address for name, address in program.labels.items()
                             if name.startswith("lp_")}
        hart.handlers = [program.labels["handler_m"], program.labels["handler_s"]]
        return hart


# ====================================================================
# Executor
# ====================================================================

@dataclass
class Run:
    steps: list
    packets: list


def execute(program, hart, depth, budget, trap_rate=0.003, sync_interval=(400, 1500),
            entry="reset", traps=None, syncs=None):
    """Run the program and encode its trace.

    traps (retire index to handler address) and syncs (retire indices),
    when given, replace the random events. A scripted event waits for the
    first later instruction at which the trace can stop.
    """
    rng = hart.rng
    encoder = TraceEncoder(depth)
    pc = program.labels[entry] if isinstance(entry, str) else entry
    encoder.start(pc)
    steps = []
    scripted = traps is not None or syncs is not None
    trap_queue = sorted((traps or {}).items())
    sync_queue = sorted(syncs or [])
    next_sync = rng.randint(*sync_interval) if sync_interval else None
    since_sync = 0
    while True:
        op = program.ops[pc]
        following, taken = hart.execute(op)
        step = Step(op.address, op.size, op.decoder_class,
                    call=op.kind in ("call", "icall"), taken=taken, following=following)
        index = len(steps)
        since_sync += 1
        stoppable = encoder.can_stop(pc)
        final = index + 1 >= budget and stoppable
        if final:
            step.stop, step.stop_target = "sync", following
        elif scripted:
            if stoppable and trap_queue and trap_queue[0][0] <= index and not hart.in_handler:
                step.stop, step.stop_target = "trap", trap_queue.pop(0)[1]
            elif stoppable and sync_queue and sync_queue[0] <= index:
                sync_queue.pop(0)
                step.stop, step.stop_target = "sync", following
        else:
            if next_sync and since_sync >= next_sync and stoppable:
                step.stop, step.stop_target = "sync", following
            elif not hart.in_handler and rng.random() < trap_rate and stoppable:
                step.stop, step.stop_target = "trap", rng.choice(hart.handlers)
        if step.stop == "trap":
            hart.mepc = following
            hart.in_handler = True
            following = step.stop_target
        if step.stop:
            since_sync = 0
            if next_sync:
                next_sync = rng.randint(*sync_interval)
        encoder.retire(step)
        steps.append(step)
        if final:
            break
        pc = following
    return Run(steps, encoder.packets)


# ====================================================================
# Records expected from the retired path
# ====================================================================

def path_records(steps):
    records = []
    start = steps[0].address
    count = 0
    for step in steps:
        count += 1
        if step.stop:
            records.append((CAUSE_SYNC, count, step.address, start))
            start = step.stop_target
            count = 0
            continue
        cause = None
        if step.kind == BRANCH and step.taken:
            cause = CAUSE_BRANCH
        elif step.kind == JUMP:
            cause = CAUSE_JUMP
        elif step.kind == RETURN:
            cause = CAUSE_RETURN
        elif step.kind == INDIRECT:
            cause = CAUSE_INDIRECT
        elif count == COUNT_FULL:
            cause = CAUSE_COUNT
        if cause is not None:
            records.append((cause, count, step.address, start))
            start = step.following
            count = 0
    return records
