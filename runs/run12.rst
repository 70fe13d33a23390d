.. ------------------------------------------------------------------
.. run12.rst
.. Release 1.2: clock gates on the macros and the register file
.. ------------------------------------------------------------------

=====================================================
run12: clock gates on what idles (release 1.2)
=====================================================

1 Run
=====

run12 is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit
8424366 at 12 threads, from an empty build folder (04:46:12 to
10:05:40, 19,168 s). It builds the RTL of commit 3c64894, which
gates the clocks of the seven macros and of the 32 register-file
entries, with the tree stage of commit 8424366.

2 Where the power went
======================

The power of release 1.1 was measured on run11's sign-off run before the
change (``scripts/power_groups.py`` on its ``power/instances.tsv`` and
final netlist, ``scripts/macro_duty.sh f653b5f`` for the workload's
duty). The instance table sums to 40.90 mW, and the configuration adds
17 mW of the specification's macro estimate, for 57.90 mW. Every macro
figure rests on the typical-only fakeram views and is an estimate.

=========================================  ==========
Group (run11)                              Power (mW)
=========================================  ==========
Seven macros, views (7 x 2.99)             20.93
Clock tree of clk, 1,167 cells             6.19
Clock gates on clk, 9 ICGx1                0.005
Clock tree of ring_clk, 108 cells          0.09
Flip-flops, 11,140 SDFHx1                  8.90
Combinational cells                        4.79
Specification macro estimate               17.00
Total                                      57.90
=========================================  ==========

Both fakeram views give the clock pin 1.345 pJ on each edge, so each
macro draws 2.859 mW of clock-pin energy at 941 ps and 0.129 mW of
leakage, whatever its traffic. The workload selects the macros rarely,
as the following table shows with the gate-open duty of the gated
design (RTL of commit 3c64894, same workload, 146,041 cycles).

=========  ===========  ==========  ===========  ==========  ==========
Macro      run11 (mW)   ce cycles   ce duty      Gate open   Predicted
                                                 cycles      (mW)
=========  ===========  ==========  ===========  ==========  ==========
REF0       2.991        840         0.575%       840         0.148
REF1       2.990        769         0.527%       769         0.147
FB0        2.990        841         0.576%       1,167       0.148
FB1        2.992        770         0.527%       1,026       0.148
ENVCAP     2.992        807         0.553%       881         0.149
TABLE_A    2.988        3,712       2.542%       3,968       0.202
TABLE_B    2.989        12,320      8.436%       12,595      0.371
=========  ===========  ==========  ===========  ==========  ==========

The prediction scales each macro's clock-pin energy by its ce duty. By
unit, the register file draws 2.10 mW (1.32 mW in its 1,024 flip-flops,
0.70 mW in its own leaf buffers), while no entry is written in more than
1.6% of the cycles and most in under 0.3%. Gating each entry on its
write hit is predicted to save 1.31 mW of flip-flop power, well over the
0.3 mW that a further gate must save. The capture, sample_fetch and
lane gates already exist, and no other unit idles for most of the
workload with its flops ungated. The prediction for the whole block is
38.3 mW with the macro gates and 37.0 mW with the register-file gates as
well, leaving out the gates' own power and the rebuilt leaves.

3 Cause and fix
===============

The seven macros were clocked on every cycle (section 2), so their
clock-pin energy was spent on idle cycles. The register file clocked its
1,024 flip-flops on every cycle as well, holding their values through
multiplexers.

The RTL change (commit 3c64894, runs/rtl_freeze.rst, section 6):

