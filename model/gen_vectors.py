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
    flags, irq_status = izar_model.end_flags(result)
    if result.state == "waiting":
        irq_status |= izar_model.IRQ_HALT
    program_words = program.program_words()
    lengths = [program_words, len(inputs), len(result.output), result.pc, result.events,
               irq_status, flags, 0]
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


# Edge scripts of the stream flags and the error interrupt

SCRIPT_HEADER = ("// Generated by model/gen_vectors.py (make vectors) from the port models in\n"
                 "// model/izar_model.py. Do not edit.\n")
REGISTER_INDEX = {"CTRL": 0, "STATUS": 1, "PC": 2, "IRQ_STATUS": 3, "IRQ_ENABLE": 4}
TRANSFER_WRITE = 1
TRANSFER_READ = 2

# Edges between two host transfers, so that the slave is idle when the next one is raised
TRANSFER_SPACING = 40

# Edges from a reset pin's rise to the first transfer
RESET_QUIET = 16

# Edges from a RUN to the end of the core's run, in which it pushes one word and halts
RUN_WINDOW = 40


class PortScript:
    """Pins and host transfers at each core_clk edge, with what the port models expect.

    Edge 0 is a bus_clk edge, so transfers are accepted at even edges. The core is halted
    and pops nothing from the input FIFO. A RUN lets it push one output word and halt again
    within RUN_WINDOW edges, at an edge that the model does not know, so the receiver must
    not ask in that window and sample_out_valid is not judged there.
    """

    def __init__(self, fifo_depth=32):
        self.input = izar_model.InputPort(fifo_depth)
        self.output = izar_model.OutputPort()
        self.interrupts = izar_model.Interrupts()
        self.lines = []
        self.core_pin = 1
        self.bus_pin = 1
        self.valid = False
        self.ready = False
        self.running_until = 0
        self.last_transfer = -TRANSFER_SPACING
        self.quiet_until = 0
        self.reads = 0
        self.writes = 0

    def register(self, name):
        """A register's bits 4:0 as a read accepted at the next edge returns them."""
        if name == "STATUS":
            return izar_model.STATUS_HALTED | self.input.status() | self.output.status()
        if name == "IRQ_STATUS":
            return self.interrupts.status
        if name == "IRQ_ENABLE":
            return self.interrupts.enable
        if name == "CTRL":
            return 0
        raise ValueError(f"no model of a read of {name}")

    def edge(self, valid=None, ready=None, write=None, read=None):
        index = len(self.lines)
        if valid is not None:
            self.valid = valid
        if ready is not None:
            self.ready = ready
        running = index < self.running_until
        if running and (self.ready or read):
            raise ValueError(f"edge {index}: the receiver asks or a read lands while the core runs")
        line = self.core_pin | (self.bus_pin << 1) | (int(self.valid) << 2) | (int(self.ready) << 3)
        line |= int(running) << 6

        # host transfer accepted at this edge
        writes = {}
        if write or read:
            if index % 2 or index < self.next_transfer():
                raise ValueError(f"transfer at edge {index} is too early or between bus edges")
            self.last_transfer = index
        if write:
            name, data = write
            line |= (TRANSFER_WRITE << 4) | (REGISTER_INDEX[name] << 8) | ((data & 0x1F) << 11)
            writes[name] = data
            self.writes += 1
            if name == "CTRL" and data & izar_model.CTRL_RUN:
                if data != izar_model.CTRL_RUN or running:
                    raise ValueError(f"edge {index}: RUN goes alone, to a halted core")
                self.running_until = index + 1 + RUN_WINDOW
        if read:
            line |= (TRANSFER_READ << 4) | (REGISTER_INDEX[read] << 8) | (self.register(read) << 24)
            self.reads += 1

        # the core's word and its halt land at the last edge of its run
        finishing = index == self.running_until - 1
        ctrl = writes.get("CTRL")
        in_ready = self.input.edge(self.core_pin, self.valid, ctrl)
        out_valid = self.output.edge(self.core_pin, self.ready, ctrl, int(finishing))
        sets = izar_model.IRQ_ERROR if self.input.rose or self.output.rose else 0
        if finishing:
            sets |= izar_model.IRQ_HALT
        self.interrupts.edge(self.core_pin, sets, writes.get("IRQ_STATUS"), writes.get("IRQ_ENABLE"))

        line |= (int(in_ready) << 16) | (int(self.input.overrun) << 17)
        line |= (int(out_valid) << 18) | (int(self.output.underrun) << 19)
        line |= ((self.interrupts.status >> 1 & 1) << 20) | ((self.interrupts.irq >> 1 & 1) << 21)
        self.lines.append(line)

    def next_transfer(self):
        first = max(self.last_transfer + TRANSFER_SPACING, self.quiet_until, len(self.lines), 2)
        return first + first % 2

    def run(self, count, valid=None, ready=None):
        for _ in range(count):
            self.edge(valid, ready)
            valid = None
            ready = None

    def run_to(self, index, valid=None, ready=None):
        self.run(index - len(self.lines), valid, ready)

    def transfer(self, write=None, read=None, valid_at=None, ready_at=None):
        """A transfer at the next free bus edge. valid_at and ready_at are offsets from the
        transfer's edge at which sample_in_valid or sample_out_ready is 1 for one edge, and
        0 at every other edge up to the last of them."""
        index = self.next_transfer()
        offsets = [offset for offset in (valid_at, ready_at) if offset is not None]
        if not offsets:
            self.run_to(index)
            self.edge(None, None, write, read)
            return
        while index + min(offsets) < len(self.lines):
            index += 2
        last = index + max(offsets + [0])
        while len(self.lines) <= last:
            here = len(self.lines)
            valid = here == index + valid_at if valid_at is not None else None
            ready = here == index + ready_at if ready_at is not None else None
            self.edge(valid, ready, write if here == index else None, read if here == index else None)
        self.edge(False if valid_at is not None else None, False if ready_at is not None else None)

    def write(self, name, data, valid_at=None, ready_at=None):
        self.transfer(write=(name, data), valid_at=valid_at, ready_at=ready_at)

    def read(self, name="STATUS", valid_at=None, ready_at=None):
        self.transfer(read=name, valid_at=valid_at, ready_at=ready_at)

    def core_reset(self, length, valid=None, ready=None):
        self.run_to(max(len(self.lines), self.last_transfer + TRANSFER_SPACING, self.running_until))
        self.core_pin = 0
        self.run(length, valid, ready)
        self.core_pin = 1
        self.quiet_until = len(self.lines) + RESET_QUIET

    def bus_reset(self, length):
        self.run_to(max(len(self.lines), self.last_transfer + TRANSFER_SPACING))
        self.bus_pin = 0
        self.run(length)
        self.bus_pin = 1
        self.quiet_until = len(self.lines) + RESET_QUIET

    # Input side

    def fill(self):
        """Offers words until the input FIFO is full, then stops."""
        while self.input.ready or not self.input.open:
            self.edge(True)
        self.edge(False)

    def hold_off(self):
        """One word held off at one edge."""
        self.edge(True)
        self.edge(False)

    # Output side

    def push(self):
        """A RUN, after which the core pushes one output word and halts."""
        self.write("CTRL", izar_model.CTRL_RUN)
        self.run_to(self.running_until)

    def take(self, edges):
        """The receiver asks at this many edges in a row, then stops."""
        self.run(edges, ready=True)
        self.edge(ready=False)


