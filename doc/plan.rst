Design plan
===========

Oxheart-RPE terminates one MTN ring. It receives an east and a west 200G
ring port, aligns each received calendar to the local transmit calendar, and
builds each transmit calendar from through, add and loopback blocks under a
ring map. The protection state machine (PSM) switches the maps between their
normal, wrapped and steered variants on signal fail and APS. The block also
carries the fabric's 512-bit bus to the transmit framers through two pipeline
stages. It is one flat level in ASAP7 with 12 macros of the kit's
``fakeregfile_64x64`` (64 words of 64 bits, one write port on ``wclk`` and one
read port on ``rclk``), and six instances of it stand on the chip, one per
ring.

What is seen at the ports and registers is specified in the Interface
chapter. The PSM, its APS rules and the results of its model check are in
the Protection chapter. Figures marked as estimates are planning figures,
and each is replaced by the measured figure when the run that measures it is
recorded in ``runs/``. The macro's Liberty model has one typical corner only,
so every timing figure through a macro is an estimate as well.

Units
-----

Every unit instance is named ``u_<region>_<unit>`` (``u_splice_e_sequencer``,
``u_receive_w_read``) and every region gate ``u_gate_<region>``, so that the
flow scripts find the members of a region by name. Cell counts are after
synthesis, before scan, clock tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 40 22 14 12 12

   * - unit
     - modules
     - clock
     - region
     - cells (estimate)
   * - receive write side: input register, calendar tagger, section OAM
       monitor, buffer write, write pointer
     - ``rpe_rx_write``
     - clk_rx_x
     - receive_x
     - 2,600 a port
   * - receive read side: read pointer, alignment and slip, activity
       monitor, signal fail, status mirror
     - ``rpe_rx_read``, ``rpe_handshake``
     - clk_core
     - receive_x
     - 1,800 a port
   * - alignment buffer, five macros
     - ``rpe_align_buffer``
     - clk_rx_x, clk_core
     - receive_x
     - macros only
   * - map sequencer and its macro
     - ``rpe_map_sequencer``
     - clk_core, clk_cfg
     - splice_x
     - 600 a port
   * - splice with its through and add input registers, and the loopback
       mirror
     - ``rpe_splice``, ``rpe_loopback``
     - clk_core
     - splice_x, loopback_x
     - 6,400 a port
   * - transmit: OAM and APS insertion, BIP-8, output register
     - ``rpe_transmit``
     - clk_core
     - transmit_x
     - 1,800 a port
   * - add skid buffer, ``ADD_SKID_DEPTH`` = 6
     - ``rpe_add_skid``
     - clk_core
     - splice_x
     - 2,600 a port
   * - drop
     - ``rpe_drop``
     - clk_core
     - receive_x
     - 700 a port
   * - bus pipeline, two stages
     - ``rpe_bus_pipeline``
     - clk_core
     - bus
     - 1,100
   * - PSM, hold-off and wait-to-restore timers, transmit pacer, calendar
       position, port control
     - ``rpe_psm``, ``rpe_pacer``, ``rpe_port_control``
     - clk_core
     - control
     - 1,200
   * - AXI4-Lite slave, registers, map write, status crossings, clk_cfg
       divider, reset synchronizers
     - ``rpe_control``, ``rpe_clock_divider``, ``rpe_reset_sync_sync``,
       ``rpe_reset_sync_async``
     - clk_cfg, clk_core
     - control
     - 3,500

The synthesized total is about 38,800 cells (estimate). Scan, the clock tree
and repair are expected to add about 24%, which brings the placed count to
the planned 48,000. One add-skid entry is about 550 cells a port, so each step
of ``ADD_SKID_DEPTH`` (2 to 6 accepted) moves the synthesized total by about
1,100 cells. The depth is set after the first synthesis to the value whose
placed count comes nearest 48,000.

The first synthesis at a depth of 4 gave 37,457 cells, and its placement
37,190 cells before the clock tree, well below the planned count. A skid
entry measured about 1,100 cells a port after mapping, twice the estimate,
because the 268-bit entries and their load multiplexers map to inverting
flops. Every depth from 2 to 6 leaves the placed count below 48,000, so the
depth is 6, the nearest. The cells by unit are recorded in ``runs/``, and no
logic is added to reach the planned size.

Core pipeline
-------------

The core pipeline runs in every clk_core cycle and carries the pace bit and
the calendar position beside its data, so every latency in the core domain
is a fixed number of clk_core edges. Its stages are named by the edge of the
wrap latency table at which they are loaded.

=====  ====  ===============================================================
stage  edge  registers
=====  ====  ===============================================================
A      1     pacer outputs (pace, position, calendar select), PSM variant
             registers, loopback gate enable registers
B      2     map address register, buffer read address register
C      3     macro read data (the macros sample the stage-B address at
             this edge), with the pace and position that belong to it
D      4     registered map entry, through and add input registers,
             loopback mirror registers, drop input registers
E      5     splice output register
F      6     transmit output register, which drives ``tx_x_*``
=====  ====  ===============================================================

The pacer exports stage A only. Each unit keeps its own delayed copy of pace
and position for the stages it needs, which costs five flops a stage and
keeps the regions independent of one another's pipelines.

Transmit pacing
---------------

One pacer in the control region serves both ports. At its reset ratio of
25/36 it fires at 1,125 MHz x 25/36 = 781.25 MHz, which is the nominal ring
rate, so the transmit rate is locked to the chip PLL. The accumulator rule
and the first paced cycle are given under Transmit pacing in the Interface
chapter. Both ports share the pacer and one calendar position counter (0 to
9), so the east and west transmit calendars are aligned, which the zero-shift
loopback depends on. Because the ratio is above one half, an unpaced cycle is
never followed by another, and the wrap latency table allows for exactly one.
A ratio below one half would lengthen the wrap latency.

Receive
-------

Write side
~~~~~~~~~~