- Each macro wrapper holds a ``clock_gate``. Its enable is formed from
  registers only and covers every cycle in which ``ce_in`` can be high:
  the pending write request of the macro, sample_fetch's word requests
  that select it (``want_*`` and the request's macro bit, all from
  sample_fetch's registers), a ring capture read that selects it, and
  for the tables the magnitude stage's valid and set bit, a rewrite
  write and a table request. A rewrite or request opens both tables,
  since the shadow set flips with this cycle's swap. ``ce_in`` stays the
  exact select. Assertions ``ce_inside_gate`` and ``clock_known`` in the
  wrappers fail if ``ce_in`` is high with the enable low, or if the
  enable is unknown after reset.
- Each register-file entry has a gate enabled by its own write hit, with
  no reset term, and the assertion ``entry_kept`` fails if an entry
  changes on an edge without a write hit.

The tree stage (commit 8424366, ``flow/cts.tcl``):

- The macro gates are taken off ``clk`` while the tree is built, then
  placed beside the macro's clock pin, each driving the pin through the
  macro's own BUFx6f (``clock_macro_0`` to ``6``). A gate's tap on the
  ungated tree is chosen by trial: the taps within 100 um are ranked by
  their predicted arrival against the bounds, up to six are timed with
  placement parasitics, and the first that meets every bound is kept.
  When none does, the tap with the smallest total miss is kept and its
  miss is logged.
- The tree builder balances the gated subtrees against the register
  tree (it inserted 25 delay buffers, against 6 in run10), but left the
  register-file entries, each a gate and two buffer levels deep, 6 to
  35 ps late at FF and 7 to 51 ps late at SS. Gates whose registers are
  late by more than 10 ps at FF and 15 ps at SS now move up one level of
  the tree, to the input net of the buffer that feeds them; 59 moves in
  three passes brought every entry within 10 ps of the ungated mean, and
  the 10 buffers that were left without loads were removed::

      clock gate u_lane_regfile/gen_entry[10].u_clock_gate/u_icg: registers early by -3.5 ps (fast) and 3.5 ps (slow) against the ungated mean
      clock tree: 0 delay buffers ahead of clock gates, 59 gate moves up a level
      clock tree: 10 tree buffers left without loads removed

The two trials before this run are given below, both on the placement
of commit 3c64894 (identical to run12's placement, stage by stage).

- With ``-no_insertion_delay`` the tree builder treats a gate as a plain
  sink, and the gated registers came out up to 137 ps late at SS (the
  register-file entries 118 to 127 ps); the trial was stopped.
- With the builder's default and a reach of 60 um, five macros met every
  bound and ENVCAP and REF1 found no tap early enough at FF, so run12
  reaches 100 um. In run12 the further taps did not help (section 4).

4 Tree stage
============

The tree stage's figures for each macro, with placement parasitics, are
given below. The FF arrival is compared with the mean launch of the
macro's write data, and release 1.1's figure is that of run10's tree.
The SS figures are setup slacks into the macro's inputs and out of its
read port, the FF figure read-port hold, and the gate figures the
clock-gating setup and hold of its enable.

=======  ==============  ======  ============  ======  ======  ======  ======  ======  ======  ========
Macro    Tap             FF      To launch,    SS      Setup   Read    Read    Gate    Gate    Pin slew
                         clock   FF: run12,    clock   in,     setup,  hold,   setup,  hold,   SS, FF
                         (ps)    release 1.1   (ps)    SS      SS      FF      SS      FF      (ps)
=======  ==============  ======  ============  ======  ======  ======  ======  ======  ======  ========
ENVCAP   leaf_163        307.9   +25.6, +14.0  500.7   +43.9   +131.3  +315.2  +313.3  +113.3  46.1, 24.4
FB0      3_2_0           259.5   -8.6, -9.1    419.0   +66.1   +83.4   +340.2  +314.0  +116.7  47.3, 25.6
FB1      3_3_0           256.8   -11.3, -6.7   416.4   +65.9   +206.1  +253.9  +369.8  +121.3  46.1, 24.4
REF0     5_0_0           290.8   +23.5, +22.8  469.3   +29.9   +67.4   +342.4  +297.1  +115.2  47.3, 25.5
REF1     3_0_0           264.0   -3.2, -6.7    425.3   +26.9   +122.4  +320.4  +282.9  +145.1  46.1, 24.3
TABLE_A  3_6_0           256.4   -5.8, -6.9    416.1   +187.9  +453.8  +186.1  +455.4  +111.9  47.2, 25.5
TABLE_B  3_6_0           256.0   -6.9, -7.3    417.1   +182.7  +471.1  +178.5  +472.3  +108.0  46.2, 24.4
=======  ==============  ======  ============  ======  ======  ======  ======  ======  ======  ========

The gate and its buffer take 35.6 to 36.1 ps at FF and 67.8 to 69.3 ps
at SS. Every macro keeps its SS setup, read setup and FF read-hold
bounds, and every gate enable has at least 282.9 ps of setup at SS and
108.0 ps of hold at FF. FB1 alone meets the FF bound. Five macros miss
it by 0.4 to 3.5 ps, since a gate on a net shared with another macro's
gate (TABLE_A and TABLE_B on ``clknet_3_6_0``) or a nearby tap comes out
a picosecond or two later than its trial, and ENVCAP misses it by
11.6 ps: no net of the tree within 100 um of its clock pin is earlier
than its own leaf, the same leaf as in release 1.1. The rule that a tap
failing a bound is not taken was not met as written; the flow kept the
tap with the smallest miss, because the alternative, the nearest leaf,
is later still at FF. The hold that these misses cost is repaired by
hold buffers on the write-data pins (section 5). The tree stage timed 41
taps, which made it the stage's longest part (section 9).

The clock-pin slew at the macros is 46.1 to 47.3 ps at SS, against the
60 ps limit that signoff's clocks check applies at TT.

5 Stages
========

The figures are the stage's own (placement estimates up to ``cts``, the
fitted global-route estimate for ``grt``, extraction from ``route`` on).
run12's placement equals that of the trial at commit 3c64894 metric for
metric.

=============  ==========  ==========  ==========  ==========  ==========  =========  =========
Stage          run10 time  run12 time  Setup SS    Setup FF    Hold FF     Cells      run10
                                                                                      cells
=============  ==========  ==========  ==========  ==========  ==========  =========  =========
synth          239 s       324 s                                           106,727    108,752
floorplan to   891 s       1,171 s     -4.9 ps     +201.3 ps   -3.1 ps     107,504    109,679
placed
cts            1,216 s     4,275 s     +9.3 ps     +165.9 ps   +9.9 ps     110,225    112,086
grt            3,215 s     3,547 s     +11.5 ps    +144.5 ps   +12.0 ps    111,259    114,089
route          3,074 s     4,565 s     +18.6 ps    +151.8 ps   -12.6 ps    111,259    114,089
eco            463 s       594 s       +39.3 ps    +165.4 ps   -10.5 ps    111,259    114,090
final          505 s       730 s
gds            37 s        65 s
=============  ==========  ==========  ==========  ==========  ==========  =========  =========

Hold repair at the tree found 1,233 endpoints, with a TNS of -14.80 ns
and a worst of -91.7 ps on ENVCAP's write data (run10: 1,077 endpoints,
-10.41 ns, -74.2 ps), and inserted 1,273 buffers (run10: 1,096).
Global route inserted 97 more (run10: 72) and found no overflow. Setup
at global route is +11.5 ps at SS (run10: +13.0 ps). The stages up to
placement ran beside a CI run on three threads, which explains most of
their extra 365 s.

