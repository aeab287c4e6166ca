#!/usr/bin/env python3
"""Checks of the assembler and the model against hand-computed results."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors  # noqa: E402
import izar_asm  # noqa: E402
import izar_model  # noqa: E402
from izar_model import round_sat, product, signed  # noqa: E402

CASES = gen_vectors.CASES

# DHT column of Table 1 in de Oliveira et al., "A flexible implementation of a
# matrix Laurent series-based 16-point fast Fourier and Hartley transforms",
# for the input 0 1 2 3 4 5 6 7 0 1 2 3 4 5 6 7
TABLE_1_DHT = [56.0, 0.0, -27.3137, 0.0, -16.0, 0.0, -11.3137, 0.0,
               -8.0, 0.0, -4.6863, 0.0, 0.0, 0.0, 11.3137, 0.0]

# Worst error of a filterbank bin, in Q15 LSBs of H/16 (rounding of four
# stages with a gain of up to 1.21 each, plus the twiddle quantization)
DHT_ERROR_LSB = 4


def run_source(source, inputs=()):
    return izar_model.run_program(izar_asm.assemble(source), inputs)


def run_case(name):
    program = izar_asm.assemble_file(os.path.join(CASES, name + ".s"))
    inputs = dict(gen_vectors.PROGRAMS)[name](gen_vectors.random.Random(
        f"{gen_vectors.SEED}-{name}"))
    return program, inputs, izar_model.run_program(program, inputs)


def signed_words(words):
    return [signed(word, 32) for word in words]


def rejects(source, fragment):
    try:
        izar_asm.assemble(source)
    except izar_asm.AsmError as error:
        assert fragment in str(error), f"wrong message: {error}"
        return
    raise AssertionError(f"accepted a program with {fragment}")


# Encodings, worked out by hand from the instruction format tables

ENCODINGS = [
    ("WAIT #8", 0x0108),
    ("ADD R1, R2", 0x1112),
    ("ADDQ R3, #-1", 0x23FF),
    ("SRAI R5, #31", 0x3BE5),
    ("ADDA A1, A2", 0x4160),
    ("RND R7, A3, #16", 0x57D0),
    ("ST16 R9, Y[I2]+M", 0x6F09),
    ("BRLT R4, 0x123", 0x8CD00123),
    ("LOOP R6, 3", 0x90403003),
    ("LD32 R2, X[I1+#-1]", 0x942587FF),
    ("SETA Y.MODE3, #2", 0x9B300002),
    ("MSU A2, R1.H, R2.L", 0x9E864000),
    ("OUTR A2, #16", 0xAA000010),
    ("INX X[I0+#-1]", 0xAC0187FF),
    ("DUAL MAC A0, MAC A1, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M", 0xD1405021),
]


def test_encodings():
    for text, expected in ENCODINGS:
        halfwords = izar_asm.assemble(text + "\nNOP\nNOP\nNOP").memories["text"]
        word = halfwords[0] if expected < 0x10000 else (halfwords[0] << 16) | halfwords[1]
        assert word == expected, f"{text}: {word:08x}, expected {expected:08x}"


# Arithmetic

def test_round_sat_corners():
    assert round_sat(0x8000, 16) == 1
    assert round_sat(signed(0xFF_FFFF_8000, 40), 16) == 0
    assert round_sat(0x7FFF, 16) == 0
    assert round_sat(-0x8001, 16) == -1
    assert round_sat(3, 1) == 2
    assert round_sat(-3, 1) == -1
    assert round_sat(-1, 0) == -1
    assert round_sat((1 << 31), 0) == (1 << 31) - 1
    assert round_sat((1 << 39) - 1, 8) == (1 << 31) - 1
    assert round_sat((1 << 39) - 1, 31) == 256
    assert round_sat(-(1 << 39), 8) == -(1 << 31)
    assert round_sat(-(1 << 39), 31) == -256


def test_minus_one_squared():
    assert product(0x8000, 0x8000) == 1 << 31
    assert product(0x8000, 0x7FFF) == -(1 << 31) + (1 << 16)
    assert product(0xFFFF, 0xFFFF) == 2
    result = run_source("""
        MOVI    R1, #-32768
        MPY     A0, R1.L, R1.L
        MAC     A0, R1.L, R1.L
        MAC     A0, R1.L, R1.L
        NOP
        OUTR    A0, #0
        OUTR    A0, #16
        HALT
    """)
    assert result.accumulators[0] == 3 << 31
    assert signed_words(result.output) == [(1 << 31) - 1, 3 << 15]


# Address units

def test_modulo_pair_wrap():
    result = run_source("""
        SETA    X.B1, #0x20
        SETA    X.L1, #8
        SETA    X.MODE1, #1
        SETA    X.M1, #2
        SETA    X.I1, #0x27
        LD32    R0, X[I1]+M
        LD32    R1, X[I1]+M
        SETA    X.I1, #0x26
        LD32    R2, X[I1]+M
        LD32    R3, X[I1+#-1]
        MOVI    R4, #0x0abc
        MOVHI   R4, #0x0def
        ST32    R4, X[I1]
        HALT
        .x
        .org    0x20
        .half   0xa0, 0xa1, 0xa2, 0xa3, 0xa4, 0xa5, 0xa6, 0xa7, 0xbad
    """)
    registers = result.registers
    assert registers[0] == 0x00A000A7
    assert registers[1] == 0x00A200A1
    assert registers[2] == 0x00A700A6
    assert registers[3] == 0x00A000A7
    assert result.x_words[0x13] == 0x0ABC00A6
    assert result.x_words[0x10] == 0x00A10DEF
    assert result.x_words[0x14] == 0x0BAD


def test_bit_reversed_sixteen():
    unit = izar_model.AddressUnit("X")
    unit.index[0] = 0x240
    unit.length[0] = 16
    unit.modifier[0] = 8
    unit.mode[0] = izar_model.MODE_BIT_REVERSED
    sequence = []
    for _ in range(17):
        sequence.append(unit.access(0, 1, 0) - 0x240)
    assert sequence == [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15, 0]


def test_bit_reversed_other_lengths():
    unit = izar_model.AddressUnit("Y")
    unit.mode[1] = izar_model.MODE_BIT_REVERSED
    unit.modifier[1] = 0x400
    sequence = []
    for _ in range(5):
        sequence.append(unit.access(1, 1, 0))
    assert sequence == [0, 1024, 512, 1536, 256]
    unit.length[1] = 1
    assert unit.access(1, 1, 0) == 1280 and unit.index[1] == 1280
    unit.length[1] = 1025
    unit.index[1] = 0x035
    assert unit.access(1, 1, 0) == 0x035 and unit.index[1] == 0x435


def test_linear_wrap_at_memory_end():
    unit = izar_model.AddressUnit("Y")
    unit.index[2] = 1
    assert unit.access(2, 3, -2) == 0x7FF
    assert unit.second_halfword(2, 0x7FF) == 0


# Control flow

def test_delay_slots():
    result = run_source("""
        MOVI    R1, #0
        EVENT
        BR      target
        ADDQ    R1, #1
        ADDQ    R2, #1
        ADDQ    R1, #16
target: EVENT
        BRNE    R2, skip
        ADDQ    R3, #1
        ADDQ    R4, #1
        ADDQ    R1, #16
skip:   HALT
    """)
    assert result.registers[1:5] == [1, 1, 1, 1]
    assert result.event_cycles[1] - result.event_cycles[0] == 4
    assert result.irq_status == izar_model.IRQ_HALT


HALT_IN_SLOT = """
        MOVI    R2, #0
        MOVI    R3, #1
        EVENT
        {branch}
        {first}
        {second}
        ADDQ    R4, #1
target: OUT     R2
        OUT     R1
        OUT     R4
        HALT
"""


def test_host_halt_in_delay_slot():
    for branch, expected in (("BR target", [1, 0xABCD0123, 0]), ("BREQ R3, target", [1, 0xABCD0123, 1])):
        for first, second in (("IN R1", "ADDQ R2, #1"), ("ADDQ R2, #1", "IN R1")):
            program = izar_asm.assemble(HALT_IN_SLOT.format(branch=branch, first=first, second=second))
            whole = izar_model.run_program(program, [0xABCD0123])
            assert whole.output == expected
            machine = izar_model.Machine(program.words("text"))
            blocked = machine.run()
            assert blocked.state == "blocked" and blocked.output == []
            waiting_pc = blocked.pc
            machine.host_halt()
            assert machine.state == "halted" and machine.pc == waiting_pc
            machine.inputs.append(0xABCD0123)
            machine.host_run()
            resumed = machine.run()
            assert resumed.output == whole.output, (branch, first)
            assert resumed.state == "halted" and resumed.pc == whole.pc


def test_pc_write_cancels_pending_branch():
    program = izar_asm.assemble(HALT_IN_SLOT.format(branch="BR target", first="IN R1", second="ADDQ R2, #1"))
    machine = izar_model.Machine(program.words("text"))
    machine.run()
    machine.host_halt()
    machine.host_write_pc(machine.pc + 1)
    machine.host_run()
    result = machine.run()
    assert result.output == [1, 0, 1]


def test_loop_counts():
    result = run_source("""
        LOOP    #0, a
        ADDQ    R0, #1
a:      LOOP    #1, b
        ADDQ    R1, #1
b:      LOOP    #5, c
        ADDQ    R2, #1
c:      MOVI    R6, #2
        LOOP    #3, outer
        LOOP    R6, inner
        ADDQ    R3, #1
inner:  ADDQ    R6, #1
outer:  HALT
    """)
    assert result.registers[0:4] == [1, 1, 5, 2 + 3 + 4]


def test_runtime_illegal():
    # BR with a BR in its first delay slot, assembled by hand
    branch = (1 << 31) | (3 << 26) | 0x20
    branch_word = ((branch & 0xFFFF) << 16) | (branch >> 16)
    result = izar_model.Machine([branch_word, branch_word]).run()
    assert result.state == "error"
    assert result.pc == 2
    assert result.irq_status == izar_model.IRQ_HALT | izar_model.IRQ_ERROR
    result = izar_model.Machine([0x7000]).run()
    assert result.state == "error" and result.pc == 0


def test_assembler_rejects():
    rejects("BR x\nBR x\nNOP\nx: HALT", "in a delay slot")
    rejects("BR x\nNOP\nLOOP #2, x\nNOP\nx: HALT", "in a delay slot")
    rejects("BR x\nNOP\nHALT\nx: HALT", "in a delay slot")
    rejects("LOOP #2, e\nNOP\nBR x\nNOP\ne: NOP\nx: HALT", "delay slot ends a loop body")
    rejects("LOOP #2, e\nt: NOP\nNOP\nBR t\ne: NOP\nNOP\nHALT", "branch ends a loop body")
    rejects("BR x\nNOP\nNOP\nLOOP #2, e\nx: NOP\ne: HALT", "into or out of a loop body")
    rejects("LOOP #2, e\ne: HALT", "holds no instruction")
    rejects("LOOP #2, e\nLOOP #2, e\nNOP\ne: HALT", "before the outer loop")
    rejects("LOOP #2, e\nLOOP #2, f\nLOOP #2, g\nNOP\ng: NOP\nf: NOP\ne: HALT", "two deep")
    rejects("ADDQ R1, #128", "outside")
    rejects("SETA X.M0, #1024", "outside")
    rejects("LOOP #2048, e\nNOP\ne: HALT", "outside")
    rejects("MOVI R16, #1", "register")
    rejects("DUAL MAC A0, MAC A0, R0, R1", "same accumulator")
    rejects("DUAL || LD32 R8, X[I0]+M", "R0 to R7")
    rejects("DUAL || LD32 R0, X[I0]", "post-modify")
    rejects("RND R1, A0, #32", "outside")


# Programs

def test_fir64_against_convolution():
    program, inputs, result = run_case("fir64")
    coefficients = [signed(program.memories["y"][0x100 + tap], 16) for tap in range(64)]
    samples = [signed(word, 16) for word in inputs]
    expected = []
    for index in range(len(samples)):
        accumulator = sum(2 * coefficients[tap] * samples[index - tap]
                          for tap in range(64) if index >= tap)
        expected.append(round_sat(accumulator, 16))
    assert signed_words(result.output) == expected
    assert result.state == "waiting"

    # Ideal cycles between outputs inside a block, and for a whole block
    gaps = [after - before for before, after in zip(result.output_cycles,
                                                    result.output_cycles[1:])]
    for block in range(len(samples) // 8):
        inside = gaps[block * 8:block * 8 + 7]
        assert max(inside) == 35, inside
    assert sum(gaps[8:16]) / 8 <= 38


def test_filterbank_against_float_dht():
    _, inputs, result = run_case("filterbank")
    bins = signed_words(result.output)
    samples = signed_words(inputs)
    assert len(bins) == len(samples)
    tolerance = DHT_ERROR_LSB * 16 / gen_vectors.FILTERBANK_INPUT_SCALE
    for k in range(16):
        exact = sum(value * (math.cos(2 * math.pi * n * k / 16)
                             + math.sin(2 * math.pi * n * k / 16))
                    for n, value in enumerate(gen_vectors.TABLE_1_BLOCK))
        assert abs(exact - TABLE_1_DHT[k]) < 1e-3
        assert abs(bins[k] * 16 / gen_vectors.FILTERBANK_INPUT_SCALE - TABLE_1_DHT[k]) \
            <= tolerance
    for start in range(0, len(samples), 16):
        block = samples[start:start + 16]
        for k in range(16):
            exact = sum(value * (math.cos(2 * math.pi * n * k / 16)
                                 + math.sin(2 * math.pi * n * k / 16))
                        for n, value in enumerate(block)) / 16
            assert abs(bins[start + k] - exact) <= DHT_ERROR_LSB


def test_directed_programs():
    _, _, result = run_case("branches")
    assert signed_words(result.output) == [20, 17, 0, 8, 3, 0]
    assert result.events == 16
    gaps = [result.event_cycles[index + 1] - result.event_cycles[index]
            for index in range(0, 16, 2)]
    assert gaps == [4] * 7 + [6]

    _, _, result = run_case("mac_chain")
    gaps = [result.event_cycles[index + 1] - result.event_cycles[index]
            for index in range(0, 6, 2)]
    assert gaps == [17, 13, 7]

    _, _, result = run_case("loops")
    assert signed_words(result.output) == [101, 3, 21, 12, 68, 12, 6, 14, 5, 2, 5, 1024]
    assert result.events == 12

    _, _, result = run_case("alu")
    assert result.output[:8] == [0x56781234, 0xD6781233, 0x80000000, 0x80000005,
                                 0x56781230, 0xD6781230, 0xA987EDCF, 0xACF02468]

    _, inputs, result = run_case("streams")
    assert result.output[:4] == inputs[3::-1]
    assert result.inputs_used == len(inputs)

    _, _, result = run_case("illegal")
    assert result.state == "error"
    assert result.irq_status == 7
    assert result.output == [0x1111]
    assert result.x_words[8] == 0x1111


# Input overrun flag

def offer(port, count, core_pin=1, valid=True, ctrl_write=None):
    return [port.edge(core_pin, valid, ctrl_write) for _ in range(count)]


def test_overrun_set_and_clear():
    port = izar_model.InputPort(fifo_depth=4)
    assert offer(port, 4) == [True] * 4
    assert not port.overrun and port.status() == 0
    assert offer(port, 1) == [False]
    assert port.overrun and port.status() == izar_model.STATUS_OVERRUN

    # a CTRL write without bit 3 keeps it, with bit 3 clears it
    offer(port, 1, valid=False, ctrl_write=izar_model.CTRL_CLEAR_OVERRUN ^ 0xF)
    assert port.overrun
    offer(port, 1, valid=False, ctrl_write=izar_model.CTRL_CLEAR_OVERRUN)
    assert not port.overrun

    # a set and a clear at one edge leave it set
    offer(port, 1, ctrl_write=izar_model.CTRL_CLEAR_OVERRUN)
    assert port.overrun
    offer(port, 1, valid=False)
    assert port.overrun


def test_overrun_core_reset():
    port = izar_model.InputPort(fifo_depth=4)
    offer(port, 4)
    assert port.words == 4 and not port.overrun

    # held off at edges 1 to 7 of the pin's low level, cleared at edge 8
    assert offer(port, 7, core_pin=0) == [False] * 7
    assert port.overrun
    offer(port, 1, core_pin=0)
    assert not port.overrun and port.words == 0

    # no word is taken and nothing sets while in reset, nor at edges 1 to 3 after the rise
    assert offer(port, 8, core_pin=0) == [False] * 8
    assert offer(port, 3) == [False] * 3
    assert not port.overrun and port.words == 0
    assert offer(port, 5) == [True] * 4 + [False]
    assert port.overrun


def test_overrun_short_pin_pulse():
    port = izar_model.InputPort(fifo_depth=2)
    offer(port, 3)
    assert port.overrun
    offer(port, 7, core_pin=0, valid=False)
    offer(port, 4, valid=False)
    assert port.overrun and port.words == 2


def test_overrun_clear_keeps_fifo():
    port = izar_model.InputPort(fifo_depth=2)
    assert offer(port, 4) == [True, True, False, False]
    assert port.status() == izar_model.STATUS_OVERRUN
    offer(port, 1, valid=False, ctrl_write=0xF)
    assert port.words == 2 and port.status() == 0
    assert offer(port, 1) == [False]
    assert port.status() == izar_model.STATUS_OVERRUN


def script_reads(script, register):
    index = gen_vectors.REGISTER_INDEX[register]
    return [line >> 24 & 0x1F for line in script.lines
            if line >> 4 & 3 == gen_vectors.TRANSFER_READ and line >> 8 & 7 == index]


def check_transfer_spacing(script):
    transfers = [index for index, line in enumerate(script.lines) if line >> 4 & 3]
    assert all(index % 2 == 0 for index in transfers)
    assert all(after - before >= gen_vectors.TRANSFER_SPACING
               for before, after in zip(transfers, transfers[1:]))


def test_overrun_script():
    script = gen_vectors.overrun_script()
    reads = script_reads(script, "STATUS")
    assert all(status & 0x17 == izar_model.STATUS_HALTED for status in reads)
    assert [status >> 3 & 1 for status in reads] == [0, 1, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 0,
                                                     1, 1, 1, 1, 0, 1, 0, 1]
    assert [status >> 1 & 1 for status in script_reads(script, "IRQ_STATUS")] == \
        [1, 0, 1, 0, 0, 0, 1, 0]
    check_transfer_spacing(script)


# Output underrun flag and the error interrupt

def ask(port, count, core_pin=1, ready=True, ctrl_write=None, pushes=0):
    return [port.edge(core_pin, ready, ctrl_write, pushes) for _ in range(count)]


def test_underrun_arming():
    port = izar_model.OutputPort()

    # the receiver asks at an empty FIFO before any word has left
    assert ask(port, 5) == [False] * 5
    assert not port.underrun and not port.armed

    # the word leaves at the arming edge, and the next edge finds the FIFO empty
    ask(port, 1, ready=False, pushes=1)
    assert ask(port, 1) == [True]
    assert port.armed and not port.underrun
    assert ask(port, 1) == [False]
    assert port.underrun and port.rose and port.status() == izar_model.STATUS_UNDERRUN

    # a lasting underrun rises once
    ask(port, 1)
    assert port.underrun and not port.rose


def test_underrun_set_and_clear():
    port = izar_model.OutputPort()
    ask(port, 1, ready=False, pushes=2)
    ask(port, 2)
    assert port.words == 0 and not port.underrun

    # no receiver asking sets nothing
    ask(port, 3, ready=False)
    assert not port.underrun

    # a CTRL write without bit 4 keeps it, with bit 4 clears it
    ask(port, 1)
    ask(port, 1, ready=False, ctrl_write=izar_model.CTRL_CLEAR_UNDERRUN ^ 0x1F)
    assert port.underrun
    ask(port, 1, ready=False, ctrl_write=izar_model.CTRL_CLEAR_UNDERRUN)
    assert not port.underrun

    # a set and a clear at one edge leave it set
    ask(port, 1, ctrl_write=izar_model.CTRL_CLEAR_UNDERRUN)
    assert port.underrun and port.rose
    ask(port, 1, ctrl_write=izar_model.CTRL_CLEAR_UNDERRUN)
    assert port.underrun and not port.rose


def test_underrun_core_reset():
    port = izar_model.OutputPort()
    ask(port, 1, ready=False, pushes=1)
    ask(port, 2)
    assert port.underrun and port.armed

    # set through edges 1 to 7 of the pin's low level, cleared and disarmed at edge 8
    ask(port, 7, core_pin=0)
    assert port.underrun
    ask(port, 1, core_pin=0)
    assert not port.underrun and not port.armed

    # the receiver asking after the reset sets nothing, until a word has left again
    ask(port, 8, core_pin=0)
    ask(port, 20)
    assert not port.underrun
    ask(port, 1, ready=False, pushes=1)
    ask(port, 2)
    assert port.underrun


def test_underrun_short_pin_pulse():
    port = izar_model.OutputPort()
    ask(port, 1, ready=False, pushes=1)
    ask(port, 1)
    ask(port, 7, core_pin=0, ready=False)
    ask(port, 4, ready=False)
    assert port.armed and not port.underrun
    ask(port, 1)
    assert port.underrun


def test_error_interrupt():
    interrupts = izar_model.Interrupts()
    interrupts.edge(enable_write=izar_model.IRQ_ERROR)
    interrupts.edge(sets=izar_model.IRQ_ERROR)
    assert interrupts.status == izar_model.IRQ_ERROR and interrupts.irq == 0

    # irq follows one edge later, under its enable
    interrupts.edge()
    assert interrupts.irq == izar_model.IRQ_ERROR

    # a set wins over a clear at one edge, and a clear alone wins next
    interrupts.edge(sets=izar_model.IRQ_ERROR, status_write=0x7)
    assert interrupts.status == izar_model.IRQ_ERROR
    interrupts.edge(status_write=izar_model.IRQ_ERROR)
    assert interrupts.status == 0 and interrupts.irq == izar_model.IRQ_ERROR
    interrupts.edge()
    assert interrupts.irq == 0

    # a core reset clears the enable too
    for _ in range(izar_model.CORE_RESET_ASSERT_EDGE):
        interrupts.edge(core_pin=0, sets=izar_model.IRQ_ERROR)
    assert interrupts.status == 0 and interrupts.enable == 0


def test_end_flags():
    _, _, result = run_case("streams")
    assert izar_model.end_flags(result) == (izar_model.STATUS_UNDERRUN, izar_model.IRQ_HALT | izar_model.IRQ_ERROR)
    _, _, result = run_case("addressing")
    assert izar_model.end_flags(result) == (0, izar_model.IRQ_HALT)
    _, _, result = run_case("illegal")
    assert izar_model.end_flags(result) == (izar_model.STATUS_ERROR_SEEN | izar_model.STATUS_UNDERRUN, 7)


def test_underrun_script():
    script = gen_vectors.underrun_script()
    reads = script_reads(script, "STATUS")
    assert all(status & 0xF == izar_model.STATUS_HALTED for status in reads)
    assert [status >> 4 for status in reads] == [0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1,
                                                 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 1]
    assert [status >> 1 & 1 for status in script_reads(script, "IRQ_STATUS")] == \
        [0, 1, 0, 1, 0, 0, 0, 1, 0]

    # the receiver never asks while the core runs, and every run ends with one more word
    running = [line for line in script.lines if line >> 6 & 1]
    assert running and not any(line >> 3 & 1 for line in running)
    check_transfer_spacing(script)


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # report every failing check, then fail
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    if failures:
        sys.exit(f"{failures} of {len(tests)} checks failed")
    print(f"all {len(tests)} checks passed")


if __name__ == "__main__":
    main()