def overrun_script(fifo_depth=32):
    clear = izar_model.CTRL_CLEAR_OVERRUN
    script = PortScript(fifo_depth)

    # a word offered through a core reset and until the FIFO is full sets nothing
    script.run(4)
    script.core_reset(16, valid=True)
    script.fill()
    script.read()
    script.write("IRQ_ENABLE", izar_model.IRQ_ERROR)

    # one word held off, then cleared, and the error bit with it
    script.hold_off()
    script.read()
    script.read("IRQ_STATUS")
    script.write("CTRL", clear)
    script.read()
    script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
    script.read("IRQ_STATUS")

    # writes without the clear, and to other registers, keep the flag
    script.hold_off()
    script.write("CTRL", 0)
    script.write("STATUS", 0xF)
    script.write("IRQ_STATUS", 0xD)
    script.write("IRQ_ENABLE", clear)
    script.read()
    script.read("IRQ_STATUS")
    script.write("IRQ_ENABLE", izar_model.IRQ_ERROR)
    script.write("CTRL", clear)

    # a word held off before the clear's edge, at it and after it, each raising the error bit
    for offset in (-2, -1, 0, 1):
        script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
        script.write("CTRL", clear, valid_at=offset)
        script.read()
    script.write("CTRL", clear)

    # a set that meets a clear at one edge keeps the flag, and does not rise again
    script.hold_off()
    script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
    script.write("CTRL", clear, valid_at=0)
    script.read()
    script.read("IRQ_STATUS")
    script.write("CTRL", clear)

    # a word held off before a read's edge is seen by that read, one at it or later by the next
    for offset in (0, 1, 2, -1, -2):
        script.read(valid_at=offset)
        if offset >= 0:
            script.read()
        script.write("CTRL", clear)

    # words held off at every edge: the error bit rises once and stays clear once cleared,
    # also across a clear that loses to the set
    script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
    script.edge(True)
    script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
    script.read("IRQ_STATUS")
    script.write("CTRL", clear)
    script.read()
    script.read("IRQ_STATUS")
    script.run(6, False)

    # the clear wins once no word waits, and the next word held off raises the bit again
    script.write("CTRL", clear)
    script.read()
    script.hold_off()
    script.read("IRQ_STATUS")

    # a bus reset alone keeps the flag, and a core reset clears it while words are offered
    script.bus_reset(16)
    script.read()
    script.core_reset(16, valid=True)
    script.fill()
    script.read()
    script.read("IRQ_STATUS")

    # and the flag is set once more at the end
    script.hold_off()
    script.read()
    script.run(TRANSFER_SPACING)
    return script


