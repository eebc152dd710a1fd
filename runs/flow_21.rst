Run 21: release 1.0 rebuilt from its own checkout
=================================================

Run 21 is ``make signoff BACKEND_THREADS=7 SIGNOFF_CORES=8`` from a clean
checkout of the release commit ``d89def5`` with an empty build folder. Runs
18 and 20 had started from earlier build folders, so this run is the
evidence that release 1.0 rebuilds from its own checkout alone. It is also
the base database of the forced switch ECO (``runs/eco_1.rst``). The
checkout lay outside the project's usual folder, where the lock has no
reference copy, so sign-off gave the lock check as not applicable;
``signoff lock`` run beside it on the same files passed.

Every step of ``make signoff`` passed, and its sign-off ended
``SIGNOFF PASS oxheart_rpe: 28 passed`` (verdict lines in
``flow_21_verdict.txt``). Synthesis gave the netlist of run 18 (MD5
beginning ``aab6335b``), and every figure below equals run 18's.

==============================  ============  ============
figure                          run 18        run 21
==============================  ============  ============
setup, worst (func, SS)         +15.07 ps     +15.07 ps
hold, worst (FF)                +3.80 ps      +3.80 ps
cells after the ECO stage       53,007        53,007
cell area                       7,974.7 um2   7,974.7 um2
power (test=workload, SS)       121.65 mW     121.65 mW
netlist wrap latency            7 cycles      7 cycles
==============================  ============  ============

The trunk report met every target, and the scan shift (32 chains, 10,305
flops), four-state, feed, floorplan and views checks passed. The run took
2 hours 37 minutes: synthesis to placement 5 minutes, the tree and its
repairs 14, the route 35, the six ECO rounds 66 (the clock, hold, setup,
setup and slew rounds 11 to 15 minutes each), finish and views 7, and the
project's checks and the sign-off 31 (the sign-off alone 20).
