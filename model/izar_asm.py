#!/usr/bin/env python3
"""Two-pass assembler for the Izar-DSP instruction set."""

import argparse
import ast
import math
import re
import sys

MEMORY_HALFWORDS = 2048

CONDITIONS = {"BR": 0, "BREQ": 1, "BRNE": 2, "BRLT": 3, "BRGE": 4, "BRGT": 5, "BRLE": 6}
ALU_OPS = {"MOV": 0, "ADD": 1, "SUB": 2, "AND": 3, "OR": 4, "XOR": 5, "SHL": 6,
           "SHR": 7, "SRA": 8, "ADDS": 9, "SUBS": 10, "NEG": 11}
SHIFT_KINDS = {"SHLI": 0, "SHRI": 1, "SRAI": 2, "RORI": 3}
ACC_OPS = {"CLRA": 0, "ADDA": 1, "SUBA": 2, "MOVA": 3, "NEGA": 4, "LDA": 5,
           "ADDRA": 6, "SATA": 7}
MEMORY_KINDS = {"LD32": 0, "LD16": 1, "ST32": 2, "ST16": 3}
DUAL_MOVE_KINDS = {"LD32": 1, "LD16": 2, "ST16": 3}
MAC_OPS = {"MAC": 1, "MSU": 2, "MPY": 3}
LOGIC_OPS = {"ANDI": 0, "ORI": 1, "XORI": 2}
SETA_REGISTERS = {"I": 0, "M": 1, "L": 2, "B": 3, "MODE": 4}
SYSTEM_OPS = {"NOP": 0, "EVENT": 2, "HALT": 3, "SWI": 6}

# Instructions that may not sit in a delay slot
NOT_IN_DELAY_SLOT = {"BR", "LOOP", "HALT", "WAIT"}

MODIFY_NONE, MODIFY_POST_M, MODIFY_POST_K, MODIFY_PRE_K = range(4)


class AsmError(Exception):
    pass


# Expressions

def q15(value):
    scaled = math.floor(value * 32768 + 0.5)
    if scaled < -32768 or scaled > 32767:
        raise AsmError(f"q15({value}) is out of range")
    return scaled


FUNCTIONS = {"q15": q15, "cos": math.cos, "sin": math.sin, "sqrt": math.sqrt}
CONSTANTS = {"pi": math.pi}


def evaluate(text, symbols):
    try:
        tree = ast.parse(text.strip(), mode="eval")
    except SyntaxError:
        raise AsmError(f"bad expression '{text}'")

    def visit(node):
        if isinstance(node, ast.Expression):
            return visit(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.Name):
            if node.id in symbols:
                return symbols[node.id]
            if node.id in CONSTANTS:
                return CONSTANTS[node.id]
            raise KeyError(node.id)
        if isinstance(node, ast.UnaryOp):
            value = visit(node.operand)
            if isinstance(node.op, ast.USub):
                return -value
            if isinstance(node.op, ast.UAdd):
                return value
            if isinstance(node.op, ast.Invert):
                return ~value
        if isinstance(node, ast.BinOp):
            left = visit(node.left)
            right = visit(node.right)
            operators = {ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
                         ast.Mult: lambda a, b: a * b, ast.Div: lambda a, b: a / b,
                         ast.FloorDiv: lambda a, b: a // b, ast.Mod: lambda a, b: a % b,
                         ast.LShift: lambda a, b: a << b, ast.RShift: lambda a, b: a >> b,
                         ast.BitAnd: lambda a, b: a & b, ast.BitOr: lambda a, b: a | b,
                         ast.BitXor: lambda a, b: a ^ b}
            for kind, function in operators.items():
                if isinstance(node.op, kind):
                    return function(left, right)
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) \
                and node.func.id in FUNCTIONS and not node.keywords:
            return FUNCTIONS[node.func.id](*[visit(argument) for argument in node.args])
        raise AsmError(f"unsupported expression '{text}'")

    return visit(tree)


def integer(text, symbols):
    value = evaluate(text, symbols)
    if isinstance(value, float):
        if value != int(value):
            raise AsmError(f"'{text}' is not an integer")
        value = int(value)
    return value


# Operand parsing

def register(text):
    match = re.fullmatch(r"R(\d+)", text.strip(), re.I)
    if not match or int(match.group(1)) > 15:
        raise AsmError(f"expected a register R0 to R15, got '{text}'")
    return int(match.group(1))


