.. ------------------------------------------------------------------
.. run4_tree_route.rst
.. Clock trees and global routing of run3's placement
.. ------------------------------------------------------------------

================================================
run4: clock trees, global routing and repair
================================================

1 Run
=====

run4 starts from the placed database of run3 and adds the stages
``cts`` and ``grt`` (``flow/cts.tcl``, ``flow/grt.tcl``). The tree is
built for ``clk`` and ``ring_clk`` with BUFx16f at the root and BUFx4 to
BUFx12f below, clusters of at most 16 sinks within 30 um, and clock
wires estimated on M5. The seven macro clock pins are taken off ``clk``
before the tree is built and each is hung on the ungated leaf net whose
driver lies nearest to it, 1.6 to 20.5 um away. The SDC is read again
with the tree marked as built, so that port budgets count from the mean
register arrival, and repair then runs at SS and FF with SLVT allowed.

2 Clock tree
============

The first tree stage took 40 minutes, most of it in four legalizations
whose group annealing for the fenced register-file region took several
minutes each::

    #1  dpl::Opendp::anneal(dpl::Group*)
    #2  dpl::Opendp::placeGroups()

Every cell is in place after placement, so the fence is lifted from the
tree stage on and legalization only fits clock and repair buffers. The
stage then took 1232 s with the same result.

The tree has 852 buffers and 9 clock gates on ``clk`` (11 levels) and 86
buffers on ``ring_clk``. Gated branches come out early: the clock gate
of ``sample_fetch`` is reached at 146 ps while ungated flops see 300 to
367 ps at SS, and ``report_clock_skew`` gives 235 ps of setup skew
between them. Register-to-register skew is 60.9 ps at SS and 35.5 ps at
FF (``scripts/clock_tree_report.tcl``), just over the project's own
60 ps limit at SS. The worst clock-pin slew is 80.9 ps at SS. Hold
repair inserted 5,139 buffers, most of them on scan and short
register-file paths between the early and late branches.

3 Global routing
================

Timing-driven global routing recomputed slack inside every maze pass and
had not finished after 18 minutes. A probe without it routed in 2 min
20 s with no overflow, so the stage routes without timing and repairs on
the routed parasitics afterwards. The 100 nets between clock buffers get
a rule of double width and spacing on M4 to M7. The final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              630802        271610           43.06%             0 /  0 /  0
    M3              915828        390197           42.61%             0 /  0 /  0
    M4              864471        245134           28.36%             0 /  0 /  0
    M5              842789        194034           23.02%             0 /  0 /  0
    M6              742080        140369           18.92%             0 /  0 /  0
    M7              780062         62635            8.03%             0 /  0 /  0

On routed parasitics setup fell to -199.3 ps (TNS -7.69 ns), on the
register-file read into ``gen_lane[0].u_lane/operand_b``, where the
placement estimate had shown +10.1 ps. Repair took it back to -2.6 ps
with 280 buffers and 1,446 resized cells, 1,322 of them Vt swaps, which
brought the SLVT share to 1.5%.

The first version of the stage removed every buffer with an unloaded
output, which included the tree's dummy loads. It was stopped, and the
stage now removes only the buffers fed by a tie cell that the RTL's
``scan_out`` ties left on nets that keep the port names.

4 Figures
=========

The figures after each stage are given below (SS and FF libraries,
placement estimates for ``cts``, global-route parasitics for ``grt``).

=========================  ==========  ==========  ==========
Figure                     placed      cts         grt
=========================  ==========  ==========  ==========
Setup WNS at SS            -33.3 ps    +10.1 ps    -2.6 ps
Setup TNS at SS            -221 ps     0           -3.9 ps
Setup WNS at FF            +215.8 ps   +192.6 ps   +190.1 ps
Hold WNS at FF             -3.8 ps     +10.1 ps    +8.2 ps
Cells                      108,323     114,422     114,989
Buffers                    6,684       12,727      13,302
Utilization                54.4%       55.9%       56.1%
SLVT share                 0%          0.4%        1.5%
Global-route overflow      n/a         n/a         0
=========================  ==========  ==========  ==========

