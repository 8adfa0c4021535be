"""The workload's four kernels, and a table of their element operations by unit when run as a script."""

import random
import sys

import fp32
import testcase
import vpu

FLOAT_RANGE = 1.0


def random_floats(generator, count, scale=FLOAT_RANGE):
    return [fp32.from_float(generator.uniform(-scale, scale)) for _ in range(count)]


class Kernel:
    """A kernel's vector memory layout, L2 input image and program."""

    name = ""
    inputs = 0          # bytes filled from L2 before the kernel starts
    outputs = (0, 0)    # vector memory offset and bytes drained after it ends

    def __init__(self, base, generator):
        self.base = base
        self.generator = generator
        self.words = []

    def size(self):
        raise NotImplementedError

    def emit(self, program):
        raise NotImplementedError

    def finish(self, program, last_store_address):
        """End on a result that waits for the last store of the kernel.

        A load after a store is broadcast only once the store has completed in every lane, so
        the result cannot return before the kernel's last element is in the vector memory.
        """
        program.asm("vle32.v v31, (a0)", a0=last_store_address)
        program.asm("vmv.x.s a0, v31")


class MatrixMultiply(Kernel):
    """C (8 x 64) = A (8 x 14) B (14 x 64), register-blocked: one row of B per eight vfmacc.vf."""

    name = "matrix multiply"
    depth = 14
    rows = 8

    def size(self):
        return (self.depth + self.rows) * 256

    def setup(self):
        self.a = [random_floats(self.generator, self.depth) for _ in range(self.rows)]
        self.words = random_floats(self.generator, self.depth * 64)
        self.inputs = self.depth * 256
        self.outputs = (self.depth * 256, self.rows * 256)

    def emit(self, program):
        b = self.base
        c = self.base + self.depth * 256
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for k in range(self.depth):
            row = 16 + (k % 2)
            program.asm(f"vle32.v v{row}, (a0)", a0=b + 256 * k)
            for i in range(self.rows):
                if k == 0:
                    program.asm(f"vfmul.vf v{i}, v{row}, fa0", fa0=self.a[i][k])
                else:
                    program.asm(f"vfmacc.vf v{i}, fa0, v{row}", fa0=self.a[i][k])
        for i in range(self.rows):
            program.asm(f"vse32.v v{i}, (a0)", a0=c + 256 * i)
        self.finish(program, c + 256 * (self.rows - 1))


class Fir(Kernel):
    """32-tap FIR over 128 outputs, vectorized over outputs: one load per vfmacc.vf."""

    name = "32-tap FIR"
    taps = 32
    blocks = 2

    def size(self):
        return (self.blocks * 64 + self.taps) * 4 + self.blocks * 256

    def setup(self):
        samples = self.blocks * 64 + self.taps
        self.h = random_floats(self.generator, self.taps, 0.25)
        self.words = random_floats(self.generator, samples)
        self.inputs = samples * 4
        self.outputs = (samples * 4, self.blocks * 256)

    def emit(self, program):
        x = self.base
        y = self.base + self.inputs
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for block in range(self.blocks):
            first = block * 64
            for k in range(self.taps):
                sample = 1 + (k % 2)
                # y[n] = sum of h[k] x[n - k], with x stored from x[-31] on
                program.asm(f"vle32.v v{sample}, (a0)", a0=x + 4 * (first + self.taps - 1 - k))
                if k == 0:
                    program.asm(f"vfmul.vf v8, v{sample}, fa0", fa0=self.h[k])
                else:
                    program.asm(f"vfmacc.vf v8, fa0, v{sample}", fa0=self.h[k])
            program.asm("vse32.v v8, (a0)", a0=y + 256 * block)
        self.finish(program, y + 256 * (self.blocks - 1))


class FixedPoint(Kernel):
    """INT32 gain, shift, offset and clamp in place, four vectors at a time."""

    name = "INT32 fixed point"
    vectors = 19
    batch = 4

    def size(self):
        return self.vectors * 256

    def setup(self):
        self.words = [self.generator.randrange(-(1 << 20), 1 << 20) & vpu.MASK32
                      for _ in range(self.vectors * 64)]
        self.gain = self.generator.randrange(1, 1 << 10)
        self.offset = self.generator.randrange(-(1 << 12), 1 << 12)
        self.inputs = self.vectors * 256
        self.outputs = (0, self.vectors * 256)

    def emit(self, program):
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        for first in range(0, self.vectors, self.batch):
            count = min(self.batch, self.vectors - first)
            registers = [1 + index for index in range(count)]
            for index, register in enumerate(registers):
                program.asm(f"vle32.v v{register}, (a0)", a0=self.base + 256 * (first + index))
            for register in registers:
                program.asm(f"vmul.vx v{register}, v{register}, a0", a0=self.gain)
                program.asm(f"vsra.vi v{register}, v{register}, 8")
                program.asm(f"vadd.vx v{register}, v{register}, a0", a0=self.offset)
                program.asm(f"vmin.vx v{register}, v{register}, a0", a0=32767)
                program.asm(f"vmax.vx v{register}, v{register}, a0", a0=-32768)
            for index, register in enumerate(registers):
                program.asm(f"vse32.v v{register}, (a0)", a0=self.base + 256 * (first + index))
        self.finish(program, self.base + 256 * (self.vectors - 1))


