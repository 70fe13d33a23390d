.. ------------------------------------------------------------------
.. clock_skew_trace.rst
.. The clk skew of run16 traced to the tree stage, its mend and run17
.. ------------------------------------------------------------------

==============================================================================
clk skew of run16: traced to the tree stage, mended, laid out in run17
==============================================================================

1 Miss
======

``clock-tree-report`` on run16's final database (runs/run16.rst) reads
the skew of ``clk`` over its registers as 78.8 ps at SS against the
project's limit of 60 ps (47.8 ps at FF). Release 1.2 (run14) read
48.9 ps at SS.

2 Trace
=======

The arrival of every clk register clock pin was read from run16's final
database with its SPEF, midway between the early and late arrival as the
check reads it, and grouped by the clock gate behind each register. The
same was read from run16's tree-stage database with placement parasitics
and from its global-route database with the global-route estimate. The
figures below are SS arrivals in ps.

===============================  ======  ==================  ==================  ==================
Registers                        Count   Tree stage          Global route        Routed (SPEF)
                                         min / mean / max    min / mean / max    min / mean / max
===============================  ======  ==================  ==================  ==================
ungated (``clk_regs``)           4,876   328.3/359.4/373.1   340.8/374.7/386.8   291.3/319.4/345.5
lane 0 gate                        398   342.3/344.7/352.2   357.2/359.5/366.4   303.6/306.1/314.8
lane 1 gate                        398   358.4/366.2/377.6   381.9/390.7/402.4   329.4/337.3/352.3
lane 2 gate                        398   359.9/365.3/374.2   385.9/394.0/404.2   331.8/339.9/356.7
register-file entry gates        1,024   336.5/358.1/368.2   346.1/375.8/387.2   288.9/325.4/338.9
sample-fetch pipeline gate       1,681   317.0/349.8/358.7   331.5/366.1/376.0   278.0/310.0/319.8
all clk registers (span)         10,087   60.6                72.7                78.7
===============================  ======  ==================  ==================  ==================

The ends of the routed span are set by three causes in the tree stage:

- **Registers left on branch nets.** The earliest register,
  ``u_sample_fetch/history_fb_q[0][9]`` (278.0 ps), hangs on
  ``clknet_4_6__leaf_u_sample_fetch/pipeline_clock``, a level-4 net of
  the pipeline gate's tree that otherwise drives leaf buffers, so it is
  clocked one buffer level ahead of the 1,680 other registers of that
  gate (301.8 ps and later). ``u_sample_fetch/queue_entry[1][12]``
  (291.3 ps) hangs the same way on the level-5 net
  ``clknet_5_24_0_clk_regs`` of the ungated tree. The builder leaves
  these; the tree stage moved no register off them.
- **Delay buffers that overshoot.** The late end is the tree of lanes 1
  and 2 (352.3 and 356.7 ps). Each gate got a BUFx2 delay buffer ahead
  of its clock pin (gate clock pin 223.7 and 223.8 ps at SS against
  200.5 ps for lane 0, which has none). In the tree stage lane 2 read
  early by 8.6 ps (FF) and 12.9 ps (SS) against the ungated mean, over
  the tolerance of 6.5 and 10 ps, and took a buffer; after it, it read
  late by 5.7 and 14.4 ps. Lane 1 went from early by 7.3 and 15.4 ps to
  late by 7.2 and 12.3 ps. The buffer with the slower edge it gives the
  gate's clock pin added 14.3 to 14.5 ps at FF and 27.3 to 27.7 ps at
  SS, about twice the slow tolerance, so a gate just over the tolerance
  ends further from the ungated mean on the late side than it was on the
  early side. Both lanes then grew later still against the ungated
  registers from the placement estimate to the global-route estimate
  (mean +6.8 and +5.9 ps at the tree stage, +16.0 and +19.3 ps at global
  route, +17.9 and +20.5 ps routed).
- **A gate moved up too far.** The register-file entry gate 30 was moved
  up a level for being late, and its registers came out early by 17.9
  ps at SS in the tree stage and about 28 ps routed (288.9 to 292.2 ps),
  the second-earliest group.

The step rule judged each gate's mean alone; no step was judged by what
it did to the span of the clk register arrivals, which is what the
check limits. run14 placed the same gates slightly differently, with
lanes under the tolerance, so none of this showed at 48.9 ps.

3 Mend in the tree stage
========================

``flow/cts.tcl``:

- After the builder, every register clock pin on a net that also drives
  a tree buffer (one with a connected output; the builder's ``clkload``
  dummy loads are not) is moved down to a leaf net: to the nearest
  buffer that net drives, and on down until a net that drives no buffer.
- Each balance step (a delay buffer ahead of a gate, or a gate moved up
  a level) is timed in the next pass and stays only if it brings the
  gate's mean nearer the ungated mean at one corner and leaves it no
  more than 0.5 ps further at the other, and leaves the span of the clk
  register arrivals at SS no more than 0.5 ps wider than before it,
  judged as if it alone had been taken (``span_tolerance``). A step that
  fails is undone, and its gate takes no further step. The stage prints
  each verdict and the span at SS on the placement estimate.