def underrun_script():
    clear = izar_model.CTRL_CLEAR_UNDERRUN
    script = PortScript()

    # the receiver asks through a core reset and at the empty FIFO after it, which sets nothing
    script.run(4, ready=True)
    script.core_reset(16)
    script.run(24)
    script.read()
    script.write("IRQ_ENABLE", izar_model.IRQ_ERROR)
    script.read("IRQ_STATUS")
    script.edge(ready=False)

    # the first word leaves at the arming edge, and an empty FIFO with no receiver asking
    # sets nothing
    script.push()
    script.push()
    script.take(1)
    script.read()
    script.take(1)
    script.run(30)
    script.read()

    # the receiver asks once at the empty FIFO, in a halted core's stream
    script.take(1)
    script.read()
    script.read("IRQ_STATUS")

    # IRQ_STATUS bit 1 and then the flag cleared, the flag by bit 4 alone
    script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
    script.read("IRQ_STATUS")
    script.write("CTRL", clear)
    script.read()

    # writes without bit 4, and bit 4 to other registers, keep the flag
    script.take(1)
    script.write("CTRL", 0)
    script.write("CTRL", izar_model.CTRL_HALT | izar_model.CTRL_CLEAR_OVERRUN)
    script.write("STATUS", 0x1F)
    script.write("IRQ_STATUS", 0x10)
    script.write("IRQ_ENABLE", 0x10)
    script.read()
    script.read("IRQ_STATUS")
    script.write("IRQ_ENABLE", izar_model.IRQ_ERROR)
    script.write("CTRL", clear)

    # the receiver asks before the clear's edge, at it and after it, each raising the error bit
    for offset in (-2, -1, 0, 1):
        script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
        script.write("CTRL", clear, ready_at=offset)
        script.read()
    script.write("CTRL", clear)

    # a set that meets a clear at one edge keeps the flag, and does not rise again
    script.take(1)
    script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
    script.write("CTRL", clear, ready_at=0)
    script.read()
    script.read("IRQ_STATUS")
    script.write("CTRL", clear)

    # the receiver asks before a read's edge is seen by that read, at it or later by the next
    for offset in (0, 1, 2, -1, -2):
        script.read(ready_at=offset)
        if offset >= 0:
            script.read()
        script.write("CTRL", clear)

    # a lasting underrun: the error bit rises once and stays clear once cleared, also across
    # a clear that loses to the set
    script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
    script.edge(ready=True)
    script.write("IRQ_STATUS", izar_model.IRQ_ERROR)
    script.read("IRQ_STATUS")
    script.write("CTRL", clear)
    script.read()
    script.read("IRQ_STATUS")
    script.run(6, ready=False)

    # the clear wins once the receiver stops, and its next request raises the bit again
    script.write("CTRL", clear)
    script.read()
    script.take(1)
    script.read("IRQ_STATUS")

    # a bus reset alone neither clears nor disarms the flag
    script.bus_reset(16)
    script.read()
    script.write("CTRL", clear)
    script.take(1)
    script.read()

    # a core reset clears and disarms it while the receiver asks
    script.core_reset(16, ready=True)
    script.run(24)
    script.read()
    script.read("IRQ_STATUS")
    script.edge(ready=False)

    # rearmed by the next word to leave, the FIFO found empty at the very next edge sets it
    script.write("IRQ_ENABLE", izar_model.IRQ_ERROR)
    script.push()
    script.take(2)
    script.read()

    # words that leave back to back set nothing until the FIFO is empty
    script.write("CTRL", clear)
    for _ in range(3):
        script.push()
    script.take(3)
    script.read()
    script.run(4)
    script.take(1)
    script.read()
    script.run(TRANSFER_SPACING)
    return script


SCRIPTS = {"overrun": overrun_script, "underrun": underrun_script}


def script_files(name):
    script = SCRIPTS[name]()
    lengths = [len(script.lines), script.input.fifo_depth, script.writes, script.reads, 0, 0, 0, 0]
    return {
        "edges": SCRIPT_HEADER + hex_lines(script.lines),
        "len": SCRIPT_HEADER + hex_lines(lengths),
    }, script


def main():
    parser = argparse.ArgumentParser(description="write or check tests/cases/gen, gen_overrun and gen_underrun")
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
    for name in SCRIPTS:
        if arguments.names and name not in arguments.names:
            continue
        files, script = script_files(name)
        folder = os.path.join(CASES, f"gen_{name}")
        if not arguments.check:
            os.makedirs(folder, exist_ok=True)
        for suffix, text in files.items():
            path = os.path.join(folder, f"{name}.{suffix}.hex")
            if arguments.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(path)
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        print(f"{name:12s} edges {len(script.lines):5d}  writes {script.writes:3d}  "
              f"reads {script.reads:3d}")
    if stale:
        sys.exit("out of date, run make vectors:\n  " + "\n  ".join(stale))


if __name__ == "__main__":
    main()
