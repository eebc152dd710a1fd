Release 1.0
===========

Release 1.0 is the release commit ``d89def5`` with run 18's
database. ``d89def5`` holds the flow scripts of ``d97c938``, from which run 18
built the layout, and adds only the record that ``signoff run --record`` wrote
on run 18's build and the emptied pending list.

Commands
--------

Run 18, from a clean checkout of ``d97c938`` whose build folder was seeded
with run 17's through the route stage (``flow_17.rst``)::

    make signoff BACKEND_THREADS=7 SIGNOFF_CORES=8
    signoff run signoff/oxheart_rpe.toml --record -j 7 --out build/signoff/record

Run 20, from a clean checkout of ``d89def5`` on a copy of run 18's build
without its sign-off and simulation folders; the stage stamps showed every
flow stage's inputs unchanged, so the layout is run 18's, and the views, the
trunk report, the project's checks and the sign-off ran again::

    make signoff BACKEND_THREADS=7 SIGNOFF_CORES=8
    signoff run signoff/oxheart_rpe.toml --release -j 7 --out build/signoff/release

Exit criteria
-------------

All three held on run 20, from the one clean checkout of ``d89def5``:

- ``signoff run`` ended ``SIGNOFF PASS`` in both modes at every corner
  (29 checks passed; frozen, antenna, rebuilt, levels and faults have nothing
  to judge), and ``signoff run --release`` on the same build ended ``SIGNOFF
  PASS`` too;
- the trunk report lists insertion delay and skew per region and clock and
  the setup slack of each regional enable, and meets every target;
- the netlist testbench measures a worst wrap latency of 7 cycles, within 8.

``make signoff`` also ran the feed check, the scan shift simulation of the 32
chains (10,305 flops), the four-state simulations of the RTL and the final
netlist, the floorplan check of the placed and the final layout and the views
check, and each passed.

Verdict lines
-------------

``release_1_verdict.txt`` holds the verdict lines of run 20's ``signoff
run`` and of its ``--release`` run; ``flow_18_verdict.txt`` those of run 18.

Trunk report
------------

``trunk_report_18.rst`` is run 18's, every target met at SS: clk_core
latest 329.1 ps with 75.6 ps of skew, clk_rx_e 204.7 ps and 39.1 ps, clk_rx_w
207.0 ps and 46.3 ps, clk_cfg 334.0 ps and 34.4 ps, and every regional
enable meeting setup at its gate, the least by 362.4 ps.

Wrap latency of the final netlist
---------------------------------

``make wrap-latency`` on run 20's sign-off read the wrap latency that the
gate-level runs of the final netlist printed: 7 cycles at worst, on
``test=wrap_east``, ``test=steer``, ``test=oam`` and ``test=stopped_clock``,
6 on ``test=wrap_west``, ``test=resets``, ``test=calendar_switch`` and
``test=port_disable``, against 8 (the other four runs make no wrap). Run 18's
read the same 7.

Failed or unchecked
-------------------

- DRC ran on 48 of the die's 240 windows, the tool's sample, and 46,419
  markers in 17 rules that stock blocks break too were not judged by it.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the register file macros are black boxes taken as their LEF pins.
- Paths that touch the register file macro are estimates: its timing view is
  typical only.
- Power and IR drop count the macro's power as its Liberty gives it and the
  specification's 2 mW; they are estimates.
- The macros' clock pins carry up to 89 ps of slew at TT, which sign-off does
  not limit and the macro's Liberty accepts.
- Hold at FF is met by 3.8 ps. The flow's ECO judged the input ports against
  a reference register picked before the parasitics were read (11.5 ps more
  kindly than sign-off in run 17). A fix to the flow's ECO came after the
  release (``88d2e54``) and was taken out again (``7de2d66``), so that the
  flow rebuilds release 1.0's database as it was built; release 1.1's ECO
  rounds read the parasitics first.
- Run 20's views are written again from run 18's database; the committed
  files hold no view, netlist, SPEF or GDS.