4 Tree-stage trial
==================

The tree stage of commit 74cc3bd was run on run16's placement
(``make cts`` at 12 threads into a separate build folder, stages from
floorplan to placed rebuilt there from run16's synthesized netlist), and
its database was timed with placement parasitics as in section 2:

- Two registers moved off branch nets (the two of section 2).
- Lane 2's delay buffer was undone (span 65.6 against 64.6 ps), as was
  lane 1's (47.0 against 42.2 ps); both lanes now carry no buffer. The
  envelope and farrow gates kept theirs, the index gate and seven entry
  gates kept their moves up, and the moves of entry gates 5 and 8 were
  undone for leaving their registers 0.8 to 1.1 ps further from the
  ungated mean at FF.
- Span of the clk register arrivals at SS at the end of the stage
  (after repair and the macro taps): **50.8 ps** (334.6 to 385.4 ps),
  against **60.6 ps** for run16's tree stage read the same way. Lanes 1
  and 2 now read 342.5 and 341.7 ps mean against the ungated 359.4 ps.
  The late end is now entry gate 8 (385.4 ps), whose move up was undone.

run16's span grew by 18.1 ps from its tree stage to the routed database,
most of it in lanes 1 and 2. The trial's tree-stage database was then
routed globally as the grt stage begins (pin access and ``global_route``
with the flow's layer adjustments and trunk rule, 3 threads, 1,717 s, no
repair after it), and ``make clock-tree-report`` read it with the
global-route estimate: clk skew over registers **50.1 ps at SS** and
**42.4 ps at FF**, and the check passed. run16's grt database, read the
same way after that stage's repairs, gave 72.7 ps at SS. Detailed routing
was not run on the trial.

5 Layout with the mend: run17
=============================

run17 (runs/run17.rst) is ``make signoff`` of e16a236, whose tree stage
is that of 74cc3bd, from a clean checkout. Its placed database is byte
for byte the trial's, and its tree stage took the same steps. The clk
skew over registers, read by ``clock-tree-report`` at each stage:

=====================================================  ========  ========
Database and parasitics                                SS        FF
=====================================================  ========  ========
tree stage, placement estimate                         50.7 ps   39.1 ps
trial global route before its repair (section 4)       50.1 ps   42.4 ps
global-route stage after its repair, estimate          60.3 ps   43.9 ps
routed, extracted before the ECO                       59.3 ps   41.5 ps
final, with the final SPEF (make signoff)              59.3 ps   41.5 ps
=====================================================  ========  ========

The check passes on the final database, by 0.7 ps at SS. Both ends of
the SS span lie behind register-file entry gates: entry 30 early
(289.4 ps routed), which read early by 2.7 ps at FF and 16.1 ps at SS in
the tree stage and so took no delay buffer (that needs both corners over
the tolerance), and entry 8 late (348.7 ps), whose move up was undone
(section 4). Entry 8 is also the late end at FF.

The global-route stage's repair widened the SS span by 10 ps. The gates
of lane 2 and of entries 8 and 30, and the buffers that feed them,
stand at the same places and are the same cells before and after the
repair (other clock cells were not compared); the change is in the
global routes of the nets that feed the gates. Entry 30 came 5.4 ps
earlier and entry 8 4.8 ps later. Lane 2 came 21.5 ps earlier at SS
and 21.7 ps at FF: its gate hangs on ``clknet_leaf_9_clk``, a net of a
BUFx8 leaf buffer that also feeds the lane 1 gate, the envelope gate's
delay buffer and register-file entry gates, and the wire load of that
net fell from 34.5 to 29.4 fF between the two routes, which took 24 ps
off the stretch from the buffer to the gate's output.

6 A further step rule, tried
============================

A second rule was tried at the tree stage on run17's placed database
(3 threads, in a separate build folder), with three changes: a step
tried when a gate is off at either corner, not only at both; a step kept
when it brings the gate nearer at one corner and leaves the wider of the
two corners' spans no more than 0.5 ps wider (with no bound on the
gate's own mean at the other corner); and no move up past a gate's own
delay buffer. It took 16 delay buffers and 36 moves up against 3 and 9.

=====================================================  ========  ========
clk skew over registers                                SS        FF
=====================================================  ========  ========
tree stage, placement estimate                         43.0 ps   26.9 ps
global route before repair, estimate                   57.8 ps   39.8 ps
=====================================================  ========  ========

It was narrower at the tree stage and wider at global route than the
rule in the flow (50.1 ps at SS): lane 2 kept a delay buffer and came
out at the late end (408.5 ps against entry 30's 350.6 ps), the pattern
that run16's lanes showed. The rule was not taken into the flow.

7 Open
======

- The SS span meets the limit by 0.7 ps, and its ends move by 5 to
  22 ps between global routes of one placement. The tree stage judges
  steps on the placement estimate, which does not see the routes of the
  nets that feed the gates; those nets are long and shared by several
  gates. Feeding each gate from a net of its own, driven from beside it,
  was not tried.
