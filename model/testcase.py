"""Test cases: per-thread programs and a ring script, run through the model and written as hex files.

The bench runs the threads and the ring concurrently. The model runs the ring script in order and
each thread only as far as the ring waits for it, so any effect that is not ordered by a post, a
mark or a DMA done bit shows up as a ModelError here rather than as a flaky bench run.
"""

import os
import random

import asm
import vpu
from vpu import ModelError

# Core program operations
CORE_SEND, CORE_WAIT_MARK, CORE_POST_ACCEPTED, CORE_POST_DONE, CORE_HOLD_OUT, CORE_PHASE, \
    CORE_KNOBS, CORE_END = range(8)
CORE_IDLE = 8

# Ring script operations
RING_WRITE, RING_READ, RING_FORWARD, RING_SYNC, RING_POLL, RING_WAIT_POST, RING_MARK, \
    RING_CHECK_L2, RING_VRESET, RING_VRESET_WAIT, RING_RRESET, RING_RRESET_WAIT, RING_IDLE, \
    RING_L2_KNOBS, RING_KNOBS, RING_EXPECT_NO_L2, RING_END = range(1, 18)
RING_EXPECT_STALLS = 18

# Ring operation flags
MAYBE_LOST = 0x01
VRESET_NOW = 0x00
VRESET_AFTER_PAYLOAD = 0x10
VRESET_AFTER_L2_REQUESTS = 0x20
VRESET_SPANNING_PAYLOAD = 0x30
VRESET_VCLK_AFTER_PAYLOAD = 0x40

RESULT_DONT_CARE = 0x01
RESULT_OLD_OR_NEW = 0x02
RESULT_FIRST_READ = 0x04

ENCODINGS_WITH_SCALAR_RESULT = {(0b010000, 0b010), (0b010000, 0b001)}


class Program:
    """The operation list of one core."""

    def __init__(self, case, thread):
        self.case = case
        self.thread = thread
        self.operations = []
        self.post_count = 0
        self.ordered_reads = {}

    def asm(self, text, **values):
        word, scalar, used = asm.assemble(text, **values)
        junk = self.case.random.getrandbits(64) & ~used
        self.operations.append((CORE_SEND, 0, word, scalar | junk, text))
        return self

    def raw(self, word, scalar=0, note=""):
        funct6, funct3 = word >> 26, (word >> 12) & 7
        if word & 0x7F == 0x57 and (funct6, funct3) in ENCODINGS_WITH_SCALAR_RESULT:
            if vpu.decode(word, scalar).kind != "to_core":
                raise ModelError("an illegal form of a move to the core has no specified result")
        self.operations.append((CORE_SEND, 0, word, scalar, note or f".word {word:#010x}"))
        return self

    def post(self, done=True):
        self.post_count += 1
        kind = CORE_POST_DONE if done else CORE_POST_ACCEPTED
        self.operations.append((kind, self.post_count, 0, 0, "post" + ("" if done else " accepted")))
        return self.post_count

    def ordered_read(self, old, new, first=False):
        """The last instruction, a vmv.x.s, moves a word that another thread's store changes from old
        to new at a moment that nothing orders. It may return either, but once a read of the sequence
        has returned new no later one may return old; first starts a sequence."""
        _, _, word, scalar, text = self.operations[-1]
        if vpu.decode(word, scalar).operation != "vmv.x.s":
            raise ModelError(f"'{text}' cannot be an ordered read")
        if old == new:
            raise ModelError("an ordered read needs two different words")
        self.ordered_reads[len(self.operations) - 1] = (old & vpu.MASK32, new & vpu.MASK32, first)
        return self

    def idle(self, cycles):
        self.operations.append((CORE_IDLE, cycles, 0, 0, f"idle {cycles}"))
        return self

    def wait_mark(self, mark):
        self.operations.append((CORE_WAIT_MARK, mark, 0, 0, f"wait for mark {mark}"))
        return self

    def hold_out(self, mark):
        self.operations.append((CORE_HOLD_OUT, mark, 0, 0, f"hold out_ready low until mark {mark}"))
        return self

    def phase(self):
        self.operations.append((CORE_PHASE, 0, 0, 0, "after the next vclk reset"))
        return self

    def knobs(self, in_gap=0, out_stall=0, burst=1):
        """in_gap and out_stall in percent; burst is the longest stall in cycles."""
        scalar = (burst << 16) | (out_stall << 8) | in_gap
        self.operations.append((CORE_KNOBS, 0, 0, scalar, f"stalls in {in_gap}% out {out_stall}%"))
        return self

    def settle(self):
        """Return a result through a vset* that keeps vl and vtype, then post.

        Decode is in order, so the result proves that every earlier instruction has been
        decoded and any illegal bit it sets is visible to a later ring read.
        """
        self.operations.append(("settle",))
        return self.post()


