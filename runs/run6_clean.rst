.. ------------------------------------------------------------------
.. run6_clean.rst
.. make signoff from a clean checkout, every stage and the sign-off run
.. ------------------------------------------------------------------

==============================================
run6: make signoff from a clean checkout
==============================================

1 Run
=====

run6 is ``make signoff`` in a fresh clone with an empty HOME and its own
build folder. It carries every fix that run4 called for: register names
kept through synthesis, the fence lifted at the placed stage, leaf
clusters of 12 sinks within 25 um, the trunk rule with double spacing and
default width, repair at global route with 30% slew and capacitance
margin and 25 ps setup margin, the ECO stage with extraction in a child
session, and fillers in both Vt. The clone was brought forward with
``git pull`` while it ran, each time before the stages whose inputs the
pull changed, so every stage ran from committed files. Its first start
stopped at the placed stage (``DPL-0017``, no site for a sample_fetch flop
inside the fenced region after design repair), which led to lifting the
fence there. Its last pull, before the ECO stage, brought it to commit
47eacc1 (the ECO with its Vt round first and routing in child
sessions); fill, GDS, views and sign-off ran from that checkout, with
``SIGNOFF_RECORD=1``. The run's stages from synthesis to GDS took
17,207 s at 8 threads.

2 Figures
=========

The figures after each finished stage are given below (placement
estimates up to ``cts``, global-route parasitics for ``grt``).

=========================  ==========  ==========  ==========
Figure                     placed      cts         grt
=========================  ==========  ==========  ==========
Setup WNS at SS            -0.8 ps     +10.5 ps    +13.3 ps
Setup WNS at FF            +203.9 ps   +192.3 ps   +189.1 ps
Hold WNS at FF             n/a         +5.5 ps     +8.1 ps
Cells                      109,775     117,246     118,409
Buffers                    6,358       13,733      14,904
Utilization                54.5%       56.3%       56.7%
SLVT share                 0%          0.4%        1.9%
Global-route overflow      n/a         n/a         0
Stage time                 551 s       1047 s      4173 s
=========================  ==========  ==========  ==========

Synthesis gave 108,747 cells (107,180 before the array mapping). The
repair at global route with its margins found 894 slew and 2 capacitance
violations and inserted 806 buffers, against 186 and 291 in run4, and
the trunk rule went on 156 nets.

3 Detailed routing
==================

Detailed routing took 5,436 s for the stage (1 h 14 min in the router, 9 h
of CPU at 8 threads, 18.8 GB peak). Markers fell from 31,835 after the
first pass to 6,846, 5,417, 308, 2, 1, 1 and 0 in the eighth pass; run4
needed 57 passes and 2 h 08 min and ended with 15 markers on the
double-width clock trunks. Wire length is 760,253 um with 1,222,751 vias,
and the antenna check found no violation.

