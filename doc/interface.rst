Izar-DSP interface
==================

Ports
-----

=========================  =====  ======  =========  ==========================================
Port                       Dir    Width   Clock      Function
=========================  =====  ======  =========  ==========================================
``core_clk``               in     1                  core clock, 118 MHz
``bus_clk``                in     1                  bus clock, 59 MHz, rising edges on
                                                     ``core_clk`` rising edges
``core_rst_n``             in     1       async      core reset, active low
``bus_rst_n``              in     1       async      bus reset, active low
``sample_in_data``         in     32      core_clk   input stream data
``sample_in_valid``        in     1       core_clk   input stream valid
``sample_in_ready``        out    1       core_clk   input FIFO can take a word
``sample_out_data``        out    32      core_clk   output stream data
``sample_out_valid``       out    1       core_clk   output FIFO holds a word
``sample_out_ready``       in     1       core_clk   receiver takes the word
``s_axi_awaddr``           in     16      bus_clk    AXI4-Lite write address (byte)
``s_axi_awvalid``          in     1       bus_clk
``s_axi_awready``          out    1       bus_clk
``s_axi_wdata``            in     32      bus_clk
``s_axi_wstrb``            in     4       bus_clk
``s_axi_wvalid``           in     1       bus_clk
``s_axi_wready``           out    1       bus_clk
``s_axi_bresp``            out    2       bus_clk
``s_axi_bvalid``           out    1       bus_clk
``s_axi_bready``           in     1       bus_clk
``s_axi_araddr``           in     16      bus_clk    AXI4-Lite read address (byte)
``s_axi_arvalid``          in     1       bus_clk
``s_axi_arready``          out    1       bus_clk
``s_axi_rdata``            out    32      bus_clk
``s_axi_rresp``            out    2       bus_clk
``s_axi_rvalid``           out    1       bus_clk
``s_axi_rready``           in     1       bus_clk
``irq``                    out    3       core_clk   0 halt reached, 1 error, 2 doorbell
``event_out``              out    1       core_clk   one-cycle pulse per ``EVENT``
``scan_en``                in     1                  scan shift enable
``test_mode``              in     1                  test mode
``scan_in``                in     8                  scan chain inputs
``scan_out``               out    8                  scan chain outputs
=========================  =====  ======  =========  ==========================================

A stream word moves when valid and ready are both 1 at a rising edge of
``core_clk``. A source may withdraw or change a word that has not been taken.
``sample_in_ready`` is 1 while the input FIFO has room and the core is out of
reset. ``sample_out_valid`` is 1 while the output FIFO holds a word, and
``sample_out_data`` is then the oldest word, straight from a flop.

Memory map
----------

Byte addresses on the AXI4-Lite slave. Address bits 1:0 are ignored.

===============  ==============  ==================================================
Address          Name            Access
===============  ==============  ==================================================
0x0000           ``CTRL``        write: bit 0 ``RUN``, bit 1 ``HALT``, bit 2
                                 ``STEP``, bit 3 ``CLEAR_OVERRUN``, bit 4
                                 ``CLEAR_UNDERRUN`` (from 1.3); reads 0
0x0004           ``STATUS``      read only: bit 0 halted, bit 1 waiting, bit 2
                                 error seen, bit 3 ``OVERRUN``, bit 4
                                 ``UNDERRUN`` (from 1.3), bits 13:8 input FIFO
                                 words, bits 21:16 output FIFO words
0x0008           ``PC``          bits 10:0; write only while halted
0x000C           ``IRQ_STATUS``  bits 2:0, write 1 to clear
0x0010           ``IRQ_ENABLE``  bits 2:0, 0 after a core reset, kept by a bus
                                 reset alone
0x0014           ``ID``          read only, 0x495A_0001
0x1000-0x1FFF    program         word ``(addr - 0x1000) / 4``, only while halted
0x2000-0x2FFF    X               word ``(addr - 0x2000) / 4``
0x3000-0x3FFF    Y               word ``(addr - 0x3000) / 4``
others           none            DECERR
===============  ==============  ==================================================

Register writes take the whole word and ignore ``WSTRB``. Memory writes apply
``WSTRB`` byte by byte. A write to a read-only register is ignored with OKAY.
A ``PC`` write or a program memory access while the core is not halted
answers SLVERR and changes nothing.