def accumulator(text):
    match = re.fullmatch(r"A([0-3])", text.strip(), re.I)
    if not match:
        raise AsmError(f"expected an accumulator A0 to A3, got '{text}'")
    return int(match.group(1))


def half_register(text):
    match = re.fullmatch(r"R(\d+)\.([LH])", text.strip(), re.I)
    if not match or int(match.group(1)) > 15:
        raise AsmError(f"expected Rn.L or Rn.H, got '{text}'")
    return int(match.group(1)), 1 if match.group(2).upper() == "H" else 0


def immediate_text(text):
    text = text.strip()
    if not text.startswith("#"):
        raise AsmError(f"expected an immediate '#...', got '{text}'")
    return text[1:]


def split_operands(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "([":
            depth += 1
        elif character in ")]":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


ADDRESS_PATTERN = re.compile(
    r"([XY])\[\s*I([0-3])\s*(?:\+\s*#(?P<pre>[^\]]+))?\]\s*(?:\+\s*(?P<post>M|#.+))?$", re.I)


def memory_operand(text):
    """Returns (memory, pointer, modify, offset text)."""
    match = ADDRESS_PATTERN.match(text.strip())
    if not match:
        raise AsmError(f"bad memory operand '{text}'")
    memory = 0 if match.group(1).upper() == "X" else 1
    pointer = int(match.group(2))
    pre = match.group("pre")
    post = match.group("post")
    if pre is not None and post is not None:
        raise AsmError(f"'{text}' has both a pre- and a post-modify")
    if pre is not None:
        return memory, pointer, MODIFY_PRE_K, pre
    if post is None:
        return memory, pointer, MODIFY_NONE, None
    if post.upper() == "M":
        return memory, pointer, MODIFY_POST_M, None
    return memory, pointer, MODIFY_POST_K, post[1:]


def check_range(value, low, high, what):
    if value < low or value > high:
        raise AsmError(f"{what} {value} is outside {low} to {high}")
    return value


# Statements

class Statement:
    def __init__(self, line_number, text, label_names, mnemonic, operands, section):
        self.line_number = line_number
        self.text = text
        self.labels = label_names
        self.mnemonic = mnemonic
        self.operands = operands
        self.section = section
        self.address = None
        self.size = 0
        self.kind = None


def instruction_size(mnemonic, operands):
    if mnemonic in SYSTEM_OPS or mnemonic in ("WAIT", "IN", "OUT", "ADDQ", "RND"):
        return 1
    if mnemonic in ALU_OPS or mnemonic in SHIFT_KINDS or mnemonic in ACC_OPS:
        return 1
    if mnemonic in MEMORY_KINDS:
        if len(operands) != 2:
            raise AsmError(f"{mnemonic} takes a register and a memory operand")
        _, _, modify, _ = memory_operand(operands[1])
        return 1 if modify == MODIFY_POST_M else 2
    if mnemonic in ("MOVI", "MOVHI", "ADDI", "LOOP", "SETA", "SHA", "OUTR", "INX", "DUAL") \
            or mnemonic in CONDITIONS or mnemonic in MAC_OPS or mnemonic in LOGIC_OPS:
        return 2
    raise AsmError(f"unknown mnemonic '{mnemonic}'")


class Program:
    def __init__(self):
        self.memories = {"text": [0] * MEMORY_HALFWORDS, "x": [0] * MEMORY_HALFWORDS,
                         "y": [0] * MEMORY_HALFWORDS}
        self.used = {name: set() for name in self.memories}
        self.symbols = {}
        self.instructions = {}
        self.listing = []

    def words(self, section):
        halfwords = self.memories[section]
        return [(halfwords[2 * index + 1] << 16) | halfwords[2 * index]
                for index in range(MEMORY_HALFWORDS // 2)]

    def program_words(self):
        used = self.used["text"]
        return (max(used) // 2 + 1) if used else 0


class Assembler:
    def __init__(self):
        self.program = Program()

    def fail(self, statement, message):
        raise AsmError(f"line {statement.line_number}: {message}: {statement.text.strip()}")

    def expand_repeats(self, source):
        lines = []
        constants = {}
        block = None
        for line_number, raw in enumerate(source.splitlines(), 1):
            text = raw.split(";", 1)[0].strip()
            word = text.split()[0].lower() if text else ""
            if word == ".equ":
                name, value = split_operands(text[4:])
                try:
                    constants[name] = evaluate(value, constants)
                except (KeyError, AsmError):
                    pass
            if word == ".rept":
                if block is not None:
                    raise AsmError(f"line {line_number}: .rept blocks do not nest")
                try:
                    count = integer(text[5:], constants)
                except KeyError as error:
                    raise AsmError(f"line {line_number}: symbol {error} is not defined")
                block = (count, [])
                continue
            if word == ".endr":
                if block is None:
                    raise AsmError(f"line {line_number}: .endr without .rept")
                lines += block[1] * block[0]
                block = None
                continue
            if block is not None:
                block[1].append((line_number, raw))
            else:
                lines.append((line_number, raw))
        if block is not None:
            raise AsmError(".rept without .endr")
        return lines

    def parse(self, source):
        statements = []
        section = "text"
        pending_labels = []
        for line_number, raw in self.expand_repeats(source):
            text = raw.split(";", 1)[0].strip()
            labels = []
            while True:
                match = re.match(r"([A-Za-z_.][\w.]*)\s*:(?!:)\s*", text)
                if not match or text.startswith("."):
                    break
                labels.append(match.group(1))
                text = text[match.end():]
            pending_labels += labels
            if not text:
                continue
            if text.lower() in (".text", ".x", ".y"):
                if pending_labels:
                    raise AsmError(f"line {line_number}: label before a section directive")
                section = text.lower()[1:]
                continue
            if " " in text or "\t" in text:
                mnemonic, rest = re.split(r"\s+", text, maxsplit=1)
            else:
                mnemonic, rest = text, ""
            mnemonic = mnemonic.upper()
            statement = Statement(line_number, raw, pending_labels, mnemonic, rest, section)
            pending_labels = []
            statements.append(statement)
        if pending_labels:
            statements.append(Statement(0, "", pending_labels, ".END", "", section))
        return statements

    def first_pass(self, statements):
        location = {"text": 0, "x": 0, "y": 0}
        symbols = self.program.symbols
        for statement in statements:
            section = statement.section
            for label in statement.labels:
                if label in symbols:
                    self.fail(statement, f"label '{label}' defined twice")
                symbols[label] = location[section]
            mnemonic = statement.mnemonic
            try:
                if mnemonic == ".EQU":
                    name, value = split_operands(statement.operands)
                    if name in symbols:
                        self.fail(statement, f"symbol '{name}' defined twice")
                    symbols[name] = evaluate(value, symbols)
                    statement.kind = "equ"
                elif mnemonic == ".ORG":
                    location[section] = integer(statement.operands, symbols)
                    statement.kind = "org"
                elif mnemonic == ".END":
                    statement.kind = "none"
                elif mnemonic in (".WORD", ".HALF"):
                    count = len(split_operands(statement.operands))
                    statement.kind = "data"
                    statement.address = location[section]
                    statement.size = count * (2 if mnemonic == ".WORD" else 1)
                    location[section] += statement.size
                else:
                    if section != "text":
                        self.fail(statement, "instruction outside the .text section")
                    operands = split_operands(statement.operands.split("||")[0]) \
                        if mnemonic != "DUAL" else []
                    statement.kind = "instruction"
                    statement.address = location[section]
                    statement.size = instruction_size(mnemonic, operands)
                    location[section] += statement.size
            except KeyError as error:
                self.fail(statement, f"symbol {error} is not defined before use")
            except AsmError as error:
                self.fail(statement, str(error))
            if location[section] > MEMORY_HALFWORDS:
                self.fail(statement, "past the end of memory")

    def second_pass(self, statements):
        program = self.program
        for statement in statements:
            if statement.kind not in ("data", "instruction"):
                continue
            try:
                if statement.kind == "data":
                    halfwords = []
                    for operand in split_operands(statement.operands):
                        value = integer(operand, program.symbols)
                        if statement.mnemonic == ".WORD":
                            check_range(value, -(1 << 31), (1 << 32) - 1, "word")
                            halfwords += [value & 0xFFFF, (value >> 16) & 0xFFFF]
                        else:
                            check_range(value, -(1 << 15), (1 << 16) - 1, "halfword")
                            halfwords.append(value & 0xFFFF)
                else:
                    word = self.encode(statement)
                    if statement.size == 1:
                        halfwords = [word]
                    else:
                        halfwords = [word >> 16, word & 0xFFFF]
                    program.instructions[statement.address] = statement
            except KeyError as error:
                self.fail(statement, f"undefined symbol {error}")
            except (AsmError, ValueError) as error:
                self.fail(statement, str(error))
            memory = program.memories[statement.section]
            for offset, value in enumerate(halfwords):
                address = statement.address + offset
                if address in program.used[statement.section]:
                    self.fail(statement, f"halfword 0x{address:03x} is written twice")
                program.used[statement.section].add(address)
                memory[address] = value
            program.listing.append((statement.section, statement.address, halfwords,
                                    statement.text.strip()))

    # Encoding

    def encode(self, statement):
        symbols = self.program.symbols
        mnemonic = statement.mnemonic
        operands = split_operands(statement.operands) if mnemonic != "DUAL" else []

        def expect(count):
            if len(operands) != count:
                raise AsmError(f"{mnemonic} takes {count} operand(s)")

        def value(text, low, high, what):
            return check_range(integer(text, symbols), low, high, what)

        if mnemonic in SYSTEM_OPS:
            expect(0)
            return SYSTEM_OPS[mnemonic] << 8
        if mnemonic == "WAIT":
            expect(1)
            return (1 << 8) | value(immediate_text(operands[0]), 0, 63, "WAIT level")
        if mnemonic == "IN":
            expect(1)
            return (4 << 8) | register(operands[0])
        if mnemonic == "OUT":
            expect(1)
            return (5 << 8) | register(operands[0])
        if mnemonic in ALU_OPS:
            expect(2)
            return 0x1000 | (ALU_OPS[mnemonic] << 8) | (register(operands[0]) << 4) \
                | register(operands[1])
        if mnemonic == "ADDQ":
            expect(2)
            k = value(immediate_text(operands[1]), -128, 127, "ADDQ constant")
            return 0x2000 | (register(operands[0]) << 8) | (k & 0xFF)
        if mnemonic in SHIFT_KINDS:
            expect(2)
            amount = value(immediate_text(operands[1]), 0, 31, "shift amount")
            return 0x3000 | (SHIFT_KINDS[mnemonic] << 10) | (amount << 5) | register(operands[0])
        if mnemonic in ACC_OPS:
            op = ACC_OPS[mnemonic]
            an = am = rs = 0
            if mnemonic == "CLRA":
                expect(1)
                an = accumulator(operands[0])
            elif mnemonic in ("LDA", "ADDRA"):
                expect(2)
                an = accumulator(operands[0])
                rs = register(operands[1])
            else:
                expect(2)
                an = accumulator(operands[0])
                am = accumulator(operands[1])
            return 0x4000 | (op << 8) | (an << 6) | (am << 4) | rs
        if mnemonic == "RND":
            expect(3)
            s = value(immediate_text(operands[2]), 0, 31, "RND shift")
            return 0x5000 | (register(operands[0]) << 8) | (accumulator(operands[1]) << 6) | s
        if mnemonic in MEMORY_KINDS:
            expect(2)
            rd = register(operands[0])
            memory, pointer, modify, offset = memory_operand(operands[1])
            kind = MEMORY_KINDS[mnemonic]
            if statement.size == 1:
                return 0x6000 | (memory << 11) | (kind << 9) | (pointer << 7) | rd
            k = value(offset, -1024, 1023, "offset") if offset is not None else 0
            return (1 << 31) | (5 << 26) | (memory << 25) | (kind << 23) | (pointer << 21) \
                | (rd << 17) | (modify << 15) | (k & 0x7FF)
        if mnemonic == "MOVI":
            expect(2)
            k = value(immediate_text(operands[1]), -32768, 32767, "MOVI constant")
            return (1 << 31) | (0 << 26) | (register(operands[0]) << 16) | (k & 0xFFFF)
        if mnemonic == "MOVHI":
            expect(2)
            k = value(immediate_text(operands[1]), -32768, 65535, "MOVHI constant")
            return (1 << 31) | (1 << 26) | (register(operands[0]) << 16) | (k & 0xFFFF)
        if mnemonic == "ADDI":
            expect(3)
            k = value(immediate_text(operands[2]), -32768, 32767, "ADDI constant")
            return (1 << 31) | (2 << 26) | (register(operands[0]) << 20) \
                | (register(operands[1]) << 16) | (k & 0xFFFF)
        if mnemonic in CONDITIONS:
            condition = CONDITIONS[mnemonic]
            if condition == 0:
                expect(1)
                rs = 0
                target = operands[0]
            else:
                expect(2)
                rs = register(operands[0])
                target = operands[1]
            address = value(target, 0, MEMORY_HALFWORDS - 1, "branch target")
            return (1 << 31) | (3 << 26) | (condition << 22) | (rs << 18) | address
        if mnemonic == "LOOP":
            expect(2)
            end = value(operands[1], 0, MEMORY_HALFWORDS - 1, "loop end")
            if operands[0].startswith("#"):
                count = value(immediate_text(operands[0]), 0, 2047, "loop count")
                return (1 << 31) | (4 << 26) | (count << 11) | end
            return (1 << 31) | (4 << 26) | (1 << 22) | (register(operands[0]) << 11) | end
        if mnemonic == "SETA":
            expect(2)
            match = re.fullmatch(r"([XY])\.(I|M|L|B|MODE)([0-3])", operands[0].strip(), re.I)
            if not match:
                raise AsmError(f"bad address register '{operands[0]}'")
            unit = 0 if match.group(1).upper() == "X" else 1
            which = SETA_REGISTERS[match.group(2).upper()]
            pointer = int(match.group(3))
            word = (1 << 31) | (6 << 26) | (unit << 25) | (which << 22) | (pointer << 20)
            if operands[1].startswith("#"):
                if which == 1:
                    k = value(immediate_text(operands[1]), -1024, 1023, "modifier")
                elif which == 4:
                    k = value(immediate_text(operands[1]), 0, 3, "mode")
                else:
                    k = value(immediate_text(operands[1]), 0, MEMORY_HALFWORDS - 1, "address")
                return word | (k & 0x7FF)
            return word | (1 << 19) | (register(operands[1]) << 15)
        if mnemonic in MAC_OPS:
            expect(3)
            an = accumulator(operands[0])
            rx, x_half = half_register(operands[1])
            ry, y_half = half_register(operands[2])
            return (1 << 31) | (7 << 26) | (MAC_OPS[mnemonic] << 24) | (an << 22) | (rx << 18) \
                | (x_half << 17) | (ry << 13) | (y_half << 12)
        if mnemonic in LOGIC_OPS:
            expect(3)
            k = value(immediate_text(operands[2]), 0, 65535, "logic constant")
            return (1 << 31) | (8 << 26) | (LOGIC_OPS[mnemonic] << 24) \
                | (register(operands[0]) << 20) | (register(operands[1]) << 16) | k
        if mnemonic == "SHA":
            expect(2)
            s = value(immediate_text(operands[1]), -32, 31, "SHA shift")
            return (1 << 31) | (9 << 26) | (accumulator(operands[0]) << 24) | (s & 0x3F)
        if mnemonic == "OUTR":
            expect(2)
            s = value(immediate_text(operands[1]), 0, 31, "OUTR shift")
            return (1 << 31) | (10 << 26) | (accumulator(operands[0]) << 24) | s
        if mnemonic == "INX":
            expect(1)
            memory, pointer, modify, offset = memory_operand(operands[0])
            k = value(offset, -1024, 1023, "offset") if offset is not None else 0
            return (1 << 31) | (11 << 26) | (memory << 25) | (pointer << 21) | (modify << 15) \
                | (k & 0x7FF)
        if mnemonic == "DUAL":
            return self.encode_dual(statement.operands)
        raise AsmError(f"unknown mnemonic '{mnemonic}'")

    def encode_dual(self, text):
        parts = [part.strip() for part in text.split("||")]
        word = 3 << 30
        lanes = split_operands(parts[0]) if parts[0] else []
        if lanes:
            if len(lanes) != 4:
                raise AsmError("DUAL takes lane 0, lane 1, Rx and Ry")
            accumulators = []
            for index, lane in enumerate(lanes[:2]):
                if lane == "-":
                    continue
                fields = lane.split()
                if len(fields) != 2 or fields[0].upper() not in MAC_OPS:
                    raise AsmError(f"bad lane '{lane}'")
                an = accumulator(fields[1])
                accumulators.append(an)
                shift = 28 if index == 0 else 24
                word |= (MAC_OPS[fields[0].upper()] << shift) | (an << (shift - 2))
            if len(accumulators) == 2 and accumulators[0] == accumulators[1]:
                raise AsmError("both lanes name the same accumulator")
            word |= (register(lanes[2]) << 18) | (register(lanes[3]) << 14)
        seen = set()
        for move in parts[1:]:
            fields = move.split(None, 1)
            if len(fields) != 2 or fields[0].upper() not in DUAL_MOVE_KINDS:
                raise AsmError(f"bad parallel move '{move}'")
            operands = split_operands(fields[1])
            if len(operands) != 2:
                raise AsmError(f"bad parallel move '{move}'")
            rd = register(operands[0])
            if rd > 7:
                raise AsmError("parallel moves reach R0 to R7 only")
            memory, pointer, modify, _ = memory_operand(operands[1])
            if modify != MODIFY_POST_M:
                raise AsmError("parallel moves always post-modify by M (write X[In]+M)")
            if memory in seen:
                raise AsmError("two parallel moves on one memory")
            seen.add(memory)
            field = (DUAL_MOVE_KINDS[fields[0].upper()] << 5) | (pointer << 3) | rd
            word |= field << (7 if memory == 0 else 0)
        return word

    # Program rules

    def check_program(self):
        program = self.program
        instructions = program.instructions

        def following(address):
            statement = instructions.get(address)
            return None if statement is None else address + statement.size

        loops = []
        for address, statement in sorted(instructions.items()):
            if statement.mnemonic == "LOOP":
                top = address + 2
                end = integer(split_operands(statement.operands)[1], program.symbols)
                if end <= top:
                    self.fail(statement, "loop body holds no instruction")
                if end not in instructions and end not in program.used["text"] and \
                        end != max(program.used["text"]) + 1:
                    self.fail(statement, "loop end is not an instruction boundary")
                loops.append((top, end, statement))

        for top, end, statement in loops:
            outer = [other for other in loops if other[0] <= top - 2 < other[1]]
            if len(outer) > 1:
                self.fail(statement, "loops nest at most two deep")
            for outer_top, outer_end, _ in outer:
                if end >= outer_end:
                    self.fail(statement, "an inner loop must end at least one instruction "
                                         "before the outer loop")

        for address, statement in sorted(instructions.items()):
            mnemonic = statement.mnemonic
            is_branch = mnemonic in CONDITIONS
            if is_branch:
                first_slot = following(address)
                second_slot = following(first_slot) if first_slot is not None else None
                for slot in (first_slot, second_slot):
                    slot_statement = instructions.get(slot)
                    if slot_statement is None:
                        self.fail(statement, "delay slot is not an instruction")
                    slot_mnemonic = slot_statement.mnemonic
                    if slot_mnemonic in CONDITIONS or slot_mnemonic in NOT_IN_DELAY_SLOT:
                        self.fail(slot_statement, f"{slot_mnemonic} in a delay slot")
                    for top, end, _ in loops:
                        if slot + slot_statement.size == end and top <= slot:
                            self.fail(slot_statement, "delay slot ends a loop body")
                target = integer(split_operands(statement.operands)[-1], program.symbols)
                for top, end, _ in loops:
                    branch_inside = top <= address < end
                    target_inside = top <= target < end
                    if branch_inside != target_inside:
                        self.fail(statement, "branch into or out of a loop body")
                    if branch_inside and address + 2 == end:
                        self.fail(statement, "branch ends a loop body")


def assemble(source):
    assembler = Assembler()
    statements = assembler.parse(source)
    assembler.first_pass(statements)
    assembler.second_pass(statements)
    assembler.check_program()
    return assembler.program


def assemble_file(path):
    with open(path) as handle:
        return assemble(handle.read())


def main():
    parser = argparse.ArgumentParser(description="Izar-DSP assembler")
    parser.add_argument("source")
    parser.add_argument("--listing", action="store_true")
    arguments = parser.parse_args()
    try:
        program = assemble_file(arguments.source)
    except AsmError as error:
        sys.exit(f"{arguments.source}: {error}")
    if arguments.listing:
        for section, address, halfwords, text in program.listing:
            data = " ".join(f"{value:04x}" for value in halfwords)
            print(f"{section:4s} {address:03x}  {data:<20s} {text}")
    print(f"{arguments.source}: {program.program_words()} program words")


if __name__ == "__main__":
    main()
