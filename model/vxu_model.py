#!/usr/bin/env python3
# ===========================================================================
# vxu_model.py  Reference model and test-case generator of the cluster
# ===========================================================================

import argparse
import random
import sys
from pathlib import Path

# ===========================================================================
# Constants
# ===========================================================================

ALU, MUL, DOT, STD = 0, 1, 2, 3
CLASS_NAMES = ("ALU", "MUL", "DOT", "STD")
ALU_NAMES = ("ADD", "SUB", "ADDS", "SUBS", "AND", "OR", "XOR", "ANDN",
             "CMPEQ", "CMPGT", "MIN", "MAX", "SEL", "ABS", "MOV", "AVG")
(ADD, SUB, ADDS, SUBS, AND, OR, XOR, ANDN,
 CMPEQ, CMPGT, MIN, MAX, SEL, ABS, MOV, AVG) = range(16)

ELEMS = 8
NUM_REGS = 128
FULL_MASK = 0xFF
WORD = (1 << 32) - 1

SLOT = {ALU: 8, MUL: 9, DOT: 10}
LOAD_SLOT = 8
DOT_PASSES = 1
QUEUE_DEPTH = 24

RANDOM_DELAY = 0xFF

MODE_PLAIN, MODE_CUT, MODE_DOT_CUT, MODE_WINDOW = 0, 1, 2, 50

