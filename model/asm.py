"""Assembler for the supported RVV 1.0 instructions, plus the encodings the tests need to see dropped."""

import re

from fp32 import from_float

OP_V = 0x57
LOAD_FP = 0x07
STORE_FP = 0x27

OPIVV, OPFVV, OPMVV, OPIVI, OPIVX, OPFVF, OPMVX, OPCFG = range(8)

# Integer funct6 and the forms each mnemonic has
INTEGER = {
    "vadd": (0b000000, "vxi"),
    "vsub": (0b000010, "vx"),
    "vrsub": (0b000011, "xi"),
    "vminu": (0b000100, "vx"),
    "vmin": (0b000101, "vx"),
    "vmaxu": (0b000110, "vx"),
    "vmax": (0b000111, "vx"),
    "vand": (0b001001, "vxi"),
    "vor": (0b001010, "vxi"),
    "vxor": (0b001011, "vxi"),
    "vsll": (0b100101, "vxi"),
    "vsrl": (0b101000, "vxi"),
    "vsra": (0b101001, "vxi"),
    # unsupported, encoded only to test that they are dropped
    "vsaddu": (0b100000, "vxi"),
    "vslideup": (0b001110, "xi"),
}

MULTIPLY = {
    "vmulhu": 0b100100,
    "vmul": 0b100101,
    "vmulhsu": 0b100110,
    "vmulh": 0b100111,
    "vdiv": 0b100001,
    "vredsum": 0b000000,
}
MULTIPLY_ADD = {"vmacc": 0b101101, "vnmsac": 0b101111}

FLOAT = {
    "vfadd": (0b000000, "vf"),
    "vfsub": (0b000010, "vf"),
    "vfmin": (0b000100, "vf"),
    "vfmax": (0b000110, "vf"),
    "vfsgnj": (0b001000, "vf"),
    "vfsgnjn": (0b001001, "vf"),
    "vfsgnjx": (0b001010, "vf"),
    "vfmul": (0b100100, "vf"),
    "vfrsub": (0b100111, "f"),
    "vfdiv": (0b100000, "vf"),
}
FLOAT_MULTIPLY_ADD = {"vfmacc": 0b101100, "vfnmacc": 0b101101, "vfmsac": 0b101110, "vfnmsac": 0b101111}

# Memory: mnemonic stem -> mop
MEMORY = {"vle": 0b00, "vse": 0b00, "vlse": 0b10, "vsse": 0b10,
          "vluxei": 0b01, "vsuxei": 0b01, "vloxei": 0b11, "vsoxei": 0b11}
WIDTH = {8: 0b000, 16: 0b101, 32: 0b110, 64: 0b111}

SEW = {"e8": 0, "e16": 1, "e32": 2, "e64": 3}
LMUL = {"m1": 0, "m2": 1, "m4": 2, "m8": 3, "mf8": 5, "mf4": 6, "mf2": 7}

ABI_X = ["zero", "ra", "sp", "gp", "tp", "t0", "t1", "t2", "s0", "s1", "a0", "a1", "a2", "a3", "a4",
         "a5", "a6", "a7", "s2", "s3", "s4", "s5", "s6", "s7", "s8", "s9", "s10", "s11", "t3", "t4",
         "t5", "t6"]
ABI_F = ["ft0", "ft1", "ft2", "ft3", "ft4", "ft5", "ft6", "ft7", "fs0", "fs1", "fa0", "fa1", "fa2",
         "fa3", "fa4", "fa5", "fa6", "fa7", "fs2", "fs3", "fs4", "fs5", "fs6", "fs7", "fs8", "fs9",
         "fs10", "fs11", "ft8", "ft9", "ft10", "ft11"]


class AsmError(Exception):
    pass


def x_register(name):
    if name in ABI_X:
        return ABI_X.index(name)
    if name == "fp":
        return 8
    match = re.fullmatch(r"x(\d+)", name)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AsmError(f"not an integer register: {name}")


def f_register(name):
    if name in ABI_F:
        return ABI_F.index(name)
    match = re.fullmatch(r"f(\d+)", name)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AsmError(f"not a floating-point register: {name}")


def v_register(name):
    match = re.fullmatch(r"v(\d+)", name)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AsmError(f"not a vector register: {name}")