Detailed routing ended with no violation, but the extracted hold is
negative at both corners: -21.6 ps at SS and -12.6 ps at FF (TNS
-74.9 ps at FF), where global route read +14.1 and +12.0 ps. The ECO
moves cells between Vt and adds no buffer, so it took setup from +18.6
to +39.3 ps at SS with four SLVT cells and five leaf clock buffers to
SLVT for hold, and left misses at both corners::

    before ECO slow: setup 18.6 ps (TNS 0.0), hold -21.6 ps (TNS -21.6)
    before ECO fast: setup 151.8 ps (TNS 0.0), hold -12.6 ps (TNS -74.9)
    eco: hold leaf to SLVT: clkbuf_leaf_377_clk_regs (u_env_magnitude/out_mag[0]$_SDFF_PP1_/SI): endpoint hold -21.6 to -14.9 ps, worst hold -21.6 to -14.9 ps, setup 39.3 to 39.3 ps
    eco: hold leaf to SLVT: clock_macro_0 (u_capture/u_envcap/u_macro/wd_in[13]): endpoint hold -12.6 to -10.5 ps, worst hold -14.9 to -14.9 ps, setup 39.3 to 39.3 ps
    after Vt swaps slow: setup 39.3 ps (TNS 0.0), hold -14.9 ps (TNS -14.9)
    after Vt swaps fast: setup 165.4 ps (TNS 0.0), hold -10.5 ps (TNS -52.3)
    eco: misses remain after Vt swaps (setup margin 20.0 ps, hold margin 6.0 ps)

