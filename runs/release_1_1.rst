Release 1.1
===========

Release 1.1 is the release commit ``83603f9``: release 1.0's RTL, bench and
flow scripts unchanged, the forced switch as the patch ``eco/forced_switch.patch``,
and the ECO's make targets, scripts and sign-off configuration
(``signoff/oxheart_rpe-forced_switch.toml``). Run 23 is its release run. Later
commits change only the README and the records under ``runs/``.

Commands
--------

Run 23, from a clean checkout of ``83603f9`` with an empty build folder,
followed on the same build by the release bars of the ECO's configuration::

    make signoff BACKEND_THREADS=7 SIGNOFF_CORES=8 ECO_THREADS=4
    signoff run signoff/oxheart_rpe-forced_switch.toml --release -j 7 --out build/signoff/release-forced_switch

``make signoff`` took 3 h 55 min and exited 0. It rebuilt release 1.0's
database from the RTL (synthesis, floorplan, grid, placement, tree, route,
the frozen flow's ECO rounds, fill and GDS), wrote its views, ran release
1.0's sign-off and project checks, then applied the ECO (``make
signoff-eco``) and ran the ECO's sign-off and project checks. The
``--release`` run was started on the same build once the ECO's views were
written, beside the ECO's sign-off, and took 22 min.

Exit criteria
-------------

All held on run 23:

- ``signoff run signoff/oxheart_rpe.toml`` ended ``SIGNOFF PASS
  oxheart_rpe: 29 passed`` (lock, which run 21 could not judge from its
  clone, passed 2 of 2), in the func and shift modes at SS, TT and FF;
