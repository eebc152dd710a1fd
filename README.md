# Oxheart-RPE

Oxheart-RPE is the MTN ring protection engine of the metro transport switch
chip. One instance terminates one ring with an east and a west 200G ring port
(four 66b blocks a cycle on a 40-slot calendar), builds each transmit calendar
from through, add and loopback blocks under a ring map, and wraps or steers
the ring on signal fail and APS. It also carries the fabric's 512-bit bus
through two pipeline stages. The block is built flat in ASAP7 with twelve
`fakeregfile_64x64` macros, a 1.125 GHz core clock, full scan and regional
clock gating. The chip carries six instances.

![Final block](runs/layout_32.png)

*Final layout of release 1.2, drawn from run 32's final DEF by
`flow/scripts/layout_image.py` (the picture drawn from run 33's, the
release run's, is byte-equal; cells and fill light blue,
scan flops and clock gates dark blue, macros grey, channel keep-outs hatched,
pins red). Release 1.0's layout is `runs/layout_final.png`.*

**Status: release 1.2 (commit `93fad5f`, run 33) is the signed-off
release, a drop-in for release 1.1: the forced switch in the RTL, the three
receive-side faults mended (a BIP-8 errored calendar counted on a clean
stream when a port's receive gate opens again, overruns counted for writes
that overwrote nothing, and the fail-count handshake left unknown after the
resets), the four-state run's two misses on the netlist and a write taken
while the AXI ready outputs read low after a restart of clk_cfg mended, the
bench at two clk_core periods, and the flow faults of release 1.0 fixed.
Run 33, `make signoff` from a clean checkout of `93fad5f` with an empty
build folder, built it from RTL to GDS and views; every project step
passed, its sign-off ended `SIGNOFF PASS` with 29 checks, the record among
them, and `signoff run --release` on its build ended `SIGNOFF PASS` with 29
checks (`runs/release_1_2.rst`). Its figures equal run 32's, which built
the same design and scripts. Since the release, three statements of the
specification that misstated what the design does have been corrected, and
the bench's `test=forced_switch` has gained the scenario wait_core_reset;
the design and its layout are release 1.2's. Run 34, `make signoff` from a
clean checkout of `ef6fd13` (that bench) with an empty build folder, ended
`SIGNOFF PASS` with 29 checks, with run 33's figures and byte-equal
databases (`runs/flow_34.rst`). The pending list is empty. The figures below name their run; the README's state is that of the
last commit that changes it.**

## Releases