The two worst paths, timed on the ECO's database with its extraction
(one session on two threads), show two causes:

- **SS, -14.9 ps, ``scan_in[3]`` to the scan input of
  ``u_env_magnitude/out_mag[0]``.** The input budget counts from the
  register nearest the mean arrival, here a register-file entry flop at
  321.3 ps, while this port register's leaf (``clkbuf_leaf_377``) is at
  372.8 ps. The tree builder balanced the register tree against the
  register-file gates, each a gate and two buffer levels deep, by five
  delay buffers in the register trunk (``delaybuf_20`` to ``24``) and a
  chain of six ahead of the gates. The tree stage then moved the gates up
  to match the ungated mean, and the delay buffers stayed, so the trunk
  is longer than release 1.1's (mean 297 ps at SS) and the spread of its
  leaves wider.
- **FF, -10.5 ps, ENVCAP's write data.** ENVCAP's clock comes from its
  own leaf through the gate and buffer at 283.7 ps, 77.2 ps after the
  envelope packing register that launches its data (206.5 ps), which
  sits behind the envelope gate on an early branch of the gate tree.
  No tap within 100 um was early enough (section 4), and hold repair's
  buffers, sized with the global-route estimate, came out about 22 ps
  short once routed.

Both are tree-structure causes, and the ECO, which changes no wiring,
could not take them out.

6 Sign-off
==========

``signoff run`` in ``make signoff`` (``--record``, 11 cores) ended
``SIGNOFF FAIL``: slack fails on hold alone, rtl is open under its
``tool:`` row as in every run since run6, and every other check passes,
equiv and gatesim among them with the gated netlist::

    FAIL  slack        30 of 36 items passed, 1727 s
        fail hold/func/SS: -0.012941 ns (at least 0), scan_in[3] to u_env_magnitude/out_mag[0]$_SDFF_PP1_/SI; 1 of 23084 endpoints miss, by 0.01294 ns in all
        fail hold/func/TT: -0.005239 ns (at least 0), scan_in[3] to u_env_magnitude/out_mag[0]$_SDFF_PP1_/SI; 4 of 23084 endpoints miss, by 0.01006 ns in all
        fail hold/func/FF: -0.01055 ns (at least 0), u_capture/envelope_pack[13]$_DFF_P_/QN to u_capture/u_envcap/u_macro/wd_in[13]; 9 of 23084 endpoints miss, by 0.05017 ns in all
    OPEN  rtl          5 of 6 items passed, 2297 s

The shift mode misses the same three. The run wrote its figures to
``runs/signoff.csv`` in its clone (``record``: 20 figures written, not
compared); that copy is not committed, since run12 is not a release, so
main keeps run11's record.
The figures of run12 beside run10 and run11 are given below.

=====================================  ============  ============  ============
Figure                                 run10         run11         run12
=====================================  ============  ============  ============
Power, total (estimate)                57.90 mW      57.90 mW      35.70 mW
Macros, views (estimate)               20.93 mW      20.93 mW      1.33 mW
Clock network (clk, ring_clk, gates)   6.29 mW       6.29 mW       5.07 mW
Sequential cells                       8.89 mW       8.90 mW       7.58 mW
Combinational cells                    4.79 mW       4.79 mW       4.72 mW
Register file (unit)                   2.10 mW       2.10 mW       0.22 mW
Setup at SS                            +26.2 ps      +28.6 ps      +41.9 ps
Hold at SS, TT, FF                     +9.8, +9.5,   +6.2, +9.9,   -12.9, -5.2,
                                       +3.5 ps       +6.4 ps       -10.6 ps
Clock-gating setup, hold (worst)       positive      positive      +155.2 ps,
                                                                   +103.4 ps
Worst slew                             319.1 ps      308.9 ps      294.2 ps
Clock-pin slew at TT                   49.0 ps       48.8 ps       30.8 ps
Port-register skew at SS               26.7 ps       27.4 ps       20.3 ps
clk skew over registers, SS and FF     52.9, 33.0    52.9, 33.2    49.0, 33.0
clk insertion, mean at SS and FF       297.1, 190.1  as run10      351.6, 224.1
Static drop, VDD and VSS               0.72, 1.30%   0.72, 1.30%   0.45, 0.93%
Placed cells                           114,089       114,090       111,259
Hold buffers                           1,168         1,169         1,370
=====================================  ============  ============  ============