def immediate(text, low, high):
    value = int(text, 0)
    if not low <= value <= high:
        raise AsmError(f"immediate {text} out of range")
    return value


def vtype_bits(fields):
    sew = lmul = 0
    tail = mask = 0
    for field in fields:
        if field in SEW:
            sew = SEW[field]
        elif field in LMUL:
            lmul = LMUL[field]
        elif field in ("ta", "tu"):
            tail = int(field == "ta")
        elif field in ("ma", "mu"):
            mask = int(field == "ma")
        else:
            raise AsmError(f"unknown vtype field {field}")
    return (mask << 7) | (tail << 6) | (sew << 3) | lmul


def op_v(funct6, vm, vs2, field1, funct3, vd):
    return (funct6 << 26) | (vm << 25) | (vs2 << 20) | (field1 << 15) | (funct3 << 12) | (vd << 7) | OP_V


class Scalars:
    """Values of the scalar registers that an instruction reads."""

    def __init__(self, values):
        self.values = values

    def x(self, number):
        if number == 0:
            return 0
        for name in (ABI_X[number], f"x{number}"):
            if name in self.values:
                return self.values[name] & 0xFFFFFFFF
        raise AsmError(f"no value given for x{number}")

    def f(self, number):
        for name in (ABI_F[number], f"f{number}"):
            if name in self.values:
                value = self.values[name]
                return from_float(value) if isinstance(value, float) else value & 0xFFFFFFFF
        raise AsmError(f"no value given for f{number}")


