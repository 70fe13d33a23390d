.. ------------------------------------------------------------------
.. run4_signoff.rst
.. Full sign-off run on run4's routed database
.. ------------------------------------------------------------------

=============================================
run4: full sign-off on the routed database
=============================================

1 Run
=====

run4's ECO stage did not complete (``runs/run4_tree_route.rst``), so its
routed database was taken through the final stage without the ECO:
``route.odb`` was copied to ``eco.odb`` in a separate build folder, and
``flow/final.tcl`` (fill in LVT and SLVT, netlist, DEF, extraction) and
``flow/gds.sh`` ran on it. ``signoff run`` then ran every check in func
and shift at SS, TT and FF, with a configuration outside the repository
that differs from ``signoff/texel_eta.toml`` only in the paths of the
database and GDS. It took 51 minutes on 15 cores. The verdict is FAIL,
because that configuration's name has no rows in ``signoff/pending``;
every failing item is listed there under ``texel_eta``.

2 Results
=========

The checks and their results are given below.

=============  =======  ==================================================
Check          Result   Figure or first item
=============  =======  ==================================================
lock           pass
design         pass     14 of 14 items
bench          pass     latency 23 cycles, 983.23 MSps, 8,543 cycles
coverage       pass     99.35% lines, 98.87% branches
mutants        pass     29 of 30, 18 of 20
gatesim        pass     22 of 22 items, synthesized and final netlists
size           pass     107,173 synthesized cells
equiv          pass     6 of 6 items
rtl            fail     959 of 11,245 registers (old synthesis naming)
structure      pass     6 of 6 items
crossings      pass     594 crossings, 9 of 9 items
placement      pass     114,989 cells, 56.4% utilization
macros         pass     11 of 11 items
grid           pass     7 of 7 items
routing        fail     15 Rect Only on M5 (clk trunks), 1 M5 spacing
antenna        n/a      the kit has no antenna rules
power          pass     56.8 mW, 37.9 mW of it in the macros (estimate)
ir             pass     VDD 1.46%, VSS 2.999% (20.99 mV), limit 3%
drc            fail     112 M4.W.3, 7 M5.W.3, 2 M5.AUX.3
lvs            pass     7 of 7 items (metal traced to cell pins)
corners        pass     11 of 11 items
parasitics     pass     3 of 3 items
slack          fail     setup -73.4 ps SS, hold -8.3 ps SS, -6.9 ps FF
clocks         fail     clock-pin slew 61.6 ps at TT on 2 pins (limit 60)
electrical     fail     1,733 pins over 320 ps slew at SS, 9 over 46 fF
sdc            pass     21 of 21 items
constrained    pass     19 of 19 items
exceptions     pass     3 of 3 items
goals          pass     3 of 3 items
record         error    no runs/signoff.csv row for this configuration
=============  =======  ==================================================

Clock latency is 297 ps at SS, register skew 58.9 ps and port-register
skew 22.7 ps. Setup in shift mode is +4.34 ns at SS. Timing through the
macros and the macro power rest on typical-only views and are estimates.

3 Worst paths
=============

Setup at SS runs from the adaptation sequencer's entry select through the
register-file read multiplexer into a lane operand register. Two nets of
the multiplexer carry 45 and 33 fF with 200 ps slews::

    10   45.1327    0.2037    0.0655    0.6303 ^ u_lane_regfile/_21039_/Y (BUFx3_ASAP7_75t_L)
    10   32.6749    0.2136    0.2004    0.8307 ^ u_lane_regfile/_22623_/Y (BUFx2_ASAP7_75t_L)
     1   21.1227    0.2452    0.1748    1.0054 v u_lane_regfile/_23529_/Y (NOR3x1_ASAP7_75t_L)
                    0.0508    0.0003    1.2311 ^ gen_lane[2].u_lane/operand_a[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                       -0.0734   slack (VIOLATED)

Hold at FF is a scan path from a flop behind a lane's clock gate, whose
branch arrives at 115 ps, into ``u_env_shaper/value_data[9]`` at 214 ps::

                    0.0143    0.0013    0.2140 ^ u_env_shaper/value_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0069   slack (VIOLATED)

4 IR drop
=========

Static drop at 56.8 mW with the sources of ``signoff/texel_eta.bumps.toml``::

    VDD  Worstcase IR drop: 1.02e-02 V   Percentage drop: 1.46 %
    VSS  Worstcase IR drop: 2.10e-02 V   worst at u_capture/u_ref0/u_macro

VSS has 8 bumps against 15 for VDD, because its array is offset by half a
pitch and fewer of its pads fit on the die, and its worst point is the
north-west capture macro. The rail passes with no margin.

5 Causes and fixes
==================

- Routing and DRC: the clock trunk rule doubled the width on M4 to M7.
  The kit forbids widths of an even multiple of the minimum there, and a
  doubled M5 leaves bends. The rule keeps the default width from the next
  run, with double spacing.
- Slack and electrical: routed nets of the register-file region carry
  1.2 to 1.6 times the capacitance that global routing estimated
  (``runs/run4_tree_route.rst`` section 9). The next run repairs at
  global route with 30% slew and capacitance margin and 25 ps setup
  margin, and its ECO stage repairs slew, capacitance, setup and hold on
  the extracted parasitics.
- Clocks: leaf clusters shrink from 16 sinks within 30 um to 12 within
  25 um.
- rtl: synthesis maps inferred arrays right after reading, so that
  registers keep their RTL names; the new netlist passes ``rtl`` on its
  own (floorplan database, 991 s).

6 Own checks on the routed database
===================================

The project's own checks ran on the same final database and its SPEF
(``make scan-shift clock-tree-report utilization regfile-slack-routed``
with ``FLOW_DIR`` set to the build folder). The results are given below.

==========================  =======  ========================================
Check                       Result   Figures
==========================  =======  ========================================
scan shift                  pass     9 chains (1261 x 7, 1262, 1052), 204 s
clock tree report           pass     clk skew 58.9 ps SS, 39.3 ps FF; worst
                                     clock-pin slew 81.0 ps SS, 56.9 ps FF
utilization                 pass     56.4% of the core, region 0.604
register file to lanes      fail     -53.7 ps at SS, +349.0 ps at FF; SLVT 1.5%
==========================  =======  ========================================

The register-file slack fails on the same read paths as sign-off's
setup slack.

7 Not run
=========

The hand-off views (``make views``) were not written for this database,
since it is not the one to hand off. ``make signoff`` from a clean
checkout has been started on the next run (run6), which carries all the
fixes above; it had reached global routing when this record was written.
