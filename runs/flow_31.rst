Runs 31 and 32: the reset mends built and signed off
====================================================

The four-state run with receive traffic failed two of its five starts on
run 29's final netlist. Both causes lay in how the control domain's state
reached the other domains at power-up, while clk_cfg had not yet run:

- Start 3 (100-cycle reset): the receive domain left its reset while the
  fail count handshake's request was still unknown, and the write side's
  first BIP-8 check came before the first capture of the crossed count.
- Start 4 (8-cycle reset, the shortest that the integration notes allow):
  clk_cfg stops only at the release, so the control registers, and the
  PACE ratio that the core took from them, were unknown when the pacer
  left its reset, and its accumulator stayed unknown.

Commit ``6d8d736`` gives the other domains a view of the control reset from
the divider's clk_core synchronizer of ``rst_cfg_n`` as well as from the
control domain's reset. The core takes the control registers' reset values
from it, and one register of it, synchronized into each receive clock,
holds the fail count handshake's destination in reset with the count's
reset value. Commit ``90a2924`` then keeps the control domain in reset for
the one clk_cfg edge by which the restart hold copy holds the AXI outputs
low, so that a write offered at the release of resets that stopped clk_cfg
is no longer taken while ``axi_awready`` and ``axi_wready`` read low.

* Run 31 is ``make signoff FLOW_THREADS=6 BACKEND_THREADS=6
  SIGNOFF_CORES=6`` from a clean checkout of ``6d8d736`` with an empty
  build folder, started at 06:42 and ended at 09:06.
* Run 32 is the same command from a clean checkout of ``90a2924`` with an
  empty build folder, started at 07:10 and ended at 09:03 (1 h 53 min).

Both ran beside each other on 6 threads each.

Before and after
----------------

===============================  ===========================  ===========================
check                            run 29's final netlist       run 32's final netlist
===============================  ===========================  ===========================
four-state, start 3 (reset 100)  drop_e outputs unknown from  passes
                                 edge 895, transmit data
                                 from 897
four-state, start 4 (reset 8)    ``tx_x_valid`` and transmit  passes
                                 data unknown from edge 701,
                                 drop outputs from 797
first write at the release of    taken at Q+7 while the       taken at Q+9, the fourth
resets that stop clk_cfg         ready outputs read low       clk_cfg edge after the
(``test=resets``, RTL)           (write response before the   restart
                                 write)
===============================  ===========================  ===========================

The scratch check before the runs was the same four-state run on each
commit's synthesized netlist, where all five starts passed, and the bench at
both clk_core periods.

Stages
------

==============================  ====================  ====================
figure                          run 31 (``6d8d736``)  run 32 (``90a2924``)
==============================  ====================  ====================
synthesized cells               41,221                41,225
cells after the tree            57,658                57,411
tree, setup SS / hold FF        +5.4 / -4.8 ps (1)    +9.5 / -0.8 ps (1)
route, time                     36 min 8 s            35 min 32 s
route, setup SS                 +0.3 ps               -7.1 ps (7)
route, hold FF                  -1.0 ps (1)           -0.7 ps (1)
hold round                      5 buffers, 4 to 0     3 buffers, 0
                                violations            violations
setup round                     1 buffer, 19 to 0     1 buffer, 10 resized,
                                violations            242 to 0 violations
slew rounds                     routed from 276 and   nothing to mend
                                51 violations to 0
after the rounds, setup SS      +15.1 ps              +15.9 ps
after the rounds, hold FF       +4.2 ps               +4.6 ps
cells, final                    57,677                57,439
==============================  ====================  ====================

Sign-off
--------

Every project step of both runs passed: feed check, scan shift through 32
chains and 10,322 flops, the four-state run on the RTL and on the final
netlist (all five starts), the floorplan check at placement and final, the
views check, the LEF comparison and the netlist wrap latency (7 cycles,
signal fail and the force). The trunk report of run 32 met every target
(``trunk_report_32.rst``): clk_core insertion 335.1 ps and skew 53.6 ps at
SS, and the worst clock pin slew at TT 42.9 ps on the registers and 20.6 ps
on the macros. Both sign-offs ended ``SIGNOFF FAIL ... 28 passed; failed:
record``, on 766 excepted endpoints against the recorded 758, which come
with the crossings that ``6d8d736`` adds, and in run 32 also on a wire length of 635,606 um, 2.2% above run 29's
621,950 um. ``signoff run signoff/oxheart_rpe.toml --record`` on run 32's
build renewed ``signoff.csv`` and ended ``SIGNOFF PASS`` with 28 checks
(``flow_32_verdict.txt``; run 31's lines are in ``flow_31_verdict.txt``).

==============================  ====================  ====================
sign-off figure                 run 29                run 32
==============================  ====================  ====================
setup, worst (func, SS)         +15.52 ps             +15.85 ps
hold, worst (FF)                +4.50 ps              +4.58 ps
static IR drop VDD / VSS        1.71% / 1.71%         1.74% / 1.71%
cell area                       8,296.9 um2           8,312.7 um2
wire length                     621,950 um            635,606 um
power, test=workload at SS      122.41 mW             122.44 mW
==============================  ====================  ====================

The worst setup path is ``rx_w_los`` into its synchronizer, and the worst
hold path a scan input into a receive status mirror flop's SI pin at FF.

Failed or unchecked
-------------------

- The mutants' draw leaves three survivors (``make ci`` and both runs: 28
  of 30 and 19 of 20). One is new with the core's view of the control
  reset, ``steer`` set during a control reset, which no port shows because
  both ports are disabled from the same edge. The restart hold copy's
  survivor stays, since the mutants' simulation without delays takes the
  first write at Q+7 on the intact design too.
- DRC ran on 48 of the die's 240 windows, the tool's sample. 46,906 markers
  in 17 rules that stock blocks break too are not judged by the tool.
