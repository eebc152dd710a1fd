Interface
=========

Oxheart-RPE is seen at its ports and its registers. This chapter gives what
a user of the block can observe, in enough detail to build a testbench from
it. Times are in clock cycles of the named clock. A "paced cycle" is a
clk_core cycle in which the transmit pacer fires (see `Transmit pacing`_).

Blocks and cycles
-----------------

A ring cycle carries four 66b blocks in lanes 0 to 3. Lane ``i`` of a 264-bit
data bus is ``data[66*i+65 : 66*i]``. Within a block, bits 65:64 are the sync
header (``2'b01`` data, ``2'b10`` control) and bits 63:0 are the payload.

The idle block is ``{2'b10, 56'h0, 8'h1e}``, the control block of type 0x1e
with idle characters. Every other block is traffic. The block fills every
slot that has no traffic with the idle block.

A calendar is 40 slots, carried as 10 cycles at calendar positions 0 to 9.
Slot ``4*p + i`` is position ``p``, lane ``i``.

Section overhead
~~~~~~~~~~~~~~~~

Each port carries one 24-bit section overhead word per calendar beside the 40
slots, in the cycle of calendar position 0. The PCS carries it outside the
slots, so a calendar fully mapped to traffic keeps all 40 blocks.

=========  ==========================================================
bits       field
=========  ==========================================================
7:0        BIP-8 of the previous calendar of this port
15:8       APS byte 1: request (7:4) and source node (3:0)
23:16      APS byte 2: bit 0 is the switched status, bits 7:1 are zero
=========  ==========================================================

BIP-8 bit ``k`` is the XOR of payload bits ``8*j + k`` (``j`` = 0 to 7) of
all 40 blocks of a calendar, idle blocks included. Sync headers are not
covered. A calendar that follows a reset or a loss of alignment of the
receiver carries no checked BIP-8. After a gap in transmission, such as a
disable and enable of the port, the first overhead word sent carries the
BIP-8 of the blocks sent since the last calendar start, across the gap.
After a core reset it carries 0x00.

APS requests:

=======  =====================  ============================================
code     name                   meaning
=======  =====================  ============================================
0x0      NR                     no request
0x6      WTR                    wait to restore on this span
0xb      SF                     signal fail on this span
=======  =====================  ============================================

Other codes are received as NR. The Protection chapter gives the rules.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  ===  ============================================================
port            dir  description
==============  ===  ============================================================
clk_core        in   1.125 GHz core clock from the chip PLL
clk_rx_e        in   781.25 MHz +/-100 ppm, recovered by the east PCS
clk_rx_w        in   781.25 MHz +/-100 ppm, recovered by the west PCS
rst_core_n      in   core domain reset, active low
rst_cfg_n       in   control domain (clk_cfg) reset, active low
rst_rx_e_n      in   east receive domain reset, active low
rst_rx_w_n      in   west receive domain reset, active low
==============  ===  ============================================================

clk_cfg is made on the block by dividing clk_core by two. The resets may be
asserted at any time, in any combination. Their effects are given in
`Resets`_.

Ring receive (x = e, w), on clk_rx_x
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====================================================
port                   dir  description
=====================  ===  =====================================================
rx_x_data[263:0]       in   four received blocks
rx_x_valid             in   the cycle carries four blocks
rx_x_cal_start         in   the cycle is calendar position 0 (with rx_x_valid)
rx_x_oh[23:0]          in   section overhead, read with rx_x_valid and rx_x_cal_start
rx_x_los               in   loss of signal, asynchronous, quasi-static
=====================  ===  =====================================================

The receiver numbers the valid cycles after each ``rx_x_cal_start`` as
positions 1 to 9. A valid cycle that would be position 10, or a calendar start
before position 9, is a calendar error: the next alignment check fails and
the port is realigned. The calendar that such an early start begins is good,
and the reader may align on it.

Ring transmit (x = e, w), on clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====================================================
port                   dir  description
=====================  ===  =====================================================
tx_x_data[263:0]       out  four transmitted blocks
tx_x_valid             out  the cycle carries four blocks (a paced cycle)
tx_x_cal_start         out  the cycle is calendar position 0
tx_x_oh[23:0]          out  section overhead, valid with tx_x_cal_start
=====================  ===  =====================================================

Transmit has no ready. ``tx_x_valid`` is high in every paced cycle while the
port is enabled, which is 25 of every 36 clk_core cycles after reset. Both
ports share one calendar position, so ``tx_e_cal_start`` and
``tx_w_cal_start`` rise in the same cycle. ``tx_x_data`` and ``tx_x_oh`` are
zero in cycles with ``tx_x_valid`` low.

Fabric add (x = e, w), on clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====================================================
port                   dir  description
=====================  ===  =====================================================
add_x_data[263:0]      in   four blocks for port x's add slots
add_x_position[3:0]    in   the calendar position the word is meant for
add_x_valid            in   a word is offered
add_x_ready            out  the word is taken at this edge if valid is also high
=====================  ===  =====================================================

A transfer happens at a clk_core edge with ``add_x_valid`` and
``add_x_ready`` both high. Words are taken into the add skid buffer of
``ADD_SKID_DEPTH`` entries (6). ``add_x_ready`` is high while the skid has
room, the port is enabled, and the core domain is out of reset.

The head word of the skid is consumed in the next paced cycle whose calendar
position equals its ``add_x_position``. Lanes that the map gives to add take
their block from that word. A word stays at the head, and add slots carry
idle, until its position comes round. A word for position 10 to 15 is
discarded at the head in the next paced cycle and counted in
``ADD_DISCARDS``. Every word is consumed in exactly one paced cycle, whether
or not the map uses any of its lanes.

Fabric drop (x = e, w), on clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====================================================
port                   dir  description
=====================  ===  =====================================================
drop_x_data[263:0]     out  the aligned received cycle of port x
drop_x_mask[3:0]       out  lanes that the map drops
drop_x_position[3:0]   out  calendar position of the cycle
drop_x_valid           out  a word is offered
drop_x_ready           in   the fabric takes the word at this edge
=====================  ===  =====================================================

In each paced cycle, mask bit ``i`` is the drop flag of lane ``i`` of port
x's map entry for that position, for a received block that is valid. A word is
offered when its mask is not zero. Lanes outside the mask carry the received
blocks unchanged. A word that is offered stays unchanged until it is taken.
A new word that finds the output still held is lost and counted in
``ADD_DISCARDS`` (bits 31:16).

The drop output holds one word and has no further buffer, because the ring
cannot stall. The fabric may keep ``drop_x_ready`` low while a word waits,
up to the edge that offers the next word. Ready must be high at that edge,
which then takes the waiting word and loads the new one. With a drop flag at
every position and the pacing after reset, the next word comes one or two
cycles later, so ready may be low only in the 11 of every 36 cycles that end
without a new word.

Pass-through bus, on clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =======================================================
port            dir  description
==============  ===  =======================================================
bus_in[511:0]   in   fabric bus to the transmit framers
bus_out[511:0]  out  ``bus_in`` delayed by exactly two clk_core cycles
==============  ===  =======================================================

The bus has no reset, no enable and no handshake. ``bus_out`` follows
``bus_in`` by two cycles in every state of the block, resets and test mode
included (test mode aside from scan shift itself).

Control, on clk_cfg
~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave with a 12-bit byte address and 32-bit data:
``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``,
``axi_rready``. There are no protection signals.

``axi_phase`` (out, clk_core) is high in the clk_core cycle that ends with a
rising edge of clk_cfg. A master on clk_core samples and drives the AXI
signals at the clk_core edges where ``axi_phase`` was high.

The slave takes one write and one read at a time. Write address and write
data may come in either order. Reads and writes proceed independently, so
when a read and a write to the same register are in flight together the
order between them is free. A write response is sent only after the write has
taken effect. Responses: OKAY (0), SLVERR (2) for an access that needs a
domain that is in reset, DECERR (3) for an unmapped address. Writes to
read-only registers complete with OKAY and change nothing, also while their
domain is in reset. ``axi_wstrb``
selects the bytes written.

While ``axi_bvalid`` is low, ``axi_bresp`` keeps the last write response
until both the address and the data of the next write have been taken. A
register read is answered from the state at the clk_cfg edge after the one
that takes its address, so it completes with SLVERR when the domain it needs
is in reset at that edge (edges R+2 to Q+1 of a core reset, in the terms of
`Resets`_). A map read completes with SLVERR when the core domain is in reset
at the edge that takes its address or at any later edge before its data is
returned.

Test
~~~~

==================  ===  =======================================================
port                dir  description
==================  ===  =======================================================
test_mode           in   holds every clock gate open and passes port resets to
                         the domains directly; low in functional use
scan_en             in   scan shift enable
scan_in[31:0]       in   scan chain inputs
scan_out[31:0]      out  scan chain outputs
==================  ===  =======================================================

Registers
---------

Addresses are byte offsets. Fields not listed read zero. All counters
saturate at their maximum and are cleared by the reset of the domain that
holds them, except that a disabled port's rx mirror registers keep their
values (`Port registers`_).

Global registers
~~~~~~~~~~~~~~~~

=======  ==========  ====  ==========  ===========================================
offset   name        type  domain      fields (reset value)
=======  ==========  ====  ==========  ===========================================
0x000    ID          RO    cfg         31:0 0x52504501
0x004    CONTROL     RW    cfg         0 enable_e (0), 1 enable_w (0), 2 steer (0),
                                       3 calendar_b (0), 7:4 node_id (0),
                                       8 force_e (0), 9 force_w (0)
0x008    PACE        RW    cfg         5:0 numerator (25), 13:8 denominator (36)
0x00c    HOLDOFF     RW    cfg         15:0 hold-off time in timer ticks (0)
0x010    WTR         RW    cfg         15:0 wait-to-restore time in timer ticks (256)
0x014    RX_CONFIG   RW    cfg         3:0 BIP-8 fail count (4), 13:8 high
                                       watermark (44), 21:16 low watermark (20),
                                       29:24 hunt fill (32)
0x018    PSM_STATUS  RO    core        1:0 variant_e, 3:2 variant_w, 4 sf_e, 5 sf_w,
                                       6 wtr_e, 7 wtr_w, 8 switched_e,
                                       9 switched_w, 19:16 calendar position,
                                       20 calendar_b in use
=======  ==========  ====  ==========  ===========================================

``force_e`` and ``force_w`` were added in release 1.1.

A timer tick is 64 clk_core cycles. Variants are 0 normal, 1 wrapped,
2 steered. ``steer`` selects which protection variant a switched port uses.
``force_x`` switches span x from software, as given in `Forced switch`_.
CONTROL bits 7:0 are written with byte strobe 0 and bits 9:8 with byte
strobe 1, so a write that strobes byte 1 sets both force bits from its data.
``calendar_b`` selects calendar B for both ports from the next calendar
position 0. The pacer fires ``numerator`` times in every ``denominator``
clk_core cycles. A numerator of zero, or one that is not below the
denominator, stops the pacer. The receive settings apply to both ports.
Only the values below are supported, at every ``PACE`` that the integration
notes allow. Other values can keep a port from aligning, or make it lose the
alignment (Hunt and Slips in the design plan).

=================  ==============================================
RX_CONFIG field    supported values
=================  ==============================================
hunt fill          4 to 52
high watermark     52 at most, and at least 12 above the low one
low watermark      4 at least
=================  ==============================================

Port registers
~~~~~~~~~~~~~~

East at base 0x100, west at base 0x200.

=======  ============  ====  ==========  =========================================
offset   name          type  domain      fields
=======  ============  ====  ==========  =========================================
0x00     PORT_STATUS   RO    core        0 los, 1 sf_bip, 2 hunting, 3 activity
                                         lost, 4 sf, 5 aligned, 6 enabled,
                                         7 receive in reset, 21:16 fill
0x04     APS_RX        RO    rx mirror   15:0 last received APS bytes 2 and 1
0x08     BIP_ERRORS    RO    rx mirror   15:0 BIP-8 bit errors, 31:16 errored
                                         calendars
0x0c     SLIPS         RO    core        15:0 overflow slips, 31:16 underflow
                                         slips
0x10     ADD_DISCARDS  RO    core        15:0 add words discarded, 31:16 drop
                                         words lost
0x14     APS_TX        RO    core        15:0 APS bytes 2 and 1 now transmitted
0x18     OVERRUNS      RO    rx mirror   15:0 entries written over unread data
=======  ============  ====  ==========  =========================================

An overrun is counted for each entry whose write finds the fill (entries
written less the reader's pointer copy) at 64 to 95, and only while the
reader is aligned and the copy is at most one entry behind its pointer. The
copy steps one entry a clk_core cycle towards the pointer, so it equals the
pointer of a stopped reader within 64 cycles and gains one entry on an
aligned reader in each unpaced cycle. At a PACE of N/D, writes are therefore
judged again at most ceil(10D/(D-N)) clk_core cycles after an overflow slip
and ceil(63D/(D-N)) after the reader aligns (33 and 207 at 25/36), each
plus two receive cycles. ``PORT_STATUS`` shows a fill of 64 or more as
63. Further ahead the pointers' lap is ambiguous, and such writes are not
counted. A fail count of zero in ``RX_CONFIG`` turns the BIP-8 signal fail off.

``PORT_STATUS.enabled`` is the port's effective enable. It is set from the
write that sets ``enable_x`` until the 16-cycle drain after ``enable_x``
clears has ended, and it is set in a core reset and for the settle count of
16 cycles after it, also with ``enable_x`` clear. ``PORT_STATUS.hunting`` is
set while ``enable_x`` is set and the settle count of 16 cycles after its
write or after a core reset has ended, the port is out of receive reset and
active, and its reader is not aligned. It reads 0 while the reader is
unaligned because of a receive reset, a loss of activity, a disable or the
settle count. A disabled port's loss of signal synchronizer, reader and
mirror stand behind its receive gate, so ``los``, ``sf_bip`` and ``fill``
keep the values they had when the gates closed until the port is enabled
again, while ``hunting``, ``activity lost`` and ``aligned`` read 0 and ``sf``
reads 1.

``rx mirror`` registers are copies in the core domain of receive-domain
state, renewed continuously by handshake. A read never waits on a receive
clock. When a receive clock stops, they keep their last value. After a
core reset, or a receive reset of port x, the mirror is used again only from
the third handshake capture after the reset ends, so port x's mirror
registers read zero in every read answered at or before edge Q+12 of a core
reset.

A disabled port's mirror is not renewed while its gates are closed. Its rx
mirror registers keep their values until the port is enabled, across a
receive reset too, and reads during a receive reset still complete with
SLVERR. After a core reset they read zero, or the values received while its
gates were open, until the port is enabled, because its gates open for the
settle count of 16 clk_core cycles after the reset. While the port is
disabled its receive gate also opens during its own receive reset and for
one clk_rx_x edge after it (edge Q+2), so the write side can take input then.

Ring map
~~~~~~~~

The map of port e is at 0x400 to 0x5ff and that of port w at 0x600 to 0x7ff.
Word ``n`` (0 to 63) has its low half at ``base + 8*n`` and its high half at
``base + 8*n + 4``. A write to the low half is held in the port's map holding
register, which the control domain's reset clears. A write to the high half writes the 64-bit word, high half from
this write and low half from the holding register, into the map memory. Each
read of either half reads the whole word from the map memory and returns that
half. ``axi_wstrb`` applies to the holding register and to the high half; bytes
not strobed in the high half are written as zero.

A map word holds four 16-bit slot entries, lane ``i`` at bits
``16*i+15 : 16*i``:

=======  ======================================================================
bits     field
=======  ======================================================================
1:0      source: 0 idle, 1 through, 2 add, 3 loopback
3:2      source lane
4        drop the received block of this port at this position and lane
15:5     not used by the block, kept and read back
=======  ======================================================================

The sequencer reads word ``base + position``, where the base is:

=============  ==========  =======  =======
calendar       normal      wrapped  steered
=============  ==========  =======  =======
A              0           10       20
B              30          40       50
=============  ==========  =======  =======

Words 60 to 63 are kept and read back but never used.

Splice
------

For port x, with y the other port, in the paced cycle at position ``p``, each
output lane ``i`` takes the block given by its entry in port x's map word:

========  ===========================================================================
source    block
========  ===========================================================================
idle      the idle block
through   lane ``j`` of port y's aligned received cycle at position ``p``
add       lane ``j`` of the add word that port x consumes at position ``p``, or idle
          when none is consumed
loopback  the block that port y's splice selects for its own lane ``j`` at
          position ``p``, from port y's map word, port y's add word for ``p``, and
          port x's aligned received cycle as port y's through source; idle where
          port y's entry is idle or loopback
========  ===========================================================================

``j`` is the entry's source lane. A received block that is not valid (no
receive alignment, an underflow slip, a calendar error) reads as idle. So a
looped block leaves in the same slot, position and lane, in which port y would
have sent it.

Transmit pacing
---------------

One pacer serves both ports. With numerator ``N`` and denominator ``D``, the
pacer adds ``N`` to an accumulator at every clk_core edge from edge Q of a
core reset on (`Resets`_), although the core domain is still in reset at
edges Q and Q+1, and subtracts ``D`` at each edge at which the sum reaches
``D``. The stage-A pace bit is set at each such edge, except the first after a
core reset. ``tx_x_valid`` rises five edges after the pace bit (stage F). The
calendar position advances in each paced cycle and wraps from 9 to 0.

Resets
------

Each domain has its own reset. A reset of one domain leaves the other domains
running. No port accepts a transfer while the logic behind it is in reset.

Let edge R be the first edge of a domain's clock at which its reset pin is
sampled low, and edge Q the first at which it is sampled high again. rst_core_n
and rst_cfg_n pass through two flops, so their domain is in reset from edge
R+1 to edge Q+1: its valid and ready outputs are low after edge R+1, a
transfer can still complete at edge R+1, and none completes at edges R+2 to
Q+1. Valid and ready outputs can rise again after edge Q+1 at the earliest. The receive resets assert at
once, when the pin falls, and release at edge Q+1 of their clock.

============  ==================================================================
reset         effect
============  ==================================================================
rst_core_n    Pacer, calendar position, PSM, timers, readers, add skids, drop,
              transmit and all core counters and mirrors are cleared.
              ``tx_x_valid``, ``add_x_ready`` and ``drop_x_valid`` are low.
              Reads of core-domain registers and map reads complete with
              SLVERR. Control registers and map contents are kept, a force
              included. The readers hunt again after release.
rst_cfg_n     The AXI slave and the control registers return to their reset
              values, so both ports are disabled and drain, and no span is
              forced. The core domain sees the reset values of the control
              registers from clk_core edge R+1 on (R counted on clk_core,
              through a synchronizer that runs while clk_cfg is stopped)
              until the control domain's reset ends. Each receive domain
              takes the fail count's reset value (4) within three clk_rx_x
              edges of the next clk_core edge and keeps it until then; the
              handshake then carries ``RX_CONFIG``'s count again. All AXI
              valid and ready outputs are low. Map contents are kept.
rst_rx_x_n    Port x's receive input, tagger, OAM monitor and write pointer are
              cleared. The port raises signal fail (``receive in reset``) and
              its reader hunts again after release. The first received
              cycle taken after the reset is the one sampled at edge Q+2. The
              first calendar start taken carries no checked BIP-8, and the
              next one is checked. Reads of port x's rx mirror
              registers complete with SLVERR while the reset lasts.
============  ==================================================================

clk_cfg stops, low, only while the core domain is in reset and rst_cfg_n has
been low for at least eight clk_core cycles, so that the control domain
is in reset before its clock stops. Release of either reset restarts clk_cfg
at once. The control domain then stays in reset, with its AXI valid and ready
outputs low, for the first three clk_cfg edges after the restart. A
transfer offered when both resets are released together completes at the
fourth, clk_core edge Q+9. In test mode clk_cfg never stops.

Port enable and disable
-----------------------

Clearing ``enable_x`` clears ``tx_x_valid``, ``drop_x_valid`` and
``add_x_ready`` at the next clk_core edge and holds them low. At the same
edge (edge W+1 for a write that CONTROL takes at edge W) the reader ends its
alignment and sets its signal-fail register, so a disabled port's reader
never aligns during the drain. The port's
pipeline then runs for 16 clk_core cycles to drain, after which its clock
gates close. The words left in its add skid are discarded, without being
counted, when its splice gate closes. A held drop word is withdrawn. Setting ``enable_x`` opens the gates
first. ``add_x_ready`` rises at the 18th clk_core edge after the edge at which
CONTROL takes the write, and ``tx_x_valid`` is high in every paced cycle from
that edge on. The receiver hunts again. Port x's splice stays clocked while port y's loopback needs it,
so port y keeps looping port x's add words that are already in the skid. A
disabled port's receiver reports signal fail, so the PSM switches that port's
span as it would for a failed span. Port y then takes its protection variant
until port x is enabled again, has realigned, and its wait-to-restore has
run. After a core reset both readers report signal fail until they align, so
a span switches, at once with ``HOLDOFF`` = 0 or when its hold-off ends
before alignment, and then reverts in the same way.

Forced switch
-------------

Setting ``CONTROL.force_x`` switches span x from software, so that its fibre
can be worked on without being pulled. The span is switched as on a signal
fail of port x, but at once, whatever ``HOLDOFF`` holds. The node sends SF
with the switched bit set on the span, so the neighbour switches too, and
both ends loop the span's traffic. Clearing the bit releases the span as a
signal fail that clears. The node sends WTR until the wait-to-restore has run
out, and the span then reverts on NR from the neighbour. With ``WTR`` = 0 the
node sends NR with the switched bit set instead, until received APS is
trusted again, and then reverts on NR.

The force has no priority over any other switch. A force while the node's
other span is switched cuts the node off, and a force while another span of
the ring is switched splits the ring. Software must read the switched bits
of ``PSM_STATUS``, and the neighbours' state as its management plane knows
it, before it forces a span.

The core domain sees ``force_x`` as CONTROL holds it, and as 0 while the
control domain is in reset. The first wrapped block leaves on the far port
within 8 clk_core cycles of the clk_cfg edge at which CONTROL takes the write
that sets the bit, as for a signal fail. A force however short switches the
span for at least the wait-to-restore, and with ``WTR`` = 0 for at least 65
cycles after it clears, because received APS is not trusted while the span
is forced nor in those 65 cycles.

``PSM_STATUS`` keeps its layout. Its ``sf_x`` bit shows the port's own signal
fail only, and ``switched_x`` and ``wtr_x`` show the state of the span, so a
span switched by the force alone reads switched with ``sf_x`` low. The force
is read from CONTROL. The values below are ``PSM_STATUS`` bits 9:0 with span e
forced, ``steer`` clear and node 3, and ``APS_TX`` of port e. Span w gives the
mirror values (0x201 for 0x104).

======================================  ========================================
case                                    outcome
======================================  ========================================
force set, span not switched            Switched at the first clk_core edge
                                        after the edge at which CONTROL takes
                                        the write, without a hold-off: 0x104,
                                        ``APS_TX`` 0x01b3.
force set during a hold-off             Switched at the same edge, before the
                                        hold-off ends: 0x010, then 0x114.
force set during the wait-to-restore    SF again from that edge (0x144, then
                                        0x104). The WTR that ran is dropped and
                                        a whole WTR runs after the release.
force set while REMOTE                  ``APS_TX`` goes from 0x0103 to 0x01b3.
                                        ``PSM_STATUS`` stays 0x104.
force set while sf_x is set             No change: 0x114, ``APS_TX`` 0x01b3.
force cleared while sf_x is set         No change. The span stays switched
                                        without a new hold-off, and the WTR
                                        starts when sf_x clears.
sf_x rises or falls while forced        No change but the ``sf_x`` bit (0x104
                                        and 0x114). The span is released only
                                        when sf_x and the force are both low.
force cleared, sf_x low                 0x144 and ``APS_TX`` 0x0163 from the
                                        next edge, then after the WTR 0 and
                                        0x0003 on NR received, or 0x104 and
                                        0x0103 on SF or WTR received, as for a
                                        signal fail that clears. With ``WTR``
                                        = 0, 0x104 and ``APS_TX`` 0x0103 from
                                        the next edge until received APS is
                                        trusted again, then 0 and 0x0003 on
                                        NR.
force held for less than one calendar,  SF may never reach ``tx_x_oh``,
``WTR`` = 0                             because the APS word goes out once per
                                        calendar (every 14 or 15 cycles at the
                                        reset pacing). The neighbour then does
                                        not switch, and this node stays wrapped
                                        alone (0x104, ``APS_TX`` 0x0103) until
                                        66 to 129 cycles after the force
                                        clears. A signal fail as short with
                                        ``HOLDOFF`` 0 does the same, as in
                                        release 1.0.
both spans forced                       Both switched and both ports on their
                                        protection variant, as when both spans
                                        fail: 0x305, both ``APS_TX`` 0x01b3.
force set while the other span is       Accepted. Both ports go on their
switched                                protection variant and the node is
                                        cut off, so its add and drop traffic
                                        is lost while the force is held, as
                                        when span x fails: 0x305 with span w
                                        in REMOTE. A force while another span
                                        of the ring is switched splits the
                                        ring.
APS received while forced               Ignored. Received APS is trusted again
                                        from 65 to 128 cycles after the later
                                        of the force and sf_x clearing.
port x disabled while forced            The disabled port reports signal fail
                                        (0x114), so the span stays switched
                                        after the force clears. It is released
                                        after the port is enabled, has aligned
                                        and the WTR has run out.
write of CONTROL byte 0 alone           The force bits are kept. A write that
                                        strobes byte 1 with bits 9:8 zero
                                        clears both forces.
control reset alone (``rst_cfg_n``)     Force, ``enable_e`` and ``enable_w``
                                        drop together at clk_core edge R+1
                                        (R counted on clk_core). Both ports
                                        are disabled and drain, and both
                                        readers report signal fail, so the
                                        forced span stays switched. The other
                                        span switches at once if it was in
                                        IDLE (the core sees ``HOLDOFF`` 0
                                        during the reset). One already in its
                                        hold-off switches when its running
                                        count ends. After the reset CONTROL
                                        reads 0, and ``PSM_STATUS`` 0x335, or
                                        0x134 until such a count ends. Each
                                        span is released after its port is
                                        enabled and aligned, by the WTR that
                                        ``WTR`` holds then (256 ticks unless
                                        written).
core reset alone (``rst_core_n``)       CONTROL keeps the force. Both spans are
                                        in IDLE during the reset, and the
                                        ports send nothing. At edge Q+2 the
                                        forced span switches at once and sends
                                        SF, whatever ``HOLDOFF`` holds. The
                                        other span switches only if its
                                        hold-off ends before its reader aligns
                                        (at once with ``HOLDOFF`` 0), and then
                                        reverts as after every core reset.
                                        While the readers hunt and its
                                        hold-off runs, ``PSM_STATUS`` reads
                                        0x134. The forced span stays switched
                                        after its port aligns (0x104), until
                                        the force clears.
======================================  ========================================

Where requests meet
-------------------

====================================  =========================================
case                                  outcome
====================================  =========================================
map write to the calendar in use      Not blocked. A sequencer read that samples
                                      the word's address at the edge of the
                                      write or earlier gets the old word, later
                                      reads the new one. A slot never mixes old
                                      and new entries of one word.
map read against the sequencer        Reads are served in unpaced cycles and
                                      never delay the sequencer, so a read
                                      waits through at most one run of paced
                                      cycles. The read data is returned
                                      within ceil(N/(D-N)) + 7 clk_core
                                      cycles of the read address handshake
                                      (10 at the reset ``PACE``), where a
                                      stopped pacer counts as N = 0.
map read and write of one word        Order is free: the read returns the old
together                              word or the new one.
map read or write of a disabled port  Served as for an enabled port. Once the
                                      port's splice clock gate has closed, a
                                      read returns within ceil(N/(D-N)) + 9
                                      clk_core cycles (12 at the reset
                                      ``PACE``), and it opens the gate until
                                      its data is returned.
register access to a domain in reset  SLVERR, with read data zero.
add or drop against a core reset      No transfer from the first edge that sees
                                      the reset. Skid contents are lost.
add or drop against port disable      As in `Port enable and disable`_.
forced switch against a signal fail,  As in `Forced switch`_.
the other span's switch, a disable
or a reset
wrap during a calendar A/B switch     Both take effect independently: the
                                      variant at the next paced cycle, the
                                      calendar at the next position 0.
wrap during a slip                    The variant takes effect at the next paced
                                      cycle. A slip changes only which received
                                      entry is read, never the map address.
====================================  =========================================