A ``CTRL`` write with ``HALT`` requests a halt, with ``STEP`` steps one
instruction if halted, and with ``RUN`` only resumes if halted. ``HALT`` wins
over ``RUN`` and ``STEP`` in one write, and a write with both ``RUN`` and
``STEP`` steps. ``STATUS`` bit 1 is set while a ``WAIT`` below its level holds
the decode stage, and bit 2 sets on an illegal instruction and stays set until
a core reset. A ``PC`` read while the core runs returns the address of the
next instruction to issue. ``irq[i]`` is ``IRQ_STATUS[i] & IRQ_ENABLE[i]``,
registered on ``core_clk``. When the core sets an ``IRQ_STATUS`` bit in the
cycle in which a write clears it, the bit stays set. ``IRQ_STATUS`` bit 0 sets
at the edge at which ``STATUS.halted`` sets, whether by ``HALT``, an illegal
instruction, a host halt or the end of a step. Bit 1 sets on an illegal
instruction, and from release 1.3 also when ``OVERRUN`` or ``UNDERRUN`` rises
(see *Error interrupt from the stream flags*). Bit 2 sets on ``SWI``. A core
reset clears all three, and the core leaving reset halted sets none.

The slave serves one transfer at a time. It accepts a write when both
``AWVALID`` and ``WVALID`` are 1, raising ``AWREADY`` and ``WREADY`` together
for one cycle. When a write and a read are both waiting at the same edge, the
write is served first. A write with only one of ``AWVALID`` and ``WVALID`` at 1
is not yet waiting, so a read can be served ahead of it. The ready of a transfer
is high for the one cycle after the first edge at which the slave is idle and
sees the transfer waiting, and the transfer is accepted at the next edge. The
response follows once the core has answered, and the next transfer can be seen
at the edge after the response is taken.

Input overrun flag
------------------

``STATUS`` bit 3 (``OVERRUN``) tells software that the core fell behind and
held the input stream off. The decimator can hold a word only briefly, so a set
flag means that samples may have been lost.

``OVERRUN`` sets at a ``core_clk`` rising edge at which ``sample_in_valid`` is
1 and ``sample_in_ready`` is 0 because the input FIFO is full. Note that
``sample_in_ready`` is also 0 while the core is in reset and at the first
``core_clk`` edge after the core reset is released, the edge at which it
rises. Those edges never set the flag.

The flag is sticky. A ``CTRL`` write with bit 3 set clears it at the
``core_clk`` edge at which the AXI write is accepted, that is the ``bus_clk``
edge at which ``AWVALID``, ``AWREADY``, ``WVALID`` and ``WREADY`` are all 1.
This is the edge at which ``RUN``, ``HALT`` and ``STEP`` of the same write are
acted on, and ``CLEAR_OVERRUN`` acts independently of them. A write with bit 3
alone changes nothing else. When a set and a clear meet at one edge, the flag
stays set, as ``IRQ_STATUS`` does. A core reset clears it, and a bus reset
alone does not.

A ``STATUS`` read returns the flag as it stands in the ``core_clk`` cycle that
ends with the edge at which the read is accepted (``ARVALID`` and ``ARREADY``
both 1). A set or a clear at any earlier edge is seen by that read.

The flag first appeared in release 1.1, and in release 1.0 ``STATUS`` bit 3
reads 0 and ``CTRL`` bit 3 has no effect.

Output underrun flag
--------------------

From release 1.3, ``STATUS`` bit 4 (``UNDERRUN``) tells software that the
output interpolator asked for a word while the output FIFO was empty. It is
the output counterpart of ``OVERRUN``, and a set flag means that an output
sample may have been lost.

The flag is armed at the ``core_clk`` rising edge at which the first word
leaves the output FIFO after the core reset was last released, that is the
first edge with ``sample_out_valid`` and ``sample_out_ready`` both 1. Until
then it never sets. The FIFO is empty in reset and until the program writes its
first result, and a receiver that asks for words in that time is waiting for
the stream to start, not losing samples. The arm holds until the next core
reset, and a bus reset alone leaves it in place.

Once armed, ``UNDERRUN`` sets at every later ``core_clk`` rising edge at which
``sample_out_ready`` is 1 and ``sample_out_valid`` is 0. The arming edge itself
never sets it, since a word leaves there. A halted core, a core asleep in a
``WAIT`` and a core stepped by the host do not stop the flag, because the
stream runs dry in all three cases and that is what the flag reports. Its flop
is clocked from the always-on branch of ``core_clk`` for this reason.

