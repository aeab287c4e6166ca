#!/usr/bin/env python3
"""Assembles the test programs, runs the model and writes the testbench vectors."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import izar_asm  # noqa: E402
import izar_model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATED = os.path.join(CASES, "gen")
SEED = 20240611


def q15_words(generator, count, amplitude=0.5):
    limit = int(amplitude * 32768)
    return [generator.randint(-limit, limit - 1) & 0xFFFFFFFF for _ in range(count)]


def fir64_input(generator):
    return q15_words(generator, 4 * 8)


# Input of Table 1 in de Oliveira et al., "A flexible implementation of a matrix
# Laurent series-based 16-point fast Fourier and Hartley transforms", scaled to Q15
TABLE_1_BLOCK = [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7]
FILTERBANK_INPUT_SCALE = 2048


def filterbank_input(generator):
    words = [value * FILTERBANK_INPUT_SCALE for value in TABLE_1_BLOCK]

    # Impulse of 0.5, which gives a flat spectrum
    words += [32767 // 2] + [0] * 15
    words += q15_words(generator, 32)
    return [word & 0xFFFFFFFF for word in words]


def streams_input(generator):
    return [generator.getrandbits(32) for _ in range(36)]


def random_half(generator):
    """A Q15 operand, often small so that its product leaves long runs of equal bits."""
    if generator.random() < 0.5:
        limit = 1 << generator.randint(0, 14)
        return generator.randint(-limit, limit - 1) & 0xFFFF
    return generator.getrandbits(16)


def small_offset(generator):
    limit = 1 << generator.randint(0, 12)
    return generator.randint(-limit, limit)


def seed_word(value):
    return max(-(1 << 31), min((1 << 31) - 1, value)) & 0xFFFFFFFF


def mac_carry_input(generator):
    """Seeds and operand pairs of tests/cases/mac_carry.s, four words a round.

    Each seed is chosen from the product of its lane, so that the sum crosses
    zero (first two loops) or the 40-bit wrap (third loop), and the carry runs
    through every bit between the offset and the top. The chained loop starts
    near zero.
    """
    rounds = 12
    words = []
    for section in range(4):
        for _ in range(rounds):
            x = [random_half(generator), random_half(generator)]
            y = [random_half(generator), random_half(generator)]
            products = [izar_model.product(x[lane], y[lane]) for lane in range(2)]
            seeds = []
            for lane in range(2):
                if section == 0:
                    seeds.append(-products[lane] + small_offset(generator))
                elif section == 1:
                    seeds.append(products[lane] + small_offset(generator))
                elif section == 2:
                    change = products[lane] if lane == 0 else -products[lane]
                    target = (1 << 39) if change >= 0 else -(1 << 39)
                    seeds.append((target + small_offset(generator) - change) >> 8)
                else:
                    seeds.append(small_offset(generator) if generator.random() < 0.7
                                 else izar_model.signed(generator.getrandbits(32), 32))
            words += [seed_word(seeds[0]), seed_word(seeds[1]),
                      (x[1] << 16) | x[0], (y[1] << 16) | y[0]]
    return words


def no_input(generator):
    return []


# Program name and its input stream
PROGRAMS = [
    ("fir64", fir64_input),
    ("filterbank", filterbank_input),
    ("branches", no_input),
    ("mac_chain", no_input),
    ("mac_carry", mac_carry_input),
    ("addressing", no_input),
    ("loops", no_input),
    ("loop_counts", no_input),
    ("alu", no_input),
    ("streams", streams_input),
    ("illegal", no_input),
]


def hex_lines(values, minimum=1):
    values = list(values) or [0] * minimum
    return "".join(f"{value & 0xFFFFFFFF:08x}\n" for value in values)


def build(name, input_function, fifo_depth=32):
    """Returns the files of one program as a dictionary of name to text."""
    program = izar_asm.assemble_file(os.path.join(CASES, name + ".s"))
    inputs = input_function(random.Random(f"{SEED}-{name}"))
    result = izar_model.run_program(program, inputs, fifo_depth=fifo_depth)
    if result.state not in ("halted", "error", "waiting"):
        raise izar_model.ProgramError(f"{name}: ends {result.state}")
    if result.inputs_used != len(inputs):
        raise izar_model.ProgramError(f"{name}: {len(inputs) - result.inputs_used} input "
                                      f"words left over")
    irq_status = result.irq_status
    if result.state == "waiting":
        irq_status |= izar_model.IRQ_HALT
    program_words = program.program_words()
    lengths = [program_words, len(inputs), len(result.output), result.pc, result.events,
               irq_status, 0, 0]
    files = {
        "prog": hex_lines(program.words("text")[:program_words]),
        "x": hex_lines(program.words("x")),
        "y": hex_lines(program.words("y")),
        "in": hex_lines(inputs),
        "out": hex_lines(result.output),
        "xres": hex_lines(result.x_words),
        "yres": hex_lines(result.y_words),
        "len": hex_lines(lengths),
    }
    return files, result


# Edge script of the input overrun flag

OVERRUN_GENERATED = os.path.join(CASES, "gen_overrun")
OVERRUN_HEADER = ("// Generated by model/gen_vectors.py (make vectors) from the input port model in\n"
                  "// model/izar_model.py. Do not edit.\n")
REGISTER_INDEX = {"CTRL": 0, "STATUS": 1, "PC": 2, "IRQ_STATUS": 3, "IRQ_ENABLE": 4}
TRANSFER_WRITE = 1
TRANSFER_READ = 2

# Edges between two host transfers, so that the slave is idle when the next one is raised
TRANSFER_SPACING = 40

# Edges from a reset pin's rise to the first transfer
RESET_QUIET = 16


class OverrunScript:
    """Pins and host transfers at each core_clk edge, with what the port model expects.

    Edge 0 is a bus_clk edge, so transfers are accepted at even edges. The core stays
    halted, so nothing pops the input FIFO.
    """

    def __init__(self, fifo_depth=32):
        self.port = izar_model.InputPort(fifo_depth)
        self.lines = []
        self.core_pin = 1
        self.bus_pin = 1
        self.valid = False
        self.last_transfer = -TRANSFER_SPACING
        self.quiet_until = 0
        self.reads = 0
        self.writes = 0

    def edge(self, valid=None, write=None, read=False):
        index = len(self.lines)
        if valid is not None:
            self.valid = valid
        line = self.core_pin | (self.bus_pin << 1) | (int(self.valid) << 2)
        ctrl_write = None
        if write or read:
            if index % 2 or index < self.next_transfer():
                raise ValueError(f"transfer at edge {index} is too early or between bus edges")
            self.last_transfer = index
        if write:
            register, data = write
            line |= (TRANSFER_WRITE << 4) | (REGISTER_INDEX[register] << 8) | ((data & 0xF) << 12)
            if register == "CTRL":
                ctrl_write = data
            self.writes += 1
        if read:
            status = izar_model.STATUS_HALTED | self.port.status()
            line |= (TRANSFER_READ << 4) | (REGISTER_INDEX["STATUS"] << 8) | (status << 20)
            self.reads += 1
        ready = self.port.edge(self.core_pin, self.valid, ctrl_write)
        line |= (int(ready) << 16) | (int(self.port.overrun) << 17)
        self.lines.append(line)

    def next_transfer(self):
        first = max(self.last_transfer + TRANSFER_SPACING, self.quiet_until, 2)
        return first + first % 2

    def run(self, count, valid=None):
        for _ in range(count):
            self.edge(valid)
            valid = None

    def run_to(self, index, valid=None):
        self.run(index - len(self.lines), valid)

    def fill(self):
        """Offers words until the FIFO is full, then stops."""
        while self.port.ready or not self.port.open:
            self.edge(True)
        self.edge(False)

    def pulse(self):
        """One word held off at one edge."""
        self.edge(True)
        self.edge(False)

    def transfer(self, write=None, read=False, pulse_offset=None):
        """A transfer at the next free bus edge. With pulse_offset, a word is offered at that
        many edges from the transfer's edge and at no other edge."""
        index = self.next_transfer()
        if pulse_offset is None:
            self.run_to(index)
            self.edge(None, write, read)
            return
        while index + pulse_offset < len(self.lines):
            index += 2
        pulse = index + pulse_offset
        while len(self.lines) <= max(index, pulse):
            here = len(self.lines)
            self.edge(here == pulse, write if here == index else None, read and here == index)
        self.edge(False)

    def write(self, register, data, pulse_offset=None):
        self.transfer(write=(register, data), pulse_offset=pulse_offset)

    def read(self, pulse_offset=None):
        self.transfer(read=True, pulse_offset=pulse_offset)

    def core_reset(self, length, valid=None):
        self.run_to(max(len(self.lines), self.last_transfer + TRANSFER_SPACING))
        self.core_pin = 0
        self.run(length, valid)
        self.core_pin = 1
        self.quiet_until = len(self.lines) + RESET_QUIET

    def bus_reset(self, length):
        self.run_to(max(len(self.lines), self.last_transfer + TRANSFER_SPACING))
        self.bus_pin = 0
        self.run(length)
        self.bus_pin = 1
        self.quiet_until = len(self.lines) + RESET_QUIET


