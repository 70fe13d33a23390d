# Texel-ETA

Texel-ETA aligns the envelope-tracking supply of one uplink transmit chain
with its RF signal. It forms the magnitude of the reference I/Q stream,
shapes it through a 256-entry table with linear interpolation, delays it by
a programmed integer and fractional number of samples and drives a 16-bit
envelope DAC. On a trigger it captures 2,048 samples of reference, envelope
and feedback, and a fixed-schedule adaptation engine steps the two delay
estimates and sixteen segment gains and rewrites the shadow table. It is one
flat ASAP7 block with seven SRAM macros, clocked at 941 ps (1.0625 GHz).

![Placed texel_eta, flow run run2: standard cells in blue, SRAM macros in grey](runs/placed_run2.png)

The picture is the legal placement of flow run `run2` (commit d118e7a's
flow on the RTL of commit cab0c5e), drawn by `scripts/layout_picture.py`.

The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the
floorplan and integration notes in [doc/integration.rst](doc/integration.rst)
and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The figures below were measured on this checkout. Timing is from the
placed database of flow run `run2` with ideal clocks, scan flip-flops,
clock gates, 5% derates and 28 ps of setup uncertainty in. Sign-off has
not run past `--early`, so no figure here is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed worst setup slack | no worse than -47 ps before routing, 0 at sign-off | -33.3 ps (TNS -221 ps) | flow run2, placed |
| Setup at FF, placed | 0 | +215.8 ps | flow run2, placed |
| Hold at FF, placed (before the clock tree) | 0 | -3.8 ps | flow run2, placed |
| Envelope latency | at most 30 cycles | 23 cycles | bench run workload |
| Envelope throughput | 983.04 MSps | 983.23 MSps | bench run workload |
| Iteration cycles times LANES | at most 32,768 | 8,543 x 3 = 25,629 | bench run workload |
| LANES | 3 to 6 | 3 | runs/lanes.rst |
| Placed cells | about 50,000 (estimate) | 108,323 | flow run2, placed |
| Starting utilization | 52% | 51.8% at floorplan, 54.4% placed | flow run2 |
| Register-file region density | under 60% | 57.3% | flow run2 |
| SLVT share | at most 32% | 0% of 108,323 cells (LVT only) | scripts/regfile_lane_slack.tcl on run2 |
| Register file to lanes, setup slack | positive at SS and FF | +391.7 ps SS, +643.4 ps FF (placed, ideal clocks) | scripts/regfile_lane_slack.tcl on run2 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants |
| Static IR drop | 3% a rail | not run | no routed database |
| DRC, LVS, antennas | clean | not run | no routed database |

The bench figures come from `signoff run --only bench` on commit
f315341. Timing through the macros rests on their typical-only views and
is an estimate.

## Status

Closed: the specification and interface document, the bit-exact model
with its tests, the full RTL at LANES = 3 with all seven macros, the
top-level bench (ten runs, 8 s, all passing in `signoff`), the four-state
X check, mutants, the constraints by mode, synthesis and the scripted flow
through floorplan, macros, pins, grid, taps, scan stitching (eight chains
on `clk`, one on `ring_clk`), global placement, legalization and repair at
SS and FF, `signoff --early` on the placed database, and a placed worst
slack of -33.3 ps at SS, within the 47 ps allowed before routing.

Open, and not signed off:

- No clock tree, routing, GDS or full `signoff run` yet, so slack, hold,
  clock slew, IR drop, DRC and LVS are unmeasured. texel_eta is one flat
  level, so sign-off's flat timing across a hierarchy has nothing to judge.
- The worst placed path (-33.3 ps) is the sequencer's shared 17x17
  multiplier into its product register.
- The design is about twice the planned cell count (runs/lanes.rst).
- Three multitone convergence tests of the model are expected failures:
  the gain loop removes 34% of a 5% error in ten iterations, and both
  delay loops move too slowly or sit in a dead zone. The two-tone plant
  converges.
- Mutant survivors: an acknowledge synchronizer inversion (equivalent by
  reasoning), an unreachable read-wait reset and a tail-counter mutant
  that LANES = 3 cannot expose.
- The bench's overflow case of the capture index queue leaves the capture
  incomplete; the specification does not yet state the outcome.
- An assertion in shaping_tables can fire before reset when registers
  start at random values; signoff's RTL runs start from zeros.
- Coverage has not been measured.
- The congestion map of the register-file region needs a global route,
  which has not completed on the unbuffered clock nets of the placed
  database; the map is open until the clock tree is built.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/texel_eta.toml` signs the
block off. It also needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog and Python 3 with NumPy.

## Test command

```
make ci
```

`.ci/run` installs what is missing and runs it. `make ci` runs the model
tests, `signoff run --only lock,design,bench` and `--only mutants`, the
four-state X check and its negative run, the flow through global
placement and legalization, the floorplan and scan check with its
negative run, and `signoff run --early` on the legal database. It takes
43 minutes on 8 threads from a clean clone.

## Layout of the repository

| Folder        | Contents                                              |
|---------------|-------------------------------------------------------|
| rtl/          | SystemVerilog, one module a file                      |
| tb/           | top-level testbench and simulation models of kit cells |
| model/        | bit-exact Python reference model and its tests        |
| tests/        | vector generator and generated cases                  |
| constraints/  | SDC for the flow and for the func and shift modes     |
| flow/         | synthesis settings and the Tcl stages                 |
| scripts/      | the project's own checks                              |
| signoff/      | sign-off configuration, locked limits, open items     |
| runs/         | run table, run records, layout pictures               |
| doc/          | specification, interface, integration, review         |
