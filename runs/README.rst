Runs
====

Each row is one run of the flow on the commit given. Slack is at the SS
corner in functional mode, with 5% OCV and 27 ps of setup uncertainty. Before
the clock tree the clocks are ideal, so hold is not judged and the slack is an
estimate. Design area is that of the cells and macros, from OpenROAD's
``report_design_area``. Overflow is that of a trial global route of the placed design. DRC
counts come only from detailed routing. The slack and hold of runs 5 and 6 are sign-off's, with
extracted parasitics; their area is sign-off's cell area plus the 12 macros.

=====  ===========  =========  ========  ========  ======  ========  =====  ===========
run    commit       stage      WNS (ps)  TNS (ps)  hold    overflow  DRC    design area
                                                                              (um2)
=====  ===========  =========  ========  ========  ======  ========  =====  ===========
1      ``1a2a406``  placement  -14.7     -67.7     n/a     0         n/a    9,069
2      ``e4a075a``  placement  +34.3     0.0       n/a     0         n/a    9,076
3      ``d869ebb``  placement  +24.5     0.0       n/a     0         n/a    9,785
4      ``7c0fe2f``  placement  +54.6     0.0       n/a     0         n/a    9,802
5      ``350f55c``  final      +15.5     0.0       +2.0    0         0      10,530
6      ``d2e87b9``  final      +23.2     0.0       +0.2    0         0      10,542
7      ``1404e4b``  ECO        -44.5     -1688.1   -11.7   0         68     n/a
8      ``4960f6d``  route      -13.8     -284.5    -11.6   0         0      n/a
9      ``b2b428d``  ECO        -35.5     -2705.3   -12.3   0         805    n/a
11     ``ae62a3a``  tree       n/a       n/a       n/a     n/a       n/a    n/a
12     ``3d22348``  final      -21.5     -731.6    +0.05   0         7      10,792
13     ``6d40a02``  final      +10.5     0.0       +0.5    0         0      10,816
14     ``7e472c1``  tree       +6.0      0.0       +5.0    n/a       n/a    n/a
15     ``0e675c5``  route      -1.2      -1.2      -6.2    0         0      n/a
16     ``75f0f49``  final      +10.35    0.0       -3.9    0         0      10,783
17     ``c9caf14``  final      +10.35    0.0       -3.9    0         0      10,783
18     ``d97c938``  final      +15.07    0.0       +3.8    0         0      10,784
20     ``d89def5``  final      +15.07    0.0       +3.8    0         0      10,784
21     ``d89def5``  final      +15.07    0.0       +3.8    0         0      10,784
22     ``3831826``  ECO final  +4.29     0.0       +4.01   0         0      10,801
23     ``83603f9``  final      +15.07    0.0       +3.8    0         0      10,784
23     ``83603f9``  ECO final  +4.29     0.0       +4.01   0         0      10,801
24     ``5e7a54f``  ECO hold   -45.8     -716.8    -7.0    0         54     n/a
25     ``5e7a54f``  ECO hold   -45.8     -716.8    -7.0    0         54     n/a
26     ``b809171``  ECO hold   -45.8     -716.8    -7.0    0         54     n/a
28     ``3336c13``  final      +16.8     0.0       +4.6    0         0      n/a
29     ``fce6bff``  final      +15.52    0.0       +4.50   0         0      11,106
30     ``6059a2f``  final      +15.52    0.0       +4.50   0         0      11,106
31     ``6d8d736``  final      +15.13    0.0       +4.25   0         0      11,106
32     ``90a2924``  final      +15.85    0.0       +4.58   0         0      11,122
33     ``93fad5f``  final      +15.85    0.0       +4.58   0         0      11,122
34     ``ef6fd13``  final      +15.85    0.0       +4.58   0         0      11,122
=====  ===========  =========  ========  ========  ======  ========  =====  ===========

Records:

- ``place_1.rst``: the control reset on the AXI outputs (runs 1 and 2).
- ``skid_depth.rst``: the add-skid depth (runs 2 and 3).
- ``synth_cells.rst``: cells by unit at synthesis, generated.
- ``checks.rst``: the placement checks seen failing on bad inputs.
- ``logic_place.rst``: the sign-off's logic and function checks on the placed netlist.
- ``signoff_1.rst``: whole sign-off run 1 on the final layout (run 5), with
  ``signoff_1_verdict.txt`` (its verdict lines) and ``trunk_report_1.rst``.
- ``signoff.csv``: the figures of whole sign-off run 1, written by ``--record``.
- ``grid_1.rst``: the static drop traced by layer, the feed model and the two
  grids that followed (runs 5 and 6, and the placed estimates after them).
- ``signoff_2.rst``: whole sign-off run 2 on the final layout (run 6), with
  ``signoff_2_verdict.txt``, ``trunk_report_2.rst`` and ``layout_final.png``.
- ``flow_7.rst``: run 7, the release attempt from a clean checkout, which
  stopped in the ECO with 68 routing violations (its slack and hold are those
  of the routed database ahead of the ECO).
- ``signoff_3.rst``: trial sign-off run 3 and trial 4, run 6's database with the fourth
  ECO round applied by hand, with ``signoff_3_verdict.txt``.
- ``flow_8.rst``: run 8, stopped after its route; the cause of run 7's ECO
  violations (both bus stages by the south pins), the bus regions' trial
  placement, trial 5 of the slew round's split on run 6's database, and the
  synthesis that does not repeat.
- ``flow_9.rst``: run 9, the first with the bus regions, stopped in the ECO's
  hold round on 805 routing violations around 428 hold buffers (its slack and
  hold are those of the routed database ahead of the ECO). Run 10, a clean
  checkout of ``ef65a25`` with the same hold margin, was stopped at the route
  and has no row.