The write side runs on clk_rx_x behind the ``receive_x_rx`` gate. It
registers ``rx_x_data``, ``rx_x_valid``, ``rx_x_cal_start`` and ``rx_x_oh`` at
the pins, tags each valid cycle and writes it as one entry into the alignment
buffer. The tagger numbers positions from each calendar start as Ring
receive in the Interface chapter gives, sets the error bit of the tag on a
calendar error, and keeps a 7-bit calendar count that advances at every
calendar start. Cycles before the first calendar start after a receive reset
are written with the valid bit clear.

The section OAM monitor works on the received stream ahead of the buffer, so
a slip never costs a BIP-8 error or an APS message. At each calendar start it
compares the received BIP-8 byte with its own BIP-8 of the previous calendar,
counts the differing bits and the errored calendars, and takes the two APS
bytes. The BIP-8 signal fail (``sf_bip``) is set after ``BIP-8 fail count``
(RX_CONFIG) consecutive errored calendars and cleared after the same number
of consecutive calendars without error. A fail count of zero never sets it.
The APS bytes, the counts, ``sf_bip`` and the overrun count cross to clk_core
by a continuous handshake into the status mirror.

Read side
~~~~~~~~~

The read side runs on clk_core behind the ``receive_x_core`` gate. It
synchronizes the write pointer, keeps the read pointer, and reads one entry
in every paced cycle (address at stage B, data at stage C). The four blocks of
the entry go to this port's drop and loopback mirror, and across the spine to
the other port's splice as through data. The read side also holds the
activity monitor, the status mirror and the signal-fail register.

The signal-fail register (PORT_STATUS bit ``sf``) is loaded at every clk_core
edge with the OR of the causes below, so it is set at the first edge that
sees any of them. That edge is cycle 0 of the wrap latency table.

==============  ==========================================  ==============
cause           rule                                        status bit
==============  ==========================================  ==============
loss of signal  ``rx_x_los`` high after two synchronizer    los
                flops
BIP-8           ``sf_bip`` from the mirror                  sf_bip
alignment       the reader is not aligned                   aligned clear
activity        the synchronized write pointer has not      activity lost
                moved for 32 clk_core cycles
receive reset   the receive domain is in reset, seen        receive in
                through a two-flop synchronizer             reset
==============  ==========================================  ==============

Each cause clears when its condition ends, and signal fail clears when no
cause remains.

Alignment buffer
----------------

The buffer holds 64 entries, one per received valid cycle. An entry is 320
bits, four slots of 80 bits, and slot ``i`` (lane ``i``) occupies entry bits
``80*i+79 : 80*i`` with the block in its low 66 bits and its tag in bits 79:66.
Five macros side by side hold the entry, macro ``k`` taking entry bits
``64*k+63 : 64*k``. The tag is the same in all four slots. It is repeated so
that every slot is one 80-bit field and the entry fills the five macros
exactly.

=======  ================================================================
tag bit  field
=======  ================================================================
3:0      calendar position
4        calendar start (position 0)
5        valid: the cycle lies in a tagged calendar and is not an error
6        error: calendar error
13:7     calendar count
=======  ================================================================

The write pointer advances once per valid cycle and crosses to clk_core as a
6-bit Gray register with a two-flop synchronizer on each bit. The fill is the
synchronized write pointer less the read pointer, in entries (PORT_STATUS
``fill``). The writer never stalls. A write into an entry that is still
unread, as the writer sees the read pointer copy, is counted in OVERRUNS.

Hunt
~~~~

After a core or receive reset, a port enable or a loss of alignment, the
reader hunts. Once a whole lap of the buffer has been written since it was
last held off, it reads the entry ``hunt fill`` (RX_CONFIG) entries behind
the write pointer and moves its pointer by the distance from that entry's tag
position to the transmit position, folded to -4 to 5 entries, so that a later
read carries a matching tag. The fill then lands from 5 below to 4 above the
hunt fill. It is aligned
from the first paced read whose tag is valid, has the transmit position and,
at position 0, has the calendar-start bit. While the reader hunts, its reads
are not valid, so through and drop see idle from that port. With the reset
settings the fill lands at 27 to 36 entries, inside the watermarks.

While aligned, every paced read must carry a valid tag with the transmit
position, and a calendar count that is unchanged within a calendar and one
more at each position 0. A read that fails this check ends the alignment and
starts a new hunt. A calendar error therefore realigns the port, and so does
an overrun when the reader reaches an entry that was written over. An
overflow slip that skips such an entry keeps the alignment. A loss of
activity (32 cycles without a write) also ends the alignment, and the reader
hunts again once writes return.

Slips
~~~~~

A frequency-synchronized ring, the service case, holds the fill steady and
the buffer absorbs phase wander only. A free-running receive clock differs
from the pacer by up to 200 ppm, so the fill moves by one entry every 5,000
ring cycles (6.4 us) and the reader must slip about once in 64 us. Slip
decisions are taken only at the read of position 0, so the reader moves by
whole calendars and stays aligned.

* If the fill is above ``high watermark``, the reader skips 10 entries (an
  overflow slip), and one received calendar is lost.
* If the fill is below ``low watermark``, the reader holds its pointer for one
  calendar (an underflow slip). Those 10 reads are not valid, so the through
  slots of that calendar carry idle.

Each slip is counted in SLIPS. With the watermarks at their reset values, a
10-entry slip returns the fill towards the middle of the buffer.

The supported settings (Global registers in the Interface chapter) follow
from the buffer's 64 entries. The reader sees the write pointer 3 to 4
clk_core cycles late, which is up to 5 entries at a ``PACE`` of 62/63, the
fill swings by up to 2 entries within a calendar, and a hunt places the fill
up to 4 entries above the hunt fill. So a hunt fill or a high watermark above
52 can let the writer reach unread entries, and a hunt fill of 61 or more
never aligns. A low watermark below 4 lets the fill run out within a
calendar, and the reader then reads an entry not yet written and realigns.
The high watermark stands at least 12 above the low one, so that a 10-entry
slip never crosses the other watermark.

