.. ------------------------------------------------------------------
.. run9.rst
.. Clean-checkout make signoff of release 1.1
.. ------------------------------------------------------------------

==============================================
run9: hold-buffer recovery, release 1.1
==============================================

1 Run
=====

run9 is ``make signoff SIGNOFF_RECORD=1`` from a fresh clone of main at
12 threads, with the build folder under /var/cache. Its RTL, constraints,
outline and pins are those of run8. The tree stage carries the three
fixes of runs/closure_hold_tree.rst, section 7: scan chains ordered by
clock leaf after the tree is built, a clock buffer of its own for each
macro that has the setup slack for it, and the HB delay cells in hold
repair.

The stages from synthesis to detailed routing ran from commit ec2f095.
The routed database read +13.5 ps of setup at SS, under the block's
20 ps target, so the ECO gained a setup margin (section 3) in commit
1510305, and the clone was brought to that commit. ``make signoff`` then
kept synthesis to detailed routing, whose inputs are the same in content
in both commits, and ran the ECO, fill, GDS, views, sign-off and own
checks again. run9 is therefore not one uninterrupted pass, as run8 was
not.

2 Stages
========

The stage times and figures are given below beside run8's (placement
estimates up to ``cts``, the fitted global-route estimate for ``grt``,
extraction from ``route`` on). Synthesis and placement are the same as
in run8, figure for figure.

=============  ========  ==========  ==========  ==========  =========
Stage          Time      Setup SS    Setup FF    Hold FF     Cells
=============  ========  ==========  ==========  ==========  =========
synth          185 s     n/a         n/a         n/a         108,752
floorplan to   156 s     n/a         n/a         n/a
scan
global_place   105 s     n/a         n/a         n/a
legal          165 s     n/a         n/a         n/a
placed         314 s     -3.0 ps     +206.6 ps   -3.2 ps     109,679
cts            983 s     +9.3 ps     +165.9 ps   +8.5 ps     112,086
grt            2,965 s   +13.0 ps    +170.5 ps   +0.6 ps     114,089
route          3,523 s   +13.5 ps    +178.2 ps   +2.4 ps     114,089
eco            517 s     +28.2 ps    +178.2 ps   +2.4 ps     114,089
final          632 s
gds            48 s
=============  ========  ==========  ==========  ==========  =========

The tree stage reordered the chains (9,937 of 11,131 links inside one
leaf, against 3,058), put five macros on clock buffers of their own and
inserted 1,096 hold buffers, all HB4xp67, for 1,077 endpoints (hold TNS
before repair -10.4 ns; run8 5,581 buffers, 2,977 endpoints, -21.7 ns).
The macro step logged::

    clock tree: u_capture/u_fb0/u_macro from clknet_5_10_0_clk_regs through clock_macro_0, at 216.2 ps (FF) and 345.0 (SS) against 243.7 and 383.9, kept
    clock tree: u_capture/u_fb1/u_macro from clknet_5_8_0_clk_regs through clock_macro_1, at 218.6 ps (FF) and 348.5 (SS) against 241.9 and 384.7, kept
    clock tree: u_capture/u_ref0/u_macro from clknet_5_3_0_clk_regs through clock_macro_2, at 221.6 ps (FF) and 350.8 (SS) against 248.3 and 391.9, undone
    clock tree: u_capture/u_ref1/u_macro from clknet_5_3_0_clk_regs through clock_macro_2, at 218.8 ps (FF) and 347.1 (SS) against 244.7 and 384.7, kept
    clock tree: u_shaping_tables/u_table_a/u_macro from clknet_5_6_0_clk_regs through clock_macro_3, at 224.5 ps (FF) and 355.9 (SS) against 239.6 and 379.9, kept
    clock tree: u_shaping_tables/u_table_b/u_macro from clknet_5_7_0_clk_regs through clock_macro_4, at 224.1 ps (FF) and 355.4 (SS) against 247.7 and 390.6, kept

The envelope capture macro stayed on its leaf (10.5 ps of setup into its
read address at SS), and ``ref0`` was undone, since its move would have
taken 41 ps at SS from 46.2 ps of setup into it, past the 15 ps kept.
Global routing then took 6 minutes, design repair 18 (1,531 buffers on
722 nets, from 1,047 slew misses; run8 1,354 on 650), setup repair 15
(-127.2 ps to +12.9 ps), hold repair 1 (72 buffers for 74 endpoints,
from -20.3 ps on a write-data pin of ``ref0``; run8 423), and the closing
repair 4 (213 buffers on 103 nets). The closing repair left one scan link
at +0.6 ps (``gen_lane[1].u_lane/operand_a[4]/SI``), the next endpoint
at +12.0 ps. Detailed routing ended with no marker after 5 passes (48
minutes of routing).

