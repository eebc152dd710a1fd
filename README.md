# Oxheart-RPE

Oxheart-RPE is the MTN ring protection engine of the metro transport switch
chip. One instance terminates one ring with an east and a west 200G ring port
(four 66b blocks a cycle on a 40-slot calendar), builds each transmit calendar
from through, add and loopback blocks under a ring map, and wraps or steers
the ring on signal fail and APS. It also carries the fabric's 512-bit bus
through two pipeline stages. The block is built flat in ASAP7 with twelve
`fakeregfile_64x64` macros, a 1.125 GHz core clock, full scan and regional
clock gating. The chip carries six instances.

![Final block](runs/layout_final.png)

*Final layout of run 18, the database of release 1.0 (`make layout-picture`;
cells and fill light blue, scan flops and clock gates dark blue, macros grey,
channel keep-outs hatched, pins red).*

**Status: release 1.0 is commit `d89def5`, signed off. Release 1.1 (the forced switch, an ECO on release 1.0's database) is in progress.**
`signoff run --release` on run 20 ended `SIGNOFF PASS` (29 checks passed, in
the func and shift modes at SS, TT and FF), as did run 20's `make signoff`
from a clean checkout of the release commit. Its trunk report met every
target, and the final netlist's wrap latency is 7 cycles. The block is one flat level, so this flat timing is the sign-off
timing itself. **RTL freeze** is at commit `60f7958` (the RTL has not changed
since), with the outline 156.978 um wide by 143.100 um high, 22,464 um2.

Run 18 is `make signoff` from a clean checkout of `d97c938` whose build
folder was seeded with run 17's through the route stage (each stage's inputs
are compared by content, so the ECO and everything after it ran again). Its
`signoff run` ended `SIGNOFF OPEN` with 28 checks passing and only the record
open, since `runs/signoff.csv` still held run 1's figures. `signoff run
--record` on run 18's build wrote the record, and the pending list was
emptied (`d89def5`, the release commit). Run 20 is `make signoff` from a clean
checkout of `d89def5` on a copy of run 18's build (the views, the trunk
report, the feed check, the simulations of the final netlist and the whole
sign-off ran again), with `signoff run --release` beside it. The figures
below are run 18's, which run 20 judged again on the same database; the
release record is `runs/release_1.rst`.

## Targets and results

| target (the specification's) | measured | run, commit |
|---|---|---|
| throughput, at least 4 blocks per cycle on every port | 4.000 | run 18, test=workload, `d97c938` |
| wrap latency, at most 8 cycles, RTL bench | 7 (worst of all runs) | run 18, `d97c938` |
| wrap latency, at most 8 cycles, final netlist | 7 (test=wrap_east, steer, oam, stopped_clock) | `make wrap-latency` on run 20's gate-level runs of run 18's netlist, `d89def5` |
| setup, func and shift, SS/TT/FF, 5% OCV, 27 ps uncertainty | +15.1 ps worst (func, SS) | run 18, `d97c938` |
| hold, every mode and corner, 8 ps uncertainty | +3.8 ps worst (func and shift, FF) | run 18, `d97c938` |
| slew, capacitance, fanout | met at every corner | run 18, `d97c938` |
| clock pin slew at TT, at most 60 ps (registers) | 25.7 ps worst (runs 16 and 17: 91.3 ps on two control flops) | run 18, `d97c938` |
| insertion delay, clk_core and clk_rx 350 ps, clk_cfg 420 ps | clk_core 329.1, clk_rx_e 204.7, clk_rx_w 207.0, clk_cfg 334.0 ps (latest, SS) | trunk report, `runs/trunk_report_18.rst`, `d97c938` |
| skew, 80 ps per domain | clk_core 75.6, clk_rx_e 39.1, clk_rx_w 46.3, clk_cfg 34.5 ps | trunk report, `d97c938` |
| regional enables meet setup at their gates | met at every gate | trunk report, `d97c938` |
| static IR drop, 3% per rail at SS | 1.64% VDD (10.3 mV), 1.70% VSS (10.7 mV) | run 18, `d97c938` |
| Vt mix, SLVT at most 35% of cells | 0.0% (4 of 53,007) | flow's ECO report, `d97c938` |
| utilization 46% (placed cells and macros) | 46% at placement; 51.4% final, fill aside | floorplan check, `d97c938` |
| outline stated at freeze, die area at most 22,464 um2 | 156.978 x 143.100 um, 22,463.6 um2 | run 18 (goals), `d97c938` |
| signal layers M1 to M7 | M2 to M7; routing check passes | run 18, `d97c938` |
| cells, at most 96,000 planned | 53,007 final | run 18, `d97c938` |
| line and branch coverage, 90% | 98.6% lines, 95.9% branches | run 18, `d97c938` |
| mutants, 85% of 30 and 70% of 20 in control | 96.7% and 95.0% (2 survivors, below) | run 18, `d97c938` |
| DRC, LVS | DRC: no marker (48 of 240 windows sampled, as the tool does); LVS passes (traced wiring, ASAP7 has no deck) | run 18, `d97c938` |
| power (recorded, no limit) | 121.65 mW on test=workload at SS, 87.0 mW of it in the macros | run 18, `d97c938` |

Figures come from the runs named. Paths through the register file macro are
estimates, since its timing view is typical only. The records of runs 16 to
20 are `runs/flow_13.rst`, `runs/flow_17.rst` and `runs/release_1.rst`; the
power grid's diagnosis and fixes are in `runs/grid_1.rst`.

The run table and the record of each run that decided something are in
[runs/](runs/README.rst).

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protection.rst`),
  and the design review table (`doc/design_review.rst`) with the test or run
  for each finding, including S4 (drop ready held low) and S5 (map read-back
  of a disabled port with its splice gate closed), each with a directed check
  in the bench.
