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

The picture is the legal placement of flow run `run2`, drawn by
`scripts/layout_picture.py`. The congestion map of the global route of
run4 is in [runs/congestion_grt.png](runs/congestion_grt.png).

The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the
floorplan and integration notes in [doc/integration.rst](doc/integration.rst)
and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target against the last measured figure and the run
it comes from. The block is not signed off: no full `signoff run` has
completed on a routed database yet. Timing through the macros rests on
their typical-only views and is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS after the clock tree | 0 | +10.1 ps | run4, `cts` stage, placement parasitics |
| Setup at SS on global-route parasitics | 0 | -2.6 ps (TNS -3.9 ps) | run4, `grt` stage |
| Setup at FF | 0 | +190.1 ps | run4, `grt` stage |
| Hold at FF | 0 | +8.2 ps | run4, `grt` stage |
| Global-route overflow | 0 | 0 | run4, `grt` stage |
| Setup at SS, routed and extracted, before the ECO | 0 | -73.4 ps (TNS -1.10 ns) | run4, `eco` stage |
| Hold, routed and extracted, before the ECO | 0 | -13.3 ps SS, -9.6 ps FF | run4, `eco` stage |
| Detailed-route markers | 0 | 10 (9 Rect Only on M5 clock trunks, 1 pin spacing) | run4, `route` stage |
| Envelope latency | at most 30 cycles | 23 cycles | signoff bench, run workload |
| Envelope throughput | 983.04 MSps | 983.23 MSps | signoff bench, run workload |
| Iteration cycles times LANES | at most 32,768 | 8,543 x 3 = 25,629 | signoff bench, run workload |
| LANES | 3 to 6 | 3 | runs/lanes.rst |
| Cells | about 50,000 (estimate) | 114,989 after repair | run4, `grt` stage |
| Synthesized cells | at most 150,000 (signoff size) | 107,173 | signoff size |
| Starting utilization | 52% | 51.8% | scripts/utilization.tcl |
| SLVT share | at most 32% | 1.5% | run4, `grt` stage |
| Register file to lanes, setup slack | positive at SS and FF | +28.8 ps SS, +358.2 ps FF | scripts/regfile_lane_slack.tcl on run4 `grt`, global-route parasitics |
| Clock skew, clk | project limit 60 ps at SS | 66.0 ps SS, 38.6 ps FF | scripts/clock_tree_report.tcl on run4 `grt` |
| Worst clock-pin slew | 60 ps at TT (judged by signoff) | 86.4 ps SS, 57.1 ps FF | scripts/clock_tree_report.tcl on run4 `grt` |
| Scan chains | every flop, shift without error | 9 chains pass, broken copy fails | scripts/scan_shift.py on run4 `grt` |
| Coverage | 90% of lines and branches | 99.35% lines, 98.87% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants |
| Static IR drop | 3% a rail | not measured | no final database |
| DRC, LVS, routing | clean | not measured | no final database |

`signoff run --only lock,design,bench,coverage,mutants,size` passes on
this checkout. `--only structure,equiv,crossings,gatesim` passes on the
netlist of the run4 global-route database; `rtl` fails there (see Status).

## Status

Closed: the specification and interface document, the bit-exact model
with its tests, the full RTL at LANES = 3 with all seven macros, the
top-level bench (eleven runs, 8.9 s), coverage and mutants in CI, the
four-state X check, the constraints by mode, synthesis and the scripted
flow through placement, clock trees, global routing with repair at SS
and FF, the scan shift simulation, the congestion map, and the own
checks of the clock tree, utilization and exit criterion 2. The RTL is
frozen (runs/rtl_freeze.rst): from here on an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

Open, and not signed off:

- run4 is routed with 10 markers left (signoff/pending). The ECO stage
  resized or added 135 cells against -73.4 ps of extracted setup slack at
  SS, but its detailed routing failed (3.9 million violations in its first
  pass, then signal 11; runs/run4_tree_route.rst), so fill, GDS, the
  hand-off views and the full `signoff run` did not follow. Signed-off
  slack, clock slew at typical, IR drop, DRC and LVS are unmeasured, and
  `make signoff` has not yet run from a clean checkout.
- The clock trunks' double width on M5 leaves Rect Only markers, and the
  `ring_clk` and `ring_rst_n` pins sit one track apart on the south edge.
  Both need a change before routing (trunk rule on M6 and M7 only, wider
  pin spacing).
- signoff `rtl`: all 34 outputs and 781 macro inputs are proved equal to
  the RTL, but 959 of 11,245 registers are unmatched or unproved, because
  synthesis merged equal registers across the lanes and renamed the
  square-root arrays (signoff/pending).
- clk skew between registers is 66.0 ps at SS on global-route
  parasitics, over the project's own 60 ps limit, and gated branches arrive up to 170 ps before ungated
  ones; hold repair added 5,139 buffers.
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
It took 28 minutes from a clean clone with an empty HOME.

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
