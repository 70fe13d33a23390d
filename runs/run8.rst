.. ------------------------------------------------------------------
.. run8.rst
.. Clean-checkout make signoff of release 1.0
.. ------------------------------------------------------------------

==============================================
run8: clean-checkout sign-off run
==============================================

1 Run
=====

run8 is ``make signoff SIGNOFF_RECORD=1`` from a fresh clone of main at
12 threads, with the build folder under /var/cache. It carries every fix
that followed run7: the global-route hold margin of 12 ps, a BUFx4 next to
the driver of each net still over the slew limit after the closing
repair, and gate balancing that needs the registers early at both
corners.

The stages from synthesis to GDS first ran from commit 2850c76. The
routed database read +0.0 ps of hold at FF, so the ECO gained a hold step
(section 3) in commit afbfc5b, and the clone was brought to that commit.
``make signoff`` then kept synthesis to detailed routing, whose inputs
are the same in content in both commits, and ran the ECO, fill, GDS,
views, sign-off and own checks again. The sign-off run and the own checks
ran side by side (``scripts/signoff_all.sh``).

2 Stages
========

The stage times and figures are given below (placement estimates up to
``cts``, the fitted global-route estimate for ``grt``, extraction from
``route`` on).

=============  ========  ==========  ==========  ==========  =========
Stage          Time      Setup SS    Setup FF    Hold FF     Cells
=============  ========  ==========  ==========  ==========  =========
synth          208 s     n/a         n/a         n/a         108,752
floorplan to   196 s     n/a         n/a         n/a
scan
global_place   112 s     n/a         n/a         n/a
legal          173 s     n/a         n/a         n/a
placed         364 s     -3.0 ps     +206.6 ps   -3.2 ps     109,679
cts            776 s     +9.3 ps     +194.2 ps   +9.7 ps     116,552
grt            2,765 s   +11.3 ps    +182.1 ps   +8.0 ps     118,713
route          2,814 s   +36.4 ps    +195.4 ps   +0.0 ps     118,713
eco            407 s     +36.4 ps    +195.4 ps   +2.7 ps     118,713
final          442 s
gds            36 s
=============  ========  ==========  ==========  ==========  =========

The stages took 8,293 s (2.3 h) with the second ECO, fill and GDS, against
9,378 s in run7. The tree stage put 4 delay buffers ahead of early clock
gates and 5,581 hold buffers, and left hold at +9.7 ps at FF. Global
routing took 6 minutes, design repair 17 (1,354 buffers on 650 nets,
from -180.9 ps at SS), setup repair 12 (-84.0 ps to +18.3 ps, 2,797 Vt
swaps), hold repair 5 (423 buffers to +12.0 ps) and the closing repair 4
(215 buffers on 105 nets). The driver step then put a BUFx4 next to the
driver of five register-file nets and left no slew or capacitance miss
on the estimate::

    driver buffer on u_lane_regfile/_11360_ (4 loads)
    driver buffer on u_lane_regfile/_11321_ (10 loads)
    driver buffer on u_lane_regfile/_13832_ (10 loads)
    driver buffer on u_lane_regfile/_11336_ (7 loads)
    driver buffer on u_lane_regfile/_11308_ (5 loads)
    grt: 5 driver buffers, 0 slew and capacitance misses left

The closing repair took the hold estimate from +12.0 to +8.0 ps on scan
links. Detailed routing ended with no marker after 6 passes (37 minutes
of routing). Routed setup at SS came out 25.1 ps better than the
global-route estimate, and hold at FF 8.0 ps worse.

3 ECO
=====

The extracted routed database read no slew or capacitance miss at any
corner, setup +36.4 ps at SS and +195.4 ps at FF, hold +7.8 ps at SS and
+0.0 ps at FF, on one write-data pin of the envelope capture macro::

    u_capture/u_envcap/u_macro/wd_in[0] (fakeram_256x128)  282.41  282.42    0.00 (MET)
    u_shaping_tables/u_table_a/u_macro/wd_in[20] (fakeram7_256x32)  261.84  266.66    4.83 (MET)

The path runs from ``u_capture/envelope_pack[0]`` through a hold buffer,
an inverter and two BUFx6f wire buffers, all LVT, with 631 ps of setup
slack at SS. A slower Vt is not in the flow's libraries, and the only
like-footprint downsize on the path (INVx1 to INVxp67) has a smaller
input pin that misses the router's access point at (0.045, 0.045) um.
The capturing side can move without routing: the macro's leaf clock
buffer (``clkbuf_leaf_199_clk_regs``, BUFx8, 13 loads) went to its SLVT
twin, which keeps its footprint and wires.

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
Hold FF                                +0.0 ps       +2.7 ps
Hold SS                                +7.8 ps       +7.8 ps
Setup SS                               +36.4 ps      +36.4 ps
Slew and capacitance misses            0             0
Cells swapped                          n/a           1
=====================================  ============  ============

The ECO stage now holds hold to 2 ps at both corners in this way, and
undoes a swap unless the worst hold rises with setup and slew held. The
first pass of the ECO, without the step, took 253 s and left the database
unchanged; its fill, GDS and views were run and then discarded.

4 Sign-off
==========

