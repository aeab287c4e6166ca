Izar-DSP specification
======================

Izar-DSP is a single-issue Harvard DSP core with a dual multiply-accumulate
unit, for the audio path of a hearing-instrument SoC. It runs on ``core_clk``
at 118 MHz, is controlled by the host over a 32-bit AXI4-Lite slave on
``bus_clk`` (59 MHz, divided from the same source), and moves samples through
two 32-bit valid/ready streams. Program, X data and Y data memories are each
two 512 x 32 SRAM banks (RM_IHPSG13_1P_512x32_c2_bm_bist), interleaved by word.
The block is hardened flat on IHP SG13G2 as ``izar_dsp``.

This document is the reference for the RTL, the reference model
(``model/izar_model.py``) and the testbench. The ports and registers are
tabulated in the interface document, which also gives the outcome wherever two
requests meet on one resource.

.. contents::
   :local:
   :depth: 2

Programmer's model
------------------

State
~~~~~

=====================  ===========================================================
State                  Contents
=====================  ===========================================================
``R0`` to ``R15``      32-bit data registers
``A0`` to ``A3``       40-bit accumulators, two's complement
``PC``                 11-bit halfword address of the next instruction to issue
X and Y address units  per unit, four sets of ``I`` (pointer), ``M`` (modifier),
                       ``L`` (length), ``B`` (base), 11 bits each, and a 2-bit
                       ``MODE``
Loop stack             two entries of top (11 bits), end (11 bits), count (11 bits)
=====================  ===========================================================

``M`` is signed (two's complement, 11 bits). ``I``, ``L`` and ``B`` are
unsigned halfword addresses or lengths. Every register, accumulator and
address-unit register is zero after a core reset, and the loop stack is empty.
``PC`` counts modulo 2048, so execution goes on from halfword 2047 to halfword
0, also inside a 32-bit instruction.

Memories
~~~~~~~~

Each memory holds 1,024 words of 32 bits. Word ``w`` lives in bank ``w[0]``
at row ``w[9:1]``, so words ``n`` and ``n+1`` are always in different banks.

Program memory is addressed in halfwords (``PC`` is 11 bits). Halfword ``2w``
is bits 15:0 of word ``w`` and halfword ``2w+1`` is bits 31:16.

X and Y are addressed by the core in halfwords (11 bits) with the same
little-endian layout. A 16-bit access reads or writes one halfword. A 16-bit
load sign-extends the halfword to 32 bits, and a 16-bit store writes bits 15:0
of the register. A 32-bit access at halfword address ``a`` covers halfword
``a`` (bits 15:0 of the register) and halfword ``a'`` (bits 31:16), where
``a' = (a + 1) mod 2048`` except in modulo mode, where ``a'`` wraps as
described under *Address units*. ``a`` may be odd, in which case the two
halfwords lie in different words and therefore in different banks, and the
access still takes one cycle.

Instruction formats
~~~~~~~~~~~~~~~~~~~

An instruction is one or two halfwords. Bit 15 of the first halfword (the one
at the lower address) gives the length: 0 for 16 bits, 1 for 32 bits. A 32-bit
instruction is written here as ``I[31:0]`` with the first halfword in
``I[31:16]``. A 32-bit instruction may start at any halfword.

16-bit instructions, ``h[15] = 0``, class in ``h[14:12]``:

=====  ==========================  =============================================
Class  Fields                      Instructions
=====  ==========================  =============================================
000    ``h[11:8]`` op,             0 ``NOP``; 1 ``WAIT #n`` (``h[5:0]`` = n);
       ``h[7:0]`` operand          2 ``EVENT``; 3 ``HALT``; 4 ``IN Rd``
                                   (``h[3:0]``); 5 ``OUT Rs`` (``h[3:0]``);
                                   6 ``SWI``; others illegal
001    ``h[11:8]`` op,             ``Rd = Rd op Rs``: 0 ``MOV``, 1 ``ADD``,
       ``h[7:4]`` Rd,              2 ``SUB``, 3 ``AND``, 4 ``OR``, 5 ``XOR``,
       ``h[3:0]`` Rs               6 ``SHL``, 7 ``SHR``, 8 ``SRA`` (by
                                   ``Rs[4:0]``), 9 ``ADDS``, 10 ``SUBS``
                                   (saturating), 11 ``NEG`` (``Rd = -Rs``);
                                   others illegal
010    ``h[11:8]`` Rd,             ``ADDQ Rd, #k``: ``Rd = Rd + sext(k)``
       ``h[7:0]`` k
011    ``h[11:10]`` kind,          kind 0 ``SHLI``, 1 ``SHRI``, 2 ``SRAI``,
       ``h[9:5]`` amount,          3 ``RORI``, by amount; ``h[4]`` must be 0
       ``h[3:0]`` Rd
100    ``h[11:8]`` op,             accumulator operations (below)
       ``h[7:6]`` An,
       ``h[5:4]`` Am,
       ``h[3:0]`` Rs
101    ``h[11:8]`` Rd,             ``RND Rd, An, #s`` (``h[7:6]`` An,
       ``h[7:6]`` An,              ``h[4:0]`` s); ``h[5]`` must be 0
       ``h[4:0]`` s
110    ``h[11]`` memory (0 X,      short load or store through pointer ``Ip``,
       1 Y), ``h[10:9]`` kind,     post-modified by its ``M``; kind 0 ``LD32``,
       ``h[8:7]`` p,               1 ``LD16``, 2 ``ST32``, 3 ``ST16``;
       ``h[3:0]`` Rd               ``h[6:4]`` must be 0
