.. ------------------------------------------------------------------
.. run17.rst
.. Layout and sign-off with the tree-stage mend of 74cc3bd
.. ------------------------------------------------------------------

==========================================================================================
run17: tree-stage mend from a clean checkout, SIGNOFF OPEN, clk skew 59.3 ps at SS
==========================================================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=1 THREADS=12`` in a fresh clone of commit
e16a236 (the RTL of run16, 9b26095, with the tree stage of 74cc3bd), from
an empty build folder, with an empty HOME, 16:49:57 to 21:21:09 (16,272 s,
4.52 h). Beside it ran, at 3 threads, the trial global route and the
second tree-stage trial of runs/clock_skew_trace.rst (sections 5 and 6),
from the tree stage to the end of the ECO. The sign-off step ended::

    figures: ... power_mw=35.681 period_ns=0.941 setup_slack_ns=0.024526 hold_slack_ns=0.004737 ...
    SIGNOFF OPEN texel_eta (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote its figures to ``runs/signoff.csv``, which is committed
with this record, and ``make record-run`` added ``run17_final`` to
``runs/runs.csv``. Every own check and its negative run passed, among
them ``clock-tree-report``.

2 Stages
========

=============  ==========  ==========  ==========  ==========  ==========  =========
Stage          run16 time  run17 time  Setup SS    Setup FF    Hold FF     Cells
=============  ==========  ==========  ==========  ==========  ==========  =========
synth          259 s       274 s                                           107,048
floorplan to   682 s       1,197 s     -3.9 ps     +209.6 ps   -4.1 ps     107,943
placed
cts            1,145 s     1,669 s     +9.4 ps     +156.6 ps   +10.5 ps    110,701
grt            2,707 s     3,563 s     +7.7 ps     +146.6 ps   +12.0 ps    111,756
route          5,013 s     3,883 s
eco            2,959 s     2,440 s
final          409 s       425 s       +26.4 ps    +157.6 ps   +4.7 ps     111,762
gds            30 s        32 s
=============  ==========  ==========  ==========  ==========  ==========  =========

The placed database is byte for byte the one that the tree-stage trial
of runs/clock_skew_trace.rst (section 4) started from, and the tree stage
took the same steps. The stages from the floorplan to the ECO shared the
machine with the trials of section 1, which accounts for part of their
times; no stage time here is a clean figure. Detailed routing began at
27,990 violations and ended at 0.

3 ECO
=====

The extraction of the routed database read 9 slew and capacitance
misses; two drivers went to SLVT. Three leaf clock buffers went to SLVT
for hold (``clock_macro_0``, ``clkbuf_leaf_63_clk_regs`` and
``clkbuf_leaf_35_gen_lane[2].u_lane/lane_clk``). The hold round then
found six endpoints under the 6.5 ps margin on the extraction, all
above it on the global-route estimate, and put a delay cell at each::

    eco: u_capture/u_envcap/u_macro/wd_in[36] holds -1.63 ps extracted and 10.67 ps on the estimate
    eco: u_capture/u_envcap/u_macro/wd_in[12] holds -0.32 ps extracted and 12.92 ps on the estimate
    eco: u_capture/u_envcap/u_macro/wd_in[3] holds 1.05 ps extracted and 17.75 ps on the estimate
    eco: u_capture/u_envcap/u_macro/wd_in[13] holds 1.79 ps extracted and 10.06 ps on the estimate
    eco: u_capture/u_envcap/u_macro/wd_in[15] holds 5.38 ps extracted and 9.22 ps on the estimate
    eco: fb_valid_q$_SDFF_PN0_/D holds 5.67 ps extracted and 12.88 ps on the estimate
    eco: attempt 1 took 1966 s

4 Sign-off figures
==================

=====================================  ============  ============
Figure                                 run16         run17
=====================================  ============  ============
Setup at SS, TT, FF                    +25.9,        +24.5,
                                       +113.7,       +112.1,
                                       +160.3 ps     +156.3 ps
Hold at SS, TT, FF, both modes         +19.8,        +27.2,
                                       +14.1,        +17.7,
                                       +6.58 ps      +4.74 ps
Power (estimate)                       35.69 mW      35.68 mW
Worst slew                             289.6 ps      298.6 ps
Clock-pin slew at TT                   33.8 ps       27.1 ps
Static drop, VDD and VSS (estimate)    0.44, 0.94%   0.44, 0.94%
Placed cells                           111,797       111,762
Hold buffers                           1,490         1,411
SLVT share                             2.7%          2.6%
Register-file setup at SS, FF          +101.1,       +110.8,
                                       +457.4 ps     +476.6 ps
clk skew over registers, SS and FF     78.8, 47.8    59.3, 41.5
Coverage, lines and branches           99.60, 99.17  99.60, 99.17
Mutants                                29/30, 18/20  29/30, 18/20
rtl registers differing                518 of 11426  518 of 11426
=====================================  ============  ============

The clk skew over registers at SS runs from 289.4 ps (register-file
entry 30) to 348.7 ps (entry 8); at FF from 186.9 ps
(``u_capture/reference_pack``) to 228.4 ps (entry 8). The worst hold is
``u_capture/envelope_pack[5]`` to ``u_capture/u_envcap/u_macro/wd_in[5]``
at FF (+4.737 ps), a macro input whose timing rests on the typical-only
SRAM view (an estimate); the ECO's hold round read that pin over its
6.5 ps margin on the extraction and left it.

5 Open
======

- The clk skew at SS meets the 60 ps limit by 0.7 ps. Its ends are the
  register-file entry gates 30 and 8, whose arrivals move by up to 5 ps
  between global routes of the same placement
  (runs/clock_skew_trace.rst, section 5).
- Hold at FF is +4.74 ps, under release 1.2's 6 ps target (run16:
  +6.58 ps, run14: +4.97 ps); the limit of 0 is met.
- The run took 4.52 h, over release 1.2's 4-hour target, with the trials
  beside it.
- rtl stays open under its ``tool:`` row (518 of 11,426 registers).
