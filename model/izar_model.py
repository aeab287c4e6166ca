#!/usr/bin/env python3
"""Bit-exact architectural model of the Izar-DSP core."""

import argparse
import sys

MEMORY_HALFWORDS = 2048
ADDRESS_MASK = 0x7FF
MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

IRQ_HALT = 1
IRQ_ERROR = 2
IRQ_DOORBELL = 4

MODE_LINEAR, MODE_MODULO, MODE_BIT_REVERSED = 0, 1, 2


class ProgramError(Exception):
    """The program breaks a rule whose outcome the core does not define."""


class Illegal(Exception):
    pass


# Arithmetic helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap40(value):
    return signed(value, 40)


def wrap32(value):
    return signed(value, 32)


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def round_sat(accumulator, shift):
    half = (1 << (shift - 1)) if shift > 0 else 0
    return saturate32((accumulator + half) >> shift)


def product(x, y):
    """Q15 x Q15 with the fractional shift, as a Q31 integer."""
    return (signed(x, 16) * signed(y, 16)) << 1


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Address units

class AddressUnit:
    def __init__(self, name):
        self.name = name
        self.index = [0] * 4
        self.modifier = [0] * 4
        self.length = [0] * 4
        self.base = [0] * 4
        self.mode = [0] * 4

    def modify(self, pointer, delta):
        index = self.index[pointer]
        mode = self.mode[pointer]
        length = self.length[pointer]
        base = self.base[pointer]
        if mode == MODE_MODULO:
            if abs(delta) > length or not base <= index < base + length:
                raise ProgramError(f"{self.name}.I{pointer}=0x{index:03x} outside its modulo "
                                   f"buffer B=0x{base:03x} L={length} or step {delta} too large")
            result = index + delta
            if result >= base + length:
                result -= length
            elif result < base:
                result += length
            return result & ADDRESS_MASK
        if mode == MODE_BIT_REVERSED:
            # The mask is L - 1 for every L, so L = 0 takes all eleven bits and L = 1 none.
            mask = (length - 1) & ADDRESS_MASK
            total = bit_reverse(index & mask, 11) + bit_reverse(delta & mask, 11)
            return (index & ~mask & ADDRESS_MASK) | (bit_reverse(total & ADDRESS_MASK, 11) & mask)
        return (index + delta) & ADDRESS_MASK

    def second_halfword(self, pointer, address):
        if self.mode[pointer] == MODE_MODULO and \
                address + 1 == self.base[pointer] + self.length[pointer]:
            return self.base[pointer]
        return (address + 1) & ADDRESS_MASK

    def access(self, pointer, modify, offset):
        """Returns the effective address and updates the pointer."""
        if modify == 0:
            return self.index[pointer]
        if modify == 1:
            address = self.index[pointer]
            self.index[pointer] = self.modify(pointer, signed(self.modifier[pointer], 11))
            return address
        if modify == 2:
            address = self.index[pointer]
            self.index[pointer] = self.modify(pointer, offset)
            return address
        address = self.modify(pointer, offset)
        self.index[pointer] = address
        return address


# Results

class Result:
    def __init__(self, machine):
        self.state = machine.state
        self.pc = machine.pc
        self.registers = list(machine.registers)
        self.accumulators = list(machine.accumulators)
        self.x_words = machine.words(machine.x_memory)
        self.y_words = machine.words(machine.y_memory)
        self.output = list(machine.output)
        self.inputs_used = machine.inputs_used
        self.events = len(machine.event_cycles)
        self.event_cycles = list(machine.event_cycles)
        self.output_cycles = list(machine.output_cycles)
        self.irq_status = machine.irq_status
        self.issued = machine.issued
        self.cycles = machine.cycle + 1 if machine.issued else 0


