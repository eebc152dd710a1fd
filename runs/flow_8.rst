Run 8: the cause of run 7's ECO violations
==========================================

Run 8 is ``make signoff`` from a clean checkout of commit ``4960f6d``, the
scripts of run 7 with the synthesis on one parser thread. It was stopped in
the ECO's hold round once its route had shown the same pattern as run 7.

The 68 violations
-----------------

All 68 markers of run 7's setup round lie on or next to the nets of the
round's 51 new buffers, and 51 of those buffers came from ``repair_design``,
which found 52 slew violations::

    [INFO RSZ-0034] Found 52 slew violations.
    [INFO RSZ-0038] Inserted 51 buffers in 52 nets.

Each of them splits a net of the pass-through bus between its input buffer on
the north edge and a stage-one flop near the south edge::

    wire11549  BUFx2  A  net5117   from input5117 at (56.2, 140.3)
                      Y  net11549  to u_bus_pipeline.stage_one[29]_reg at (37.3, 12.5)

The placer had put both bus stages by the south pins, as a histogram of the
placed flops in 20 um bins shows (run 7, every stage-one flop below y = 40
um, and x from 0 to 120 um):

=========  =============================================
flops      bins (x, y in um): count
=========  =============================================
stage one  (0-100, 0): 481, (20-80, 20): 31
stage two  (0-120, 0): 512
=========  =============================================

So the 512 input wires of the bus ran up to 130 um from the north edge,
diagonally through the splice and loopback logic of both halves, where the
through data also crosses the spine. Extracted, 19 of them in run 7 and 22 in
run 8 were over the 0.32 ns slew limit at the stage-one flops (run 8, route
stage)::

    u_bus_pipeline.stage_one[66]_reg/D    320.0  403.1  -83.1 (VIOLATED)
    u_bus_pipeline.stage_one[125]_reg/D   320.0  374.9  -54.9 (VIOLATED)

The global-route estimate had passed all of them with the route stage's 10%
margin. The ECO then buffered them in the middle of the die, and 17 of the
new nets met the densest wiring of the splice logic at (45, 85) and (105, 85)
um, where the detailed router could not clear them from the same guides.

The plan places stage one in the spine a third of the height below the
north edge and stage two a third above the south edge, so that the bus runs in
three legs of about 47 um on the spine's vertical tracks. The flow had never
held the placer to that.

Fixes
-----

* Inclusive regions, 25 um wide in the spine and 40 um high, centred 47 um
  from the north and the south edge, hold stage one and stage two
  (``place.tcl``). A region 20 um high left the placer diverging
  (GPL-0305).
* The route stage repairs slew with a 20% margin on the global routes.
* The ECO's slew round gives a net with 16 or more loads a second buffer for
  its far half (trial 5 below).

One attempt that did not help: a site of padding on each side of the new and
resized cells in the ECO's legalization, run on run 7's database, left 74
violations after the first iteration instead of 68. It was taken out.

Trial placement and global route on run 8's grid (``4_place`` of each, the
project's trial global route, ``make congestion``):

=====================  ============  ============
figure                 run 8         bus regions
=====================  ============  ============
setup at placement     +41.2 ps      +9.7 ps
overflow               0             0
M3 / M4 / M5 / M7 use  46 / 26 / 38 / 15%   49 / 30 / 37 / 11%
wirelength             645,356 um    670,674 um
=====================  ============  ============

The worst path at placement is the same in both, the control reset's fanout to
``tx_w_data``, and differs only by how its buffer tree came out. The bus adds
4% of wire, mostly on the horizontal layers at the south end where stage two
fans out to the ``bus_out`` pins.

Trial 5: splitting the 55-load net
----------------------------------

The new slew round ran on run 6's database as trial 4 had, and split the one
failing net::

    eco slew: net net3580 split, 28 of 55 loads on eco_slew_split_1 (BUFx16f_ASAP7_75t_L)

It routed with no violation. ``signoff run --only parasitics,electrical`` on
that layout after fill passed every slew item at every corner, and failed
only on the pending row that it no longer needed::

    FAIL  electrical   13 of 14 items passed, 223 s
            fail pending/slew/*: nothing fails under the pending row oxheart_rpe:electrical:slew/*: remove the row

The row was taken out of ``signoff/pending``. A whole ``signoff run`` of the
same layout after it (``signoff_trial5_verdict.txt``) passed 28 checks and
failed only the static drop of run 6's first grid, as before::

    FAIL  ir           0 of 2 items passed, 754 s
            fail drop/VDD: 3.947 % (at most 3), 24.9 mV at u_receive_e_buffer.g_macro[1].u_sram.u_macro (150.641, 66.72)
            fail drop/VSS: 3.4011 % (at most 3), 21.4 mV at u_receive_e_buffer.g_macro[2].u_sram.u_macro (150.641, 37.632)
    SIGNOFF FAIL oxheart_rpe (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Setup there is +23.2 ps (func, SS) and hold +0.2 ps (func, FF), run 6's
figures, since the split touched only the one net.

Synthesis that does not repeat
------------------------------

Runs 6 and 7 gave netlists of the same size with other internal names. Twelve
syntheses of one commit, with the parser on one thread, came out in six
versions, and two runs in the same folder differed. Yosys runs ABC and some
passes on a pool of threads, and with ``YOSYS_MAX_THREADS=1`` three syntheses
started seconds apart in three folders gave the same netlist, so the flow now
sets it. That did not settle it: runs 9 and 10, from clean checkouts of two
commits with the same RTL and synthesis script, again differ in 288 lines of
the netlist, all internal names under ``u_control_registers``. With address
randomization off as well (``setarch -R``), two of three syntheses in
different folders agreed. The cause is not found, so a run is not repeatable
to the cell, and each release is judged on its own run.