Read pointer crossing
~~~~~~~~~~~~~~~~~~~~~

The writer needs the read pointer for the overrun count. The copy that
crosses to clk_rx_x is a separate Gray register that steps by one entry per
clk_core cycle until it equals the reader's pointer, and it is synchronized
into clk_rx_x with two flops on each bit. The copy never changes more than
one bit at an edge, and it gains one entry on the reader in each cycle in
which the reader does not move. An aligned reader moves only in paced cycles,
so an overflow slip reaches the writer over the next 10 unpaced cycles, at
most ceil(10D/(D-N)) clk_core cycles at a PACE of N/D (33 at 25/36). A
direct jump would change several bits at once (60 to 70 changes four) and
could be captured as any value from 56 to 71.

Ring map
--------

Each port's map is one macro, read on clk_core at stage C and written on
clk_cfg from the control port. Ring map in the Interface chapter gives the
word format, the variant bases and the write sequence. The sequencer loads
the stage-B address with the base of the variant and calendar in use plus
the stage-A position. Register reads of the map use the stage-B address
register in unpaced cycles, which the sequencer never needs, so a readback
never delays the sequencer.

clk_cfg is divided from clk_core on the block and the two clocks are timed
together, so a map write is an ordinary synchronous path to the macro's write
pins and needs no crossing logic. A read at the edge of a write returns the
old word, which gives the outcome stated under Where requests meet in the
Interface chapter.

Splice
------

Splice takes one clk_core cycle from the registered map entry (stage D) to the
splice output register (stage E). Each of the four output lanes selects one
of 12 blocks (through, add and loopback, each by four lanes) or idle. The
through input register holds the other port's aligned read data, which
crosses the spine from the other half's buffer macros in the stage C cycle.
The add input register holds the skid head in the paced cycle that consumes
it. Drop and through read the same aligned data, so a dropped block can also
be passed on.

The add skid holds ``ADD_SKID_DEPTH`` words with their positions. Its head is
popped at the end of stage C of the paced cycle that consumes or discards it,
by the rule of Fabric add in the Interface chapter.

Loopback
--------

A looped block must leave in the slot, position and lane, in which the other
port would have sent it. A fixed shift of S positions would add up to 2S over
the two wrapping nodes, and a map entry can choose lanes only within one
cycle. For that reason loopback_x does not take the other port's splice
output, which is two or three cycles away. Its registers mirror the other
port's splice inputs at the same edge (stage D):

* the other port's map read data and add head with its valid bit, which cross
  the spine (329 bits each way),
* this port's own aligned read data, which is the other port's through
  source.

In the stage D to E cycle, loopback_x resolves the other port's selection for
each lane, and splice_x takes lanes of that result where its own entry says
loopback. The looped block for position ``p`` is thus built from exactly the
inputs that the other port uses for ``p``, with no shift. Steering uses the
same path for the other port's add traffic.

Wrap and steer
--------------

Wrap and steer change only the map base address. The calendar position is
kept, so the new variant applies from the next paced cycle, on a four-block
boundary, without waiting for a calendar boundary. A slip changes only which
entry is read from the buffer, never the map address. The rules that choose
the variant are given in the Protection chapter.

Wrap latency
------------

Cycle 0 is the clk_core edge at which the port's signal-fail register is
first set. From the ``rx_x_los`` pin the delay to that register is fixed: two
synchronizer flops, then the register. The table is for a hold-off time of
zero.

====  ======================================================================
edge  event
====  ======================================================================
-2    first synchronizer flop captures ``rx_x_los``
-1    second synchronizer flop
0     signal-fail register set
1     PSM state and variant registers, loopback gate enable register
      (stage A)
2     map address register (stage B), and the loopback gate passes its
      first edge
3     map macro samples the address (stage C), while the loopback mirror
      registers have been clocked since edge 2
4     registered map entry and mirror registers (stage D)
5     splice output register (stage E)
6     transmit output register (stage F) presents the first wrapped block
7     the same, when the stage-A cycle of edge 1 was unpaced
====  ======================================================================

The plan uses 7 of the 8 cycles that the specification allows from signal
fail in the core domain to the first spliced block at transmit. Any stage
added later comes out of the one spare cycle. The loopback gate passes edges
from edge 2, two edges before its mirror registers must hold the wrapped
inputs, so it opens within the wrap latency.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 12 24

   * - clock
     - source
     - func (ps)
     - shift (ps)
     - insertion target
   * - clk_core
     - port, south centre
     - 888.889
     - 5000
     - 350 ps
   * - clk_cfg
     - divide by 2 of clk_core
     - 1777.778
     - 10000
     - 420 ps from the clk_core port
   * - clk_rx_e, clk_rx_w
     - port, inside the receive pin group of its edge
     - 1279.872
     - 5000
     - 350 ps

The receive period is that of 781.25 MHz at +100 ppm. Setup uncertainty is
27 ps and hold uncertainty 8 ps on every clock. Skew in each domain must be
80 ps or less, with the bus flops and the macros' clock pins included.

Trunks and regions
~~~~~~~~~~~~~~~~~~

clk_core enters at the centre of the south edge and runs as a trunk up the
bus spine to the die centre, then east and west to the region roots. Each
region has its own branch from the trunk, with its regional gate at the root.
The bus flops are fed from the trunk in the spine and control from the foot
of the trunk, both ungated. clk_rx_x enters on its own edge inside the
receive pin group and runs a short trunk to the ``receive_x_rx`` gate beside
the outer macro column.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 32 20

   * - region
     - clock
     - gate
     - gate open while
     - sinks (estimate)
   * - receive_x
     - clk_rx_x
     - ``u_gate_receive_x_rx``
     - the port is enabled, synchronized into clk_rx_x
     - 840 flops, wclk of 5 macros
   * - receive_x
     - clk_core
     - ``u_gate_receive_x_core``
     - the port is enabled
     - 540 flops, rclk of 5 macros
   * - splice_x
     - clk_core
     - ``u_gate_splice_x``
     - the port is enabled, or the other port's loopback gate is open
     - 2,020 flops, rclk of 1 macro
   * - loopback_x
     - clk_core
     - ``u_gate_loopback_x``
     - port x uses a wrapped or steered variant, and for three cycles after
       it ends while those map words drain
     - 600 flops
   * - transmit_x
     - clk_core
     - ``u_gate_transmit_x``
     - the port is enabled
     - 310 flops
   * - bus
     - clk_core
     - none
     -
     - 1,024 flops
   * - control
     - clk_core, clk_cfg
     - none
     -
     - 250 and 300 flops, wclk of 2 macros

