Clock tree: stock builder against the designed tree
===================================================

We first ran the tool's tree builder on the placed database with the kit's
fanout limit (clustering size 8, 60 to 100 um clusters, buffers every 100 or
200 um, ``sg13g2_buf_4`` to ``buf_16``). It treats every clock gate as a macro
sink and balances the gated branches against the free registers by padding the
free ones, so the always-on flops came out last::

    Cells used:
      sg13g2_buf_16: 1398
    2.34   3.20 latency
           0.87 skew

============================  ===========  ===========  ===========
Figure (slow corner)          stock, 100   stock, 200   designed
============================  ===========  ===========  ===========
clock buffers                 1,244        1,144        about 1,700
core_clk insertion (ns)       2.33-3.20    2.12-2.89    1.87-2.35
core_clk skew with OCV (ns)   0.87         0.77         0.48
bus_clk skew with OCV (ns)    0.25         0.25         0.29
============================  ===========  ===========  ===========

The stock trees miss the 2.7 ns insertion limit, and both miss 0.6 ns of skew.
With ``-no_insertion_delay`` the skew grew to 1.8 ns. ``flow/clock.tcl`` now
builds the trees from the branch table instead (see the clock section of the
floorplan document). Most of its extra buffers are small ``sg13g2_buf_4``
cells that pad early subtrees.

Balancing
---------

The first designed tree was balanced on the cells' unlegalized positions. The
padding buffers and the extra bus_clk trunk stages were dropped on top of other
cells, and legalization moved some of them by up to 200 um. In the routed
layout the bus_clk registers then arrived 0.4 ns after core_clk's, with up to
2.73 ns of insertion. Each balancing pass now legalizes before it measures, and
on the same placement the bus side came out 0.07 ns from core_clk at the
handshake flops.

We also checked how well placement parasitics predict the routed clock. On a
routed database, the register clock arrivals estimated from placement were
within 0.02 ns of the extracted ones on average, and 95% were within
-0.07 to +0.10 ns. Lower clock-wire resistances only made the match worse, so
the platform's RC values stay.

The macro clock pins are balanced to arrive 0.15 ns ahead of their read
registers (``CTS_MACRO_LEAD``). At 0.20 ns the macros alone set the skew, since
OCV adds about 0.1 ns on each side.
