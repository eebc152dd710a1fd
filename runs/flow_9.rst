Run 9: the bus regions, and hold that routing took
===================================================

Run 9 is ``make signoff`` from a clean checkout of commit ``b2b428d``, the
first with the bus stages held in the spine, the route stage's 20% slew margin
and the slew round's split. It stopped in the ECO's hold round.

Route
-----

The bus regions did what they were for. After detailed routing no pin was over
the slew limit at SS or FF, where runs 7 and 8 had 19 and 22 on the bus
inputs, and the route was clean::

    route SS setup worst -35.5 ps total -2705.3 ps failing 129
    route SS hold worst -10.7 ps total -15.5 ps failing 2
    route FF hold worst -12.3 ps total -161.0 ps failing 61

The setup misses are the control reset's fanout to the transmit outputs,
through two ``BUFx24`` with 119 and 54 loads, as in run 7 before its ECO.

The ECO's hold round
--------------------

Hold at FF fell from +5.0 ps after the tree, with placement parasitics, to
-12.3 ps on the routed wires. With the stages near their pins, the bus inputs
are now the shortest paths of the block, and 520 endpoints were under the
round's 4 ps margin, most of them ``u_bus_pipeline.stage_one[*]_reg/D``::

    u_bus_pipeline.stage_one[233]_reg/D (SDFHx1_ASAP7_75t_L)  229.8  223.6   -6.2 (VIOLATED)
    u_bus_pipeline.stage_one[223]_reg/D (SDFHx1_ASAP7_75t_L)  227.9  221.9   -6.0 (VIOLATED)

The round inserted 428 buffers (its log's summary says 19; a count of the
database's new instances gives 428), and 855 nets were routed again. The
detailed route stopped at 805 violations from the first iteration on, twice
after a pin without access (DRT-1231), and again with every signal wire
removed and routed from the global routes::

    eco hold: 855 nets routed again
    [INFO DRT-0199]   Number of violations = 805.
    eco hold: violations left, every signal net routed again
    [INFO DRT-0199]   Number of violations = 805.
    Error: eco.tcl, 252 detailed routing left violations

386 of the 805 markers lie north of y = 120 um, between the ``bus_in`` pins and
stage one, and they involve 620 nets.

Fix
---

The hold repairs after the clock tree now work to a 17 ps margin, the loss
that routing showed here, so that the hold buffers are placed and routed with
the rest of the design and the ECO mends only what routing still takes. The
ECO's own margin stays at 4 ps.

Run 10, a clean checkout of ``ef65a25`` started beside run 9, was stopped at
the route, since it carried the same hold margin.