Extracted in a child session, the routed database read (from the ECO
stage's log):

=====================================  ==========================
Figure                                 run6 routed
=====================================  ==========================
Setup WNS at SS                        -36.0 ps (TNS -102.7 ps)
Setup WNS at FF                        +197.8 ps
Hold WNS at SS                         +21.6 ps
Hold WNS at FF                         +3.7 ps
Slew and capacitance misses            234
=====================================  ==========================

The failing setup paths are register-file reads into lane 0's operand
registers (``gen_lane[0].u_lane/operand_a[16]``, -36.0 ps), as in run4
(-73.4 ps there, with 1,742 slew and capacitance misses). Of the fixes
in section 1, the margins at global route bear on these figures.

4 ECO
=====

The ECO stage (``flow/eco.tcl`` at the commit that run6 ran, before the
last Vt round of section 7 was added) took 4,325 s:

=====================================  ==========  ==========  ==========
Figure                                 routed      Vt round    routed ECO
=====================================  ==========  ==========  ==========
Setup WNS at SS                        -36.0 ps    +13.7 ps    -21.2 ps
Setup TNS at SS                        -102.7 ps   0           -21.2 ps
Setup WNS at FF                        +197.8 ps   +197.8 ps   +197.6 ps
Hold WNS at SS                         +21.6 ps    +21.6 ps    +21.6 ps
Hold WNS at FF                         +3.7 ps     +3.7 ps     +3.4 ps
Slew and capacitance misses            234         130         180
=====================================  ==========  ==========  ==========

The Vt round swapped 48 cells on the failing paths and 36 drivers of
slew and capacitance misses to SLVT, which closed setup but left 130
electrical misses, so the second round ran: ``repair_design`` with a 20%
margin resized 40 cells and inserted 137 buffers on 148 nets (177 cells
changed), and the router took the 202 nets of those cells and the 467
nets of the cells that abut them in their rows. It routed clean in one
attempt (no ``DRT-1231``): markers fell from 13,398 after the first pass
to 0 after the seventh, in 39 minutes of routing (18.4 GB peak), against
1 h 14 min for the first route. Routing again moved wires throughout the
block, so the extracted result had a new setup miss at SS (-21.2 ps, one
endpoint) and 180 electrical misses.

5 Sign-off
==========

``make signoff`` then ran fill, GDS and the views and ``signoff run
signoff/texel_eta.toml --record`` (33 minutes; ``SIGNOFF_RECORD=1``, which
wrote ``runs/signoff.csv``). The make that had run the ECO was stopped
after it and started again with that variable set; every stage kept its
result by its content stamp. The verdict was ``SIGNOFF FAIL``: 21 checks
passed; routing, drc, clocks and record failed only because their
pending rows (from run4) had nothing left under them, which
``signoff/pending`` now reflects; ir failed; rtl, slack and electrical
were open.

=====================================  ==============================================
Check                                  run6 final (after its ECO)
=====================================  ==============================================
routing                                pass (only the stale pending row)
drc                                    pass (only the stale pending row)
clocks                                 pass: clock-pin slew 55.4 ps at TT (limit 60),
                                       port skew 27.1 ps SS (limit 47.05), skew
                                       54.5 ps, latency 291.6 ps SS
slack                                  setup -21.2 ps at SS (1 of 23,055
                                       endpoints), +166.8 ps TT, +195.5 ps FF;
                                       hold +17.3 ps SS, +11.9 ps TT, +4.8 ps FF
electrical                             178 slew pins at SS (worst 1.136 ns), 88 at
                                       TT, 80 at FF; 2 drivers over 46.08 fF; all in
                                       ``lane_regfile``
ir                                     VDD 1.485% (10.4 mV); VSS 3.021% (21.1 mV,
                                       limit 3%) at ``u_capture/u_ref0``
rtl                                    518 of 11,420 registers reported (section 8)
power                                  57.99 mW at TT (macros 37.93 mW, estimate)
placement                              118,546 cells, utilization 57.1%
other checks                           pass: lvs, equiv, gatesim, crossings (594),
                                       macros, grid, corners, parasitics, sdc,
                                       constrained, exceptions, goals, lock,
                                       design, bench, size, structure
coverage                               pass: 99.35% of lines, 98.87% of branches
mutants                                pass: 29 of 30, 18 of 20 in control logic
=====================================  ==============================================

With ``signoff/pending`` brought up to date (stale rows removed, the IR
miss added) and ``runs/signoff.csv`` committed, ``signoff run
signoff/texel_eta.toml`` ran again on run6's final database, unchanged
(40 minutes): ``SIGNOFF OPEN``, 25 checks passed, record passed (22 of
22 figures within 2%), and rtl, ir, slack and electrical open, each under
its pending row.

The same sign-off run on run6's routed database taken to GDS without its
ECO (a scratch copy: ``route.odb`` as ``eco.odb``, then ``flow/final.tcl``
and ``flow/gds.sh``) passed routing, drc and clocks as well and read
setup -36.0 ps at SS, 234 slew pins at SS (worst 590 ps), 52 at TT and 19
at FF, and no capacitance miss. Against it, the ECO took setup at SS from
-36.0 to -21.2 ps and the slew count at SS from 234 to 178, but raised
the worst slew from 590 ps to 1.136 ns, the counts at TT and FF to 88 and
80, and added two capacitance misses: its routing round moved wires that
its repair had not seen.

6 Own checks
============

``scripts/signoff_all.sh`` then ran the project's own checks on the
final database (about 25 minutes), and ``make signoff`` ended with an
error, as it must while the verdict is not a pass:

=====================================  ==============================================
Check                                  run6 final
=====================================  ==============================================
scan shift                             pass, 9 chains (211 s); negative run fails on
                                       the broken chain
clock tree report                      pass: clk skew 54.5 ps SS, 34.4 ps FF; latency
                                       291.6 ps mean SS; worst clock pin 74.7 ps SS,
                                       49.7 ps FF; ring_clk skew 43.9 ps SS
clock tree report, negative run        did not fail on the port net (see below)
utilization                            pass: 57.1% of the core, region density
                                       0.617 (limit 0.75), 4,866 taps; negative run
                                       fails
register file to lanes                 fail: -21.2 ps at SS (38 pins), +327.7 ps
                                       at FF; SLVT 2.1% (limit 32%); negative run
                                       fails
X check                                pass; negative run catches both broken
                                       copies
=====================================  ==============================================

The clock-tree report's negative run hangs the largest leaf cluster on
the clk port net and expects the report to fail on the port net. With
run6's clusters of 12 sinks the port net carried 13 sinks against the
report's limit of 16, so the negative run passed on that item: the
damage, not the report, was too weak. The damage now moves whole
clusters until more than 16 pins hang on the port net; run again on
run6's final database it moved 24 and the report failed on the port net
and on skew.

7 Last Vt round on the ECO result
=================================

Routing again moved wires throughout the block (section 4), so the ECO
stage now ends with a Vt round on the extracted result
(``flow/eco_vt.tcl``, committed after run6's ECO ran). Run on a copy of
run6's ``eco.odb`` and ``eco.spef``, it swapped 8 cells on the failing
path and 19 drivers of electrical misses to SLVT, which took setup at SS
from -21.2 ps to +6.3 ps and electrical misses from 180 to 148 in the
flow's timing. The copy was taken through ``flow/final.tcl`` and
``flow/gds.sh`` in a scratch folder, and a full ``signoff run`` on it (a
scratch configuration named run6ecovt_full that differs from
``signoff/texel_eta.toml`` only in its ``[files]``) gave:

=====================================  ==============================================
Check                                  run6 ECO database after the last Vt round
=====================================  ==============================================
slack                                  pass, 36 of 36 items: setup +6.3 ps SS,
                                       +166.1 ps TT, +195.5 ps FF; hold +17.3 ps SS,
                                       +11.9 ps TT, +4.8 ps FF
electrical                             fail: 146 slew pins at SS (worst 1.032 ns),
                                       83 at TT, 78 at FF; 2 drivers over 46.08 fF
ir                                     fail: VSS 3.021%, as in run6
rtl                                    fail: the same 518 registers (section 8)
record                                 error: runs/signoff.csv holds no row under
                                       the scratch name
other checks                           pass: routing, drc, clocks, lvs and the
                                       rest (25 checks in all)
=====================================  ==============================================

The pending rows are keyed by the configuration's name, so none applied
to the scratch name and the open items show as failures there. No
``make signoff`` run has carried this round yet.

8 The rtl check and the scan flip-flops
=======================================

``signoff run --only rtl`` with ``files.odb`` pointed at run6's stage
databases:

=====================================  ======================================
Database                               rtl
=====================================  ======================================
floorplan.odb                          pass, 7 of 7 items (synthesized netlist;
                                       38 of 34,164 points on 20,000 random
                                       cycles)
scan.odb                               fail, 518 of 11,420 registers (DFFHQNx1
                                       swapped to SDFHx1, SE on scan_en)
grt.odb                                fail, the same 518
final.odb                              fail, the same 518 (full run)
scan.odb, SE tied low                  pass, 7 of 7 items (every SE pin on a
                                       TIELO cell in place of scan_en)
=====================================  ======================================

The scan stage swaps each DFFHQNx1 for an SDFHx1 of the same Vt and ties
its SE to ``scan_en``; chains are stitched later. The check reports that
it compares "only with scan_en = 0", yet it passes once the same SE pins
are tied low and fails while they are on ``scan_en``, and ``equiv``
proves the final netlist equal to the synthesized one, register by
register, in the same run. The miss is therefore in how the check applies
its ``scan_en = 0`` case to the scan flops, and the row in
``signoff/pending`` is a ``tool:`` row. ``make rtl-synthesized`` runs the
check on the synthesized netlist's database and stands in for it; it is
part of ``scripts/signoff_all.sh``.

9 Static IR
===========

signoff ``ir`` at 57.99 mW (TT workload, macro power from typical-only
views, estimate): VDD 1.485% (10.4 mV, worst at the south-east table
macro), VSS 3.021% (21.1 mV, limit 21 mV) at the north-west capture
macro ``u_capture/u_ref0`` by the west edge. run4 read 2.999% there at
56.8 mW. The bump model of the integration notes gives VSS 8 bumps
(40 source points) against 15 for VDD (75), offset by half a pitch, so
no VSS bump lies within 25 um of the west edge. The miss is open in
``signoff/pending``; the grid needs more VSS capacity between the west
macros and the nearest VSS bumps (wider or denser VSS straps on M7 to
M9 there), which takes a run from the grid stage on.

10 Slew misses by net
=====================

A scratch session on run6's final database with ``final.spef`` at SS
(``report_check_types -max_slew -violators``, each violating pin traced to
its net) found the 178 slew misses on 39 nets, all in ``lane_regfile``,
with spans (half-perimeter of their pins) of 30 to 79 um and fanouts of
2 to 10. Their drivers are small: 16 BUFx3 and 3 BUFx2 in SLVT, which the
ECO's ``repair_design`` inserted (their nets are numbered from net8424,
and the highest in ``route.odb`` is net8421), 11 INVx1, 6 INVx2, one
INVx3, one BUFx3 in LVT and one flop. The ECO's repair sized those buffers without parasitics on the new
nets (``EST-0027``, no estimate), and the routing round then gave them
their routed span.

11 Next
=======

- A run from the grid stage with the VSS capacity near the west macros.
- The register file's read-mux nets buffered against their routed
  capacitance before detailed routing (repair at global route with a
  larger slew margin in the register-file region, or buffering of the
  read trees by their fanout and span), so that the ECO needs only its
  Vt rounds; where the ECO still buffers, drivers sized from the
  extracted load of their net rather than from a net without
  parasitics.
- ``make signoff`` again with the ECO's last Vt round.