"The port is enabled" means the port's effective enable, which stays on
through the drain after ``enable_x`` is cleared (Port enable and disable in
the Interface chapter). A gate stays open while its domain is in reset so
that the synchronous resets take effect.

Gate enables
~~~~~~~~~~~~

Each gate's enable comes straight from a register placed beside the gate
(``rpe_region_gate``), and that register is balanced with the region's leaves
like every other sink. The gate samples the enable at its own clock arrival,
which is earlier than the leaves by the insertion below the gate. The path
from the enable register to the gate therefore has one period less that
insertion, the register's clock-to-output, the gate's setup and the 27 ps
uncertainty. With about 150 ps of insertion below a gate (estimate), about
700 ps remain, and the logic feeding the enable register has a full cycle.
The trunk report lists the setup slack of every regional enable.

Divider
~~~~~~~

The clk_cfg divider is clocked from its own tap at the trunk root beside the
clk_core pin, outside the balanced clk_core branches. clk_cfg is defined at
the output of the clock buffer after the divider (``rpe_clock_buffer``),
because the tree builder stops at a clock defined on a register. The clk_cfg
tree is then balanced to the clk_core leaves, since the two clocks are timed
together, which leaves both within 350 ps. As a balanced clk_core sink the
divider would have given about 270 + 75 + 40 + 90 = 475 ps (estimate: tree to
the divider, divider, buffer, clk_cfg tree), above the 420 ps target.

The divider keeps running in shift mode, so the clk_cfg chains shift at half
rate. It stops, low, only while both the core and the clk_cfg domains are in
reset, and only after the clk_cfg reset synchronizer has had clk_cfg edges to
assert, so the clk_cfg domain is always reset before its clock stops. A reset
of either domain alone leaves the other clocked. ``axi_phase`` comes from the
divider's register at its pin.

Skew
~~~~

The 80 ps window holds the bus flops and the 12 macros' clock pins as well as
the region leaves. The macros' clock pins are balanced into the early part of
the window, because their write inputs need 50 ps of hold at every corner and
their read data (218 ps from the clock pin in the typical model) starts some
of the longest paths in the core domain.

Each macro clock pin has an end buffer of its own beside it, outside the halo,
and the wire from the tree runs to that buffer's input. The pin then sees the
slew of a few microns of wire, and the trunk report holds it to 60 ps at TT,
the bar that sign-off holds the registers' clock pins to.

Crossings and resets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - crossing
     - from
     - to
     - scheme
   * - buffer write pointer
     - clk_rx_x
     - clk_core
     - 6-bit Gray register, two-flop synchronizer per bit
   * - buffer read pointer copy
     - clk_core
     - clk_rx_x
     - 6-bit Gray register stepping one entry per cycle, two-flop
       synchronizer per bit
   * - buffer data
     - clk_rx_x
     - clk_core
     - dual-clock macro, read only where the synchronized write pointer
       shows the entry written
   * - ``rx_x_los``
     - pin
     - clk_core
     - two-flop synchronizer
   * - port enable, for the ``receive_x_rx`` gate
     - clk_core
     - clk_rx_x
     - two-flop synchronizer
   * - receive domain in reset
     - clk_rx_x
     - clk_core
     - two-flop synchronizer
   * - APS bytes, BIP-8 counts, ``sf_bip``, overruns
     - clk_rx_x
     - clk_core
     - continuous request and acknowledge handshake into the mirror
   * - BIP-8 fail count
     - clk_cfg
     - clk_rx_x
     - request and acknowledge handshake
   * - control reset as the core domain sees it, for the fail count
     - clk_core
     - clk_rx_x
     - two-flop synchronizer; holds the handshake's destination in reset
   * - clk_core and clk_cfg
     -
     -
     - synchronous, timed together by the SDC

Per-bit synchronizers carry only bits that are independent and quasi-static.
Everything wider crosses in Gray code or by handshake, the 4-bit fail count
included. Every crossing path is bounded by ``set_max_delay`` of the shorter
period of its two clocks (888.889 ps between clk_core and a receive clock),
with clock latency ignored and hold not checked. This keeps a Gray word within
one change of its source clock and the handshake data settled well before its
request is seen.

Each domain has its own reset synchronizer, and its output is the domain's
reset. Every other flop uses a synchronous reset or none, so that all can be
scan flops (the kit has no scan flop with an asynchronous reset). Wide data
registers have no reset.

==========  ============  ======================  ==============================
domain      pin           assertion               release
==========  ============  ======================  ==============================
clk_core    rst_core_n    synchronized, two       synchronized, two flops
                          flops
clk_cfg     rst_cfg_n     synchronized, two       synchronized, two flops
                          flops
clk_rx_x    rst_rx_x_n    asynchronous, at once   synchronized, two flops
==========  ============  ======================  ==============================

The core and clk_cfg domains keep running through a reset of their
neighbours, and their outputs reach the data inputs of logic that is not in
reset. An asynchronous assertion would change those outputs at any point in
the cycle: the fabric's flop that samples ``add_x_ready`` could go metastable
or count a transfer that the skid then loses, and the AXI master could see the
slave's ready and valid outputs fall mid-cycle. Assertion is therefore
synchronized as well as release, and every valid and ready output is gated
by the synchronized reset, so none is high from the edge at which the reset
takes effect. The receive domains drive no port and no transfer that another
domain counts on, and their state reaches clk_core only through
synchronizers, so they assert at once, which also resets them while their
clock is stopped. In test mode every domain takes its port reset directly.

