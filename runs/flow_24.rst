Runs 24 and 25: release 1.2's first build
==========================================

Release 1.2 builds the block again from RTL with the forced switch in the
RTL, so the tree equals release 1.1's patched copy file for file (``diff -r``
against the copy that release 1.1's ``eco_source.py`` made) and synthesis
gives release 1.1's resynthesized netlist byte for byte (MD5 ``f0b4940a``).
Run 24 is the whole flow on commit ``5e7a54f``'s scripts in a working build
folder (``make trunk-report views BACKEND_THREADS=7``); run 25 is ``make
signoff BACKEND_THREADS=7 SIGNOFF_CORES=8`` from a clean checkout of
``5e7a54f`` with an empty build folder, started 40 minutes behind run 24 as
the candidate release run. Run 24 stopped in the ECO's hold round on
routing violations. Run 25 gave the same figures at every stage, reached the
same 54 violations on the same nets in its hold round, and was stopped
there, since the flow repeats exactly.

Flow faults fixed
-----------------

The parasitics now come before the constraints in every session that times
them (repair after the tree, the stage reports, the ECO rounds and the
views), because the port budgets count from the register whose clock
arrival lies nearest the mean when the constraints are read, and sign-off
picks it with the wires. A placement estimate needs the clocks, so those
sessions read the constraints again after it. On release 1.0's final
database (run 23's build), the stage report gives sign-off's figures only
with the new order:

=====================  =================  =================  ==============
release 1.0, final     constraints first  parasitics first   sign-off
                       (run 23's report)  (same database)    (run 23)
=====================  =================  =================  ==============
setup, SS              +14.0 ps           +15.1 ps           +15.07 ps
hold, SS               +10.7 ps           +8.4 ps            +8.45 ps
setup, FF              +115.2 ps          +101.1 ps          +101.11 ps
hold, FF               +3.8 ps            +3.8 ps            +3.80 ps
=====================  =================  =================  ==============

The worst hold at FF is the same in both orders on this database; the
budgets moved the SS hold and the FF setup by 2.3 and 14.1 ps.

Every repair and ECO session now loads one corner: setup and slew at SS,
hold at FF, the clock pins' slew at TT, and the slew round once at SS and
once at FF. With SS and FF loaded together the divided clk_cfg took a
latency mixed from both corners, and release 1.1's rounds printed a setup
miss of 34.4 ps on ``u_control_registers.axi_rdata[2]_reg`` that sign-off
did not see. The rounds print their figures only at entry, where the
constraints picked the budgets' register with the round's parasitics.

The slew round is now the one that release 1.1's ECO mended, in the flow's
own ``eco.tcl``: a driver whose size does not parse keeps its size instead of
taking the previous net's, and a driver, load or net marked do-not-touch is
left alone. The round's code and the clock pin kinds now stand in one place
each (``duplicates`` pairs no code of ``eco.tcl`` or ``backend.tcl`` with
another file). In release 1.0's
slew round (runs 21 and 23) the round split one net and raised no driver, so
neither fault acted there; on release 1.0's inputs to that round, the
mended round at SS made the same split (``net3714``, 23 of 45 loads).

Each macro clock pin now has an end buffer beside it, outside the halo,
which the tree builds and the balance counts; before, the balance buffer
stood by its feed in the tree and drove 30 to 60 um of wire to the pin. The
trunk report now holds the registers' and the macros' clock pins to 60 ps
at TT and fails above it; on release 1.0's final layout it fails on
``u_receive_w_buffer.g_macro[4].u_sram.u_macro/rclk`` at 88.8 ps.

=====================================  ==================  ===================
clock pin slew at TT, routed           release 1.0         release 1.2
database, before the ECO               (run 21)            (run 24)
=====================================  ==================  ===================
macro clock pins (24)                  30.5 to 88.8 ps     19.6 to 21.6 ps
registers, worst                       91.8 ps             34.7 ps
=====================================  ==================  ===================

(Release 1.0's register figure is before its ECO's clock round, which split
that leaf; run 24's clock round found no register pin over 54 ps.)

The views' LEF is compared with release 1.0's outline and pins by ``make
lef-check`` (``flow/oxheart_rpe_pins.txt``, written by ``lef_pins.py`` from
release 1.0's LEF); it was seen failing on a copy with one pin moved by
0.144 um and on a copy with one pin removed. Runs 24 and 25 did not reach
the views.

Stages
------

=================  ===================  ===================  ==================
stage (run 24)     setup SS             hold FF              release 1.0
                                                             (run 21), SS / FF
=================  ===================  ===================  ==================
tree and repairs   +11.3 ps             +5.0 ps              +0.4 / +5.0 ps
route              -45.8 ps (37)        -7.0 ps (24)         -1.2 / -6.2 ps
=================  ===================  ===================  ==================

The route had no overflow and no violation, 730,249 um of global routes. All
37 setup misses after the route are ``tx_w`` outputs on the path from the core
reset synchronizer through a BUFx24 with 118 loads (124.7 fF) to the west
transmit output gates, which the ECO's setup rounds mend; release 1.0's
route missed by 1.2 ps on one path. The clock round found nothing to mend.

The hold round
--------------

At FF the hold round found 108 endpoints within its margin, 24 of them
failing (the SI pins of scan flops, worst -7.0 ps), and legalized its new
cells without moving any other cell. (This record first gave the 108 as
hold buffers; run 26's log, whose figures equal run 24's up to this round,
shows 43 buffers inserted and 108 cells legalized: ``flow_26.rst``.) The detailed router then stopped three times on pins of
untouched scan flops without an access point (DRT-1231), whose nets the
round unwires and routes again, and ended at 54 violations (22 shorts, 21
end-of-line keep-outs, 9 spacings, 2 cut spacings on M2, M3 and V5), most
between a new buffer's net and a neighbour's. Two reroutes of the marked
nets and a reroute of every signal net ended at the same 54, and the round
failed as it must (1 h 21 min). Release 1.0's hold round added 135 buffers
with the same code and routed them clean.

What was tried:

- Padding for the moved cells in the legalizer (one site each side, by
  instance and by master): this OpenROAD ends with signal 11 in
  ``dpl::PlacementDRC::checkPadding`` once cells are locked.
- Sliding each moved cell along its row, after legalization, to the nearest
  place within 20 sites that leaves a site free on each side (a trial
  script on run 24's database, not committed): 57 of the 108 legalized cells slid,
  2 found no such place, and the route stopped on the same three pins and
  ended at 40 violations (20 shorts, 15 end-of-line keep-outs, 2 spacings,
  2 cut spacings, 1 end-of-line spacing), again by the new buffers' nets.

- A fresh global route and a detailed route of the whole block after the
  round's placement (a trial script on run 24's database, 12 threads, about
  26 minutes): every signal net's wires were removed, the global route was
  made again with the flow's own layer adjustments and cell grid offset, and
  the detailed router ended at 0 violations.

The flops whose pins lost their access points have no new buffer within
0.6 um, so the cause is not only the buffers' places. The third attempt
became the flow's rule (commit ``b809171``): an ECO round routes the marked
nets once, and where violations stay it routes the whole block from a new
global route; the global route with its cell grid offset and the kept grid
are procs that ``route.tcl`` and ``eco.tcl`` share. The trial's later rounds
and a whole build with the rule had not run when this record was written.
Run 26, the first whole build with the rule, ended the round at the same
54 violations (``flow_26.rst``).

Failed or unchecked
-------------------

- Neither run reached the views, the trunk report, sign-off or the
  project's checks on the final netlist, so release 1.2 has no figure past
  the route.
- Run 25's figures equal run 24's at every stage it reached (the tree's
  repairs and judgements, the route, the clock round, and the hold round's
  entry, stops and 54 violations); its database was not compared byte for
  byte.
