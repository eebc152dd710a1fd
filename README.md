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

*Final layout of whole sign-off run 2, scripts of commit `d2e87b9` (cells and
fill light blue, scan flops and clock gates dark blue, macros grey, channel
keep-outs hatched, pins red).*

**Status: not signed off, release 1.0 not made.** The latest whole run is
run 12 (`make signoff` from a clean checkout of `3d22348`, figures in
`runs/flow_12.rst`). It is the first whole run with the second power grid, the
bus stages held in the spine and the new ECO slew round, and it meets the
static IR drop (1.94% VDD, 1.70% VSS, against 3%) and slew at every corner,
which were the two open items of run 2. `signoff run` on it ends `SIGNOFF
FAIL`, 26 checks passing: setup misses by 21.5 ps at SS, because the slew
round's split put a buffer stage in front of the transmit outputs, and seven
M4.AUX.3 DRC markers stand at one spot of the west half. Its trunk report
misses the clk_core insertion target by 1.7 ps (351.7 ps against 350 ps),
which stopped `make signoff` before its last steps. The split was corrected
(`c593062`), and trial 7, the corrected round on run 12's database, passed
slack and electrical; a whole run with it has not been made. The block is
one flat level, so this flat timing is the sign-off timing itself. **RTL
freeze** is at commit `60f7958` (the RTL has not changed since), with the
outline 156.978 um wide by 143.100 um high, 22,464 um2. The figures below are
from run 12 unless the table says otherwise.

## Targets and results