class SparseMatrixVector(Kernel):
    """CSR y = A x over 64 rows of 4 nonzeros, vectorized over rows, as six power-iteration steps.

    Every row has the same number of nonzeros, so the k-th nonzero of all rows is one gather
    from rowptr + k without masks.
    """

    name = "CSR sparse matrix-vector"
    rows = 64
    per_row = 4
    steps = 6

    def layout(self):
        rowptr = self.base
        values = rowptr + 256
        columns = values + self.rows * self.per_row * 4
        x = columns + self.rows * self.per_row * 4
        y = x + 256
        return rowptr, values, columns, x, y

    def size(self):
        return 256 + 2 * self.rows * self.per_row * 4 + 512

    def setup(self):
        nonzeros = self.rows * self.per_row
        rowptr = [self.per_row * row for row in range(self.rows)]
        values = random_floats(self.generator, nonzeros, 0.5)
        columns = []
        for _ in range(self.rows):
            columns += sorted(self.generator.sample(range(self.rows), self.per_row))
        x = random_floats(self.generator, self.rows)
        self.words = rowptr + values + columns + x
        self.inputs = len(self.words) * 4
        _, _, _, x_address, y_address = self.layout()
        last = y_address if self.steps % 2 else x_address
        self.outputs = (last - self.base, 256)

    def emit(self, program):
        rowptr, values, columns, x, y = self.layout()
        program.asm("vsetvli t0, a0, e32, m1, ta, ma", a0=64)
        program.asm("vle32.v v1, (a0)", a0=rowptr)
        program.asm("vsll.vi v2, v1, 2")
        source, target = x, y
        for _ in range(self.steps):
            for k in range(self.per_row):
                value, column, element = 8 + 3 * k, 9 + 3 * k, 10 + 3 * k
                program.asm(f"vluxei32.v v{value}, (a0), v2", a0=values + 4 * k)
                program.asm(f"vluxei32.v v{column}, (a0), v2", a0=columns + 4 * k)
                program.asm(f"vsll.vi v{column}, v{column}, 2")
                program.asm(f"vluxei32.v v{element}, (a0), v{column}", a0=source)
                if k == 0:
                    program.asm(f"vfmul.vv v4, v{value}, v{element}")
                else:
                    program.asm(f"vfmacc.vv v4, v{value}, v{element}")
            program.asm("vse32.v v4, (a0)", a0=target)
            source, target = target, source
        self.finish(program, source)


KERNELS = [MatrixMultiply, Fir, FixedPoint, SparseMatrixVector]


def place(generator):
    """The four kernels packed into the 16 KB vector memory, thread t running kernel t."""
    kernels = []
    base = 0
    for kind in KERNELS:
        kernel = kind(base, generator)
        kernel.setup()
        kernels.append(kernel)
        base += (kernel.size() + 15) // 16 * 16
    if base > vpu.VMEM_BYTES:
        raise vpu.ModelError("the workload does not fit the vector memory")
    return kernels


def unit_operations(kernel):
    """Element operations of one kernel by unit, from the model running it alone."""
    case = testcase.Case("shares")
    case.region(0, 0, vpu.VMEM_BYTES)
    run = testcase.CaseRun(case)
    run.machine.vmem = [0] * vpu.VMEM_WORDS
    for index, word in enumerate(kernel.words):
        run.machine.vmem[kernel.base // 4 + index] = word
    kernel.emit(case.thread(0))
    run.run()
    return dict(run.machine.threads[0].element_ops)


def share_table():
    generator = random.Random(1)
    kernels = place(generator)
    lines = []
    header = f"{'kernel':26} {'FMA':>6} {'ALU':>6} {'memory':>7} {'total':>7} {'FMA':>6} {'ALU':>6} {'memory':>7}"
    lines.append(header)
    totals = {"fma": 0, "alu": 0, "memory": 0}
    for kernel in kernels:
        counts = unit_operations(kernel)
        total = sum(counts.values())
        for unit in totals:
            totals[unit] += counts[unit]
        lines.append(f"{kernel.name:26} {counts['fma']:6} {counts['alu']:6} {counts['memory']:7} {total:7} "
                     f"{counts['fma'] / total:6.2f} {counts['alu'] / total:6.2f} {counts['memory'] / total:7.2f}")
    total = sum(totals.values())
    lines.append(f"{'all four':26} {totals['fma']:6} {totals['alu']:6} {totals['memory']:7} {total:7} "
                 f"{totals['fma'] / total:6.2f} {totals['alu'] / total:6.2f} {totals['memory'] / total:7.2f}")

    # Each unit takes one element per lane per cycle, four per cycle over the lanes
    busiest = max(totals, key=totals.get)
    bound = total / (totals[busiest] / 4)
    lines.append(f"unit bound with the four kernels at once: {bound:.1f} element operations per cycle "
                 f"({busiest} unit busiest)")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.stdout.write(share_table() + "\n")