class Ring:
    """The ring controller's script."""

    def __init__(self, case):
        self.case = case
        self.operations = []
        self.mark_count = 0
        self.shadow = [[0] * 5 for _ in range(vpu.THREADS)]

    def _add(self, operation, flags=0, address=0, data=0, mask=0, argument=0, note=""):
        self.operations.append([operation, flags, address, data, mask, argument, note])

    def read(self, address, expect=None, mask=None, maybe_lost=False):
        """Read and check; expect None lets the model give the value."""
        flags = MAYBE_LOST if maybe_lost else 0
        self.operations.append([RING_READ, flags, address, expect, mask, 0, f"read {address:#05x}"])

    def forward(self, header, payload):
        self._add(RING_FORWARD, 0, header, payload, note=f"pass on {header:#06x} {payload:#06x}")

    def sync(self):
        self._add(RING_SYNC, note="wait for every response")

    def poll_done(self, channel, attempts=4000):
        self._add(RING_POLL, 0, vpu.REG_DMA_STATUS, 1 << channel, 1 << channel, attempts,
                  note=f"poll DMA done {channel}")

    def wait_post(self, thread, post):
        self._add(RING_WAIT_POST, 0, thread, argument=post, note=f"wait for thread {thread} post {post}")

    def next_mark(self):
        """The number that the next mark() will set, for cores that must wait for it."""
        return self.mark_count + 1

    def mark(self):
        self.mark_count += 1
        self._add(RING_MARK, argument=self.mark_count, note=f"mark {self.mark_count}")
        return self.mark_count

    def check_l2(self, first_line, count):
        self._add(RING_CHECK_L2, 0, first_line, count, note=f"check L2 lines {first_line:#x}+{count}")

    def vreset(self, low_cycles, trigger=VRESET_NOW, after=0):
        self.shadow = [[0] * 5 for _ in range(vpu.THREADS)]
        self._add(RING_VRESET, trigger, 0, low_cycles, argument=after,
                  note=f"vclk reset for {low_cycles} cycles")

    def vreset_wait(self):
        self._add(RING_VRESET_WAIT, note="wait for the end of the vclk reset")

    def rreset(self, low_cycles, delay=0):
        self._add(RING_RRESET, 0, 0, low_cycles, argument=delay,
                  note=f"ring reset for {low_cycles} cycles after {delay}")

    def rreset_wait(self):
        self._add(RING_RRESET_WAIT, note="wait for the end of the ring reset")

    def idle(self, cycles):
        self._add(RING_IDLE, argument=cycles, note=f"idle {cycles}")

    def l2_knobs(self, credit_min, credit_max, answer_min, answer_max):
        self._add(RING_L2_KNOBS, 0, credit_min, credit_max, answer_min, answer_max,
                  note=f"L2 credit delay {credit_min}..{credit_max}, answer {answer_min}..{answer_max}")

    def knobs(self, in_gap=0, out_stall=0, burst=1):
        self._add(RING_KNOBS, 0, in_gap, out_stall, 0, burst,
                  note=f"ring stalls in {in_gap}% out {out_stall}%")

    def expect_no_l2(self, cycles):
        self._add(RING_EXPECT_NO_L2, argument=cycles, note=f"no L2 request for {cycles} cycles")

    def expect_stalls(self):
        """The node must have held ring_in_ready low against an offered flit since the last such check."""
        self._add(RING_EXPECT_STALLS, note="ring_in_ready was low against an offered flit")

    # DMA programming

    def dma_setup(self, channel, l2_line, vmem_address, beats, every=False):
        """Program a channel; registers that already hold their value are skipped unless every."""
        values = [l2_line & 0xFFFF, (l2_line >> 16) & 0xFFFF, (l2_line >> 32) & 0xF,
                  (vmem_address >> 4) & 0x3FF, beats]
        for field, value in enumerate(values):
            if every or self.shadow[channel][field] != value:
                self.write(vpu.DMA_BASE + 8 * channel + field, value)

    def write(self, address, data, maybe_lost=False):
        offset = address - vpu.DMA_BASE
        if 0 <= offset < 8 * vpu.THREADS and offset % 8 < 5:
            width = vpu.DMA_FIELD_BITS[offset % 8]
            self.shadow[offset // 8][offset % 8] = None if maybe_lost else data & ((1 << width) - 1)
        self._add(RING_WRITE, MAYBE_LOST if maybe_lost else 0, address, data,
                  note=f"write {address:#05x} = {data:#06x}")

    def dma_start(self, channel, drain):
        self.write(vpu.DMA_BASE + 8 * channel + vpu.DMA_CMD, int(drain))

    def dma(self, channel, drain, l2_line, vmem_address, beats, wait=True, every=False):
        self.dma_setup(channel, l2_line, vmem_address, beats, every)
        self.dma_start(channel, drain)
        if wait:
            self.poll_done(channel)


class Case:
    def __init__(self, name, seed=1, l2_base=0x000040000, watchdog=None):
        self.name = name
        self.random = random.Random(f"{name}:{seed}")
        self.l2_base = l2_base
        self.watchdog = watchdog
        self.programs = [Program(self, thread) for thread in range(vpu.THREADS)]
        self.ring = Ring(self)
        self.l2_init = {}
        self.regions = [[] for _ in range(vpu.THREADS)]
        self.figure = False
        self.fairness = 0
        # Window bound in cycles: kind 1 holds it outright, kind 2 adds it to the previous case's window
        self.window_bound = 0
        self.window_kind = 0
        # Beats and cycle bounds of the one fill and one drain of a rate case, at the L2 port
        self.fill_rate = (0, 0)
        self.drain_rate = (0, 0)
        self.description = ""

    def thread(self, number):
        return self.programs[number]

    def region(self, thread, start, size):
        self.regions[thread].append((start, start + size))

    def l2_words(self, line, words):
        """Initial L2 contents from line (offset in the window), four words per line."""
        for index in range(0, len(words), 4):
            chunk = list(words[index:index + 4]) + [0] * (4 - len(words[index:index + 4]))
            self.l2_init[line + index // 4] = [value & vpu.MASK32 for value in chunk]

    def l2_line_address(self, offset):
        return (self.l2_base + offset) % (1 << 36)


# Running a case through the model

class CaseRun:
    """The model's run of one case."""

    def __init__(self, case):
        self.case = case
        self.machine = vpu.Machine(case.l2_base)
        self.machine.regions = case.regions
        for index, words in case.l2_init.items():
            self.machine.l2[index] = list(words)
        threads = vpu.THREADS

        # Thread progress and what the ring knows of it
        self.position = [0] * threads
        self.posted = [0] * threads
        self.post_phase = [dict() for _ in range(threads)]
        self.phase = [0] * threads
        self.mark_seen = [-1] * threads
        self.mark_positions = {}
        self.results = [[] for _ in range(threads)]

        # Effects that a vclk reset in mid-traffic leaves undecided
        self.phase_registers = [set() for _ in range(threads)]
        self.phase_words = [set() for _ in range(threads)]
        self.pre_reset_dma_registers = None

        # Whether a ring read of the illegal bits can be predicted
        self.last_illegal = [-1] * threads
        self.last_result = [-1] * threads
        self.stopped_at_done_post = [False] * threads

        self.dma_active = [None] * threads
        self.l2_written = set()
        self.snapshots = []
        self.ring_position = 0
        self.in_vreset_window = False
        self.in_rreset_window = False
        self.element_ops = 0

    # Threads

    def run_thread(self, thread, until_post=None, maybe=False):
        """Run until the post, a mark not yet set, a phase boundary or the end."""
        program = self.case.programs[thread].operations
        while self.position[thread] < len(program):
            index = self.position[thread]
            operation = program[index]
            kind = operation[0]
            if kind == "settle":
                state = self.machine.threads[thread]
                vtype = "e32, m1" if not state.vill else "e8, m1"
                word, scalar, _ = asm.assemble(f"vsetvli x0, x0, {vtype}")
                program[index] = (CORE_SEND, 0, word, scalar, f"vsetvli x0, x0, {vtype}")
                continue
            if kind == CORE_PHASE:
                return "phase"
            if kind == CORE_WAIT_MARK and not maybe:
                mark = operation[1]
                if mark not in self.mark_positions:
                    return "blocked"
                self.mark_seen[thread] = max(self.mark_seen[thread], self.mark_positions[mark])
            self.position[thread] += 1
            if kind == CORE_SEND:
                self.send(thread, index, operation, maybe)
            elif kind in (CORE_POST_ACCEPTED, CORE_POST_DONE) and not maybe:
                self.posted[thread] = operation[1]
                self.post_phase[thread][operation[1]] = self.phase[thread]
                self.stopped_at_done_post[thread] = kind == CORE_POST_DONE
                if until_post is not None and operation[1] >= until_post:
                    return "posted"
        return "end"

    def send(self, thread, index, operation, maybe):
        """Run one instruction; maybe marks one that a vclk reset may or may not have let finish."""
        _, _, word, scalar, text = operation
        machine = self.machine
        state = machine.threads[thread]
        returns = vpu.decode(word, scalar).kind in ("config", "to_core")
        self.phase_words[thread] |= vpu.written_words(machine, thread, word, scalar)
        if maybe:
            # its destinations become unknown anyway, so it may overlap a DMA
            records = machine.dma_records
            machine.dma_records = []
            result, executed = vpu.execute(machine, thread, word, scalar, self.mark_seen[thread])
            machine.dma_records = records
        else:
            self.stopped_at_done_post[thread] = False
            result, executed = vpu.execute(machine, thread, word, scalar, self.mark_seen[thread])
        if executed.kind in ("alu", "fma") or (executed.kind == "memory" and not executed.store):
            if state.vl:
                self.phase_registers[thread].add(executed.vd)
        if executed.kind == "illegal":
            self.last_illegal[thread] = index
        if returns:
            self.last_result[thread] = index
            if result is None and not maybe:
                raise ModelError(f"thread {thread}: the result of '{text}' depends on an unknown value")
            self.results[thread].append(result)

    def window_has_illegal(self, thread):
        """Would any operation that may run concurrently with a ring read set the illegal bit?"""
        program = self.case.programs[thread].operations
        state = self.machine.threads[thread]
        vill = state.vill
        for operation in program[self.position[thread]:]:
            kind = operation[0]
            if kind == "settle":
                continue
            if kind == CORE_PHASE:
                return False
            if kind == CORE_WAIT_MARK and operation[1] not in self.mark_positions:
                return False
            if kind != CORE_SEND:
                continue
            instruction = vpu.decode(operation[2], operation[3])
            if instruction.kind == "config":
                vill = instruction.vtype & ~0xC0 != 0b010000
            elif instruction.kind == "illegal" or vill:
                return True
        return False

    # Ring registers

    def status_read(self):
        value = 0
        mask = 0x00FF
        machine = self.machine
        for thread in range(vpu.THREADS):
            settled = (self.last_illegal[thread] < self.last_result[thread]
                       and self.stopped_at_done_post[thread]) or self.last_illegal[thread] < 0
            if machine.illegal[thread]:
                value |= 1 << thread
                if not settled:
                    mask &= ~(1 << thread)
            elif self.window_has_illegal(thread) or not settled:
                mask &= ~(1 << thread)
            if machine.dma_error[thread]:
                value |= 1 << (4 + thread)
        return value, mask

    @staticmethod
    def listed_bits(address):
        """Bits that the register map lists at an address; others are never checked."""
        if address in (vpu.REG_ID, vpu.REG_LANE_STATUS):
            return 0xFFFF
        if address in (vpu.REG_STATUS, vpu.REG_CONFIG):
            return 0x0FFF
        if address == vpu.REG_DMA_STATUS:
            return 0x00FF
        offset = address - vpu.DMA_BASE
        if 0 <= offset < 8 * vpu.THREADS and offset % 8 < 6:
            return (1 << vpu.DMA_FIELD_BITS[offset % 8]) - 1
        return 0xFFFF

    def register_read(self, address):
        machine = self.machine
        if address == vpu.REG_ID:
            return vpu.ID_VALUE, 0xFFFF
        if address == vpu.REG_STATUS:
            return self.status_read()
        if address == vpu.REG_DMA_STATUS:
            value, mask = 0, 0xFF
            for channel in range(vpu.THREADS):
                if self.dma_active[channel] is not None:
                    mask &= ~(0x11 << channel)
                elif machine.dma_done[channel]:
                    value |= 1 << channel
            return value, mask
        if address == vpu.REG_CONFIG:
            if machine.config is None:
                return 0, 0
            return machine.config, 0x0FFF
        if address == vpu.REG_LANE_STATUS:
            return 0, 0
        offset = address - vpu.DMA_BASE
        if 0 <= offset < 8 * vpu.THREADS and offset % 8 < 6:
            channel, field = divmod(offset, 8)
            if field == vpu.DMA_CMD:
                return 0, 0x0001
            value = machine.dma_registers[channel][field]
            if value is None:
                return 0, 0
            return value, (1 << vpu.DMA_FIELD_BITS[field]) - 1
        return 0, 0xFFFF

    def register_write(self, address, data, maybe_lost):
        machine = self.machine
        if self.in_vreset_window:
            offset = address - vpu.DMA_BASE
            if not (0 <= offset < 32 and offset % 8 == vpu.DMA_CMD):
                raise ModelError("only DMA_CMD may be written while a vclk reset may be running")
            self.dma_command(offset // 8, data, aborted=True)
            return
        if address == vpu.REG_STATUS:
            for bit in range(vpu.THREADS):
                if data >> bit & 1:
                    machine.illegal[bit] = False
                if data >> (4 + bit) & 1:
                    machine.dma_error[bit] = False
            return
        if address == vpu.REG_DMA_STATUS:
            for channel in range(vpu.THREADS):
                if data >> channel & 1:
                    if self.dma_active[channel] is not None:
                        raise ModelError("clearing the done bit of a running channel")
                    machine.dma_done[channel] = False
            return
        if address == vpu.REG_CONFIG:
            new = data & 0x0FFF
            if maybe_lost and machine.config != new:
                machine.config = None
            else:
                machine.config = new
            return
        offset = address - vpu.DMA_BASE
        if 0 <= offset < 8 * vpu.THREADS and offset % 8 < 6:
            channel, field = divmod(offset, 8)
            if field == vpu.DMA_CMD:
                if maybe_lost:
                    raise ModelError("a DMA command that a ring reset may lose")
                self.dma_command(channel, data)
                return
            new = data & ((1 << vpu.DMA_FIELD_BITS[field]) - 1)
            current = machine.dma_registers[channel][field]
            machine.dma_registers[channel][field] = None if maybe_lost and current != new else new

    def dma_command(self, channel, data, aborted=False):
        machine = self.machine
        registers = self.pre_reset_dma_registers[channel] if aborted else machine.dma_registers[channel]
        if any(value is None for value in registers):
            raise ModelError(f"DMA channel {channel} started with an unknown register")
        low, middle, high, vmem_line, beats = registers
        if self.dma_active[channel] is not None or beats == 0 or beats > vpu.MAX_BEATS:
            if aborted:
                raise ModelError("a rejected DMA command inside a vclk reset window")
            machine.dma_error[channel] = True
            return
        drain = bool(data & 1)
        l2_first = (high << 32) | (middle << 16) | low
        record = vpu.DmaRecord(channel, drain, set(), set(), self.ring_position)
        for beat in range(beats):
            vmem_byte = (vmem_line * 16 + 16 * beat) % vpu.VMEM_BYTES
            words = [vmem_byte // 4 + offset for offset in range(4)]
            line = machine.l2_index((l2_first + beat) & ((1 << 36) - 1))
            for word in words:
                machine.check_region(channel, word)
            record.vmem_words.update(words)
            record.l2_lines.add(line)
            if drain:
                self.l2_written.add(line)
                machine.l2_line(line)[:] = [None if aborted else machine.vmem[word] for word in words]
            else:
                source = machine.l2_line(line)
                for offset, word in enumerate(words):
                    machine.vmem[word] = None if aborted else source[offset]
        for other in self.dma_active:
            if other is not None and (other.l2_lines & record.l2_lines
                                      or other.vmem_words & record.vmem_words):
                raise ModelError(f"DMA channels {other.channel} and {channel} overlap")
        machine.dma_done[channel] = False
        if aborted:
            return
        self.dma_active[channel] = record
        machine.dma_records.append(record)

    # Resets

    def vclk_reset(self):
        machine = self.machine
        self.pre_reset_dma_registers = [list(registers) for registers in machine.dma_registers]
        for thread in range(vpu.THREADS):
            status = self.run_thread(thread, maybe=True)
            if status != "phase":
                raise ModelError(f"thread {thread} has no phase to enter at a vclk reset")
            state = machine.threads[thread]
            for register in self.phase_registers[thread]:
                state.registers[register] = [None] * vpu.VLMAX
            for word in self.phase_words[thread]:
                machine.vmem[word] = None
            self.phase_registers[thread] = set()
            self.phase_words[thread] = set()
            state.vill = True
            state.vl = 0
            self.position[thread] += 1
            self.phase[thread] += 1
            self.last_illegal[thread] = -1
            self.last_result[thread] = -1
            self.stopped_at_done_post[thread] = False
        for channel, record in enumerate(self.dma_active):
            if record is None:
                continue
            if record.drain:
                for line in record.l2_lines:
                    machine.l2[line] = [None] * 4
            else:
                for word in record.vmem_words:
                    machine.vmem[word] = None
            record.poll_position = self.ring_position
            self.dma_active[channel] = None
        machine.illegal = [False] * vpu.THREADS
        machine.dma_error = [False] * vpu.THREADS
        machine.dma_done = [False] * vpu.THREADS
        machine.dma_registers = [[0] * 5 for _ in range(vpu.THREADS)]
        machine.config = vpu.CONFIG_RESET

    # Ring script

    def run(self):
        case = self.case
        for position, operation in enumerate(case.ring.operations):
            self.ring_position = position
            kind, flags, address, data, mask, argument, note = operation
            if self.in_rreset_window and kind in (RING_READ, RING_WRITE, RING_FORWARD):
                flags |= MAYBE_LOST
                operation[1] = flags
            if kind == RING_WAIT_POST:
                thread, post = address, argument
                if self.posted[thread] < post:
                    status = self.run_thread(thread, until_post=post)
                    if status != "posted":
                        raise ModelError(f"ring waits for thread {thread} post {post}, "
                                         f"but the thread stops ({status})")
                if self.post_phase[thread].get(post) != self.phase[thread]:
                    raise ModelError(f"ring waits for post {post} of an earlier phase")
            elif kind == RING_MARK:
                self.mark_positions[argument] = position
            elif kind == RING_WRITE:
                self.register_write(address, data, bool(flags & MAYBE_LOST))
            elif kind == RING_READ:
                value, model_mask = self.register_read(address)
                if self.in_vreset_window and address != vpu.REG_ID:
                    raise ModelError("only ID is read inside a vclk reset window")
                listed = self.listed_bits(address)
                if data is not None:
                    # the case may state bits that only its timing decides, such as busy
                    wanted_mask = (listed if mask is None else mask) & listed
                    common = wanted_mask & model_mask
                    if (data ^ value) & common:
                        raise ModelError(f"{note}: expected {data:#x} but the model has {value:#x}")
                    value = (value & model_mask) | (data & wanted_mask & ~model_mask)
                    model_mask |= wanted_mask
                elif mask is not None:
                    model_mask &= mask
                operation[3], operation[4] = value, model_mask
            elif kind == RING_POLL:
                channel = (data.bit_length() - 1)
                record = self.dma_active[channel]
                if record is None:
                    if not self.machine.dma_done[channel]:
                        raise ModelError(f"polling channel {channel}, which has no command")
                else:
                    record.poll_position = position
                    self.dma_active[channel] = None
                    self.machine.dma_done[channel] = True
            elif kind == RING_CHECK_L2:
                first, count = address, data
                offset = len(self.snapshots)
                for line in range(first, first + count):
                    self.snapshots.append((line, list(self.machine.l2.get(line, [0, 0, 0, 0]))))
                operation[5] = offset
            elif kind == RING_VRESET:
                self.vclk_reset()
                self.in_vreset_window = True
            elif kind == RING_VRESET_WAIT:
                self.in_vreset_window = False
            elif kind == RING_RRESET:
                self.in_rreset_window = True
            elif kind == RING_RRESET_WAIT:
                self.in_rreset_window = False
        for thread in range(vpu.THREADS):
            status = self.run_thread(thread)
            if status != "end":
                raise ModelError(f"thread {thread} does not reach its end ({status})")
        for channel, record in enumerate(self.dma_active):
            if record is not None:
                raise ModelError(f"DMA channel {channel} is never polled")
        for state in self.machine.threads:
            self.element_ops += sum(state.element_ops.values())
        return self


# Hex files for the bench

def line_image(words):
    """128-bit data and 16-bit byte mask of one L2 line; unknown and choice words are masked."""
    data = 0
    mask = 0
    for index, value in enumerate(words):
        if vpu.known(value):
            data |= value << (32 * index)
            mask |= 0xF << (4 * index)
    return data, mask


def write_case(case, run, directory):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        os.remove(os.path.join(directory, name))

    def emit(name, lines, title):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join([f"// {title}"] + (lines or ["0"])) + "\n")

    # Programs: operation, argument, instruction, scalar; a post waits for the results sent
    # before it, and a phase starts at its first result
    lengths = []
    ordered = [{} for _ in range(vpu.THREADS)]
    for thread, program in enumerate(case.programs):
        lines = []
        results = 0
        for index, operation in enumerate(program.operations + [(CORE_END, 0, 0, 0, "end")]):
            kind, argument, word, scalar, text = operation
            if kind == CORE_SEND and vpu.decode(word, scalar).kind in ("config", "to_core"):
                if index in program.ordered_reads:
                    ordered[thread][results] = program.ordered_reads[index]
                results += 1
            if kind in (CORE_POST_DONE, CORE_PHASE):
                scalar = results
            lines.append(f"{kind:02x}{argument:06x}{word:08x}{scalar:016x} // {text}")
        if results != len(run.results[thread]):
            raise ModelError(f"thread {thread}: {results} results counted, {len(run.results[thread])} run")
        lengths.append(len(lines))
        emit(f"core{thread}.hex", lines, f"core {thread}: operation, argument, instruction, scalar")

    # Results: flags, value
    result_counts = []
    for thread in range(vpu.THREADS):
        lines = []
        for index, value in enumerate(run.results[thread]):
            if index in ordered[thread]:
                old, new, first = ordered[thread][index]
                if value is None or value & vpu.MASK32 not in (old, new):
                    raise ModelError(f"thread {thread}: ordered read {index} is neither of its words")
                flags = RESULT_OLD_OR_NEW | (RESULT_FIRST_READ if first else 0)
                lines.append(f"{flags:02x}{new:08x}{old:08x}")
            elif value is None:
                lines.append(f"{RESULT_DONT_CARE:02x}{0:016x}")
            else:
                lines.append(f"00{value:016x}")
        result_counts.append(len(lines))
        emit(f"result{thread}.hex", lines, f"core {thread} results: flags, value")

    # Ring script: operation, flags, address, data, mask, argument
    ring_lines = []
    for kind, flags, address, data, mask, argument, note in case.ring.operations + [
            [RING_END, 0, 0, 0, 0, 0, "end"]]:
        ring_lines.append(f"{kind:02x}{flags:02x}{address & 0xFFFF:04x}{(data or 0) & 0xFFFF:04x}"
                          f"{(mask or 0) & 0xFFFF:04x}{argument:08x} // {note}")
    emit("ring.hex", ring_lines, "ring script: operation, flags, address, data, mask, argument")

    # L2 images: line in the window, byte mask, data
    init_lines = []
    for index in sorted(case.l2_init):
        data, _ = line_image(case.l2_init[index])
        init_lines.append(f"{index:04x}{data:032x}")
    emit("l2_init.hex", init_lines, "L2 before the case: line, data")

    final_lines = []
    choice_lines = []
    for index in sorted(run.l2_written):
        words = run.machine.l2[index]
        data, mask = line_image(words)
        final_lines.append(f"{index:04x}{mask:04x}{data:032x}")
        for word, value in enumerate(words):
            if isinstance(value, vpu.Choice):
                for option in sorted(value.values):
                    choice_lines.append(f"{index:04x}{word:02x}{option:08x}")
    emit("l2_final.hex", final_lines, "L2 after the final drains: line, byte mask, data")
    emit("l2_choice.hex", choice_lines, "words with more than one allowed value: line, word, value")

    snap_lines = []
    for index, words in run.snapshots:
        data, mask = line_image(words)
        snap_lines.append(f"{index:04x}{mask:04x}{data:032x}")
    emit("l2_snap.hex", snap_lines, "L2 lines checked at DMA done: line, byte mask, data")

    # The watchdog allows several times what the case needs at a credible pace
    watchdog = case.watchdog or 30000 + 50 * sum(lengths) + 300 * len(ring_lines)
    meta = lengths + result_counts + [len(ring_lines), case.l2_base & vpu.MASK32, len(init_lines),
                                      len(final_lines), len(choice_lines), len(snap_lines),
                                      run.element_ops if case.figure else 0, watchdog,
                                      int(case.figure), case.l2_base >> 32, case.fairness,
                                      case.window_bound, case.window_kind, *case.fill_rate,
                                      *case.drain_rate]
    emit("case.hex", [f"{value:08x}" for value in meta], case.description)


def build(case, directory):
    run = CaseRun(case).run()
    write_case(case, run, directory)
    return run