clk_cfg can be stopped through a power-up reset, and with the shortest one (8
clk_core cycles) it stops only at the release, so the control registers and
the control domain's own reset are unknown until then in a four-state
simulation. The other domains therefore see the control reset through the
divider's synchronizer of ``rst_cfg_n`` on clk_core, which runs throughout,
as well as through the control domain's reset: the pin seen low covers the
edges up to the stop, and the restart hold those after it. The core domain
takes the control registers' reset values from that view, so the pacer
leaves its reset with a known ratio. One register of the view is taken into
each receive clock, and holds the fail count handshake's destination in
reset, with the count's reset value, until the control domain's reset has
ended; the destination thus never captures from a request that clk_cfg has
not yet cleared, and the write side's BIP-8 checks before the first capture
use a known count.

Interface budgets
-----------------

The port budgets are the specification's input and output delays. They count
from the mean clock arrival at the port registers, so what is left inside the
block is the period less the budget and the 27 ps setup uncertainty. The
register's setup or clock-to-output, the port buffer and the wire come out of
that figure. Every port path runs between a pin and one register, through
buffers and at most one logic gate.

.. list-table::
   :header-rows: 1
   :widths: 16 24 11 11 9 9 20

   * - interface
     - ports
     - clock
     - period (ps)
     - budget (ps)
     - inside (ps)
     - path inside
   * - ring receive
     - ``rx_x_data``, ``rx_x_valid``, ``rx_x_cal_start``, ``rx_x_oh``
     - clk_rx_x
     - 1279.872
     - 500
     - 752.9
     - pin to input register in the receive channel
   * - loss of signal
     - ``rx_x_los``
     - clk_core
     - 888.889
     - 500
     - 361.9
     - pin to first synchronizer flop
   * - ring transmit
     - ``tx_x_*``
     - clk_core
     - 888.889
     - 400
     - 461.9
     - output register to pin, reset gate on valid
   * - fabric add
     - ``add_x_*``
     - clk_core
     - 888.889
     - 450
     - 411.9
     - pin to skid entry, and ready register with its reset gate to pin
   * - fabric drop
     - ``drop_x_*``
     - clk_core
     - 888.889
     - 450
     - 411.9
     - output register to pin, and ``drop_x_ready`` to the hold enables
   * - bus in
     - ``bus_in``
     - clk_core
     - 888.889
     - 490
     - 371.9
     - pin to stage one, about 47 um below the north edge
   * - bus out
     - ``bus_out``
     - clk_core
     - 888.889
     - 440
     - 421.9
     - stage two, about 47 um above the south edge, to pin
   * - control
     - ``axi_*``
     - clk_cfg
     - 1777.778
     - 710
     - 1040.8
     - pin to the slave's registers at the south centre
   * - control
     - ``axi_phase``
     - clk_core
     - 888.889
     - 710
     - 151.9
     - one register at its pin beside clk_core
   * - scan
     - ``scan_in``, ``scan_out``, in shift
     - shift clock
     - 5000
     - 2000
     - 2973
     - pin to first flop of a chain, last flop to pin

``rx_x_los`` is asynchronous and is sampled only by its synchronizer, so its
budget is taken against clk_core, the clock of that synchronizer. The scan
row is for the chains shifted at 5000 ps, and the clk_cfg chains, shifted at
10000 ps, have twice its figures.
``add_x_valid`` and ``drop_x_ready`` each drive the enables of about 270
flops, so their buffer trees set the length of the add and drop paths.

``axi_phase`` is a clk_core output under the AXI budget, so only
888.9 - 710 - 27 = 152 ps remain for its clock-to-output, port buffer and
wire. Its register therefore stands at its pin beside clk_core and is clocked
at or before the mean arrival.

Floorplan
---------

Outline
~~~~~~~

The outline comes from 46% utilization, the specification's figure for a
wire-bound block. The planning estimate is about 7,200 um2 of placed cells
(48,000 cells at 0.15 um2) and 12 macros of 8.36 x 28 um, which is 2,809 um2.

===================================  =========================================
quantity                             value (estimate)
===================================  =========================================
cell area                            7,200 um2
macro area                           12 x 8.36 x 28 um = 2,809 um2
core area                            (7,200 + 2,809) / 0.46 = 21,760 um2
width to height ratio                1.1 (the specification allows 1.0 to 1.25)
core                                 154.7 um wide, 140.7 um high (521 rows)
===================================  =========================================

The floorplan script recomputes the outline by the same formula from the
synthesized cell area, each flop counted at its scan flop's size and the whole
raised by 2% for repair and taps, a factor measured on the first placement.
At ``ADD_SKID_DEPTH`` = 6 (commit ``60f7958``) this gives:

===================================  =========================================
quantity                             value (measured)
===================================  =========================================
cell area                            6,787.6 um2 x 1.02
macro area                           2,809 um2
core                                 152.66 um wide, 138.78 um high
die                                  156.98 um wide, 143.10 um high (1.10)
utilization after placement          46%
receive channel between the columns  10.6 um, from 422 um2 of receive logic
===================================  =========================================

Placement
~~~~~~~~~

The east half is the mirror image of the west half about the bus spine. Sizes
below are at 46% from the unit estimates.

