"""Writes tests/cases from the model: every case's programs, ring script and expected results."""

import argparse
import os
import random
import sys
from fractions import Fraction

import asm
import fp32
import kernels
import testcase
import vpu
from testcase import (Case, VRESET_AFTER_L2_REQUESTS, VRESET_AFTER_PAYLOAD, VRESET_NOW,
                      VRESET_SPANNING_PAYLOAD, VRESET_VCLK_AFTER_PAYLOAD)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

INTEGER_EDGES = [0, 1, 2, 31, 32, 33, 0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFFFFFF, 0xFFFFFFFE,
                 0x0000FFFF, 0xFFFF0000, 0x55555555, 0xAAAAAAAA, 0x00010000]
FLOAT_EDGES = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x00800000, 0x80800000,
               0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFC00123,
               0x3F800000, 0xBF800000, 0x3F800001, 0x33800000, 0x33C00000, 0x4B800000, 0x5F000000,
               0x1F000000, 0x00400000, 0x3F7FFFFF]

# Pairs that exercise rounding ties, cancellation, overflow and underflow
FLOAT_PAIRS = [(0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0xBF800000),
               (0x7F7FFFFF, 0x7F7FFFFF), (0x00800000, 0x80000001), (0x00000001, 0x3F000000),
               (0x00000003, 0x3F000000), (0x7F800000, 0xFF800000), (0x7F800000, 0x00000000),
               (0x80000000, 0x80000000), (0x80000000, 0x00000000), (0x5F800000, 0x5F800000),
               (0x1F800000, 0x1F800000), (0x3FFFFFFF, 0x3FFFFFFF), (0x7FC00000, 0x3F800000),
               (0x3F800000, 0x7FA00000)]

INTEGER_FORMS = (
    [(name, form) for name in ("vadd", "vand", "vor", "vxor", "vsll", "vsrl", "vsra") for form in "vxi"]
    + [(name, form) for name in ("vsub", "vmin", "vminu", "vmax", "vmaxu") for form in "vx"]
    + [("vrsub", "x"), ("vrsub", "i")]
    + [(name, form) for name in ("vmul", "vmulh", "vmulhu", "vmulhsu", "vmacc", "vnmsac") for form in "vx"]
    + [("vmv.v", "v"), ("vmv.v", "x"), ("vmv.v", "i")])

FLOAT_FORMS = (
    [(name, form) for name in ("vfadd", "vfsub", "vfmul", "vfmacc", "vfnmacc", "vfmsac", "vfnmsac",
                               "vfmin", "vfmax", "vfsgnj", "vfsgnjn", "vfsgnjx") for form in "vf"]
    + [("vfrsub", "f"), ("vfmv.v", "f")])

UNSIGNED_IMMEDIATE = {"vsll", "vsrl", "vsra"}
ACCUMULATE = {"vmacc", "vnmsac", "vfmacc", "vfnmacc", "vfmsac", "vfnmsac"}

REGION = 4096
LINES_PER_THREAD = 1024
INPUTS = 4

# Tenths of a cycle per beat, and cycles more, that a lone fill or drain may take at the L2 port.
# A drain has one assembly buffer, read from its bank pair in one cycle and sent in the next, so it
# runs at two cycles per beat.
FILL_TENTHS_PER_BEAT = 16
DRAIN_TENTHS_PER_BEAT = 21
DMA_LATENCY = 40


def integer_value(generator):
    if generator.random() < 0.35:
        return generator.choice(INTEGER_EDGES)
    return generator.getrandbits(32)


def float_value(generator):
    pick = generator.random()
    if pick < 0.3:
        return generator.choice(FLOAT_EDGES)
    if pick < 0.5:
        exponent = generator.choice([0, 1, 2, 100, 126, 127, 128, 150, 253, 254])
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    return fp32.from_float(generator.uniform(-4.0, 4.0))


def instruction_text(name, form, vd, vs2, vs1):
    """Assembly for one form; operand order follows the RVV mnemonics."""
    if name in ("vmv.v", "vfmv.v"):
        operand = {"v": f"v{vs1}", "x": "a0", "i": "{imm}", "f": "fa0"}[form]
        return f"{name}.{form} v{vd}, {operand}"
    suffix = {"v": "vv", "x": "vx", "i": "vi", "f": "vf"}[form]
    scalar = {"v": f"v{vs1}", "x": "a0", "i": "{imm}", "f": "fa0"}[form]
    if name in ACCUMULATE:
        return f"{name}.{suffix} v{vd}, {scalar}, v{vs2}"
    return f"{name}.{suffix} v{vd}, v{vs2}, {scalar}"


class Plan:
    """Per-thread vector memory regions and L2 lines, and the common fill, drain and dump steps."""

    def __init__(self, case, bases=None):
        self.case = case
        self.bases = bases or [thread * REGION for thread in range(vpu.THREADS)]
        self.l2_next = [LINES_PER_THREAD * thread for thread in range(vpu.THREADS)]
        if bases is None:
            for thread in range(vpu.THREADS):
                case.region(thread, thread * REGION, REGION)

    def base(self, thread):
        return self.bases[thread]

    def l2_alloc(self, thread, lines):
        offset = self.l2_next[thread]
        self.l2_next[thread] += lines
        if self.l2_next[thread] > LINES_PER_THREAD * (thread + 1):
            raise vpu.ModelError(f"thread {thread} runs out of L2 lines")
        return offset

    def fill(self, items):
        """items: {thread: (vmem address, words)}. Fills every channel at once, then one mark."""
        ring = self.case.ring
        for thread, (address, words) in items.items():
            lines = (len(words) + 3) // 4
            offset = self.l2_alloc(thread, lines)
            self.case.l2_words(offset, words)
            ring.dma(thread, False, self.case.l2_line_address(offset), address, lines, wait=False)
        for thread in items:
            ring.poll_done(thread)
        mark = ring.mark()
        for thread in items:
            self.case.thread(thread).wait_mark(mark)
        return mark

    def drain(self, items, check=True):
        """items: {thread: (vmem address, bytes)} drained after each thread's next post."""
        ring = self.case.ring
        offsets = {}
        for thread, (address, size) in items.items():
            post = self.case.thread(thread).post(done=False)
            ring.wait_post(thread, post)
            offsets[thread] = self.l2_alloc(thread, size // 16)
            ring.dma(thread, True, self.case.l2_line_address(offsets[thread]), address, size // 16,
                     wait=False)
        for thread, (address, size) in items.items():
            ring.poll_done(thread)
            if check:
                ring.check_l2(offsets[thread], size // 16)
        mark = ring.mark()
        for thread in items:
            self.case.thread(thread).wait_mark(mark)
        return mark

    def dump(self, registers, area, size):
        """Store the listed registers of each thread and drain them, a round per area's worth."""
        per_round = size // 256
        rounds = max((len(regs) + per_round - 1) // per_round for regs in registers.values())
        for round_index in range(rounds):
            items = {}
            for thread, regs in registers.items():
                chunk = regs[round_index * per_round:(round_index + 1) * per_round]
                if not chunk:
                    continue
                program = self.case.thread(thread)
                program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
                for index, register in enumerate(chunk):
                    program.asm(f"vse32.v v{register}, (a0)", a0=area[thread] + 256 * index)
                items[thread] = (area[thread], 256 * len(chunk))
            if items:
                self.drain(items, check=round_index == 0)


def stalls(case, generator, in_gap=(5, 30), out_stall=(5, 30), burst=4):
    for thread in range(vpu.THREADS):
        case.thread(thread).knobs(generator.randint(*in_gap), generator.randint(*out_stall), burst)


# Instruction classes

def isa_case(name, forms, values, seed):
    case = Case(name, seed=seed)
    case.description = "every form of the class against the model, at full and short vl"
    generator = case.random
    plan = Plan(case)
    stalls(case, generator, in_gap=(0, 15), out_stall=(0, 15))
    case.ring.knobs(10, 10, 3)

    inputs = {}
    for thread in range(vpu.THREADS):
        words = []
        for register in range(INPUTS):
            if values is float_value and register < 2:
                pairs = FLOAT_PAIRS * 4
                words += [pair[register] for pair in pairs[:32]] + [values(generator) for _ in range(32)]
            else:
                words += [values(generator) for _ in range(64)]
        inputs[thread] = (plan.base(thread), words)
    plan.fill(inputs)

    destinations = {thread: [] for thread in range(vpu.THREADS)}
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for register in range(INPUTS):
            program.asm(f"vle32.v v{register}, (a0)", a0=plan.base(thread) + 256 * register)

    # Every form twice, once at vl 64 and once at a short vl over a known background
    jobs = [(form, full) for form in forms for full in (True, False)]
    generator.shuffle(jobs)
    next_register = {thread: INPUTS for thread in range(vpu.THREADS)}
    for index, ((name, form), full) in enumerate(jobs):
        thread = index % vpu.THREADS
        program = case.thread(thread)
        vd = next_register[thread]
        next_register[thread] += 1
        if vd > 31:
            raise vpu.ModelError("too many forms for one thread")
        destinations[thread].append(vd)
        vs2 = generator.randint(0, INPUTS - 1)
        vs1 = generator.randint(0, INPUTS - 1)
        text = instruction_text(name, form, vd, vs2, vs1)
        immediate = generator.randint(0, 31) if name in UNSIGNED_IMMEDIATE else generator.randint(-16, 15)
        text = text.replace("{imm}", str(immediate))
        if not full or name in ACCUMULATE:
            program.asm(f"vmv.v.v v{vd}, v{generator.randint(0, INPUTS - 1)}")
        if not full:
            program.asm("vsetvli t0, a0, e32, m1, tu, mu", a0=generator.choice([0, 1, 3, 17, 33, 63]))
        scalar = {"a0": integer_value(generator), "fa0": float_value(generator)}
        program.asm(text, **scalar)
        if not full:
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)

    # Moves to the core: element 0, sign extension, NaN boxing, and vl 0
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        for register in generator.sample(destinations[thread], 3):
            program.asm(f"vmv.x.s a0, v{register}")
            program.asm(f"vfmv.f.s fa0, v{register}")
        program.asm("vsetivli t0, 0, e32, m1, ta, ma")
        program.asm("vmv.x.s a0, v1")
        program.asm("vfmv.f.s fa0, v2")

    plan.dump(destinations, {thread: plan.base(thread) + 1024 for thread in range(vpu.THREADS)}, 3072)
    return case


def config_case(seed):
    case = Case("isa_config", seed=seed, l2_base=0x5A3C1F800)
    case.description = "vset* forms, vill, dropped encodings and the sticky illegal bits"
    generator = case.random
    plan = Plan(case)
    stalls(case, generator)
    ring = case.ring

    inputs = {thread: (plan.base(thread), [integer_value(generator) for _ in range(128)])
              for thread in range(vpu.THREADS)}
    plan.fill(inputs)
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vle32.v v1, (a0)", a0=plan.base(thread))
        program.asm("vle32.v v2, (a0)", a0=plan.base(thread) + 256)
        program.asm("vmv.v.i v3, 5")
        program.asm("vmv.v.i v4, -3")

    # Thread 0: every way of setting vl
    program = case.thread(0)
    for avl in (0, 1, 17, 63, 64, 128, 1000, 0xFFFFFFFF):
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=avl)
    program.asm("vsetvli t0, a0, e32, m1, tu, mu", a0=9)
    program.asm("vsetvli x0, x0, e32, m1, ta, ma")
    program.asm("vsetvli t1, x0, e32, m1, ta, ma")
    for uimm in (0, 1, 5, 31):
        program.asm(f"vsetivli t0, {uimm}, e32, m1, ta, ma")
    program.asm("vsetvl t0, a0, a1", a0=40, a1=0x10)
    program.asm("vsetvl t0, a0, a1", a0=40, a1=0xD0)
    program.asm("vsetvl t0, x0, a1", a1=0x10)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=20)
    program.asm("vadd.vi v5, v1, 7")
    program.asm("vsetvli x0, x0, e32, m1, ta, ma")
    program.asm("vsub.vv v5, v2, v1")
    program.settle()

    # Thread 1: vtypes that set vill, then instructions under vill
    program = case.thread(1)
    for vtype in (0x08, 0x11, 0x17, 0x18, 0x110, 0x80000010, 0x200):
        program.asm("vsetvl t0, a0, a1", a0=64, a1=vtype)
        program.asm("vadd.vv v5, v1, v2")
        program.asm("vmv.x.s a0, v1")
        program.asm("vfmv.f.s fa0, v1")
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vmv.x.s a0, v1")
    program.asm("vmv.v.i v6, -7")
    program.asm("vse32.v v3, (a0)", a0=plan.base(1) + 1024)
    program.asm("vsetvli t0, a0, e16, m1, ta, ma", a0=64)
    program.asm("vsetvli x0, x0, e32, m1, ta, ma")
    program.asm("vse32.v v1, (a0)", a0=plan.base(1) + 1024)
    program.asm("vle32.v v6, (a0)", a0=plan.base(1))
    program.asm("vsetvli t0, a0, e32, m2, ta, ma", a0=64)
    program.asm("vsetivli t0, 3, e32, m1, ta, ma")
    program.settle()

    # Thread 2: encodings outside the supported set are dropped without effect
    program = case.thread(2)
    target = plan.base(2) + 1024
    program.asm("vse32.v v3, (a0)", a0=target)
    values = dict(a0=target, a1=4, a2=0)
    dropped = ["vadd.vv v4, v1, v2, v0.t", "vle8.v v4, (a0)", "vle32ff.v v4, (a0)",
               "vse32.v v1, (a0), v0.t", "vdiv.vv v4, v1, v2", "vfdiv.vf v4, v1, fa0",
               "vsaddu.vi v4, v1, 3", "vslideup.vx v4, v1, a1", "vredsum.vv v4, v1, v2",
               "vsoxei32.v v1, (a0), v2", "vle16.v v4, (a0)", "vse8.v v1, (a0)"]
    for text in dropped:
        program.asm(text, fa0=0.5, **values)
    program.raw(0x00000013, 0, "addi x0, x0, 0")
    program.raw(0x5E808257, 0, "vmv.v.v v4, v1 with vs2 = v8 (reserved)")
    program.raw((1 << 29) | (0b110 << 12) | (4 << 7) | (10 << 15) | 0x07 | (1 << 25), target,
                "vlseg2e32.v v4, (a0)")
    program.raw((0b01000 << 20) | (1 << 25) | (0b110 << 12) | (4 << 7) | (10 << 15) | 0x07, target,
                "vl1re32.v v4, (a0)")
    program.settle()

    # Thread 3: moves to the core at vl 0, sign extension and NaN boxing
    program = case.thread(3)
    program.asm("vmv.v.x v7, a0", a0=0x80000001)
    program.asm("vfmv.v.f v8, fa0", fa0=0x7F800001)
    program.asm("vsetivli t0, 0, e32, m1, ta, ma")
    program.asm("vmv.v.i v7, 1")
    program.asm("vmv.x.s a0, v7")
    program.asm("vfmv.f.s fa0, v8")
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vmv.x.s a0, v4")
    program.asm("vmv.x.s a0, v3")
    program.settle()

    # Every decoder sees OPMVV and OPFVV forms whose vs1 field is 0, like vmv.x.s and vfmv.f.s.
    # None of them returns a result.
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.asm("vxor.vx v0, v1, a0", a0=generator.getrandbits(32))
        program.asm("vmul.vv v9, v1, v0")
        program.asm("vmacc.vv v10, v0, v2")
        program.asm("vmulhsu.vv v11, v2, v0")
        program.asm("vfadd.vv v12, v1, v0")
        program.asm("vfmacc.vv v13, v0, v2")
        program.asm("vfsgnjx.vv v14, v2, v0")
        program.asm("vredsum.vv v15, v1, v0")
        program.raw(asm.op_v(0b000001, 1, 2, 0, asm.OPFVV, 15), 0, "vfredusum.vs v15, v2, v0")
        program.settle()

    # Status: read once every thread has settled, then clear it
    posts = {thread: case.thread(thread).post_count for thread in range(vpu.THREADS)}
    for thread, post in posts.items():
        ring.wait_post(thread, post)
    ring.read(vpu.REG_STATUS, expect=0b1111, mask=0xF)
    ring.write(vpu.REG_STATUS, 0x000F)
    ring.read(vpu.REG_STATUS, expect=0, mask=0xF)
    mark = ring.mark()
    for thread in range(vpu.THREADS):
        case.thread(thread).wait_mark(mark)

    # An illegal instruction sets the bit again, and only for its thread
    case.thread(3).raw(0x00000013, 0, "addi x0, x0, 0")
    post = case.thread(3).settle()
    ring.wait_post(3, post)
    ring.read(vpu.REG_STATUS, expect=0b1000, mask=0xF)
    ring.write(vpu.REG_STATUS, 0x0008)
    mark = ring.mark()
    case.thread(3).wait_mark(mark)

    half = REGION // 2
    moved = list(range(9, 15))
    plan.dump({0: [5] + moved, 1: [5, 6] + moved, 2: [4] + moved, 3: [7, 8] + moved},
              {thread: plan.base(thread) + half for thread in range(vpu.THREADS)}, half)
    plan.drain({2: (plan.base(2) + 1024, 256), 1: (plan.base(1) + 1024, 256)})
    return case