- ``signoff run signoff/oxheart_rpe-forced_switch.toml`` ended ``SIGNOFF
  PASS oxheart_rpe-forced_switch: 30 passed`` in both modes at every corner,
  with ``frozen`` 7 of 7, the goals 6 of 6 and the record 19 of 19 (run 22's
  rows, within the tool's margin), and the same configuration with
  ``--release`` ended ``SIGNOFF PASS`` with 30 passed;
- the ECO's trunk report lists insertion delay and skew per region and clock
  and the setup slack of each regional enable, and meets every target;
- the netlist testbench measures a worst wrap latency of 7 cycles on the
  ECO's final netlist, for signal fail (``test=wrap_east``) and for the force
  (``test=forced_switch``), within 8; on release 1.0's, 7 as well.

The project's scripts that ``make signoff`` ran, each of which passed:

============================================  =====================  ==========================================
script                                        release 1.0            ECO
============================================  =====================  ==========================================
trunk report (``trunk_report.py``)            every target met       every target met
feed points (``make feed-check``)             matches the grid       (the grid is release 1.0's)
scan shift simulation                         32 chains, 10,305      32 chains, 10,307 flops
                                              flops
four-state simulation, RTL and netlist        21 outputs known       21 outputs known
floorplan and scan check                      placed and final       final
views check (``check_views.py``)              every check passed     every check passed
ECO check (``eco_check.py``)                  n/a                    no start cell moved, 5,983 endpoints proved
frozen list (``make eco-frozen-check``)       n/a                    matches the patch
netlist wrap latency                          7 cycles               7 cycles, signal fail and force
============================================  =====================  ==========================================

Repeatability
-------------

Release 1.0's final database of run 23 is byte-equal to run 21's
(``6_final.odb``, ``6_final.def`` and ``6_final.v`` have the same MD5;
synthesis MD5 ``aab6335b``). The two GDS files differ only in the time
stamps of their library and structure headers (116 structure records and
the library record; every other record equal). The ECO's resynthesized
netlist, final database, DEF and netlist are byte-equal to run 22's, which
ran the same stages one by one on run 21's database with 4 threads, so run
23's ECO figures are run 22's and ``eco_1.rst`` holds its account of what
failed and the fixes. The ECO's trunk report equals ``trunk_report_22.rst``
line for line below its generated header, and ``layout_eco.png`` shows the
same database.

Figures
-------

=================================  ===================  ===================
figure (sign-off, run 23)          release 1.0          release 1.1
=================================  ===================  ===================
setup, worst (func, SS)            +15.07 ps            +4.29 ps
hold, worst (FF)                   +3.80 ps             +4.01 ps
static drop VDD / VSS              1.64% / 1.70%        1.64% / 1.70%
power, test=workload at SS         121.65 mW            121.71 mW
cell area                          7,974.7 um2          7,991.7 um2
synthesized cells                  41,011               41,020
placed cells                       53,007               53,216
timed endpoints                    46,473               46,483
wire length                        626,775 um           630,676 um
clk_core insertion / skew (SS)     329.1 / 75.6 ps      330.1 / 76.0 ps
line / branch coverage             98.6% / 95.9%        98.6% / 96.1%
mutants, all / control             96.7% / 95.0%        96.7% / 95.0%
netlist wrap latency               7                    7
cells added / removed              n/a                  480 / 271
cells resized / moved              n/a                  26 / 0
nets rerouted                      n/a                  1,251
=================================  ===================  ===================

The goals of the ECO's configuration, set before the ECO ran at twice the
estimate of ``make eco-estimate`` (449 cells added, 740 nets rerouted), were
met: cells_added 480 of at most 898, nets_rerouted 1,251 of at most 1,480,
cells_moved 0 of at most 0. The ECO's rounds, with the tool's own lines:

.. code-block:: text

   eco clock: nothing to mend, database passed on
   eco hold: 4 failing endpoints and pins at entry; setup worst -211.8 ps (153 failing), hold worst -17.6 ps (4 failing)
   eco hold: 27 cells added, none of release 1.0's moved
   eco setup: 185 failing endpoints and pins at entry; setup worst -211.8 ps (157 failing), hold worst 7.5 ps (0 failing)
   eco setup: 4 cells added, none of release 1.0's moved
   eco setup: 0 failing endpoints and pins after the round; setup worst 4.1 ps (0 failing), hold worst 7.5 ps (0 failing)
   eco slew: 0 failing endpoints and pins at entry; setup worst -34.4 ps (1 failing), hold worst 0.3 ps (0 failing)
   eco slew: nothing to mend, database passed on

The hold and slew rounds load SS and FF in one session, as hold repair
needs. There the divided clk_cfg takes a latency mixed from both corners,
and ``u_control_registers.axi_rdata[2]_reg`` read -34.4 ps at SS; an OpenSTA
session on the setup round's database (run 22's, byte-equal) with both
corners loaded gave the same -34.42 ps on that endpoint. The setup round (SS alone) read +4.1 ps, and sign-off, one corner at
a time, +4.29 ps at worst on every path. The worst path is ``rst_cfg_n`` to
the clk_cfg reset synchronizer's first stage.

Verdict lines
-------------

``release_1_1_verdict.txt`` holds the verdict lines of both sign-offs of
``make signoff``, of the ``--release`` run, and the two wrap latency tables.

Failed or unchecked
-------------------

- DRC ran on 48 of the die's 240 windows, the tool's sample; 46,673 markers
  on the ECO's layout (46,419 on release 1.0's) lie in 17 rules that stock
  blocks break too and are not judged by the tool.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the register file macros are black boxes taken as their LEF pins.
- Paths that touch the register file macro, power and IR drop are estimates,
  as in release 1.0 (the macro's timing view is typical only).
- The ``rtl`` check compares the netlist with the RTL only with ``scan_en``
  and ``test_mode`` at 0, and 20 of 34,413 compare points rest on 20,000
  random cycles, not a proof.
- Two mutants survive in the whole draw of the ECO's configuration (the
  loopback gate's reset term, and the restart hold copy's test-mode term),
  as in release 1.0; the three survivors of the changed modules' draw are
  listed in the README.
- Hold at FF is met by 4.0 ps, the least margin of any check.
- The ECO's worst setup fell from +15.1 ps to +4.3 ps, because the cone copy
  adds its own copies of the reset gates on the reset input buffers.