5 Not checked
=============

The gated branches' early arrival is left as the tree builder made it.
Clock-pin slew at the typical corner, which the specification limits to
60 ps, is judged by sign-off on the routed layout.

6 Detailed routing and extraction
=================================

Detailed routing (``flow/route.tcl``, 8 threads) took 8709 s: 10 minutes
of pin access, 24 minutes for the first pass (7,325 violations) and 64
iterations in all. Ten violations remain::

    9 x Rect Only on M5, on the double-width trunks clknet_5_2_0_clk_regs,
        clknet_5_16_0_clk_regs and clknet_3_0__leaf_ring_clk
    1 x Metal Spacing on M5 between the pins ring_clk and ring_rst_n,
        at (77.59, 0.00) on the south edge

The first kind comes from the trunk rule's double width on M5, which
leaves jogs that are not rectangles; the rule should widen only M6 and
M7 there. The second is a pin pair placed one track apart on the south
edge. Both need a change to a stage before routing, so they stand in
``signoff/pending``. ``check_antennas`` found nothing (ASAP7 has no
antenna rules).

Extracted with the kit's rules (``flow/eco.tcl``), the routed database
gives -73.4 ps setup at SS (TNS -1.10 ns), +196.0 ps at FF, and hold
-13.3 ps at SS and -9.6 ps at FF, against -2.6 ps and +8.2 ps on
global-route parasitics. The ECO stage then resized or added 135 cells
and routed 308 nets again.

7 ECO stage
===========

The ECO stage's detailed routing failed. After the repair, the router's
first pass reported 3,932,018 violations and 17,469 connectivity breaks
(``checkConnectivity break, net fb_i[1]`` and others), as if the existing
wiring were not taken over, and the process then stopped on signal 11
after 2016 s. No ``eco.odb`` was written, so fill, GDS, the views and the
full sign-off run did not follow. The stage extracts parasitics before
it repairs, and extraction drops the router's patches; the next attempt
should repair on a SPEF read into a fresh load of ``route.odb`` and
destroy only the wires of the nets whose pins moved.

8 Sign-off timing of the routed database
========================================

``signoff run --only timing`` on ``route.odb`` (scratch configuration
outside the repository, 960 s) extracted with the same kit rules and via
resistances and gave exactly the flow's figures: setup -73.4 ps at SS on
``u_adapt_sequencer/entry_a[2][4]`` to
``gen_lane[2].u_lane/operand_a[28]`` (49 endpoints, TNS -1.105 ns), and
hold -8.3 ps at SS, -5.5 ps at TT and -6.9 ps at FF from ``scan_in[5]``.
It also found what the flow's reports did not look at::

    fail slew/func/SS: 1733 pins over; worst u_lane_regfile/_22477_/A1 0.9053 ns (at most 0.32)
    fail capacitance/func/SS: 9 pins over; worst u_lane_regfile/_17450_/Y 56.01 fF (at most 46.08)
    fail slew/func/TT: 61.617 ps (at most 60), u_capture/reference_slot[10]$_SDFFE_PP0P_/CLK; 2 of 11141 pins over

Every slew miss lies in ``lane_regfile``. The worst is an INVx1 that
inverts one stored bit and drives six read multiplexers spread over
50 um of the region. Exceptions, constrained paths, the SDC and the
corners passed.

9 Global-route against extracted capacitance
============================================

The cause was measured by global routing ``grt.odb`` again in a scratch
session and comparing each net's wire capacitance with the extracted
``route.spef`` at SS. The table below gives the ratio extracted over
estimated.

=============================  ========  ==========  ========  ========
Nets                           Count     Sum ratio   Median    90th pct
=============================  ========  ==========  ========  ========
All                            115,704   0.93        0.61      1.02
Outside the register file      100,384   0.81        0.60      0.95
Register file                  15,320    1.21        0.81      1.31
Register file, over 10 fF      1,406     1.23        1.24      1.57
=============================  ========  ==========  ========  ========