- The APS exchange and the PSM pipeline are model-checked in Murphi (`make
  model`, outside CI). Each counterexample became a bench scenario.
- The RTL of every unit at full size, the Python reference model and its
  self-test, and the self-checking bench with its 12 runs; coverage and
  mutants are in CI (`make ci`).
- The flow to GDS and views: scan stitched by location into 32 chains that
  end by their `scan_out` pins, the clock trees by region, global and
  detailed routing on M2 to M7, six ECO rounds on the routed database (clock
  pin slew, hold, setup twice, slew, hold again), fill, the GDS streamed by
  KLayout (the register file macros stay black boxes), and the hand-off views
  from `make views` (LEF, Liberty at SS, TT and FF one session each, netlist,
  SPEF, SDC for func and shift) in `build/flow/views`.
- Static IR drop (1.64% and 1.70% in run 18): the feed is the chip's bump
  lattice with 16 um pads, stated in `doc/integration.rst`, M8 and M9 are
  nearly solid, and the grid adds M7 straps and doubled M5 straps over every
  macro (`runs/grid_1.rst`).
- Slew, capacitance and fanout at every corner, and the scan-out slew of run 1.
- Setup (+15.1 ps) and hold (+3.8 ps) in both modes at every corner, in run 18.
  Run 16's hold miss on `scan_in[5]` (-3.9 ps at FF) is not seen in run 18;
  its cause, the register that the input budgets count from, is traced in
  `runs/flow_17.rst`, and the flow's fix is not yet in a whole run (below).
- Clock pin slew: the ECO's clock round gives a leaf's far flops a copy of
  the leaf buffer (run 16's `u_control_port_e.splice_open_reg` had 91.3 ps at
  TT over 77 um of leaf wire).
- M4.AUX.3 (run 12): the macros are put on their tracks before the grid.
- The clk_core insertion (329.1 ps against 350 ps) and every trunk target.
- Synthesis repeats: two checkouts in different folders give the same
  netlist (`runs/flow_13.rst`).
- The AXI ports' arcs in the Liberty views (`doc/integration.rst`); the views
  check passes at every corner.
- `make signoff` rebuilds everything from a clean checkout and runs the
  command with the project's own scripts; on run 18 every step passed.
- Integration notes for the chip team (`doc/integration.rst`).
- RTL freeze at `60f7958`, outline 156.978 x 143.100 um (22,464 um2).
- The record (`runs/signoff.csv`), written by `--record` from run 18.

Open, and weaknesses found:

