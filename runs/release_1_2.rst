Release 1.2
===========

Release 1.2 is the release commit ``93fad5f``: the forced switch in the RTL,
the receive-side and reset mends, and the block built again from RTL by the
whole flow, as a drop-in for release 1.1 (the README's ``Release 1.2``
section lists the changes). Its design, scripts and sign-off configuration
equal those of ``4830e64``, the commit that renewed the record from run 32;
the two commits between change only the README, the integration notes and
the records under ``runs/``. Run 33 is its release run. Later commits change
only the README, the integration notes and the records under ``runs/``.

Commands
--------

Run 33, from a clean checkout of ``93fad5f`` with an empty build folder,
followed on the same build by the release bars::

    make signoff FLOW_THREADS=6 BACKEND_THREADS=6 SIGNOFF_CORES=6
    signoff run signoff/oxheart_rpe.toml --release -j 6 --out build/signoff/release

``make signoff`` started at 11:03 and ended at 14:34 (3 h 31 min) and
exited 0. It built the design from RTL (synthesis, floorplan, grid,
placement with the scan swap and stitching, the trees and their repairs,
global and detailed routing, the ECO rounds on the routed database, fill and
GDS), wrote the views, ran the trunk report and the project's checks, then
the sign-off and the netlist wrap latency. The ``--release`` run was started
on the same build at 13:45, once the final database, GDS and views were
written, beside ``make signoff``'s own sign-off, and took 37 min. Run 33
ran on a build machine that had replaced run 32's; its detailed route took
69.6 min where run 32's took 35.5 min, on the same thread count.

Exit criteria
-------------

All held on run 33:

- ``signoff run signoff/oxheart_rpe.toml`` in ``make signoff`` ended
  ``SIGNOFF PASS oxheart_rpe: 29 passed`` (lock and record included: the
  record compares with ``signoff.csv`` as renewed from run 32), in the func
  and shift modes at SS, TT and FF; the pending list is empty;
- the same configuration with ``--release`` ended ``SIGNOFF PASS
  oxheart_rpe: 29 passed`` on the same build;
- the trunk report lists insertion delay and skew per region and clock, the
  setup slack of each regional enable and the worst clock pin slew, and
  meets every target;
- the netlist testbench measures a worst wrap latency of 7 cycles on the
  final netlist, for signal fail (``test=wrap_east``, ``test=steer``,
  ``test=stopped_clock``) and for the force (``test=forced_switch``),
  within 8.

The project's scripts that ``make signoff`` ran, each of which passed:

============================================  ==========================================
script                                        result on run 33
============================================  ==========================================
feed points (``make feed-check``)             ``signoff/oxheart_rpe.feed.toml`` matches
                                              the grid
scan shift simulation                         32 chains, 10,322 flops
four-state simulation, RTL and final netlist  25 outputs known at every sampled edge of
                                              5 starts, with the switch and revert seen
floorplan and scan check                      placed and final
views check (``check_views.py``)              every check passed
LEF comparison (``make lef-check``)           outline and 3,456 pins equal release 1.0's
                                              in layer, rectangle and order
trunk report (``trunk_report.py``)            every target met
netlist wrap latency                          7 cycles, signal fail and force
============================================  ==========================================

Repeatability
-------------

Every sign-off figure of run 33 equals run 32's (``flow_32_verdict.txt``),
which built ``90a2924``, whose design and scripts are this commit's: the
same 41,225 synthesized cells, 57,439 final cells, 46,539 timed endpoints,
766 excepted endpoints, wire length, setup, hold, power, IR drop, coverage
and mutants. The stage reports on the way gave run 32's figures too (route:
setup -7.1 ps with 7 failing at SS, hold -0.7 ps with 1 failing at FF; after
the ECO rounds +15.9 ps and +4.6 ps). Run 33's trunk report equals
``trunk_report_32.rst`` line for line below its generated header, and the
layout picture drawn from run 33's final DEF by ``layout_image.py`` is
byte-equal to ``layout_32.png``. Run 32's databases were lost with its build
machine, so the two databases were not compared byte for byte. For a later
comparison, run 33's MD5 prefixes: ``1_synth.v`` ``c6f99b13``,
``6_final.odb`` ``dd6d7575``, ``6_final.def`` ``8e67d50d``, ``6_final.v``
``0c66444c``, the views' LEF ``214035cc``.

Figures
-------

==================================  ==========================================
figure (sign-off, run 33)           release 1.2
==================================  ==========================================
setup, worst (func, SS)             +15.85 ps, ``rx_w_los`` to its
                                    synchronizer's first stage
hold, worst (FF, func and shift)    +4.58 ps, ``u_bus_pipeline.bus_out[5]_reg``
                                    to a receive handshake register's SI pin
static drop VDD / VSS               1.74% / 1.71%
power, test=workload at SS          122.44 mW
cell area                           8,312.7 um2
synthesized cells                   41,225
final cells                         57,439
timed endpoints                     46,539
wire length                         635,606 um
clk_core insertion / skew (SS)      335.1 / 53.6 ps
register / macro clock pin slew TT  42.9 / 20.6 ps
line / branch coverage              98.7% / 96.2%
mutants, all / control              93.3% / 95.0%
netlist wrap latency                7
==================================  ==========================================

Verdict lines
-------------

``release_1_2_verdict.txt`` holds the verdict lines of ``make signoff``'s
sign-off, the project steps' result lines, the wrap latency table and the
verdict lines of the ``--release`` run.

Failed or unchecked
-------------------

- DRC ran on 48 of the die's 240 windows, the tool's sample; 46,906 markers
  in 17 rules that stock blocks break too are not judged by the tool.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the register file macros are black boxes taken as their LEF pins.
- Paths that touch the register file macro, power and IR drop are estimates
  (the macro's timing view is typical only, and its power is what Liberty
  and the configuration state).
- The ``gatesim`` and ``rtl`` checks compare the netlists with the RTL only
  with ``scan_en`` and ``test_mode`` at 0, and 19 of 34,458 compare points
  rest on 20,000 random cycles, not a proof.
- Three mutants survive in the draw (28 of 30 over all modules, 19 of 20 in
  control logic): the loopback gate enable's reset term, the core's view of
  ``steer`` set during a control reset, and the restart hold copy's
  test-mode term; the README gives why no test catches them.
- Hold at FF is met by 4.58 ps, the least margin of any check.
