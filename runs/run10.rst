.. ------------------------------------------------------------------
.. run10.rst
.. Clean-checkout make signoff of release 1.1, one uninterrupted pass
.. ------------------------------------------------------------------

==============================================
run10: release 1.1 in one pass under 4 hours
==============================================

1 Run
=====

run10 is ``make signoff SIGNOFF_RECORD=1`` from a fresh clone of main at
commit 27ba1f3, at 12 threads, with an empty build folder under
/var/cache, started at 16:19:00 and ended at 19:44:28 (12,328 s). It is
one uninterrupted pass: no stage was kept from an earlier run. The
design, constraints, outline, pins and flow stages are those of run9
(commit 1510305); commit 27ba1f3 changes only how the views and the own
checks are scheduled (section 6), which gives the same files.

run9 missed release 1.1's own target of 4 hours by 28 s and was not one
pass (runs/run9.rst, sections 1 and 8). run10 is the record of release
1.1 that meets every target of the release.

2 Stages
========

The stage times and figures are given below beside run9's (placement
estimates up to ``cts``, the fitted global-route estimate for ``grt``,
extraction from ``route`` on). Every figure up to global routing equals
run9's, and so do the tree stage's macro log lines, its hold repair
(1,096 buffers for 1,077 endpoints) and global routing's (72 buffers
for 74 endpoints). Detailed routing differs in a few wires, and the
routed database then read +16.7 ps at SS against +13.5 ps.

=============  ==========  ==========  ==========  ==========  ==========  =========
Stage          run9 time   run10 time  Setup SS    Setup FF    Hold FF     Cells
=============  ==========  ==========  ==========  ==========  ==========  =========
synth          185 s       239 s       n/a         n/a         n/a         108,752
floorplan to   156 s       197 s       n/a         n/a         n/a
scan
global_place   105 s       128 s       n/a         n/a         n/a
legal          165 s       197 s       n/a         n/a         n/a
placed         314 s       369 s       -3.0 ps     +206.6 ps   -3.2 ps     109,679
cts            983 s       1,216 s     +9.3 ps     +165.9 ps   +8.5 ps     112,086
grt            2,965 s     3,215 s     +13.0 ps    +170.5 ps   +0.6 ps     114,089
route          3,523 s     3,074 s     +16.7 ps    +177.7 ps   +3.5 ps     114,089
eco            517 s       463 s       +26.2 ps    +177.7 ps   +3.5 ps     114,089
final          632 s       505 s
gds            48 s        37 s
Stages         9,593 s     9,646 s
=============  ==========  ==========  ==========  ==========  ==========  =========

The stages up to global routing ran 8 to 29% longer than in run9, 11
minutes in all, with the same logs figure for figure. Beside synthesis
ran a signoff rtl check on one core and two single-thread timing
sessions (sections 7 and 8); the later stages had the machine to
themselves. Global routing's own step (396 s against 383 s) did not slow
down, and detailed routing (5 passes, 41 minutes of routing), the ECO
and fill took 11 minutes less than in run9. The stages' sum is 53 s over
run9's.

The ECO found 6 slew and capacitance misses and one path under its 20 ps
setup margin; 15 cells of that path and 2 drivers went to their SLVT
twins, wiring unchanged::

    before ECO slow: setup 16.7 ps (TNS 0.0), hold 9.6 ps (TNS 0.0)
    before ECO fast: setup 177.7 ps (TNS 0.0), hold 3.5 ps (TNS 0.0)
    eco: Vt pass 1: 15 cells to SLVT, setup 26.2 ps
    eco: 17 cells swapped to another Vt, wiring unchanged
    eco: closed by Vt swaps

3 Sign-off
==========

``signoff run`` in ``make signoff`` (``--record``, 11 cores, 38 minutes)
ended ``SIGNOFF OPEN``: 27 checks pass, rtl is open under its ``tool:``
row, and the record check wrote run10's figures to runs/signoff.csv
without comparing them. The figures are given below beside run9's:

=====================================  ====================  ====================
Figure                                 run9                  run10
=====================================  ====================  ====================
Setup SS, TT, FF (func)                +28.2, +132.6,        +26.2, +131.7,
                                       +176.6 ps             +176.3 ps
