.. ------------------------------------------------------------------
.. run16.rst
.. Layout and sign-off of the request-rule RTL from a clean checkout
.. ------------------------------------------------------------------

==========================================================================================
run16: request-rule RTL from a clean checkout, SIGNOFF OPEN, clk skew over the own limit
==========================================================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=1 THREADS=12`` in a fresh clone of commit
9b26095 (the request-rule and status-crossing RTL of 113e313 with the
sequencer change of 9b26095, the tree-stage fix of 6986dc9, and the flow
of b09fc1b with its extracted hold round), from an empty build folder,
with an empty HOME, 03:55:40 to 08:23:16 (16,056 s, 4.46 h). A CI run
at 3 threads ran beside its first 19 minutes (synthesis to the tree
stage), and nothing after that. A first start of the same run was stopped
in synthesis for the sequencer change and is not counted. The sign-off
step ended::

    figures: ... power_mw=35.685 period_ns=0.941 setup_slack_ns=0.025883 hold_slack_ns=0.00658 ...
    SIGNOFF OPEN texel_eta (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote its 20 figures to ``runs/signoff.csv``, which is
committed with this record. Of the own checks beside it, every one and
its negative run passed but ``clock-tree-report``, which fails on the
skew of ``clk`` at SS (section 5).

2 Stages
========

The stage times and the figures of each stage's report are given below
beside run14 (release 1.2).

=============  ==========  ==========  ==========  ==========  ==========  =========
Stage          run14 time  run16 time  Setup SS    Setup FF    Hold FF     Cells
=============  ==========  ==========  ==========  ==========  ==========  =========
synth          157 s       259 s                                           107,048
floorplan to   610 s       682 s       -3.9 ps     +209.6 ps   -4.1 ps     107,943
placed
cts            1,012 s     1,145 s     +9.4 ps     +156.3 ps   +10.5 ps    110,725
grt            1,676 s     2,707 s     +8.3 ps     +156.0 ps   +12.0 ps    111,793
route          2,840 s     5,013 s     +20.8 ps    +157.6 ps   -6.8 ps     111,793
eco            2,317 s     2,959 s     +20.7 ps    +157.6 ps   +6.6 ps     111,797
final          380 s       409 s
gds            31 s        30 s
=============  ==========  ==========  ==========  ==========  ==========  =========

Global routing's setup repair took 1,157 s (588 slew misses repaired, 158
buffers and 2,753 resized cells for setup), and detailed routing needed
five iterations from 27,972 violations in the first, 70 minutes in all,
against 47 minutes in run14. The netlist differs from run14's in the
request and capture control only, so the difference lies in placement
and routing of a changed netlist, not in the flow; it was not traced
further.

3 ECO
=====

The routed database read hold +16.8 ps at SS and -6.8 ps at FF, setup
+20.8 ps at SS, and 7 slew and capacitance misses. One driver and three
leaf clock buffers went to SLVT. The hold round of b09fc1b then found
three endpoints under the 6.5 ps margin on the extraction, two of which
the global-route estimate read over it, and put a delay cell at each of
those two; hold repair added the rest::

    eco: u_capture/u_envcap/u_macro/wd_in[12] holds -4.73 ps extracted and 7.51 ps on the estimate
    eco: fb_valid_q$_SDFF_PN0_/D holds 4.69 ps extracted and 12.90 ps on the estimate
    eco: 2 delay cells where the repair's estimate saw no miss
    eco: 4 new or resized cells from hold repair
    eco: attempt 1 took 2348 s
    routed ECO slow: setup 20.7 ps (TNS 0.0), hold 19.8 ps (TNS 0.0)
    routed ECO fast: setup 157.6 ps (TNS 0.0), hold 6.6 ps (TNS 0.0)

The ECO routed in one attempt, with no DRT-1231 stop, but that attempt
took 39 minutes for 14 nets of abutting cells.

4 Sign-off figures
==================

The figures of the sign-off run are given below beside run14.

=====================================  ============  ============
Figure                                 run14 (1.2)   run16
=====================================  ============  ============
Setup at SS, TT, FF                    +20.5,        +25.9,
                                       +109.2,       +113.7,
                                       +154.2 ps     +160.3 ps
Hold at SS, TT, FF, both modes         +19.7,        +19.8,
                                       +14.2,        +14.1,
                                       +4.97 ps      +6.58 ps
Power (estimate)                       35.70 mW      35.69 mW
Worst slew                             302.9 ps      289.6 ps
Clock-pin slew at TT                   32.7 ps       33.8 ps
Static drop, VDD and VSS (estimate)    0.45, 0.92%   0.44, 0.94%
Placed cells                           111,287       111,797
Hold buffers                           1,441         1,490
SLVT share                             2.7%          2.7%
Register-file setup at SS, FF          +45.3,        +101.1,
                                       +397.7 ps     +457.4 ps
clk skew over registers, SS and FF     48.9, 41.3    78.8, 47.8
Coverage, lines and branches           99.36, 98.89  99.60, 99.17
Mutants                                29/30, 18/20  29/30, 18/20
rtl registers differing                518 of 11427  518 of 11426
=====================================  ============  ============

The worst hold endpoint is the scan-in pin of
``u_lane_regfile/gen_entry[25].value[12]`` at FF (+6.580 ps), then
``u_fb_farrow_q/p2_filter[14]`` SI (+6.641 ps); the ECO's extracted hold
round raised the two pins that run14's kind of miss would have left
under the margin. Hold at FF meets release 1.2's +6 ps target for the
first time in a run from a clean checkout.

5 Open
======

- ``clock-tree-report`` fails: the skew of ``clk`` over its registers is
  78.8 ps at SS against the project's limit of 60 ps (47.8 ps at FF;
  run14: 48.9 ps). The latency at SS runs from 278.0 to 381.5 ps, macros
  included, against a mean of 318.8 ps. signoff's own clock check passes
  (clock-pin slew 33.8 ps, port skew within its budget). The cause was
  not traced in this session; the item stands in signoff/pending.
- The run took 4.46 h, over release 1.2's 4-hour target: global routing
  took 2,707 s, detailed routing 5,013 s and the ECO's single routing
  attempt 2,348 s, against 1,676, 2,840 and 1,323 s in run14.
- rtl stays open under its ``tool:`` row (518 of 11,426 registers).
