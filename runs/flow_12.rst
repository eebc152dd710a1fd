Runs 11 and 12: hold on the inputs, and the second grid measured
=================================================================

Run 11, a clean checkout of ``ae62a3a``, repaired hold after the tree with a
17 ps margin on every path. It found 8,775 endpoints under that margin and
stopped at the buffer limit::

    [INFO RSZ-0032] Inserted 10036 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Runs 8 and 9 had lost their routed hold on the data inputs (``rx_*``,
``add_*``, ``bus_in``), so run 12 held only those inputs to 12 ps more, by a
lower minimum input delay in the repair session, with 5 ps on the rest.

Run 12
------

``make signoff BACKEND_THREADS=8`` from a clean checkout of ``3d22348``. The
flow ran to GDS and views. The trunk report then missed its clk_core target,
so make stopped there, and ``signoff run signoff/oxheart_rpe.toml -j 8`` was run
by hand on the same build (verdict lines in ``flow_12_verdict.txt``)::

    clk_core  8993  273.4     324.8      351.7     78.3       350.0        missed

    FAIL  slack        38 of 39 items passed, 156 s
            fail output_setup/func/SS: -0.021518 ns (at least 0), u_control_reset_core.u_sync.data_out_reg/QN to tx_e_data[69]; 54 of 1682 endpoints miss, by 0.7316 ns in all
    PASS  ir           2 of 2 items passed, 532 s
    FAIL  drc          3 of 4 items passed, 670 s
            fail rule/M4.AUX.3: 7 of 'M4 may not bend' at (29.47, 57.52) in oxheart_rpe, (29.47, 59.05) in oxheart_rpe, (29.47, 60.59) in oxheart_rpe and 4 more; stock blocks have none

======================================  ==================  ===================
figure                                  run 6 (first grid)  run 12 (second grid)
======================================  ==================  ===================
static drop, VDD / VSS (at most 3%)     3.95% / 3.40%       1.94% / 1.70%
worst drop                              24.9 mV             12.2 mV
slew pins over 0.32 ns                  11 at SS, 12 at FF  0
setup, func SS (sign-off)               +23.2 ps            -21.5 ps
route stage hold at FF                  -6.1 ps             -9.6 ps (42 failing)
ECO hold round                          59 endpoints        137 endpoints, 34 buffers, routed clean
clk_core insertion (trunk report)       323.4 ps            351.7 ps (target 350)
cells after the tree                    n/a                 53,089
======================================  ==================  ===================

The second grid (M7 straps and doubled M5 over every macro) meets the drop
limit with half of it to spare, so the static IR drop is closed by the second
of the grid designs.

Hold. The inputs' margin took 6,373 hold buffers after the tree (4,125 in run
9). Routed, 42 endpoints were below zero at FF, nearly all scan inputs, and
the ECO's hold round needed 34 buffers and routed without violation.

Setup. The ECO's setup rounds left +1.2 ps on the control reset's fanout to
``tx_e_data``. The slew round then split that net's 128 loads, and its new
buffer stood behind the driver, so the far 64 loads saw one more stage (72
ps) and the outputs fell to -12.7 ps in the flow's report and -21.5 ps at
sign-off. The split now gives a buffer's far half a copy of the buffer on the
same input (``eco.tcl`` of ``c593062``). Trial 7 ran the new slew round by hand
on run 12's database as it stood before its own slew round (``6_3_eco``),
then fill::

    eco slew: net net14648 split, 64 of 128 loads on eco_slew_split_1 (BUFx24_ASAP7_75t_L)
    eco SS setup worst 1.2 ps total 0.0 ps failing 0
    eco FF hold worst 3.2 ps total 0.0 ps failing 0

and ``signoff run --only parasitics,electrical,slack`` on it passed all three
(slack 39 of 39, electrical 13 of 13). The rest of sign-off was not run on
trial 7.

Insertion. The extra hold buffers and the bus regions raised the latest
clk_core arrival from 323 to 352 ps, in the west loopback (348 ps) and bus
(347 ps) flops, against the 350 ps target; skew stayed inside 80 ps (78.3
ps). Not addressed in this session.

DRC. Seven markers of M4.AUX.3 lie on one vertical line at x = 29.47 um,
from y = 57.5 to 62 um, 1.53 um apart. That line is 0.09 um inside the east
edge of the west receive macro ``g_macro[4]`` (x = 21.203 to 29.563 um, R0),
on the side away from its signal pins. The macro's M4 supply pins and the
macro grid's vias are the likely shapes there, but the cause is not traced
yet. The deck found them in the tool's sample of 48 windows.

Record. The record check fails because ``runs/signoff.csv`` still holds
run 1's figures (cell area 7,720.6 um2 and setup +15.5 ps, against 7,983.3
um2 and -21.5 ps here); it is rewritten by ``--record`` on the run that is
signed off.

After the sign-off, the steps that ``make signoff`` runs after the trunk
report were run by hand on the same build: the views check passed at every
corner, with the AXI arcs, the floorplan check passed on the placed and the
final layout, and ``sim/wrap_latency.py`` read a worst netlist wrap latency of
7 cycles (``test=wrap_east``, ``steer``, ``oam``, ``stopped_clock``). The feed
check and the scan shift and four-state simulations of run 12's netlist were
not run. The trunk report is kept as ``trunk_report_12.rst``.