The power of each macro's view in run12 is 0.145 to 0.153 mW for the
capture macros, 0.207 mW for TABLE_A and 0.376 mW for TABLE_B, against
2.99 mW each in run11, close to the prediction of section 2 (38.3 mW
with the macro gates alone, 37.0 mW with the register file). The block
comes out 1.3 mW under that prediction, mostly from the clock tree
(4.94 mW on clk against 6.19 mW), since the register file's 1,024
flip-flops and their leaves now switch only on a write. The clock-gating
figures are the worst slack at an ICG enable over all 48 gates, read from
the sign-off run's endpoint slacks (``timing/MODE/CORNER/sta.tsv``): at
SS, TT and FF setup is +155.2, +377.0 and +502.3 ps in func, and hold
+203.0, +141.8 and +103.4 ps in both modes.

The worst slew is 294.2 ps at SS on ``u_lane_regfile/_16642_/B1``, so no
pin is over the flow's 304 ps, and finding 16 needs no listed pin in
this run. The register-file nets that run11 had at 308.9 ps are gone
with the entries' hold multiplexers.

7 Own checks
============

The project's own checks in ``make signoff`` all passed, each negative
run failing as it should. The register-file figure is +63.1 ps at SS
(run11: +28.6 ps) and +404.5 ps at FF, on a read from the sequencer's
entry register into a lane operand; the write into storage has
+245.5 ps at SS now that the entries have no hold multiplexer. The
hold buffers by class are given below.

=====================================  ============  ============
Class                                  run10         run12
=====================================  ============  ============
Scan input only                        309           380
Scan input among others                32            33
Macro write data                       212           228
Flop data                              54            64
Gate input                             561           665
Total                                  1,168         1,370
=====================================  ============  ============

The X check passes with the gated macros, and its new damage (no reset
on ``ring_read_valid``) fails with ``clock_known`` firing. The scan
shift check passes on all nine chains. SLVT holds 3,007 of 111,259
cells (2.7%).

8 Targets of release 1.2
========================

The targets of release 1.2 against run12 are given below. A target that
three well-founded attempts have missed stays open with its best figure;
hold and the run time have had one attempt each.

=====================================  ====================  ====================  ======
Target                                 Limit                 run12                 Met
=====================================  ====================  ====================  ======
Sign-off power (estimate)              at most 43.0 mW       35.70 mW              yes
Setup at SS                            at least +20 ps       +41.9 ps              yes
Hold, SS, TT and FF, both modes        at least +6 ps        -12.9, -5.2, -10.6    no
                                                             ps
Clock-gating setup and hold            positive              +155.2, +103.4 ps     yes
Worst slew                             under 320 ps          294.2 ps              yes
Hold buffers                           at most 1,500         1,370                 yes
Placed cells                           at most 115,000       111,259               yes
Static drop below release 1.1          VDD 0.72%, VSS 1.30%  0.45, 0.93%               yes
Checks of release 1.1                  all pass              slack fails           no
make signoff, clean checkout           under 4 hours         5.32 h (19,168 s)             no
=====================================  ====================  ====================  ======

The tree stage's FF bound (finding 14) is missed on six macros (section
4), and the rule that a failing tap is not taken was not followed as
written.

9 Time
======

The stage times are in section 5. The tree stage took 4,275 s against
run10's 1,216 s: each of the 41 timed taps updated the placement
parasitics and timing of the whole block, about 70 s each on one
thread. Detailed routing took 4,565 s against 3,074 s, with more
repair iterations (28,601 violations after the first). The stages up
to placement ran beside a CI run and took 365 s more than run10's. The
views took about 8 minutes and the sign-off step, with the own checks
beside it, 55 minutes (09:10 to 10:05), of which the routing check took
3,313 s.

The fix for the time is in the tree stage: the trial taps can be timed
with incremental parasitics on the changed nets, or fewer trials run
once the ranking accounts for taps that share a net.