def assemble(text, **values):
    """Return (instruction word, scalar used, scalar mask) for one line of assembly.

    The scalar mask marks the bits of the 64-bit scalar that the instruction reads; the core
    may send anything in the others.
    """
    text = text.strip()
    mnemonic, _, rest = text.partition(" ")
    operands = [item.strip() for item in re.split(r",(?![^()]*\))", rest)] if rest.strip() else []
    scalars = Scalars(values)

    vm = 1
    if operands and operands[-1] == "v0.t":
        vm = 0
        operands = operands[:-1]

    low_mask = 0xFFFFFFFF
    both_mask = 0xFFFFFFFFFFFFFFFF

    # Configuration
    if mnemonic == "vsetvli":
        rd, rs1 = x_register(operands[0]), x_register(operands[1])
        zimm = vtype_bits(operands[2:])
        word = (zimm << 20) | (rs1 << 15) | (OPCFG << 12) | (rd << 7) | OP_V
        return word, scalars.x(rs1), low_mask
    if mnemonic == "vsetivli":
        rd, uimm = x_register(operands[0]), immediate(operands[1], 0, 31)
        zimm = vtype_bits(operands[2:])
        word = (0b11 << 30) | (zimm << 20) | (uimm << 15) | (OPCFG << 12) | (rd << 7) | OP_V
        return word, 0, 0
    if mnemonic == "vsetvl":
        rd, rs1, rs2 = (x_register(name) for name in operands)
        word = (1 << 31) | (rs2 << 20) | (rs1 << 15) | (OPCFG << 12) | (rd << 7) | OP_V
        return word, scalars.x(rs1) | (scalars.x(rs2) << 32), both_mask

    # Moves
    if mnemonic == "vmv.x.s":
        return op_v(0b010000, 1, v_register(operands[1]), 0, OPMVV, x_register(operands[0])), 0, 0
    if mnemonic == "vfmv.f.s":
        return op_v(0b010000, 1, v_register(operands[1]), 0, OPFVV, f_register(operands[0])), 0, 0
    if mnemonic == "vmv.v.v":
        return op_v(0b010111, 1, 0, v_register(operands[1]), OPIVV, v_register(operands[0])), 0, 0
    if mnemonic == "vmv.v.x":
        rs1 = x_register(operands[1])
        return op_v(0b010111, 1, 0, rs1, OPIVX, v_register(operands[0])), scalars.x(rs1), low_mask
    if mnemonic == "vmv.v.i":
        imm = immediate(operands[1], -16, 15) & 0x1F
        return op_v(0b010111, 1, 0, imm, OPIVI, v_register(operands[0])), 0, 0
    if mnemonic == "vfmv.v.f":
        rs1 = f_register(operands[1])
        return op_v(0b010111, 1, 0, rs1, OPFVF, v_register(operands[0])), scalars.f(rs1), low_mask

    # Memory
    match = re.fullmatch(r"(v[a-z]+?)(8|16|32|64)(ff)?\.v", mnemonic)
    if match and match.group(1) in MEMORY:
        stem, width, fault_first = match.group(1), int(match.group(2)), match.group(3)
        store = stem.startswith("vs")
        vd = v_register(operands[0])
        base = re.fullmatch(r"\((\w+)\)", operands[1])
        if not base:
            raise AsmError(f"bad base {operands[1]}")
        rs1 = x_register(base.group(1))
        mop = MEMORY[stem]
        field2 = 0b10000 if fault_first else 0
        scalar = scalars.x(rs1)
        mask = low_mask
        if mop == 0b10:
            rs2 = x_register(operands[2])
            field2 = rs2
            scalar |= scalars.x(rs2) << 32
            mask = both_mask
        elif mop in (0b01, 0b11):
            field2 = v_register(operands[2])
        opcode = STORE_FP if store else LOAD_FP
        word = ((mop << 26) | (vm << 25) | (field2 << 20) | (rs1 << 15) | (WIDTH[width] << 12)
                | (vd << 7) | opcode)
        return word, scalar, mask

    # Arithmetic
    stem, _, form = mnemonic.partition(".")
    if stem in INTEGER:
        funct6, forms = INTEGER[stem]
        vd, vs2 = v_register(operands[0]), v_register(operands[1])
        if form == "vv" and "v" in forms:
            return op_v(funct6, vm, vs2, v_register(operands[2]), OPIVV, vd), 0, 0
        if form == "vx" and "x" in forms:
            rs1 = x_register(operands[2])
            return op_v(funct6, vm, vs2, rs1, OPIVX, vd), scalars.x(rs1), low_mask
        if form == "vi" and "i" in forms:
            unsigned = stem in ("vsll", "vsrl", "vsra", "vslideup")
            imm = immediate(operands[2], 0, 31) if unsigned else immediate(operands[2], -16, 15) & 0x1F
            return op_v(funct6, vm, vs2, imm, OPIVI, vd), 0, 0
    if stem in MULTIPLY:
        vd, vs2 = v_register(operands[0]), v_register(operands[1])
        if form == "vv":
            return op_v(MULTIPLY[stem], vm, vs2, v_register(operands[2]), OPMVV, vd), 0, 0
        if form == "vx":
            rs1 = x_register(operands[2])
            return op_v(MULTIPLY[stem], vm, vs2, rs1, OPMVX, vd), scalars.x(rs1), low_mask
    if stem in MULTIPLY_ADD:
        vd, vs2 = v_register(operands[0]), v_register(operands[2])
        if form == "vv":
            return op_v(MULTIPLY_ADD[stem], vm, vs2, v_register(operands[1]), OPMVV, vd), 0, 0
        if form == "vx":
            rs1 = x_register(operands[1])
            return op_v(MULTIPLY_ADD[stem], vm, vs2, rs1, OPMVX, vd), scalars.x(rs1), low_mask
    if stem in FLOAT:
        funct6, forms = FLOAT[stem]
        vd, vs2 = v_register(operands[0]), v_register(operands[1])
        if form == "vv" and "v" in forms:
            return op_v(funct6, vm, vs2, v_register(operands[2]), OPFVV, vd), 0, 0
        if form == "vf" and "f" in forms:
            rs1 = f_register(operands[2])
            return op_v(funct6, vm, vs2, rs1, OPFVF, vd), scalars.f(rs1), low_mask
    if stem in FLOAT_MULTIPLY_ADD:
        vd, vs2 = v_register(operands[0]), v_register(operands[2])
        if form == "vv":
            return op_v(FLOAT_MULTIPLY_ADD[stem], vm, vs2, v_register(operands[1]), OPFVV, vd), 0, 0
        if form == "vf":
            rs1 = f_register(operands[1])
            return op_v(FLOAT_MULTIPLY_ADD[stem], vm, vs2, rs1, OPFVF, vd), scalars.f(rs1), low_mask
    raise AsmError(f"cannot assemble: {text}")
