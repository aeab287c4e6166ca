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
``core_clk``. ``sample_in_ready`` is 1 while the input FIFO has room and the
core is out of reset. ``sample_out_valid`` is 1 while the output FIFO holds a
word, and ``sample_out_data`` is then the oldest word, straight from a flop.

Memory map
----------

Byte addresses on the AXI4-Lite slave. Address bits 1:0 are ignored.

===============  ==============  ==================================================
Address          Name            Access
===============  ==============  ==================================================
0x0000           ``CTRL``        write: bit 0 ``RUN``, bit 1 ``HALT``, bit 2
                                 ``STEP``, bit 3 ``CLEAR_OVERRUN``; reads 0
0x0004           ``STATUS``      read only: bit 0 halted, bit 1 waiting, bit 2
                                 error seen, bit 3 ``OVERRUN``, bits 13:8 input
                                 FIFO words, bits 21:16 output FIFO words
0x0008           ``PC``          bits 10:0; write only while halted
0x000C           ``IRQ_STATUS``  bits 2:0, write 1 to clear
0x0010           ``IRQ_ENABLE``  bits 2:0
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

A ``CTRL`` write with ``HALT`` requests a halt, with ``STEP`` (and no
``HALT``) steps one instruction if halted, and with ``RUN`` only resumes if
halted. A write with both ``RUN`` and ``STEP`` steps. ``STATUS`` bit 1 is set
while a ``WAIT`` below its level holds the decode stage, and bit 2 sets on an
illegal instruction and stays set until a core reset. A ``PC`` read while the
core runs returns the address of the next instruction to issue.
``irq[i]`` is ``IRQ_STATUS[i] & IRQ_ENABLE[i]``, registered on
``core_clk``. When the core sets an ``IRQ_STATUS`` bit in the cycle in which a
write clears it, the bit stays set. ``IRQ_STATUS`` bit 0 sets each time the core goes from running to
halted, whether by ``HALT``, an illegal instruction, a host halt or the end of
a step. Bit 1 sets on an illegal instruction and bit 2 on ``SWI``. A reset
clears all three, and the core leaving reset halted sets none.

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