111    none                        illegal
=====  ==========================  =============================================

Accumulator operations (class 100):

==  ==================  =========================================================
op  Instruction         Effect
==  ==================  =========================================================
0   ``CLRA An``         ``An = 0``
1   ``ADDA An, Am``     ``An = An + Am``
2   ``SUBA An, Am``     ``An = An - Am``
3   ``MOVA An, Am``     ``An = Am``
4   ``NEGA An, Am``     ``An = -Am``
5   ``LDA An, Rs``      ``An = sext40(Rs)``
6   ``ADDRA An, Rs``    ``An = An + sext40(Rs)``
7   ``SATA An, Am``     ``An = sext40(sat32(Am))``
==  ==================  =========================================================

Other op values are illegal. Accumulator arithmetic wraps at 40 bits.

32-bit instructions with ``I[30] = 0``, major opcode in ``I[29:26]``:

=====  ==========  ===========================================================
Major  Name        Fields
=====  ==========  ===========================================================
0      ``MOVI``    ``I[19:16]`` Rd, ``I[15:0]`` k: ``Rd = sext(k)``
1      ``MOVHI``   ``I[19:16]`` Rd, ``I[15:0]`` k: ``Rd[31:16] = k``
2      ``ADDI``    ``I[23:20]`` Rd, ``I[19:16]`` Rs, ``I[15:0]`` k:
                   ``Rd = Rs + sext(k)``
3      ``BR``      ``I[25:22]`` condition, ``I[21:18]`` Rs, ``I[10:0]``
                   target (absolute halfword address)
4      ``LOOP``    ``I[22]`` count from ``Rs[10:0]`` (``Rs`` in ``I[14:11]``)
                   when 1, else ``I[21:11]`` immediate; ``I[10:0]`` end
                   (halfword address just after the last instruction of the
                   body)
5      ``LD``/     ``I[25]`` memory, ``I[24:23]`` kind (as class 110),
       ``ST``      ``I[22:21]`` p, ``I[20:17]`` Rd, ``I[16:15]`` modify
                   (0 none, 1 post ``+M``, 2 post ``+k``, 3 pre ``+k``),
                   ``I[10:0]`` k (signed)
6      ``SETA``    ``I[25]`` unit, ``I[24:22]`` register (0 ``I``, 1 ``M``,
                   2 ``L``, 3 ``B``, 4 ``MODE``, 5 to 7 illegal), ``I[21:20]``
                   p, ``I[19]`` from ``Rs`` when 1 (``I[18:15]``, low bits),
                   else ``I[10:0]`` k
7      ``MAC``     ``I[25:24]`` op (1 ``MAC``, 2 ``MSU``, 3 ``MPY``; 0
                   illegal), ``I[23:22]`` An, ``I[21:18]`` Rx, ``I[17]``
                   half of Rx (0 low, 1 high), ``I[16:13]`` Ry, ``I[12]``
                   half of Ry
8      ``LOGI``    ``I[25:24]`` op (0 ``ANDI``, 1 ``ORI``, 2 ``XORI``, 3
                   illegal), ``I[23:20]`` Rd, ``I[19:16]`` Rs, ``I[15:0]`` k
                   (zero-extended)
9      ``SHA``     ``I[25:24]`` An, ``I[5:0]`` s (signed, -32 to 31):
                   ``An = An << s`` for s >= 0, else arithmetic shift right
                   by -s
10     ``OUTR``    ``I[25:24]`` An, ``I[4:0]`` s: push
                   ``round_sat(An, s)`` into the output FIFO
11     ``INX``     ``I[25]`` memory, ``I[22:21]`` p, ``I[16:15]`` modify,
                   ``I[10:0]`` k: pop the input FIFO and store bits 15:0 of
                   the word as a 16-bit store through ``Ip``
=====  ==========  ===========================================================

Other major values are illegal.

Dual MAC, ``I[31:30] = 11``:

==========  ==================================================================
Bits        Field
==========  ==================================================================
``29:28``   lane 0 op (0 none, 1 ``MAC``, 2 ``MSU``, 3 ``MPY``)
``27:26``   lane 0 accumulator ``Aa``
``25:24``   lane 1 op
``23:22``   lane 1 accumulator ``Ab``
``21:18``   ``Rx``
``17:14``   ``Ry``
``13:7``    X move: ``13:12`` kind (0 none, 1 ``LD32``, 2 ``LD16``, 3
            ``ST16``), ``11:10`` pointer, ``9:7`` register ``R0`` to ``R7``
``6:0``     Y move, same layout
==========  ==================================================================

Lane 0 computes with ``Rx[15:0]`` and ``Ry[15:0]`` into ``Aa``, lane 1 with
``Rx[31:16]`` and ``Ry[31:16]`` into ``Ab``. If both lanes are active and
name the same accumulator, the instruction is illegal. Both moves post-modify
their pointer by its ``M``. A move that loads the register that the X move also
loads is legal, and the Y move's value is written. An ``ST16`` move stores the
register as it was before the instruction. With both lanes off, the
instruction only moves data and reads neither ``Rx`` nor ``Ry``.

Unused field bits are written as 0 by the assembler and ignored by the core.
They include the bits marked "must be 0" and the fields that an instruction
names but does not use, for example ``k`` of ``LD``, ``ST`` and ``INX`` with
modify 0 or 1, the fields of a lane or a move that is off, and ``Rx`` and
``Ry`` with both lanes off.

Branch conditions (``BR``, ``I[25:22]``): 0 always, 1 ``Rs == 0``, 2 ``Rs != 0``,
3 ``Rs < 0``, 4 ``Rs >= 0``, 5 ``Rs > 0``, 6 ``Rs <= 0``; others illegal.

