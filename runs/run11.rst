.. ------------------------------------------------------------------
.. run11.rst
.. Hand-off margins on release 1.1: hold 6 ps at every corner, slew
.. 5% under the limit, restarted from run10's tree database
.. ------------------------------------------------------------------

=====================================================
run11: hold and slew margins for the hand-off
=====================================================

1 Run
=====

run11 is ``make grt`` and then ``make signoff SIGNOFF_RECORD=1`` in a
fresh clone of main at 12 threads. Global routing ran at commit 1166016
(22:01:37 to 22:47:22, 2,745 s), the later stages and the sign-off step
at commit f653b5f (22:47:28 to 00:45:59, 7,111 s), which changes only
the ECO's scripts (``flow/eco.tcl``, ``flow/vt_swap.tcl``), so ``make``
kept the global-route database by its inputs' content. The build folder
was seeded with run10's outputs from synthesis to the clock tree, with
their content stamps; ``make`` kept each of them, since no input of
those stages changed (``flow/run_stage.py``). run11 is therefore not a
run from an empty build folder: its stages up to the tree are run10's
(runs/run10.rst), and global routing, detailed routing, the ECO, fill,
GDS, the views and the sign-off run are its own.

Release 1.1 stands on run10 and commit 27ba1f3. run11 changes no target
and no limit; it raises the margins that the block hands over, for the
reasons in section 2.

2 Cause and fix
===============

Three weaknesses of run10's hand-off, each left as open in its record:

- **Hold at FF, +3.5 ps.** Flat timing at a top level, with the block's
  netlist and parasitics, reads hold inside an ASAP7 block 4 to 6 ps
  worse than the block alone (``signoff help closing``), so +3.5 ps can
  become a miss at the top. The worst endpoint, the scan input of
  ``gen_lane[1].u_lane/operand_a[4]``, fed straight from the ``QN`` of
  ``u_lane_regfile/gen_entry[5].value[19]`` on a leaf 28 ps earlier,
  read at least +12.0 ps when global route's hold repair ended, +0.6 ps
  after the closing design repair and legalization that follow it, and
  +3.5 ps routed. In run10's tree database that ``QN`` drove the scan
  input, a NOR2x1 and an INVx1; in its global-route database the INVx1
  hangs behind a BUFx4f wire buffer (``u_lane_regfile/wire4051``), so
  the flop sees a lighter load and the link is faster. Since the
  endpoint read at least +12.0 ps when hold repair ended, the buffer
  came after it, from the closing design repair (the wire buffers are
  design repair's; which of the two design repairs inserted this one was
  not logged).
- **Slew at SS, 319.1 ps against 320.** The pin is an input of the
  register file's read logic, on ``u_lane_regfile/_09471_``: a NOR2x1
  drives five loads 32 um away. The placement estimate of grt.odb reads
  8.7 fF on the net and extraction 23.6 fF, since detailed routing takes
  it over M2 to M7 through the crowded region. The ECO swapped drivers to
  SLVT only for pins over the limit itself, so a few fF more in another
  routing of the same commit would have left a miss.
- **The ECO's hold swaps had never run.** ``swap_hold_leaves`` kept the
  path objects of ``find_timing_paths`` across a swap, which retimes the
  design. With a margin that run10's routed database did not meet, it
  stopped with a segmentation fault in ``sta::Path::vertex`` (trial on a
  copy of run10's route.odb). It also kept a swap only if the worst hold
  of the whole block rose, so it could mend only the worst endpoint in
  each round.

The fixes:

- ``flow/grt.tcl`` (commit 1166016): after the closing design repair and
  the driver buffers, endpoints under the 12 ps margin get a second hold
  repair on the final global-route parasitics, then incremental routing
  and legalization. In run11 it found the one endpoint and inserted one
  buffer::

      [INFO RSZ-0046] Found 1 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 1 hold buffers.
      grt: closing hold repair: worst hold 0.6 ps before, 12.0 ps after, 0 slew and capacitance misses done after 2534 s

- ``flow/eco.tcl`` (commits 1166016 and f653b5f): the ECO's hold margin
  is 6 ps (it was 2 ps) and its slew limit 304 ps, 5% under the kit's
  320 ps, in its own session only; the hand-off SDC and sign-off keep the
  kit's limit. The pins left over 304 ps after the swaps are listed.
- ``flow/vt_swap.tcl`` (commit f653b5f): ``swap_hold_leaves`` collects
  each endpoint and its leaf driver before any swap, and keeps a swap
  when the endpoint's own hold rises, the worst hold does not fall,
  setup stays at or above the lower of its value before and 20 ps, and
  no slew or capacitance miss appears.

The ECO on a copy of run10's routed database (trial, 3 threads) took FF
hold from +3.5 to +6.4 ps with four leaf buffers to SLVT, setup +26.2 ps
unchanged, and left two pins over 304 ps at SS, the worst at 306.7 ps,
whose drivers were SLVT already.

3 Stages
========

The figures are the stage's own (placement estimates up to ``cts``, the
fitted global-route estimate for ``grt``, extraction from ``route`` on).

