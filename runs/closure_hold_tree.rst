.. ------------------------------------------------------------------
.. closure_hold_tree.rst
.. Gated clock branches and hold buffers
.. ------------------------------------------------------------------

==============================================
Closure: gated branches and hold repair
==============================================

1 Miss
======

run6's tree stage inserted 6,173 hold buffers (3,154 endpoints with hold
misses before repair), and sign-off read hold +4.8 ps at FF. The nine
clock gates (three lanes, five in ``capture``, one in ``sample_fetch``)
each get a subtree of their own from the tree builder, so their registers
were expected to arrive early against the ungated ones.

2 Measurement
=============

The mean clock arrival of the registers behind each gate was taken on
run6's tree database (placement parasitics, rising edge, latest arrival)
against the mean of the 5,901 ungated registers of ``clk``. Every gated
group arrived early, by 2 to 21 ps at SS and 3 to 15 ps at FF:

=====================================  =========  ==========  ==========
Group                                  Registers  SS mean     FF mean
=====================================  =========  ==========  ==========
ungated                                5,901      356.0 ps    228.4 ps
``u_sample_fetch`` pipeline gate       1,681      334.7 ps    213.1 ps
``capture`` index gate                 544        341.4 ps    219.5 ps
``capture`` farrow gate                384        339.9 ps    218.0 ps
``capture`` envelope gate              128        337.2 ps    219.6 ps
``capture`` pair gate                  128        348.5 ps    223.0 ps
``capture`` reference gate             128        350.7 ps    225.5 ps
lane 0, 1, 2 gates                     398 each   350 to 352  221 to 225
=====================================  =========  ==========  ==========

The 6,278 hold buffers in run6's tree database were traced forward,
through chains of hold buffers, to the pins that they finally drive.
2,945 drive only scan-in pins, 804 more drive a scan-in pin among
others, 1,312 drive gate inputs, 157 flop data pins and 1,045 the
macros' write-data, address and enable pins (the fakeram views need about
50 ps of hold). So most hold buffers sit on scan links between neighbouring
registers, where any skew between the two clock pins shows directly.

3 Fix
=====

``flow/cts.tcl`` now inserts BUFx2 delay buffers ahead of each gate's
clock pin after the tree is built, one a pass, until the gate's
registers arrive within 6.5 ps (half a buffer's delay at FF) of the
ungated mean at the fast corner, where hold binds. The trial ran the
tree stage on run6's placed database with this step (8 threads); it
placed 9 buffers in three passes.

================================  ================  ==================
Figure (tree stage)               run6              run6 placement,
                                                    balanced gates
================================  ================  ==================
Hold endpoints before repair      3,154             3,249
Hold WNS before repair (FF)       -56.9 ps          -55.5 ps
Hold TNS before repair            -27,411 ps        -20,816 ps
Hold buffers inserted             6,173             5,993
Hold WNS after repair, SS         +22.5 ps          +22.5 ps
Hold WNS after repair, FF         +5.5 ps           +5.6 ps
Setup WNS after repair, SS        +10.5 ps          +10.5 ps
================================  ================  ==================

The balancing cut hold TNS before repair by 24% and took 180 buffers
off, with setup unchanged. run7, the first run with it (and with its own
placement on the frozen outline), placed 6 delay buffers ahead of gates
and inserted 5,605 hold buffers for 2,997 endpoints (hold TNS before
repair -21.6 ns); after the tree stage it read hold +23.4 ps at SS and
+9.7 ps at FF, against +22.5 and +5.5 ps in run6.

4 Scan links
============

The scan links of run7's tree database were classed by the leaf clock
net of their two flops, tracing each SI pin back through hold buffers to
the flop that drives it:

==============================  ==========  ============================
Link                            Links       Links with hold buffers
==============================  ==========  ============================
both flops on one leaf          3,058       0
flops on different leaves       8,073       2,126
==============================  ==========  ============================

No link inside one leaf needed a hold buffer, and a quarter of the links
across leaves did. The chains are stitched by location at global
placement, before the tree exists, so most neighbours on a chain fall on
different leaves. Ordering each chain by clock leaf after the tree, so
that neighbours on a chain share a leaf, is the next fix for the count;
it has not been tried, since it rewires every chain ahead of the release
run and needs the scan shift check on a routed database to prove it.

5 run7 and the slow corner
==========================

The balancing measured the fast corner alone. In run7 it put a buffer
ahead of six gates, among them those of lanes 1 and 2, whose registers
had been 5 to 7 ps early at FF but only 4 to 6 ps early at SS, where a
BUFx2 adds about 20 ps. Routed and extracted, those lanes arrived 24 to
27 ps after the ungated mean at SS, and the skew over the clk registers
rose to 83.2 ps at SS (``make clock-tree-report``, project limit 60 ps;
run6 54.5 ps). Sign-off's clocks check passed (port-register skew
30.9 ps against 47.05 ps). A gate now takes a buffer only when its
registers are early by more than half a buffer's delay at both corners
(6.5 ps at FF, 10 ps at SS), which on run6's arrivals would leave the
lanes and the pair and reference gates of ``capture`` unbuffered.

The corrected balancing ran the tree stage again on run7's placed
database (12 threads). It buffered the gates of ``sample_fetch`` and of
the envelope, farrow and index queues of ``capture``, and left the
three lanes and the pair and reference gates unbuffered:

================================  ================  ==================
Figure (tree stage)               run7              run7 placement,
                                                    both corners
================================  ================  ==================
Delay buffers ahead of gates      6                 4
Hold endpoints before repair      2,997             2,977
Hold buffers inserted             5,605             5,581
Hold WNS after repair, SS, FF     +23.4, +9.7 ps    +23.4, +9.7 ps
Setup WNS after repair, SS        +9.3 ps           +9.3 ps
================================  ================  ==================

6 run8
======

run8 carried the corrected balancing from a clean clone (runs/run8.rst).
Its tree stage matched the trial (4 delay buffers, 5,581 hold buffers,
hold +9.7 ps at FF), and global routing added 423 hold buffers at its
12 ps margin. Routed and extracted, the skew over the clk registers is
back under the limit:

================================  ================  ==================
Figure (final database)           run7              run8
================================  ================  ==================
clk skew over registers, SS       83.2 ps           53.1 ps
clk skew over registers, FF       n/a               29.3 ps
Port-register skew, SS (signoff)  30.9 ps           28.9 ps
Hold WNS, SS and FF (signoff)     +2.6, -1.0 ps     +7.8, +2.7 ps
================================  ================  ==================

The FF hold of run8 needed the ECO's leaf-buffer step (routed +0.0 ps,
runs/run8.rst, section 3).

