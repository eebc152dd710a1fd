Integration
===========

Oxheart-RPE is delivered as one hard block, ``oxheart_rpe``, which the chip
places six times, once per ring. Its north edge faces the fabric, its south
edge the transmit framers and the chip PLL, and its east and west edges the
PCS of their ring ports. The block is one flat level with its own clock
trees, power grid and scan chains, and the chip sees it only through the
hand-off views.

Every figure in this chapter names what produced it. The release run
is the whole sign-off run whose database is handed over: for release 1.0,
run 18's database (commit ``d97c938``), judged again by run 20 from the
release commit ``d89def5`` (``runs/release_1.rst``). For release 1.2,
it is run 33's database, built from RTL from the release commit ``93fad5f``
(``runs/release_1_2.rst``). Run 32 built the same design and scripts from
commit ``90a2924`` (``runs/flow_31.rst``); its sign-off figures, trunk
report and layout picture equal run 33's, so a figure that names run 32
holds for release 1.2. A figure
that was not measured again is given as measured by an earlier run, whole
sign-off run 1 (commit ``350f55c``) or 2 (scripts of ``d2e87b9``), as each
table names.

Hand-off views
--------------

``make views`` writes the views from the final database
(``build/flow/6_final.odb``) into ``build/flow/views``, in one OpenROAD
session for each corner and one for each mode.

.. list-table::
   :header-rows: 1
   :widths: 13 27 60

   * - view
     - file
     - contents
   * - GDS
     - ``build/flow/6_final.gds``
     - Layout streamed by KLayout (``make finish``). The twelve
       ``fakeregfile_64x64`` cells are empty, because the kit has no layout
       for the macro.
   * - LEF
     - ``oxheart_rpe.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers`` in the SS
       session. It holds every signal pin on its edge and layer, VDD and VSS
       as pins made of their M9 straps, and one obstruction over the whole
       outline on each of M1 to M9.
   * - Liberty
     - ``oxheart_rpe_SS.lib``, ``oxheart_rpe_TT.lib``, ``oxheart_rpe_FF.lib``
     - ``write_timing_model`` of the routed block in functional mode, one
       session for each corner. The clock pins carry their insertion, the
       inputs setup and hold arcs, and the outputs clock-to-output arcs,
       except on the ports timed by clk_cfg (see below).
   * - netlist
     - ``oxheart_rpe.v``
     - Verilog of the final database without fillers and tap cells, and
       without supply ports.
   * - SPEF
     - ``oxheart_rpe_SS.spef``, ``_TT``, ``_FF``
     - Parasitics extracted by OpenRCX in each corner's session. The kit has
       one RC corner, and the three files hold the same parasitics.
   * - SDC
     - ``oxheart_rpe_func.sdc``, ``oxheart_rpe_shift.sdc``
     - The constraints of each mode as ``write_sdc`` gives them at SS. Port
       delays refer to the clock pin of one register inside the block (see
       `Port budgets`_). These files apply to the netlist and not to the
       Liberty.
   * - trunk report
     - ``build/flow/reports/trunk_report.rst``
     - Insertion delay and skew per region and clock, and the setup slack of
       each regional enable, from ``make trunk-report`` on the final
       database with its parasitics. SS is judged, FF and TT are shown.

``python3 flow/scripts/check_views.py`` checks the views in
``build/flow/views`` and fails on any of these faults:

* a signal pin missing from the LEF, or off its planned edge or layer,
* VDD or VSS missing, or a bump pad of `Power`_ over no strap of its net,
* a layer from M1 to M9 not obstructed over the outline,
* a Liberty without a clock pin, a clock's insertion or a port's arcs,
* a missing netlist, SDC or SPEF file.

It prints each clock's insertion at each corner.

What the timing views rest on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty is a model of the routed block at one corner. While it builds the
model, ``write_timing_model`` sets the port delays, output loads and OCV
derates of the constraints aside, and ``views.tcl`` leaves out the ports'
driving cells. The arcs therefore hold the block's own share of each port
path without derate, measured from the clock pin, with the block's clock
insertion inside them. The chip's own timing must not add that insertion to
them again as a latency. The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin give the earliest and latest
insertion to the block's registers, for the chip's clock tree. Scan shift is
not modelled, because ``scan_en`` and ``test_mode`` are constant in
functional mode. ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
carry no arcs, and neither do ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``,
which the block never reads. The Liberty has no supply pins, and the
supply connection is in the LEF alone.