::

                 add_w, drop_w          bus_in          add_e, drop_e
    +----------------------+----------+-------+----------+----------------------+
    |  add skid and drop   |          | stage |          |  add skid and drop   |
    |----------------------|          |  one  |          |----------------------|
    | M |   receive   | M  |  splice  |       |  splice  | M  |   receive   | M |
    | M |   channel   | M  |   and    |  bus  |   and    | M  |   channel   | M |
    | M |             |    | loopback | spine | loopback |    |             | M |
    |----------------------|          | stage |          |----------------------|
    |  transmit            |   map    |  two  |   map    |            transmit  |
    |                      |  macro   |control|  macro   |                      |
    +----------------------+----------+-------+----------+----------------------+
          bus_out       axi_*, axi_phase, clk_core, resets, test       bus_out

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - group
     - place
     - size (estimate)
   * - bus spine
     - band at the centre, full height
     - 25 um wide
   * - bus stage one, stage two
     - in the spine, a third of the height below the north edge and a third
       above the south edge
     - 47 um from each edge
   * - buffer macros of a port
     - two columns at the outer edge, three against the edge with their pins
       facing inward, two facing outward
     - columns 8.36 um wide, 84 and 56 um high
   * - receive logic of a port
     - the channel between the two macro columns
     - 24 um wide
   * - add skid and drop of a port
     - north edge, above the macro columns
     - 41 x 33 um
   * - transmit of a port
     - outer edge, below receive
     - 41 x 18 um
   * - splice and loopback of a port
     - middle of the half, between the macro columns and the spine
     - 24 um wide
   * - map macro of a port
     - south part of the half, next to control, pins facing the centre
     - 8.36 x 28 um
   * - control
     - south centre, below bus stage two, beside the clk_core pin
     - 1,900 um2

The macro pins are all on one long side of the macro, so the orientation
sets which way they face. East buffer macros stand R0 in the outer column
and MY in the inner one, west buffer macros MY in the outer column and R0 in
the inner one. The east map macro stands R0 and the west map macro MY.

Each half is (154.7 - 25) / 2 = 64.9 um wide. The macro columns and the
channel take 8.36 + 24 + 8.36 = 40.7 um at the outer edge, which leaves about
24 um for splice and loopback. Along the outer edge, the add and drop band
(33 um), the macro columns (84 um) and transmit (18 um) take 135 of the
140.7 um.

The channel holds the port's receive logic and the hold buffers on the
macros' write inputs. The receive units are about 4,400 synthesized cells a
port, which is about 820 um2 after the 24% growth at 0.15 um2 a cell. The
hold buffers on the 355 write inputs of the five macros (64 data, 6 address
and 1 enable bits each) add about 70 um2 (estimate). At 46% this needs
1,930 um2, which over the 84 um of the three-macro column is 23 um, so the
channel is planned at 24 um. Ring pins on M6 pass over the outer column,
which blocks M1 to M4 only.

The spine is 25 um wide, which gives about 1,600 vertical tracks on M3, M5
and M7. The 512 bus wires take about a third of them, and the rest carry the
clock trunk, the power straps and the bus flops' own wiring. Stage one stands
about 47 um below the north edge and stage two about 47 um above the south
edge, which cuts the 141 um run into three legs of about 47 um: pin to stage
one in 372 ps, stage to stage in 862 ps and stage two to pin in 422 ps. This
also keeps the north band free for add and drop and the south band for
control.

Through data (2 x 268 bits with the lane valid bits) and the loopback mirror
(2 x 329 bits) cross the spine at mid-height on the horizontal layers M4 and
M6, while the bus runs on the vertical layers. At 36.5 tracks per um of
height on M4 and M6, the 1,194 crossing wires would take every track over
33 um, so they are spread over the middle 70 um at about half the tracks.

Pins
~~~~

The counts are taken from the port list of the Interface chapter.

=========  ==================================================  ==========
group      ports                                               pins
=========  ==================================================  ==========
add_x      data 264, position 4, valid, ready                  270
drop_x     data 264, mask 4, position 4, valid, ready          274
rx_x       data 264, valid, cal_start, oh 24, los              291
tx_x       data 264, valid, cal_start, oh 24                   290
AXI        17 AXI4-Lite signals, 12-bit addresses              106
test       test_mode, scan_en, scan_in 32, scan_out 32         66
=========  ==================================================  ==========

.. list-table::
   :header-rows: 1
   :widths: 10 56 20 14

   * - edge
     - ports, in order along the edge
     - pins
     - layers
   * - north
     - ``add_w_*`` and ``drop_w_*`` in the west third, ``bus_in`` in the
       middle third, ``add_e_*`` and ``drop_e_*`` in the east third
     - 544 + 512 + 544 = 1,600
     - M5, M7
   * - south
     - from the west corner ``scan_in``, ``test_mode``, ``scan_en`` and
       ``rst_rx_w_n``, then half of ``bus_out``, the AXI write channels,
       ``rst_core_n`` and ``rst_cfg_n``, ``clk_core`` at the centre with
       ``axi_phase`` beside it, the AXI read channels, the other half of
       ``bus_out``, and ``rst_rx_e_n`` and ``scan_out`` at the east corner
     - 1 + 1 + 106 + 4 + 66 + 512 = 690
     - M5, M7
   * - east
     - ``rx_e_*`` beside the macro columns with ``clk_rx_e`` inside the
       group, ``tx_e_*`` below them beside transmit
     - 291 + 1 + 290 = 582
     - M4, M6
   * - west
     - the same for the west port
     - 582
     - M4, M6

The block has 3,454 pins. Pins are spread over their part of the edge and
placed on every second track at the densest. At that spacing the north edge
offers about 2,800 places on M5 and M7 and uses 57% of them, and each side
edge offers about 2,560 places on M4 and M6 and uses 23%. Signal routing is
on M1 to M7.

Scan
----

The design has full scan with one chain set per clock domain, so no chain
changes clock and no lockup latch is needed. Synthesis maps flops to DFFHQN,
and the flow's own scan script swaps them to SDFH and stitches the chains by
location after placement. The RTL carries the scan ports with ``scan_out``
tied low. A chain holds at most 400 flops. The 32 chains (``scan_in[31:0]``,
``scan_out[31:0]``) are given to the domains in a fixed order, which the
flow's settings hold and the constraints follow: chains 0 to 25 on clk_core,
26 and 27 on clk_rx_e, 28 and 29 on clk_rx_w, 30 and 31 on clk_cfg. Each
chain's ports are timed on its own clock. The flop counts below were measured
on the placed block at ``ADD_SKID_DEPTH`` = 6 (commit ``60f7958``).