def exact_float(value):
    """FP32 bits of a value that FP32 holds exactly."""
    bits = fp32.round_fraction(value)
    if fp32.to_fraction(bits) != value:
        raise vpu.ModelError(f"{value} is not an FP32 value")
    return bits


def normalize_case(seed):
    """FP32 results whose leading one lies at every depth below the operands.

    The FMA normalizes its sum by the number of leading zeros, so each depth takes another
    shift. A product with a subnormal factor has its leading one where the factor has it, 23
    places deep at most. A cancellation (1 + p)(1 + q) - (1 + p + q) leaves p q exactly, 2 to 46
    places below the operands, and p q is one bit or two adjacent ones. A sum of two normals whose
    exponents differ by 0 to 31 puts the leading one above the product's place, and products that
    fall below the normal range stop the shift where the exponent reaches its minimum. Nearly
    every depth comes with the next bit 0 and with 1, and the model gives the results.
    """
    case = Case("isa_normalize", seed=seed)
    case.description = "FP32 results whose leading one lies at every depth below the operands"
    generator = case.random
    plan = Plan(case)

    def random_sign(bits):
        return bits | (generator.getrandbits(1) << 31)

    # Products with a subnormal factor
    scale = exact_float(Fraction(2) ** 60)
    factors, subnormals = [], []
    for position in range(23):
        for following in ((0, 1) if position > 0 else (0,)):
            below = generator.getrandbits(position - 1) if position > 1 else 0
            factors.append(random_sign(scale))
            subnormals.append(random_sign((1 << position) | (following << max(position - 1, 0)) | below))
    while len(factors) < 64:
        factors.append(random_sign(scale | generator.getrandbits(23)))
        subnormals.append(random_sign(generator.getrandbits(23)))

    # Cancellations at depth 2 to 46
    depths = []
    for depth in range(2, 47):
        for following in (0, 1):
            first = max(1, depth - 23)
            if first + following <= 23:
                depths.append((first, depth - first, following))
    while len(depths) < 128:
        depths.append((generator.randint(1, 22), generator.randint(1, 23), generator.getrandbits(1)))
    left, right, addends = [], [], []
    for first, second, following in depths:
        p = Fraction(1, 2 ** first) + (Fraction(1, 2 ** (first + 1)) if following else 0)
        q = Fraction(1, 2 ** second)
        weight = Fraction(2) ** generator.randint(-20, 20) * (-1 if generator.getrandbits(1) else 1)
        left.append(exact_float((1 + p) * weight))
        right.append(exact_float(1 + q))
        addends.append(exact_float(-(1 + p + q) * weight))

    # Sums and differences of two normals, exponents 0 to 31 apart
    larger, smaller = [], []
    for distance in range(32):
        for following in (0, 1):
            exponent = generator.randint(100, 150)
            sign = generator.getrandbits(1)
            subtract = generator.getrandbits(1)
            larger.append((sign << 31) | (exponent << 23) | (following << 22) | generator.getrandbits(22))
            smaller.append(((sign ^ subtract) << 31) | ((exponent - distance) << 23) | generator.getrandbits(23))

    # Products below the normal range, biased exponents summing to 127 down to 101
    tiny_left, tiny_right = [], []
    for index in range(64):
        total = 127 - index % 27
        exponent = generator.randint(1, total - 1)
        tiny_left.append(random_sign((exponent << 23) | generator.getrandbits(23)))
        tiny_right.append(random_sign(((total - exponent) << 23) | generator.getrandbits(23)))

    # One thread per group of operations
    jobs = {0: [("vfmul.vv", [factors, subnormals]), ("vfmul.vv", [tiny_left, tiny_right])],
            1: [("vfmacc.vv", [left[:64], right[:64], addends[:64]])],
            2: [("vfmacc.vv", [left[64:128], right[64:128], addends[64:128]])],
            3: [("vfadd.vv", [smaller, larger])]}
    plan.fill({thread: (plan.base(thread), [word for _, vectors in work for vector in vectors for word in vector])
               for thread, work in jobs.items()})
    destinations = {}
    for thread, work in jobs.items():
        program = case.thread(thread)
        program.knobs(0, 0, 1)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        register = 1
        destinations[thread] = []
        for mnemonic, vectors in work:
            sources = list(range(register, register + len(vectors)))
            for source in sources:
                program.asm(f"vle32.v v{source}, (a0)", a0=plan.base(thread) + 256 * (source - 1))
            register += len(vectors)
            vd = sources[2] if len(sources) == 3 else 16 + len(destinations[thread])
            program.asm(f"{mnemonic} v{vd}, v{sources[0]}, v{sources[1]}")
            destinations[thread].append(vd)

    plan.dump(destinations, {thread: plan.base(thread) + 2048 for thread in range(vpu.THREADS)}, 2048)
    return case


# Vector memory access

def memory_case(seed):
    case = Case("memory_access", seed=seed)
    case.description = "unit-stride, strided (negative, 64-byte multiples) and indexed access"
    generator = case.random
    ring = case.ring
    stalls(case, generator)
    bases = [0x0000, 0x1000, 0x2000, 0x3000]
    case.region(0, 0x0000, 0x0C00)
    case.region(0, 0x3C00, 0x0400)
    case.region(1, 0x1000, 0x1000)
    case.region(2, 0x2000, 0x1000)
    case.region(3, 0x3000, 0x0C00)
    plan = Plan(case, bases)

    # 2 KB of data per thread; words 384 to 447 hold byte offsets for the indexed accesses,
    # with some repeated
    inputs = {}
    for thread, base in enumerate(bases):
        words = [generator.getrandbits(32) for _ in range(512)]
        offsets = [4 * generator.randrange(384) for _ in range(64)]
        for element in (9, 13, 17, 40):
            offsets[element] = offsets[5]
        words[384:448] = offsets
        inputs[thread] = (base, words)
    plan.fill(inputs)

    # Thread 0 also owns the top of the vector memory, filled by a DMA that wraps to address 0
    plan.fill({0: (0x3F80, [generator.getrandbits(32) for _ in range(64)])})

    dumps = {}
    for thread, base in enumerate(bases):
        program = case.thread(thread)
        out = base + 2048
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vle32.v v1, (a0)", a0=base)
        program.asm("vle32.v v2, (a0)", a0=0xDEADC000 + base + 4 * generator.randint(1, 64))
        program.asm("vlse32.v v3, (a0), a1", a0=base + 4, a1=8)
        program.asm("vlse32.v v4, (a0), a1", a0=base + 2044, a1=-4)
        program.asm("vlse32.v v5, (a0), a1", a0=base + 2040, a1=-28)
        program.asm("vlse32.v v7, (a0), a1", a0=base + 4, a1=0)
        program.asm("vlse32.v v8, (a0), a1", a0=base + 8, a1=32)
        program.asm("vsetivli t0, 31, e32, m1, ta, ma")
        program.asm("vlse32.v v6, (a0), a1", a0=base, a1=64)
        program.asm("vlse32.v v9, (a0), a1", a0=base + 2044, a1=-64)
        program.asm("vsetivli t0, 10, e32, m1, ta, ma")
        program.asm("vlse32.v v15, (a0), a1", a0=base + 12, a1=192)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)

        # Indexed loads, both forms, and one at a short vl
        program.asm("vle32.v v10, (a0)", a0=base + 1536)
        program.asm("vluxei32.v v11, (a0), v10", a0=base)
        program.asm("vloxei32.v v12, (a0), v10", a0=0x7FFC0000 + base)
        program.asm("vsetivli t0, 29, e32, m1, ta, ma")
        program.asm("vluxei32.v v13, (a0), v10", a0=base)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)

        # Stores: unit, negative stride, 64-byte stride over earlier stores, indexed with
        # repeated offsets (any of those elements may win)
        program.asm("vse32.v v1, (a0)", a0=out)
        program.asm("vsse32.v v2, (a0), a1", a0=out + 256 + 504, a1=-8)
        program.asm("vsetivli t0, 12, e32, m1, ta, ma")
        program.asm("vsse32.v v3, (a0), a1", a0=out + 4, a1=64)
        program.asm("vsetivli t0, 7, e32, m1, ta, ma")
        program.asm("vsse32.v v5, (a0), a1", a0=out + 12, a1=128)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vsuxei32.v v4, (a0), v10", a0=base)
        dumps[thread] = [1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 13, 15]

    # Unit stride across the top of the vector memory back to address 0
    program = case.thread(0)
    program.asm("vle32.v v14, (a0)", a0=0x3F80)
    program.asm("vadd.vi v14, v14, 1")
    program.asm("vse32.v v14, (a0)", a0=0x3FC0)
    dumps[0].append(14)

    plan.drain({0: (0x0000, 0x0C00), 1: (0x1000, 0x1000), 2: (0x2000, 0x1000), 3: (0x3000, 0x0C00)})
    plan.drain({0: (0x3C00, 0x0400)})
    plan.dump(dumps, {thread: bases[thread] for thread in range(vpu.THREADS)}, 2048)
    return case


# Bank arbitration and the same-row write merge

BANK_TABLES = 0x3000
WAIT_LOADED_ROW = 48
WAIT_LIGHT_ROW = 96
LANE_PAIRINGS = [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))]

# Cycles from a store's last bank access to the first of the next memory instruction, which
# waits for the store's completion at the top
STORE_TURNAROUND = 20

# Cycles per store that the same bank work may take more in one case than in another
ALIGNMENT_CYCLES = 2