``write_timing_model`` builds arcs only against clocks that are defined on
the block's ports, and clk_cfg is defined inside the block, on the output of
the buffer after the divider. ``views.tcl`` therefore measures the AXI ports
other than ``axi_phase`` itself, on clk_cfg with no external delay,
uncertainty or derate, and adds their arcs to the Liberty against the rising
edge of ``clk_core``, from which clk_cfg's latency counts. Inputs get scalar
setup and hold arcs, and outputs a scalar clock-to-output delay at the
constraints' 4 fF load, where the other outputs have tables over the load.
clk_cfg rises on every other rising edge of ``clk_core``, so the chip times
these arcs over two clk_core cycles, at the edges where ``axi_phase`` was
high, as the Interface chapter gives under Control.

Both the Liberty and the trunk report rest on the kit's cell libraries at
each corner and on OpenRCX extraction with the kit's one RC corner. The
register file macro has a timing view for the typical corner only, and every
path through a macro is an estimate at every corner. The sign-off
constraints derate the macro's delays by 10% either way to cover it. Each
port path runs between its pin and one register and passes through no macro,
and the Liberty's port arcs do not depend on that view. The trunk report
gives the latest arrival at each clock pin with the 5% late derate, while
the Liberty's insertion carries none, and the two differ by about that
much.

Outline
-------

The block is a rectangle 156.978 um wide and 143.100 um high (22,464 um2,
ratio 1.10) with its origin at the lower-left corner. The outline was fixed
at RTL freeze (commit ``60f7958``) and is set in ``flow/settings.tcl``. The
rows stand in a core inset by 2.16 um on every side.

The north edge must face the fabric, so an instance is placed either R0 or
mirrored about its vertical axis (MY). In a mirrored instance the east
port's pins face west, each PCS connects to the port whose pins face it, and
the order along the north and south edges is reversed.

Signals are routed on M2 to M7, and the supply uses M1, M2 and M5 to M9. The
LEF obstructs every layer from M1 to M9 over the whole outline. The chip
routes nothing over the block and reaches each signal pin from outside the
edge, on the pin's own layer.

Pins
----

``flow/scripts/floorplan.tcl`` places every signal pin on the die edge, on a
routing track, spread evenly over its part of the edge. Where a group has two
layers, consecutive pins alternate between them. A pin is 0.2 um deep and as
wide as its layer's wire (0.024 um on M4 and M5, 0.032 um on M6 and M7). The
table gives the groups in order along each edge, from west to east on the
north and south edges and from south to north on the east and west edges,
with positions measured from the block origin along the edge. The positions
and counts were read from the placed DEF of ``make place``. Pins do not move
after the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 9 45 18 14 14

   * - edge
     - group
     - position (um)
     - layers
     - pins
   * - north
     - ``drop_w_*``
     - 3.0 to 28.8
     - M5, M7
     - 274
   * -
     - ``add_w_*``
     - 28.9 to 54.3
     - M5, M7
     - 270
   * -
     - ``bus_in[511:0]``
     - 54.4 to 102.6
     - M5, M7
     - 512
   * -
     - ``add_e_*``
     - 102.7 to 128.1
     - M5, M7
     - 270
   * -
     - ``drop_e_*``
     - 128.2 to 153.9
     - M5, M7
     - 274
   * - south
     - ``scan_in[31:0]``
     - 3.1 to 9.8
     - M5, M7
     - 32
   * -
     - ``test_mode``, ``scan_en``, ``rst_rx_w_n``
     - 10.0 to 10.4
     - M5, M7
     - 3
   * -
     - ``bus_out[255:0]``
     - 10.6 to 65.7
     - M5, M7
     - 256
   * -
     - AXI write address, data and response (``axi_aw*``, ``axi_w*``,
       ``axi_b*``)
     - 65.9 to 77.8
     - M5, M7
     - 56
   * -
     - ``rst_core_n``, ``rst_cfg_n``
     - 78.0, 78.2
     - M7, M5
     - 2
   * -
     - ``clk_core``
     - 78.5
     - M5
     - 1
   * -
     - ``axi_phase``
     - 78.8
     - M5
     - 1
   * -
     - AXI read address and data (``axi_ar*``, ``axi_r*``)
     - 79.1 to 89.9
     - M5, M7
     - 50
   * -
     - ``bus_out[511:256]``
     - 90.1 to 146.6
     - M5, M7
     - 256
   * -
     - ``rst_rx_e_n``
     - 146.8
     - M7
     - 1
   * -
     - ``scan_out[31:0]``
     - 147.0 to 153.9
     - M5, M7
     - 32
   * - east
     - ``tx_e_data``, ``tx_e_valid``, ``tx_e_cal_start``, ``tx_e_oh``
     - 3.0 to 21.7
     - M4, M6
     - 290
   * -
     - ``rx_e_data[131:0]``, ``rx_e_valid``, ``rx_e_cal_start``
     - 24.0 to 76.9
     - M6
     - 134
   * -
     - ``clk_rx_e``
     - 77.3
     - M6
     - 1
   * -
     - ``rx_e_los``
     - 77.7
     - M6
     - 1
   * -
     - ``rx_e_oh[23:0]``, ``rx_e_data[263:132]``
     - 78.2 to 139.9
     - M6
     - 156
   * - west
     - the same groups of the west port at the same positions
     -
     -
     - 582