Arithmetic
~~~~~~~~~~

A multiply treats both 16-bit operands as signed Q15 and forms the 32-bit
product shifted left by one (Q31), sign-extended to 40 bits. The only product
that reaches 2\ :sup:`31` is -1 x -1, and it is kept exactly (it fits in 40
bits). ``MAC`` adds the product into the accumulator, ``MSU`` subtracts it and
``MPY`` replaces the accumulator with it. Sums wrap at 40 bits.

``round_sat(A, s)``, used by ``RND`` and ``OUTR``, is
``sat32((A + h) >>> s)`` with ``h = 2^(s-1)`` for ``s > 0`` and ``h = 0`` for
``s = 0``. The addition is done in 41 bits, so it never wraps. ``sat32`` clamps to
the range -2\ :sup:`31` to 2\ :sup:`31` - 1. This is round half up: for ``s = 16``,
an accumulator of ``0x00_0000_8000`` gives 1 and ``0xFF_FFFF_8000`` gives 0.

``ADDS`` and ``SUBS`` saturate to 32 bits. Other register arithmetic wraps at
32 bits. ``SHL``, ``SHR`` and ``SRA`` by 32 or more are not possible, since only
``Rs[4:0]`` is used.

Address units
~~~~~~~~~~~~~

Each pointer ``Ip`` has its own ``Mp``, ``Lp``, ``Bp`` and ``MODEp``. An access
through ``Ip`` uses address ``Ip`` (or, for a pre-modify, the modified value)
and then writes the modified value back. ``modify(I, d)`` depends on the mode:

=======  ==========  =============================================================
MODE     Name        ``modify(I, d)``
=======  ==========  =============================================================
0        linear      ``(I + d) mod 2048``
1        modulo      ``I + d``, minus ``L`` if that is ``B + L`` or more, plus
                     ``L`` if it is below ``B``; requires ``|d| <= L``,
                     ``B <= I < B + L`` and ``B + L <= 2048``
2        bit-rev     with ``L = 2^k`` (k from 1 to 10), bits ``k-1:0`` of ``I``
                     are added to bits ``k-1:0`` of ``d`` with the carry running
                     from bit ``k-1`` down to bit 0, and bits above are kept
3        reserved    as linear
=======  ==========  =============================================================

Bit-reversed mode is defined for every ``L`` through the mask
``m = (L - 1) mod 2048``. With ``rev`` reversing the order of 11 bits,

    ``modify(I, d) = (I & ~m) | (rev((rev(I & m) + rev(d & m)) mod 2048) & m)``

For ``L = 2^k`` this is the rule in the table. ``L = 0`` gives a mask of all
eleven bits, so the pointer steps in bit-reversed order over the whole
memory, and ``L = 1`` gives an empty mask, which leaves the pointer where it
is. For any other ``L``, bits outside the mask are kept, and a carry that
reaches one of them is lost. For example, with ``L = 0`` and ``d = 1024``
(written ``M = -1024``) a pointer that starts at 0 visits 0, 1024, 512, 1536,
256 and so on.

In modulo mode the second halfword of a 32-bit access is ``B`` when ``a + 1``
equals ``B + L``, and ``a + 1`` otherwise. A buffer used for 32-bit access in
modulo mode must start on a word boundary and span an even number of words
(``B`` even and ``L`` a multiple of 4), so that the two words of a wrapped pair
are in different banks.

Control flow
~~~~~~~~~~~~

``BR`` is delayed: the two instructions after it (the delay slots) always
execute, then the target if the branch is taken. A branch, ``LOOP``, ``HALT``
or ``WAIT`` in a delay slot is illegal, and so is a branch or a delay slot that
is the last instruction of a loop body.

``LOOP`` pushes an entry (top = the address after the ``LOOP``, end, count)
and starts the body. A count of 0 or 1 runs the body once. When the last
instruction of the body issues and the count is above 1, the count drops by
one and the next instruction is the top; otherwise the entry is popped and
execution continues at the end address. A loop may hold one inner loop, which
must end at least one instruction before the outer one. A third ``LOOP`` while
two are active, a branch into or out of a loop body, and a body that does not
contain at least one instruction are illegal.

``WAIT #n`` stops issue until the input FIFO holds at least ``n`` words (n
above the FIFO depth is taken as the depth). ``HALT`` halts the core after it
issues, with ``PC`` at the next instruction. ``EVENT`` pulses ``event_out`` for
one ``core_clk`` cycle. ``SWI`` sets the doorbell interrupt.

An illegal instruction does not execute: the core halts with ``PC`` at that
instruction and sets the error interrupt. Besides the illegal encodings, the
core detects a branch, ``LOOP``, ``HALT`` or ``WAIT`` in a delay slot and a
third ``LOOP``, and treats them as illegal instructions. The other rules of
this section and the requirements of modulo mode (see *Address units*) are
not checked by the core, and a program that breaks them has no defined
outcome.
The assembler rejects such programs where it can see the fault, and the model
stops with an error.

Streams
~~~~~~~

``IN Rd`` pops one word from the input FIFO into ``Rd`` and waits while the
FIFO is empty. ``INX`` pops likewise and stores the low halfword. ``OUT Rs`` and
``OUTR`` push one word into the output FIFO and wait while it is full. Pops take
effect in order of issue, and so do pushes.

Assembly syntax
~~~~~~~~~~~~~~~

