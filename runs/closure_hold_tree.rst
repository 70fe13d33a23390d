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


7 Hold-buffer recovery
======================

Hold repair in run8 placed 6,004 buffers (5,581 in the tree stage and 423
at global route), 5% of the cells. ``make hold-buffers`` classes them by
the pins that they finally drive, tracing forward through other hold
buffers, and classes every scan link by the leaf clock nets of its two
flops:

================================  ================  ==================
Class (run8)                      Tree stage        Final database
================================  ================  ==================
Scan-in pins only                 2,648             3,006
Scan-in pin among others          736               762
Macro pins                        937               941
Flop data pins                    170               172
Gate inputs                       1,090             1,123
All                               5,581             6,004
================================  ================  ==================

Three causes were found, and each was fixed in ``flow/cts.tcl``.

Scan links. The chains were stitched by location before the tree
existed, so 8,073 of 11,131 links joined flops on different leaves, and
every scan-in hold buffer sat on such a link. After the tree is built,
each chain is now walked again: its first and last flops stay (so both
ends stay near the south edge), a synchronizer's second stage stays right
after its first, the leaves follow in the order of their mean position in
the old chain, and inside a leaf the walk goes to the nearest flop not yet
taken. Chain membership, lengths and clocks are unchanged.

Macro pins. The seven macros were hung on the leaf nearest their clock
pin. Measured on run8's tree database (placement parasitics), they were
clocked 10 to 23 ps after the registers that launch their write data,
which sit behind the gates of ``capture`` and ``shaping_tables``, and
the fakeram views ask for 50 ps of hold at every corner. The hold
requirement comes from the macros' typical-only views, so these figures
are estimates. The 25 fF clock pin also slows the leaf that it joins.
Each macro now gets a BUFx6f of its own, fed from an earlier net of the
ungated tree, which aims its clock 10 ps ahead of the mean write-data
launch at FF. The move is bounded by the setup slack into the macro's
inputs at SS (15 ps kept) and by the hold slack out of its read port at
FF (15 ps kept), and undone if the measured arrival misses those bounds.
The envelope capture macro does not move, because its read address from
``sample_fetch`` has only 10.5 ps of setup slack at SS after the tree.

Gate inputs and flop data pins. The worst hold path through each first
hold buffer of run8's placement with the first two fixes (1,380 such
buffers) was read. 911 of them lie on paths that end at a macro pin, ahead
of the multiplexers that feed the write data, so most of the gate-input
class is the macro class one gate earlier. 109 end at a register behind
an input port (``ref_i``, ``ref_q``, ``fb_i``, ``fb_q``), whose minimum
input delay is a locked port budget, and 76 at a register on another
leaf, with capture-launch skews of -10 to +15 ps. No cause in the tree
or the placement was found for those, and they are left to hold repair.

Buffer cells. The platform bars every ``*xp*`` cell, the HB delay cells
among them, so hold repair strung BUFx2 cells of about 13 ps at FF. Hold
repair in the tree and global-route stages now may use the LVT HB cells;
the resizer picks HB4xp67 for its delay per area.

Each change was judged at the tree stage on run8's placed database. The
columns add the changes in turn, except that the last replaces the trial
before it, which moved the macros onto other leaf nets. They ran in the
order below (8 threads; the trial with macros on other leaf nets ran
at 6). Setup after repair is the tree stage's own figure at SS:

=====================================  ==========  ==========  ==========  ==========  ==========
Figure (tree stage, run8 placement)    run8        Scan order  With HB     Macros on   Macro
                                                               cells       leaves      buffers
=====================================  ==========  ==========  ==========  ==========  ==========
Scan links inside one leaf             3,058       9,937       9,937       9,937       9,937
Hold endpoints before repair           2,977       1,181       1,181       1,192       1,171
Hold TNS before repair (FF)            -21.7 ns    -18.0 ns    -18.0 ns    -26.4 ns    -14.3 ns
Hold buffers                           5,581       3,273       1,460       1,680       1,297
Setup WNS after repair, SS             +9.3 ps     +9.3 ps     +9.3 ps     +9.3 ps     +9.3 ps
Hold WNS after repair, FF              +9.7 ps     +10.1 ps    n/a         +10.1 ps    +8.4 ps
Placed cells                           116,552     114,257     112,444     112,664     112,286
=====================================  ==========  ==========  ==========  ==========  ==========

The first macro attempt moved each macro's pin onto another leaf net
whose driver was early. The macros then came out 25 to 41 ps late, since
the chosen drivers lay up to 50 um away and carried their own registers
too, and hold TNS rose to -26.4 ns. It was replaced by the dedicated
buffer. The HB trial's tree database was not kept, so its class counts
and final hold are missing. With all three fixes the tree stage's 1,297
hold buffers class as 277 scan-in only, 33 scan-in among others, 251
macro (all on write data), 54 flop data and 682 gate inputs; 1,273 of
them are HB4xp67.

run9, the release run that carried all three fixes (runs/run9.rst), gave
the counts below on its tree and final databases:

================================  ==========  ==========  ==========  ==========
Class                             run8 tree   run8 final  run9 tree   run9 final
================================  ==========  ==========  ==========  ==========
Scan-in pins only                 2,648       3,006       276         309
Scan-in pin among others          736         762         28          32
Macro pins                        937         941         212         212
Flop data pins                    170         172         54          54
Gate inputs                       1,090       1,123       526         561
All                               5,581       6,004       1,096       1,168
Scan links across leaves with     2,113       2,338       303         336
hold buffers
================================  ==========  ==========  ==========  ==========

The remaining scan-in buffers sit on the 1,194 links that still join two
leaves, where a leaf's flops are split between chains or a chain moves on
to its next leaf. Counting every buffer of a chain that ends on a macro pin, the
macro buffers of run9's final database all lie on the two macros that
kept their leaf, 92 on the envelope capture macro and 120 on ``ref0``.
The five macros on clock buffers of their own have none, against 260 to
336 on each of the other capture macros and 20 and 25 on the tables in
run8.