==========  ========  ======  ==========  ===============
domain      flops     chains  longest     shift clock
                              chain
==========  ========  ======  ==========  ===============
clk_core    8,981     26      346         clk_core
clk_rx_e    496       2       248         clk_rx_e
clk_rx_w    496       2       248         clk_rx_w
clk_cfg     332       2       166         clk_cfg, half
                                          rate
==========  ========  ======  ==========  ===============

The clk_cfg divider's own register makes clk_cfg, so it keeps its functional
input in shift and is the one flop outside the chains. Each chain runs from
its far end to the flop nearest its ``scan_out`` pin, and the pin is driven
by an AND of the last flop and ``scan_en``, placed by the pin, so it stays
low in functional use. The long wire of each chain is then the last flop's
output, which repair buffers in both modes.

The stitcher keeps each synchronizer's first stage directly ahead of its own
second stage, so the first stage loads only that flop and no chain ends on a
first stage. ``test_mode`` holds every clock gate open and gives each domain
its port reset directly, past the synchronizers. ``scan_en`` selects shift.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5, M6 and M7 straps, and M8
and M9 straps on top. The M9 straps are the block's supply pins.

=====  ===========  ========  ===========  ==========
layer  direction    width     pitch        VDD to VSS
                    (um)      (um)         space (um)
=====  ===========  ========  ===========  ==========
M1/M2  rails        0.018     0.54 a net   row
M5     vertical     0.12      5.4          0.072
M6     horizontal   0.288     5.4          0.096
M7     vertical     0.544     10.8         0.128
M8     horizontal   1.6       5.4          1.0
M9     vertical     1.6       5.4          1.0
=====  ===========  ========  ===========  ==========

M8 and M9 carry no signals, so they are nearly solid, which spreads each
bump's current with little loss. Their 1.0 um space is the technology's rule
for wires over 1 um wide. The macros' supply pins are M4 rails inside their
obstruction, so M5 straps at a 2.16 um pitch run over each macro and join
those rails to the M6 straps.

The chip feeds the block through its bumps. They stand on a 20 um lattice
centred on the block, 8 columns from x = 8.489 um and 8 rows from
y = 1.55 um. VDD takes the points whose column and row are both even and VSS
those whose are both odd, so each net has a bump every 40 um in both
directions, half a pitch from the other net's, 16 bumps each. Each bump's
16 um landing pad joins every M9 strap of its net beneath it. The sign-off
feeds the grid at points along those straps, 2 um apart over the pad's
length, which the flow writes from the grid it builds.

Static IR drop must be at most 3% of the supply on each rail at the SS corner,
which is 18.9 mV at 0.63 V, with 2 mW for each macro (24 mW for the 12, about
38 mA) added to the workload's power. The block is one flat level, and its
3% is measured from the feed points.

Cells are LVT. Repair may use SLVT where timing needs it, up to 35% of the
cells.

Verification
------------

The testbench is self-checking and is written from the Interface chapter,
the Protection chapter and this plan, against the reference model. The same
runs are made on the RTL and on the final netlist. A run is selected by its
name.

Each clock runs at its own period. clk_core takes ``+period_ns`` and both
receive clocks take ``+rx_period_ns``, which every run's plusargs give as the
design description's 1.279872 ns, 100 ppm fast of the line rate, so every
run except ``test=slip`` sees a free-running neighbour at the edge of its
tolerance. ``test=slip`` sets its offsets from the line rate. A run without
either period fails. The
bench programs ``PACE`` before traffic with the ratio nearest the line rate of
781.25 MHz (25/36 at 0.888889 ns, the reset value, and 25/40 at 0.8 ns), and
fails if none comes within 10 ppm of it. Its pacer model, its waits and its
expected counts follow the programmed ratio. ``test=resets`` ends at its own
clk_core period of 1.230769 ns, with ``PACE`` 25/26, whatever ``+period_ns``
gives. ``make bench`` runs the twelve
runs at 0.888889 ns and ``make bench-fast`` at 0.8 ns. Both fail unless every
run passes, ``test=workload`` prints at least 4 blocks per cycle and every run
that wraps prints a wrap latency of at most 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - stimulus
     - checks
   * - ``test=workload``
     - both ports and the bus under sustained traffic, every one of the 40
       slots of both ports mapped to through or add, APS and BIP-8 running
     - every block in its slot, drop words, ``bus_out``, no BIP-8 error,
       the figure ``blocks_per_cycle``, and the activity for power
   * - ``test=wrap_east``
     - ``rx_e_los`` raised in mid-traffic, then cleared and held clear
       until the port restores after wait to restore
     - wrapped variants, every looped block's slot, no stale or repeated
       looped block after the revert, and the figure ``wrap_latency_cycles``
   * - ``test=wrap_west``
     - the same on the west port
     - the same
   * - ``test=steer``
     - ``steer`` set, then signal fail on one span
     - steered add traffic in the slots that the other port's map gives it,
       and the figure ``wrap_latency_cycles``
   * - ``test=resets``
     - each of the four resets alone in mid-traffic, with a register access
       and a transfer offered in the first cycle after each reset ends; then
       16 core resets of 12 to 52 cycles with hunt fills of 38 to 42, each
       released with the writers 8 entries further on (modulo 128) than at
       the last; then, from a power-up at clk_core 812.5 MHz with ``PACE``
       25/26, six core and control resets together, after each of which
       ``PACE`` and CONTROL are written again
     - no transfer from the edge at which the reset takes effect, SLVERR for
       a domain in reset, the reset values, the other domains running, the
       first calendar's add words in their slots, and OVERRUNS of both ports
       unchanged 300 cycles after each core reset (1,500 after the last) and
       400 cycles after the ports align after each pair of resets
   * - ``test=calendar_switch``
     - a switch from calendar A to B in mid-traffic, a wrap during the
       switch, and a map write to the calendar in use
     - variant from the next paced cycle, calendar from the next position 0,
       the map write outcome
   * - ``test=slip``
     - both receive clocks 100 ppm fast of the line rate, then both 100 ppm
       slow
     - overflow slips, then underflow slips counted, one calendar of idle
       through slots for each underflow slip, no BIP-8 error, no APS lost,
       no signal fail, the read pointer copy changing at most one bit per
       clk_core cycle, no overrun
   * - ``test=oam``
     - BIP-8 errors in known bits and calendars, changing APS bytes
     - exact BIP_ERRORS counts, ``sf_bip`` after the fail count, APS_RX,
       ``tx_x_oh``, 40 of 40 slots carrying traffic while APS and BIP-8 run
   * - ``test=stopped_clock``
     - ``clk_rx_e`` stopped in mid-traffic, register reads while it is
       stopped
     - activity lost and a wrap within the latency limit, reads completing
       from the mirror, and the figure ``wrap_latency_cycles``
   * - ``test=add_drop``
     - add stalls, words for the next calendar, positions 10 to 15, the
       first calendar after reset, ``drop_x_ready`` held low
     - every add block in its slot, early heads waiting, discards and lost
       drop words counted
   * - ``test=port_disable``
     - a port disabled in mid-traffic, and during the other port's wrap; 40
       times both enables cleared for 20 to 80 cycles and set again, with
       ``WTR`` at one tick; 32 core resets of 4 to 13 cycles at random
       spacings while port e is disabled
     - valid and ready low from the next edge and held, gates closed after
       the drain, the other port still looping, BIP_ERRORS of both ports
       zero after every enable, and that of port e unchanged across the core
       resets (zero while its mirror has not been renewed)
   * - ``test=forced_switch``
     - ``force_e`` and ``force_w`` set and cleared against each state of the
       span, a signal fail, the other span's switch, a port disable, the
       byte strobes, each of the control and core resets, and a core reset
       with one span in WAIT and the other in its hold-off, as listed in the
       Protection chapter's testbench scenarios
     - ``PSM_STATUS``, ``APS_TX``, CONTROL and ``tx_x_oh`` values, looped
       blocks and the revert times, the responses to the accesses in the
       first cycle after each reset, and the figure ``wrap_latency_cycles``
       counted from the clk_cfg edge at which CONTROL takes the write that
       sets the force