Outside the register-file region the estimate is pessimistic, inside it
the routed nets carry a quarter to a half more than estimated, and one
net 2.7 times as much. Repair at global route therefore left slew and
setup misses there that only extraction showed. The next run repairs at
global route with 30% slew and capacitance margin and 25 ps setup
margin, the ECO stage repairs slew and capacitance on the extracted
parasitics as well, and leaf clusters shrink to 12 sinks within 25 um
for the clock-pin slew.

10 ECO stage, second attempt
============================

The ECO stage now extracts in a child session (``flow/extract.tcl``),
reads that SPEF into a fresh load of ``route.odb``, and repairs slew and
capacitance (20% margin) before setup and hold. On run4 it found 1,742
slew and capacitance misses, changed 866 cells and routed 1,617 nets
again. The router took over the existing wiring this time (39,555
markers after its first pass, 12,714 after the second), and then
stopped::

    [ERROR DRT-1231] Pin u_adapt_sequencer/store_data\[19\]$_DFF_P_/D does not have access point

The flop was not changed. The router computes access points only for
the pins of nets that it has to route, so a neighbour of a resized cell
whose net is ripped up in a later pass has none. The stage took 4708 s
and wrote no database. It now also routes again the nets of every cell
within 1.5 um of a changed cell, and on DRT-1231 it widens that window
to 5 um and then 15 um and routes once more.

Fill in the final stage stopped with ``DPL-0050`` (no fillers found for
SLVT): the filler list held only LVT fillers. It now holds FILLER and
FILLERxp5 of every Vt in use.

11 ECO stage, third attempt
===========================

The third attempt freed the neighbour nets' wires before it ended the
incremental global route. The global router took every such net as
changed and was still in its maze passes after more than an hour,
against about 15 minutes in the second attempt, so the run was stopped.
The stage now ends global routing first and frees the neighbours' wires
afterwards, so that they keep their guides from the first global route.

12 ECO stage, fourth attempt
============================

The fourth attempt, with global routing ended before the neighbours'
wires are freed, reached detailed routing after about 45 minutes of
extraction, repair and incremental global routing. A probe on
``route.odb`` found 37,826 nets on the cells within 1.5 um of 921
sampled cells, so the router takes about a third of the design again.
Its routing passes were still running when this record was written, so
no ECO result is recorded yet.

13 ECO stage, fifth attempt: the cost of routing again
======================================================

The fourth attempt was stopped before it finished. The fifth ran
detailed routing in a child session (``flow/eco_route.tcl``) on the
repaired database, with 1,070 nets of 866 changed cells and the 1,738
nets of the cells that abut them in their rows freed. Extraction, repair
and the incremental global route took 31 minutes. The router's first
pass then ran at the pace of the first detailed route of run4 (20% done
after 3:00 against 3:14, 30% after 4:00 against 4:11, 12,665 markers at
30%), with 17.4 GB after 16 minutes: starting on a routed database, it
rips up and routes every net again. An ECO that routes therefore costs
about what detailed routing costs (run4: 2 h 08 min, 57 passes, 32 GB
peak). The attempt was stopped to keep memory for run6's routing.

14 ECO stage: threshold-voltage round
=====================================

An LVT cell and its SLVT twin differ in the kit's LEF only in the
threshold-voltage implant layer, so a swap keeps every wire. A trial of
the stage's first round on run4's ``route.odb`` with its extracted SPEF
(script in a scratch session, same procedures as ``flow/eco.tcl``):

=====================================  ===============  ===============
Figure                                 before           after
=====================================  ===============  ===============
Setup WNS at SS                        -73.4 ps         +0.6 ps
Setup TNS at SS                        -1,104.8 ps      0
Hold WNS at SS / FF                    -13.3 / -9.6 ps  unchanged
Slew and capacitance misses            1,742            955
Cells swapped to SLVT                  0                698
=====================================  ===============  ===============

The setup swaps took eight passes over the failing paths (347 cells in
the first, 9 in the last, 437 in all); 261 drivers of slew and
capacitance misses went to SLVT in one pass. ``repair_timing -sequence
vt_swap`` stopped with a segmentation fault on the same database, so the
stage walks the paths itself. Hold and the remaining slew misses need
buffers, which only the second round (repair, placement and routing
again) can add.