=============  ==========  ==========  ==========  ==========  ==========  =========
Stage          run10 time  run11 time  Setup SS    Setup FF    Hold FF     Cells
=============  ==========  ==========  ==========  ==========  ==========  =========
synth to cts   2,346 s     kept        as run10    as run10    as run10    112,086
grt            3,215 s     2,742 s     +13.0 ps    +170.5 ps   +12.0 ps    114,090
route          3,074 s     2,970 s     +13.5 ps    +173.9 ps   +4.3 ps     114,090
eco            463 s       439 s       +28.6 ps    +173.9 ps   +6.4 ps     114,090
final          505 s       509 s
gds            37 s        38 s
=============  ==========  ==========  ==========  ==========  ==========  =========

run10's global-route database read +0.6 ps hold at FF, run11's +12.0 ps,
with one hold buffer more (114,090 cells). Setup at global route is the
same, +13.0 ps at SS.

The ECO found 28 pins over its 304 ps limit and one path under its 20 ps
setup margin; 15 cells of that path and 5 drivers went to their SLVT
twins, and two leaf clock buffers for hold::

    before ECO slow: setup 13.5 ps (TNS 0.0), hold 9.9 ps (TNS 0.0)
    before ECO fast: setup 173.9 ps (TNS 0.0), hold 4.3 ps (TNS 0.0)
    eco: Vt pass 1: 15 cells to SLVT, setup 28.6 ps
    eco: 5 drivers of slew or capacitance misses swapped to SLVT
    eco: hold leaf to SLVT: clkbuf_leaf_199_clk_regs (u_capture/u_envcap/u_macro/wd_in[9]): endpoint hold 4.3 to 7.1 ps, worst hold 4.3 to 5.4 ps, setup 28.6 to 28.6 ps
    eco: hold leaf to SLVT: clkbuf_leaf_3_clk_regs (u_fb_farrow_q/earlier_3[7]$_SDFFE_PN0P_/SI): endpoint hold 5.4 to 7.1 ps, worst hold 5.4 to 6.4 ps, setup 28.6 to 28.6 ps
    eco: 22 cells swapped to another Vt, wiring unchanged
    after Vt swaps slow: setup 28.6 ps (TNS 0.0), hold 9.9 ps (TNS 0.0)
    after Vt swaps fast: setup 173.9 ps (TNS 0.0), hold 6.4 ps (TNS 0.0)
    u_lane_regfile/_17621_/B1             304.00  308.89   -4.89 (VIOLATED)
    u_lane_regfile/_17669_/B1             304.00  308.42   -4.42 (VIOLATED)

The two pins left over 304 ps are 11 ps under the kit's limit; their
driver is SLVT already, so only a buffer, which needs routing again,
would take them lower. The ECO's closing line says so ("misses remain
after Vt swaps"), which is its report and not a stage failure.

4 Sign-off
==========

``signoff run`` in ``make signoff`` (``--record``, 11 cores, 45.8
minutes) ended ``SIGNOFF OPEN``: 27 checks pass, rtl is open under its
``tool:`` row, and the record check wrote run11's 20 figures to
runs/signoff.csv without comparing them. The figures are given below
beside run10's:

=====================================  ====================  ====================
Figure                                 run10                 run11
=====================================  ====================  ====================
Setup SS, TT, FF (func)                +26.2, +131.7,        +28.6, +126.6,
                                       +176.3 ps             +172.5 ps
Hold SS, TT, FF (func and shift)       +9.8, +9.5, +3.5 ps   +6.2, +9.9, +6.4 ps
Slew over 320 ps                       none; worst 319.1 ps  none; worst 308.9 ps
Capacitance                            worst 15.6 fF         worst 15.8 fF
Static IR, VDD and VSS                 0.72%, 1.30%          0.72%, 1.30%
Power (estimate)                       57.90 mW              57.90 mW
Port-register skew, clk, SS            26.7 ps               27.4 ps
Clock-pin slew at TT                   49.0 ps               48.8 ps
DRC, routing, LVS                      pass                  pass
Cells, core utilization                114,089, 56.6%        114,090, 56.6%
=====================================  ====================  ====================

Setup at TT and FF is the output path to ``env_data[15]``; the worst
paths into registers there read +159.6 and +192.8 ps. The worst paths::

    setup/func/SS   0.028603 ns, u_adapt_sequencer/lane0_entry_b[2]$_SDFFCE_PN1P_/QN
                    to gen_lane[0].u_lane/operand_b[30]$_DFF_P_/D
    hold/func/SS    0.006227 ns, scan_in[3] to u_fb_farrow_i/c1_filter[8]$_DFF_P_/SI
    hold/func/FF    0.006412 ns, u_capture/reference_pack[7]$_DFF_P_/QN
                    to u_capture/u_ref0/u_macro/wd_in[7]
    slew/func/SS    0 pins over; worst u_lane_regfile/_17621_/B1 0.3089 ns (at most 0.32)

