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

*Final layout of whole sign-off run 1, commit `350f55c` (cells and fill light
blue, scan flops and clock gates dark blue, macros grey, channel keep-outs
hatched, pins red).*

**Status: not signed off.** Whole sign-off run 1 (`signoff run
signoff/oxheart_rpe.toml`, both modes, SS, TT and FF, extracted parasitics)
ends `SIGNOFF OPEN`: 26 checks pass, and two fail and stand in
`signoff/pending`: slew on five scan-out nets, and static IR drop (14.1% VDD,
18.1% VSS against 3%). The block is one flat level, so this flat timing is the
sign-off timing itself. **RTL freeze** is declared at commit `60f7958` (the
RTL has not changed since), with the outline 156.978 um wide by 143.100 um
high, 22,464 um2. An RTL change after freeze needs a reason from a report, a
review or a failing test, written in its commit.

## Targets and results

| target (the specification's) | measured | run, commit |
|---|---|---|
| throughput, at least 4 blocks per cycle on every port | 4.000 | whole sign-off run 1, test=workload, `350f55c` |
| wrap latency, at most 8 cycles | 7 (worst of all runs) | whole sign-off run 1, `350f55c` |
| setup, func and shift, SS/TT/FF, 5% OCV, 27 ps uncertainty | +15.5 ps worst (func, SS) | whole sign-off run 1, `350f55c` |
| hold, every mode and corner, 8 ps uncertainty | +2.0 ps worst | whole sign-off run 1, `350f55c` |
| slew, capacitance, fanout | **missed**: 5 scan-out nets over 0.32 ns, worst 0.543 ns (pending) | whole sign-off run 1, `350f55c` |
| insertion delay, clk_core and clk_rx 350 ps, clk_cfg 420 ps | clk_core 323.8, clk_rx_e 223.2, clk_rx_w 217.9, clk_cfg 315.3 ps (latest, SS) | trunk report, `runs/trunk_report_1.rst`, `350f55c` |
| skew, 80 ps per domain | clk_core 48.0, clk_rx_e 28.3, clk_rx_w 27.8, clk_cfg 6.8 ps | trunk report, `350f55c` |
| regional enables meet setup at their gates | +345.7 ps worst | trunk report, `350f55c` |
| static IR drop, 3% per rail | **missed**: 14.1% VDD, 18.1% VSS (pending) | whole sign-off run 1, `350f55c` |
| Vt mix, SLVT at most 35% of cells | 0.2% (93 of 50,096) | final report, `350f55c` |
| utilization 46% (placed cells and macros) | 46% at placement; 50.2% final, fill aside | floorplan check, `350f55c` |
| outline 1.0 to 1.25 times as wide as tall | 156.98 x 143.10 um (1.10) | floorplan check, `350f55c` |
| signal layers M1 to M7 | M2 to M7; routing check passes | whole sign-off run 1, `350f55c` |
| cells, at most 96,000 planned | 50,096 final (41,279 synthesized) | final report, `350f55c` |
| line and branch coverage, 90% | passes (3 of 3 items) | whole sign-off run 1, `350f55c` |
| mutants, 85% of 30 and 70% of 20 in control | passes (2 survivors, below) | whole sign-off run 1, `350f55c` |
| DRC, LVS | pass (DRC on 48 of 240 windows; LVS traced wiring, ASAP7 has no deck) | whole sign-off run 1, `350f55c` |
| power (recorded, no limit) | 120.6 mW on test=workload at SS | whole sign-off run 1, `350f55c` |

Figures come from the runs named. Paths through the register file macro are
estimates, since its timing view is typical only. Run 1's record is
`runs/signoff_1.rst`, and its figures are in `runs/signoff.csv`.

The run table and the record of each run that decided something are in
[runs/](runs/README.rst).

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protection.rst`),
  and the design review table (`doc/design_review.rst`) with the test or run
  for each finding.
- The APS exchange and the PSM pipeline are model-checked in Murphi (`make
  model`, outside CI). Each counterexample became a bench scenario.
- The RTL of every unit at full size, the Python reference model and its
  self-test, and the self-checking bench with its 12 runs; coverage and
  mutants are in CI (`make ci`).
- Milestone 2's first full pass: scan stitched by location (32 chains), the
  clock trees by region, global and detailed routing on M2 to M7, three ECO
  rounds on the routed database, fill, the GDS streamed by KLayout (the
  register file macros stay black boxes), and the hand-off views from `make
  views` (LEF, Liberty at SS, TT and FF one session each, netlist, SPEF, SDC
  for func and shift) in `build/flow/views`.
- Whole sign-off run 1 in both modes at every corner, recorded in
  `runs/signoff.csv`; `make signoff` rebuilds everything from a clean
  checkout and runs the command with the project's own scripts. On run 1's
  database the trunk report meets every target, the scan shift simulation
  passes through all 32 chains of the final netlist, the four-state
  simulation of the final netlist passes, and the floorplan and scan check
  passes on the placed and the final layout.
- RTL freeze at `60f7958`, outline 156.978 x 143.100 um (22,464 um2).

Open (each in `signoff/pending` where sign-off judges it):

- Slew on five scan-out nets (worst 0.543 ns against 0.32 ns). The scan-out
  gates sit beside each chain's last flop, up to 226 um from their port
  buffers, and repair_design skips the nets while scan_en holds them
  constant. Buffering them in the ECO with scan_en free ended the detailed
  route with violations (one attempt); the next pass puts the fix into
  placement.
- Static IR drop, 14.1% on VDD and 18.1% on VSS against 3%, worst at the
  east receive macro column at the die's edge; the drop path is not traced
  yet, and the grid is reworked in the next pass.
- Two mutants survive, and no test can catch them: a reset term of the
  loopback gate enable (the loopback region has no register with a reset, and
  every looped lane is reloaded at least three edges after its gate opens),
  and the one-edge lag of the restart hold copy on the AXI outputs (the
  interface allows either edge).
- DRC ran on 48 of the die's 240 windows, the tool's sample; 28,923 markers in
  18 rules that stock blocks break too are not judged by the tool.

## How to build and test

The test command, which CI runs from a clean checkout:

    make ci

It runs `signoff run signoff/oxheart_rpe.toml --only lock,design,bench,coverage,mutants,goals`,
the reference model's self-test, the flow through placement with its checks
(`make flow-ci`), `signoff run --early` on the placed database, and the
floorplan and scan check (`flow/scripts/check_floorplan.py`). Other targets:

| target | what it does |
|---|---|
| `make bench` | the 12 bench runs in Verilator, outside sign-off |
| `make model` | the Murphi models (needs `rumur` from apt) |
| `make synth floorplan pdn place` | the flow stages, each rerun only when its inputs' content changes |
| `make four-state` | the four-state simulation of the RTL in Icarus |
| `make scan-sim` | the scan shift simulation of the stitched netlist |
| `make cts route eco finish views trunk-report` | the backend stages, each rerun only when its inputs' content changes |
| `make signoff` | everything to GDS and views, the trunk report, the scan shift and four-state simulations of the final netlist, the floorplan check of the placed and final layout, and the whole `signoff run` |

Build outputs go to `build/`.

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