- ``flow_12.rst``: run 11, stopped at the hold repair's buffer limit, and
  run 12, the second grid's first whole run (static drop 1.94% and 1.70%,
  slew met; setup, one DRC rule and the clk_core insertion missed), with
  ``flow_12_verdict.txt``, ``trunk_report_12.rst`` and trial 7, the slew
  round's copy split on run 12's database. Run 12's slack and hold are
  sign-off's, its DRC count the deck's markers in the sampled windows, and
  its area sign-off's cell area plus the macros.
- ``flow_13.rst``: the M4.AUX.3 markers traced to the macros' move after the
  grid, the clock tree's balance and its trials, run 13 (every sign-off check
  met but the record; clk_core insertion 352.6 ps in its trunk report), the
  synthesis made repeatable, run 14 (stopped after its tree, macro clock pins
  hung behind another macro's), run 15 (stopped in the ECO on RSZ-0074) and
  run 16, with ``flow_13_verdict.txt`` and ``trunk_report_13.rst``. Run 13's
  slack, hold and DRC are sign-off's, run 14's the tree stage's and run 15's
  the route stage's.
- ``flow_17.rst``: run 16's result (hold missed on ``scan_in[5]``, clock pin
  slew on two control flops) is in ``flow_13.rst``; run 17, which repeated it
  from a clean checkout, the cause of the hold miss (the register the input
  budgets count from, picked before the parasitics were read), the control
  tree's far leaf and the ECO's clock round, run 18 (every sign-off check met
  but the record, which ``--record`` then wrote), run 19 (stopped) and run 20,
  with ``flow_17_verdict.txt``, ``flow_18_verdict.txt`` and
  ``trunk_report_18.rst``. Runs 16 to 18's slack, hold and DRC are
  sign-off's, their area sign-off's cell area plus the macros.
- ``release_1.rst``: release 1.0, run 20 on run 18's database from the
  release commit, with ``release_1_verdict.txt``.
- ``flow_21.rst``: run 21, release 1.0 rebuilt by ``make signoff`` from a
  clean checkout of ``d89def5`` with an empty build folder, with
  ``flow_21_verdict.txt``.
- ``eco_1.rst``: run 22, the forced switch ECO (release 1.1) on run 21's
  database, its estimate and goals, the setup round that could not grow the
  patch's cells, the frozen list, and the figures before and after, with
  ``eco_1_verdict.txt``, ``trunk_report_22.rst`` and ``layout_eco.png``. Its
  slack and hold are sign-off's, its area sign-off's cell area plus the
  macros.
- ``release_1_1.rst``: release 1.1, run 23, ``make signoff`` from a clean
  checkout of ``83603f9`` with an empty build folder (release 1.0 rebuilt,
  then the ECO) and ``signoff run --release`` on the ECO's configuration,
  with ``release_1_1_verdict.txt``. Its two rows are release 1.0's database
  and the ECO's; slack and hold are sign-off's, area sign-off's cell area plus
  the macros. The ECO's trunk report and layout equal run 22's
  (``trunk_report_22.rst``, ``layout_eco.png``).
- ``flow_24.rst``: runs 24 and 25, release 1.2's first build (the forced
  switch in the RTL, the flow faults fixed), which stopped in the ECO's hold
  round on 54 routing violations; the fixes' figures before and after, and
  what was tried on the hold round. Their slack and hold are those of the
  routed database ahead of the ECO, from the flow's stage report, and the DRC
  count is the hold round's.
- ``flow_26.rst``: run 26, ``make signoff`` from a clean checkout of
  ``b809171`` with an empty build folder, the candidate release run of
  release 1.2, which stopped in the ECO's hold round on the same 54 routing
  violations after the whole block was routed again from a new global
  route; its slack and hold are the routed database's ahead of the ECO, from
  the flow's stage report, and the DRC count is the hold round's.
- ``flow_28.rst``: runs 28 and 29, the SI pins' hold margin in the tree's
  repair, with which the ECO's hold round and every later round routed
  clean. Run 28 is ``3336c13`` with that repair (the RTL before the
  receive-side mends), its figures the flow's final stage report, since its
  sign-off stopped on the netlist's unescaped ECO names. Run 29 is ``make
  signoff`` from a clean checkout of ``fce6bff`` with an empty build folder,
  release 1.2's design; its slack and hold are sign-off's, its area
  sign-off's cell area plus the macros, with ``flow_29_verdict.txt``,
  ``trunk_report_29.rst`` and ``layout_29.png``. Run 30 is the same from a
  clean checkout of ``6059a2f``, the record commit, and rebuilt run 29's
  database byte for byte, with ``flow_30_verdict.txt``.
- ``flow_31.rst``: runs 31 and 32, ``make signoff`` from clean checkouts of
  ``6d8d736`` (the control reset view for the four-state run's two misses)
  and ``90a2924`` (with the control domain held in reset for the restart
  hold copy's edge) with empty build folders; slack and hold sign-off's,
  area sign-off's cell area plus the macros, with ``flow_31_verdict.txt``,
  ``flow_32_verdict.txt`` (with the ``--record`` run on run 32's build),
  ``trunk_report_32.rst`` and ``layout_32.png``.
- ``release_1_2.rst``: run 33, release 1.2's release run, ``make signoff``
  from a clean checkout of ``93fad5f`` with an empty build folder and
  ``signoff run --release`` on its build, both ``SIGNOFF PASS``; its figures
  equal run 32's; with ``release_1_2_verdict.txt``.
- ``flow_34.rst``: run 34, ``make signoff`` from a clean checkout of
  ``ef6fd13`` (release 1.2's design with the bench's scenario
  wait_core_reset) with an empty build folder, ``SIGNOFF PASS``; its figures
  and databases equal run 33's; with ``flow_34_verdict.txt``.