3 ECO
=====

The extracted routed database read no setup or hold miss, and 8 slew and
capacitance misses, which two driver swaps to SLVT closed. Setup at SS
was +13.5 ps on one register-file read into a lane operand register, the
next path at +28.2 ps::

    gen_lane[0].u_lane/operand_a[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1162.16 1148.65   13.52 (MET)
    gen_lane[0].u_lane/operand_b[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1177.33 1149.17   28.16 (MET)

run8's routed database read +36.4 ps on the same kind of path
(``operand_a[3]``), so this one path lost about 20 ps to routing. The
ECO now swaps the data cells of any path under 20 ps at SS to their SLVT
twins, which keep their footprints and wires, and a hold leaf swap may
no longer take setup below that margin:

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
Setup SS                               +13.5 ps      +28.2 ps
Setup FF                               +178.2 ps     +178.2 ps
Hold SS                                +10.1 ps      +10.1 ps
Hold FF                                +2.4 ps       +2.4 ps
Slew and capacitance misses            8             0
Cells swapped to SLVT                  n/a           17 (15 on the
                                                     path, 2 drivers)
=====================================  ============  ============

The first pass of the ECO, without the setup margin, took 522 s and
closed only the 8 electrical misses; its fill stage was stopped.

4 Sign-off
==========

``signoff run`` in ``make signoff`` (commit 1510305, ``--record``, 11
cores, 41 minutes) ended ``SIGNOFF OPEN``: 27 checks pass, rtl is open
under its ``tool:`` row, and the record check wrote run9's 20 figures to
runs/signoff.csv without comparing them. The figures are given below
beside run8's:

=====================================  ====================  ====================
Figure                                 run8                  run9
=====================================  ====================  ====================
Setup SS, TT, FF (func)                +36.4, +162.1,        +28.2, +132.6,
                                       +195.2 ps             +176.6 ps
Hold SS, TT, FF (func and shift)       +7.8, +7.7, +2.7 ps   +9.6, +9.7, +2.4 ps
Slew over 320 ps                       none; worst 317.7 ps  none; worst 311.8 ps
Capacitance                            worst 14.8 fF         worst 15.8 fF
Static IR, VDD and VSS                 0.72%, 1.30%          0.72%, 1.30%
Power (estimate)                       58.05 mW              57.9 mW
Port-register skew, clk, SS            28.9 ps               27.1 ps
Clock-pin slew at TT                   55.0 ps               48.8 ps
DRC, routing, LVS                      pass                  pass
Cells, core utilization                118,713, 57.3%        114,089, 56.6%
=====================================  ====================  ====================

The worst paths of run9 are a register-file read at SS, left at +28.2 ps
by the ECO, and a scan link into a lane operand register at FF, the same
link that global routing left at +0.6 ps::

    setup/func/SS   0.028161 ns, u_adapt_sequencer/lane0_entry_b[2]$_SDFFCE_PN1P_/QN
                    to gen_lane[0].u_lane/operand_b[24]$_DFF_P_/D
    hold/func/FF    0.002392 ns, u_lane_regfile/gen_entry[5].value[19]$_DFFE_PP_/QN
                    to gen_lane[1].u_lane/operand_a[4]$_DFF_P_/SI
    hold/func/SS    0.009634 ns, scan_in[3] to u_fb_farrow_i/c1_filter[8]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst u_lane_regfile/_16968_/A 0.3118 ns (at most 0.32)
    drop/VSS        1.2994 % (at most 3), 9.1 mV at u_capture/u_ref0/u_macro (10.52, 122.232)

Setup at TT and FF is that of the outputs, as in run8. Output setup of
``env_data`` at SS fell from +99.2 to +53.8 ps, with its latest clock to
output at 522.1 ps against 478.9 ps in run8 (views read-back). The
cause is traced in runs/run10.rst, section 8.

The rtl check reports 519 of 11,418 registers (run8: 518 of 11,420),
with 46 RTL and 40 final-netlist registers without a partner, and stays
a ``tool:`` row (runs/closure_rtl.rst).

5 Hold buffers and power
========================

The hold buffers of the final database, classed by ``make hold-buffers``
(part of ``scripts/signoff_all.sh``), and the power that signoff's power
check gives them (its instance list, typical corner, bench workload) are
given below:

=====================================  ============  ============
Figure                                 run8          run9
=====================================  ============  ============
Hold buffers, tree stage               5,581         1,096
Hold buffers, global route             423           72
Hold buffers, final                    6,004         1,168
  scan-in only                         3,006         309
  scan-in among others                 762           32
  macro pins                           941           212
  flop data pins                       172           54
  gate inputs                          1,123         561
Hold TNS before repair, tree stage     -21.7 ns      -10.4 ns
Hold endpoints before repair, tree     2,977         1,077
Power of the hold buffers              0.234 mW      0.045 mW
Placed cells                           118,713       114,089
Buffers (all)                          15,202        10,578
=====================================  ============  ============

The cells of the instance list sum to 41.05 mW in run8 and 40.90 mW in
run9. The hold buffers take 0.19 mW less, and the other cells together
0.04 mW more. The power by group is in doc/integration.rst, section 9.

6 Own checks
============

The own checks ran beside the sign-off run on run9's final database with
its SPEF, and every one passed:

=====================================  ===================================
Check                                  Result
=====================================  ===================================
scan shift, 9 chains                   pass: the chain view equals the 9
                                       chains of the netlist (1,261 x 8,
                                       1,052), every chain shifts; the
                                       negative run fails on the damaged
                                       view and on chain 6
clock tree report                      pass: clk skew 53.0 ps SS, 33.0 ps
                                       FF, limit 60 ps (negative run fails)
utilization                            pass: region 0.610, core 56.6%,
                                       die 1.5:1 (negative run fails)
register-file read and write cycles    pass: +28.2 ps SS, +428.9 ps FF,
                                       SLVT 2.9% (negative run fails)
X check                                pass (negative run fails)
views read-back                        pass: setup and hold arcs within
                                       0.00 ps, clock to output within
                                       0.56 ps at SS, TT and FF (negative
                                       run fails)
rtl on the synthesized netlist         pass: 7 of 7 items, 1,099 s
hold-buffer classes                    pass: 1,168 hold buffers (section
                                       5); negative run fails
=====================================  ===================================

The register-file figure now covers every path into the lane operand
registers and from the lane results into storage. On run8's final
database it reads +36.4 ps at SS and +431.4 ps at FF, where the older
figure from register to register read +251.2 ps and +564.9 ps
(runs/run8.rst, section 5).

7 Verdicts
==========

With the pending list of the run, ``signoff run`` ran twice more on
run9's final database, side by side on 6 cores each (52 minutes, beside
the last own checks and a CI run):

=====================================  ===================================
Run                                    Verdict
=====================================  ===================================
``signoff run``                        ``SIGNOFF OPEN``: 28 passed; open:
                                       rtl; record passed (22 of 22
                                       figures equal to run9's row)
``signoff run --release``              ``SIGNOFF FAIL``: 28 passed;
                                       failed: rtl, since the release bars
                                       fail an open item
=====================================  ===================================

These are release 1.0's verdicts. Every check but rtl passes, and rtl is
open only under its ``tool:`` row, so the block is not signed off and
release 1.1 carries the rtl row as a known limitation.

8 Time
======

A ``make signoff`` from a clean checkout takes the stages of section 2,
the views and ``scripts/signoff_all.sh``. run9's figures, with the first
ECO pass left out, are given below:

=====================================  ============  ============
Step                                   run8          run9
=====================================  ============  ============
Stages, synthesis to GDS               8,293 s       9,593 s
Views                                  13 min        17 min
Sign-off run and own checks            51 min        64 min
                                       (sign-off     (sign-off
                                       35 min)       41 min)
In all                                 3.4 h         4.0 h
                                                     (14,428 s)
=====================================  ============  ============

run9 missed its own target of 4 hours by 28 s. The tree stage took 207 s
longer than run8's. It now carries the macro step, which estimates the
parasitics again for each of its six trial moves, and a second setup
repair. Detailed routing took 709 s longer. The own
checks run one at a time beside the sign-off run and took 64 minutes
against its 41, so they set the length of that step. Their last 20
minutes shared the machine with two further sign-off runs (section 7),
and the rtl check on the synthesized netlist took 1,099 s against 838 s
in run8. Running the own checks in two lanes would bring the step to the
sign-off run's length; it has not been tried.

9 Pictures
==========

``make layout-picture PICTURE_ODB=<run9 build folder>/final.odb
LAYOUT_PICTURE=runs/layout_run9`` drew runs/layout_run9_floorplan.png
(cells by unit, macros and the register-file region) and
runs/layout_run9_routed.png (wires on M2 to M7) in 56 s.