| release | commit | what it is | rebuilt from a clean checkout with an empty build folder by | run |
|---|---|---|---|---|
| 1.0 | `d89def5` | the first release | `make signoff BACKEND_THREADS=7` | run 21, and again in run 23 |
| 1.1 | `83603f9` | release 1.0 with the forced switch made as an ECO on its routed database (`eco/forced_switch.patch`, the ECO's make targets, scripts and sign-off configuration) | `make signoff BACKEND_THREADS=7 SIGNOFF_CORES=8 ECO_THREADS=4` | run 23 |
| 1.2 | `93fad5f` | the forced switch in the RTL, the receive-side and reset mends, and the block built again from RTL by the whole flow, as a drop-in for release 1.1 | `make signoff FLOW_THREADS=6 BACKEND_THREADS=6 SIGNOFF_CORES=6` | run 33 (run 32 built the same design and scripts from `90a2924` with the same figures; runs 29 to 31 built earlier states, runs 24 to 26 stopped in the ECO's hold round) |

Release 1.0's records are `runs/release_1.rst` and `runs/flow_21.rst`,
release 1.1's `runs/eco_1.rst` and `runs/release_1_1.rst`, release 1.2's
`runs/release_1_2.rst` and `runs/flow_31.rst`. The ECO's patch,
make targets, scripts and sign-off configurations left the tree for release
1.2 and stay in commit `83603f9`; the records of runs 21 to 23 name them as
they were there.

Release 1.0: `signoff run --release` on run 20 ended `SIGNOFF PASS` (29
checks passed, in the func and shift modes at SS, TT and FF), as did run
20's `make signoff` from a clean checkout of the release commit. Run 21,
`make signoff` from a clean checkout of `d89def5` with an empty build folder,
ended `SIGNOFF PASS` with run 18's figures. The block is one flat level, so
this flat timing is the sign-off timing itself. **RTL freeze** is at commit
`60f7958`, with the outline 156.978 um wide by 143.100 um high, 22,464 um2.
The forced switch is the one RTL change since, first as release 1.1's patch
and from commit `32662cb` in `rtl/` itself; a further change needs a reason
from a report, a review or a failing test.

Run 18 is `make signoff` from a clean checkout of `d97c938` whose build
folder was seeded with run 17's through the route stage. `signoff run
--record` on run 18's build wrote the record, and the pending list was
emptied (`d89def5`, the release commit). The figures in the first table are
run 18's, which runs 20, 21 and 23 gave again.

## Targets and results (release 1.0)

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

## Release 1.1: the forced switch

`CONTROL` bits 8 (`force_e`) and 9 (`force_w`) switch a span from software,
as on its own signal fail but without the hold-off, so that a fibre can be
worked on without being pulled (`doc/interface.rst`, `doc/protection.rst`).
In release 1.1, release 1.0's `rtl/`, `tb/` and flow scripts were unchanged.
The RTL and bench change was `eco/forced_switch.patch`, which make applied to
a copy in `build/eco/src`, and the ECO was a chain of make targets on a copy
of release 1.0's final database: resynthesis of the patched copy with the frozen
settings, the changed registers' fan-in cones copied in by register name
with the dead gates swept, the new flops stitched into a clk_cfg chain and
hung on existing control leaves, placement with release 1.0's cells held,
incremental routing, timing rounds that read the parasitics before the
constraints, then fill, GDS and views. Its sign-off configuration was
`signoff/oxheart_rpe-forced_switch.toml`, with a frozen table against release
1.0's final database and its own goals. All of these are in commit
`83603f9`, which rebuilds release 1.1.

![ECO layout](runs/layout_eco.png)

*The ECO's layout (run 22's database, which run 23 rebuilt byte for byte),
with the 480 cells that the ECO added marked in red (`make
eco-layout-picture` in commit `83603f9`); release 1.0's cells light blue,
macros grey.*

Run 23 is release 1.1's release run (`runs/release_1_1.rst`, verdict lines
in `runs/release_1_1_verdict.txt`): `make signoff BACKEND_THREADS=7
SIGNOFF_CORES=8 ECO_THREADS=4` from a clean checkout of `83603f9` with an
empty build folder (3 h 55 min, exit 0), then `signoff run
signoff/oxheart_rpe-forced_switch.toml --release` on its build.

| target or figure (the specification's targets as above) | release 1.0 (run 23; run 18's figures) | release 1.1 (run 23) | release 1.2 (run 33, `93fad5f`; run 32 gave the same figures) |
|---|---|---|---|
| sign-off | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 30 checks; `--release` `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; `--release` `SIGNOFF PASS` (run 33) |
| throughput, at least 4 blocks per cycle | 4.000 | 4.000 | 4.000 |
| wrap latency, at most 8 cycles, RTL bench | 7 | 7 | 7 |
| wrap latency, at most 8 cycles, final netlist | 7 (signal fail) | 7 (signal fail and the force) | 7 (signal fail and the force) |
| setup, worst (func, SS) | +15.07 ps | +4.29 ps (`rst_cfg_n` to the clk_cfg reset synchronizer) | +15.85 ps (`rx_w_los` to its synchronizer) |
| hold, worst (FF) | +3.80 ps | +4.01 ps | +4.58 ps (a bus flop into a mirror flop's SI pin) |
| slew, capacitance, fanout; register clock pin slew at TT | met; 25.7 ps | met; 25.7 ps | met; 42.9 ps (macros 20.6 ps) |
| insertion / skew, clk_core (SS) | 329.1 / 75.6 ps | 330.1 / 76.0 ps | 335.1 / 53.6 ps |
| trunk report | every target met | every target met | every target met |
| static IR drop VDD / VSS, at most 3% | 1.64% / 1.70% | 1.64% / 1.70% | 1.74% / 1.71% |
| die area, at most 22,464 um2 | 22,463.6 um2 | 22,463.6 um2 (outline and pins frozen) | 22,463.6 um2 (outline and pins equal release 1.0's, `make lef-check`) |
| cells, at most 96,000 | 53,007 | 53,216 | 57,439 |
| line / branch coverage, 90% | 98.6% / 95.9% | 98.6% / 96.1% | 98.7% / 96.2% |
| mutants, all / control | 96.7% / 95.0% | 96.7% / 95.0% | 93.3% / 95.0% |
| power, test=workload at SS (no limit) | 121.65 mW | 121.71 mW | 122.44 mW |
| cell area | 7,974.7 um2 | 7,991.7 um2 | 8,312.7 um2 |
| cells added / removed / resized / moved | n/a | 480 / 271 / 26 / 0 | n/a |
| nets rerouted | n/a | 1,251 | n/a |

Release 1.0's database of run 23 is byte-equal to run 21's, and the ECO's
database, DEF and netlist are byte-equal to run 22's, the ECO's trial, so
the ECO's account of what failed and how it was fixed is `runs/eco_1.rst`.
Before the ECO's timing rounds, the routed patch missed setup by 211.8 ps
and hold by 17.6 ps; the hold round added 27 buffers and the setup round 4
buffers and 26 resizes, which took setup to +4.1 ps in the round and +4.29
ps at sign-off, and hold to +4.01 ps at FF.

The ECO's goals were set before it ran, at twice the estimate that `make
eco-estimate` gave from the patch's synthesized cones (449 cells added and
740 nets rerouted, so at most 898 and 1,480), with no release 1.0 cell moved.
The frozen table's exceptions, the 271 cells that the patch sweeps and the
two new flops, were generated from the patch (`make eco-frozen-list`).

## Release 1.2

Release 1.2 is the same function with the forced switch in the RTL, built
again from RTL by the whole flow as a drop-in for release 1.1: the same
outline and pins, with release 1.0's flow faults fixed at their causes.

- **One design.** `eco/forced_switch.patch` is applied to `rtl/`, `tb/` and
  `design.json` (commit `32662cb`): the tree equals release 1.1's patched
  copy file for file (`diff -r`), and synthesis gives release 1.1's
  resynthesized netlist byte for byte (MD5 `f0b4940a`). The ECO's files left
  the tree with it.
- **The bench at any clk_core period.** clk_core takes `+period_ns` and the
  receive clocks `+rx_period_ns` (1.279872 ns from `design.json`, in every
  run's plusargs); the bench programs `PACE` to the ratio nearest the line
  rate before traffic and after a control reset, and its pacer model and
  counts follow it. The 12 runs pass at 0.888889 ns (`make bench`, and
  sign-off's bench) and at 0.8 ns with `PACE` at 25/40 (`make bench-fast`,
  in CI); both give 4.000 blocks per cycle and a worst wrap latency of 7
  cycles, and both targets fail below 4 or above 8. Each new check was seen
  failing on a broken copy (wrong or missing `PACE` write, a pacer fixed at
  36, missing or unreadable figures, figures off the goals). The PACE rule
  is in `doc/integration.rst`.
- **Parasitics before constraints** in repair, stage reports, ECO rounds and
  views. On release 1.0's final database the stage report now gives
  sign-off's figures (setup SS +15.1 ps, FF +101.1 ps) where it gave +14.0
  and +115.2 ps; the worst hold at FF is +3.8 ps in both orders and at
  sign-off.
- **One corner a session** in every repair and ECO round (setup and slew at
  SS, hold at FF, slew again at FF, clock pins at TT), so no round mixes the
  divided clk_cfg's latency between corners or prints a figure that
  sign-off does not see.
- **The slew round** in the flow's `eco.tcl` is the mended one (no stale
  driver size, no do-not-touch edits), and the clock pin kinds come from one
  procedure; in release 1.0's runs the round raised no driver, so neither
  fault acted there.
- **Macro clock pins.** Each has an end buffer beside it from the tree. On
  the routed database their slew at TT is 19.6 to 21.6 ps (run 24), where
  release 1.0's was 30.5 to 88.8 ps. The trunk report lists the macros' and
  the registers' worst clock pin slew and fails above 60 ps at TT (it fails
  on release 1.0's layout, 88.8 ps).
- **Drop-in.** `make lef-check` compares the views' LEF with release 1.0's
  outline and every pin's layer, rectangle and order
  (`flow/oxheart_rpe_pins.txt`, generated from release 1.0's LEF by `make
  lef-reference`); it was seen failing on a moved and on a missing pin.

- **The receive-side mends.** The write side checks BIP-8 only on a
  calendar received whole since its receive gate last opened, so an enable
  or a core reset of a disabled port no longer counts an errored calendar on
  a clean stream. The aligned bit that qualifies the overrun count stays low
  while the read pointer copy is more than one entry behind the reader, so a
  core reset, a hunt or a slip no longer counts writes that overwrote
  nothing. The fail-count handshake holds its request low for three edges
  after a source reset, so its loop is known after the resets, and its
  destination stays in reset, with the count's reset value, while the
  control reset as clk_core sees it is set, so it never captures from a
  request that a stopped clk_cfg has left unknown. The core takes the
  control registers' reset values from the same view, so the pacer leaves
  the shortest power-up reset with a known ratio. The bench
  checks each in `test=port_disable` (40 enables at random receive phases,
  32 core resets of a disabled port) and `test=resets` (core resets with a
  hunt fill of 38 to 42, and core and control resets at a `PACE` of 25/26);
  each case failed on the RTL before the mends (for instance `BIP_ERRORS`
  0x00010005 and `OVERRUNS` 50 after a reset) and passes at both clk_core
  periods.
- **The ECO's hold round.** Runs 24 to 26 stopped in it on 54 routing
  violations by the nets of 43 new hold buffers: the route took up to 12 ps
  of hold at FF from scan SI paths launched on another clock leaf. The
  tree's hold repair now gives the SI pins 12 ps more margin in a pass of
  their own (`flow/scripts/repair.tcl`, 4,135 buffers in run 29). The route
  then left one hold miss (-0.3 ps in run 29, -2.2 ps in run 28), the round
  added 3 and 4 buffers and routed them clean in 9 and 18 minutes, and every
  later round ended at 0 violations (`runs/flow_28.rst`).

Run 33's figures, equal to run 32's, are in the table above, beside the
setup (+15.07 ps for 1.0, +4.29 ps for 1.1) and FF hold (+4.01 ps for 1.1)
of the releases. Run 29 had built the design before the reset mends
(+15.52 ps, +4.50 ps, `runs/flow_28.rst`).

## What is closed and what is open

Closed (release 1.0):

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
  `runs/flow_17.rst`.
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
- Run 21: release 1.0 rebuilt by `make signoff` from a clean checkout of
  `d89def5` with an empty build folder, `SIGNOFF PASS` with run 18's figures.

Closed (release 1.1, the forced switch):

- The change specified (`doc/interface.rst`, `doc/protection.rst`), reviewed
  by a reviewer who had no part in it (five faults, rows F1 to F5 in
  `doc/design_review.rst`, each fixed in the documents with its scenario),
  model-checked (`make model`: both Murphi models take the force as an input;
  no counterexample), and in the reference model with its tests.
- The patch (`eco/forced_switch.patch`): RTL and bench, with the run
  `test=forced_switch` (17 scenarios; each check seen failing on a broken RTL
  copy) and `test=slip` in place of `slip_fast` and `slip_slow`, since the
  sign-off tool allows twelve runs. Release 1.1's CI ran the patched copy's
  bench and coverage, and mutants drawn only in the four modules that the
  patch changes (28 of 30 and 19 of 20 caught).
- The ECO as make targets on release 1.0's database, with its own sign-off
  configuration, frozen table and goals. On run 22's database its sign-off
  with `--record` ended `SIGNOFF PASS` (29 checks, func and shift at SS, TT
  and FF) and wrote the ECO's record; the trunk report met every target; the
  scan shift, four-state, floorplan, views and frozen-list checks passed; and
  the netlist wrap latency is 7 cycles for signal fail and for the force
  (`runs/eco_1.rst`).
- Release 1.1's release run, run 23: `make signoff` from a clean checkout of
  `83603f9` with an empty build folder rebuilt release 1.0's database byte
  for byte (equal to run 21's; the GDS differs only in its header time
  stamps), applied the ECO, and ended `SIGNOFF PASS` for release 1.0's
  configuration (29 checks, lock included) and for the ECO's (30 checks,
  frozen, goals and record included), in the func and shift modes at SS, TT
  and FF; `signoff run signoff/oxheart_rpe-forced_switch.toml --release` on
  its build ended `SIGNOFF PASS` (30). Every project script that `make
  signoff` runs passed on both databases, the ECO's trunk report met every
  target, and the netlist wrap latency is 7 cycles for signal fail and for
  the force (`runs/release_1_1.rst`).

Closed (release 1.2, run 33):

- One design: the forced switch in `rtl/`, the tree equal to release 1.1's
  patched copy, and synthesis equal to its resynthesis byte for byte.
- The bench at any clk_core period, with `make bench-fast` at 0.8 ns in CI.
- The flow faults: parasitics before constraints, one corner a session, the
  mended slew round in the flow's `eco.tcl`, the macros' clock pin end
  buffers, the trunk report's clock pin slew bar, and `make lef-check`
  (figures in `Release 1.2` above and in `runs/flow_24.rst`).
- The receive-side faults: the BIP-8 errored calendar counted when a port's
  receive gate opens again (which the bench had found at clk_core periods of
  1.0 and 0.853 ns), overruns counted for writes that overwrote nothing after
  a core reset, a hunt or a slip, and the fail-count handshake's loop left
  unknown after the resets; each with a bench case that failed before the
  mend.
- The four-state run's two misses on the netlist (starts 3 and 4, on run
  29's final netlist): the core takes the control registers' reset values,
  and the fail count handshake's destination is held in reset, while the
  control reset as clk_core sees it is set, which covers a power-up reset
  through a stopped clk_cfg. All five starts pass on the RTL and on the
  final netlists of runs 31 and 32 (`runs/flow_31.rst`).
- A write taken while `axi_awready` and `axi_wready` read low after core
  and control resets that stop clk_cfg: the control domain now stays in
  reset for the edge by which the restart hold copy holds its AXI outputs
  low. `test=resets` offers its first access at the release and checks the
  edge at which it is taken; before the mend it failed with a write response
  before the write.
- The ECO's hold round, at its cause: the SI pins' hold margin in the tree's
  repair (runs 28 and 29, `runs/flow_28.rst`). The 54 routing violations of
  runs 24 to 26 and the three attempts inside the round are in
  `runs/flow_24.rst` and `runs/flow_26.rst`.
- ECO cells and nets named with a leading digit (`6_4_eco_split_1` in run
  28), which the Verilog writer left unescaped so that Icarus rejected the
  final netlist: the kind now comes first (`split_6_4_eco_1`).
- Release 1.2's release run, run 33: `make signoff` from a clean checkout
  of `93fad5f` with an empty build folder built the design from RTL to GDS
  and views, every project step passed (feed check, scan shift through 32
  chains and 10,322 flops, the four-state run on the RTL and the final
  netlist, the floorplan check placed and final, the views check, the LEF
  comparison, the trunk report and the netlist wrap latency of 7 cycles),
  and its sign-off ended `SIGNOFF PASS` with 29 checks, lock and record
  included, in the func and shift modes at SS, TT and FF; `signoff run
  signoff/oxheart_rpe.toml --release` on its build ended `SIGNOFF PASS`
  with 29 (`runs/release_1_2.rst`).

Closed after release 1.2 (the design and layout are release 1.2's):

- The bench's `test=forced_switch` gains the scenario wait_core_reset
  (`doc/protection.rst`, Testbench scenarios): with `HOLDOFF` 4, a core
  reset taken with span e in WAIT and span w in its hold-off must leave both
  spans in a new hold-off from edge Q+2 (`PSM_STATUS` 0x030 at Q+2), with
  NR sent and no looped block, and neither may switch once the readers
  align. A span state register that keeps its value through a core reset
  (`rtl/rpe_psm_span.sv`, `state` not set to IDLE in reset) passed every
  test before; the scenario fails on it (0x134 at Q+2, SF on tx_e) at
  clk_core 0.888889 ns and 0.8 ns, and passes on the RTL at both. In run
  34's sign-off it passed on the RTL and on the synthesized and final
  netlists from all four starts (`runs/flow_34.rst`); the fault itself was
  run on the RTL only.

- Three statements of the specification corrected to what the design does:
  a map read of a disabled port whose splice gate has closed returns within
  ceil(N/(D-N)) + 9 clk_core cycles, two more than a read of an enabled
  port, since the read first opens the gate (`doc/interface.rst`, Where
  requests meet); `PORT_STATUS.hunting` is set only once the settle count
  after the enable's write or a core reset has ended (`doc/interface.rst`,
  Port registers); with the reset settings a hunt lands the fill at 27 to
  36 entries (`doc/plan.rst`, Hunt).

Open, and weaknesses found:

- The bench's map read latency checks (`test=calendar_switch` with the
  pacer running and stopped, `test=port_disable` with the splice gate
  closed) fail a read only above 14 clk_core cycles from address handshake
  to data, looser than the specification's bounds at the reset `PACE` (10
  for an enabled port, 7 with the pacer stopped, 12 with the gate closed).
  The longest reads that run 33's sign-off bench printed on the RTL are 10,
  6 and 10 cycles, within those bounds.
- The mended overrun count misses real overruns while the read pointer copy
  catches up: up to ceil(10D/(D-N)) clk_core cycles after an overflow slip
  (33 at 25/36) and ceil(63D/(D-N)) after the reader aligns (207 at 25/36).
  A real overrun there needs a fill of about 74 before the slip, or a hunt
  fill that the specification does not support. One BIP-8 check is lost at
  each reopening of the receive gate, and across a closed gate the tags of
  the partial calendar count on from the frozen position (the reader's
  one-lap wait after an enable keeps it from using them). The handshake's
  mend rests on a destination clock faster than the source's, which holds
  for both crossings.
- The supported `RX_CONFIG` ranges (`doc/interface.rst`) are derived from
  the buffer's lags with margin; trials with a scratch copy of the bench at
  25/50, 25/36 and 25/26 gave alignment at hunt fills 2 to 57, but 62/63, the slowest clk_core
  that the integration notes allow, is outside the bench's pacer model and
  was not run.
- With the receive clocks at their own period (1.279872 ns, 100 ppm fast of
  the line rate), every run except `test=slip` sees a free-running neighbour
  rather than a frequency-locked one; `test=slip` takes its offsets from the
  line rate. A `PACE` write with only the numerator byte strobed is never
  made (`rtl/rpe_control.sv`, one of the lines that coverage does not
  reach), and the pacer-stop step's overrun estimate is within 5 of its
  tolerance of 6 at both periods.
- Release 1.1's ECO copies each changed register's cone whole and shares no
  gate with release 1.0's surviving logic: 446 gates where a hand-made patch
  needs far fewer, and copies of the core and control reset gates on the
  reset input buffers, which take the worst setup from +15.1 ps to +4.3 ps
  (on `rst_cfg_n` to the clk_cfg reset synchronizer). Release 1.2 builds the
  logic from RTL instead.
- In release 1.1 the detailed router rewired about 160 nets that the ECO did
  not touch, two clock leaves among them (wires only; the frozen clock tree
  check compares cells, places and sinks).
- Release 1.1's ECO hold and slew rounds loaded SS and FF in one session and
  printed a setup miss of 34.4 ps at SS on
  `u_control_registers.axi_rdata[2]_reg` that sign-off (+4.29 ps) does not
  see. Release 1.0's flow did the same in its hold repair and its hold and
  slew rounds, and read the constraints before the parasitics in its repairs
  and stage reports. Both are fixed in the scripts for release 1.2 and stay
  in the released layouts of 1.0 and 1.1.
- The macros' clock pins carry 55 to 89 ps of slew at TT in releases 1.0 and
  1.1 (the trunk report's worst clock pin slew, 88.8 ps, is a macro's `rclk`,
  and the new trunk report fails on it). Sign-off limits only the registers'
  clock pins, and the macros' Liberty limits pass. Release 1.2's tree gives
  19.6 to 21.6 ps on the routed database (run 24).
- Three mutants survive in the draw on this tree (`make ci`'s mutants: 28
  of 30 over all modules and 19 of 20 in control logic), and no test can
  catch them: a reset term of the loopback gate enable (the loopback region
  has no register with a reset, and every looped lane is reloaded at least
  three edges after its gate opens); the core's view of `steer` set during
  a control reset (both ports are disabled from the same edge, so no block
  leaves with the variant that it selects); and the restart hold copy's
  `~test_mode` stuck at 1, which takes the first transfer after a stopped
  clk_cfg at clk_core edge Q+7 instead of Q+9, which is also what the
  mutants' own simulation without delays gives for the intact design, since
  its clk_cfg copy samples the hold that the same edge has just written.
  Release 1.1's draw in the changed modules left three: the same loopback
  reset term, clk_cfg inverted on port w's receive-reset synchronizer (half
  a clk_cfg cycle on a status whose latency the specification leaves free),
  and one bit of the loopback hold count inverted while idle (extra clock
  edges on registers that are unused then).
- The forced switch fault of a force not gated to 0 during a control reset
  is not caught by the bench: its only effect is one cycle of WAIT inside
  the reset, which no port shows.
- DRC ran on 48 of the die's 240 windows, the tool's sample; 46,419 markers in
  17 rules that stock blocks break too are not judged by the tool.
- Hold at the fast corner is +3.8 ps in release 1.0, +4.0 ps in release
  1.1 (run 23) and +4.58 ps in release 1.2 (run 33), the least margin of
  any check. Sign-off already holds 8 ps of hold uncertainty on every clock
  (`doc/integration.rst`); a flat timing run of the chip with this block
  inside was not made.
- The legalizer of this OpenROAD ends with signal 11 in
  `dpl::PlacementDRC::checkPadding` when placement padding is set by
  instance or by master and cells are locked (run 24's hold round).
- `duplicates` finds no repeated block in the flow's Tcl scripts; it pairs
  short stretches of the floorplan and views checks, and of the simulation
  benches, and the reference model's tests.
- The build machine was replaced after run 16, and run 16's build and logs
  were lost; its figures in `runs/flow_13.rst` were taken from its log before
  that, and run 17 repeated it exactly.

## How to build and test

The test command, which CI runs from a clean checkout:

    make ci

It runs `signoff run signoff/oxheart_rpe.toml --only lock,design,coverage,mutants`,
the 12 bench runs at clk_core 0.8 ns with their goal check (`make
bench-fast`), the reference model's self-test, the flow through placement
with its checks and the feed-point check (`make flow-ci`), `signoff run
--only bench,placement,goals` on the placed database (the goals need the
bench's figures and the die area), `signoff run --early` on the placed
database, and the floorplan and scan check (`flow/scripts/check_floorplan.py`).
Other targets:

| target | what it does |
|---|---|
| `make bench` | the 12 bench runs in Verilator at design.json's clk_core period, outside sign-off, with the goal check |
| `make bench-fast` | the same runs at clk_core 0.8 ns (`BENCH_FAST_PERIOD_NS`), `PACE` at 25/40 |
| `make model` | the Murphi models (needs `rumur` from apt) |
| `make synth floorplan pdn place` | the flow stages, each rerun only when its inputs' content changes |
| `make four-state` | the four-state simulation of the RTL in Icarus |
| `make scan-sim` | the scan shift simulation of the stitched netlist |
| `make cts route eco finish views trunk-report` | the backend stages, each rerun only when its inputs' content changes |
| `make lef-check` | the views' LEF against release 1.0's outline and pins (`make lef-reference` writes `flow/oxheart_rpe_pins.txt` from a LEF) |
| `make layout-picture` | the README's picture, from the final layout |
| `make feed-points` | writes `signoff/oxheart_rpe.feed.toml`, the supplies' feed points, from the grid (`make feed-check` compares) |
| `make grid-drop` | static drop estimate of the placed grid, for grid design ahead of routing |
| `make wrap-latency` | the worst wrap latency that the final netlist's gate-level runs printed in the last sign-off, with signal fail (`test=wrap_east`) and the force (`test=forced_switch`) required |
| `make signoff` | everything to GDS and views, the trunk report, the feed check, the scan shift and four-state simulations of the final netlist, the floorplan check of the placed and final layout, the views check, the LEF comparison, the whole `signoff run`, and the netlist wrap latency |

Build outputs go to `build/`. The backend's thread count is pinned by
`BACKEND_THREADS` (8 unless given); runs 15 to 25 used 7. Release 1.0 is
rebuilt with `make signoff BACKEND_THREADS=7` from a clean checkout of
`d89def5`, and release 1.1 with `make signoff BACKEND_THREADS=7
SIGNOFF_CORES=8 ECO_THREADS=4` from a clean checkout of `83603f9` (run 23).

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
