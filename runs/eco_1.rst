Run 22: the forced switch ECO on release 1.0's database
=======================================================

Run 22 is the first whole run of the forced switch ECO (release 1.1) on
run 21's final database, which is release 1.0's. The ECO's stages ran as
make targets one after another while their scripts were written, so the run
is a trial and not the release run: the patch stage ran with the scripts of
``2363bcc``, and the timing rounds, finish, views and the project's checks
with those of ``3831826``. Its sign-off ran first with the trial's
configuration and then with the committed one and ``--record``.

The patch
---------

``make eco-estimate`` resynthesized the patched RTL with the frozen settings
and compared each register's fan-in cone with release 1.0's synthesized
netlist. Synthesis had rebuilt 670 cones differently, and a Yosys proof
showed 616 of them equal, so 54 registers change and 2 are new
(``u_control_registers.forced_stored``). The 11 add-skid registers of each
port are among the 54, because their ready logic reads the PSM's switch
through a combinational path. The estimate, which set the ECO's goals before
the ECO ran, and what the ECO's sign-off then measured:

=================  ========  ===========  ======  ===========
figure             estimate  goal (max)   run 22  source
=================  ========  ===========  ======  ===========
cells_added        449       898          480     ``frozen``
cells_removed      271       (listed)     271     ``frozen``
cells_resized      n/a       n/a          26      ``frozen``
cells_moved        0         0            0       ``frozen``
nets_rerouted      740       1,480        1,251   ``frozen``
=================  ========  ===========  ======  ===========

The 31 cells above the estimate are the timing rounds' (27 hold buffers and
the setup round's 4 slew buffers). Of the 1,251 nets, 740 are the patch's, about 160 were
rewired by the detailed router without being asked (two clk_cfg and receive
leaves among them), and the rest are the rounds'. The new flops sit on the
control clk_cfg leaves ``clknet_leaf_18`` and ``clknet_leaf_19`` and in scan
chain 31, which grew to 168 flops.

What failed and the fixes
-------------------------

The routed patch missed setup by 211.8 ps at SS on 153 endpoints, all
behind one cell:

.. code-block:: text

   26   61.2  762.3  339.0 1714.4 ^ eco_forced_253/Y (AO21x1_ASAP7_75t_L)

The cone copy brings its own copy of the core reset gate (the synchronizer's
output ORed with ``rst_core_n`` under ``test_mode``), unbuffered, where
release 1.0's gate drives a buffered tree. The first setup round resized it
and then took the resize back:

.. code-block:: text

   eco setup: resize reverted on eco_forced_253 (AO21x2_ASAP7_75t_L would overlap u_bus_pipeline._1717_)
   eco setup: 4 cells added, no start cell moved

The rounds held every cell present at their start in place, the patch's
own cells included. They now hold only release 1.0's cells (listed from its
final DEF), and the patch's and earlier rounds' cells are legalized freely.
The second setup round then ended at +4.1 ps with nothing failing:

.. code-block:: text

   eco setup: 185 failing endpoints and pins at entry; setup worst -211.8 ps (157 failing), hold worst 7.5 ps (0 failing)
   eco setup: 0 failing endpoints and pins after the round; setup worst 4.1 ps (0 failing), hold worst 7.5 ps (0 failing)

The trial sign-off failed ``frozen`` on placement, because the patch sweeps
271 of release 1.0's cells (the old cones' gates and their hold buffers),
and the first configuration listed only the new flops:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 195 s
           fail placement: 271 changes: hold10576 (removed), hold10577 (removed), ...

The exceptions are now generated from the patch's report
(``make eco-frozen-list``, compared by ``make eco-frozen-check`` in the
ECO's sign-off steps), and ``frozen`` passed 7 of 7 with them. The trial
also failed ``record``, since ``runs/signoff.csv`` had no row for the ECO's
configuration yet. Every other check passed (28).

Before and after
----------------

=================================  ==============  ==============
figure (sign-off)                  release 1.0     run 22
=================================  ==============  ==============
setup, worst (func, SS)            +15.07 ps       +4.29 ps
hold, worst (FF)                   +3.80 ps        +4.01 ps
cell area                          7,974.7 um2     7,991.7 um2
power (test=workload, SS)          121.65 mW       121.71 mW
static drop VDD / VSS              1.64% / 1.70%   1.64% / 1.70%
clk_core insertion / skew (SS)     329.1 / 75.6    330.1 / 76.0
register clock pins over 60 ps     0 (TT)          0 (TT)
pins, outline, LEF                 n/a             LEF equal
=================================  ==============  ==============

The worst setup path is now ``rst_cfg_n`` to the clk_cfg reset
synchronizer's first stage. The patch's copy of the control reset gate
hangs on the same input buffer, whose load it raises. Sharing the old
cones' surviving gates, instead of copying each cone whole, would avoid that
and most of the 446 new gates; the patch stage does not do it yet.

Sign-off and checks of run 22
-----------------------------

With the generated exceptions, ``signoff run
signoff/oxheart_rpe-forced_switch.toml --record`` on run 22's build ended
``SIGNOFF PASS oxheart_rpe-forced_switch: 29 passed``, in the func and shift
modes at SS, TT and FF, and wrote the ECO's rows of ``runs/signoff.csv``
(verdict lines in ``eco_1_verdict.txt``). The netlist wrap latency of its
gate-level runs is 7 cycles for signal fail (``test=wrap_east``) and 7 for
the force (``test=forced_switch``). The trunk report met every target
(``trunk_report_22.rst``), and the scan shift (32 chains, 10,307 flops),
four-state (RTL and netlist), floorplan and views checks passed on the ECO's
database. The ECO's LEF equals release 1.0's.

Run 22 is not the release run: its stages ran one by one while their
scripts were written, and the release needs one ``make signoff`` from a clean
checkout with an empty build folder and ``signoff run --release`` on it.