The worst hold at FF is a write-data pin of REF0, whose 50 ps hold comes
from the macro's typical-only view, so it is an estimate; every other
endpoint at FF, the scan link of run10 among them, reads at least as
much. Hold at SS is the scan input
``scan_in[3]``, a port path: its input delay is referred to the clock
pin of a register near the mean arrival (``at_mean_arrival``), which in
run11 is ``u_sample_fetch/history_ref_i[2][8]`` at 271.4 ps, and the
path reads 3.6 ps less than in run10. The flow's own SS figure for the
same path, with its merged-mode reference, was +9.9 ps. It is above the
6 ps margin, and the hold arc of ``scan_in[7:0]`` in the Liberty view
carries the requirement to the top level (doc/integration.rst,
section 6).

5 Own checks
============

The own checks ran in two lanes beside the sign-off run on run11's final
database with its SPEF, and every one passed, with every negative run
failing:

=====================================  ===================================
Check                                  Result
=====================================  ===================================
scan shift, 9 chains                   pass: the chain view equals the 9
                                       chains of the netlist (1,261 x 8,
                                       1,052), every chain shifts
clock tree report                      pass: clk skew 52.9 ps SS, 33.2 ps
                                       FF, limit 60 ps
utilization                            pass: region 0.610, core 56.6%
register-file read and write cycles    pass: +28.6 ps SS, +421.2 ps FF,
                                       SLVT 2.9% (3,358 of 114,090)
X check                                pass
views read-back                        pass: setup and hold arcs within
                                       0.00 ps, clock to output within
                                       0.56 ps at SS, TT and FF
rtl on the synthesized netlist         pass (7 of 7 items)
hold-buffer classes                    pass: 1,169 hold buffers, by class
                                       310 scan-in only, 32 scan-in among
                                       others, 212 macro, 54 flop data,
                                       561 gate input
=====================================  ===================================

The one hold buffer more than run10 is the closing hold repair's, on the
scan link of section 2 (337 of the 1,194 links between leaves now carry
one; 336 in run10).

6 Targets of release 1.1
========================

=====================================  ============  ============  ============  ============
Target                                 run8 (1.0)    run10 (1.1)   run11         Met in run11
=====================================  ============  ============  ============  ============
Hold buffers, at most 2,500            6,004         1,168         1,169         yes
Placed cells, below 1.0                118,713       114,089       114,090       yes
Power, below 1.0 (estimate)            58.05 mW      57.90 mW      57.90 mW      yes
Hold, at least +2 ps                   +2.7 ps       +3.5 ps (FF)  +6.2 ps (SS)  yes
Setup SS, at least +20 ps              +36.4 ps      +26.2 ps      +28.6 ps      yes
No pin over the slew limit             317.7 ps      319.1 ps      308.9 ps      yes
Checks that passed in 1.0              28 and own    28 and own    28 and own    yes (section
                                       scripts       scripts       scripts       8)
``make signoff``, under 4 hours        3.4 h         3.42 h        not a clean   section 7
                                                                   pass
=====================================  ============  ============  ============  ============

7 Time
======

run11 kept run10's stages from synthesis to the tree (2,346 s in run10).
Its own steps took:

=====================================  ============  ============
Step                                   run10         run11
=====================================  ============  ============
Global routing                         3,215 s       2,742 s
Detailed routing                       3,074 s       2,970 s
ECO, final, GDS                        1,005 s       986 s
Views                                  6.4 min       6.7 min
Sign-off run and own checks            38.3 min      45.8 min
=====================================  ============  ============

With run10's 2,346 s for the kept stages, a pass of this commit from an
empty build folder would take about 12,200 s (3.4 h); run11 itself does
not show it. The sign-off step ran 7.5 minutes longer than in run10, in
its routing check (2,718 s), while a layout picture (2 threads, 74 s)
ran beside it.

8 Verdicts and the rtl row
==========================

With the pending list of the run, ``signoff run`` ran twice more on
run11's final database, side by side on 6 cores each (63 minutes, with
the port-slack and picture sessions of the records beside them):

=====================================  ===================================
Run                                    Verdict
=====================================  ===================================
``signoff run``                        ``SIGNOFF OPEN``: 28 passed; open:
                                       rtl; record passed (22 of 22
                                       figures equal to run11's row)
``signoff run --release``              ``SIGNOFF FAIL``: 28 passed;
                                       failed: rtl, since the release bars
                                       fail an open item
=====================================  ===================================

These are release 1.0's and release 1.1's verdicts: every check but rtl
passes, and rtl is open only under its ``tool:`` row. The block is not
signed off.

``signoff 1.6d`` is the version installed. Its rtl check ran once more,
alone, on run10's final netlist (``--only rtl``, 2 cores, 563 s) and
reported the same 519 of 11,418 registers, with 46 RTL and 40
final-netlist registers without a partner; in run11's sign-off run it
reports the same. The row stays a ``tool:`` row: on the synthesized
netlist the same check passes (section 5), and equiv proves the final
netlist equal to the synthesized one.

9 Pictures
==========

``make layout-picture PICTURE_ODB=<run11 build folder>/final.odb
LAYOUT_PICTURE=runs/layout_run11`` drew runs/layout_run11_floorplan.png
and runs/layout_run11_routed.png in 74 s, at 2 threads.