def overrun_script(fifo_depth=32):
    clear = izar_model.CTRL_CLEAR_OVERRUN
    script = OverrunScript(fifo_depth)

    # a word offered through a core reset and until the FIFO is full sets nothing
    script.run(4)
    script.core_reset(16, valid=True)
    script.fill()
    script.read()

    # one word held off, then cleared
    script.pulse()
    script.read()
    script.write("CTRL", clear)
    script.read()

    # writes without the clear, and to other registers, keep the flag
    script.pulse()
    script.write("CTRL", 0)
    script.write("STATUS", 0xF)
    script.write("IRQ_STATUS", 0xF)
    script.write("IRQ_ENABLE", clear)
    script.read()
    script.write("CTRL", clear)

    # a word held off before the clear's edge, at it and after it
    for offset in (-2, -1, 0, 1):
        script.write("CTRL", clear, pulse_offset=offset)
        script.read()
    script.write("CTRL", clear)

    # a word held off before a read's edge is seen by that read, one at it or later by the next
    for offset in (0, 1, 2, -1, -2):
        script.read(pulse_offset=offset)
        if offset >= 0:
            script.read()
        script.write("CTRL", clear)

    # words held off at every edge across a clear
    script.edge(True)
    script.write("CTRL", clear)
    script.run(6, False)
    script.read()

    # a bus reset alone keeps the flag, and a core reset clears it while words are offered
    script.bus_reset(16)
    script.read()
    script.core_reset(16, valid=True)
    script.fill()
    script.read()

    # and the flag is set once more at the end
    script.pulse()
    script.read()
    script.run(TRANSFER_SPACING)
    return script