| target (the specification's) | measured | run, commit |
|---|---|---|
| throughput, at least 4 blocks per cycle on every port | 4.000 | run 12, test=workload, `3d22348` |
| wrap latency, at most 8 cycles, RTL bench | 7 (worst of all runs) | run 12, `3d22348` |
| wrap latency, at most 8 cycles, final netlist | 7 (test=wrap_east, steer, oam, stopped_clock) | `sim/wrap_latency.py` on run 12's gate-level runs, `3d22348` |
| setup, func and shift, SS/TT/FF, 5% OCV, 27 ps uncertainty | **missed**: -21.5 ps (func, SS, tx_e_data; pending); met with the corrected slew round in trial 7 (slack only) | run 12, `3d22348`; trial 7, `c593062` |
| hold, every mode and corner, 8 ps uncertainty | +0.05 ps worst (func, FF) | run 12, `3d22348` |
| slew, capacitance, fanout | met at every corner | run 12, `3d22348` |
| insertion delay, clk_core and clk_rx 350 ps, clk_cfg 420 ps | **missed**: clk_core 351.7; clk_rx_e 219.5, clk_rx_w 248.8, clk_cfg 334.8 ps (latest, SS) | trunk report, `runs/trunk_report_12.rst`, `3d22348` |
| skew, 80 ps per domain | clk_core 78.3, clk_rx_e 27.3, clk_rx_w 57.8, clk_cfg 12.1 ps | trunk report, `3d22348` |
| regional enables meet setup at their gates | +502.6 ps worst | trunk report, `3d22348` |
| static IR drop, 3% per rail at SS | 1.94% VDD (12.2 mV), 1.70% VSS | run 12, `3d22348` |
| Vt mix, SLVT at most 35% of cells | 0.1% (54 of 53,262) | flow's final report, `3d22348` |
| utilization 46% (placed cells and macros) | 46% at placement; 51.4% final, fill aside | floorplan check, `3d22348` |
| outline stated at freeze, die area at most 22,464 um2 | 156.978 x 143.100 um, 22,463.6 um2 | run 12 (goals), `3d22348` |
| signal layers M1 to M7 | M2 to M7; routing check passes | run 12, `3d22348` |
| cells, at most 96,000 planned | 53,262 final | run 12, `3d22348` |
| line and branch coverage, 90% | 98.6% lines, 95.9% branches | run 12, `3d22348` |
| mutants, 85% of 30 and 70% of 20 in control | 96.7% and 95.0% (2 survivors, below) | run 12, `3d22348` |
| DRC, LVS | **DRC missed**: 7 markers of M4.AUX.3 (pending; 48 of 240 windows sampled); LVS passes (traced wiring, ASAP7 has no deck) | run 12, `3d22348` |
| power (recorded, no limit) | 121.9 mW on test=workload at SS, 87.0 mW of it in the macros | run 12, `3d22348` |

Figures come from the runs named. Paths through the register file macro are
estimates, since its timing view is typical only. Run 12's record is
`runs/flow_12.rst`, run 2's `runs/signoff_2.rst`, and the power grid's
diagnosis and fixes are in `runs/grid_1.rst`.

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
  detailed routing on M2 to M7, four ECO rounds on the routed database, fill,
  the GDS streamed by KLayout (the register file macros stay black boxes),
  and the hand-off views from `make views` (LEF, Liberty at SS, TT and FF one
  session each, netlist, SPEF, SDC for func and shift) in
  `build/flow/views`.
- The scan-out slew misses of run 1 (the chains now end by their pins).
- Static IR drop: run 1's drop was the spreading from single feed points on
  sparse M8 and M9 straps; the feed is now the chip's bump lattice with 16 um
  pads, stated in `doc/integration.rst`, M8 and M9 are nearly solid, and the
  second grid adds M7 straps and doubled M5 straps over every macro. Run 12
  measured 1.94% and 1.70% (`runs/grid_1.rst`, `runs/flow_12.rst`).
- Slew: the bus stages are held in the spine as the plan places them, so the
  bus wires run in short legs, and the ECO's slew round splits nets with many
  loads. Run 12 met slew, capacitance and fanout at every corner.
- The AXI ports' arcs in the Liberty views: `write_timing_model` relates arcs
  only to clocks on ports, so `views.tcl` measures the AXI ports on clk_cfg
  and adds their arcs against `clk_core` (`doc/integration.rst`). The views
  check passes at every corner on run 12's views.
- `make signoff` rebuilds everything from a clean checkout and runs the
  command with the project's own scripts. On run 2's database every step of
  it passed except the sign-off itself; on run 12 the views check, the
  floorplan check and the netlist wrap latency (7 cycles) pass.
- Integration notes for the chip team (`doc/integration.rst`).
- RTL freeze at `60f7958`, outline 156.978 x 143.100 um (22,464 um2).

Open (each in `signoff/pending` where sign-off judges it):

- Setup at SS, -21.5 ps in run 12 on the control reset's fanout to
  `tx_e_data`. The ECO's slew round split that 128-load net with a buffer
  behind its driver, one stage more for the far half. The round now puts a
  copy of the driver on the same input (`c593062`); trial 7 with it on run
  12's database passed slack (39 of 39) and electrical, and no whole run has
  it yet.
- Seven DRC markers of M4.AUX.3 ('M4 may not bend') on one line at x = 29.47
  um, y = 57.5 to 62 um, in run 12; not traced. Run 6's layout had none.
- The clk_core insertion in run 12's trunk report is 351.7 ps against the
  350 ps target (skew 78.3 ps, within 80), up from 323 ps in run 2 after the
  6,373 hold buffers on the data inputs and the bus regions. The trunk report
  fails on it, so `make signoff` stopped before the sign-off, whose run and
  later steps were made by hand on the same build.
- The record check fails while `runs/signoff.csv` holds run 1's figures; it
  is rewritten with `--record` on the run that is signed off.
- Release 1.0 is not made, no tag is set, and `signoff run --release` has not
  been run: no run has given SIGNOFF PASS. Issue 9's views and integration
  notes are in place; the release waits for one whole run with every fix of
  this list.
- Synthesis does not repeat: runs 9 and 10, of the same RTL and synthesis
  script, named 288 internal nets differently, even with Yosys on one thread
  (`runs/flow_8.rst`). Each release is judged on its own run.
- Run 12's feed check and the scan shift and four-state simulations of its
  netlist were not run, since make stopped at the trunk report; they passed
  on run 2's netlist.
- Two mutants survive, and no test can catch them: a reset term of the
  loopback gate enable (the loopback region has no register with a reset, and
  every looped lane is reloaded at least three edges after its gate opens),
  and the one-edge lag of the restart hold copy on the AXI outputs (the
  interface allows either edge).
- DRC ran on 48 of the die's 240 windows, the tool's sample; 46,452 markers in
  16 rules that stock blocks break too are not judged by the tool.
- Hold at the fast corner is +0.05 ps in run 12, the least margin of any
  check.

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
| `make feed-points` | writes `signoff/oxheart_rpe.feed.toml`, the supplies' feed points, from the grid (`make feed-check` compares) |
| `make grid-drop` | static drop estimate of the placed grid, for grid design ahead of routing |
| `make wrap-latency` | the worst wrap latency that the final netlist's gate-level runs printed in the last sign-off |
| `make signoff` | everything to GDS and views, the trunk report, the feed check, the scan shift and four-state simulations of the final netlist, the floorplan check of the placed and final layout, the views check, the whole `signoff run`, and the netlist wrap latency |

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
