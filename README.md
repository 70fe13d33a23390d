# Texel-ETA

Texel-ETA aligns the envelope-tracking supply of one uplink transmit chain
with its RF signal. It forms the magnitude of the reference I/Q stream,
shapes it through a 256-entry table with linear interpolation, delays it by
a programmed integer and fractional number of samples and drives a 16-bit
envelope DAC. On a trigger it captures 2,048 samples of reference, envelope
and feedback, and a fixed-schedule adaptation engine steps the two delay
estimates and sixteen segment gains and rewrites the shadow table. It is one
flat ASAP7 block with seven SRAM macros, clocked at 941 ps (1.0625 GHz).

![Routed texel_eta, flow run run4: M2 to M7 of the final GDS](runs/layout_run4.png)

The picture shows M2 to M7 of run4's routed GDS, drawn by
`scripts/gds_picture.py` (`make layout-picture`); the register-file
region is the dense block right of centre. The placement of flow run
`run2` is in [runs/placed_run2.png](runs/placed_run2.png), and the
congestion map of run4's global route in
[runs/congestion_grt.png](runs/congestion_grt.png).

The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the
floorplan and integration notes in [doc/integration.rst](doc/integration.rst)
and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target against the last measured figure and the run
it comes from. The block is not signed off. The last full `signoff run`
(51 minutes, runs/run4_signoff.rst) ran every check on run4's routed
database, taken to GDS without its ECO stage, and failed on rtl, routing,
drc, slack, clocks and electrical, each listed in signoff/pending. Timing
through the macros and the macro power rest on their typical-only views
and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS | 0 | -73.4 ps (49 endpoints, TNS -1.105 ns) | signoff, run4 routed, no ECO |
| Setup at FF | 0 | +192.9 ps | signoff, run4 routed, no ECO |
| Hold | 0 | -8.3 ps SS, -5.5 ps TT, -6.9 ps FF | signoff, run4 routed, no ECO |
| Slew and capacitance | Liberty (320 ps, 46 fF) | 1,733 pins over at SS, 9 over | signoff electrical, run4 |
| Clock-pin slew at TT | 60 ps | 61.6 ps on 2 pins | signoff clocks, run4 |
| Port-register skew | 30 ps | 22.7 ps | signoff clocks, run4 |
| Static IR drop | 3% a rail | VDD 1.46%, VSS 2.999% (estimate) | signoff ir, run4 |
| Power | about 60 mW (grid sizing) | 56.8 mW (estimate) | signoff power, run4 |
| DRC | no class beyond a stock block's | 121 markers in 3 rules on clock trunks | signoff drc, run4 |
| Routing | clean | 16 markers (15 Rect Only, 1 spacing) | signoff routing, run4 |
| LVS | clean | pass | signoff lvs, run4 |
| Global-route overflow | 0 | 0 | run4, `grt` stage |
| Envelope latency | at most 30 cycles | 23 cycles | signoff bench, run workload |
| Envelope throughput | 983.04 MSps | 983.23 MSps | signoff bench, run workload |
| Iteration cycles times LANES | at most 32,768 | 8,543 x 3 = 25,629 | signoff bench, run workload |
| LANES | 3 to 6 | 3 | runs/lanes.rst |
| Cells | about 50,000 (estimate) | 114,989 placed | run4, signoff placement |
| Synthesized cells | at most 150,000 (signoff size) | 107,173 (run4); 108,747 with the array mapping | signoff size; `make synth` |
| Starting utilization | 52% | 51.8% | scripts/utilization.tcl |
| SLVT share | at most 32% | 1.5% | run4, `grt` stage |
| Register file to lanes, setup slack | positive at SS and FF | -53.7 ps SS, +349.0 ps FF | scripts/regfile_lane_slack.tcl, run4 final, no ECO |
| Clock skew over registers, clk | project limit 60 ps | 58.9 ps SS, 39.3 ps FF | scripts/clock_tree_report.tcl, run4 final |
| Utilization after routing | region density at most 0.75 | 56.4% core, region 0.604 | scripts/utilization.tcl, run4 final |
| Scan chains | every flop, shift without error | 9 chains pass on the routed netlist | scripts/scan_shift.py, run4 final |
| Coverage | 90% of lines and branches | 99.35% lines, 98.87% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants |

## Status

Closed: the specification and interface document, the bit-exact model
with its tests, the full RTL at LANES = 3 with all seven macros, the
top-level bench (eleven runs), coverage and mutants in CI, the four-state
X check, the constraints by mode, and the scripted flow from synthesis
through placement, clock trees, global and detailed routing, fill and GDS.
The RTL is frozen (runs/rtl_freeze.rst): from here on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit.

Open, and not signed off:

- run4's ECO stage has not completed. Its first form restarted the router
  from broken wiring, its second stopped on DRT-1231, and its third
  rerouted every neighbour net in global routing; the stage now ends global
  routing before it frees the neighbours' wires (runs/run4_tree_route.rst).
- run6, which carries every fix below, runs `make signoff` from a clean
  checkout (runs/run6_clean.rst). Through global routing it reached
  +13.3 ps setup at SS and +8.1 ps hold at FF with no overflow; detailed
  routing was running at the last commit. Its sign-off verdict, the
  hand-off views and runs/signoff.csv follow from it.
- Fixed in the flow but not yet measured on a routed run: the clock trunk
  rule (double spacing, default width) against the routing and DRC
  markers; margins at global route and the ECO's slew repair against the
  register-file slew and setup misses; smaller leaf clusters against the
  clock-pin slew; register names kept through synthesis for `rtl`;
  LVT and SLVT fillers.
- VSS meets the IR limit with no margin (20.99 mV of 21 mV), since its
  bump array holds 8 pads against 15 for VDD.
- Gated clock branches arrive up to 170 ps before ungated ones; hold
  repair added 5,139 buffers.
- The design is about twice the planned cell count (runs/lanes.rst).
- Three multitone convergence tests of the model are expected failures.
- Mutant survivors 17, 104 and 105, and eight uncovered branches, are
  listed with their reasons in runs/rtl_freeze.rst.
- The specification does not state the outcome of an index-queue
  overflow in `capture`, and an assertion in `shaping_tables` can fire
  before reset from a random start.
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
`--only coverage`, the four-state X check and its negative run, the flow
through global placement and legalization, the floorplan and scan check
with its negative run, and `signoff run --early` on the legal database.
It took 35 minutes from a clean clone with an empty HOME (4 threads).

`make signoff` builds the flow through routing, the ECO, fill, GDS and the
hand-off views (`make views`: Liberty at SS, TT and FF, LEF, netlist,
SPEF), then runs `signoff run` and the own checks (`scripts/signoff_all.sh`):
scan shift, clock tree, utilization, routed register-file slack and the
X check, each with its negative run.

## Layout of the repository

| Folder        | Contents                                              |
|---------------|-------------------------------------------------------|
| rtl/          | SystemVerilog, one module a file                      |
| tb/           | top-level testbench, scan shift bench, kit-cell models |
| model/        | bit-exact Python reference model and its tests        |
| tests/        | vector generator, generated cases, damage scripts     |
| constraints/  | SDC for the flow, the func and shift modes, the views |
| flow/         | synthesis settings and the Tcl stages                 |
| scripts/      | the project's own checks and reports                  |
| signoff/      | sign-off configuration, locked limits, open items     |
| runs/         | run table, run records, layout pictures               |
| doc/          | specification, interface, integration, review         |