def overrun_files(fifo_depth=32):
    script = overrun_script(fifo_depth)
    lengths = [len(script.lines), fifo_depth, script.writes, script.reads, 0, 0, 0, 0]
    return {
        "edges": OVERRUN_HEADER + hex_lines(script.lines),
        "len": OVERRUN_HEADER + hex_lines(lengths),
    }, script


def main():
    parser = argparse.ArgumentParser(description="write or check tests/cases/gen and gen_overrun")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(GENERATED, exist_ok=True)
    stale = []
    for name, input_function in PROGRAMS:
        if arguments.names and name not in arguments.names:
            continue
        files, result = build(name, input_function)
        for suffix, text in files.items():
            path = os.path.join(GENERATED, f"{name}.{suffix}.hex")
            if arguments.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(path)
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        print(f"{name:12s} {result.state:8s} pc 0x{result.pc:03x}  issued {result.issued:6d}  "
              f"ideal cycles {result.cycles:6d}  outputs {len(result.output):4d}  "
              f"events {result.events}")
    if not arguments.names or "overrun" in arguments.names:
        files, script = overrun_files()
        if not arguments.check:
            os.makedirs(OVERRUN_GENERATED, exist_ok=True)
        for suffix, text in files.items():
            path = os.path.join(OVERRUN_GENERATED, f"overrun.{suffix}.hex")
            if arguments.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(path)
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        print(f"{'overrun':12s} edges {len(script.lines):5d}  writes {script.writes:3d}  "
              f"reads {script.reads:3d}")
    if stale:
        sys.exit("out of date, run make vectors:\n  " + "\n  ".join(stale))


if __name__ == "__main__":
    main()