Hold SS, TT, FF (func and shift)       +9.6, +9.7, +2.4 ps   +9.8, +9.5, +3.5 ps
Slew over 320 ps                       none; worst 311.8 ps  none; worst 319.1 ps
Capacitance                            worst 15.8 fF         worst 15.6 fF
Static IR, VDD and VSS                 0.72%, 1.30%          0.72%, 1.30%
Power (estimate)                       57.90 mW              57.90 mW
Port-register skew, clk, SS            27.1 ps               26.7 ps
Clock-pin slew at TT                   48.8 ps               49.0 ps
DRC, routing, LVS                      pass                  pass
Cells, core utilization                114,089, 56.6%        114,089, 56.6%
=====================================  ====================  ====================

The worst paths of run10 are the register-file read that the ECO lifted
to its margin, and the same scan link at FF as in run9::

    setup/func/SS   0.026236 ns, u_adapt_sequencer/lane0_entry_b[2]$_SDFFCE_PN1P_/QN
                    to gen_lane[0].u_lane/operand_b[28]$_DFF_P_/D
    hold/func/FF    0.003549 ns, u_lane_regfile/gen_entry[5].value[19]$_DFFE_PP_/QN
                    to gen_lane[1].u_lane/operand_a[4]$_DFF_P_/SI
    hold/func/SS    0.009816 ns, scan_in[3] to u_fb_farrow_i/c1_filter[8]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst u_lane_regfile/_17090_/A 0.3191 ns (at most 0.32)
    drop/VSS        1.2994 % (at most 3), 9.1 mV at u_capture/u_ref0/u_macro (10.52, 122.232)

The worst slew, 319.1 ps at SS, is 0.9 ps under the limit on an input
of the register file's read logic; run9's worst pin read 311.8 ps. The
rtl check reports 519 of 11,418 registers, as in run9, and stays a
``tool:`` row (section 7).

4 Own checks
============

The own checks ran in two lanes beside the sign-off run on run10's final
database with its SPEF, and every one passed:

=====================================  ===================================
Check                                  Result
=====================================  ===================================
scan shift, 9 chains                   pass: the chain view equals the 9
                                       chains of the netlist (1,261 x 8,
                                       1,052), every chain shifts (254 s);
                                       the negative run fails
clock tree report                      pass: clk skew 52.9 ps SS, 33.0 ps
                                       FF, limit 60 ps (negative run fails)
utilization                            pass: region 0.610, core 56.6%,
                                       die 1.5:1 (negative run fails)
register-file read and write cycles    pass: +26.2 ps SS, +417.4 ps FF,
                                       SLVT 2.9% (negative run fails)
X check                                pass (negative run fails)
views read-back                        pass: setup and hold arcs within
                                       0.00 ps, clock to output within
                                       0.56 ps at SS, TT and FF (negative
                                       run fails)
rtl on the synthesized netlist         pass: 7 of 7 items, 1,068 s
hold-buffer classes                    pass: 1,168 hold buffers, by class
                                       309 scan-in only, 32 scan-in among
                                       others, 212 macro, 54 flop data,
                                       561 gate input, as in run9 (negative
                                       run fails)
=====================================  ===================================

The same-leaf scan links are 9,937 of 11,140, none with a hold buffer;
336 of the 1,194 links between leaves carry one.

5 Targets of release 1.1
========================

=====================================  ============  ============  ============
Target                                 run8 (1.0)    run10 (1.1)   Met
=====================================  ============  ============  ============
Hold buffers, at most 2,500            6,004         1,168         yes
Placed cells, below 1.0                118,713       114,089       yes
Power, below 1.0 (estimate)            58.05 mW      57.90 mW      yes
Hold, at least +2 ps                   +2.7 ps       +3.5 ps (FF)  yes
Setup SS, at least +20 ps              +36.4 ps      +26.2 ps      yes
No pin over the slew limit             317.7 ps      319.1 ps      yes
Checks that passed in 1.0              28 and own    28 (section   yes
                                       scripts       7) and own
                                                     scripts
``make signoff``, under 4 hours        3.4 h         3.42 h        yes
                                                     (12,328 s)
=====================================  ============  ============  ============

6 Time
======

=====================================  ============  ============
Step                                   run9          run10
=====================================  ============  ============
Stages, synthesis to GDS               9,593 s       9,646 s
Views                                  17 min        6.4 min
Sign-off run and own checks            64 min        38.3 min
                                       (sign-off     (sign-off
                                       41 min)       38 min)