The flag is sticky. A ``CTRL`` write with bit 4 set clears it at the
``core_clk`` edge at which the AXI write is accepted, the edge at which
``RUN``, ``HALT``, ``STEP`` and ``CLEAR_OVERRUN`` of the same write act.
``CLEAR_UNDERRUN`` acts independently of those bits, and a write with bit 4
alone changes nothing else. When a set and a clear meet at one edge, the flag
stays set. A core reset clears the flag and disarms it. A bus reset alone does
neither.

A ``STATUS`` read returns ``UNDERRUN`` as it stands in the ``core_clk`` cycle
that ends with the edge at which the read is accepted, as for ``OVERRUN``.

Note that the flag takes ``sample_out_ready`` at 1 as a request for a word. A
receiver that holds ready at 1 while it has no use for a word will set
``UNDERRUN`` each time the output FIFO drains, although no sample is late.

Error interrupt from the stream flags
-------------------------------------

From release 1.3, ``IRQ_STATUS`` bit 1 sets at a ``core_clk`` edge at which
one of these holds:

- the core meets an illegal instruction, as in earlier releases
- ``OVERRUN`` goes from 0 to 1, that is its set condition holds at that edge
  and the flag was 0 before it
- ``UNDERRUN`` goes from 0 to 1 in the same sense

Only the rising edge of a flag counts. A flag that is already 1 never sets
bit 1 again, and that includes an edge at which a clear of the flag loses to
a set. Bit 1 is still cleared by writing 1 to it, and the core's set still
wins over a clear at the same edge. ``irq[1]`` follows
``IRQ_STATUS[1] & IRQ_ENABLE[1]`` one ``core_clk`` edge later, as the other
interrupt bits do. ``STATUS`` bit 2 still reports illegal instructions alone,
so the handler tells the three causes apart by ``STATUS`` bits 2 to 4.

We set bit 1 on the rising edge rather than on the set condition because of
finding DR-15 of the design review. A set that wins over the write-1-to-clear
at every edge of a lasting overrun or underrun would hold ``irq[1]`` high with
no way to acknowledge it. With the rule, software clears bit 1 during a
lasting overrun or underrun and it stays clear. If software clears a flag at
an edge at which its condition does not hold, and the condition holds at a
later edge, the flag rises again and bit 1 sets again.

For example, the decimator pauses, the core sleeps in its ``WAIT``, and the
output FIFO drains while the interpolator holds ``sample_out_ready`` at 1 for
its next word. ``IRQ_ENABLE`` is 0x2. Each row is one ``core_clk`` edge, and
rows 2, 3 and 7 are the edge just after the row above them.

====  ================================================  ==========  ==========  ==========
Row   Edge                                              UNDERRUN    IRQ_STATUS  ``irq[1]``
                                                        after       bit 1
====  ================================================  ==========  ==========  ==========
1     the last word leaves the output FIFO              0           0           0
2     next edge, ready 1 with the FIFO empty            1           1           0
3     next edge, the request lasts                      1           1           1
4     ``IRQ_STATUS`` read accepted (returns 0x2)        1           1           1
5     ``STATUS`` read accepted (bits 1 and 4 set)       1           1           1
6     ``IRQ_STATUS`` write of 0x2 accepted              1           0           1
7     next edge, the request lasts                      1           0           0
8     ``CTRL`` write of 0x10 accepted, request lasts    1           0           0
9     the core wakes and a new word leaves the FIFO     1           0           0
10    ``CTRL`` write of 0x10 accepted, no request       0           0           0
====  ================================================  ==========  ==========  ==========

The handler runs rows 4 to 8: it reads ``IRQ_STATUS``, reads ``STATUS``,
clears bit 1 and then clears the flag. Bit 1 stays clear for the rest of the
underrun. Since a clear made while the flag's set condition holds loses, the
handler reads ``STATUS`` after clearing to see that the flag fell. The clear
in row 8 loses to the lasting request, so the flag is still 1 when the stream
runs again (row 9), and while it is 1 a new underrun raises no interrupt.
Software therefore reads ``STATUS`` again once the stream runs and clears the
flag once more (row 10), which always succeeds while the output FIFO holds a
word. The handler clears bit 1 before the flag. In the other order, an
underrun between the two writes would set the flag again and have its
interrupt cleared by the second write, which leaves the flag set with no
interrupt pending.

``UNDERRUN`` and the interrupt from both flags first appear in release 1.3. In
releases 1.0 to 1.2 ``STATUS`` bit 4 reads 0, ``CTRL`` bit 4 has no effect,
and ``IRQ_STATUS`` bit 1 sets on an illegal instruction alone. ``ID`` reads
0x495A_0001 in every release, so software cannot tell the releases apart by
it.