# ===========================================================================
# Element arithmetic
# ===========================================================================


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def sub_elements(word, bits):
    return [(word >> (bits * i)) & ((1 << bits) - 1) for i in range(32 // bits)]


def join(parts, bits):
    word = 0
    for i, part in enumerate(parts):
        word |= (part & ((1 << bits) - 1)) << (bits * i)
    return word


def saturate(value, bits, signed):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    return min(max(value, low), high)


def alu_part(op, bits, signed, a, b, c):
    ones = (1 << bits) - 1
    sa, sb = (to_signed(a, bits), to_signed(b, bits)) if signed else (a, b)
    if op == ADD:
        return a + b
    if op == SUB:
        return a - b
    if op == ADDS:
        return saturate(sa + sb, bits, signed)
    if op == SUBS:
        return saturate(sa - sb, bits, signed)
    if op == AND:
        return a & b
    if op == OR:
        return a | b
    if op == XOR:
        return a ^ b
    if op == ANDN:
        return a & ~b
    if op == CMPEQ:
        return ones if a == b else 0
    if op == CMPGT:
        return ones if sa > sb else 0
    if op == MIN:
        return a if sa <= sb else b
    if op == MAX:
        return a if sa >= sb else b
    if op == SEL:
        return (c & a) | (~c & b)
    if op == ABS:
        return -sa if signed and sa < 0 else a
    if op == MOV:
        return a
    if op == AVG:
        return (sa + sb + 1) >> 1
    raise ValueError(op)


def alu_element(op, esize, signed, a, b, c):
    bits = 8 << esize
    parts = [alu_part(op, bits, signed, x, y, z)
             for x, y, z in zip(sub_elements(a, bits), sub_elements(b, bits), sub_elements(c, bits))]
    return join(parts, bits)


def mul_element(op, esize, signed, a, b):
    bits = 16 if esize & 1 else 8
    parts = []
    for x, y in zip(sub_elements(a, bits), sub_elements(b, bits)):
        if signed:
            x, y = to_signed(x, bits), to_signed(y, bits)
        product = (x * y) & ((1 << (2 * bits)) - 1)
        parts.append(product >> bits if op & 1 else product)
    return join(parts, bits)


def dot_element(signed, a, b, c):
    total = c
    for x, y in zip(sub_elements(a, 8), sub_elements(b, 8)):
        if signed:
            x, y = to_signed(x, 8), to_signed(y, 8)
        total += x * y
    return total & WORD


def element_result(cls, op, esize, signed, a, b, c):
    if cls == ALU:
        return alu_element(op, esize, signed, a, b, c) & WORD
    if cls == MUL:
        return mul_element(op, esize, signed, a, b) & WORD
    if cls == DOT:
        return dot_element(signed, a, b, c)
    raise ValueError(cls)


def elements_of(value):
    return [(value >> (32 * i)) & WORD for i in range(ELEMS)]


def value_of(elements):
    return sum((element or 0) << (32 * i) for i, element in enumerate(elements))


def self_cancelling(cls, op, srcs):
    """Results that do not depend on the operand's contents, such as x ^ x."""
    if cls != ALU or srcs[0] != srcs[1]:
        return None
    if op in (SUB, XOR, ANDN):
        return 0
    if op == CMPEQ:
        return WORD
    return None

# ===========================================================================
# Architectural state
# ===========================================================================


class Cluster:
    """Register contents as eight 32-bit elements each; None is undefined."""

    def __init__(self):
        self.regs = [[None] * ELEMS for _ in range(NUM_REGS)]

    def clear(self):
        self.regs = [[None] * ELEMS for _ in range(NUM_REGS)]

    def write(self, dst, emask, elements):
        for i in range(ELEMS):
            if emask >> i & 1:
                self.regs[dst][i] = elements[i]

    def load(self, dst, emask, data):
        self.write(dst, emask, elements_of(data))

    def execute(self, cls, op, esize, signed, dst, srcs, emask):
        result = []
        fixed = self_cancelling(cls, op, srcs)
        read = sources_read(cls, op, natural_srcv(cls, op))
        for i in range(ELEMS):
            a, b, c = (self.regs[s][i] for s in srcs)
            used = [(a, b, c)[k] for k in read]
            if fixed is not None:
                result.append(fixed)
            elif any(x is None for x in used):
                result.append(None)
            else:
                result.append(element_result(cls, op, esize, signed, a or 0, b or 0, c or 0))
        self.write(dst, emask, result)

    def store(self, src):
        elements = self.regs[src]
        check = sum(1 << i for i, element in enumerate(elements) if element is not None)
        return value_of(elements), check

# ===========================================================================
# Programs
# ===========================================================================


def sources_read(cls, op, srcv):
    if cls == STD:
        return (0,)
    return tuple(i for i in range(3) if srcv >> i & 1)


def natural_srcv(cls, op):
    if cls == STD:
        return 0b001
    if cls == DOT:
        return 0b111
    if cls == MUL:
        return 0b011
    if op == SEL:
        return 0b111
    if op in (ABS, MOV):
        return 0b001
    return 0b011


class Program:
    """Operations and load destinations in program order, split into segments.

    Each segment starts from an undefined register file when it follows a reset or MBIST.
    The model executes every item as it is added, so STD items carry their expected data.
    """

    def __init__(self, name):
        self.name = name
        self.cluster = Cluster()
        self.ops = []
        self.loads = []
        self.expect = []
        self.segments = []
        self.last_load = {}
        self.last_op = {}
        self.stid = 0
        self.info = {}

    # Segments
    def segment(self, fresh=True, mode=0):
        if fresh:
            self.cluster.clear()
        self.last_load = {}
        self.last_op = {}
        self.segments.append({"op_first": len(self.ops), "ld_first": len(self.loads), "mode": mode})

    def _close(self):
        for index, segment in enumerate(self.segments):
            following = self.segments[index + 1] if index + 1 < len(self.segments) else None
            segment["op_end"] = following["op_first"] if following else len(self.ops)
            segment["ld_end"] = following["ld_first"] if following else len(self.loads)

    def defined(self, reg):
        return all(element is not None for element in self.cluster.regs[reg])

    # Items
    def load(self, dst, data, emask=FULL_MASK, delay=RANDOM_DELAY, gap=0, after_ops=None):
        segment = self.segments[-1]
        need = max([segment["op_first"], self.last_op.get(dst, -1) + 1])
        if after_ops is not None:
            need = max(need, after_ops)
        self.loads.append({"dst": dst, "emask": emask, "data": data, "delay": delay, "gap": gap, "need_ops": need})
        self.cluster.load(dst, emask, data)
        self.last_load[dst] = len(self.loads) - 1
        return len(self.loads) - 1

    def op(self, cls, op=0, esize=2, signed=0, dst=0, srcs=(0, 0, 0), emask=FULL_MASK, srcv=None, gap=0):
        srcs = tuple(srcs) + (0,) * (3 - len(srcs))
        if srcv is None:
            srcv = natural_srcv(cls, op)
        read = [srcs[i] for i in sources_read(cls, op, srcv)]
        touched = read + ([dst] if cls != STD else [])
        segment = self.segments[-1]
        need = max([segment["ld_first"]] + [self.last_load.get(reg, -1) + 1 for reg in touched])
        entry = {"cls": cls, "op": op, "esize": esize, "signed": signed, "dst": dst if cls != STD else 0,
                 "srcs": srcs, "srcv": srcv, "emask": emask if cls != STD else 0, "gap": gap,
                 "need_loads": need, "stid": 0, "expect": 0}
        if cls == STD:
            value, check = self.cluster.store(srcs[0])
            entry["stid"] = self.stid
            entry["expect"] = len(self.expect)
            self.stid = (self.stid + 1) % 64
            self.expect.append((value, check))
        else:
            self.cluster.execute(cls, op, esize, signed, dst, srcs, emask)
        self.ops.append(entry)
        for reg in touched:
            self.last_op[reg] = len(self.ops) - 1
        return len(self.ops) - 1

    def std(self, src, gap=0):
        return self.op(STD, srcs=(src, 0, 0), gap=gap)

    # Output
    def write(self, folder):
        self._close()
        folder.mkdir(parents=True, exist_ok=True)
        stem = folder / self.name
        with open(f"{stem}.ops.hex", "w") as out:
            for op in self.ops:
                fields = [(op["need_loads"], 16), (op["expect"], 16), (op["gap"], 8), (op["emask"], 8),
                          (op["stid"], 8), (op["srcv"], 8), (op["srcs"][2], 8), (op["srcs"][1], 8),
                          (op["srcs"][0], 8), (op["dst"], 8), (op["signed"], 8), (op["esize"], 8),
                          (op["op"], 8), (op["cls"], 8)]
                out.write(pack(fields) + "\n")
        with open(f"{stem}.loads.hex", "w") as out:
            for load in self.loads:
                fields = [(load["need_ops"], 16), (load["gap"], 8), (load["delay"], 8), (load["emask"], 8),
                          (load["dst"], 8), (load["data"], 256)]
                out.write(pack(fields) + "\n")
        with open(f"{stem}.expect.hex", "w") as out:
            for value, check in self.expect:
                out.write(pack([(check, 8), (value, 256)]) + "\n")
        with open(f"{stem}.segments.hex", "w") as out:
            for segment in self.segments:
                fields = [(segment["mode"], 16), (segment["ld_end"], 16), (segment["ld_first"], 16),
                          (segment["op_end"], 16), (segment["op_first"], 16)]
                out.write(pack(fields) + "\n")
        with open(f"{stem}.info.hex", "w") as out:
            words = [len(self.segments), len(self.ops), len(self.loads), len(self.expect)]
            words += [self.info.get(key, 0) for key in INFO_KEYS]
            out.write("".join(f"{word:08x}\n" for word in words))


INFO_KEYS = ("busy_per_32_x100", "window_cycles", "window_ops")


def pack(fields):
    word, width = 0, 0
    for value, bits in fields:
        assert 0 <= value < (1 << bits), (value, bits)
        word = (word << bits) | value
        width += bits
    return f"{word:0{width // 4}x}"

# ===========================================================================
# Schedule of the picker
# ===========================================================================


def schedule(ops, loads_available=True, load_parity=None, cycles=None):
    """Cycle model of the oldest-first picker, the two bus occupancy masks and the load writer.

    Every operation is ready, one is dispatched a cycle and the load buffer never runs dry.
    load_parity(n) gives the bus of the n-th load write. Returns the busy map per bus and
    the pick cycle of every operation.
    """
    busy = [set(), set()]
    queue = []
    picks = {}
    next_op = 0
    loads_done = 0
    refuse = False
    dot_block = 0
    cycle = 0
    limit = cycles or (len(ops) * 3 + 64)
    while cycle < limit and (len(picks) < len(ops)):
        # Load claim, ahead of the picker
        claimed_bus = None
        if loads_available and not refuse:
            bus = load_parity(loads_done) if load_parity else 1
            if cycle + LOAD_SLOT not in busy[bus]:
                busy[bus].add(cycle + LOAD_SLOT)
                claimed_bus = bus
                loads_done += 1

        # Oldest eligible entry
        def eligible(index, ignore_claim=False):
            op = ops[index]
            if op["cls"] == STD:
                return True
            if op["cls"] == DOT and dot_block:
                return False
            landing = cycle + SLOT[op["cls"]]
            bus = op["dst"] & 1
            if landing in busy[bus]:
                if ignore_claim and claimed_bus == bus and SLOT[op["cls"]] == LOAD_SLOT:
                    return True
                return False
            return True

        chosen = next((index for index in queue if eligible(index)), None)
        blocked = False
        if claimed_bus is not None:
            oldest = next((index for index in queue if eligible(index, True)), None)
            blocked = oldest is not None and not eligible(oldest)
        refuse = blocked
        if dot_block:
            dot_block -= 1
        if chosen is not None:
            op = ops[chosen]
            queue.remove(chosen)
            picks[chosen] = cycle
            if op["cls"] != STD:
                busy[op["dst"] & 1].add(cycle + SLOT[op["cls"]])
            if op["cls"] == DOT:
                dot_block = DOT_PASSES - 1

        # Dispatch, pickable from the next cycle
        if next_op < len(ops) and len(queue) < QUEUE_DEPTH:
            queue.append(next_op)
            next_op += 1
        cycle += 1
    return busy, picks


def busy_per_32(busy, first, last):
    count = sum(1 for bus in busy for cycle in bus if first <= cycle < last)
    return 100 * 32 * count // (2 * (last - first))

# ===========================================================================
# Random contents
# ===========================================================================


EDGE_BYTES = (0x00, 0x01, 0x7F, 0x80, 0x81, 0xFF, 0xFE, 0x40)


def random_word(rng, edgy=0.25):
    parts = []
    for _ in range(4):
        parts.append(rng.choice(EDGE_BYTES) if rng.random() < edgy else rng.randrange(256))
    if rng.random() < 0.1:
        return rng.choice((0x80000000, 0x7FFFFFFF, 0xFFFFFFFF, 0x00008000, 0x7FFF8000, 0x80007FFF))
    return join(parts, 8)


def random_value(rng, edgy=0.25):
    return value_of([random_word(rng, edgy) for _ in range(ELEMS)])


def random_mask(rng, partial=0.4):
    if rng.random() < partial:
        return rng.choice([m for m in range(1, 255)])
    return FULL_MASK


def random_op(rng, program, regs, dst_pool, gap_choices=(0,)):
    cls = rng.choices((ALU, MUL, DOT), weights=(6, 2, 2))[0]
    op = rng.randrange(16)
    esize = rng.choice((0, 1, 2)) if cls == ALU else rng.randrange(4)
    srcs = [rng.choice(regs) for _ in range(3)]
    if rng.random() < 0.1:
        srcs[1] = srcs[0]
    dst = rng.choice(dst_pool)
    return program.op(cls, op, esize, rng.randrange(2), dst, srcs, random_mask(rng), gap=rng.choice(gap_choices))

# ===========================================================================
# Test programs
# ===========================================================================


def init_registers(program, rng, regs, delay=RANDOM_DELAY):
    for reg in regs:
        program.load(reg, random_value(rng), delay=delay)


def gen_full_load(seed=1, window=512, periods=None):
    """Runs of eight DOT and eight MUL on the even bus, the first MUL of each run on the odd bus,
    and load writes to odd registers on every free bus slot."""
    rng = random.Random(seed)
    program = Program("full_load")
    sources = list(range(0, 16))
    even_pool = [r for r in range(16, 96) if r % 2 == 0]
    odd_pool = [r for r in range(17, 33, 2)]
    load_pool = [r for r in range(33, 128, 2)]

    program.segment()
    init_registers(program, rng, sources, delay=0)

    program.segment(fresh=False)
    periods = periods or (window // 16 + 16)
    even_index = odd_index = load_index = 0
    stream = []
    for period in range(periods):
        for k in range(16):
            cls = DOT if k < 8 else MUL
            if k == 8:
                dst = odd_pool[odd_index % len(odd_pool)]
                odd_index += 1
            else:
                dst = even_pool[even_index % len(even_pool)]
                even_index += 1
            srcs = [rng.choice(sources) for _ in range(3)]
            op = rng.randrange(16)
            esize = rng.randrange(4)
            index = program.op(cls, op, esize, rng.randrange(2), dst, srcs)
            stream.append(program.ops[index])
            if k != 9 or period == 0:
                reg = load_pool[load_index % len(load_pool)]
                load_index += 1
                program.load(reg, random_value(rng, 0.0), emask=random_mask(rng, 0.2), delay=0)

    # Final contents of every destination
    program.segment(fresh=False)
    for reg in even_pool + odd_pool + load_pool[:8]:
        program.std(reg)

    busy, picks = schedule(stream)
    first = min(picks.values()) + 64
    program.info["busy_per_32_x100"] = busy_per_32(busy, first + 10, first + 10 + window)
    program.info["window_cycles"] = window
    program.info["window_ops"] = window
    return program


def gen_idle(seed=1):
    rng = random.Random(seed)
    program = Program("idle")
    regs = list(range(0, 16))
    program.segment()
    init_registers(program, rng, regs)
    for _ in range(24):
        random_op(rng, program, regs, regs)
    for reg in regs:
        program.std(reg)
    return program


def gen_partial_load(seed=1, count=300):
    """ALU operations only, one every four cycles, in dependent chains. A destination is never
    touched by the four operations before it, so dispatch never waits on rule 1."""
    rng = random.Random(seed)
    program = Program("partial_load")
    regs = list(range(0, 32))
    program.segment()
    init_registers(program, rng, regs, delay=0)
    program.segment(fresh=False)
    recent = []
    for index in range(count):
        op = rng.randrange(16)
        busy = {reg for item in recent[-4:] for reg in item}
        dst = rng.choice([reg for reg in regs if reg not in busy])
        srcs = [rng.choice(regs) for _ in range(3)]
        program.op(ALU, op, rng.choice((0, 1, 2)), rng.randrange(2), dst, srcs, random_mask(rng, 0.2), gap=3)
        read = [srcs[i] for i in sources_read(ALU, op, natural_srcv(ALU, op))]
        recent.append(set(read) | {dst})
    program.segment(fresh=False)
    for reg in regs:
        program.std(reg)
    return program


def random_traffic(program, rng, regs, count, std_rate=0.2, load_rate=0.2, gaps=(0, 0, 0, 0, 1, 2, 5)):
    for _ in range(count):
        roll = rng.random()
        if roll < load_rate:
            reg = rng.choice(regs)
            program.load(reg, random_value(rng), emask=random_mask(rng), gap=rng.choice(gaps))
        elif roll < load_rate + std_rate:
            program.std(rng.choice(regs), gap=rng.choice(gaps))
        else:
            index = random_op(rng, program, regs, regs, gaps)
            if rng.random() < 0.5:
                program.std(program.ops[index]["dst"])


def gen_bypass(seed=1):
    rng = random.Random(2000 + seed)
    program = Program("bypass")
    program.segment()
    bypass_groups(program, rng)
    program.segment(fresh=False)
    isolated_case(program, rng)
    return program


def isolated_case(program, rng, idle=40):
    """Each class alone after an idle gap, on both buses, and a load write alone. Every result is
    read back by a store-data operation that is itself alone, so a slice that misses an edge its
    result needs shows in st_data."""
    sources = (20, 21, 22)
    init_registers(program, rng, sources, delay=0)
    for dst in (40, 41):
        for cls in (ALU, MUL, DOT):
            op = rng.choice((ADD, SUB, XOR, AVG)) if cls == ALU else rng.randrange(16)
            program.op(cls, op, rng.randrange(3), rng.randrange(2), dst, sources,
                       rng.choice((0xFF, 0x5A, 0xC3)), gap=idle)
            program.std(dst, gap=idle)
        program.load(dst, random_value(rng), emask=0xA5, delay=0, gap=idle, after_ops=len(program.ops))
        program.std(dst, gap=idle)


def bypass_groups(program, rng):
    """Partial-mask producers, each followed by ALU and STD consumers dispatched 0 to 8 cycles later,
    reading the producer's register on each of the three read ports."""
    target, other, result = 10, 11, 12
    init_registers(program, rng, [target, other, 20, 21, 22], delay=0)
    for producer in ("load", ALU, MUL, DOT):
        for gap in range(9):
            for port in range(3):
                program.load(target, random_value(rng), delay=0)
                program.std(target, gap=14)
                emask = rng.choice([0x0F, 0xF0, 0x55, 0xAA, 0x01, 0x80, 0x3C])
                if producer == "load":
                    program.load(target, random_value(rng), emask=emask, delay=1, after_ops=len(program.ops))
                else:
                    program.op(producer, rng.randrange(16), rng.randrange(3), rng.randrange(2),
                               target, (20, 21, 22), emask)
                consumer_srcs = [other, other, other]
                consumer_srcs[port] = target
                # The store-data consumer goes first in one group of three
                if port == 1:
                    program.std(target, gap=gap)
                if port == 2:
                    program.op(ALU, SEL, 0, 0, result, consumer_srcs, FULL_MASK, gap=gap)
                else:
                    program.op(ALU, rng.choice((ADD, XOR, SUB, AVG)), rng.randrange(3), rng.randrange(2),
                               result, consumer_srcs, FULL_MASK, gap=0 if port == 1 else gap)
                if port != 1:
                    program.std(target)
                program.std(result, gap=12)


def reuse_cases(program, rng, base=30, sources=(20, 21)):
    """Register reuse after cmpl_ld_, masked writes after earlier writers and readers, and an
    operation accepted in the same cycle as its load destination."""
    reg, other, pair = base, base + 1, (base + 2, base + 3, base + 4)
    program.load(reg, random_value(rng), delay=3)
    program.load(reg, random_value(rng), emask=0x3C, delay=0)
    program.std(reg)
    program.op(ALU, ADD, 2, 0, reg, (reg, sources[0], 0), emask=0x81)
    program.load(reg, random_value(rng), emask=0x42, delay=0)
    program.std(reg)
    for emask in (0x01, 0x02, 0x0C, 0x30, 0xC0, 0x11):
        program.op(rng.choice((ALU, MUL, DOT)), rng.randrange(16), rng.randrange(3), 1, reg,
                   (sources[0], sources[1], reg), emask)
        program.std(reg)
    for emask in (0x80, 0x7F, 0x0F):
        program.load(reg, random_value(rng), emask=emask, delay=2)
        program.op(ALU, XOR, 2, 0, other, (reg, sources[1], 0))
        program.std(other)
    for delay in (0, 1, 4, 12):
        program.load(pair[0], random_value(rng), delay=delay, gap=6)
        program.op(ALU, ADD, 0, 0, pair[1], (pair[0], sources[0], 0))
        program.op(MUL, 1, 1, 1, pair[2], (pair[0], pair[0], 0))
        program.std(pair[0])
        program.std(pair[1])
        program.std(pair[2])


def gen_mixed(seed):
    rng = random.Random(1000 + seed)
    program = Program(f"mixed_{seed}")
    regs = sorted(rng.sample(range(NUM_REGS), 40))
    program.segment()
    init_registers(program, rng, regs)
    random_traffic(program, rng, regs, 700)
    program.segment(fresh=False)
    spare = [r for r in range(NUM_REGS) if r not in regs]
    base = next(r for r in spare if all(r + i in spare for i in range(5)))
    reuse_cases(program, rng, base, (regs[0], regs[1]))
    random_traffic(program, rng, regs, 150)

    # Load buffer filled behind a blocked head, then traffic on the new contents
    program.segment(fresh=False)
    sources = [r for r in regs if r % 2 == 0][:3]
    load_fill_case(program, rng, sources, 120)
    regs = sorted(set(regs) | set(range(1, NUM_REGS, 2)))
    program.segment(fresh=False)
    random_traffic(program, rng, [r for r in regs if program.defined(r)], 300)
    for reg in regs[::3]:
        program.std(reg)
    return program


def queue_full_case(program, rng):
    """Operations that wait on a slow load fill the queue while a second load destination is
    accepted and its data written."""
    slow, quick = 40, 41
    program.load(slow, random_value(rng), delay=80)
    dsts = [r for r in range(50, 110) if r not in (slow, quick)]
    for i in range(30):
        program.op(ALU, rng.randrange(16), rng.randrange(3), rng.randrange(2), dsts[i], (slow, 20, 21))
    for reg in range(113, 127, 2):
        program.load(reg, random_value(rng), delay=RANDOM_DELAY)
    program.load(quick, random_value(rng), delay=0, after_ops=program.segments[-1]["op_first"] + QUEUE_DEPTH)
    for i in range(30, 40):
        program.op(ALU, ADD, 2, 0, dsts[i], (quick, dsts[i - 30], 21))
    for i in range(40):
        program.std(dsts[i])
    for reg in range(113, 127, 2):
        program.std(reg)


def load_fill_case(program, rng, sources=(20, 22, 24), count=150):
    """A continuous DOT stream on the even bus keeps an even-register load at the head of the
    buffer, so the odd-register loads behind it fill the buffer."""
    evens = [r for r in range(0, NUM_REGS, 2) if r not in sources]
    head = evens[0]
    dsts = evens[-34:]
    first = len(program.ops)
    for i in range(4):
        program.op(DOT, 0, 0, i & 1, dsts[i], sources)
    program.load(head, random_value(rng), delay=0, gap=2, after_ops=first + 4)
    odd = [r for r in range(1, NUM_REGS, 2)]
    for reg in odd:
        program.load(reg, random_value(rng), delay=0)
    for i in range(4, count):
        program.op(DOT, 0, 0, i & 1, dsts[i % len(dsts)], sources)
    program.std(head)
    for reg in odd[::7]:
        program.std(reg)
    for reg in dsts:
        program.std(reg)


def claim_case(program, rng, count=160):
    """ALU operations and loads that all want slot 8 of the even bus: the load writer may not
    claim twice running when its claim blocked the oldest operation."""
    sources = (1, 3, 5)
    alu_pool = list(range(64, 128, 2))
    load_pool = list(range(0, 64, 2))
    init_registers(program, rng, sources, delay=0)
    program.segment(fresh=False, mode=MODE_WINDOW)
    for i in range(count):
        program.op(ALU, rng.randrange(16), rng.randrange(3), rng.randrange(2), alu_pool[i % len(alu_pool)],
                   (sources[i % 3], sources[(i + 1) % 3], sources[(i + 2) % 3]))
        program.load(load_pool[i % len(load_pool)], random_value(rng), delay=0)
    for reg in alu_pool[:8] + load_pool[:8]:
        program.std(reg)


def slot_wait_case(program, rng):
    """A dot product and a multiply for the even bus woken in one cycle, with the multiply in the
    last queue entry but one. Picked a cycle after the dot product, it would write back in the
    same cycle, so it must wait one more. The dot product's register, the last tag of the idle
    even bus, is then loaded again, and a read of it must wait for the load data."""
    slow, quick = 41, 43
    blocked = list(range(81, 123, 2))
    dot_dst, mul_dst = 100, 102
    program.load(slow, random_value(rng), delay=100)
    program.load(quick, random_value(rng), delay=40)
    for dst in blocked:
        program.op(ALU, ADD, 2, 0, dst, (slow, 20, 0))
    program.op(DOT, 0, 0, 1, dot_dst, (quick, 21, 22))
    program.op(MUL, 1, 1, 1, mul_dst, (quick, 24, 0))
    for reg in [dot_dst, mul_dst] + blocked[::4]:
        program.std(reg)
    program.segment(fresh=False)
    program.load(dot_dst, random_value(rng), emask=0x3C, delay=30)
    program.std(dot_dst, gap=3)


def gen_queue_full(seed=1):
    rng = random.Random(2500 + seed)
    program = Program("queue_full")
    program.segment()
    init_registers(program, rng, [20, 21, 22, 24], delay=0)
    program.segment(fresh=False)
    queue_full_case(program, rng)
    program.segment(fresh=False)
    load_fill_case(program, rng)
    program.segment(fresh=False)
    claim_case(program, rng)
    program.segment(fresh=False)
    slot_wait_case(program, random.Random(2600 + seed))
    return program


def gen_reset_core(seed=1):
    """Traffic cut by core resets, then dot products each in flight at a different stage when
    the core enters reset, with ALU operations for the same bus dispatched in the first cycle
    after it. Registers with no write in flight keep their contents through the reset."""
    rng = random.Random(3000 + seed)
    program = Program("reset_core")
    regs = sorted(rng.sample(range(NUM_REGS), 32))

    # Reset leaves every register ready, so reads of never-written registers are picked
    program.segment(mode=MODE_PLAIN)
    for reg in range(NUM_REGS):
        program.std(reg)
    for _ in range(3):
        program.segment(mode=MODE_CUT)
        init_registers(program, rng, regs)
        random_traffic(program, rng, regs, 200, gaps=(0, 0, 1))
    for offset in range(12):
        # The cut destination is read before it is written again, so its
        # ready bit must have been set by the reset. Its copies may differ,
        # so nothing that reads it is checked.
        dst = 120 + offset % 8
        alu_dst = 10 + dst % 2
        program.segment(mode=MODE_PLAIN)
        init_registers(program, rng, [4, 5, 6, 7], delay=0)
        program.segment(fresh=False, mode=MODE_DOT_CUT + offset)
        program.op(DOT, 0, 0, 1, dst, (4, 5, 6))
        program.segment(fresh=False, mode=MODE_PLAIN)
        program.cluster.regs[dst] = [None] * ELEMS
        program.op(ALU, ADD, 2, 0, alu_dst, (4, 5, 0))
        program.op(ALU, XOR, 0, 0, 12, (6, 7, 0))
        program.std(dst)
        program.op(ALU, MOV, 2, 0, dst, (7, 0, 0), emask=0x0F)
        for reg in (alu_dst, 12, 4, 5, 6, 7, dst):
            program.std(reg)
    program.segment(mode=MODE_PLAIN)
    init_registers(program, rng, regs)
    random_traffic(program, rng, regs, 150)
    for reg in regs:
        program.std(reg)
    return program


def gen_traffic(name, seed, count):
    rng = random.Random(4000 + seed + len(name))
    program = Program(name)
    regs = sorted(rng.sample(range(NUM_REGS), 32))
    program.segment()
    init_registers(program, rng, regs)
    random_traffic(program, rng, regs, count)
    for reg in regs:
        program.std(reg)
    return program


def gen_registers(seed=1):
    """Traffic for the counters, and a queue held busy by a slow load for the STATUS bits."""
    program = gen_traffic("registers", seed, 150)
    rng = random.Random(4100 + seed)
    program.segment(fresh=False)
    program.load(100, random_value(rng), delay=120)
    for i in range(10):
        program.op(ALU, ADD, 2, 0, 101 + i, (100, 100, 0))
    for i in range(10):
        program.std(101 + i)

    # Independent ALU operations, one picked in every cycle, for the counter clears
    program.segment(fresh=False)
    sources = [reg for reg in range(NUM_REGS) if program.defined(reg)][:3]
    dsts = [reg for reg in range(NUM_REGS) if reg not in sources][:48]
    for i in range(240):
        program.op(ALU, rng.randrange(16), rng.randrange(3), rng.randrange(2), dsts[i % len(dsts)],
                   (sources[i % 3], sources[(i + 1) % 3], sources[(i + 2) % 3]))
    for reg in dsts[::6]:
        program.std(reg)

    # A lone STD and a lone ALU operation, which the bench repeats
    spare = next(reg for reg in range(NUM_REGS) if reg not in sources and reg not in dsts)
    program.segment(fresh=False)
    program.std(sources[0])
    program.segment(fresh=False)
    program.op(ALU, ADD, 2, 0, spare, (sources[0], sources[1], 0))
    return program


def gen_after_mbist(name, seed, runs, busy=False, lone_std=False):
    """One traffic segment before the first MBIST run and one after each. With busy, the segment
    after the first run is followed by one that holds the queue busy on a slow load. With
    lone_std, a last segment holds one STD, whose data is not checked because the bench may
    run MBIST around it."""
    rng = random.Random(5000 + seed + len(name))
    program = Program(name)
    for run in range(runs + 1):
        program.segment()
        regs = sorted(rng.sample(range(NUM_REGS), 16))
        if run > 0:
            # MBIST leaves every register ready, so this is picked at once
            # and its result does not depend on the undefined contents
            program.op(ALU, XOR, 2, 0, regs[0], (regs[1], regs[1], 0))
            program.std(regs[0])
        init_registers(program, rng, regs)
        random_traffic(program, rng, regs, 60)
        for reg in regs:
            program.std(reg)
        if busy and run == 1:
            program.segment(fresh=False)
            program.load(regs[0], random_value(rng), delay=150)
            for i in range(1, 9):
                program.op(ALU, ADD, 2, 0, regs[i], (regs[0], regs[0], 0))
            for i in range(9):
                program.std(regs[i])
    if lone_std:
        program.segment()
        program.std(0)
    return program


def all_programs():
    return [gen_full_load(), gen_idle(), gen_partial_load(), gen_bypass(), gen_mixed(1), gen_mixed(2),
            gen_queue_full(), gen_reset_core(), gen_traffic("reset_reg", 1, 700), gen_registers(),
            gen_after_mbist("mbist", 1, 3, busy=True, lone_std=True), gen_after_mbist("reset_tap", 1, 2)]

# ===========================================================================
# Counters and snapshot
# ===========================================================================

ID_VALUE = 0x7C0A0101
IDCODE = 0x27C0A001


class Counters:
    """CYCLES, IDLE_CYCLES and ISSUED with their snapshot, one clk edge at a
    time. A register-port write that takes effect at reg_clk edge W reaches
    the core as a pulse seen at the next two clk edges, and only the first
    of them acts. CNT_EN changes at W itself."""

    def __init__(self):
        self.count = [0, 0, 0]
        self.snap = [0, 0, 0]
        self.cnt_en = 1
        self.pending = []

    def write_ctrl(self, value):
        """CTRL write at edge W: CNT_EN now, SNAP at the next clk edge."""
        self.cnt_en = (value >> 1) & 1
        if value & 4:
            self.pending.append("snap")

    def write_counter(self, index):
        self.pending.append(index)

    def edge(self, idle=True, picked=False):
        """One clk edge. Copies and clears see the contents before the edge."""
        actions, self.pending = self.pending, []
        before = list(self.count)
        increments = (self.cnt_en, self.cnt_en and idle, self.cnt_en and picked)
        self.count = [(value + int(bool(inc))) & WORD for value, inc in zip(before, increments)]
        for action in actions:
            if action == "snap":
                self.snap = before
            else:
                self.count[action] = 0

    def reset(self):
        self.count = [0, 0, 0]
        self.snap = [0, 0, 0]
        self.pending = []


def counter_checks():
    """Outcomes of interface sections 5.1 and 8.1, from the model."""
    failed = []
    counters = Counters()

    # CNT_EN cleared with SNAP: the counters stop at the copied values
    for _ in range(10):
        counters.edge()
    counters.write_ctrl(0x4)
    for _ in range(5):
        counters.edge()
    if counters.snap != counters.count or counters.count[0] != 10:
        failed.append("snap with CNT_EN cleared")

    # Clear, then SNAP n reg_clk cycles later: 2n - 1 counts in the copy
    counters = Counters()
    for n in (3, 4, 7):
        counters.write_counter(0)
        counters.edge()
        counters.edge()
        for _ in range(2 * (n - 1)):
            counters.edge()
        counters.write_ctrl(0x6)
        counters.edge()
        if counters.snap[0] != 2 * n - 1:
            failed.append(f"clear then snap after {n} cycles")

    # Wrap at the copy edge: the copy holds 0xFFFFFFFF
    counters = Counters()
    counters.count[0] = WORD
    counters.write_ctrl(0x6)
    counters.edge()
    if counters.snap[0] != WORD or counters.count[0] != 0:
        failed.append("snap at a wrap")
    return failed


# ===========================================================================
# Self-test
# ===========================================================================


def self_test():
    checks = [
        (alu_element(ADDS, 0, 1, 0x7F, 0x01, 0), 0x7F),
        (alu_element(ADDS, 0, 1, 0x80, 0xFF, 0), 0x80),
        (alu_element(ADDS, 0, 0, 0xFF, 0x01, 0), 0xFF),
        (alu_element(SUBS, 0, 0, 0x00, 0x01, 0), 0x00),
        (alu_element(SUBS, 1, 1, 0x8000, 0x0001, 0), 0x8000),
        (alu_element(ADD, 2, 0, 0xFFFFFFFF, 1, 0) & WORD, 0),
        (alu_element(CMPGT, 0, 1, 0x01, 0xFF, 0), 0xFF),
        (alu_element(CMPGT, 0, 0, 0x01, 0xFF, 0), 0x00),
        (alu_element(MIN, 1, 1, 0xFFFF, 0x0001, 0), 0xFFFF),
        (alu_element(MAX, 1, 0, 0xFFFF, 0x0001, 0), 0xFFFF),
        (alu_element(ABS, 0, 1, 0x80, 0, 0), 0x80),
        (alu_element(ABS, 0, 1, 0xFF, 0, 0), 0x01),
        (alu_element(ABS, 0, 0, 0xFF, 0, 0), 0xFF),
        (alu_element(AVG, 0, 0, 0xFF, 0xFF, 0), 0xFF),
        (alu_element(AVG, 0, 1, 0x80, 0x80, 0), 0x80),
        (alu_element(AVG, 0, 1, 0xFF, 0x00, 0), 0x00),
        (alu_element(AVG, 0, 1, 0x7F, 0x80, 0), 0x00),
        (alu_element(SEL, 2, 0, 0xAAAA5555, 0x0F0F0F0F, 0xFFFF0000), 0xAAAA0F0F),
        (mul_element(0, 0, 0, 0xFF, 0xFF), 0x01),
        (mul_element(1, 0, 0, 0xFF, 0xFF), 0xFE),
        (mul_element(1, 0, 1, 0xFF, 0xFF), 0x00),
        (mul_element(1, 1, 1, 0x8000, 0x8000), 0x4000),
        (mul_element(1, 3, 0, 0xFFFF, 0xFFFF), 0xFFFE),
        (dot_element(1, 0x80808080, 0x80808080, 0), 0x10000),
        (dot_element(0, 0xFFFFFFFF, 0xFFFFFFFF, 5), 4 * 0xFE01 + 5),
        (dot_element(1, 0xFFFFFFFF, 0x01010101, 0), 0xFFFFFFFC),
    ]
    failed = [(i, got, want) for i, (got, want) in enumerate(checks) if got != want]
    for i, got, want in failed:
        print(f"check {i}: got {got:#x}, expected {want:#x}")

    # Full load keeps both buses busy in 31 of every 32 bus-cycles
    program = gen_full_load(window=256)
    figure = program.info["busy_per_32_x100"]
    if figure != 3100:
        print(f"full-load schedule: {figure / 100} of 32 bus-cycles busy, expected 31")
        failed.append(figure)

    # Masked writes keep the other elements
    cluster = Cluster()
    cluster.load(1, 0xFF, value_of(range(1, 9)))
    cluster.load(1, 0x0F, 0)
    if cluster.store(1) != (value_of([0, 0, 0, 0, 5, 6, 7, 8]), 0xFF):
        print("masked load merge")
        failed.append("merge")
    for name in counter_checks():
        print(f"counters: {name}")
        failed.append(name)
    print("model self-test", "failed" if failed else "passed")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Reference model and test-case generator")
    parser.add_argument("--cases", type=Path, help="write the generated test cases to this folder")
    parser.add_argument("--check", action="store_true", help="run the model's self-test")
    args = parser.parse_args()
    ok = True
    if args.check:
        ok = self_test()
    if args.cases:
        for program in all_programs():
            program.write(args.cases)
            print(f"{program.name}: {len(program.ops)} operations, {len(program.loads)} loads, "
                  f"{len(program.expect)} stores, {len(program.segments)} segments")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