The test programs are written for the two-pass assembler
``model/izar_asm.py``. A line holds an optional label (``name:``), one
statement and an optional comment after ``;``. Mnemonics are those of the
tables above, and immediates carry ``#``. An expression may use symbols, the
usual operators, ``pi``, ``cos``, ``sin`` and ``sqrt``, and ``q15(x)`` turns a
fraction into a Q15 constant (rounded half up). Memory and register operands
are written as follows:

========================  ==================================================
Operand                   Meaning
========================  ==================================================
``X[I2]``                 through X pointer 2, not modified
``X[I2]+M``               post-modified by ``M2`` (the 16-bit form where one
                          exists)
``X[I2]+#k``              post-modified by ``k``
``X[I2+#k]``              pre-modified by ``k``
``R3.L``, ``R3.H``        bits 15:0 or 31:16 of ``R3`` for ``MAC``, ``MSU``
                          and ``MPY``
``Y.L1``, ``X.MODE0``     address-unit register for ``SETA``
========================  ==================================================

Branches are ``BR target`` and ``BRxx Rs, target`` with ``xx`` one of ``EQ``,
``NE``, ``LT``, ``GE``, ``GT``, ``LE``. A loop is ``LOOP #n, end`` or
``LOOP Rs, end``. A dual MAC names its lanes, then ``Rx`` and ``Ry``, then its
moves, for example::

    DUAL    MAC A0, MSU A1, R0, R1 || LD32 R2, X[I0]+M || ST16 R3, Y[I1]+M

A lane that is off is written ``-``, and an instruction that only moves data
leaves the lanes out (``DUAL || LD32 R0, X[I0]+M``). The directives are
``.text``, ``.x`` and ``.y`` (select the memory), ``.org`` (halfword address),
``.word`` and ``.half`` (data, a word as its low halfword first), ``.equ``, and
``.rept n`` ... ``.endr``.

Pipeline
--------

===== ============================================================ ==================================
Stage Work                                                         Registered at the end
===== ============================================================ ==================================
F1    next fetch address (sequential, branch target, loop top,     program macro inputs
      refetch at ``PC``)
F2    program read of both banks                                   fetch word registers
AL    prefetch buffer and aligner select the next instruction      instruction register
D     decode, interlocks, register reads with write-through,       operand registers, X/Y macro
      branch decision and target, address units drive the X and    inputs, address-unit registers
      Y macros, FIFO pops, ``SETA``
E1    X and Y macro reads, two multiplies, ALU, shifter,           per-bank read registers, product
      accumulator reads for ``RND``, ``OUTR`` and accumulator      registers, ALU result
      operations
E2    bank select and halfword alignment of load data,             register file, accumulators,
      rounding and saturation for ``RND`` and ``OUTR``,            output FIFO
      accumulation, write-back, FIFO pushes
===== ============================================================ ==================================

Fetch
~~~~~

A fetch reads the word pair ``w, w+1`` for ``w = fa``, so the 64 bits hold
the four halfwords from ``2w``. The prefetch buffer holds eight halfwords in
order of execution, and the two fetch word registers hold the last pair read.
The aligner takes the next instruction from the buffer followed by the fetch
words, and the remainder moves into the buffer. A sequential fetch is started
only when the buffer, the fetch words and the fetch in flight, less what the
aligner takes in the same cycle, hold no more than four halfwords. Counting
what the aligner takes keeps one 32-bit instruction per cycle flowing also
when a 16-bit instruction has left the stream at an odd halfword, and the
buffer still never holds more than eight.

A redirect (taken branch, loop top, ``LOOP``, refetch) sends the new address
straight to the program macros in the same cycle. A target at an odd
halfword discards the first halfword of the pair.

The loop unit checks each pair while it is read (F2), so the next fetch in F1
can already go to the top: when the active loop's end falls in the halfwords
of the pair (after the start offset, up to and including the pair's end), and
the fetch-side count is above 1, the halfwords from the end on are dropped,
the count drops by one and the next fetch is at the top. When the count is 1
or less the entry is popped instead, and an outer loop that ends in the same
pair is checked in the same way. The loop stack also has an issue-side copy,
which advances when the last instruction of a body issues. At every redirect
the fetch-side stack is reloaded from the issue-side one, so no iteration is
counted twice.

Enables and data holds
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps the function of release 1.3 cycle for cycle at every port.
Inside the core it adds enables and data holds, so that flops and macro pins
stay still in cycles in which nothing uses their value. A testbench that
probes the macro pins or the registers in the table sees the difference.

=================================  ============================================  ================
Flops or pins                      Follow their logic only while                 Otherwise
=================================  ============================================  ================
``A_DIN`` and ``A_BM`` of the X    the instruction register holds a store to     0
and Y banks                        that memory, or a host access to that memory
                                   has its slot
read registers of one X or Y       E1 holds a read that enabled that bank        keep their value
bank (32 flops)                    (``bank_read_e1``), or a host read captures
``SETA`` operand of one address    the instruction register holds a ``SETA``     0
unit (``x_set_value``,             for that unit
``y_set_value``)
data input of a register-file row  a write port writes that row at the edge      0
prefetch buffer position ``p``     ``p`` is below the halfwords held, which are  keeps its value
                                   the buffer count plus the halfwords of the
                                   fetch words in hand
=================================  ============================================  ================

The store and ``SETA`` conditions are decoded from the instruction register
alone, whether or not it is valid and whether or not the instruction issues.
A store opens the data and mask pins of the memory that it addresses, and
only the addressed bank is enabled and written. The address pins
(``A_ADDR``) still follow the pointer in every cycle, and a host access drives
every pin as before.

A register-file row that both write ports select takes the data of port 1
(the Y load). E2 never selects a half of a bank that its load did not enable,
so one bank's read registers can hold an older word while the other bank's
registers load. A host read captures both banks. A buffer halfword at or past
the count is never read before its position is loaded again, so the aligner
issues the same instructions as before.

Latencies and interlocks
~~~~~~~~~~~~~~~~~~~~~~~~

A result is written to the register file at the end of E2, and a D-stage read
of the same register in that cycle gets the new value. An instruction that
reads a register written by the instruction just before it therefore waits
one cycle, and one two or more instructions later does not wait. This holds
for loads, ALU results, ``IN``, ``RND`` and the branch condition.

=====================================================  =======================
Case                                                   Cycles lost
=====================================================  =======================
register read of the previous instruction's result     1
accumulator read (``RND``, ``OUTR``, accumulator       1
op source or shifted accumulator) of an accumulator
written by the previous instruction
``MAC``/``MSU`` into the accumulator that the          0
previous ``MAC``/``MSU``/``MPY`` wrote
taken ``BR`` in D while a delay slot is not yet        1 each cycle
complete in the prefetch buffer and fetch words
``IN``/``INX`` with the input FIFO empty,              until served
``OUT``/``OUTR`` with the output FIFO full
``WAIT`` below its level                               until served
host access to X or Y                                  1 (see *Host access*)
=====================================================  =======================

A taken branch resolves in D at cycle t. Its delay slots issue at t+1 and
t+2 and its target at t+3. A branch whose condition register was written by
the instruction just before it issues a cycle later, and a delay slot that is
not yet fetched adds a cycle, so the target issues at most five cycles after
the branch first enters D. ``LOOP`` redirects fetch to its top, which issues
three cycles after the ``LOOP``. A loop body otherwise runs without any lost
cycle at its end.

A MAC registers its product at the end of E1 and adds it into its accumulator
in E2, which feeds the next MAC's E2 directly, so dependent MACs never stall.
``ADDA``, ``SUBA`` and ``ADDRA`` add into their ``An`` in E2 the same way, so
only their ``Am`` counts as an accumulator op source in the table above.

Traced branch and MAC chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table follows one taken branch and one chain of dependent MACs
(``tests/cases/latency.s``) through issue, one row a cycle. It comes from
``make latency`` at commit a46060c, which runs the program on the frozen RTL
(Verilator) and on the synthesized netlist of the same commit (Icarus, with
the kit's standard-cell and SRAM Verilog models and no delays). The RTL and
netlist traces are identical in every cycle, and both runs give the model's
output words. The same script run on the final netlist of the signed-off
layout (``6_final.v`` of ``make signoff`` at commit c58fcf7, with its scan
chains and clock trees, ``scripts/latency_trace.py --netlist``) gave the same
trace. Cycle 0 is the cycle in which the first instruction issues, and
``PC`` is the address of the instruction in D. The trace records whether D
holds an instruction, whether it issues, and which accumulators E2 writes.
The register that a held instruction waits for is read from the program.

=====  ===  ===============================  ================================================
Cycle  PC   Instruction                      Event
=====  ===  ===============================  ================================================
8      00a  ``ADDQ R3, #1``                  issues
9      00b  ``BRNE R3, target``              held in D for R3
10     00b  ``BRNE R3, target``              branch issues
11     00d  ``ADDQ R4, #1``                  delay slot 1 issues
12     00e  ``ADDQ R5, #2``                  delay slot 2 issues
13     011  ``MPY A0, R1.L, R2.L``           target issues (MAC 1 of the chain)
14     013  ``MAC A0, R1.H, R2.H``           issues (MAC 2 of the chain)
15     015  ``MSU A0, R1.L, R2.H``           issues (MAC 3 of the chain), E2 writes A0
16     017  ``DUAL MAC A0, MAC A1, R1, R2``  issues (MAC 4 of the chain), E2 writes A0
17     019  ``DUAL MAC A0, MAC A1, R1, R2``  issues (MAC 5 of the chain), E2 writes A0
18     01b  ``DUAL MSU A0, MAC A1, R1, R2``  issues (MAC 6 of the chain), E2 writes A0 and A1
19     01d  ``OUTR A0, #16``                 held in D for A0, E2 writes A0 and A1
20     01d  ``OUTR A0, #16``                 issues, E2 writes A0 and A1
=====  ===  ===============================  ================================================

The branch enters D in cycle 9 and waits one cycle for ``R3``, which the
``ADDQ`` just before it writes. It issues in cycle 10, its delay slots issue
in cycles 11 and 12, and the target issues in cycle 13. That is four cycles
after the branch entered D and three after it issued. This case gives the
testbench figure ``branch_target_cycles`` (4 cycles, the worst of its
measured branches). A branch whose condition is ready reaches its target
three cycles after it enters D when both delay slots are already fetched.

The six MACs from cycle 13 on issue in consecutive cycles, and each one adds
into the ``A0`` that the one before it wrote. E2 writes ``A0`` in every cycle
from cycle 15, so the product of each MAC meets the previous sum there
without a lost cycle, which is the testbench figure ``mac_stall_cycles``
(0). Only the ``OUTR`` that reads ``A0`` just after the last MAC waits a
cycle, as the table of interlocks gives for an accumulator read.

Halt, step and reset
~~~~~~~~~~~~~~~~~~~~

A halt request (host or ``HALT``) takes effect at an instruction boundary
outside the delay slots of a branch, or at a delay slot that waits on its FIFO
(see below). Issue stops, E1 and E2 drain, and ``STATUS.halted`` sets with
``PC`` at the next instruction. After a ``LOOP``, a loop end or the second
slot of a taken branch, ``PC`` already holds the redirected address, so a halt
there needs no wait for the target. A host halt request during ``WAIT`` ends
the wait and halts with ``PC`` at the ``WAIT``, so resume executes it again.
An ``IN``, ``INX``, ``OUT`` or ``OUTR`` that waits on its FIFO is treated the
same way, in a delay slot too.

When nothing waits, the last instruction to issue after a host halt request is
the one whose issue cycle ends with the ``core_clk`` edge at which the
``HALT`` write is accepted (or the last delay slot after it, if it is a branch
and no slot waits). ``STATUS.halted`` and ``IRQ_STATUS`` bit 0 set at the
third edge after the edge that ends the last instruction's issue cycle. An
instruction that waits in the cycle after the accepting edge does not issue,
and the two bits then set at the second edge after the accepting edge, or at
the third after the last issue if that is later.

A host halt at a waiting delay slot leaves the branch pending. ``PC`` is at
the waiting instruction, and the slots still to issue and the branch's target
are kept. A resume or a step issues the rest of the slots from ``PC`` and then
goes on at the target of a taken branch, or after the slots of an untaken one,
so the program runs as it would without the halt. The target then issues
three cycles after the last slot, as the top of a loop does after ``LOOP``. A
``PC`` write cancels a pending branch, and execution goes on from the new
``PC`` with no slots pending. A host access to program memory leaves it
pending.

A step issues one instruction and halts again. A step over a branch issues
the branch and both delay slots, and a step from a halt at a delay slot
issues the slots that are left. A step whose instruction waits on its FIFO
waits with it until the FIFO moves or a host halt ends it.

Every halt also invalidates the instruction register, the prefetch buffer and
the fetch words, so a resume or a step fetches afresh from ``PC``. The first
instruction then issues in the cycle that ends with the fourth ``core_clk``
edge after the edge at which the ``RUN`` or ``STEP`` write is accepted.

A ``PC`` write and any host access to program memory (read or write) are
allowed only while halted. They invalidate the instruction register, the
prefetch buffer and the fetch words, reload the fetch-side loop stack, and
the next issue is fetched afresh from ``PC``.

Out of reset the core is halted with ``PC`` at 0.

The FIR kernel
--------------

The 64-tap FIR keeps its delay line in X as a modulo buffer of 64 halfwords,
newest sample at the lowest address, and its coefficients in Y as a modulo
buffer of 64 halfwords. Each dual MAC loads the next X pair and Y pair for the
MAC two instructions later, so two register pairs are in flight. One output
takes 32 dual MACs, one ``INX`` (pre-modify by -1, which also moves the read
pointer onto the new sample), one ``ADDA`` and one ``OUTR``, that is 35 cycles.
Two outputs form one loop body, on ``A0``/``A1`` and ``A2``/``A3``, so the
``ADDA`` and ``OUTR`` of one output sit between the first dual MACs of the next
and never wait. The bound is 38 cycles per sample, which leaves three cycles
for host stalls (see *Host access*).

The kernel works on blocks of eight samples (``tests/cases/fir64.s``). A block
starts with ``WAIT #8``, the first ``INX``, two moves that load the first pairs
and the ``LOOP`` over three bodies, and its last output ends with the branch
back to the ``WAIT``. Inside a block the outputs are 35 cycles apart (34 before
the last). When the next block is already in the FIFO, its first output comes
44 cycles after the last output of the previous one, so a block takes 288
cycles, or 36 per sample. Host accesses at the fastest rate, 24 cycles apart,
add at most 13 cycles to a block, since 13 of them fit in a block stretched to
301 cycles. That gives 37.6 cycles per sample.

Host access
-----------

Host accesses arrive from the bus side as one registered request at a time.
A host access to X or Y takes the bank for one ``core_clk`` cycle, in which
the instruction in D does not issue. While the core runs, a host access to X
or Y waits until at least 24 cycles have passed since the previous one, so
host traffic costs a block of eight FIR outputs at most 13 cycles. Program
memory and ``PC`` accept host accesses only while the core is halted.

A register access is served in the ``core_clk`` cycle after the bus side
raises its request, so it acts at the edge at which the AXI slave accepts the
transfer (``AWREADY`` or ``ARREADY`` high with its valid). A ``CTRL`` write
makes its ``RUN``, ``HALT``, ``STEP``, ``CLEAR_OVERRUN`` and, from release 1.3,
``CLEAR_UNDERRUN`` requests at that edge, and a register read samples the
registers as they stand in the cycle that ends there.

``STATUS.OVERRUN`` records that the input stream was held off. It sets at every
``core_clk`` edge at which ``sample_in_valid`` is 1 while the input FIFO is
full, and it is cleared by ``CTRL.CLEAR_OVERRUN`` or a core reset, with a set
winning over a clear at the same edge. The first edge after the core leaves
reset, at which ``sample_in_ready`` is still 0 with an empty FIFO, does not
count. The flop sits on the always-on branch with the other status bits, so it
sees held-off words while the core sleeps.

From release 1.3, ``STATUS.UNDERRUN`` records that the output interpolator
asked for a word while the output FIFO was empty. It is armed by the first word
that leaves the output FIFO after a core reset, sets at every later
``core_clk`` edge at which ``sample_out_ready`` is 1 and ``sample_out_valid`` is
0, and is cleared by ``CTRL.CLEAR_UNDERRUN`` or a core reset, with a set
winning over a clear. Its flop is also on the always-on branch, so the flag
sets while the core is halted, asleep or stepped and the stream runs dry.

From release 1.3 the error interrupt (``IRQ_STATUS`` bit 1) sets on an illegal
instruction as before, and also at the edge at which ``OVERRUN`` or
``UNDERRUN`` goes from 0 to 1. A flag that stays set raises it only once, so
software can acknowledge the interrupt during a lasting overrun or underrun.
The interface document gives the exact edges and an example in its sections
*Output underrun flag* and *Error interrupt from the stream flags*.

Clocks, resets and modes
------------------------

``core_clk`` (8.474 ns) and ``bus_clk`` (16.948 ns) come from one source, and
every rising edge of ``bus_clk`` coincides with one of ``core_clk``. Paths
between them are timed as ordinary single-cycle paths.

``core_clk`` splits into three branches at its root:

==============  ===========================================  ======================================
Branch          Sinks                                        Enabled when
==============  ===========================================  ======================================
pipeline gate   fetch address, prefetch buffer, decode,      core running and not asleep in a
                register file, MAC, ALU, address units,      ``WAIT``, or E1/E2 not drained, or
                loop stacks                                  a ``PC`` write or program access
memory gate     six macro clocks, per-bank read registers,   pipeline gate open, or a host access
                fetch words                                  to a memory in its slot or capture
always on       FIFO entries (each behind its own gate),     always
                FIFO pointers, wake logic, clock-gate
                enables, reset synchronizers, core side of
                the host handshake, control and status
==============  ===========================================  ======================================

Both enables come from flops on the always-on branch, so each is decided one
cycle ahead. The core falls asleep when a ``WAIT`` below its level holds D,
E1 and E2 are empty and fetch has stopped with a full buffer. It wakes in the
cycle after the input FIFO reaches the level or a halt is requested, so a
``WAIT`` that slept issues one cycle later than one that did not.

Below the two gates, synthesis puts a leaf gate in front of every group of
four or more flops with one enable, for example each register-file row. From
release 1.4 the read registers of each X and Y bank and each of the eight
prefetch buffer positions have an enable of their own (see *Enables and data
holds*), and so a leaf gate of their own. The fetch words of the two program
banks still share one enable, and the clock stage copies that gate, so that
each bank's clock pin and its registers hang on one sub-tree.

``bus_clk`` has a root gate in front of the AXI slave, opened by any AXI
valid, an open transaction or a busy handshake, and an always-on branch for
the reset synchronizers.

Each reset pin passes a two-flop synchronizer on its domain's always-on clock
for both edges, and ``core_rst_n`` passes a second one on ``bus_clk``. The bus
side therefore learns of a core reset first. From then on it raises no AXI
ready, and a transfer that it has accepted but not yet answered gets SLVERR
(read data 0). Such a write may or may not have reached its register or
memory word. The core's own reset asserts at ``core_clk`` edge 8 once the pin
has been sampled low at edges 1 to 7, whether or not it is still low at edge
8, and clears the pipeline, both FIFOs and the core side of the handshake.
Memory contents are kept.

A ``bus_rst_n`` alone sets every AXI output low and returns the slave to idle.
The core side then withdraws its half of the handshake at a ``core_clk`` edge.
A request that the core already holds still completes, but its answer is
dropped, and the core keeps running.

The table gives the edge after which each internal reset changes. Edge 1 is the
first rising edge of the named clock at which the pin is sampled at its new
level. The core reset closes the AXI port at ``core_clk`` edge 3 or 4, so the
last transfer that the slave can take is accepted by ``core_clk`` edge 6 and
answered with SLVERR.

==================================================  ============  ====
Event                                               Clock         Edge
==================================================  ============  ====
``core_rst_n`` low: AXI port closes                 ``bus_clk``   2
``core_rst_n`` low: core reset asserts              ``core_clk``  8
``core_rst_n`` high: core reset releases            ``core_clk``  2
``core_rst_n`` high: AXI port opens                 ``bus_clk``   2
``bus_rst_n`` low: AXI slave reset asserts          ``bus_clk``   2
``bus_rst_n`` high: AXI slave reset releases        ``bus_clk``   2
==================================================  ============  ====

A port sees a waiting transfer at the first edge after it opens or leaves
reset. For example, after ``bus_rst_n`` or ``core_rst_n`` rises, a transfer
that is already waiting is seen at ``bus_clk`` edge 3, its ready is high in the
following cycle and it is accepted at edge 4. Likewise ``sample_in_ready``
rises at ``core_clk`` edge 3 after ``core_rst_n`` rises, and the first word is
taken at edge 4. With ``test_mode`` at 1 every internal reset follows its pin
directly.

In the ``shift`` mode, ``test_mode`` and ``scan_en`` are 1, both clock pins
carry the tester's 25 MHz clock, the clock gates are transparent and
``test_mode`` bypasses the reset synchronizers.

Reset length
~~~~~~~~~~~~

Both resets must be held low for at least 16 ``core_clk`` cycles, and the SoC
must never give a shorter pulse. That is more than twice the seven edges that
the core reset needs. A ``core_rst_n`` pulse of 16 cycles or more keeps the
core in reset from edge 8 after the fall to edge 2 after the rise, and the AXI
port closed from ``bus_clk`` edge 2 after the fall to ``bus_clk`` edge 2 after
the rise, which covers the whole core reset.

What a shorter ``core_rst_n`` pulse does depends only on the number N of
``core_clk`` edges at which the pin is sampled low:

==========  ============================================  =============================================
N           Core                                          AXI port
==========  ============================================  =============================================
0           not affected                                  open
1 to 6      not affected, a running program goes on       closed for up to three ``bus_clk`` cycles if
                                                          ``bus_clk`` samples the pin low, and a
                                                          transfer in progress gets SLVERR
7 or more   in reset from edge 8 to edge N + 1, that is   closed from ``bus_clk`` edge 2 after the fall
            N - 6 cycles, and left in the full reset      to ``bus_clk`` edge 2 after the rise
            state
==========  ============================================  =============================================

A pulse of T ns is sampled at T / 8.474 edges, rounded up or down by its
phase. So a pulse shorter than 6 cycles (50.8 ns) never resets the core, one
longer than 7 cycles (59.3 ns) always does, and one in between may or may not.
In silicon an edge close to a pin transition may sample either level, which
can move N by one. Even the shortest core reset, one cycle long at N = 7,
leaves the same state as a 16-cycle one, since the core's flops reset
asynchronously and the registers without a reset hold data that is written
before it is read.

The bus side's synchronizer has no such filter, so a pulse too short to reset
the core still closes the AXI port whenever ``bus_clk`` samples it low. A
transfer that the slave has accepted and not yet answered then gets SLVERR
(read data 0), although the core serves it to the end, so a write answered
this way has taken effect. The core goes on undisturbed, and the port opens
again at ``bus_clk`` edge 2 after the rise. Software that gets SLVERR while
the core was not reset must therefore not take it as a lost write.

These findings come from run ``reset_pulses``, a simulation of the RTL of
commit 0b37c5c in a copy of the testbench that is not part of the repository.
The reset synchronizers, the AXI slave, the host bridge and the host port have
not changed since. The core ran the FIR with both streams and a stream of AXI
reads and writes, and 4,212 ``core_rst_n`` pulses were applied, from 1 ns to
17.3 cycles long, at three phases within a ``core_clk`` cycle, at both
``bus_clk`` phases and at thirteen points of the AXI traffic. Every pulse
acted as the table says:

- 156 pulses fell between two edges (N = 0) and changed nothing.
- 1,482 pulses had N from 1 to 6. The running FIR finished with the model's
  results, its output words and memories included. 726 of them ended a
  transfer with SLVERR, and all 408 writes among those had taken effect.
- 2,574 pulses had N from 7 to 18. Each one reset the core for N - 6 cycles,
  after which ``STATUS``, ``PC`` and ``IRQ_STATUS`` held their reset values and
  the FIR ran again to the model's results. Of the 792 writes answered with
  SLVERR, 297 had taken effect.

No AXI ready was high at a ``bus_clk`` edge while the core was in reset, and
no transfer was accepted then.

Constraints
-----------

The block is timed in two modes, each with its own SDC file. In the
functional mode (``flow/izar_dsp_func.sdc``) ``core_clk`` runs at 8.474 ns and
``bus_clk`` at 16.948 ns. In the scan shift mode (``flow/izar_dsp_shift.sdc``)
both run at 40 ns with ``scan_en`` and ``test_mode`` held at 1. Both files are
read at the slow and fast corners with 5% on-chip variation. Paths between the
two clocks are ordinary single-cycle paths with no exception, and they carry
an allowance of 0.10 ns for the skew between the two clock pins, which the SoC
must not exceed. Port budgets count from the mean clock arrival at the block's
registers. The reset pins are asynchronous. They are bounded to 4.0 ns from
the pin to their synchronizers in the functional mode, and to 20 ns to every
flop in shift, where ``test_mode`` bypasses the synchronizers. The timing
constraints document derives these figures and states the assumed TopMetal2
feed points for static IR drop.

Size
----

The plan put the design at about 31,000 logic cells. The synthesis of the RTL
at commit 818a9f0 with ``SAMPLE_FIFO_DEPTH`` at 16 gave 26,392 logic cells
(buffers and ties aside), with 3,431 flops. Each FIFO entry costs about 70
cells in each of the two FIFOs, so the depth of 32, the top of the allowed
range, comes nearest the plan and gives 28,675 logic cells and 4,459 flops
(synthesis of commit e841bcf).
The throughput does not depend on the depth. The timing work that followed
brought the frozen RTL to 27,396 logic cells (commit 6341786), so the planned
size is corrected to about 27,400 logic cells, and the outline is derived from the
area measured at RTL freeze (see the floorplan document).


RTL freeze
----------

The RTL is frozen at commit 6341786, where placement first met the target of
5% of the period (slow corner, WNS -0.187 ns) with 27,396 logic cells. The
outline was derived from that netlist and is fixed (see the floorplan
document). A later RTL change needs a reason from a report, a review finding
or a failing test, named in its commit.

The one change since the freeze is the input overrun flag of release 1.1
(``STATUS.OVERRUN`` and ``CTRL.CLEAR_OVERRUN``). Release 1.1 added it as an ECO
on the layout of 1.0, and from release 1.2 it is part of the RTL (commit
f5c26e0), which then synthesizes to 27,240 logic cells at the same outline.

Release 1.3 adds the output underrun flag and the error interrupt from both
stream flags (``STATUS.UNDERRUN``, ``CTRL.CLEAR_UNDERRUN`` and ``IRQ_STATUS``
bit 1). It was laid out as a metal-only ECO on the spare cells of release 1.2,
and from release 1.4 it is part of the RTL (commit eb6e72a). No port, other
register, reset length or cycle timing changes.

Release 1.4 keeps the function of 1.3 cycle for cycle and adds the enables and
data holds of the section *Enables and data holds*, for power. They are
checked against the 1.3 RTL at every output port in every cycle by ``make
lockstep``.
