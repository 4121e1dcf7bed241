# ====================================================================
# trace_encoder.py      branch-trace encoder with implicit return
# ====================================================================

from dataclasses import dataclass

from tdec_model import (BRANCH, INDIRECT, JUMP, RETURN, SEQUENTIAL,
                        branch_packet, sync_packet)


class AmbiguousTrace(Exception):
    """The packets could not tell the decoder where the path went."""


@dataclass
class Step:
    address: int
    length: int
    kind: str
    call: bool = False
    taken: bool = False
    following: int = 0
    stop: str = ""
    stop_target: int = 0


class TraceEncoder:
    def __init__(self, depth):
        self.depth = depth
        self.packets = []
        self.stack = []
        self.pending = []
        self.walked = set()
        self.predicted_depths = set()

    def start(self, address):
        self.packets.append(sync_packet(address, 0))
        self.restart()

    def restart(self):
        self.stack.clear()
        self.pending = []
        self.walked = set()
        self.predicted_depths = set()

    # The decoder stops at the first pass over a reported address once the
    # map is used up, so such an address must not have been walked since.
    def can_stop(self, address):
        return address not in self.walked

    def address_packet(self, address, discon, irreport=0, irdepth=0):
        self.packets.append(branch_packet(self.pending, address, discon, irreport, irdepth))
        self.pending = []
        self.walked = set()
        self.predicted_depths = set()

    def push(self, address):
        self.stack.append(address)
        if len(self.stack) > self.depth:
            self.stack.pop(0)

    def retire(self, step):
        # trap or sync after this instruction
        if step.stop:
            if not self.can_stop(step.address):
                raise AmbiguousTrace(f"stop at {step.address:#x} walked earlier")
            self.address_packet(step.address, 0)
            if step.stop in ("trap", "sync"):
                self.packets.append(sync_packet(step.stop_target, 1 if step.stop == "trap" else 0))
                self.restart()
            return

        if step.kind == BRANCH:
            self.pending.append(0 if step.taken else 1)
            self.walked = set()
            self.predicted_depths = set()
            if len(self.pending) == 31:
                self.packets.append(branch_packet(self.pending))
                self.pending = []
            return

        if step.kind == JUMP:
            if step.call:
                self.push(step.address + step.length)
            self.walked.add(step.address)
            return

        if step.kind == RETURN:
            if self.stack and self.stack[-1] == step.following:
                self.predicted_depths.add(len(self.stack))
                self.stack.pop()
                self.walked.add(step.address)
                return
            if self.stack:
                depth = len(self.stack)
                if depth in self.predicted_depths:
                    raise AmbiguousTrace(f"reported return at {step.address:#x} depth {depth}")
                self.stack.pop()
                self.address_packet(step.following, 1, 1, depth)
            else:
                self.address_packet(step.following, 1)
            return

        if step.kind == INDIRECT:
            if step.call:
                self.push(step.address + step.length)
            self.address_packet(step.following, 1)
            return

        assert step.kind == SEQUENTIAL
        self.walked.add(step.address)
