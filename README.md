# Texel-ETA

Texel-ETA aligns the envelope-tracking supply of one uplink transmit chain
with its RF signal. It forms the magnitude of the reference I/Q stream,
shapes it through a 256-entry table with linear interpolation, delays it by
a programmed integer and fractional number of samples and drives a 16-bit
envelope DAC. On a trigger it captures 2,048 samples of reference, envelope
and feedback, and a fixed-schedule adaptation engine steps the two delay
estimates and sixteen segment gains and rewrites the shadow table. It is one
flat ASAP7 block with seven SRAM macros, clocked at 941 ps (1.0625 GHz).

![texel_eta, run17 final layout: macros, the register-file region and the standard cells by unit](runs/layout_run17_floorplan.png)

The picture shows the final layout of run17, the run of the request-rule
RTL with the mended tree stage, on the frozen
outline (249.48 x 166.32 um), with the seven macros filled and named, the
register-file region (`lane_cluster`) outlined and the standard cells
shaded by unit (`make layout-picture`). Its routed wires on M2 to M7 are
in [runs/layout_run17_routed.png](runs/layout_run17_routed.png).

The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the
floorplan and integration notes for the top level in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target against the figure of run17 (runs/run17.rst),
a `make signoff SIGNOFF_RECORD=1` of commit e16a236 at 12 threads from an
empty build folder in 4.52 h, the request-rule and status-crossing RTL
of run16 with the tree stage mended for clock skew (section Releases).
Its sign-off run ends `SIGNOFF OPEN`: 27 checks pass and rtl is open
under its `tool:` row. **The block is not signed off**: only `SIGNOFF
PASS` is, and the rtl check stays open as in every release. Every own
check and its negative run passes. Timing through the
macros, the macro power and the IR drop rest on the macros' typical-only
views and are estimates.

