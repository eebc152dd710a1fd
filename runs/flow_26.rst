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

Failed or unchecked
-------------------

- The round failed, so the run has no database after the hold round, no
  views, no LEF comparison, no trunk report on the final layout and no
  sign-off.
- The hold round took 1 h 43 min of the run, most of it in detailed routes
  that ended where they began.