In all                                 14,428 s      12,328 s
                                       (4.01 h)      (3.42 h)
=====================================  ============  ============

Two changes of commit 27ba1f3 took 36 minutes off the steps after the
stages, and neither changes a file that the run hands over:

- ``make views`` runs the three corner sessions and the scan-chain
  session side by side on 3 threads each, then the two mode sessions,
  which read the slow corner's SPEF. On run9's final database the views
  took 7.5 minutes against 17, and every view was equal byte for byte
  to run9's but for the date line of the SPEF.
- ``scripts/signoff_all.sh`` runs the own checks in two lanes beside the
  sign-off run, each check's verdict in a file of its own. In run10 the
  first lane (rtl on the synthesized netlist, on 2 cores, then scan
  shift, utilization and hold buffers) took 28 minutes, the second
  (clock tree, register-file slack, X check, views read-back) 35, and
  the sign-off run 38, which now sets the step's length.

The stages up to global routing ran 11 minutes longer than in run9
(section 2), and the later stages 11 minutes shorter. The same commit
can therefore take some minutes more or less from one clean checkout to
the next.

7 Verdicts and the rtl row
==========================

With the pending list of the run, ``signoff run`` ran twice more on
run10's final database, side by side on 6 cores each (43 minutes):

=====================================  ===================================
Run                                    Verdict
=====================================  ===================================
``signoff run``                        ``SIGNOFF OPEN``: 28 passed; open:
                                       rtl; record passed (22 of 22
                                       figures equal to run10's row)
``signoff run --release``              ``SIGNOFF FAIL``: 28 passed;
                                       failed: rtl, since the release bars
                                       fail an open item
=====================================  ===================================

These are release 1.0's verdicts, so release 1.1 stands on run10 with
every check but rtl passing and rtl open only under its ``tool:`` row.
The block is not signed off.

``signoff 1.6d`` is the version installed. Its rtl check ran once more
on run9's final netlist (``--only rtl``, 3 cores, 697 s) and reported
the same 519 of 11,418 registers, with 46 RTL and 40 final-netlist
registers without a partner, so the row stays a ``tool:`` row. On the
synthesized netlist the same check passes (section 4), and equiv proves
the final netlist equal to the synthesized one.

8 Output setup of env_data
==========================

run9 left the cause open of the fall in output setup of ``env_data`` at
SS from +99.2 ps (run8) to +53.8 ps (runs/run9.rst, section 4); run10
reads +52.3 ps. A session with the slow libraries alone, the func
constraints and each run's final SPEF gave the worst ``env_data`` path
of run8 and run9 (``report_checks -format full_clock_expanded``). The
launching clock arrives at the output register at 319.9 ps in run8 and
318.6 ps in run9, so the tree is not the cause. That session reads +98.3 and +58.9 ps on
the worst bit, against signoff's +99.2 and +53.8 ps. The data path is::

    run8  QN 61.3 ps (0.9 fF, 1 load)  BUFx2 27.3  BUFx2 24.8  INVx1 29.1  BUFx2 57.3  -> 520.9 ps
    run9  QN 67.1 ps (1.7 fF, 2 loads) HB4xp67 82.1            INVx1 37.1  BUFx2 60.2  -> 566.3 ps

In run9 the register's ``QN`` drives two loads (1.7 fF) where run8's
drove one (0.9 fF): the next flop of its chain, ``env_data[5]`` on the
same leaf (run9's scan view), hangs on it directly, which adds 5.8 ps.
Hold repair, free since run9 to use the HB delay cells, put one HB4xp67
on the path to the port where run8 had two BUFx2, for the hold budget of
the output (doc/integration.rst, section 6). At SS the delay cell takes
82.1 ps against the two buffers' 52.1 ps, and its slower edge costs the
inverter and the output buffer 10.9 ps more. The 52.3 ps left are above
the block's 20 ps target, so the path is left as it is.

9 Pictures
==========

``make layout-picture PICTURE_ODB=<run10 build folder>/final.odb
LAYOUT_PICTURE=runs/layout_run10`` drew runs/layout_run10_floorplan.png
and runs/layout_run10_routed.png in 53 s, at 2 threads.