- Nothing that sign-off judges is open: `signoff/pending` is empty.
- The flow's own timing sessions read the constraints before the
  parasitics, so the register that the input budgets count from is picked
  without wires, while sign-off picks it with them: in run 17 the ECO timed
  every input port 11.5 ps more kindly at FF than sign-off did, which is how
  run 16 and 17 missed hold by 3.9 ps on `scan_in[5]`. Run 18 passed, with
  3.8 ps of hold left at FF, because its own pick differed. The ECO reads the
  parasitics first from the commit after the release; that commit has not
  been through a whole run (run 19, with it, was stopped in its first ECO
  round to give the release runs the cores). The repairs after the tree and
  the flow's stage reports (`repair.tcl`, `report.tcl`) still read the
  constraints first; changing them reruns the flow from the tree.
- The macros' clock pins carry 55 to 89 ps of slew at TT (the trunk report's
  worst clock pin slew, 88.8 ps, is a macro's `rclk`). Sign-off limits only
  the registers' clock pins, and the macros' Liberty limits pass; the wire
  from each macro's balance buffer to its pin is long and was not buffered.
- Two mutants survive, and no test can catch them: a reset term of the
  loopback gate enable (the loopback region has no register with a reset, and
  every looped lane is reloaded at least three edges after its gate opens),
  and the one-edge lag of the restart hold copy on the AXI outputs (the
  interface allows either edge).
- DRC ran on 48 of the die's 240 windows, the tool's sample; 46,419 markers in
  17 rules that stock blocks break too are not judged by the tool.
- Hold at the fast corner is +3.8 ps in run 18, the least margin of any check.
- The build machine was replaced after run 16, and run 16's build and logs
  were lost; its figures in `runs/flow_13.rst` were taken from its log before
  that, and run 17 repeated it exactly.

## How to build and test

The test command, which CI runs from a clean checkout:

    make ci

It runs `signoff run signoff/oxheart_rpe.toml --only lock,design,coverage,mutants`,
the reference model's self-test, the flow through placement with its checks
and the feed-point check (`make flow-ci`), `signoff run --only
bench,placement,goals` on the placed database (the goals need the bench's
figures and the die area), `signoff run --early` on the placed database, and
the floorplan and scan check (`flow/scripts/check_floorplan.py`). Other
targets:

| target | what it does |
|---|---|
| `make bench` | the 12 bench runs in Verilator, outside sign-off |
| `make model` | the Murphi models (needs `rumur` from apt) |
| `make synth floorplan pdn place` | the flow stages, each rerun only when its inputs' content changes |
| `make four-state` | the four-state simulation of the RTL in Icarus |
| `make scan-sim` | the scan shift simulation of the stitched netlist |
| `make cts route eco finish views trunk-report` | the backend stages, each rerun only when its inputs' content changes |
| `make layout-picture` | the README's picture, from the final layout |
| `make feed-points` | writes `signoff/oxheart_rpe.feed.toml`, the supplies' feed points, from the grid (`make feed-check` compares) |
| `make grid-drop` | static drop estimate of the placed grid, for grid design ahead of routing |
| `make wrap-latency` | the worst wrap latency that the final netlist's gate-level runs printed in the last sign-off |
| `make signoff` | everything to GDS and views, the trunk report, the feed check, the scan shift and four-state simulations of the final netlist, the floorplan check of the placed and final layout, the views check, the whole `signoff run`, and the netlist wrap latency |

Build outputs go to `build/`. The backend's thread count is pinned by
`BACKEND_THREADS` (8 unless given); runs 15 to 20 used 7, and release 1.0
is rebuilt with `make signoff BACKEND_THREADS=7` from a clean checkout of
`d89def5`.

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the project's sign-off command; only its SIGNOFF PASS signs the
  block off;
- Yosys (with `read_slang`), OpenROAD and OpenSTA, KLayout and its Python
  module;
- Verilator and Icarus Verilog;
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`;
- `rumur` from Debian's packages, for `make model`;
- Python 3 with docutils.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the macro's behavioural model, the Python reference model, the Murphi models |
| `tb/` | the self-checking testbench |
| `tests/` | the reference model's self-test, and generated cases |
| `sim/` | the four-state and scan shift simulations, and simulation models of two kit cells |
| `flow/` | constraints by mode, flow settings and one script per stage |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | the specification, integration notes and the design review |
| `runs/` | the run table and run records |