The edges carry 1,600 pins on the north, 690 on the south and 582 on each of
east and west, 3,454 signal pins in all, besides VDD and VSS. The receive
pins are on M6 alone because they pass over the outer column of buffer
macros, which blocks M1 to M4.

Power
-----

The block's supply pins are its M9 straps. In the LEF, ``VDD`` (USE POWER)
and ``VSS`` (USE GROUND) are pins whose shapes are those straps, and no other
layer of the grid is a pin. Below M9 the grid has M8 straps, M7 straps, M5
and M6 straps, and M1 and M2 rails along the rows. The macros' M4 supply pins
are joined by M5 straps over each macro, with M7 straps over each macro up
to M8. VDD has 28 M9 straps and VSS 29, 1.6 um wide at a pitch of 5.4 um, running
from y = 2.151 um to y = 140.949 um. The VDD straps are centred at
x = 5.76 + 5.4k um and the VSS straps 2.8 um east of them. M8 carries the
same straps across the block. M8 and M9 carry no signals.

The chip's grid reaches the block only through its power bumps, which stand
over the block on a 20 um lattice centred on it, 8 columns by 8 rows. VDD
takes the points whose column and row indices are both even, and VSS those
whose indices are both odd. Each net thus has a bump every 40 um in both
directions, offset from the other net's by half a pitch in x and in y.

=====  ======================  ===========================  ===========================  =====
net    lattice points          x (um)                       y (um)                       bumps
=====  ======================  ===========================  ===========================  =====
VDD    columns and rows 0,     8.489, 48.489, 88.489,       1.550, 41.550, 81.550,       16
       2, 4, 6                 128.489                      121.550
VSS    columns and rows 1,     28.489, 68.489, 108.489,     21.550, 61.550, 101.550,     16
       3, 5, 7                 148.489                      141.550
=====  ======================  ===========================  ===========================  =====

The first column is at (156.978 - 7 x 20) / 2 = 8.489 um and the first row at
(143.100 - 7 x 20) / 2 = 1.550 um from the block origin. Each bump has a
landing pad of 16 um by 16 um, which must join every M9 strap of its net
beneath it. A mirrored instance takes the mirrored lattice. Column ``i`` then
falls where column ``7 - i`` falls in an R0 instance, so in chip coordinates
the VDD and VSS columns change places while the block sees the same points.
Every pad lies over at least two straps of its own net, which
``check_views.py`` checks on the LEF.

