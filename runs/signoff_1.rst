Whole sign-off run 1
====================

``signoff run signoff/oxheart_rpe.toml -j 10 --record`` on the final
database of the flow (``build/flow/6_final.odb`` and its GDS), built by the
scripts of commit ``350f55c``: clock tree, global and detailed route, three
ECO rounds (hold at SS and FF, then setup at SS twice), fill and GDS. Both
modes (func and shift) at SS, TT and FF, with extracted parasitics. The block
is one flat level, so this flat timing is the sign-off timing itself.

Verdict: ``SIGNOFF OPEN`` (not signed off). 26 checks pass; electrical and
ir fail and stand in ``signoff/pending``; frozen, antenna, rebuilt, levels
and faults are not applicable (the tool's reasons are in
``signoff_1_verdict.txt``); record was written by this run and not compared.

Figures of the run: setup slack +15.5 ps (func, SS), hold slack +2.0 ps
(worst of all corners and modes), 46,473 timed endpoints, power 120.6 mW on
test=workload at SS, cell area 7,720.6 um2, die 22,464 um2, wire length
589,390 um. Paths through the register file macro are estimates, since its
timing view is typical only.

Misses:

- electrical, slew: 5 pins over 0.32 ns at SS, worst 0.543 ns at
  ``output7915/A``. Each is the input of a scan_out port buffer, driven by a
  scan-out gate (``AND2x2``) that the stitching placed beside the chain's last
  flop, up to 226 um away (``scan_out_gate_14`` at x 28 um, its buffer at
  x 150 um). In func mode scan_en holds the net constant and repair_design
  leaves it alone. With scan_en free for repair_design, the ECO buffered 13
  nets (5 misses to 1 in a trial on this database), but the ECO's detailed
  route then ended with violations even after every signal wire was removed,
  so that change was taken out again.
- ir: 14.1% on VDD and 18.1% on VSS, against 3%, worst at the east receive
  macro ``u_receive_e_buffer.g_macro[1]`` at (150.6, 66.7). The nearest feed
  points lie 13 um (VDD) and 36 um (VSS) west of that column. The drop path
  has not been traced yet.

Before this run, a trial of the timing checks on the previous final
database failed output setup at SS by 11 ps on 22 endpoints (the synchronized
core reset through an 80-load buffer to the transmit data gates) and, in shift
mode, output setup by 1.5 ns from ``rst_cfg_n`` to ``axi_rvalid`` through the
test-mode reset bypass. The second setup ECO round mended the first; holding
the reset pins deasserted in shift mode (the tester holds them while it
shifts) removed the second.

The project's own scripts on the same database: the trunk report meets every
target (``trunk_report_1.rst``), the scan shift simulation passes through all
32 chains of the final netlist (10,305 flops), the four-state simulation of
the final netlist passes (21 control outputs known at every sampled edge), and
the floorplan and scan check passes on the placed and the final layout (the
final utilization, fill aside, is 50.2%; the 46% target is judged at
placement, where it is 46%).