| Target | Limit | Measured in run17 | Source |
|---|---|---|---|
| Setup at SS | 0 | +24.5 ps | signoff slack |
| Setup at TT, FF | 0 | +112.1 ps, +156.3 ps | signoff slack |
| Hold at SS, TT, FF | 0 (release 1.2 target: 6 ps) | +27.2 ps, +17.7 ps, +4.74 ps in both modes (6 ps target not met at FF; run16: +6.58 ps; run14, release 1.2: +4.97 ps) | signoff slack |
| Clock-gating setup and hold | 0 | at least +124.8 ps and +91.0 ps over 48 gates | signoff slack, timing/MODE/CORNER/sta.tsv |
| Slew and capacitance | Liberty (320 ps, 23.04 fF) | no pin over at any corner or mode; worst 298.6 ps | signoff electrical |
| Clock-pin slew at TT | 60 ps | 27.1 ps | signoff clocks |
| Port-register skew | 47.05 ps (5% of the period) | 22.7 ps at SS, 14.4 ps from the mean | signoff clocks, scripts/clock_tree_report.tcl |
| Static IR drop | 3% a rail | VDD 0.44%, VSS 0.94% (estimate) | signoff ir |
| Power | about 60 mW (grid sizing) | 35.68 mW (estimate; release 1.1: 57.90 mW; run12 by group in doc/integration.rst, section 9) | signoff power |
| DRC, LVS | no class beyond a stock block's, clean | pass, pass | signoff drc, lvs |
| Routing | clean | 0 router markers at the end of detailed routing | `route` stage |
| Functional equivalence | final = synthesized = RTL | equiv pass; rtl on the synthesized netlist pass; rtl on the final netlist open (tool row) | signoff equiv and rtl, make rtl-synthesized |
| Outline | die 41,450 to 41,650 um2, 1.5:1 | 249.48 x 166.32 um, 41,493.5 um2 | signoff placement |
| Global-route overflow | 0 | 0 | `grt` stage |
| Envelope latency | at most 30 cycles | 24 cycles at full rate (23 cycles and the Farrow's sample) | signoff bench, run workload |
| Envelope throughput | 983.04 MSps | 983.23 MSps | signoff bench, run workload |
| Iteration cycles times LANES | at most 32,768 | 8,543 x 3 = 25,629 | signoff bench, run workload |
| LANES | 3 to 6 | 3 | runs/lanes.rst |
| Cells | about 50,000 (estimate) | 111,762 placed | signoff placement |
| Synthesized cells | at most 150,000 (signoff size) | 107,048 | `synth` stage |
| SLVT share | at most 32% | 2.6% (2,855 of 111,762) | scripts/regfile_lane_slack.tcl |
| Register-file read and write cycles, setup slack | positive at SS and FF | +110.8 ps SS, +476.6 ps FF | scripts/regfile_lane_slack.tcl |
| Clock skew over registers, clk | project limit 60 ps | 59.3 ps SS, 41.5 ps FF | scripts/clock_tree_report.tcl |
| Scan chains | every flop, shift without error | 9 chains pass on the final netlist | scripts/scan_shift.py |
| Hand-off views | read back against the block | hold arcs within 0.00 ps, clock to output within 0.69 ps | scripts/views_readback.sh |
| Coverage | 90% of lines and branches | 99.60% lines, 99.17% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants |
| make signoff run time | under 5 hours (release 1.2: 4 hours) | 4.52 h (16,272 s), with 3-thread trials beside it from the tree stage to the ECO (run16: 4.46 h, run14: 3.08 h) | runs/run17.rst |

## Status

Closed: the specification and interface document, the bit-exact model
with its tests, the full RTL at LANES = 3 with all seven macros, the
top-level bench (twelve runs, and the request-rule case as an extra
bench), coverage and mutants in CI, the four-state
X check, the constraints by mode, the scripted flow from synthesis to GDS
with its ECO, the hand-off views with their read-back, and the
integration notes, and the clock gates of release 1.2 in the RTL, its
bench assertions and the tree stage. The RTL is frozen
(runs/rtl_freeze.rst); the changes made since, each with its reason, are
listed there.

Closure since run6 went by class, each fix at its cause and each with a
trial before a run. run7 carried the first round, run8 the rest, and
run9 the hold-buffer recovery:

- Slew and setup on the register file (runs/closure_electrical_setup.rst,
  runs/parasitic_correlation.rst): the global-route estimate now uses M4
  to M7 capacitance fitted to extraction, a closing design repair follows
  timing repair, and a BUFx4 goes next to the driver of any net still over
  the slew limit. run8's routed database had no slew or capacitance miss
  before the ECO (run6: 178 pins at SS), and routed setup came out 25.1 ps
  better than the global-route estimate (run6: 49.3 ps worse).
- Static IR (runs/closure_ir.rst): M8 and M9 straps at 10.8 um put two
  straps of each net under every bump pad; VSS 1.30% against 3.02% in
  run6.
- Gated clock branches (runs/closure_hold_tree.rst,
  runs/clock_skew_trace.rst): delay buffers ahead of clock gates whose
  registers are early at both corners, each step timed and undone if it
  widens the span of clk register arrivals at SS; registers left on
  branch nets moved to leaf nets.
- Hold buffers (runs/closure_hold_tree.rst, section 7): after the tree,
  each scan chain is walked again leaf by leaf, each macro with the setup
  slack for it gets a clock buffer of its own from an earlier net, and
  hold repair may use the HB delay cells. run9 has 1,168 hold buffers
  against run8's 6,004, and 114,089 cells against 118,713.
- Hold and setup in the ECO: global route keeps a 12 ps hold margin and
  repairs hold once more after its closing design repair, and the ECO
  holds hold to 6 ps at both corners by moving the leaf clock buffer of
  a thin endpoint to SLVT, setup to 20 ps at SS by moving the data cells
  of a path under it to SLVT, and slew to 304 ps (5% under the limit) by
  moving drivers to SLVT, wiring kept (run9: +13.5 ps to +28.2 ps at SS
  on one register-file read, runs/run9.rst; run11: FF hold +4.3 ps to
  +6.4 ps and worst slew 308.9 ps, runs/run11.rst).
- The rtl check (runs/closure_rtl.rst): three configurations and two
  signoff versions leave the same 518 registers, so it stays a `tool:`
  row.
- Outline: the die is frozen at 249.48 x 166.32 um (1.5:1, 41,493.5 um2)
  in the floorplan stage (doc/integration.rst, section 1).
- Legalization runs without the register-file fence, which stopped on a
  cell at 0.57 density (DPL-0017).

Open, and not signed off:

- signoff's rtl check reports 518 registers of the final netlist as
  differing from the RTL in run6, run7 and run8 (519 of 11,418 in run9 to
  run11; 518 of 11,427 in run13 and run14, open in run12 as well),
  with `scan_en` held, with
  the scan flops' SE pins held as `signoff help logic` documents, and with
  every SE pin held. It passes on the synthesized netlist, and equiv proves
  the final netlist equal to the synthesized one, so the final netlist
  equals the RTL by the two proofs together. It is a `tool:` row in
  signoff/pending; `make rtl-synthesized`, part of `make signoff`, runs the
  check on the synthesized netlist in its place.
- The skew of `clk` over its registers is 59.3 ps at SS in run17
  against the project's own 60 ps limit, a margin of 0.7 ps. Its ends
  are register-file entry gates whose arrivals move by up to 5 ps, and
  lane gates by up to 22 ps, between global routes of one placement,
  which the tree stage's placement estimate does not see
  (runs/clock_skew_trace.rst, sections 5 to 7).
- Hold at FF is +4.74 ps in run17 against release 1.2's +6 ps target
  (run16: +6.58 ps, run14: +4.97 ps). The worst pin is an ENVCAP
  write-data input, whose timing rests on the typical-only view; the
  ECO's extracted hold round read it over its 6.5 ps margin
  (runs/run17.rst, section 4).
- run17 took 4.52 h and run16 4.46 h, over release 1.2's 4-hour target;
  run16's global and detailed routing and ECO routing took 1.7 to 1.8
  times run14's, which was not traced.
- The tree stage's FF bound on macro arrival is missed on four macros in
  run13 and run14, which took the same taps (REF0 0.3 ps, TABLE_B
  0.6 ps, REF1 5.5 ps, ENVCAP 11.6 ps); the smallest miss is kept rather
  than no tap (runs/run13.rst, section 4), and ENVCAP has no tap within
  reach early enough at FF.
- The ECO's detailed routing stopped once with DRT-1231 on a scan-enable
  pin in run12, run13 and run14 (run12 and run13:
  `u_core_requests/u_config_crossing/destination_data[289]`, run14:
  `u_ring_regs/base[11][15]`), on a net that the ECO did not free, and
  a second attempt with the nets around the pin freed routes clean; the
  stopped attempt cost 598 s in run14 and 879 s in run13.
- Output setup of `env_data` at SS was +49.2 ps in run11 (run10: +52.3 ps)
  against +99.2 ps in run8: a delay cell for the output's hold budget and a scan link on
  the register's output (runs/run10.rst, section 8).
- The design is about twice the planned cell count (runs/lanes.rst).
- With the model's multitone reference, the envelope-delay loop does not
  converge at any programmable step. At the top step (`mu_d = 32767`) it
  stops 537 codes below and 361 codes above the true delay, 0.52 and 0.35
  sample against a band of 0.25 sample, and is still there after 200
  iterations (`model/step_study.py`). The plant's 2% supply headroom hides
  any delay error below 0.30 sample for this signal, so `G[16]` carries
  nothing inside the band, and outside it `G[16]` is 60 to 80 times
  smaller than with the two-tone. The step field tops out at 32767 and the
  update shift of `gnD` is fixed in the frozen design, so the loop gain
  cannot be raised from the ring. The gain and RF-path delay loops
  converge at the top step in 14 and 25 iterations (specification section
  5.8), not in the 10 of their three expected-failure tests, which stay
  as listed misses.
- Three mutant survivors and six uncovered branches, none of which an
  input can reach, are listed with their reasons in runs/rtl_freeze.rst.
- texel_eta is one flat level, so sign-off's flat timing across a
  hierarchy has nothing to judge.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/texel_eta.toml` signs the
block off. It also needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, KLayout, Verilator,
Icarus Verilog and Python 3 with NumPy.

## Test command

```
make ci
```

`.ci/run` installs what is missing and runs it. `make ci` runs the model
tests, `signoff run --only lock,design,bench`, `--only mutants` and
`--only coverage` (which also run the extra bench case `requests`,
since the main bench holds its limit of twelve runs), the four-state X
check and its negative run, the flow through global placement and
legalization, the floorplan and scan check
with its negative run, and `signoff run --early` on the legal database.
It took 19 minutes (1,117 s) from a clean clone with an empty HOME at 3
threads, on commit 9b26095, beside a `make signoff` at 12 threads.

`make signoff` builds the flow through routing, the ECO, fill, GDS and the
hand-off views (the three corners and the scan chains in sessions side by
side, then the two modes), then runs `signoff run` and, beside it, the own
checks in two lanes (`scripts/signoff_all.sh`): scan shift, clock tree,
utilization, routed register-file slack, the X check, the views read-back
and the hold-buffer classes, each with its negative run, and `make
rtl-synthesized`. `SIGNOFF_RECORD=1` renews
runs/signoff.csv and `SIGNOFF_RELEASE=1` applies the release bars. The
flow runs at 12 threads, the default of `THREADS` in the Makefile. In
run10 the stages from synthesis to GDS took 2.7 hours (global routing with
its repair 54 minutes, detailed routing 51, the ECO 8), the views 6.4
minutes, and the sign-off run with the own checks beside it 38
minutes, 3.42 hours in all (runs/run10.rst).

## Hand-off views

```
make views
make views-readback
```

`make views` builds the flow through GDS if needed and writes the views
of the final database into build/texel_eta/views: GDS (a link), the
abstract LEF (M1 to M7 blocked over the outline, M8 and M9 straps as
supply pins), Liberty at SS, TT and FF, each written in its own session
from that corner's extraction with an SDC that has no driving cell, the
final netlist with and without the physical-only cells, SPEF at each
corner and the resolved SDC of each mode. `make views-readback` reads
them back under a one-instance top and compares the Liberty's port arcs
with the block's own timing (runs/views_readback.rst). The file list for
the top level, with the target of each, is in doc/integration.rst,
section 11.

## Releases

A release is named by the commit on main that it was cut from, since the
repository keeps its main branch alone and no tags. Each is given below
with the run that built it from a clean checkout. The records of a run,
runs/signoff.csv and the pending list among them, land in the commits
after it.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 7f32118 (design, constraints and flow of afbfc5b) | run8 (runs/run8.rst) | `SIGNOFF OPEN`: 28 checks pass, rtl open (`tool:` row); `--release` fails on rtl | first full-size release |
| 1.1, first record | a4b7bdb (design, constraints and flow of 1510305) | run9 (runs/run9.rst) | `SIGNOFF OPEN`: 27 checks pass, rtl open (`tool:` row), record written; a second run on the same database: 28 pass with the record compared (22 of 22), rtl open; `--release` fails on rtl | hold-buffer recovery: scan chains ordered by clock leaf after the tree, a clock buffer of its own for five macros, HB delay cells in hold repair, an ECO setup margin of 20 ps at SS; the register-file figure covers every path into the lane operand registers; the chain order is handed over as a scan DEF; not one pass, and 28 s over the 4-hour target |
| 1.1 | 27ba1f3 | run10 (runs/run10.rst) | `SIGNOFF OPEN`: 27 checks pass, rtl open (`tool:` row), record written; two further runs on the same database: 28 pass with the record compared (22 of 22), rtl open; `--release` fails on rtl | the design and flow of the first record, with the views' corner sessions side by side and the own checks in two lanes; one pass from an empty build folder in 3.42 h |
| 1.2 candidate, not released | 8424366 | run12 (runs/run12.rst) | `SIGNOFF FAIL`: 26 checks pass, slack fails on hold (-12.9 ps SS, -5.2 ps TT, -10.6 ps FF), rtl open (`tool:` row); record not committed | clock gates on the seven macros and the 32 register-file entries, 35.70 mW against 57.90 mW; tree stage with gated macros; 5.32 h from an empty build folder |
| 1.2 candidate, not released | f98974f | run13 (runs/run13.rst) | `SIGNOFF OPEN`: 27 checks pass, rtl open (`tool:` row); hold +5.998 ps at FF under the +6 ps target, 5.19 h; record not committed | hold ECO with delay cells on the routed database; macro tap trials for all macros at once |
| 1.2 | 7d8598f (design, constraints and flow of 9f7f31f) | run14 (runs/run14.rst) | `SIGNOFF OPEN`: 27 checks pass, rtl open (`tool:` row), record written; hold +4.97 ps at FF under the +6 ps target, open after three runs; `make signoff` 3.08 h | the ECO's hold margin at 6.5 ps; one pass from an empty build folder, every other target of release 1.2 met |
| 1.3 candidate, not released | 9b26095 | run16 (runs/run16.rst) | `SIGNOFF OPEN`: 27 checks pass, rtl open (`tool:` row), record written; own clock-tree report fails (clk skew 78.8 ps at SS against 60 ps); 4.46 h | request rules around an iteration (TABLE_WRITE and MARK_PENDING refused while a capture with adapt_enable is armed or recording; a write or mark taken during a capture keeps the shadow table from the iterations of that capture path) and no bundle transfer starting in reset; the tree stage's chain reorder keeps a synchronizer pair at a chain's end; hold +6.58 ps at FF |
| 1.3 candidate, not released | e16a236 (flow of 74cc3bd) | run17 (runs/run17.rst) | `SIGNOFF OPEN`: 27 checks pass, rtl open (`tool:` row), record written; every own check passes (clk skew 59.3 ps at SS); hold +4.74 ps at FF under the +6 ps target; 4.52 h | tree stage: registers off branch nets, each balance step timed and undone when it widens the SS span of clk register arrivals |

Since release 1.1, commits 1166016 and f653b5f raise the margins that
the block hands over, with no target or limit changed: global route
repairs hold once more after its closing design repair, and the ECO
keeps 6 ps of hold at both corners and slew 5% under the limit. run11
(runs/run11.rst) built them on run10's stages up to the clock tree,
which no input of theirs changed, and is not a run from an empty build
folder, so it is not a release: `SIGNOFF OPEN` with 27 checks passing
and rtl open (`tool:` row), record written; two further runs on the same
database: 28 pass with the record compared (22 of 22), rtl open, and
`--release` fails on rtl; hold +6.2 ps at SS, +9.9 ps
at TT and +6.4 ps at FF (run10: +9.8, +9.5, +3.5 ps), setup +28.6 ps at
SS, worst slew 308.9 ps (run10: 319.1 ps), 1,169 hold buffers, 114,090
cells, 57.90 mW.

Release 1.2 gates the clocks of the seven macros and of the 32
register-file entries for power (commits 3c64894 and 8424366;
runs/rtl_freeze.rst, section 6). run12 (runs/run12.rst) built commit
8424366 from an empty build folder in one `make signoff`, and it is not
a release: `SIGNOFF FAIL`, with every check of release 1.1 passing
except slack, whose hold misses by 12.9 ps at SS, 5.2 ps at TT and
10.6 ps at FF in both modes (14 endpoints), and rtl open as before. Its
power is 35.70 mW against 57.90 mW, and its other release 1.2 targets
are given below. The hold misses come from the tree: the tree builder
balanced the register tree against the register-file gates with delay
buffers in its trunk, which left the first register of scan chain 3
51 ps after the register that the input budget counts from at SS, and
ENVCAP's macro clock arrives 77 ps after its write-data launch at FF,
since no tap within 100 um of its clock pin is early enough. The ECO
changes no wiring and could not mend either. The fix is in the tree
stage (runs/run12.rst, section 3), and release 1.2 stays open until a
`make signoff` from a clean checkout passes.

Commit f98974f adds delay cells to the ECO where the Vt swaps leave hold
under 6 ps, routed again on the routed database, and times the macro
gates' candidate taps for all macros at once. The ECO on run12's routed
database gives sign-off's slack check a pass: hold +8.0, +10.0 and
+6.0 ps at SS, TT and FF in both modes, setup +44.0 ps at SS
(runs/run13.rst, section 3). run13 built f98974f from an empty build
folder in 5.19 h and ends `SIGNOFF OPEN`, release 1.1's verdict: 27
checks pass and rtl is open as before, with hold +19.6, +17.0 and
+5.998 ps at SS, TT and FF in both modes, setup +21.0 ps at SS and
35.68 mW. It misses the hold target by 0.002 ps at FF and the 4-hour
target, so it is not recorded as release 1.2 (runs/run13.rst, section
7).

Commit 9f7f31f sets the ECO's hold margin to 6.5 ps. run14 built it
(commit 7d8598f, whose design, constraints and flow are 9f7f31f's) from
an empty build folder with `SIGNOFF_RECORD=1` in 3.08 h, with nothing
beside it, and ends `SIGNOFF OPEN`, release 1.1's verdict: 27 checks
pass, rtl is open as before and the record is written
(runs/signoff.csv). Hold is +19.7, +14.2 and +4.97 ps at SS, TT and FF
in both modes, setup +20.5 ps at SS, 35.70 mW. It meets every target of
release 1.2 but hold at FF, which three runs have missed (run12, run13
and run14); by the rule for release 1.2, that target stays open with its
best figure, +5.998 ps (run13), and its cause: the ECO's hold repair
times every net on global-route estimates, which read ENVCAP's
`wd_in[2]` 25.7 ps better than the extraction, so it cannot see that
pin (runs/run14.rst, section 6). run14 is release 1.2.

| Target of release 1.2 | run10 (1.1) | run11 | run12 | Met in run12 | run13 | run14 (1.2) | Met in run14 |
|---|---|---|---|---|---|---|---|
| Sign-off power (estimate) | 57.90 mW | 57.90 mW | 35.70 mW (macros 1.33 mW of views against 20.93) | yes, at most 43.0 mW | 35.68 mW | 35.70 mW | yes |
| Setup at SS | +26.2 ps | +28.6 ps | +41.9 ps | yes, at least +20 ps | +21.0 ps | +20.5 ps | yes |
| Hold at SS, TT, FF, both modes | +9.8, +9.5, +3.5 ps | +6.2, +9.9, +6.4 ps | -12.9, -5.2, -10.6 ps | no, at least +6 ps | +19.6, +17.0, +5.998 ps (not met) | +19.7, +14.2, +4.97 ps | no, open after three runs |
| Clock-gating setup and hold | positive | positive | at least +155.2 ps setup and +103.4 ps hold over the 48 gates, every corner and mode | yes | at least +152.3 ps setup and +101.4 ps hold | at least +153.9 ps setup and +103.2 ps hold | yes |
| Worst slew | 319.1 ps | 308.9 ps | 294.2 ps, no pin over the flow's 304 ps | yes, under 320 ps | 290.0 ps | 302.9 ps | yes |
| Hold buffers | 1,168 | 1,169 | 1,370 | yes, at most 1,500 | 1,422 | 1,441 | yes |
| Placed cells | 114,089 | 114,090 | 111,259 | yes, at most 115,000 | 111,404 | 111,287 | yes |
| Static drop, VDD and VSS | 0.72%, 1.30% | 0.72%, 1.30% | VDD 0.45%, VSS 0.93% (estimate) | yes | VDD 0.45%, VSS 0.92% (estimate) | VDD 0.45%, VSS 0.92% (estimate) | yes |
| Checks that passed in 1.1 | 27 and the record | 27 and the record | all but slack | no | all (rtl open as in 1.1) | all (rtl open as in 1.1), record written | yes |
| `make signoff` from a clean checkout | 3.42 h | not a clean run | 5.32 h (19,168 s) | no, under 4 hours | 5.19 h (18,699 s), not met | 3.08 h (11,080 s) | yes |

Commits 113e313 and 9b26095 change the RTL for three faults of the
request rules and of the status crossing (runs/rtl_freeze.rst, section
7): a table write between the trigger of an iteration and its start was
answered done and then overwritten, a set marked pending during a capture
was rewritten by the iteration that the capture started, and the status
hold register reloaded during a core reset while the ring side could
copy it. run15 (runs/run15.rst) stopped in the tree stage on a chain that
ends in a synchronizer pair, fixed in 6986dc9. run16 built 9b26095 from
an empty build folder with `SIGNOFF_RECORD=1` in 4.46 h and ends `SIGNOFF
OPEN` with 27 checks passing, rtl open as before and the record written
(runs/signoff.csv), but its own clock-tree report fails on clk skew at
SS (78.8 ps). Commit 74cc3bd mends the tree stage for that
(runs/clock_skew_trace.rst), and run17 built e16a236, which carries it,
from an empty build folder with `SIGNOFF_RECORD=1` in 4.52 h. It ends
`SIGNOFF OPEN` with 27 checks passing, rtl open as before, the record
written (runs/signoff.csv) and every own check passing, clk skew 59.3 ps
at SS. Hold is +27.2, +17.7 and +4.74 ps at SS, TT and FF in both modes,
setup +24.5 ps at SS, 35.68 mW. It is not a release: hold at FF misses
release 1.2's +6 ps target, and the run misses its 4-hour target.
Release 1.2 (run14) remains the last release, and run17's database is
the best routed one and the source of the hand-off views. No ECO or
metal-change script lies outside the flow; the ECO stage (flow/eco.tcl,
flow/eco_hold.tcl) is part of `make signoff`.

A rerun of the same commit can differ by a few picoseconds once detailed
routing has run. A `make signoff` of release 1.0's commit from a clean
checkout on a fresh machine of the same kind repeated its verdict, with
setup +38.8 ps at SS against run8's +36.4 ps and hold +2.8 ps at FF
against +2.7 ps, within the tolerance of signoff's record check. run10
built release 1.1's design and flow again from an empty build folder:
every figure up to global routing equalled run9's, and after detailed
routing setup read +26.2 ps at SS against +28.2 ps and hold +3.5 ps at
FF against +2.4 ps.

Release 1.1 had targets of its own, which are not locked limits. They
are given below against run10, with run9, its first record:

| Target of release 1.1 | run8 (1.0) | run9 (1.1, first record) | run10 (1.1) | Met in run10 |
|---|---|---|---|---|
| Hold buffers, final database | 6,004 | 1,168 | 1,168 (309 scan-in only, 32 scan-in among others, 212 macro, 54 flop data, 561 gate input) | yes, at most 2,500 |
| Placed cells | 118,713 | 114,089 | 114,089 | yes, below 1.0 |
| Power (signoff, estimate) | 58.05 mW | 57.90 mW | 57.90 mW | yes, below 1.0 |
| Hold at every corner and mode | +2.7 ps | +2.4 ps at FF | +3.5 ps at FF, +9.5 ps at TT, +9.8 ps at SS | yes, at least +2 ps |
| Setup at SS | +36.4 ps | +28.2 ps | +26.2 ps | yes, at least +20 ps |
| Slew | worst 317.7 ps | worst 311.8 ps | worst 319.1 ps, no pin over | yes |
| Checks that passed in 1.0 | 28 and all own scripts | 28 and all own scripts | 28 (record compared, 22 of 22) and all own scripts | yes, rtl alone open as in 1.0 |
| `make signoff` from a clean checkout | 3.4 h | 14,428 s (4.01 h), not one pass | 12,328 s (3.42 h), one pass | yes, under 4 hours |

run9 missed the time target by 28 s: the views ran one session after
another (17 minutes), and the own checks one at a time beside the
sign-off run (64 minutes). run10 runs the views' corner sessions side by
side and the own checks in two lanes, which took 6.4 and 38 minutes
(runs/run10.rst, section 6).

The power by group and the hold arcs at the ports are in
doc/integration.rst, sections 9 and 6. Hold repair's 50 ps on the macro
inputs comes from the macros' typical-only views, so the macro figures
are estimates.

Known limitations of release 1.2:

- signoff's rtl check on the final netlist is open (a `tool:` row); the
  final netlist equals the RTL only through equiv and the rtl check on
  the synthesized netlist together.
- Hold is +4.97 ps at FF on ENVCAP's write-data pin `wd_in[2]`, under
  the release's own 6 ps target (release 1.1: +3.5 ps on a scan link).
  A top level that times hold inside an instance a few picoseconds worse
  than the block alone must add its own margin (doc/integration.rst,
  section 6).
- The macro clocks of REF0, TABLE_B, REF1 and ENVCAP arrive 0.3 to
  11.6 ps later at FF, against their write-data launch, than in release
  1.1 (finding 14); hold repair covers the difference.
- Timing through the macros, the macro power and the IR drop rest on the
  macros' typical-only views and are estimates.
- The envelope-delay loop does not converge with a multitone reference at
  any programmable step (section Status).
- The block has about 111,000 placed cells, twice the planned count.

Known limitations of release 1.1:

- signoff's rtl check on the final netlist is open (a `tool:` row); the
  final netlist equals the RTL only through equiv and the rtl check on
  the synthesized netlist together.
- Hold is +3.5 ps at FF on one scan link (+2.4 ps in run9). A top level
  that times hold inside an instance a few picoseconds worse than the
  block alone must add its own margin (doc/integration.rst, section 6).
- The worst slew at SS is 319.1 ps against the 320 ps limit, on an input
  of the register file's read logic (run9: 311.8 ps); a rerun can move
  it by a few picoseconds either way.
- Timing through the macros, the macro power and the IR drop rest on the
  macros' typical-only views and are estimates.
- The envelope-delay loop does not converge with a multitone reference at
  any programmable step (section Status).
- The block has about 114,000 placed cells, twice the planned count.
- run10 took 3.42 h. Its stages up to global routing ran 8 to 29%
  longer than the same stages of run9 on the same machine, and its
  later stages shorter, so a clean checkout can take some minutes more
  or less.

Known limitations of release 1.0:

- signoff's rtl check on the final netlist is open (a `tool:` row); the
  final netlist equals the RTL only through equiv and the rtl check on
  the synthesized netlist together.
- Hold margins are +2.7 ps at FF and +7.7 ps at TT, and the worst slew
  at SS is 317.7 ps against 320 ps. A top level that times hold inside
  an instance a few picoseconds worse than the block alone must add its
  own margin (doc/integration.rst, section 6).
- Timing through the macros, the macro power and the IR drop rest on the
  macros' typical-only views and are estimates.
- The envelope-delay loop does not converge with a multitone reference at
  any programmable step (section Status).
- The block has about 119,000 placed cells, twice the planned count.

## Layout of the repository

| Folder        | Contents                                              |
|---------------|-------------------------------------------------------|
| rtl/          | SystemVerilog, one module a file                      |
| tb/           | top-level testbench, scan shift bench, kit-cell models |
| model/        | bit-exact Python reference model and its tests        |
| tests/        | vector generator, generated cases, damage scripts     |
| constraints/  | SDC for the flow and for the func and shift modes       |
| flow/         | synthesis settings and the Tcl stages                 |
| scripts/      | the project's own checks and reports                  |
| signoff/      | sign-off configuration, locked limits, open items     |
| runs/         | run table, run records, layout pictures               |
| doc/          | specification, interface, integration, review         |