class Machine:
    def __init__(self, program_words, x_words=None, y_words=None, inputs=(), fifo_depth=32):
        self.program = self.halfwords(program_words)
        self.x_memory = self.halfwords(x_words or [])
        self.y_memory = self.halfwords(y_words or [])
        self.inputs = list(inputs)
        self.inputs_used = 0
        self.fifo_depth = fifo_depth
        self.registers = [0] * 16
        self.accumulators = [0] * 4
        self.units = [AddressUnit("X"), AddressUnit("Y")]
        self.loops = []
        self.pc = 0
        self.branch_slots = 0
        self.branch_target = None
        self.output = []
        self.irq_status = 0
        self.state = "running"
        self.issued = 0
        self.event_cycles = []
        self.output_cycles = []
        self.trace = None

        # Ideal issue timing from the interlock table
        self.cycle = -1
        self.register_ready = [0] * 16
        self.accumulator_ready = [0] * 4
        self.redirect_ready = 0

    @staticmethod
    def halfwords(words):
        memory = [0] * MEMORY_HALFWORDS
        for index, word in enumerate(words[:MEMORY_HALFWORDS // 2]):
            memory[2 * index] = word & 0xFFFF
            memory[2 * index + 1] = (word >> 16) & 0xFFFF
        return memory

    @staticmethod
    def words(memory):
        return [(memory[2 * index + 1] << 16) | memory[2 * index]
                for index in range(MEMORY_HALFWORDS // 2)]

    # Register and memory access

    def write_register(self, number, value):
        self.registers[number] = value & MASK32

    def register(self, number):
        return self.registers[number]

    def memory(self, unit):
        return self.x_memory if unit == 0 else self.y_memory

    def load(self, unit, pointer, modify, offset, kind):
        address_unit = self.units[unit]
        memory = self.memory(unit)
        address = address_unit.access(pointer, modify, offset)
        if kind == "LD32":
            second = address_unit.second_halfword(pointer, address)
            return memory[address] | (memory[second] << 16)
        return signed(memory[address], 16) & MASK32

    def store(self, unit, pointer, modify, offset, kind, value):
        address_unit = self.units[unit]
        memory = self.memory(unit)
        address = address_unit.access(pointer, modify, offset)
        memory[address] = value & 0xFFFF
        if kind == "ST32":
            memory[address_unit.second_halfword(pointer, address)] = (value >> 16) & 0xFFFF

    def pop_input(self):
        value = self.inputs[self.inputs_used]
        self.inputs_used += 1
        return value & MASK32

    def push_output(self, value):
        self.output.append(value & MASK32)
        self.output_cycles.append(self.cycle)

    # Issue timing

    def schedule(self, register_reads, accumulator_reads):
        earliest = max(self.cycle + 1, self.redirect_ready)
        for number in register_reads:
            earliest = max(earliest, self.register_ready[number])
        for number in accumulator_reads:
            earliest = max(earliest, self.accumulator_ready[number])
        self.cycle = earliest

    def written(self, registers=(), accumulators=()):
        for number in registers:
            self.register_ready[number] = self.cycle + 2
        for number in accumulators:
            self.accumulator_ready[number] = self.cycle + 2

    # Execution

    def run(self, max_instructions=1_000_000):
        while self.state == "running":
            if self.issued >= max_instructions:
                raise ProgramError(f"no halt after {max_instructions} instructions")
            self.step()
        return Result(self)

    def step(self):
        pc = self.pc
        first = self.program[pc]
        if first & 0x8000:
            word = (first << 16) | self.program[(pc + 1) & ADDRESS_MASK]
            size = 2
        else:
            word = first
            size = 1
        in_delay_slot = self.branch_slots > 0
        try:
            outcome = self.execute(word, size, pc, in_delay_slot)
        except Illegal as error:
            self.state = "error"
            self.irq_status |= IRQ_ERROR | IRQ_HALT
            self.pc = pc
            if self.trace:
                self.trace(pc, word, size, f"illegal: {error}")
            return
        if outcome == "stalled":
            return
        self.issued += 1
        if self.trace:
            self.trace(pc, word, size, None)

        next_pc = (pc + size) & ADDRESS_MASK
        if self.loops and next_pc == self.loops[-1][1]:
            if in_delay_slot or outcome == "branch":
                raise ProgramError(f"a branch or delay slot at 0x{pc:03x} ends a loop body")
            top, end, count = self.loops[-1]
            if count > 1:
                self.loops[-1] = (top, end, count - 1)
                next_pc = top
            else:
                self.loops.pop()
        if in_delay_slot:
            self.branch_slots -= 1
            if self.branch_slots == 0 and self.branch_target is not None:
                next_pc = self.branch_target
                self.branch_target = None
        self.pc = next_pc
        if outcome == "halt":
            self.state = "halted"
            self.irq_status |= IRQ_HALT

    # Host control

    def host_halt(self):
        """A host halt of a machine that waits on a stream or at WAIT, in a delay slot too. PC
        stays at the waiting instruction, and a branch whose slots are still to issue stays
        pending with its target."""
        if self.state in ("blocked", "waiting"):
            self.state = "halted"
            self.irq_status |= IRQ_HALT

    def host_run(self):
        if self.state == "halted":
            self.state = "running"

    def host_write_pc(self, pc):
        """A PC write cancels a pending branch."""
        self.pc = pc & ADDRESS_MASK
        self.branch_slots = 0
        self.branch_target = None

    def execute(self, word, size, pc, in_delay_slot):
        if size == 1:
            return self.execute16(word, in_delay_slot)
        if word >> 30 == 3:
            return self.execute_dual(word)
        if word >> 30 != 2:
            raise Illegal("bad format")
        return self.execute32(word, pc, in_delay_slot)

    def execute16(self, h, in_delay_slot):
        group = (h >> 12) & 7
        op = (h >> 8) & 0xF
        rd = (h >> 4) & 0xF
        rs = h & 0xF

        if group == 0:
            if op in (1, 3) and in_delay_slot:
                raise Illegal("WAIT or HALT in a delay slot")
            if op == 0:
                self.schedule((), ())
            elif op == 1:
                level = min(h & 0x3F, self.fifo_depth)
                if len(self.inputs) - self.inputs_used < level:
                    self.state = "waiting"
                    return "stalled"
                self.schedule((), ())
            elif op == 2:
                self.schedule((), ())
                self.event_cycles.append(self.cycle)
            elif op == 3:
                self.schedule((), ())
                return "halt"
            elif op == 4:
                if self.inputs_used >= len(self.inputs):
                    self.state = "blocked"
                    return "stalled"
                self.schedule((), ())
                self.write_register(rs, self.pop_input())
                self.written(registers=(rs,))
            elif op == 5:
                self.schedule((rs,), ())
                self.push_output(self.register(rs))
            elif op == 6:
                self.schedule((), ())
                self.irq_status |= IRQ_DOORBELL
            else:
                raise Illegal("system op")
            return None

        if group == 1:
            if op > 11:
                raise Illegal("ALU op")
            reads = (rs,) if op in (0, 11) else (rd, rs)
            self.schedule(reads, ())
            a = self.register(rd)
            b = self.register(rs)
            amount = b & 0x1F
            if op == 0:
                result = b
            elif op == 1:
                result = a + b
            elif op == 2:
                result = a - b
            elif op == 3:
                result = a & b
            elif op == 4:
                result = a | b
            elif op == 5:
                result = a ^ b
            elif op == 6:
                result = a << amount
            elif op == 7:
                result = a >> amount
            elif op == 8:
                result = signed(a, 32) >> amount
            elif op == 9:
                result = saturate32(signed(a, 32) + signed(b, 32))
            elif op == 10:
                result = saturate32(signed(a, 32) - signed(b, 32))
            else:
                result = -b
            self.write_register(rd, result)
            self.written(registers=(rd,))
            return None

        if group == 2:
            rd = (h >> 8) & 0xF
            self.schedule((rd,), ())
            self.write_register(rd, self.register(rd) + signed(h, 8))
            self.written(registers=(rd,))
            return None

        if group == 3:
            kind = (h >> 10) & 3
            amount = (h >> 5) & 0x1F
            rd = h & 0xF
            self.schedule((rd,), ())
            value = self.register(rd)
            if kind == 0:
                result = value << amount
            elif kind == 1:
                result = value >> amount
            elif kind == 2:
                result = signed(value, 32) >> amount
            else:
                result = (value >> amount) | (value << (32 - amount))
            self.write_register(rd, result)
            self.written(registers=(rd,))
            return None

        if group == 4:
            an = (h >> 6) & 3
            am = (h >> 4) & 3
            accumulators = self.accumulators
            if op > 7:
                raise Illegal("accumulator op")
            if op in (5, 6):
                self.schedule((rs,), ())
            elif op == 0:
                self.schedule((), ())
            else:
                self.schedule((), (am,))
            if op == 0:
                result = 0
            elif op == 1:
                result = accumulators[an] + accumulators[am]
            elif op == 2:
                result = accumulators[an] - accumulators[am]
            elif op == 3:
                result = accumulators[am]
            elif op == 4:
                result = -accumulators[am]
            elif op == 5:
                result = signed(self.register(rs), 32)
            elif op == 6:
                result = accumulators[an] + signed(self.register(rs), 32)
            else:
                result = saturate32(accumulators[am])
            accumulators[an] = wrap40(result)
            self.written(accumulators=(an,))
            return None

        if group == 5:
            rd = (h >> 8) & 0xF
            an = (h >> 6) & 3
            self.schedule((), (an,))
            self.write_register(rd, round_sat(self.accumulators[an], h & 0x1F))
            self.written(registers=(rd,))
            return None

        if group == 6:
            unit = (h >> 11) & 1
            kind = ("LD32", "LD16", "ST32", "ST16")[(h >> 9) & 3]
            pointer = (h >> 7) & 3
            rd = h & 0xF
            return self.memory_access(unit, kind, pointer, rd, 1, 0)

        raise Illegal("class 111")

    def memory_access(self, unit, kind, pointer, rd, modify, offset):
        if kind.startswith("ST"):
            self.schedule((rd,), ())
            self.store(unit, pointer, modify, offset, kind, self.register(rd))
        else:
            self.schedule((), ())
            self.write_register(rd, self.load(unit, pointer, modify, offset, kind))
            self.written(registers=(rd,))
        return None

    def execute32(self, word, pc, in_delay_slot):
        major = (word >> 26) & 0xF
        k16 = word & 0xFFFF
        k11 = signed(word, 11)

        if major == 0:
            rd = (word >> 16) & 0xF
            self.schedule((), ())
            self.write_register(rd, signed(k16, 16))
            self.written(registers=(rd,))
            return None
        if major == 1:
            rd = (word >> 16) & 0xF
            self.schedule((rd,), ())
            self.write_register(rd, (k16 << 16) | (self.register(rd) & 0xFFFF))
            self.written(registers=(rd,))
            return None
        if major == 2:
            rd = (word >> 20) & 0xF
            rs = (word >> 16) & 0xF
            self.schedule((rs,), ())
            self.write_register(rd, self.register(rs) + signed(k16, 16))
            self.written(registers=(rd,))
            return None
        if major == 3:
            condition = (word >> 22) & 0xF
            rs = (word >> 18) & 0xF
            if condition > 6:
                raise Illegal("branch condition")
            if in_delay_slot:
                raise Illegal("branch in a delay slot")
            self.schedule((rs,) if condition else (), ())
            value = signed(self.register(rs), 32)
            taken = (True, value == 0, value != 0, value < 0, value >= 0, value > 0,
                     value <= 0)[condition]
            self.branch_slots = 2
            self.branch_target = word & ADDRESS_MASK if taken else None
            return "branch"
        if major == 4:
            if in_delay_slot:
                raise Illegal("LOOP in a delay slot")
            if len(self.loops) == 2:
                raise Illegal("third LOOP")
            if word & (1 << 22):
                rs = (word >> 11) & 0xF
                self.schedule((rs,), ())
                count = self.register(rs) & ADDRESS_MASK
            else:
                self.schedule((), ())
                count = (word >> 11) & ADDRESS_MASK
            top = (pc + 2) & ADDRESS_MASK
            end = word & ADDRESS_MASK
            if end == top:
                raise ProgramError(f"LOOP at 0x{pc:03x} has an empty body")
            self.loops.append((top, end, count))
            self.redirect_ready = self.cycle + 3
            return None
        if major == 5:
            unit = (word >> 25) & 1
            kind = ("LD32", "LD16", "ST32", "ST16")[(word >> 23) & 3]
            pointer = (word >> 21) & 3
            rd = (word >> 17) & 0xF
            modify = (word >> 15) & 3
            return self.memory_access(unit, kind, pointer, rd, modify, k11)
        if major == 6:
            unit = self.units[(word >> 25) & 1]
            which = (word >> 22) & 7
            pointer = (word >> 20) & 3
            if which > 4:
                raise Illegal("address register")
            if word & (1 << 19):
                rs = (word >> 15) & 0xF
                self.schedule((rs,), ())
                value = self.register(rs) & ADDRESS_MASK
            else:
                self.schedule((), ())
                value = word & ADDRESS_MASK
            if which == 0:
                unit.index[pointer] = value
            elif which == 1:
                unit.modifier[pointer] = value
            elif which == 2:
                unit.length[pointer] = value
            elif which == 3:
                unit.base[pointer] = value
            else:
                unit.mode[pointer] = value & 3
            return None
        if major == 7:
            op = (word >> 24) & 3
            an = (word >> 22) & 3
            rx = (word >> 18) & 0xF
            ry = (word >> 13) & 0xF
            if op == 0:
                raise Illegal("MAC op")
            self.schedule((rx, ry), ())
            x = self.register(rx) >> (16 if word & (1 << 17) else 0)
            y = self.register(ry) >> (16 if word & (1 << 12) else 0)
            self.multiply_accumulate(op, an, x, y)
            self.written(accumulators=(an,))
            return None
        if major == 8:
            op = (word >> 24) & 3
            rd = (word >> 20) & 0xF
            rs = (word >> 16) & 0xF
            if op == 3:
                raise Illegal("logic op")
            self.schedule((rs,), ())
            value = self.register(rs)
            result = (value & k16, value | k16, value ^ k16)[op]
            self.write_register(rd, result)
            self.written(registers=(rd,))
            return None
        if major == 9:
            an = (word >> 24) & 3
            shift = signed(word, 6)
            self.schedule((), (an,))
            value = self.accumulators[an]
            self.accumulators[an] = wrap40(value << shift if shift >= 0 else value >> -shift)
            self.written(accumulators=(an,))
            return None
        if major == 10:
            an = (word >> 24) & 3
            self.schedule((), (an,))
            self.push_output(round_sat(self.accumulators[an], word & 0x1F))
            return None
        if major == 11:
            unit = (word >> 25) & 1
            pointer = (word >> 21) & 3
            modify = (word >> 15) & 3
            if self.inputs_used >= len(self.inputs):
                self.state = "blocked"
                return "stalled"
            self.schedule((), ())
            self.store(unit, pointer, modify, k11, "ST16", self.pop_input())
            return None
        raise Illegal("major opcode")

    def multiply_accumulate(self, op, an, x, y):
        value = product(x, y)
        if op == 1:
            self.accumulators[an] = wrap40(self.accumulators[an] + value)
        elif op == 2:
            self.accumulators[an] = wrap40(self.accumulators[an] - value)
        else:
            self.accumulators[an] = value

    def execute_dual(self, word):
        lane_ops = ((word >> 28) & 3, (word >> 24) & 3)
        lane_accumulators = ((word >> 26) & 3, (word >> 22) & 3)
        rx = (word >> 18) & 0xF
        ry = (word >> 14) & 0xF
        moves = (((word >> 12) & 3, (word >> 10) & 3, (word >> 7) & 7),
                 ((word >> 5) & 3, (word >> 3) & 3, word & 7))
        if all(lane_ops) and lane_accumulators[0] == lane_accumulators[1]:
            raise Illegal("both lanes on one accumulator")

        reads = []
        if any(lane_ops):
            reads += [rx, ry]
        reads += [register for kind, _, register in moves if kind == 3]
        self.schedule(reads, ())

        x_value = self.register(rx)
        y_value = self.register(ry)
        stored = [self.register(register) for _, _, register in moves]
        loaded = []
        for unit, (kind, pointer, register) in enumerate(moves):
            if kind == 1:
                loaded.append((register, self.load(unit, pointer, 1, 0, "LD32")))
            elif kind == 2:
                loaded.append((register, self.load(unit, pointer, 1, 0, "LD16")))
            elif kind == 3:
                self.store(unit, pointer, 1, 0, "ST16", stored[unit])

        written_accumulators = []
        for lane in (0, 1):
            if lane_ops[lane]:
                shift = 16 * lane
                self.multiply_accumulate(lane_ops[lane], lane_accumulators[lane],
                                         x_value >> shift, y_value >> shift)
                written_accumulators.append(lane_accumulators[lane])
        for register, value in loaded:
            self.write_register(register, value)
        self.written(registers=[register for register, _ in loaded],
                     accumulators=written_accumulators)
        return None


def run_program(program, inputs=(), fifo_depth=32, max_instructions=1_000_000, trace=None):
    machine = Machine(program.words("text"), program.words("x"), program.words("y"), inputs,
                      fifo_depth)
    machine.trace = trace
    return machine.run(max_instructions)


# Stream ports, their flags and the error interrupt, one core_clk edge at a time

STATUS_HALTED = 1 << 0
STATUS_ERROR_SEEN = 1 << 2
STATUS_OVERRUN = 1 << 3
STATUS_UNDERRUN = 1 << 4
CTRL_RUN = 1 << 0
CTRL_HALT = 1 << 1
CTRL_STEP = 1 << 2
CTRL_CLEAR_OVERRUN = 1 << 3
CTRL_CLEAR_UNDERRUN = 1 << 4

# Edges of core_clk after a core_rst_n change, edge 1 being the first to sample the new level
CORE_RESET_ASSERT_EDGE = 8
CORE_RESET_RELEASE_EDGE = 2


class CoreReset:
    """The core's internal reset as the core_rst_n pin drives it."""

    def __init__(self):
        self.active = False
        self.pin = 1
        self.pin_edges = 0

    def edge(self, pin):
        """Counts one core_clk edge at the pin's level and returns whether the reset holds
        after it."""
        if pin != self.pin:
            self.pin = pin
            self.pin_edges = 0
        self.pin_edges += 1
        if not pin and self.pin_edges == CORE_RESET_ASSERT_EDGE:
            self.active = True
        if pin and self.active and self.pin_edges == CORE_RESET_RELEASE_EDGE:
            self.active = False
        return self.active


class InputPort:
    """Input FIFO, sample_in_ready and the OVERRUN flag, edge by edge.

    The port starts out of reset with an empty FIFO and the flag clear.
    """

    def __init__(self, fifo_depth=32):
        self.fifo_depth = fifo_depth
        self.words = 0
        self.overrun = False
        self.rose = False
        self.open = True
        self.reset = CoreReset()

    @property
    def ready(self):
        return self.open and self.words < self.fifo_depth

    def status(self):
        """STATUS bit 3 as a read accepted at the next edge returns it."""
        return STATUS_OVERRUN if self.overrun else 0

    def edge(self, core_pin=1, valid=False, ctrl_write=None, pops=0):
        """One core_clk rising edge, with the data of a CTRL write accepted at it and the
        words that the core pops. Returns sample_in_ready as the edge samples it."""
        ready = self.ready
        held_off = valid and self.open and not ready
        clear = ctrl_write is not None and bool(ctrl_write & CTRL_CLEAR_OVERRUN)
        self.rose = held_off and not self.overrun
        self.overrun = held_off or (self.overrun and not clear)
        if valid and ready:
            self.words += 1
        self.words = max(0, self.words - pops)

        # The ready enable rises at the first edge after the core reset releases.
        if not self.reset.active:
            self.open = True
        if self.reset.edge(core_pin):
            self.words = 0
            self.overrun = False
            self.rose = False
            self.open = False
        return ready


class OutputPort:
    """Output FIFO, sample_out_valid and the UNDERRUN flag with its arming, edge by edge.

    The port starts out of reset with an empty FIFO, disarmed and with the flag clear. The
    flag arms at the edge at which the first word leaves, and from the next edge on it sets
    at every edge at which the receiver asks and the FIFO is empty, whatever the core does.
    """

    def __init__(self):
        self.words = 0
        self.armed = False
        self.underrun = False
        self.rose = False
        self.reset = CoreReset()

    @property
    def valid(self):
        return self.words > 0

    def status(self):
        """STATUS bit 4 as a read accepted at the next edge returns it."""
        return STATUS_UNDERRUN if self.underrun else 0

    def edge(self, core_pin=1, ready=False, ctrl_write=None, pushes=0):
        """One core_clk rising edge, with the data of a CTRL write accepted at it and the
        words that the core pushes. Returns sample_out_valid as the edge samples it."""
        valid = self.valid
        starved = self.armed and ready and not valid
        clear = ctrl_write is not None and bool(ctrl_write & CTRL_CLEAR_UNDERRUN)
        self.rose = starved and not self.underrun
        self.underrun = starved or (self.underrun and not clear)
        if valid and ready:
            self.words -= 1
            self.armed = True
        self.words += pushes
        if self.reset.edge(core_pin):
            self.words = 0
            self.armed = False
            self.underrun = False
            self.rose = False
        return valid


class Interrupts:
    """IRQ_STATUS, IRQ_ENABLE and the irq pins, edge by edge.

    The error bit sets on the core's error and at the edge at which OVERRUN or UNDERRUN goes
    from 0 to 1, so a flag that stays set raises it once. A set wins over a clear at one edge.
    """

    def __init__(self):
        self.status = 0
        self.enable = 0
        self.irq = 0
        self.reset = CoreReset()

    def edge(self, core_pin=1, sets=0, status_write=None, enable_write=None):
        """One core_clk rising edge, with the bits that the core and the flags set at it and
        the data of IRQ_STATUS and IRQ_ENABLE writes accepted at it."""
        self.irq = self.status & self.enable
        clear = status_write & 7 if status_write is not None else 0
        self.status = (self.status & ~clear) | sets
        if enable_write is not None:
            self.enable = enable_write & 7
        if self.reset.edge(core_pin):
            self.status = 0
            self.enable = 0
            self.irq = 0


def end_flags(result):
    """STATUS bits 4:2 and IRQ_STATUS once a program has ended and a receiver that keeps
    asking has taken every output word.

    The output FIFO then runs dry, so a program that outputs a word leaves UNDERRUN set, and
    its rise sets IRQ_STATUS bit 1. The input stream is taken to be never held off, and the
    host to clear nothing while the program runs.
    """
    flags = STATUS_ERROR_SEEN if result.state == "error" else 0
    irq_status = result.irq_status
    if result.output:
        flags |= STATUS_UNDERRUN
        irq_status |= IRQ_ERROR
    return flags, irq_status


def main():
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import izar_asm

    parser = argparse.ArgumentParser(description="Izar-DSP architectural model")
    parser.add_argument("source")
    parser.add_argument("--input", help="file of input stream words, one hex value a line")
    parser.add_argument("--trace", action="store_true")
    arguments = parser.parse_args()
    program = izar_asm.assemble_file(arguments.source)
    inputs = []
    if arguments.input:
        with open(arguments.input) as handle:
            inputs = [int(line, 16) for line in handle if line.strip()]

    def trace(pc, word, size, note):
        text = f"{word:08x}" if size == 2 else f"    {word:04x}"
        print(f"{pc:03x}  {text}  {note or ''}")

    result = run_program(program, inputs, trace=trace if arguments.trace else None)
    print(f"state {result.state}  pc 0x{result.pc:03x}  issued {result.issued}  "
          f"ideal cycles {result.cycles}  events {result.events}  "
          f"irq_status {result.irq_status}")
    for number in range(16):
        print(f"R{number:<2d} {result.registers[number]:08x}", end="\n" if number % 4 == 3 else "  ")
    for number in range(4):
        print(f"A{number} {result.accumulators[number] & MASK40:010x}", end="  ")
    print()
    for word in result.output:
        print(f"out {word:08x}")


if __name__ == "__main__":
    main()
