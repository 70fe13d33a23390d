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