``signoff run`` in ``make signoff`` (commit afbfc5b, ``--record``, 11
cores, 35 minutes) ended ``SIGNOFF FAIL``: 25 checks pass; slack and
electrical failed only because their pending rows had nothing left to
cover ("nothing fails under the pending row texel_eta:slack: remove the
row"), and rtl is open under its ``tool:`` row. The record check wrote
run8's 20 figures to runs/signoff.csv. Those two rows and the own
clock-tree row were then removed (commit 0ead489), and ``signoff run``
ran again on the same final database, once plainly and once with
``--release`` (section 6). The figures below come from the first run.

=====================================  ===================================
Figure                                 run8
=====================================  ===================================
Setup SS, TT, FF (func)                +36.4, +162.1, +195.2 ps
Hold SS, TT, FF (func and shift)       +7.8, +7.7, +2.7 ps
Slew over 320 ps                       none; worst 317.7 ps at SS
Capacitance                            no miss; worst 14.8 fF of 23.04
Static IR                              VDD 0.72%, VSS 1.30% (9.13 mV)
Power (estimate)                       58.05 mW, macros 37.93 mW
Port-register skew, clk                28.9 ps at SS (limit 47.05 ps)
Clock-pin slew at TT                   55.0 ps (limit 60 ps)
DRC, routing, LVS                      pass (0 router markers)
Die                                    249.48 x 166.32 um, 41,493.5 um2
Cells, utilization                     118,713 placed, 57.3%
Coverage, mutants                      99.35% / 98.87%, 29 of 30 and
                                       18 of 20
=====================================  ===================================

The worst setup path at SS is a register-file read into a lane operand
register, and the worst hold path at FF the macro write data of
section 3::

    setup/func/SS   0.036358 ns, u_adapt_sequencer/entry_a[0][1]$_DFFE_PP_/QN
                    to gen_lane[0].u_lane/operand_a[3]$_DFF_P_/D
    hold/func/FF    0.002682 ns, u_capture/envelope_pack[0]$_DFF_P_/QN
                    to u_capture/u_envcap/u_macro/wd_in[0]
    hold/func/SS    0.00781 ns, scan_in[3] to u_fb_farrow_i/c1_filter[8]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst u_lane_regfile/_18269_/A2 0.3177 ns (at most 0.32)
    drop/VSS        1.3046 % (at most 3), 9.13 mV at u_capture/u_ref0/u_macro (10.52, 122.232)
    drop/VDD        0.716 % (at most 3), 5.01 mV at u_shaping_tables/u_table_b/u_macro (138.92, 23.328)

The setup path runs through eleven register-file read cells after the
lane's address decode, with a 10-load BUFx2 and a 16.4 fF OAI21x1 output
as its largest steps. The rtl check reports the same 518 registers as in
run6 and run7 (runs/closure_rtl.rst).

5 Own checks
============

The own checks ran beside the sign-off run on run8's final database with
its SPEF:

=====================================  ===================================
Check                                  Result
=====================================  ===================================
scan shift, 9 chains                   pass (negative run fails)
clock tree report                      pass: clk skew 53.1 ps SS, 29.3 ps
                                       FF, limit 60 ps (negative run fails)
utilization                            pass: region 0.619, core 57.3%,
                                       die 1.5:1 (negative run fails)
register file to lanes                 pass: +251.2 ps SS, +564.9 ps FF,
                                       SLVT 2.6% (negative run fails)
X check                                pass (negative run fails)
views read-back                        pass: setup and hold arcs within
                                       0.00 ps, clock to output within
                                       0.54 ps at SS, TT and FF (negative
                                       run fails)
rtl on the synthesized netlist         pass: 7 of 7 items, 838 s; 38 of
                                       34,164 compare points rest on
                                       20,000 random cycles
=====================================  ===================================

6 Verdicts
==========

With the pending list of commit 0ead489, ``signoff run`` ran twice more on
run8's final database, side by side on 6 cores each (44 minutes):

=====================================  ===================================
Run                                    Verdict
=====================================  ===================================
``signoff run``                        ``SIGNOFF OPEN``: 28 passed; open:
                                       rtl; record passed (22 of 22
                                       figures equal to run8's row)
``signoff run --release``              ``SIGNOFF FAIL``: 28 passed;
                                       failed: rtl, since the release bars
                                       fail an open item
=====================================  ===================================

Every check but rtl passes, and rtl is open only under its ``tool:`` row
(518 of 11,420 registers, the same as in run6 and run7). The block is
therefore not signed off, and release 1.0 carries the rtl row as a known
limitation.

7 Time
======

A ``make signoff`` from a clean checkout takes the stages of section 2,
the views and ``scripts/signoff_all.sh``:

=====================================  ============
Step                                   Time
=====================================  ============
Stages, synthesis to GDS               8,293 s
Views                                  13 min
Sign-off run and own checks            51 min
                                       (sign-off 35 min)
In all                                 3.4 h
=====================================  ============

run6 took 4.8 hours of stages at 8 threads and 33 minutes of sign-off
with 25 of own checks after it. The views are built again by each
``make signoff``, whatever is up to date.

8 Pictures
==========

``make layout-picture PICTURE_ODB=<run8 build folder>/final.odb
LAYOUT_PICTURE=runs/layout_run8`` drew runs/layout_run8_floorplan.png
(cells by unit, macros and the register-file region) and
runs/layout_run8_routed.png (wires on M2 to M7) in 50 s.