The specification's limit on static IR drop is 3% of the supply on each rail
at the SS corner, 18.9 mV at 0.63 V. The block's 3% is counted from the
landing pads, and the chip's own drop to the pads comes on top of it. The
chip's budget must hold both. The analysis adds 2 mW for each of the 12
macros to the power of the workload run.

==================================  ===========  =========================
figure                              value        measured by
==================================  ===========  =========================
static IR drop on VDD, SS           1.74%        run 32
static IR drop on VSS, SS           1.71%        run 32
power on ``test=workload``, SS      122.4 mW     run 32
macros' share of that power         87.0 mW      run 18
==================================  ===========  =========================

Run 32 was fed at the landing pads above, on the grid that the flow builds
now, with M7 straps over every macro and twice the M5 straps over them. Its
worst drop is 10.9 mV on VDD at a clock end buffer beside the east buffer
macros and 10.8 mV on VSS at the west buffer macro ``g_macro[1]``, 1.7% of
the supply counted from the pads. Each macro draws about 7.4 mW in run 18
(its Liberty power on the workload and the specification's 2 mW). At 0.63 V
the 122.4 mW is a mean current of about 194 mA on each net, or 12 mA a
bump.

Clocks
------

============  ============  ==================================  =================
clock         pin           functional                          scan shift
============  ============  ==================================  =================
clk_core      south, M5     1.125 GHz (888.889 ps) from the     200 MHz (5000 ps)
                            chip PLL
clk_rx_e      east, M6      781.25 MHz +/-100 ppm recovered by  200 MHz (5000 ps)
                            the east PCS, timed at 1279.872 ps
clk_rx_w      west, M6      the same from the west PCS          200 MHz (5000 ps)
============  ============  ==================================  =================

clk_cfg (562.5 MHz, 10000 ps in shift) is made inside the block by dividing
clk_core by two and is not a pin. Its divider keeps running in scan shift.
The AXI master runs on clk_core and uses ``axi_phase`` as its enable, as the
Interface chapter gives under Control. The receive clocks are asynchronous to
clk_core and to each other, and may stop at any time. The block's timing
holds 27 ps of setup and 8 ps of hold uncertainty on every clock.

The chip balances each clock tree to the block's clock pin with the block's
own insertion, which the Liberty carries, so that the fabric's, the framers'
and the PCS's flops see the port budgets below. The insertion figures of the
Liberty are the ``min_clock_tree_path`` and ``max_clock_tree_path`` values of
the views that ``make views`` writes on run 32's database, the smaller of the
rising and falling minimum to the larger of the rising and falling maximum.
The earliest clk_core figure is the divider's tap at the trunk root. The trunk
report's figures are the earliest and the latest of the latest arrivals at the
register and macro clock pins (``runs/trunk_report_32.rst``).

.. list-table::
   :header-rows: 1
   :widths: 14 15 15 15 14 14 13

   * - clock
     - Liberty SS (ps)
     - Liberty TT (ps)
     - Liberty FF (ps)
     - trunk report SS (ps)
     - trunk report TT (ps)
     - trunk report FF (ps)
   * - clk_core
     - 23.6 to 348.3
     - 18.0 to 260.4
     - 15.0 to 220.7
     - 281.6 to 335.1
     - 217.2 to 258.9
     - 177.8 to 219.9
   * - clk_rx_e
     - 168.8 to 216.1
     - 124.8 to 158.2
     - 100.4 to 129.2
     - 182.2 to 214.7
     - 134.2 to 161.5
     - 106.7 to 132.2
   * - clk_rx_w
     - 179.2 to 227.0
     - 131.6 to 165.6
     - 105.1 to 135.9
     - 182.7 to 224.0
     - 135.2 to 169.2
     - 108.4 to 138.8
   * - clk_cfg, from the clk_core pin
     - not a pin
     - not a pin
     - not a pin
     - 314.2 to 340.1
     - 222.7 to 241.8
     - 170.2 to 185.7

The specification's targets at SS are 350 ps for clk_core and the receive
clocks and 420 ps for clk_cfg, with 80 ps of skew in each domain. Run 32's
trunk report meets them, with a skew of 53.6 ps on clk_core, 32.5 and 41.4 ps
on the receive clocks and 25.9 ps on clk_cfg. Every regional enable meets
setup at its gate, the least by 314.2 ps. At TT the clock pins carry at most
42.9 ps of slew on the registers and 20.6 ps on the macros, against 60 ps.

Port budgets
------------

A port budget is the specification's input or output delay, the part of the
port path that lies outside the block. It counts from the block's mean clock
arrival at its registers, which a chip tree balanced to the Liberty's
insertion also gives the chip's own flops. The SDC refers each budget to the
register clock pin whose arrival is nearest that mean. The minimum outside
delay is 0 ps at every port, and the block meets hold with it. In scan shift
every budget is 40% of the shift period of the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 16 16

   * - interface
     - ports
     - clock
     - functional (ps)
     - shift (ps)
   * - ring receive
     - ``rx_x_data``, ``rx_x_valid``, ``rx_x_cal_start``, ``rx_x_oh``
     - clk_rx_x
     - 500 in
     - 2000
   * - loss of signal
     - ``rx_x_los``
     - clk_core
     - 500 in
     - 2000
   * - ring transmit
     - ``tx_x_*``
     - clk_core
     - 400 out
     - 2000
   * - fabric add and drop
     - ``add_x_*``, ``drop_x_*``
     - clk_core
     - 450 in, 450 out
     - 2000
   * - bus
     - ``bus_in``, ``bus_out``
     - clk_core
     - 490 in, 440 out
     - 2000
   * - control
     - ``axi_*``
     - clk_cfg
     - 710 in, 710 out
     - 4000
   * - control phase
     - ``axi_phase``
     - clk_core
     - 710 out
     - 2000
   * - resets
     - ``rst_core_n``, ``rst_cfg_n``
     - clk_core
     - 500 in
     - held high
   * -
     - ``rst_rx_x_n``
     - clk_rx_x
     - 500 in
     - held high
   * - scan chains 0 to 25
     - ``scan_in[25:0]``, ``scan_out[25:0]``
     - clk_core
     - not timed
     - 2000
   * - scan chains 26 to 29
     - ``scan_in[29:26]``, ``scan_out[29:26]``
     - clk_rx_e (26, 27), clk_rx_w (28, 29)
     - not timed
     - 2000
   * - scan chains 30, 31
     - ``scan_in[31:30]``, ``scan_out[31:30]``
     - clk_cfg
     - not timed
     - 4000

The loss-of-signal and reset pins are asynchronous. Their paths are also
bounded to one period of their clock with the clock latency ignored, and
have no hold relation. ``test_mode`` and ``scan_en`` are held low in
functional mode and high in shift, and are not timed. The block was
closed with ``BUFx2_ASAP7_75t_L`` driving every input, ``BUFx8_ASAP7_75t_L``
driving the clock pins and 4 fF on every output. The Liberty carries each
pin's capacitance and each output's delay by load, and the chip times its
own drivers and loads with them.

Resets
------

The four resets are active low and asynchronous at the pins. They may be
asserted and released in any order, and a reset of one domain leaves the
others running. What each reset does is given under Resets in the Interface
chapter.

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 18 28

   * - pin
     - domain
     - takes effect
     - ends
     - minimum low time
   * - ``rst_core_n``
     - clk_core
     - edge R+1, through two synchronizer flops
     - edge Q+1
     - 4 clk_core cycles (3.6 ns)
   * - ``rst_cfg_n``
     - clk_cfg
     - edge R+1, through two synchronizer flops
     - edge Q+1
     - 8 clk_core cycles (7.1 ns)
   * - ``rst_rx_e_n``, ``rst_rx_w_n``
     - clk_rx_x
     - at once, without a clock
     - edge Q+1
     - 4 clk_rx_x cycles (5.1 ns)

Edge R is the first edge of the domain's clock at which the pin is sampled
low, and edge Q the first at which it is sampled high again. The minimum low
times are counted on running clocks. Every reset ends only on edges of its
own clock. A receive domain whose clock has stopped therefore stays in
reset, and its port reports signal fail, until that clock runs. At power-up
all four resets are held low together for at least eight clk_core cycles
with clk_core running.

clk_cfg stops, low, while the core domain is in reset and ``rst_cfg_n`` has
been low for at least eight clk_core cycles, so the AXI master sees
``axi_phase`` low until one of the two is released. The control domain is
held in reset, with its AXI ready and valid outputs low, for the first three
clk_cfg edges after the clock restarts, so the first transfer can complete
at the fourth. In
test mode each domain takes its reset pin directly, past its synchronizer,
and clk_cfg never stops.

Scan and test
-------------

The block has full scan, with the chains of each clock domain apart, and no
chain changes clock. The chains are stitched by location after placement and
given to the domains in a fixed order. The flop counts and lengths below are
those of ``build/flow/scan_chains.txt``, which the scan stitch writes at
placement. They depend on the RTL and on the number of chains, not on the
order of the flops. The scan shift simulation of run 32's final netlist
passed through all 32 chains, 10,322 flops.

==========  ==========================  ======  ======  =============  ==========
domain      ports                       flops   chains  longest chain  shift clock
==========  ==========================  ======  ======  =============  ==========
clk_core    ``scan_in[25:0]``,          8,982   26      346            clk_core
            ``scan_out[25:0]``
clk_rx_e    ``scan_in[27:26]``,         501     2       251            clk_rx_e
            ``scan_out[27:26]``
clk_rx_w    ``scan_in[29:28]``,         501     2       251            clk_rx_w
            ``scan_out[29:28]``
clk_cfg     ``scan_in[31:30]``,         338     2       169            clk_cfg
            ``scan_out[31:30]``
==========  ==========================  ======  ======  =============  ==========

clk_cfg is still divided from clk_core in shift, and its chains shift at
half the clk_core rate. A load of 346 clk_core cycles gives 173 clk_cfg
edges, which fills the clk_cfg chains as well as the clk_core chains, and the
receive chains need 251 cycles of their own clock. The divider's own flop
makes clk_cfg and is the one flop outside the chains. Every scan flop shifts
through its inverting output, so a chain inverts its data once per flop. The
order and inversions of every chain are in ``build/flow/scan_chains.json``.

=============  ==========  ==========  ==========
mode           test_mode   scan_en     resets
=============  ==========  ==========  ==========
functional     low         low         in use
scan shift     high        high        held high
scan capture   high        low         from the tester
=============  ==========  ==========  ==========

``test_mode`` holds every regional clock gate open, passes each reset pin
straight to its domain and keeps clk_cfg running. ``scan_en`` selects the scan
input of every scan flop. Each ``scan_out`` is the AND of its chain's last
flop and ``scan_en``, so it is low whenever ``scan_en`` is low. The shift
constraints assume that the tester holds every reset pin high while it
shifts.

Transmit pacing
---------------

The pacer sends a ring cycle in ``N`` of every ``D`` clk_core cycles, where
``N`` and ``D`` are the numerator and denominator fields of ``PACE``. The
transmit rate is therefore the clk_core frequency times ``N/D``, and it must
equal the ring's line rate of 781.25 MHz exactly. Each node transmits at its
own pacer rate, and the neighbour's alignment buffer absorbs only the offset
of the free-running clocks, so any error in ``PACE`` adds to that offset and
brings more slips. Software chooses ``N/D`` as 781.25 MHz divided by the
clk_core frequency, with ``N`` below ``D``, ``D`` at most 63, and ``N/D`` at
least 1/2, because the wrap latency allows for only one unpaced cycle in a
row. With ``N`` = 25, ``D`` is the clk_core frequency divided by 31.25 MHz,
which covers every multiple of 31.25 MHz from 812.5 MHz to 1562.5 MHz.

============  ======  ==============  ======================================
clk_core      PACE    register value  note
============  ======  ==============  ======================================
1.125 GHz     25/36   0x0000_2419     reset value
1.25 GHz      25/40   0x0000_2819     must be written
============  ======  ==============  ======================================

After power-up software writes ``PACE`` with the ring maps and the other
control registers, before it sets ``enable_e`` and ``enable_w``. A control
reset (``rst_cfg_n``) returns ``PACE`` to 25/36 along with the enables, so
software writes it again before it enables the ports. A core reset keeps
``PACE``. ``PACE`` is written only while both ports are disabled, because a
smaller denominator can leave the accumulator above it, and the pacer then
fires in every cycle until the accumulator has fallen below the new
denominator. The timer tick of ``HOLDOFF`` and ``WTR`` is 64 clk_core cycles
at any frequency (56.9 ns at 1.125 GHz, 51.2 ns at 1.25 GHz), so software
scales those values when it keeps their times. The block's timing is signed
off at 1.125 GHz only.

The testbench runs every scenario at two clk_core periods: 0.888889 ns with
``PACE`` at its reset value, and 0.8 ns with ``PACE`` written to 25/40 before
traffic (``make bench`` and ``make bench-fast``). The receive clocks run at
their own period of 1.279872 ns in both.

Releases
--------

Release 1.1 added a forced switch per span for maintenance. Software sets
``CONTROL.force_e`` (bit 8) or ``CONTROL.force_w`` (bit 9) to switch that
span as on a signal fail, without the hold-off, and clears it to release the
span through the wait-to-restore. Both bits reset to 0 and are written with
byte strobe 1. Software written for release 1.0 that writes CONTROL with
strobe 1 and bits 9:8 at zero clears any force. The interface chapter gives
the outcome wherever the force meets a signal fail, a disable or a reset,
and software should read ``PSM_STATUS`` before it forces a span, since a
force while the other span is switched cuts the node off. Release 1.1 was
made as an ECO on release 1.0's routed database, and its LEF was byte-equal
to release 1.0's.

Release 1.2 has the forced switch in the RTL, three faults of the receive
side and two of the resets mended, and is built again from RTL by the whole flow as a
drop-in for release 1.1. Run 33 is its release run (``runs/release_1_2.rst``). For the
chip:

* Nothing changes at the pins. The outline and every pin's layer, rectangle
  and order must equal release 1.0's LEF, which ``make lef-check`` compares
  in ``make signoff``.
* ``CONTROL`` bits 8 and 9 behave as in release 1.1.
* ``BIP_ERRORS`` no longer counts an errored calendar on a clean stream when
  a port is enabled or a disabled port sees a core reset, and ``OVERRUNS``
  no longer counts writes that overwrote nothing after a core reset, a hunt
  or a slip. ``RX_CONFIG`` has supported ranges (Global registers in the
  Interface chapter).
* After core and control resets long enough to stop clk_cfg, the control
  domain stays in reset for three clk_cfg edges after the restart, as its
  AXI outputs always did, so a transfer offered at the release is taken at
  the fourth (clk_core edge Q+9). Release 1.1 took a write at the third while
  ``axi_awready`` and ``axi_wready`` still read low.
* The core domain sees the control registers' reset values from the second
  clk_core edge at which ``rst_cfg_n`` is sampled low, also while clk_cfg is
  stopped, and the receive domains the fail count's reset value, so that
  every register leaves the shortest power-up reset known.
* ``PACE`` is written as `Transmit pacing`_ gives, before the ports are
  enabled, wherever clk_core does not run at 1.125 GHz.
* The Liberty, netlist, SPEF and SDC views are new, because placement, the
  clock trees and the repairs were built again. Each macro clock pin now has
  an end buffer beside it.

Integrator's tasks
------------------

* Place each instance R0 or MY with its north edge towards the fabric, and
  route nothing over it.
* Put the power bumps over each instance on the lattice of `Power`_, mirrored
  with the instance, and budget the chip's own IR drop to the landing pads on
  top of the block's 3%.
* Balance the chip's clk_core and receive clock trees to the block's clock
  pins with the insertion of the Liberty views, and keep the outside part of
  every port path within its budget.
* Connect ``scan_in[31:0]`` and ``scan_out[31:0]`` to the chip's test
  controller, hold ``test_mode`` and ``scan_en`` low in functional use, and
  hold the reset pins high while shifting.
* After reset both ports are disabled. Software writes the ring maps and the
  control registers first, ``PACE`` among them where clk_core does not run at
  1.125 GHz, and then sets ``enable_e`` and ``enable_w``.
