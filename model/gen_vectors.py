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


def main():
    parser = argparse.ArgumentParser(description="write or check tests/cases/gen")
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
    if stale:
        sys.exit("out of date, run make vectors:\n  " + "\n  ".join(stale))


if __name__ == "__main__":
    main()