def wait_offsets(light, first):
    """Offsets of a store in which three lanes load bank 0 and the light lane passes through it.

    The loaded lanes write 48 different rows of bank 0, a read-modify-write each. The light lane
    writes one word of bank 0, in its first or its last element group, and its other elements
    into rows of bank 4 that nothing else writes.
    """
    offsets = []
    for element in range(vpu.VLMAX):
        group, lane = divmod(element, vpu.LANES)
        if lane != light:
            loaded = lane - (lane > light)
            offsets.append(64 * (WAIT_LOADED_ROW + 16 * loaded + group))
        elif group == (0 if first else vpu.VLMAX // vpu.LANES - 1):
            offsets.append(64 * (WAIT_LIGHT_ROW + light))
        else:
            offsets.append(64 * (WAIT_LOADED_ROW + 16 * light + group) + 32)
    return offsets


def pair_offsets(pairing, first_row):
    """Offsets of a store in which each pair of lanes writes the two halves of one row.

    The first pair writes rows of bank 0 and the second rows of bank 4, one row per element group.
    """
    offsets = []
    for element in range(vpu.VLMAX):
        group, lane = divmod(element, vpu.LANES)
        for bank, pair in zip((0, 4), pairing):
            if lane in pair:
                offsets.append(64 * (first_row + group) + 8 * bank + 4 * pair.index(lane))
    return offsets


def bank_cases(bank):
    """Round-robin waits and row merges at one bank, each case held against the one before it.

    The three cases load the same tables, so their windows differ only by their stores. In each
    wait store the light lane passes through the loaded bank in its last element group in the
    first case and in its first group in the second. Round robin grants it within
    BANK_WAIT_CYCLES, so it finishes well before the loaded bank and both cases take the same
    time. The third case adds three stores that pair all four lanes on rows, each allowed its
    busiest bank's cycles and the turnaround.
    """
    cases = []
    for kind in ("wait_last", "wait_first", "merge"):
        case = Case(f"memory_bank{bank}_{kind}", seed=bank)
        case.region(0, 0, vpu.VMEM_BYTES)
        plan = Plan(case, [0, REGION, 2 * REGION, 3 * REGION])
        program = case.thread(0)
        program.knobs(0, 0, 1)

        first = kind != "wait_last"
        waits = [[8 * bank + offset for offset in wait_offsets(light, first)] for light in range(vpu.LANES)]
        pairs = [[8 * bank + offset for offset in pair_offsets(pairing, 16 * index)]
                 for index, pairing in enumerate(LANE_PAIRINGS)]
        tables = waits + pairs
        data = [case.random.getrandbits(32) for _ in range(vpu.VLMAX)]
        plan.fill({0: (BANK_TABLES, data + [offset - 8 * bank for table in tables for offset in table])})

        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vle32.v v7, (a0)", a0=BANK_TABLES)
        for index in range(len(tables)):
            program.asm(f"vle32.v v{8 + index}, (a0)", a0=BANK_TABLES + 256 * (index + 1))
        stores = waits + (pairs if kind == "merge" else [])
        for index in range(len(stores)):
            program.asm(f"vsuxei32.v v7, (a0), v{8 + index}", a0=8 * bank)

        # The load waits for every store to complete, and its move ends the window
        program.asm("vle32.v v1, (a0)", a0=BANK_TABLES)
        program.asm("vmv.x.s a0, v1")

        if kind == "wait_last":
            case.description = f"three lanes load bank {bank}, the fourth passes it last: reference"
        elif kind == "wait_first":
            case.description = f"three lanes load bank {bank}, the fourth passes it first: no later"
            for light, addresses in enumerate(waits):
                busy = vpu.store_bank_cycles(addresses)
                light_cycles = vpu.BANK_WAIT_CYCLES + vpu.LONE_WRITE_CYCLES * (vpu.VLMAX // vpu.LANES)
                if light_cycles >= busy[bank]:
                    raise vpu.ModelError(f"lane {light} may finish after bank {bank}")
            case.window_bound = ALIGNMENT_CYCLES * len(waits)
            case.window_kind = 2
        else:
            case.description = f"the four lanes in pairs on rows of bank {bank} and another bank"
            case.window_bound = sum(max(vpu.store_bank_cycles(addresses)) + STORE_TURNAROUND
                                    for addresses in pairs)
            case.window_kind = 2
            plan.drain({0: (0, 64 * (WAIT_LIGHT_ROW + 16))})
        cases.append(case)
    return cases


# Load order within a thread against another thread's store

LOAD_ORDER_WORD = 8000
LOAD_ORDER_TABLE = 0x400
LOAD_ORDER_SAVE = 0xC10
LOAD_ORDER_WRITES = 0x400
LOAD_ORDER_INDICES = 0xC00
LOAD_ORDER_DELAYS = 48

# Threads 2 and 3 start their stores this many cycles after thread 0, so that the gather and both
# loads are broadcast ahead of them
LOAD_ORDER_LAG = 8


def gather_offsets():
    """Byte offsets from address 0: lane 3's sixteen elements read rows of bank 0 in thread 3's
    quarter, and the other lanes' elements banks 1 to 3 of thread 0's."""
    offsets = []
    for element in range(vpu.VLMAX):
        group, lane = divmod(element, vpu.LANES)
        offsets.append(4 * (3072 + 16 * group) if lane == 3 else 64 * group + 8 * (1 + lane))
    return offsets


def busy_offsets():
    """Byte offsets of a store that writes 32 rows of bank 0 through lanes 1 and 2, and rows of
    banks 4 and 5 through lanes 0 and 3."""
    offsets = []
    for element in range(vpu.VLMAX):
        group, lane = divmod(element, vpu.LANES)
        if lane in (1, 2):
            offsets.append(LOAD_ORDER_WRITES + 64 * (2 * group + lane - 1))
        else:
            offsets.append(LOAD_ORDER_WRITES + 64 * group + (32 if lane == 0 else 40))
    return offsets


def load_order_case(seed):
    """Thread 0 reads word 2000 in lane 3, behind a gather's elements at bank 0, and then in lane 0;
    thread 1 stores a new value to it at a moment swept over 48 cycles, up and then down. Threads 2
    and 3 keep bank 0 busy through lanes 1 and 2, so that the gather's elements wait there in lane 3
    and pass bank 1 at once in lane 0. Either load may read either value, but the later one never
    the old once the earlier one has read the new. Each trial's new value is the next one's old."""
    case = Case("memory_load_order", seed=seed)
    case.description = "two loads of one thread against another thread's store to their word, at 96 moments"
    generator = case.random
    ring = case.ring
    bases = [thread * REGION for thread in range(vpu.THREADS)]
    for thread, base in enumerate(bases):
        case.region(thread, base, REGION)
    case.region(0, LOAD_ORDER_WORD & ~0x7F, 0x80)
    case.region(0, bases[3], 0x400)
    plan = Plan(case, bases)

    # Thread 1 writes the first load's words with a store of its own, since the model keeps every
    # thread but 1 off words that a DMA of channel 1 wrote
    old = generator.getrandbits(32)
    program = case.thread(1)
    program.asm("vsetivli t0, 4, e32, m1, ta, ma")
    program.asm("vmv.v.x v1, a0", a0=old)
    program.asm("vse32.v v1, (a0)", a0=LOAD_ORDER_WORD - 12)
    program.asm("vsetivli t0, 1, e32, m1, ta, ma")
    program.asm("vle32.v v2, (a0)", a0=LOAD_ORDER_WORD)
    program.asm("vmv.x.s a0, v2")
    ring.wait_post(1, program.post())

    # Offset tables
    words = [generator.getrandbits(32) for _ in range(LOAD_ORDER_TABLE // 4)] + gather_offsets()
    plan.fill({0: (0, words), 2: (bases[2] + LOAD_ORDER_INDICES, busy_offsets()),
               3: (bases[3] + LOAD_ORDER_INDICES, busy_offsets())})
    program = case.thread(0)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vle32.v v20, (a0)", a0=LOAD_ORDER_TABLE)
    for thread in (2, 3):
        program = case.thread(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vle32.v v21, (a0)", a0=bases[thread] + LOAD_ORDER_INDICES)
        program.asm("vmv.v.x v1, a0", a0=generator.getrandbits(32))

    # Trials
    for delay in list(range(LOAD_ORDER_DELAYS)) + list(reversed(range(LOAD_ORDER_DELAYS))):
        new = generator.getrandbits(32)
        while new == old:
            new = generator.getrandbits(32)
        case.thread(1).asm("vmv.v.x v1, a0", a0=new)
        mark = ring.mark()
        for thread in range(vpu.THREADS):
            case.thread(thread).wait_mark(mark)

        # Thread 0: the gather and the two loads, then both words back in program order
        program = case.thread(0)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vluxei32.v v5, (a0), v20", a0=0)
        program.asm("vsetivli t0, 4, e32, m1, ta, ma")
        program.asm("vle32.v v6, (a0)", a0=LOAD_ORDER_WORD - 12)
        program.asm("vsetivli t0, 1, e32, m1, ta, ma")
        program.asm("vle32.v v7, (a0)", a0=LOAD_ORDER_WORD)
        program.asm("vsetivli t0, 4, e32, m1, ta, ma")
        program.asm("vse32.v v6, (a0)", a0=LOAD_ORDER_SAVE)
        program.asm("vsetivli t0, 1, e32, m1, ta, ma")
        program.asm("vle32.v v8, (a0)", a0=LOAD_ORDER_SAVE + 12)
        program.asm("vmv.x.s a0, v8").ordered_read(old, new, first=True)
        program.asm("vmv.x.s a0, v7").ordered_read(old, new)

        # The read back completes the store before the next trial
        program = case.thread(1)
        program.idle(delay)
        program.asm("vse32.v v1, (a0)", a0=LOAD_ORDER_WORD)
        program.asm("vle32.v v2, (a0)", a0=LOAD_ORDER_WORD)
        program.asm("vmv.x.s a0, v2")

        # Threads 2 and 3 keep bank 0 busy
        for thread in (2, 3):
            program = case.thread(thread)
            program.idle(LOAD_ORDER_LAG)
            program.asm("vsuxei32.v v1, (a0), v21", a0=bases[thread])
            program.asm("vle32.v v2, (a0)", a0=bases[thread] + LOAD_ORDER_WRITES)
            program.asm("vmv.x.s a0, v2")
        for thread in range(vpu.THREADS):
            ring.wait_post(thread, case.thread(thread).post())
        old = new
    return case


# Load order against the word range that the broadcast keeps per thread

RANGE_WORD = 0x1F48
RANGE_TABLES = 0x400
RANGE_SAVE = 0xC40
RANGE_STORE_VL = 32

# Cycles from the mark to thread 1's store; an earlier store lands before either load reads the word
RANGE_DELAYS = range(20, 68, 3)

# Thread 0 starts its loads this many cycles after threads 2 and 3 start their stores, so that
# their elements at bank 0 go into lane 3's request queue ahead of its own
RANGE_LAG = 12


def bank0_offsets():
    """Byte offsets of a store whose elements in lanes 1 to 3 write one row of bank 0 each, and
    whose elements in lane 0 write rows of bank 4."""
    offsets = []
    for element in range(vpu.VLMAX):
        group, lane = divmod(element, vpu.LANES)
        if lane == 0:
            offsets.append(LOAD_ORDER_WRITES + 64 * group + 32)
        else:
            offsets.append(LOAD_ORDER_WRITES + 64 * (3 * group + lane - 1))
    return offsets


def range_order_case(name, seed, description, word, loads, older, younger, regions, tables=None):
    """Thread 0 reads word in lane 3 through the older of two loads and in lane 0 through the
    younger; thread 1 stores a new value to it at moments swept up and then down. Threads 2 and 3
    store to bank 0 through lanes 1 to 3, so that the older load's element waits behind theirs in
    lane 3 while lane 0 runs free. The broadcast must hold the younger load until the older one has
    completed, so the younger never reads the old word once the older has read the new.

    loads holds (vl, instruction, values) in program order, older and younger the (register, vl,
    element) of the two reads of word, regions thread 0's words outside its quarter, and tables
    index registers with their byte offsets."""
    case = Case(name, seed=seed)
    case.description = description
    generator = case.random
    ring = case.ring
    plan = Plan(case)
    for start, size in regions:
        case.region(0, start, size)
    case.region(1, word - 12, 16)

    # Thread 1 writes the older load's words first, so that all of them are known
    old = generator.getrandbits(32)
    program = case.thread(1)
    program.asm("vsetivli t0, 4, e32, m1, ta, ma")
    program.asm("vmv.v.x v1, a0", a0=old)
    program.asm("vse32.v v1, (a0)", a0=word - 12)
    program.asm("vsetivli t0, 1, e32, m1, ta, ma")
    program.asm("vle32.v v2, (a0)", a0=word)
    program.asm("vmv.x.s a0, v2")
    ring.wait_post(1, program.post())

    # Index tables
    tables = tables or {}
    fills = {thread: (plan.base(thread) + LOAD_ORDER_INDICES, bank0_offsets()) for thread in (2, 3)}
    if tables:
        fills[0] = (RANGE_TABLES, [offset for register in sorted(tables) for offset in tables[register]])
    plan.fill(fills)
    program = case.thread(0)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    for index, register in enumerate(sorted(tables)):
        program.asm(f"vle32.v v{register}, (a0)", a0=RANGE_TABLES + 256 * index)
    for thread in (2, 3):
        program = case.thread(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vle32.v v21, (a0)", a0=plan.base(thread) + LOAD_ORDER_INDICES)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=RANGE_STORE_VL)
        program.asm("vmv.v.x v1, a0", a0=generator.getrandbits(32))

    # Trials
    for delay in list(RANGE_DELAYS) + list(reversed(RANGE_DELAYS)):
        new = generator.getrandbits(32)
        while new == old:
            new = generator.getrandbits(32)
        case.thread(1).asm("vmv.v.x v1, a0", a0=new)
        mark = ring.mark()
        for thread in range(vpu.THREADS):
            case.thread(thread).wait_mark(mark)

        # Thread 0: the loads, then the word as each of the two read it, in program order
        program = case.thread(0)
        program.idle(RANGE_LAG)
        for vl, text, values in loads:
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=vl)
            program.asm(text, **values)
        for index, (register, vl, element) in enumerate((older, younger)):
            if element:
                save = RANGE_SAVE + 64 * index
                program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=vl)
                program.asm(f"vse32.v v{register}, (a0)", a0=save)
                program.asm("vsetivli t0, 1, e32, m1, ta, ma")
                program.asm(f"vle32.v v{register}, (a0)", a0=save + 4 * element)
            program.asm(f"vmv.x.s a0, v{register}").ordered_read(old, new, first=index == 0)

        # The read back completes the store before the next trial
        program = case.thread(1)
        program.idle(delay)
        program.asm("vse32.v v1, (a0)", a0=word)
        program.asm("vle32.v v2, (a0)", a0=word)
        program.asm("vmv.x.s a0, v2")

        # Threads 2 and 3 hold lane 3 at bank 0
        for thread in (2, 3):
            program = case.thread(thread)
            program.asm("vsuxei32.v v1, (a0), v21", a0=plan.base(thread))
            program.asm("vle32.v v2, (a0)", a0=plan.base(thread) + LOAD_ORDER_WRITES)
            program.asm("vmv.x.s a0, v2")
        for thread in range(vpu.THREADS):
            ring.wait_post(thread, case.thread(thread).post())
        old = new
    return case


def range_order_cases():
    """Each case has one load that the broadcast must hold behind an older one: the range lowered,
    the range raised, any load behind a strided or indexed one, a strided or indexed load behind a
    unit-stride one, and a unit-stride load that wraps past the top of the vector memory."""
    word = RANGE_WORD
    near = [(word & ~0x3FF, 0x400)]
    older = (6, 4, 3)
    loaded = (7, 1, 0)
    return [
        range_order_case(
            "load_range_below", 24, "a load below the thread's range, then one over the part below",
            word, [(4, "vle32.v v5, (a0)", dict(a0=word + 0x40)), (4, "vle32.v v6, (a0)", dict(a0=word - 12)),
                   (1, "vle32.v v7, (a0)", dict(a0=word))], older, loaded, near),
        range_order_case(
            "load_range_above", 25, "a load above the thread's range, then one over the part above",
            word, [(4, "vle32.v v5, (a0)", dict(a0=word - 0x50)), (4, "vle32.v v6, (a0)", dict(a0=word - 12)),
                   (1, "vle32.v v7, (a0)", dict(a0=word))], older, loaded, near),
        range_order_case(
            "load_range_strided", 26, "a unit-stride load outside a strided load's range, behind it",
            word, [(4, "vlse32.v v6, (a0), a1", dict(a0=word - 0xC0, a1=0x40)),
                   (1, "vle32.v v7, (a0)", dict(a0=word))], older, loaded, near),
        range_order_case(
            "load_range_indexed", 27, "a unit-stride load outside an indexed load's range, behind it",
            word, [(4, "vluxei32.v v6, (a0), v20", dict(a0=word - 0x300)), (1, "vle32.v v7, (a0)", dict(a0=word))],
            older, loaded, near, tables={20: [0x100, 0x40, 0x2C0, 0x300] + [0] * 60}),
        range_order_case(
            "load_range_behind_strided", 28, "a strided load outside the range, behind a unit-stride load",
            word, [(4, "vle32.v v6, (a0)", dict(a0=word - 12)),
                   (5, "vlse32.v v7, (a0), a1", dict(a0=word - 0x100, a1=0x40))], older, (7, 5, 4), near),
        range_order_case(
            "load_range_behind_indexed", 29, "an indexed load outside the range, behind a unit-stride load",
            word, [(4, "vle32.v v6, (a0)", dict(a0=word - 12)),
                   (1, "vluxei32.v v7, (a0), v22", dict(a0=word - 0x200))], older, loaded, near,
            tables={22: [0x200] + [0] * 63}),
        range_order_case(
            "load_range_wrap", 30, "a unit-stride load that wraps past the top onto a load at address 0",
            12, [(4, "vle32.v v6, (a0)", dict(a0=0)), (5, "vle32.v v7, (a0)", dict(a0=0x3FFC))], older,
            (7, 5, 4), [(0x3FFC, 4)]),
    ]


# Workload

def workload_case(seed):
    case = Case("workload", seed=seed, watchdog=120000)
    case.description = "the four kernels at once, one per thread, measured from first accept to last result"
    case.figure = True
    generator = random.Random(seed)
    placed = kernels.place(generator)
    ring = case.ring
    ring.l2_knobs(1, 3, 2, 10)

    offsets = {}
    for thread, kernel in enumerate(placed):
        case.region(thread, kernel.base, (kernel.size() + 15) // 16 * 16)
        offsets[thread] = LINES_PER_THREAD * thread
        case.l2_words(offsets[thread], kernel.words)
        beats = (len(kernel.words) + 3) // 4
        ring.dma(thread, False, case.l2_line_address(offsets[thread]), kernel.base, beats, wait=False)
    for thread in range(vpu.THREADS):
        ring.poll_done(thread)
    mark = ring.mark()

    # The measured window runs from the first instruction accepted to the last result; each
    # kernel ends on a result that waits for its last store, so no work is left outside it
    for thread, kernel in enumerate(placed):
        program = case.thread(thread)
        program.wait_mark(mark)
        kernel.emit(program)

    for thread, kernel in enumerate(placed):
        post = case.thread(thread).post()
        ring.wait_post(thread, post)
        start, size = kernel.outputs
        ring.dma(thread, True, case.l2_line_address(offsets[thread] + 512), kernel.base + start,
                 size // 16, wait=False)
    for thread, kernel in enumerate(placed):
        ring.poll_done(thread)
    return case


# Hazards found in the design review

def hazards_case(seed):
    case = Case("hazards_registers", seed=seed)
    case.description = "R3 write-after-write and write-after-read, R4 loads against full FMA and ALU writes"
    generator = case.random
    plan = Plan(case)
    stalls(case, generator, in_gap=(0, 5), out_stall=(0, 10))

    inputs = {thread: (plan.base(thread), [float_value(generator) for _ in range(512)])
              for thread in range(vpu.THREADS)}
    plan.fill(inputs)
    dumps = {}
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        base = plan.base(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for register in range(1, 9):
            program.asm(f"vle32.v v{register}, (a0)", a0=base + 256 * (register - 1))

    # R3 on thread 0: a fast write after a slow one to the same register, and reads that a
    # younger write must not overtake
    program = case.thread(0)
    program.asm("vfmul.vv v9, v1, v2")
    program.asm("vmv.v.i v9, 7")
    program.asm("vle32.v v10, (a0)", a0=plan.base(0) + 512)
    program.asm("vadd.vv v10, v3, v4")
    program.asm("vmv.v.v v24, v5")
    program.asm("vmv.v.v v16, v6")
    program.asm("vfmacc.vv v8, v16, v24")
    program.asm("vmv.v.i v16, 3")
    program.asm("vmv.v.i v24, -2")
    program.asm("vlse32.v v11, (a0), a1", a0=plan.base(0), a1=64)
    program.asm("vse32.v v9, (a0)", a0=plan.base(0) + 3072)
    program.asm("vmv.v.i v9, 1")
    program.asm("vfadd.vv v12, v8, v9")
    program.asm("vfmul.vv v13, v12, v12")
    program.asm("vmul.vv v14, v13, v10")
    program.asm("vfmv.f.s fa0, v13")
    dumps[0] = [8, 9, 10, 11, 12, 13, 14, 16, 24]

    # R4: threads 1 and 2 keep every FMA and ALU write slot busy while threads 0 and 3 load
    for thread, unit in ((1, "vfmacc.vv"), (2, "vmacc.vv")):
        program = case.thread(thread)
        for step in range(48):
            target = 9 + step % 8
            program.asm(f"{unit} v{target}, v{1 + step % 8}, v{1 + (step + 3) % 8}")
        dumps[thread] = list(range(9, 17))
    for thread in (0, 3):
        program = case.thread(thread)
        for step in range(24):
            program.asm(f"vle32.v v{17 + step % 7}, (a0)", a0=plan.base(thread) + 128 * (step % 15))
        dumps[thread] = dumps.get(thread, []) + list(range(17, 24))
    program = case.thread(3)
    program.asm("vfadd.vv v25, v17, v23")
    program.asm("vmv.x.s a0, v25")
    dumps[3].append(25)
    dumps[0] = sorted(set(dumps[0]))

    half = REGION // 2
    plan.dump(dumps, {thread: plan.base(thread) + half for thread in range(vpu.THREADS)}, half)
    return case


def permutation_case(seed):
    case = Case("hazards_memory", seed=seed)
    case.description = "R5 gather then store in place with a skewed lane, R6 unordered indexed stores"
    generator = case.random
    plan = Plan(case)
    stalls(case, generator, in_gap=(0, 5), out_stall=(0, 10))
    ring = case.ring

    # Lane 0 gathers only from two banks, so it finishes last and a store that went early
    # would overwrite words that lane 0 has not read yet
    inputs = {}
    for thread in range(vpu.THREADS):
        slow = [word for word in range(64) if word % 16 < 4]
        fast = [word for word in range(64) if word % 16 >= 4]
        generator.shuffle(slow)
        generator.shuffle(fast)
        permutation = []
        for element in range(64):
            permutation.append(slow.pop() if element % 4 == 0 else fast.pop())
        data = [generator.getrandbits(32) for _ in range(64)]
        duplicates = [4 * generator.randrange(8) for _ in range(64)]
        inputs[thread] = (plan.base(thread), data + [4 * word for word in permutation] + duplicates)
    plan.fill(inputs)

    dumps = {}
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        base = plan.base(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vle32.v v8, (a0)", a0=base + 256)
        program.asm("vle32.v v9, (a0)", a0=base + 512)
        program.asm("vluxei32.v v4, (a0), v8", a0=base)
        program.asm("vse32.v v4, (a0)", a0=base)
        program.asm("vluxei32.v v5, (a0), v8", a0=base)
        program.asm("vse32.v v5, (a0)", a0=base)

        # R6: duplicate indices leave any one element's value; the ordered form is dropped
        program.asm("vadd.vi v6, v8, 1")
        program.asm("vsuxei32.v v6, (a0), v9", a0=base + 1024)
        program.asm("vse32.v v9, (a0)", a0=base + 1536)
        program.asm("vsoxei32.v v8, (a0), v9", a0=base + 1536)
        program.asm("vse32.v v4, (a0)", a0=base + 1536 + 64)
        dumps[thread] = [4, 5]
    for thread in range(vpu.THREADS):
        case.thread(thread).settle()
    for thread in range(vpu.THREADS):
        ring.wait_post(thread, case.thread(thread).post_count)
    ring.read(vpu.REG_STATUS, expect=0xF, mask=0xF)
    ring.write(vpu.REG_STATUS, 0xF)
    plan.drain({thread: (plan.base(thread), 2048) for thread in range(vpu.THREADS)})

    # A bank-0 stride from thread 1 while the others permute again
    program = case.thread(1)
    program.asm("vlse32.v v12, (a0), a1", a0=plan.base(1), a1=64)
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.asm("vluxei32.v v10, (a0), v8", a0=plan.base(thread))
        program.asm("vse32.v v10, (a0)", a0=plan.base(thread))
    plan.drain({thread: (plan.base(thread), 256) for thread in range(vpu.THREADS)})
    half = REGION // 2
    plan.dump(dumps, {thread: plan.base(thread) + half for thread in range(vpu.THREADS)}, half)
    return case


def drain_after_store_case(seed):
    case = Case("drain_after_store", seed=seed)
    case.description = ("R9: a drain started while the store to its range is accepted but not yet "
                        "broadcast; a load at vl 1 after one at vl 64 must not hang the thread")
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    ring.l2_knobs(1, 4, 20, 80)

    inputs = {thread: (plan.base(thread), [float_value(generator) for _ in range(256)])
              for thread in range(vpu.THREADS)}
    plan.fill(inputs)

    # A slow strided load holds the store back from broadcast, and a chain of FMAs makes its data late
    items = {}
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        base = plan.base(thread)
        target = base + 2048
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vle32.v v1, (a0)", a0=base)
        program.asm("vle32.v v2, (a0)", a0=base + 256)
        for slow in range(3):
            if thread % 2:
                program.asm(f"vlse32.v v{3 + slow}, (a0), a1", a0=base + 4092 - 8 * slow, a1=-64)
            else:
                program.asm(f"vlse32.v v{3 + slow}, (a0), a1", a0=base + 4 * thread + 8 * slow, a1=64)
        for step in range(10):
            program.asm("vfmacc.vv v1, v2, v1")
        program.asm("vse32.v v1, (a0)", a0=target)
        items[thread] = (target, 256)
    plan.drain(items)

    # vl 64 then vl 1 loads: lane 3 holds no element of the second, and the store and DMA
    # behind them must still complete
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        base = plan.base(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vmv.v.i v5, -1")
        program.asm("vle32.v v4, (a0)", a0=base + 512)
        program.asm(f"vsetivli t0, {[1, 2, 3, 0][thread]}, e32, m1, ta, ma")
        program.asm("vle32.v v5, (a0)", a0=base + 768)
        program.asm("vse32.v v5, (a0)", a0=base + 3072)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vse32.v v4, (a0)", a0=base + 3072 + 256)
    plan.drain({thread: (plan.base(thread) + 3072, 512) for thread in range(vpu.THREADS)})
    half = REGION // 2
    plan.dump({thread: [1, 3, 4, 5, 6] for thread in range(vpu.THREADS)},
              {thread: plan.base(thread) + half for thread in range(vpu.THREADS)}, half)
    return case


def double_completion_case(seed):
    case = Case("hazards_double_completion", seed=seed)
    case.description = ("loads with no element in lane 3 stream past a full-length load, so lane 3 completes "
                        "one in the cycle of the long load's last response; the store behind needs both pulses")
    generator = case.random
    plan = Plan(case)
    inputs = {thread: (plan.base(thread), [generator.getrandbits(32) for _ in range(256)])
              for thread in range(vpu.THREADS)}
    plan.fill(inputs)

    # vl 1 leaves lanes 1 to 3 without an element and vl 0 every lane, and either completes there
    # as soon as it arrives. One thread at a time has the broadcast to itself, so such loads arrive
    # in every cycle around the long load's last response.
    mark = None
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.knobs(0, 0, 1)
        if mark is not None:
            program.wait_mark(mark)
        base = plan.base(thread)
        for round_index in range(4):
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
            program.asm(f"vle32.v v{1 + round_index}, (a0)", a0=base + 256 * round_index)
            program.asm(f"vsetivli t0, {round_index % 2}, e32, m1, ta, ma")
            for step in range(40):
                program.asm(f"vle32.v v{8 + step % 8}, (a0)", a0=base + 4 * generator.randrange(256))
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
            program.asm(f"vse32.v v{1 + round_index}, (a0)", a0=base + 2048 + 256 * round_index)
        case.ring.wait_post(thread, program.post(done=False))
        mark = case.ring.mark()
    plan.drain({thread: (plan.base(thread) + 2048, 1024) for thread in range(vpu.THREADS)})
    return case


def entries_case(name, seed, iterations=150):
    case = Case(name, seed=seed)
    case.description = ("read after write with producer and consumer spread over the issue-table entries: "
                        "a slow producer, short independent instructions, then a consumer of its register")
    generator = case.random
    plan = Plan(case)
    inputs = {thread: (plan.base(thread), [generator.getrandbits(32) for _ in range(REGION // 4)])
              for thread in range(vpu.THREADS)}
    plan.fill(inputs)

    # Strided loads that stay in one vector memory bank are the slowest producers, so the consumer
    # catches up with their writes. Short fillers, with lengths that leave some lanes without an
    # element, free entries between producer and consumer, so the consumer also lands below the
    # producer. The ALU runs only the consumers, which then issue as soon as the order allows.
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        base = plan.base(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for register in range(1, 5):
            program.asm(f"vle32.v v{register}, (a0)", a0=base + 256 * (register - 1))
        for register in range(24, 28):
            program.asm(f"vmv.v.i v{register}, 0")

        def source():
            return f"v{generator.randint(1, 4)}"

        def filler():
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=generator.choice([1, 2, 3, 4, 5, 7, 9, 64]))
            if generator.randrange(2):
                program.asm(f"vfmul.vv v{generator.randint(12, 15)}, {source()}, {source()}")
            else:
                program.asm(f"vle32.v v{generator.randint(16, 19)}, (a0)", a0=base + 4 * generator.randrange(448))

        for _ in range(iterations):
            for _ in range(generator.randint(0, 3)):
                filler()
            vl = generator.choice([64, 64, 64, 33, 17, 6])
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=vl)
            target = generator.randint(20, 23)
            if generator.randrange(3):
                stride = generator.choice([64, -64, 64, 4])
                start = base + 4 * generator.randrange(16) + (4032 if stride < 0 else 0)
                program.asm(f"vlse32.v v{target}, (a0), a1", a0=start, a1=stride)
            else:
                program.asm(f"vfmul.vv v{target}, {source()}, {source()}")
            for _ in range(generator.randint(0, 3)):
                filler()
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=vl)
            accumulator = generator.randint(24, 27)
            program.asm(f"vadd.vv v{accumulator}, v{accumulator}, v{target}")

    plan.dump({thread: list(range(20, 28)) for thread in range(vpu.THREADS)},
              {thread: plan.base(thread) + 2048 for thread in range(vpu.THREADS)}, 2048)
    return case


# DMA

def dma_case(seed):
    case = Case("dma_transfers", seed=seed, l2_base=0x3FFFFF800)
    case.description = "fills and drains of 1 to 1024 beats, vector memory wrap, L2 address carries"
    generator = case.random
    case.region(0, 0, vpu.VMEM_BYTES)
    ring = case.ring
    program = case.thread(0)

    # The window starts 2048 lines below a carry out of bits 19:4 and 35:20 of the L2 address
    everything = [generator.getrandbits(32) for _ in range(4096)]
    case.l2_words(0, everything)
    ring.dma(0, False, case.l2_line_address(0), 0, 1024)
    ring.dma(0, True, case.l2_line_address(2040), 0x3F80, 16)
    ring.check_l2(2040, 16)
    ring.dma(0, True, case.l2_line_address(2100), 0x1230, 1)
    ring.dma(0, True, case.l2_line_address(2200), 0x2000, 3)
    ring.dma(0, False, case.l2_line_address(1000), 0x0000, 64)
    ring.dma(0, True, case.l2_line_address(3000), 0x0000, 1024)
    mark = ring.mark()

    # The core reads what the fills wrote
    program.wait_mark(mark)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vle32.v v1, (a0)", a0=0x3FC0)
    program.asm("vlse32.v v2, (a0), a1", a0=0x10, a1=256)
    program.asm("vse32.v v1, (a0)", a0=0x100)
    program.asm("vse32.v v2, (a0)", a0=0x200)
    post = program.post(done=False)
    ring.wait_post(0, post)
    ring.dma(0, True, case.l2_line_address(1900), 0x100, 32)
    ring.check_l2(1900, 32)
    ring.read(vpu.REG_DMA_STATUS, expect=0x01, mask=0xF1)
    ring.write(vpu.REG_DMA_STATUS, 0x01)
    ring.read(vpu.REG_DMA_STATUS, expect=0x00, mask=0xFF)
    return case


def dma_rules_case(seed):
    case = Case("dma_rules", seed=seed, l2_base=0x5A3C1F800)
    case.description = "dropped commands, done and busy bits, and done meaning every write answered"
    generator = case.random
    case.region(0, 0, REGION)
    case.region(1, REGION, REGION)
    ring = case.ring
    status = vpu.REG_STATUS

    # Lengths of 0 and above 1,024 are dropped and set the channel's error bit
    data = [generator.getrandbits(32) for _ in range(256)]
    case.l2_words(0, data)
    ring.dma_setup(0, case.l2_line_address(0), 0, 0)
    ring.dma_start(0, False)
    ring.dma_setup(1, case.l2_line_address(1024), 4096, 1025)
    ring.dma_start(1, True)
    ring.write(vpu.DMA_BASE + 8 * 2 + vpu.DMA_BEATS, 2047)
    ring.dma_start(2, False)
    ring.sync()
    ring.expect_no_l2(30)
    ring.read(status, expect=0x30 | 0x40, mask=0xF0)
    ring.write(status, 0x50)
    ring.read(status, expect=0x20, mask=0xF0)
    ring.write(status, 0xF0)
    ring.read(status, expect=0x00, mask=0xF0)

    # A slow L2 keeps channel 1 busy: a second command is dropped, and register writes meanwhile
    # change only the next command
    ring.write(vpu.REG_CONFIG, 0x0001)
    ring.l2_knobs(20, 40, 100, 150)
    case.l2_words(1024, [generator.getrandbits(32) for _ in range(128)])
    ring.dma(1, False, case.l2_line_address(1024), 4096, 32, wait=False)
    ring.sync()
    ring.read(vpu.REG_DMA_STATUS, expect=0x20, mask=0x22)
    ring.dma_start(1, True)
    ring.write(vpu.DMA_BASE + 8 + vpu.DMA_L2_LO, case.l2_line_address(1200) & 0xFFFF)
    ring.write(vpu.DMA_BASE + 8 + vpu.DMA_BEATS, 8)
    ring.read(status, expect=0x20, mask=0x20)
    ring.poll_done(1, attempts=20000)
    ring.read(vpu.REG_DMA_STATUS, expect=0x02, mask=0x22)
    ring.write(vpu.REG_CONFIG, 0x0008)
    ring.l2_knobs(1, 4, 30, 90)

    # A drain is done only when the L2 has answered every write
    mark = ring.mark()
    program = case.thread(1)
    program.wait_mark(mark)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vle32.v v1, (a0)", a0=4096)
    program.asm("vadd.vi v1, v1, 9")
    program.asm("vse32.v v1, (a0)", a0=4096 + 512)
    post = program.post(done=False)
    ring.wait_post(1, post)
    ring.l2_knobs(1, 4, 400, 500)
    ring.dma_start(1, True)
    ring.read(vpu.REG_DMA_STATUS, expect=0x20, mask=0x22)
    ring.poll_done(1)
    ring.check_l2(1200, 8)

    # Short drains against answers far apart, so a done bit that came before the last
    # answer finds the L2 line still old
    ring.l2_knobs(1, 4, 60, 700)
    for number, beats in enumerate((1, 2, 1, 3)):
        ring.dma(1, True, case.l2_line_address(1300 + 8 * number), 4096 + 512 + 16 * number, beats)
        ring.check_l2(1300 + 8 * number, beats)
    ring.l2_knobs(1, 4, 30, 90)
    ring.dma(1, True, case.l2_line_address(1400), 4096 + 512, 16)
    ring.check_l2(1400, 16)
    ring.write(vpu.REG_DMA_STATUS, 0x02)
    ring.read(vpu.REG_DMA_STATUS, expect=0x00, mask=0x22)
    ring.write(status, 0x20)
    ring.read(status, expect=0x00, mask=0xFF)
    return case


def dma_concurrent_case(seed):
    case = Case("dma_concurrent", seed=seed)
    case.description = "fills and drains on all four channels at once, sharing 15 L2 credits"
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    ring.write(vpu.REG_CONFIG, 15)
    ring.l2_knobs(1, 2, 2, 12)
    ring.sync()

    # Channels 0 and 2 drain what the first fill left, while channels 1 and 3 fill new data
    sources = {thread: [generator.getrandbits(32) for _ in range(1024)] for thread in (0, 2)}
    plan.fill({thread: (plan.base(thread), words) for thread, words in sources.items()})
    offsets = {}
    for thread in range(vpu.THREADS):
        drain = thread % 2 == 0
        offsets[thread] = plan.l2_alloc(thread, 256)
        if not drain:
            case.l2_words(offsets[thread], [generator.getrandbits(32) for _ in range(1024)])
        ring.dma(thread, drain, case.l2_line_address(offsets[thread]), plan.base(thread), 256, wait=False)
    for thread in range(vpu.THREADS):
        ring.poll_done(thread)
    for thread in (0, 2):
        ring.check_l2(offsets[thread], 256)

    # The fills are read back through a second drain
    for thread in (1, 3):
        offsets[thread] = plan.l2_alloc(thread, 256)
        ring.dma(thread, True, case.l2_line_address(offsets[thread]), plan.base(thread), 256, wait=False)
    for thread in (1, 3):
        ring.poll_done(thread)
        ring.check_l2(offsets[thread], 256)
    ring.write(vpu.REG_CONFIG, 0x0008)
    return case


def dma_during_stream_case(seed):
    case = Case("dma_during_stream", seed=seed)
    case.description = ("drains started while their thread streams loads, so the command meets "
                        "memory instructions on their way to the broadcast")
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    base = plan.base(0)
    plan.fill({0: (base + 2048, [generator.getrandbits(32) for _ in range(256)])})

    program = case.thread(0)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    for register in range(1, 5):
        program.asm(f"vmv.v.x v{register}, a0", a0=generator.getrandbits(32))
        program.asm(f"vse32.v v{register}, (a0)", a0=base + 256 * (register - 1))
    post = program.post(done=False)

    # One-element loads leave the decoder in nearly every cycle
    program.asm("vsetivli t0, 4, e32, m1, ta, ma")
    for step in range(900):
        program.asm(f"vle32.v v{8 + step % 8}, (a0)", a0=base + 2048 + 16 * generator.randrange(64))
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vmv.x.s a0, v8")

    # Only the command register is written once the stream runs, so the command meets it
    offset = plan.l2_alloc(0, 64)
    ring.dma_setup(0, case.l2_line_address(offset), base, 64)
    ring.wait_post(0, post)
    for attempt in range(3):
        if attempt > 0:
            offset = plan.l2_alloc(0, 64)
            ring.dma_setup(0, case.l2_line_address(offset), base, 64)
        ring.dma_start(0, True)
        ring.poll_done(0)
        ring.check_l2(offset, 64)
    return case


def dma_drop_case(seed):
    case = Case("dma_drop_and_broadcast", seed=seed)
    case.description = ("decode drops an illegal memory instruction in the cycle in which the thread's "
                        "load is broadcast, and a drain of that thread still goes out")
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    program = case.thread(0)
    base = plan.base(0)
    program.knobs(0, 0, 1)

    # The load waits behind the store while decode drops one vsoxei32.v per cycle, so its broadcast
    # meets a drop as long as the store takes fewer than 64 cycles
    for round_index, length in enumerate((64, 16, 1)):
        area = base + 512 * round_index
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=length)
        program.asm("vmv.v.x v1, a0", a0=generator.getrandbits(32))
        program.asm("vse32.v v1, (a0)", a0=area)
        program.asm("vle32.v v2, (a0)", a0=area)
        for _ in range(64):
            program.asm("vsoxei32.v v3, (a0), v4", a0=area + 256)
        program.asm("vadd.vi v2, v2, 1")
        program.asm("vse32.v v2, (a0)", a0=area + 256)
        program.settle()
        ring.wait_post(0, program.post_count)
        ring.read(vpu.REG_STATUS, expect=0x01, mask=0x01)
        ring.write(vpu.REG_STATUS, 0x01)

        offset = plan.l2_alloc(0, 32)
        ring.dma(0, True, case.l2_line_address(offset), area, 32)
        ring.check_l2(offset, 32)
        program.wait_mark(ring.mark())
    return case


def dma_younger_drop_case(seed):
    case = Case("dma_younger_drop", seed=seed)
    case.description = ("a fill started while a load waits behind a store, and decode drops younger "
                        "illegal memory instructions before the load is broadcast")
    generator = case.random
    case.region(0, 0, vpu.VMEM_BYTES)
    ring = case.ring
    program = case.thread(0)
    program.knobs(0, 0, 1)
    area = 0x0000
    late = area + 64 * 60
    indices = 0x1000
    slow = 0x2000
    out = 0x3000

    # The first 60 indices stay in one bank, so the last four elements, which read the line
    # that the fill replaces, come about 60 cycles after the load is broadcast
    case.l2_words(0, [generator.getrandbits(32) for _ in range(1024)])
    case.l2_words(256, [64 * element for element in range(60)] + [late - area + 4 * k for k in range(4)])
    case.l2_words(512, [generator.getrandbits(32) for _ in range(4)])
    ring.dma(0, False, case.l2_line_address(0), area, 256)
    ring.dma(0, False, case.l2_line_address(256), indices, 16)
    program.wait_mark(ring.mark())

    # Strided accesses in one bank keep the thread's memory busy for about 250 cycles. The indexed
    # load waits behind the store while decode drops one vsoxei32.v per cycle, and the fill command
    # comes in that time, so the load is older than the command and the drops are younger
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vle32.v v8, (a0)", a0=indices)
    program.asm("vmv.v.x v1, a0", a0=generator.getrandbits(32))
    program.asm("vlse32.v v3, (a0), a1", a0=slow, a1=64)
    program.asm("vlse32.v v4, (a0), a1", a0=slow + 4, a1=64)
    program.asm("vlse32.v v5, (a0), a1", a0=slow + 8, a1=64)
    program.asm("vsse32.v v1, (a0), a1", a0=slow + 0x400, a1=64)
    program.asm("vluxei32.v v9, (a0), v8", a0=area)
    post = program.post(done=False)
    for _ in range(400):
        program.asm("vsoxei32.v v3, (a0), v4", a0=out)

    ring.dma_setup(0, case.l2_line_address(512), late, 1)
    ring.wait_post(0, post)
    ring.dma_start(0, False)
    ring.poll_done(0)
    program.wait_mark(ring.mark())
    program.asm("vse32.v v9, (a0)", a0=out)
    post = program.post(done=False)
    ring.wait_post(0, post)
    ring.dma(0, True, case.l2_line_address(1024), out, 16)
    ring.check_l2(1024, 16)
    return case


def dma_behind_stores_case(seed):
    case = Case("dma_behind_stores", seed=seed)
    case.description = ("a drain written while its thread has one load in flight, a store waiting in decode "
                        "and two more stores in the core port; the L2 must get the stored data")
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    ring.l2_knobs(1, 4, 10, 40)
    base = plan.base(0)
    target = base + 2048
    case.thread(0).knobs(0, 0, 1)

    for round_index in range(3):
        # The other threads keep vector memory bank 0 busy, so thread 0's strided load in that
        # bank stays in flight for a few hundred cycles
        for thread in range(1, vpu.THREADS):
            program = case.thread(thread)
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
            for step in range(8):
                program.asm(f"vlse32.v v{10 + step % 4}, (a0), a1", a0=plan.base(thread) + 4 * (step % 2),
                            a1=64)

        # Three stores behind the load: the first waits in decode for the load, the others fill the
        # port's head and skid entries, and the ring writes DMA_CMD once the last one is accepted
        program = case.thread(0)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for register in range(1, 4):
            program.asm(f"vmv.v.x v{register}, a0", a0=generator.getrandbits(32))
        program.asm("vlse32.v v4, (a0), a1", a0=base + 4 * (round_index % 2), a1=64)
        for register in range(1, 4):
            program.asm(f"vse32.v v{register}, (a0)", a0=target + 256 * (register - 1))
        post = program.post(done=False)
        offset = plan.l2_alloc(0, 48)
        ring.dma_setup(0, case.l2_line_address(offset), target, 48)
        ring.wait_post(0, post)
        ring.dma_start(0, True)
        ring.poll_done(0)
        ring.check_l2(offset, 48)
        mark = ring.mark()
        for thread in range(vpu.THREADS):
            case.thread(thread).wait_mark(mark)
    return case


def dma_rate_case(beats):
    """One fill and one drain alone, against an L2 that returns every credit and answer at once."""
    case = Case(f"dma_rate_{beats}", seed=beats)
    case.description = f"a fill and a drain of {beats} beats with 15 L2 credits and no other traffic"
    case.region(0, 0, vpu.VMEM_BYTES)
    case.fill_rate = (beats, FILL_TENTHS_PER_BEAT * beats // 10 + DMA_LATENCY)
    case.drain_rate = (beats, DRAIN_TENTHS_PER_BEAT * beats // 10 + DMA_LATENCY)
    ring = case.ring
    ring.write(vpu.REG_CONFIG, 15)
    ring.l2_knobs(0, 0, 0, 0)
    ring.sync()

    case.l2_words(0, [case.random.getrandbits(32) for _ in range(4 * beats)])
    ring.dma(0, False, case.l2_line_address(0), 0, beats)
    ring.dma(0, True, case.l2_line_address(2048), 0, beats)
    ring.check_l2(2048, beats)
    ring.write(vpu.REG_CONFIG, 0x0008)
    ring.l2_knobs(1, 3, 1, 12)
    return case


# Resets

def traffic(program, generator, base, count):
    """A mixed stream on one thread's region, to be cut by a reset."""
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    for register in range(1, 5):
        program.asm(f"vmv.v.x v{register}, a0", a0=generator.getrandbits(32))
    for step in range(count):
        choice = step % 5
        if choice == 0:
            program.asm(f"vfmacc.vv v{5 + step % 4}, v1, v2")
        elif choice == 1:
            program.asm(f"vmul.vv v{9 + step % 4}, v3, v4")
        elif choice == 2:
            program.asm(f"vse32.v v{1 + step % 4}, (a0)", a0=base + 256 * (step % 8))
        elif choice == 3:
            program.asm(f"vle32.v v{13 + step % 4}, (a0)", a0=base + 256 * ((step + 3) % 8))
        else:
            program.asm(f"vlse32.v v{17 + step % 4}, (a0), a1", a0=base, a1=32)


def vclk_reset_case(seed):
    case = Case("vclk_reset_traffic", seed=seed, l2_base=0x5A3C1F800)
    case.description = ("vrst_n alone in mid-traffic: R7 in mid-DMA, R10 vmv.x.s in flight, "
                        "R8 mesh across it, access in the first cycle after")
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    stalls(case, generator, in_gap=(0, 10), out_stall=(0, 10))
    ring.l2_knobs(2, 10, 20, 60)

    # Channel 0 fills 2 KB while every thread runs; thread 1 holds a vmv.x.s result back
    source = [generator.getrandbits(32) for _ in range(512)]
    case.l2_words(0, source)
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        area = plan.base(thread) + (2048 if thread == 0 else 0)
        traffic(program, generator, area, 60)
        if thread == 1:
            # R10: this result is still queued when the reset comes, and must never appear
            program.asm("vmv.v.x v5, a0", a0=0x12345678)
            program.hold_out(ring.next_mark() + 1000)
            program.asm("vmv.x.s a0, v5")
        program.post(done=False)
        traffic(program, generator, area, 200)
        program.phase()
    ring.dma(0, False, case.l2_line_address(0), plan.base(0), 128, wait=False)
    for thread in range(vpu.THREADS):
        ring.wait_post(thread, 1)
    ring.vreset(40, trigger=VRESET_AFTER_L2_REQUESTS, after=6)
    ring.read(vpu.REG_ID)
    ring.read(vpu.REG_ID)
    ring.vreset_wait()

    # After the release: vill until a vset*, the stale result never appears, registers reset
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.knobs(0, 0, 1)
        if thread == 1:
            program.asm("vmv.x.s a0, v5")
        else:
            program.asm("vadd.vv v1, v2, v3")
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vmv.v.x v5, a0", a0=0x0BADCAFE + thread)
        program.asm("vmv.x.s a0, v5")
        program.settle()
    for thread in range(vpu.THREADS):
        ring.wait_post(thread, case.thread(thread).post_count)
    ring.read(vpu.REG_STATUS, expect=0x0F, mask=0xFF)
    ring.read(vpu.REG_CONFIG, expect=0x0008)
    ring.read(vpu.REG_DMA_STATUS, expect=0x00, mask=0xFF)
    for field in range(5):
        ring.read(vpu.DMA_BASE + field, expect=0)
    ring.write(vpu.REG_STATUS, 0x0F)

    # R7: the same fill again, with its data and the credits checked
    plan.fill({0: (plan.base(0), source)})
    program = case.thread(0)
    program.asm("vle32.v v1, (a0)", a0=plan.base(0))
    program.asm("vle32.v v2, (a0)", a0=plan.base(0) + 1792)
    for thread in range(1, vpu.THREADS):
        case.thread(thread).asm("vmv.v.x v1, a0", a0=generator.getrandbits(32))
        case.thread(thread).asm("vmul.vx v2, v1, a0", a0=generator.getrandbits(32))
    half = REGION // 2
    plan.dump({thread: [1, 2] for thread in range(vpu.THREADS)},
              {thread: plan.base(thread) + half for thread in range(vpu.THREADS)}, half)
    return case


def vclk_reset_ring_write_case(seed):
    case = Case("vclk_reset_ring_write", seed=seed)
    case.description = "a vclk reset during a ring write to DMA_CMD starts no drain after it"
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    ring.l2_knobs(1, 4, 4, 20)

    program = case.thread(2)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vmv.v.x v1, a0", a0=0x600DF00D)
    for index in range(4):
        program.asm("vse32.v v1, (a0)", a0=plan.base(2) + 256 * index)
    post = program.post(done=False)
    ring.wait_post(2, post)
    # A reset that starts at or after the payload flit, one that spans it and ends while the
    # handshake may still be open, and one long enough to hold the whole access
    attempts = [(VRESET_AFTER_PAYLOAD, 0, 30), (VRESET_AFTER_PAYLOAD, 2, 30),
                (VRESET_SPANNING_PAYLOAD, 3, 0), (VRESET_SPANNING_PAYLOAD, 6, 0), (VRESET_NOW, 0, 400)]
    for thread in range(vpu.THREADS):
        for _ in attempts:
            case.thread(thread).phase()
    for number, (mode, after, low) in enumerate(attempts):
        ring.dma_setup(2, case.l2_line_address(2048 + 64 * number), plan.base(2), 64)
        ring.sync()
        ring.vreset(low, trigger=mode, after=after)
        ring.dma_start(2, True)
        ring.vreset_wait()
        ring.expect_no_l2(30)
        ring.read(vpu.REG_DMA_STATUS, expect=0x00, mask=0xFF)
        ring.read(vpu.REG_STATUS, expect=0x00, mask=0xF0)

    # The channel still works afterwards
    program = case.thread(2)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vmv.v.x v2, a0", a0=generator.getrandbits(32))
    program.asm("vse32.v v2, (a0)", a0=plan.base(2) + 1024)
    plan.drain({2: (plan.base(2) + 1024, 256)})
    return case


def vclk_reset_command_case(seed):
    case = Case("vclk_reset_command", seed=seed)
    case.description = ("vrst_n falls 4 to 32 vclk cycles after the payload of a DMA_CMD write, so the "
                        "internal reset starts before, during and after the vclk side performs it")
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    ring.l2_knobs(1, 4, 4, 20)

    program = case.thread(1)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vmv.v.x v1, a0", a0=0x5EED0001)
    program.asm("vse32.v v1, (a0)", a0=plan.base(1))
    post = program.post(done=False)
    ring.wait_post(1, post)

    # The acknowledge rises about 14 vclk cycles after the payload and reaches the ring node
    # about 15 to 25 cycles later; the sweep puts the start of the reset on every cycle of that
    delays = list(range(4, 34, 2))
    for thread in range(vpu.THREADS):
        for _ in delays:
            case.thread(thread).phase()
    for delay in delays:
        ring.dma_setup(1, case.l2_line_address(plan.l2_alloc(1, 16)), plan.base(1), 16)
        ring.sync()
        ring.vreset(20, trigger=VRESET_VCLK_AFTER_PAYLOAD, after=delay)
        ring.dma_start(1, True)
        ring.vreset_wait()
        ring.expect_no_l2(40)
        ring.read(vpu.REG_DMA_STATUS, expect=0x00, mask=0xFF)
        ring.read(vpu.REG_STATUS, expect=0x00, mask=0xF0)

    # The channel takes the next command once
    program = case.thread(1)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vmv.v.x v2, a0", a0=generator.getrandbits(32))
    program.asm("vse32.v v2, (a0)", a0=plan.base(1) + 256)
    plan.drain({1: (plan.base(1) + 256, 256)})
    return case


def ring_reset_case(seed):
    case = Case("ring_reset_traffic", seed=seed)
    case.description = "ring_rst_n alone in mid-traffic; vclk registers keep their values"
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    stalls(case, generator, in_gap=(0, 10), out_stall=(0, 10))
    ring.l2_knobs(2, 8, 10, 40)

    source = [generator.getrandbits(32) for _ in range(512)]
    plan.fill({1: (plan.base(1), source)})
    for thread in range(vpu.THREADS):
        traffic(case.thread(thread), generator, plan.base(thread) + 2048, 120)

    values = [0x1234, 0xABCD, 0x9, 0x2AA, 0x40]
    for field, value in enumerate(values):
        ring.write(vpu.DMA_BASE + 24 + field, value)
    window = [(field, values[field]) for field in (0, 3, 4)]
    ring.write(vpu.REG_CONFIG, 0x0A7)
    ring.sync()
    case.l2_words(512, [generator.getrandbits(32) for _ in range(256)])
    ring.dma(1, False, case.l2_line_address(512), plan.base(1) + 1024, 64, wait=False)
    for delay, low in ((0, 3), (2, 6), (5, 2), (9, 4)):
        ring.rreset(low, delay=delay)
        for field, value in window:
            ring.read(vpu.DMA_BASE + 24 + field)
            ring.write(vpu.DMA_BASE + 24 + field, value)
        ring.forward(0x0400 | 0x123, generator.getrandbits(16))
        ring.read(vpu.REG_ID)
        ring.rreset_wait()
        ring.read(vpu.REG_ID)
        ring.read(vpu.REG_CONFIG, expect=0x0A7)
        for field, value in window:
            ring.read(vpu.DMA_BASE + 24 + field, expect=value)
        ring.sync()
    for field, value in enumerate(values):
        ring.read(vpu.DMA_BASE + 24 + field, expect=value)
    ring.write(vpu.REG_CONFIG, 0x0008)
    ring.poll_done(1)
    mark = ring.mark()
    case.thread(1).wait_mark(mark)
    case.thread(1).asm("vle32.v v30, (a0)", a0=plan.base(1) + 1024)
    half = REGION // 2
    plan.dump({0: [5, 9, 13], 1: [5, 9, 30], 2: [6, 10], 3: [17]},
              {thread: plan.base(thread) + half for thread in range(vpu.THREADS)}, half)
    return case


# Limits

def result_queue_case(seed):
    case = Case("limits_results", seed=seed)
    case.description = "out_ready held low until the result queue is full, stalling only its own thread"
    generator = case.random
    ring = case.ring

    program = case.thread(0)
    program.hold_out(ring.next_mark())
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vmv.v.x v1, a0", a0=0xCAFE0000)
    for step in range(40):
        if step % 3 == 0:
            program.asm("vmv.x.s a0, v1")
        else:
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=generator.randint(0, 64))
    program.post(done=False)

    # The other threads finish all their work while thread 0 waits
    posts = {}
    for thread in range(1, vpu.THREADS):
        program = case.thread(thread)
        program.knobs(10, 10, 3)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vmv.v.x v1, a0", a0=generator.getrandbits(32))
        for step in range(60):
            program.asm("vadd.vx v1, v1, a0", a0=generator.getrandbits(32))
            if step % 4 == 0:
                program.asm("vmv.x.s a0, v1")
        posts[thread] = program.post()
    for thread, post in posts.items():
        ring.wait_post(thread, post)
    ring.mark()

    # Then every queue is full at once
    release = ring.next_mark()
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.hold_out(release)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for step in range(30):
            program.asm(f"vsetivli t0, {step}, e32, m1, ta, ma")
        program.post(done=False)
    ring.idle(60)
    ring.mark()
    return case


def fairness_case(seed):
    case = Case("limits_fairness", seed=seed)
    case.description = "all four threads offer ALU work in every cycle and must finish together"
    case.fairness = 10
    generator = case.random

    # The ALU of every lane is the bottleneck, so each thread's share of it is its share of
    # the broadcast slots
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.knobs(0, 0, 1)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vmv.v.x v1, a0", a0=generator.getrandbits(32))
        program.asm("vmv.v.x v2, a0", a0=generator.getrandbits(32))
        for step in range(40):
            program.asm(f"vadd.vv v{8 + step % 8}, v1, v2")
        program.asm("vmv.x.s a0, v15")
    return case


def chaining_cases(producer, consumer):
    """A move that reads an FMA result, against the same move reading a register with no write due.

    Dependent instructions chain element by element, so the move waits only for element 0 of the
    product. Waiting for the whole register would cost the 15 cycles that the FMA takes for
    elements 1 to 15, so the dependent case may take at most 14 cycles more than the reference.
    The producer and the move take issue-table entries producer and consumer, because the table is
    empty and every other instruction is a load of one element per lane, still running when the move
    is allocated.
    """
    cases = []
    for dependent in (False, True):
        kind = "chained" if dependent else "reference"
        case = Case(f"limits_{kind}_{producer}_{consumer}", seed=producer * 8 + consumer)
        case.description = f"vmv.x.s of an FMA result, {kind}, in issue-table entries {producer} and {consumer}"
        case.region(0, 0, REGION)
        program = case.thread(0)
        program.knobs(0, 0, 1)
        program.asm("vsetivli t0, 4, e32, m1, ta, ma")
        program.asm("vmv.v.x v1, a0", a0=fp32.from_float(1.5))
        program.asm("vmv.x.s a0, v1")
        program.post()
        for entry in range(consumer):
            if entry == producer:
                program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
                program.asm("vfmul.vf v2, v1, fa0", fa0=fp32.from_float(2.0))
                program.asm("vsetivli t0, 4, e32, m1, ta, ma")
            else:
                program.asm(f"vle32.v v{8 + entry}, (a0)", a0=256 * entry)
        program.asm("vmv.x.s a0, v2" if dependent else "vmv.x.s a0, v1")
        if dependent:
            case.window_bound = 14
            case.window_kind = 2
        cases.append(case)
    return cases


# Lane bank cases: products of one thread with one element per lane, indexed loads of another with two
LANE_ORDER_PRODUCTS = 180
LANE_ORDER_LOADS = 40

# Cycles that a lane bank case may take more than its reference for alignment, besides one per load
LANE_ORDER_ALLOWANCE = 12


def lane_order_cases(fma_thread, memory_thread):
    """An FMA stream and a load stream of two threads that meet at register bank 0, against a reference.

    Element i of register v sits in bank (i + v) mod 8. The FMA thread's products have one element
    per lane and read v8 and v16, two reads of bank 0 each. The memory thread's indexed loads have
    two elements per lane and read their offsets from v24, in banks 0 and 1, in the second case, and
    from v28, in banks 4 and 5, in the reference. No destination of either stream is in bank 0.

    An indexed load waits until its thread has no memory instruction in flight, so the loads go one
    at a time and each reads bank 0 once in each lane. A load with one element per lane comes round
    every 16 cycles, four turns of the pointer, and its read finds bank 0 free at nearly every load;
    one with two elements mostly takes 17 to 20 cycles, and its reads meet the products'. Bank 0
    grants one read in every cycle in which a read asks for it, and a load's read wins only where
    the memory thread comes first, so each load takes at most one cycle from the products in a
    lane, and the FMA thread's window grows by at most one cycle per load and alignment. The window
    is the FMA thread's, because only it returns a result.
    """
    cases = []
    for meeting in (False, True):
        kind = "bank" if meeting else "free"
        index = 24 if meeting else 28
        case = Case(f"limits_order_{fma_thread}{memory_thread}_{kind}", seed=8 * fma_thread + memory_thread)
        case.description = (f"products of thread {fma_thread} and indexed loads of thread {memory_thread}, "
                            + ("offsets in bank 0 too" if meeting else "offsets in banks 4 and 5, reference"))
        plan = Plan(case)

        # Load destinations keep both elements out of bank 0
        loaded = [v for v in range(1, 32) if v % 8 not in (0, 7) and v != 28]
        loads = case.thread(memory_thread)
        loads.knobs(0, 0, 1)
        loads.asm("vsetivli t0, 8, e32, m1, ta, ma")
        loads.asm(f"vmv.v.i v{index}, 0")
        for number in range(LANE_ORDER_LOADS):
            vd = loaded[number % len(loaded)]
            loads.asm(f"vluxei32.v v{vd}, (a0), v{index}", a0=plan.base(memory_thread))

        products = case.thread(fma_thread)
        products.knobs(0, 0, 1)
        products.asm("vsetivli t0, 4, e32, m1, ta, ma")
        products.asm("vmv.v.x v8, a0", a0=fp32.from_float(1.5))
        products.asm("vmv.v.x v16, a0", a0=fp32.from_float(-2.25))
        destinations = [v for v in range(1, 32) if v % 8 != 0]
        for number in range(LANE_ORDER_PRODUCTS):
            products.asm(f"vfmul.vv v{destinations[number % len(destinations)]}, v8, v16")
        products.asm(f"vfmv.f.s fa0, v{destinations[(LANE_ORDER_PRODUCTS - 1) % len(destinations)]}")

        if meeting:
            case.window_bound = LANE_ORDER_ALLOWANCE + LANE_ORDER_LOADS
            case.window_kind = 2
        cases.append(case)
    return cases


# Bank grant cases: products of thread 0 in one bank beside sums of thread 3 in the opposite bank
GRANT_PRODUCTS = 120
GRANT_SUMS = 240


def grant_case(bank):
    """Products that read one register bank while another thread's sums read the opposite bank.

    Thread 0 sends products with one element per lane that read bank b, two reads for a .vv form
    and one for a .vf form, and thread 3 sends twice as many sums that read bank b + 4, so the ALU
    holds an element of thread 3 in most cycles. Thread 3 comes before thread 0 while the pointer
    is at thread 1, 2 or 3. The two streams never meet at a bank, and no destination is in either
    bank, so every product read is granted at once and the window, which ends with thread 0's last
    result, is the same for every bank. Thread 3 returns nothing after its vset, so its sums run on
    past the window. Each case is held to the one before it, bank 0 first.
    """
    opposite = (bank + 4) % 8
    case = Case(f"limits_grant_bank{bank}", seed=bank)
    case.description = f"products in bank {bank} beside sums of another thread in bank {opposite}"
    destinations = [v for v in range(1, 32) if v % 8 not in (bank, opposite)]

    sums = case.thread(3)
    sums.knobs(0, 0, 1)
    sums.asm("vsetivli t0, 4, e32, m1, ta, ma")
    sums.asm(f"vmv.v.i v{8 + opposite}, 3")
    sums.asm(f"vmv.v.i v{16 + opposite}, 5")
    for number in range(GRANT_SUMS):
        sums.asm(f"vadd.vv v{destinations[number % len(destinations)]}, v{8 + opposite}, v{16 + opposite}")

    # Two .vv forms and one .vf form in turn, so that the products do not keep step with the pointer
    products = case.thread(0)
    products.knobs(0, 0, 1)
    products.asm("vsetivli t0, 4, e32, m1, ta, ma")
    products.asm(f"vmv.v.x v{8 + bank}, a0", a0=fp32.from_float(1.5))
    products.asm(f"vmv.v.x v{16 + bank}, a0", a0=fp32.from_float(-2.25))
    for number in range(GRANT_PRODUCTS):
        vd = destinations[number % len(destinations)]
        if number % 3 == 2:
            products.asm(f"vfmul.vf v{vd}, v{8 + bank}, fa0", fa0=fp32.from_float(0.75))
        else:
            products.asm(f"vfmul.vv v{vd}, v{8 + bank}, v{16 + bank}")
    products.asm(f"vfmv.f.s fa0, v{destinations[(GRANT_PRODUCTS - 1) % len(destinations)]}")

    if bank > 0:
        case.window_bound = LANE_ORDER_ALLOWANCE
        case.window_kind = 2
    return case


def credits_case(seed):
    case = Case("limits_credits", seed=seed)
    case.description = "L2 credits of 1 and 15 against a slow L2 answering out of order"
    generator = case.random
    plan = Plan(case)
    ring = case.ring

    sources = {thread: [generator.getrandbits(32) for _ in range(64)] for thread in range(vpu.THREADS)}
    for limit, knobs, threads in ((1, (10, 30, 5, 60), (0, 1)), (15, (60, 90, 40, 120), (0, 1, 2, 3))):
        ring.write(vpu.REG_CONFIG, limit)
        ring.l2_knobs(*knobs)
        ring.sync()
        plan.fill({thread: (plan.base(thread), sources[thread]) for thread in threads})
        for thread in threads:
            program = case.thread(thread)
            program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
            program.asm("vle32.v v1, (a0)", a0=plan.base(thread))
            program.asm("vxor.vx v1, v1, a0", a0=generator.getrandbits(32))
            program.asm("vse32.v v1, (a0)", a0=plan.base(thread) + 256)
        plan.drain({thread: (plan.base(thread), 512) for thread in threads})
    ring.write(vpu.REG_CONFIG, 0x0008)
    ring.read(vpu.REG_CONFIG, expect=0x0008)
    return case


# Starvation at the lane banks

def starvation_case(seed):
    """Three threads keep the register banks of a fourth thread busy.

    Threads 0 to 2 send products and sums whose two sources are in bank 1 and whose destinations,
    read and written, are in bank 4. Thread 3 sends multiply-adds on the ALU with its sources in
    bank 1 and its destinations in bank 4. Its element asks bank 1 twice, and in the cycles in which
    another thread comes first one of theirs takes the bank. In its own first cycles the ALU
    element gives way to the FMA write reserved two cycles earlier in its destination bank, or meets
    a write in bank 1, so with a pointer that only turns it can lose more than 8 cycles running.
    """
    case = Case("starvation_writes", seed=seed)
    case.description = "three threads keep the register banks of thread 3 busy"
    plan = Plan(case)
    plan.fill({thread: (plan.base(thread), [fp32.from_float(1.0)] * 64) for thread in range(vpu.THREADS)})
    sources = [9, 17]
    destinations = [4, 12, 20]
    victim = 3

    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        program.knobs(0, 0, 1)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for register in sources + destinations:
            if thread == victim:
                program.asm(f"vmv.v.x v{register}, a0", a0=register)
            else:
                program.asm(f"vmv.v.x v{register}, a0", a0=fp32.from_float(0.5 + register / 64))

    for thread, vl in ((0, 4), (1, 4), (2, 8)):
        program = case.thread(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=vl)
        for index in range(80):
            program.asm(f"vfmacc.vv v{destinations[index % 3]}, v{sources[0]}, v{sources[1]}")
        program.asm(f"vmv.x.s a0, v{destinations[0]}")

    program = case.thread(victim)
    program.asm("vsetivli t0, 4, e32, m1, ta, ma")
    for index in range(20):
        program.asm(f"vmacc.vv v{destinations[index % 3]}, v{sources[0]}, v{sources[1]}")
    program.asm(f"vmv.x.s a0, v{destinations[0]}")
    return case


# Cycles that a pointer case may take more than its reference, for three element groups that each
# wait for a flood element to leave the ALU (three reads of one bank) and for the pointer (three
# cycles), and for two ring_clk periods at the post and the mark
POINTER_ALLOWANCE = 3 * 6 + 18


def pointer_cases(flooder):
    """The pointer turns again after a starving thread has been granted.

    In the first phase the flooding thread f sends multiply-adds to the FMA and thread f + 2 sends
    them to the ALU, all reading bank 1 twice, so both lose cycles at the bank and their counts of
    lost cycles may reach the limit. A thread takes the pointer only until it is granted, and then
    the pointer turns by one thread every cycle again. In the second phase thread f floods the ALU
    with four multiply-adds of 16 element groups per lane, each reading bank 1 three times, while
    thread f + 3, which comes last when the pointer stands at thread f, sends three short
    instructions. It comes first in every fourth cycle and then takes the ALU as soon as the
    flood's element leaves it, so it may take only POINTER_ALLOWANCE cycles more than in the
    reference case, which has no flood. A pointer left at thread f would hold it back until the
    flood ends, about 190 cycles.
    """
    cases = []
    helper = (flooder + 2) % vpu.THREADS
    victim = (flooder + 3) % vpu.THREADS
    sources = [9, 17]
    for flood in (False, True):
        kind = "flood" if flood else "reference"
        case = Case(f"starvation_pointer_{flooder}_{kind}", seed=flooder)
        case.description = f"thread {victim} beside an ALU flood of thread {flooder} after lost cycles, {kind}"

        # Lost cycles at bank 1
        posts = {}
        for thread, mnemonic in ((flooder, "vfmacc.vv"), (helper, "vmacc.vv")):
            program = case.thread(thread)
            program.knobs(0, 0, 1)
            program.asm("vsetivli t0, 4, e32, m1, ta, ma")
            for register in sources + [4, 12, 20]:
                program.asm(f"vmv.v.x v{register}, a0", a0=fp32.from_float(0.5 + register / 64))
            for index in range(24):
                program.asm(f"{mnemonic} v{4 + 8 * (index % 3)}, v{sources[0]}, v{sources[1]}")
            program.asm("vmv.x.s a0, v4")
            posts[thread] = program.post()
        for thread, post in posts.items():
            case.ring.wait_post(thread, post)
        mark = case.ring.mark()

        # Flood and short work
        program = case.thread(flooder)
        program.wait_mark(mark)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        if flood:
            for index in range(4):
                program.asm(f"vmacc.vv v{25 - 24 * (index % 2)}, v{sources[0]}, v{sources[1]}")
        program = case.thread(victim)
        program.knobs(0, 0, 1)
        program.wait_mark(mark)
        program.idle(8)
        program.asm("vsetivli t0, 4, e32, m1, ta, ma")
        program.asm("vmv.v.i v1, 5")
        program.asm("vadd.vv v2, v1, v1")
        program.asm("vmv.x.s a0, v2")

        if flood:
            case.window_bound = POINTER_ALLOWANCE
            case.window_kind = 2
        cases.append(case)
    return cases


# Ring

def ring_map_case(seed):
    case = Case("ring_registers", seed=seed)
    case.description = "the register map: reset values, access types, unlisted addresses"
    generator = case.random
    ring = case.ring

    ring.read(vpu.REG_ID, expect=0x4B56)
    ring.read(vpu.REG_STATUS, expect=0x0000, mask=0x0FFF)
    ring.read(vpu.REG_DMA_STATUS, expect=0x0000, mask=0x00FF)
    ring.read(vpu.REG_CONFIG, expect=0x0008, mask=0x0FFF)
    ring.read(vpu.REG_LANE_STATUS, expect=0x0000, mask=0xFFFF)
    for channel in (0, 3):
        for field in range(6):
            ring.read(vpu.DMA_BASE + 8 * channel + field, expect=0)

    # Read-write fields hold exactly their bits; read-only and unlisted ones ignore writes
    for channel in range(vpu.THREADS):
        for field in range(5):
            ring.write(vpu.DMA_BASE + 8 * channel + field, generator.getrandbits(16))
    ring.write(vpu.REG_CONFIG, 0xF5A3)
    ring.write(vpu.REG_ID, 0x1111)
    ring.write(vpu.REG_LANE_STATUS, 0xFFFF)
    ring.write(vpu.REG_DMA_STATUS, 0x00F0)
    for address in (0x005, 0x016, 0x02F, 0x030, 0x3FF):
        ring.write(address, generator.getrandbits(16))
        ring.read(address, expect=0)
    ring.read(vpu.REG_ID, expect=0x4B56)
    ring.read(vpu.REG_CONFIG, expect=0x05A3, mask=0x0FFF)
    ring.read(vpu.REG_DMA_STATUS, expect=0x0000, mask=0x00FF)
    for channel in range(vpu.THREADS):
        for field in range(6):
            ring.read(vpu.DMA_BASE + 8 * channel + field)
    ring.write(vpu.REG_CONFIG, 0x0008)
    ring.read(vpu.REG_CONFIG, expect=0x0008, mask=0x0FFF)
    return case


def ring_traffic_case(seed):
    case = Case("ring_traffic", seed=seed, l2_base=0x5A3C1F800)
    case.description = "hop forwarding, responses passed on, back-to-back writes under backpressure"
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    ring.knobs(0, 40, 12)

    # Packets for other nodes, with every hop count, between our own accesses
    for hops in range(1, 16):
        kind = generator.randint(0, 1)
        ring.forward((kind << 14) | (hops << 10) | generator.getrandbits(10), generator.getrandbits(16))
        if hops % 3 == 0:
            ring.read(vpu.REG_ID, expect=0x4B56)
    for kind in (2, 3):
        for _ in range(2):
            ring.forward((kind << 14) | generator.getrandbits(10), generator.getrandbits(16))

    # A channel programmed by back-to-back writes, none of them lost, then used
    ring.knobs(0, 30, 8)
    data = [generator.getrandbits(32) for _ in range(128)]
    offset = plan.l2_alloc(3, 32)
    case.l2_words(offset, data)
    ring.dma(3, False, case.l2_line_address(offset), plan.base(3), 32, every=True)
    mark = ring.mark()
    program = case.thread(3)
    program.wait_mark(mark)
    program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
    program.asm("vle32.v v1, (a0)", a0=plan.base(3) + 256)
    program.asm("vse32.v v1, (a0)", a0=plan.base(3) + 1024)
    plan.drain({3: (plan.base(3), 1280)})
    for channel in (1, 2):
        for field in range(5):
            ring.write(vpu.DMA_BASE + 8 * channel + field, generator.getrandbits(16))
    for channel in (1, 2):
        for field in range(5):
            ring.read(vpu.DMA_BASE + 8 * channel + field)
    ring.knobs(20, 50, 6)
    for _ in range(8):
        ring.write(vpu.REG_CONFIG, generator.getrandbits(12) & 0xFF0 | 8)
        ring.forward((1 << 14) | (1 << 10) | 5, generator.getrandbits(16))
    ring.write(vpu.REG_CONFIG, 0x0008)
    ring.read(vpu.REG_CONFIG, expect=0x0008)
    return case


def ring_back_to_back_case(seed):
    case = Case("ring_back_to_back", seed=seed, l2_base=0x3C0FFF800)
    case.description = ("every DMA register of all four channels written back to back at the full ring "
                        "rate, read back, and used by fills and drains")
    generator = case.random
    plan = Plan(case)
    ring = case.ring
    ring.knobs(0, 0, 1)

    # 24 packets with no gap between them, which the node must stall rather than drop
    sources = {}
    for thread in range(vpu.THREADS):
        sources[thread] = [generator.getrandbits(32) for _ in range(4 * 20)]
        offset = plan.l2_alloc(thread, 20)
        case.l2_words(offset, sources[thread])
        ring.dma(thread, False, case.l2_line_address(offset), plan.base(thread) + 64 * thread, 20,
                 wait=False, every=True)
    ring.expect_stalls()
    for thread in range(vpu.THREADS):
        ring.poll_done(thread)
    for thread in range(vpu.THREADS):
        for field in range(5):
            ring.read(vpu.DMA_BASE + 8 * thread + field)
    ring.expect_stalls()

    # The same data back to new L2 lines, again programmed back to back
    offsets = {}
    for thread in range(vpu.THREADS):
        offsets[thread] = plan.l2_alloc(thread, 20)
        ring.dma(thread, True, case.l2_line_address(offsets[thread]), plan.base(thread) + 64 * thread, 20,
                 wait=False, every=True)
    ring.expect_stalls()
    for thread in range(vpu.THREADS):
        ring.poll_done(thread)
        ring.check_l2(offsets[thread], 20)
    return case


# Random streams

def random_case(name, seed):
    case = Case(name, seed=seed)
    case.description = "random instruction streams on all four threads, checked through results and dumps"
    generator = case.random
    plan = Plan(case)
    stalls(case, generator, in_gap=(0, 25), out_stall=(0, 25), burst=5)
    case.ring.l2_knobs(1, 6, 1, 30)
    case.ring.knobs(10, 20, 4)

    inputs = {thread: (plan.base(thread), [float_value(generator) if generator.random() < 0.5
                                           else integer_value(generator) for _ in range(1024)])
              for thread in range(vpu.THREADS)}
    plan.fill(inputs)
    forms = INTEGER_FORMS + FLOAT_FORMS
    for thread in range(vpu.THREADS):
        program = case.thread(thread)
        base = plan.base(thread)
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for register in range(16):
            program.asm(f"vle32.v v{register}, (a0)", a0=base + 256 * (register % 16))
        for register in range(16, 31):
            program.asm(f"vmv.v.v v{register}, v{register - 16}")
        program.asm("vsll.vi v31, v0, 0")
        program.asm("vand.vx v31, v31, a0", a0=0x7FC)
        for step in range(150):
            pick = generator.random()
            vd = generator.randint(16, 30)
            if pick < 0.6:
                mnemonic, form = generator.choice(forms)
                text = instruction_text(mnemonic, form, vd, generator.randint(0, 30), generator.randint(0, 30))
                unsigned = mnemonic in UNSIGNED_IMMEDIATE
                immediate = generator.randint(0, 31) if unsigned else generator.randint(-16, 15)
                program.asm(text.replace("{imm}", str(immediate)), a0=integer_value(generator),
                            fa0=float_value(generator))
            elif pick < 0.7:
                program.asm(f"vle32.v v{vd}, (a0)", a0=base + 4 * generator.randrange(960))
            elif pick < 0.8:
                stride = generator.choice([4, 8, 12, 16, 32, 60, 64, -4, -8, -32, -60, -64])
                offset = 4 * generator.randrange(4)
                start = base + offset if stride > 0 else base + 4092 - offset
                program.asm(f"vlse32.v v{vd}, (a0), a1", a0=start, a1=stride)
            elif pick < 0.85:
                program.asm(f"vluxei32.v v{vd}, (a0), v31", a0=base + 1024)
            elif pick < 0.9:
                program.asm(f"vse32.v v{generator.randint(16, 30)}, (a0)",
                            a0=base + 2048 + 4 * generator.randrange(448))
            elif pick < 0.93:
                program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=generator.choice([0, 1, 7, 31, 50, 64, 200]))
            elif pick < 0.97:
                program.asm(f"vmv.x.s a0, v{generator.randint(0, 30)}")
            else:
                program.asm(f"vfmv.f.s fa0, v{generator.randint(0, 30)}")
    plan.drain({thread: (plan.base(thread) + 2048, 2048) for thread in range(vpu.THREADS)})
    plan.dump({thread: list(range(16, 31)) for thread in range(vpu.THREADS)},
              {thread: plan.base(thread) + 2048 for thread in range(vpu.THREADS)}, 2048)
    return case


# Issue-table entries of the producer and the move in the chaining cases
CHAINING_ENTRIES = [(0, 1), (1, 2), (1, 3), (2, 5), (4, 7), (5, 6)]

RUNS = {
    "isa": lambda: [isa_case("isa_integer", INTEGER_FORMS, integer_value, 11),
                    isa_case("isa_float", FLOAT_FORMS, float_value, 12), config_case(13), normalize_case(14)]
                   + range_order_cases(),
    "memory": lambda: ([memory_case(21), permutation_case(22)]
                       + [case for bank in range(8) for case in bank_cases(bank)] + [load_order_case(23)]),
    "workload": lambda: [workload_case(1)],
    "starvation": lambda: [starvation_case(101)] + [case for flooder in range(vpu.THREADS)
                                                    for case in pointer_cases(flooder)],
    "hazards": lambda: [hazards_case(31), drain_after_store_case(32), double_completion_case(36)]
                       + [entries_case(f"hazards_entries_{seed}", seed) for seed in (33, 34, 35)],
    "dma": lambda: ([dma_case(41), dma_rules_case(42), dma_concurrent_case(43), dma_during_stream_case(44),
                     dma_drop_case(45)]
                    + [dma_rate_case(beats) for beats in (16, 256, 1024)] + [dma_younger_drop_case(46),
                                                                             dma_behind_stores_case(47)]),
    "vreset": lambda: [vclk_reset_case(51), vclk_reset_ring_write_case(52), vclk_reset_command_case(53)],
    "ringreset": lambda: [ring_reset_case(61)],
    "limits": lambda: ([case for fma in range(vpu.THREADS) for memory in range(vpu.THREADS) if fma != memory
                        for case in lane_order_cases(fma, memory)]
                       + [result_queue_case(71), credits_case(72), fairness_case(73)]
                       + [grant_case(bank) for bank in range(8)]
                       + [case for producer, consumer in CHAINING_ENTRIES
                          for case in chaining_cases(producer, consumer)]),
    "ring": lambda: [ring_map_case(81), ring_traffic_case(82), ring_back_to_back_case(83)],
    "random": lambda: [random_case("random_streams", 91)],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    selected = arguments.runs or list(RUNS)
    for run_name in selected:
        cases = RUNS[run_name]()
        names = []
        for case in cases:
            directory = os.path.join(CASES, case.name)
            result = testcase.build(case, directory)
            names.append(case.name)
            print(f"{run_name:10} {case.name:24} {sum(len(p.operations) for p in case.programs):6} "
                  f"core operations {len(case.ring.operations):5} ring operations"
                  + (f", {result.element_ops} element operations" if case.figure else ""))
        with open(os.path.join(CASES, f"run_{run_name}.hex"), "w") as handle:
            for name in names:
                handle.write(name.encode().hex().rjust(64, "0") + f" // {name}\n")


if __name__ == "__main__":
    sys.exit(main())