Release 1.0's bench ran the fast and the slow receive clocks as two runs,
``test=slip_fast`` and ``test=slip_slow``. In release 1.1 they are the two
halves of the one run ``test=slip``, because the sign-off allows at most
twelve runs and ``test=forced_switch`` is the twelfth.

The runs print two figures.

``FIGURE blocks_per_cycle X``
  Printed by ``test=workload``. X is the least, over ``rx_e``, ``rx_w``,
  ``tx_e`` and ``tx_w``, of the traffic blocks carried per valid cycle of that
  interface. A valid cycle is an offered receive cycle (``rx_x_valid`` high)
  or a paced transmit cycle (``tx_x_valid`` high). Idle fill is not counted,
  and every slot is mapped to traffic. The specification requires X to be at
  least 4.

``FIGURE wrap_latency_cycles N``
  Printed by every run that wraps or steers. N is the worst, over the run's
  wraps and steers, of the number of clk_core edges from cycle 0 to the edge
  at which the transmit output register first presents a block of the new
  variant. For a wrap raised by ``rx_x_los``, edge -2 is the first clk_core
  edge at which the pin is high and cycle 0 is two edges later. For a
  forced switch (release 1.1), cycle 0 is the clk_cfg edge at which CONTROL
  takes the write that sets the force. For any other cause, cycle 0 is the
  edge at which the signal-fail register is set.
  A run fails if N is above 8. Every such run also checks that every looped
  block leaves at the calendar position and lane that the other port's map
  gives it.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make four-state`` runs the RTL and ``make four-state-netlist`` the final
netlist in Icarus from an unknown state, with the bench's PCS model on both
receive ports. Five starts run side by side, with resets of 32, 20, 47 and
100 clk_core cycles and of 8, the shortest power-up reset that the
Integration chapter allows, each with its own receive clock phases, because
whether an unknown left at power-up settles depends on where the clocks
stand when the resets are released. Each start holds all four resets low
together and releases them, writes the normal and wrapped words of calendar
A, ``WTR`` 2 and CONTROL 0x033, and waits for both ports to align and both
spans to revert. It then checks ``APS_RX`` of both ports and the count of
one calendar sent with a BIP-8 error, raises ``rx_e_los`` until the east
span is switched, and waits for its revert.

Every output but the drop data and the bus must be known at every clk_core
edge from edge R+3 of the power-up reset, and the AXI outputs and
``axi_phase`` from edge Q+4. The switch and the revert must also be seen:
``PSM_STATUS`` 0x114, 0x144 and 0, SF, WTR and NR in ``tx_e_oh``, looped
blocks on tx_w only while the span is switched, and drop words with the
port's own blocks. A start that shows an unknown stops 400 cycles later.

Icarus takes an unknown ``if`` condition as false, so the RTL can keep a
known value where the netlist's multiplexers pass an unknown on. An unknown
carried by a register's enable or a state machine's condition can therefore
show in the netlist run alone.

RTL freeze
----------

The RTL was frozen at commit ``60f7958``, after whole sign-off run 1 on the
routed block called for no RTL change (its two misses, slew on the scan-out
nets and static IR drop, are in the layout). The final outline is 156.978 um
wide by 143.100 um high, a die of 22,464 um2 (ratio 1.10). After freeze, an
RTL change needs a reason from a report, a review or a failing test, written
in its commit. The forced switch and release 1.2's receive-side and reset
mends are the changes since, each with the test that failed before it.

The block is one flat level, so the flat timing of the sign-off run is the
block's sign-off timing itself; there is no hierarchy whose timing views
would need a separate flat check.
