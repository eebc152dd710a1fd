Run 26: release 1.2's candidate release run, stopped in the hold round
======================================================================

Run 26 is ``make signoff FLOW_THREADS=11 BACKEND_THREADS=11
SIGNOFF_CORES=11`` from a clean checkout of ``b809171`` with an empty build
folder, meant as release 1.2's release run. Commit ``b809171`` adds to the
ECO rounds the third attempt on run 24's hold round (``flow_24.rst``): a
round whose detailed route leaves violations after one reroute of the
marked nets removes every signal net's wires and routes the whole block
again from a new global route. The run started at 13:33 and stopped at
16:32 (2 h 59 min, exit 2) in that round, which ended at 54 violations, as
runs 24 and 25 did. It reached no views, no sign-off and no project check
on the final layout.

Stages
------

Every figure up to the hold round's first route equals runs 24's and 25's,
so the flow repeats exactly at 11 threads as at 7:

=================  ===================  ==================  ===================
stage (run 26)     setup SS             hold SS             setup / hold FF
=================  ===================  ==================  ===================
tree and repairs   +11.3 ps             +7.3 ps             +103.3 / +5.0 ps
route              -45.8 ps (37),       -3.0 ps (1)         +108.3 / -7.0 ps
                   TNS -716.8 ps                            (24)
=================  ===================  ==================  ===================

Cells after the tree and its repairs: 53,135; after the route's repairs
53,142. The route took 44 min 51 s with no overflow and no violation. The
clock round at TT found no clock pin to mend (its entry: setup +71.4 ps,
hold -1.1 ps on one endpoint at TT, which the round does not judge).

The hold round
--------------

At FF, ``repair_timing -hold -hold_margin 4`` found 108 endpoints within
its margin (24 failing, worst -7.0 ps, all scan flops' SI pins) and
inserted 43 hold buffers; the legalizer placed 108 cells, with the others
locked, at most 7.8 um from their first places, and 216 nets lost their
wires. The record of runs 24 and 25 gave the 108 as hold buffers: it is
the count of endpoints and of legalized cells, and the round added 43
buffers in run 26, whose figures equal run 24's up to this round.

================================================  ==========  ===============
route in the round                                violations  notes
================================================  ==========  ===============
marked nets, first route                          54          three stops on
                                                              pins without
                                                              an access point
                                                              (DRT-1231; SE
                                                              and SI of three
                                                              scan flops)
marked nets again, with the 38 nets in the        54
markers and the stops unwired
every signal net from a new global route, with    54
the flow's layer adjustment and cell grid offset
================================================  ==========  ===============

The last route took 33 min 36 s (after 24,016 violations in its first
pass). Its 54 violations are the same kinds at the same places as the
first route's: 22 shorts, 21 end-of-line keep-outs, 9 spacings and 2 cut
spacings, on M2, M3 and V5, each between a new buffer's net (``net14918`` to
``net15021``) and a neighbour's or VSS. So they follow from where the new
buffers stand, not from the routes, and the third attempt as the flow runs
it failed. The trial that led to it ended at 0 violations on run 24's
database; its script was in a scratch folder that did not survive the
machine, so what it did differently from ``eco.tcl`` is not known.

Trial 27: the scan inputs' hold margin before the route
--------------------------------------------------------

The 24 endpoints that the route left failing at FF are scan flops' SI pins,
whose launching flop hangs on another clock leaf: the route moved their
hold by up to 12 ps from the placement estimate on which the tree's hold
repair worked with its 5 ps margin. The flow's ``repair.tcl`` already holds
the block's data inputs to 12 ps more for the same reason (runs 8 and 9). A
trial (run 27, not committed: a scratch copy of ``repair.tcl`` and
``route.tcl`` run by hand on run 26's database after the tree's setup
repair, 14 threads) repaired hold as the flow does and then once more with
a margin of 17 ps on the SI pins alone (every other input pin and the
outputs set aside for hold), then recovered setup and routed:

==============================  ==================  ====================
figure                          run 26              trial 27
==============================  ==================  ====================
hold buffers of the SI pass     none                3,791 (+2.5% area)
cells after the tree            53,135              56,926
tree, setup SS / hold FF        +11.3 / +5.0 ps     +11.3 / +3.5 ps
global route, setup SS          +1.5 ps             -11.2 ps
global route, wire length       730,249 um          736,642 um
route, setup SS                 -45.8 ps (37)       -8.4 ps (7)
route, hold FF                  -7.0 ps (24)        -2.2 ps (1)
route, violations, overflow     0, 0                0, 0
==============================  ==================  ====================

The route left one hold miss at FF (-2.2 ps, the same SI endpoint,
``u_receive_e_handshake.destination_data[56]_reg``, that was worst in run
26) where run 26 left 24, and 7 setup misses at SS (-8.4 ps) where run 26
left 37 (-45.8 ps), with no routing violation; the tree, the repairs and
the route took 54 minutes. So a hold round after this route would have one
failing endpoint to mend instead of 24. The cost is 3,791 hold
buffers, 2.5% of the cell area, at a margin applied to every SI pin; the
trial did not go on to the ECO rounds, so whether they then route clean is
not known. A margin only as large as the route's loss needs, or a scan order
that keeps launching and capturing flops on one leaf, would cost less; neither
was tried.

Failed or unchecked
-------------------

- The round failed, so the run has no database after the hold round, no
  views, no LEF comparison, no trunk report on the final layout and no
  sign-off.
- The hold round took 1 h 43 min of the run, most of it in detailed routes
  that ended where they began.
