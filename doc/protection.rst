Protection switching
====================

The protection state machine (PSM, ``rpe_psm``) decides, for each of the two
spans of the node, whether that span is switched. A span is the link between
one port of this node and the neighbouring node. The east span is received on
rx_e and transmitted on tx_e, the west span on rx_w and tx_w. Each span has its
own machine (``rpe_psm_span``), with its own hold-off timer, wait-to-restore
(WTR) timer and receive guard, and its own force bit in CONTROL (release 1.1).
The two machines share no state. From the two switch states the PSM makes the
map variant of each port and the enables of the two loopback gates, and it
gives each span the APS word that the transmit unit sends in the section
overhead of every calendar.

APS travels span by span. The APS word that a node sends on a span describes
that span only, and the neighbour reads it from its own receive mirror. The
mirror is a latest-value register, renewed by handshake, so a value can be
delayed, repeated, or overwritten before the PSM has seen it.

Spans and variants
------------------

A switched span puts the port on the far side of the node into the
protection variant, which is wrapped (1), or steered (2) while
``CONTROL.steer`` is set. The port that faces the switched span keeps its own
variant.

==============  ==========  ==========
switched span   variant_e   variant_w
==============  ==========  ==========
none            0           0
east            0           P
west            P           0
both            P           P
==============  ==========  ==========

P is 1, or 2 while ``CONTROL.steer`` is set. A change of ``steer`` while a span
is switched changes P at the next edge, and the loopback gate stays open.

The far port is the one that loops. With the east span switched, port w's
loopback lanes repeat what port e selects from its normal map word (port w's
received blocks through, and port e's add words), so the traffic meant for the
failed span leaves on the west. The map content decides which lanes loop
back. On a two-fibre ring with lanes 0 and 1 working and lanes 2 and 3
protection, the normal word of port e passes lanes 2 and 3 through from rx_w,
and the wrapped word of port w takes lanes 2 and 3 by loopback from port e's
lanes 0 and 1, and lanes 0 and 1 by loopback from port e's lanes 2 and 3. The
same wrapped word of port w then serves every failure of the east span. A node
with both spans switched is cut off, and both ports loop, which sends idle
where a looped entry meets a loopback entry.

Normal calendars must not contain loopback entries, because the loopback gate
of a port is closed while that port uses its normal variant.

Ports of the PSM
----------------

All signals are on clk_core. The stage names are those of the wrap latency
table in `Timing`_.

======================  ===  ================================================
signal                  dir  meaning
======================  ===  ================================================
sf_e, sf_w              in   signal fail registers of the two readers
force_e, force_w        in   ``CONTROL.force_e`` and ``force_w``
aps_rx_e, aps_rx_w      in   receive mirrors, APS bytes 2 and 1 (15:0)
aps_rx_valid_e, _w      in   the mirror holds an APS received since reset
steer                   in   ``CONTROL.steer``
node_id[3:0]            in   ``CONTROL.node_id``, sent as the source node
holdoff[15:0]           in   ``HOLDOFF`` in timer ticks
wtr[15:0]               in   ``WTR`` in timer ticks
timer_tick              in   one cycle in every 64, from the pacer
variant_e_a, _w_a[1:0]  out  variant registers, stage A
loopback_enable_next_x  out  D input of port x's loopback gate enable register
aps_tx_e, aps_tx_w      out  APS bytes 2 and 1 to send on each span (15:0)
status[9:0]             out  ``PSM_STATUS`` bits 9:0
======================  ===  ================================================

The CONTROL and timer settings are seen as the control registers hold them,
and as their reset values while the control domain is in reset (``force_x``
0, ``HOLDOFF`` 0, ``WTR`` 256). The APS word has the request in bits 7:4, the
source node in bits 3:0 and the switched status in bit 8. A received code
other than SF (0xb) or WTR (0x6) is taken as NR. The received source node and switched status are for software
only, and the PSM never acts on them.

States
------

==============  ========  ==================  ===============================
state           switched  APS sent            ``PSM_STATUS`` (span x)
==============  ========  ==================  ===============================
IDLE            no        NR, switched 0      sf_x 0
HOLDOFF         no        NR, switched 0      sf_x 1, switched_x 0
SIGNAL_FAIL     yes       SF, switched 1      wtr_x 0, switched_x 1
WAIT            yes       WTR, switched 1     wtr_x 1, switched_x 1
REMOTE          yes       NR, switched 1      wtr_x 0, switched_x 1
==============  ========  ==================  ===============================

The ``sf_x`` bit of ``PSM_STATUS`` shows the reader's sf register in every
state. A span in SIGNAL_FAIL by the force alone therefore shows ``sf_x`` 0.

REMOTE is a span that is switched without a local signal fail. It is entered
on a request from the neighbour, or when the WTR ends while the neighbour has
not yet released the span.

Rules
-----

Each span machine moves at every clk_core edge by the first row that applies.
"sf" is the reader's signal fail register of that span, "force" is
``force_x``, and "fail" is sf or force. "NR received" and "request received"
(SF or WTR) count only for a trusted APS, as defined below.

==============  =========================================  ==============
state           condition                                  next state
==============  =========================================  ==============
IDLE            force                                      SIGNAL_FAIL
IDLE            sf, ``HOLDOFF`` = 0                        SIGNAL_FAIL
IDLE            sf                                         HOLDOFF
IDLE            request received                           REMOTE
HOLDOFF         force                                      SIGNAL_FAIL
HOLDOFF         sf, hold-off expires                       SIGNAL_FAIL
HOLDOFF         sf                                         HOLDOFF
HOLDOFF         no sf                                      IDLE
SIGNAL_FAIL     no fail, ``WTR`` = 0, NR received          IDLE
SIGNAL_FAIL     no fail, ``WTR`` = 0                       REMOTE
SIGNAL_FAIL     no fail                                    WAIT
WAIT            fail                                       SIGNAL_FAIL
WAIT            WTR expires, NR received                   IDLE
WAIT            WTR expires                                REMOTE
REMOTE          fail                                       SIGNAL_FAIL
REMOTE          NR received                                IDLE
==============  =========================================  ==============

A state with no row that applies stays. A received APS is trusted when
``aps_rx_valid_x`` is set, fail is clear, and the receive guard has run out.
The guard is loaded with two ticks at every edge that sees fail, and it
counts the timer ticks after fail clears. So no received APS is acted on
while the span's own receive direction has failed or the span is forced, nor
in the first 65 cycles after that ends, when the mirror may still hold a
value from before.

A span that is already switched goes straight to SIGNAL_FAIL when sf returns,
without a hold-off. The WTR keeps running when SF or WTR is received, and
its end then leads to REMOTE, so the span stays switched for as long as the
neighbour asks.

Forced switch
-------------

``CONTROL.force_x`` lets software switch span x for maintenance, so that its
fibre can be worked on without being pulled. The machine takes the force as a
signal fail without the hold-off. In SIGNAL_FAIL the span sends SF with the
switched bit set, so the neighbour switches to REMOTE, and both ends loop the
span's traffic. When the force clears with sf low, the span leaves as when sf
falls. It goes to WAIT and sends WTR, and when the WTR ends it goes to IDLE
or REMOTE by the received APS. With ``WTR`` = 0 it goes to REMOTE at once and
sends NR with the switched bit set until the guard has run out. Where a force
meets another request or state:

================================  ================================================
force meets                       outcome
================================  ================================================
IDLE, any ``HOLDOFF``             SIGNAL_FAIL at edge 1 (see `Timing`_).
HOLDOFF                           SIGNAL_FAIL at edge 1. The hold-off count is
                                  dropped.
SIGNAL_FAIL on sf                 No change. The span stays until sf and the force
                                  are both low.
WAIT                              SIGNAL_FAIL at edge 1, SF sent. The WTR count is
                                  reloaded, so a whole WTR runs after the release.
REMOTE                            SIGNAL_FAIL at edge 1, SF sent instead of NR.
force cleared while sf is set     No change, and no new hold-off. WAIT follows
                                  when sf falls.
sf falling while forced           No change.
force cleared, sf low             WAIT at the next edge, or with ``WTR`` = 0
                                  REMOTE until the guard has run out, then IDLE
                                  on NR.
force shorter than one calendar,  SF may never reach the wire, because the APS
``WTR`` = 0                       word is sent once per calendar (14 or 15
                                  cycles at the reset pacing). The neighbour
                                  then stays unswitched, and this node stays
                                  wrapped alone in REMOTE until 66 to 129 cycles
                                  after the force clears. A signal fail as short
                                  does the same with ``HOLDOFF`` = 0, as in
                                  release 1.0.
both spans forced                 Both in SIGNAL_FAIL, both ports on P, as when
                                  both spans fail.
other span switched               SIGNAL_FAIL at edge 1 and both ports on P. The
                                  node is cut off, and its add and drop traffic
                                  is lost while the force is held, exactly as
                                  when the forced span fails (see `Decisions`_).
another span of the ring          The force is carried out and splits the ring.
switched
received APS while forced         Not trusted. The guard is reloaded while sf or
                                  the force is set.
port x disabled while forced      The disabled port's reader holds sf, so the
                                  span stays in SIGNAL_FAIL after the force
                                  clears, until the port is enabled and aligned.
control reset alone               ``force_x`` and ``enable_x`` fall together in
                                  the core domain's view, so the span stays
                                  switched on the sf of the disabled port. The
                                  other span switches at once from IDLE, and
                                  from HOLDOFF when its running count ends (see
                                  `Reset`_).
core reset alone                  IDLE during the reset, SIGNAL_FAIL at the first
                                  edge after it, without a hold-off. The other
                                  span switches only if its hold-off ends before
                                  its reader aligns.
``PSM_STATUS``                    ``sf_x`` shows sf alone, ``switched_x`` and
                                  ``wtr_x`` the state, so a forced span with sf
                                  low reads as REMOTE does. ``APS_TX`` and CONTROL
                                  tell them apart.
================================  ================================================

Timing
------

Edges are rising edges of clk_core. A tick edge is an edge that follows a
cycle with ``timer_tick`` high, so tick edges are 64 cycles apart. Edge 0 is
the first edge at which the sf register of a span holds 1.

**Hold-off zero.** The state, variant and APS registers change at edge 1, and
``loopback_enable_next`` of the far port is high in the cycle before edge 1.

==========  =======================================================
edge        event
==========  =======================================================
0           sf register set
1           state, variant and APS registers, loopback gate enable register
2           map address register, first edge of the gated loopback clock
3           map RAM samples the address
4           registered map entry and loopback mirrors
5           splice output register
6           transmit register, the first wrapped block leaves if the
            stage-A cycle of edge 1 is paced
7           the first wrapped block leaves otherwise
==========  =======================================================

**Hold-off of N ticks** (N from 1 to 65535). The state becomes HOLDOFF at
edge 1 and SIGNAL_FAIL at the N-th tick edge after edge 1, which is 64(N-1)+1
to 64N cycles after edge 1. The sf register must hold 1 in every cycle until
then. If it is 0 before any of these edges, the span returns to IDLE at that
edge and is not switched. The wrap then follows the SIGNAL_FAIL edge as it
follows edge 1 above.

**Forced switch.** For a force, edge 0 is the clk_cfg edge at which CONTROL
takes the write that sets ``force_x``, which is the first clk_cfg edge after
the one that takes the later of the write address and the write data. The
hold-off zero table applies whatever ``HOLDOFF`` holds, because the
force enters the machine where sf does and the path after the machine is the
same. The first wrapped block therefore leaves at edge 6 or 7, within the 8
cycles of the wrap latency. Fail falls at the edge at which CONTROL takes the
write that clears the force, or at the edge at which the sf register falls if
that is later.

**Wait-to-restore of N ticks** (N from 1 to 65535). If fail falls at edge r,
the state becomes WAIT at edge r+1. The WTR ends at the N-th tick edge after
edge r+1, which is 64(N-1)+1 to 64N cycles after edge r+1. The span
unswitches at the first edge that is at or after the end of the WTR and at
which a trusted NR is seen. It stays in REMOTE, and sends NR with the switched
bit set, while it waits. ``WTR`` = 0 moves the span from SIGNAL_FAIL to
REMOTE at edge r+1, because the guard is still running. A WTR of 2 ticks
usually ends at the tick edge at which the guard runs out, where the NR is not
yet trusted, so the span spends one cycle in REMOTE before IDLE. On NR it
goes straight to IDLE only when edge r+1 is a tick edge.

**Receive guard.** With fail falling at edge r, a received APS is first
trusted in the cycle after the second tick edge after edge r, which is 65 to
128 cycles after edge r.

**Received APS.** The PSM registers its decode of the mirror, so a change of
the mirror at edge m changes the state at edge m+2 at the earliest.

**Settings.** The hold-off and WTR counts are loaded from ``HOLDOFF`` and
``WTR`` in every cycle in which their timer is not running, so a new setting
applies to the next timer that starts. ``HOLDOFF`` = 0 and ``WTR`` = 0 are
seen one cycle after the register changes.

**Loopback gate.** ``loopback_enable_next_x`` is high while the next variant
of port x is a protection variant, for the two cycles after it, and in core
reset. The gate enable register is therefore high at the three edges at which
and after which the variant register returns to normal. The last protection
word needs the gated clock at the second edge after the variant ends (map
address, RAM, then map entry and mirrors at the same edge), so the third is
one cycle of margin.

**APS sent.** ``aps_tx_x`` changes at the same edge as the state. The
transmit unit carries it in the overhead word of the next calendar that
starts after the change. The transmit register takes ``aps_tx_x`` at the edge
at which ``tx_x_cal_start`` rises, so a value that is held only between two
such edges never reaches the wire.

Reset
-----

A core reset puts both spans in IDLE, both variants to normal, both APS words
to zero and holds both ``loopback_enable_next`` high, so that the gated flops
see their reset. The readers hold signal fail from reset until they align, so
a span switches after a core reset if ``HOLDOFF`` is 0 (at once) or if its
hold-off ends before its reader aligns. It then stays switched until the
receiver has aligned and the WTR has run out. With the reset
value of 256 ticks the WTR lasts 16,321 to 16,384 cycles from the WAIT entry. A
testbench that wants an early normal state sets ``WTR`` before it enables the
ports.

A core reset keeps CONTROL, and with it any force. Both machines are in IDLE
from edge R+1 to edge Q+1 of the reset. At edge Q+2 a forced span goes to
SIGNAL_FAIL whatever ``HOLDOFF`` holds, and sends SF from the first calendar
after it. It stays there after its reader aligns, until the force clears. The
other span switches only if its hold-off ends before its reader aligns, and
then reverts as above.

A control reset alone clears CONTROL. The core domain sees the reset values
from clk_core edge R+1 of that reset (R counted on clk_core), edge k here, so
the force and both port enables fall together after edge k. The disabled
readers set their
sf registers at edge k+1, and the forced span is in SIGNAL_FAIL from edge k+2
on. So is the other span if it was switched, and also if it was in IDLE,
because ``HOLDOFF`` is seen as 0. A span that was already in HOLDOFF keeps
its running count, because a new setting applies only to the next timer that
starts, and it switches when that count ends. A forced span whose sf was low
spends the one cycle from edge k+1 to edge k+2 in WAIT, with WTR in its APS
register. No port shows that cycle, because ``tx_x_valid`` is low from edge
k+1 and no register can be read while the control domain is in reset. After
the reset both ports stay disabled until software enables them, with both
spans switched (``PSM_STATUS`` 0x335 with span e forced), or 0x134 until a
running hold-off of span w ends. Each span then leaves through WAIT when its
reader aligns, with the WTR that
``WTR`` holds at that edge (the reset value of 256 ticks unless it has been
written). The force is not restored.

Decisions
---------

The following had to be decided while the rules were written.

- The far port takes the protection variant and the facing port keeps its
  own, as given in `Spans and variants`_. Had both ports taken the protection
  variant, one wrapped word of port e would have to serve both an east
  failure, where it is what port w loops, and a west failure, where it loops
  port w's selection. With four lanes a cycle these two needs meet on the same
  slot entries.
- Each span has its own machine, and the two machines meet only in the
  variant rule. The message model therefore holds one span.
- A received APS is ignored while the local signal fail is set, so a received
  SF never cuts a hold-off short. With the span's receive direction failed the
  mirror is stale, and the hold-off then ends as set.
- A switched span skips the hold-off when signal fail returns in WAIT or
  REMOTE, because it has nothing to wait for.
- An unswitched span switches on a received WTR as well as on SF, because
  the SF before it can be overwritten in the mirror.
- The end of the WTR unswitches only on a trusted NR. On WTR, SF or no
  trusted APS it moves to REMOTE.
- The switched bit and the source node of a received APS are not acted on. A
  REMOTE span that waited for the neighbour's switched bit to clear would wait
  forever when both ends are REMOTE.
- The guard time is two ticks, at least 65 cycles. A received APS reaches the
  mirror about 33 cycles after the start of the calendar that carries it at
  most (one calendar of 14.4 cycles, two handshake rounds of about 9 cycles,
  and the decode register), so the guard leaves about two calendars of margin.
  This is the timing assumption of the message model.
- The 8-cycle wrap latency assumes at most one unpaced cycle in a row, which
  holds for every pacer ratio of at least 1/2, and so for 25/36.
- A forced span sends SF, and no request code of its own, so that a
  neighbour that knows only NR, WTR and SF switches on it.
- The force skips the hold-off. The hold-off rides out a short signal fail,
  and a switch ordered from software has nothing to ride out.
- The force has no priority and no lockout, because it is a signal fail
  ordered from software. A force while the node's other span is switched
  cuts the node off, and a force while another span of the ring is switched
  splits the ring, as a second failure would. Software must read the
  switched bits of ``PSM_STATUS``, and the neighbours' state as its
  management plane knows it, before it forces a span.
- The force enters the machine where sf does, so the span leaves it through
  WAIT and the WTR as after a signal fail. A force cleared while sf is set
  therefore needs no rule of its own.
- The receive guard treats the force as sf. The span is switched whatever it
  receives, and after the release the exchange model's timing assumption
  holds as after a restored direction.
- ``PSM_STATUS`` keeps its release 1.0 layout. Its ``sf_x`` bits show the
  readers alone, so software can tell a forced span from a failed one.
- The force is a control register bit like ``enable_x``, so a control reset
  clears both. The span stays switched on the disabled port's signal fail,
  and one cycle in WAIT inside the reset is accepted because no port or
  register shows it.

Model checking
--------------

The exchange and the pipeline are model-checked in Murphi with Rumur. The
models are ``model/psm/aps_exchange.m`` and ``model/psm/psm_pipeline.m``.
``make model`` generates each verifier with ``rumur --threads 4
--deadlock-detection off``, compiles it with ``cc -O2 -mcx16 -pthread``, runs
it under a five-minute limit, and fails unless it prints ``No error found``.
Logs are written to build/model/. Rumur is the Debian package ``rumur``.
Deadlock detection is off because the liveness property and the stuck-switch
invariant below cover it, and a quiet settled state legitimately has no rule
enabled.

=============  ===============================  ========  ===========  ======
model          contents                         states    rules fired  time
=============  ===============================  ========  ===========  ======
aps_exchange   two nodes at one span            12,320    69,472       0.09 s
psm_pipeline   one node, span e and port w      593,458   60,687,026   35 s
=============  ===============================  ========  ===========  ======

Times are wall-clock times of the verifier with four threads. Release 1.0's
models, without the force, had 5,352 and 244,684 states.

**aps_exchange.** Each direction of the span fails and is restored at any
time, a restore either clears the mirror (the reader hunts) or leaves it
stale, and either node may take a core reset. Either node's force is set or
cleared at any time, and a core reset keeps it. Each delivery copies the
sender's present APS into the receiver's mirror, after any delay, so values
are lost and repeated as in the real mirror. Hold-off and WTR expire at any
time, which covers every setting including zero. The guard expires only after
a delivery since the restore or since the force cleared, which is the timing
assumption above. A rule "failures stop" ends all failures, restores and
force changes for the liveness check. Fields
that mean nothing (a mirror before its first APS) are undefined. The checks:

=====================================  ==============================================
check                                  meaning
=====================================  ==============================================
unexpected request                     a trusted APS arrives in a state whose table
                                       does not list it (data)
unswitched on a stale mirror           a span unswitches on a mirror not renewed
                                       since its direction was restored (data)
state changes again on the same        every move is final for its inputs, so no
inputs                                 variant is switched for a single cycle (order)
switch oscillates                      a node changes its switch more than three
                                       times after the last failure or restore
failed span switched at both ends      once settled, a failed direction has both ends
                                       switched (ownership)
forced span switched at both ends      once settled, a forced span has both ends
                                       switched (ownership)
forced span never in hold-off          a forced span is in SIGNAL_FAIL after every
                                       step
span ends agree                        once settled, both ends are switched or both
                                       are not (ownership)
no span stuck switched                 once settled with both directions up, no
                                       force and no WTR running, both ends are IDLE
                                       (deadlock)
span returns to normal once failures   from every state after failures stop with no
stop                                   force set, both ends can reach IDLE (liveness,
                                       deadlock)
=====================================  ==============================================

Settled means that no span is in HOLDOFF and that each direction that is up
and whose receiving node is not forced has delivered the sender's present
APS since its restore, with the guard run out. Covers show that the corner
cases are reached: both ends in WTR, SF received in WAIT, a hold-off while the
far end is in SIGNAL_FAIL, a stale mirror after a restore, both directions
failed, REMOTE held by a neighbour in WAIT, both ends forced, a forced span
with its direction failed, a forced span with the far end in WAIT, and a
forced span that the far end trusts in REMOTE. The bound of three switch changes is the least that holds.
With two, the checker shows a node whose WTR ends on an NR that the neighbour
sent before its own failure, which then switches on the late SF and
unswitches on the NR after it.

Left out of the exchange model: timer values (timers expire at any time),
the second span of each node (it shares no state with the first), rings of
more than two nodes, ``steer`` (it changes only the variant), and corrupted
overhead bytes (a corrupted request reads as NR, and BIP-8 signal fail is the
receive unit's concern). A control reset is not a rule of its own. It is the
force clearing, followed by both directions failing as the port is disabled,
and the model reaches that order through its separate rules.

**psm_pipeline.** One rule firing is one clk_core edge. Each cycle the model
chooses the next sf value, the next force value, the trusted received request (unknown, NR, WTR or
SF), whether the running timer has its last tick, ``steer``, and the pace bit
of the next cycle, with no two unpaced cycles in a row. The hold-off is zero
or not, chosen at the start, and a core reset can come at any edge and keeps
the force. The registers follow the wrap latency table: sf and force
registers, PSM state, variant
register, hold count and loopback gate enable register, map address
register, map RAM output, registered map entry, the loopback mirror (loaded
only at a gated edge), splice output and transmit register, with the calendar
position 0 to 9. Normal map words hold no loopback entry, and wrapped and
steered words select loopback. The checks:

=====================================  ==============================================
check                                  meaning
=====================================  ==============================================
first wrapped block later than 8       with hold-off zero and sf held, or with any
cycles, no wrapped block within 8      hold-off and the force held, the first looped
cycles                                 block reaches the transmit register by edge 8
                                       (covers show edges 6 and 7 both occur, for
                                       the force with a hold-off too)
forced span not switched at the next   every edge that sees the force moves the span
edge                                   to SIGNAL_FAIL
looped block from a mirror not         the splice selects a loopback lane only when
loaded with its map entry              the mirror was clocked at the same edge as
                                       its map entry (gate open, no stale block)
gate closes only after the last        while the gate enable register is low, map
wrapped word has passed                address and RAM hold no paced protection word
transmit out of order                  each valid transmitted cycle is one calendar
                                       position after the previous one
=====================================  ==============================================

Left out of the pipeline model: port e's pipeline and span w's PSM (the ports
are mirror images and port w's variant depends only on span e), the
calendar A and B select (it changes the base address, never the variant), map
writes, the block data (only position and variant are carried), the other
port's splice gate (it must be open while this port's loopback gate is open,
which the port control provides), and pacer ratios below 1/2.

Counterexamples and rule changes
--------------------------------

The rules were first written as: switch on a local signal fail after the
hold-off or on a received SF, run the WTR when the local signal fail clears
and unswitch at its end unless SF is received, and hold a span switched by a
received SF while the neighbour sends SF or WTR. Each change below was made
after the exchange model found the counterexample. The traces are the
shortest that the checker printed with one thread.

===  ========================================  ==============================  ==============================
id   checker output                            trace                           rule changed
===  ========================================  ==============================  ==============================
X1   ``Assertion failed: ... unexpected        Node 0's receive fails, it      An unswitched span switches on
     request``                                 switches and sends SF, its      WTR as well as on SF.
                                               receive recovers and it sends
                                               WTR before the SF was
                                               delivered. Node 1 receives WTR
                                               in IDLE and would stay
                                               unswitched for the whole WTR.
X2   ``Assertion failed: ... unswitched on a   Node 0 fails, switches and      The end of the WTR unswitches
     stale mirror``                            recovers, and its WTR ends      only on a received NR, and
                                               before any APS has arrived      otherwise moves to REMOTE.
                                               since the recovery. It
                                               unswitches on no information.
X3   ``Assertion failed: ... state changes     Both directions fail and        As X2: a WTR received at the
     again on the same inputs``                recover, both ends are in       end of the WTR leads to REMOTE,
                                               WAIT. With X2 first fixed as    never to IDLE.
                                               "unswitch unless SF or no
                                               APS", node 0's WTR ends on
                                               the neighbour's WTR, it
                                               unswitches and switches again
                                               one cycle later.
X4   ``Assertion failed: ... unswitched on a   Node 0 holds NR in its mirror,  Received APS is ignored while
     stale mirror``                            its receive fails and recovers  sf is set and for two ticks
                                               without a hunt, and its WTR     after it clears (receive guard).
                                               ends on the NR from before the
                                               failure.
===  ========================================  ==============================  ==============================

With the guard in place, the original rule that a received SF ends the
hold-off never fires, because the guard masks the mirror whenever sf is set.
It was removed. The pipeline model found no fault in the plan. It showed that
a hold of two cycles is the least that passes, so the planned three leave one
cycle, and that the first wrapped block leaves at edge 6 or 7, so one added
stage still fits in 8 cycles.

The forced switch of release 1.1 was checked with the rules as written above,
and neither model found a counterexample, so no rule changed and no scenario
comes from a trace. Three things had to be decided to model it. The guard
after a force must outlast one delivery, as after a restore. The first
calendar that starts after the clear reaches the mirror at most about 48
cycles later (14.4 and 33), inside the guard's 65. A forced node's own
receive direction is left out of "settled", because its guard runs for as
long as the force. A core reset keeps the force, since CONTROL is in the
other domain.

Checks seen to fail
-------------------

Each check was made to fail once on a deliberately wrong rule, in a copy of
the model under build/. X1 to X4 above are the failures of the unexpected
request, stale mirror and same-inputs checks.

=============  ==============================================  ====================================================
model          wrong rule                                      checker output
=============  ==============================================  ====================================================
aps_exchange   an unswitched span ignores received requests    ``invariant "failed span switched at both ends"
                                                               failed``
aps_exchange   a span in SIGNAL_FAIL sends NR                  ``invariant "failed span switched at both ends"
                                                               failed``
aps_exchange   an unswitched span switches on SF only, every   ``invariant "span ends agree" failed``
               request expected
aps_exchange   REMOTE unswitches only on NR with the           ``invariant "no span stuck switched" failed``
               switched bit clear
aps_exchange   as above, with that invariant removed           ``liveness property "span returns to normal once
                                                               failures stop" violated``
aps_exchange   at most two switch changes                      ``Assertion failed: ... switch oscillates``
psm_pipeline   gate held one cycle after the variant ends      ``invariant "gate closes only after the last
                                                               wrapped word has passed" failed``
psm_pipeline   as above, with that invariant removed           ``Assertion failed: ... looped block from a mirror
                                                               not loaded with its map entry``
psm_pipeline   hold-off zero spends a cycle in HOLDOFF and     ``Assertion failed: ... no wrapped block within 8
               the variant follows the state register          cycles``
psm_pipeline   hold-off zero spends a cycle in HOLDOFF         ``cover "first wrapped block leaves at edge 6"
                                                               not hit``
psm_pipeline   the calendar position advances in every cycle   ``Assertion failed: ... transmit out of order``
aps_exchange   the force waits for the hold-off as sf does     ``invariant "forced span never in hold-off" failed``
aps_exchange   the guard ignores the force                     ``Assertion failed: ... unexpected request``
aps_exchange   a forced span sends NR                          ``invariant "forced span switched at both ends"
                                                               failed``
aps_exchange   a cleared force unswitches at once              ``Assertion failed: ... unswitched on a stale
                                                               mirror``
psm_pipeline   the force waits for the hold-off as sf does     ``Assertion failed: ... forced span not switched at
                                                               the next edge``
psm_pipeline   as above, with that assertion removed           ``Assertion failed: ... no wrapped block within 8
                                                               cycles``
=============  ==============================================  ====================================================

Testbench scenarios
-------------------

Each counterexample and each main case becomes a scenario of the block-level
testbench. Unless a scenario says otherwise, ``CONTROL.node_id`` is 3, both
ports are enabled and aligned, ``HOLDOFF`` is 0, ``WTR`` is 2 ticks, both
spans are back in IDLE after the initial revert, and the neighbours send NR
with the switched bit clear (east neighbour node 5, west neighbour node 7).
APS words are ``rx_x_oh[23:8]`` and ``tx_x_oh[23:8]``:

==========  =========  ==========  ==========  ==========
request     switched   node 3      node 5      node 7
==========  =========  ==========  ==========  ==========
NR          0          0x0003      0x0005      0x0007
NR          1          0x0103      0x0105      0x0107
WTR         1          0x0163      0x0165      0x0167
SF          1          0x01b3      0x01b5      0x01b7
==========  =========  ==========  ==========  ==========

``PSM_STATUS`` values are bits 9:0. Where a scenario gives the edge of a
state change, that edge applies to ``PSM_STATUS`` and ``APS_TX``. A
transmitted APS (tx oh) is checked in every calendar from the second calendar
start after the state change. Wrap latency is measured from the first edge at
which ``PORT_STATUS.sf`` of the failed port is set, or for a force from its
edge 0 below, and must be 8 cycles or less. With ``WTR`` at 2 ticks a span
that leaves WAIT usually spends one cycle in REMOTE first (see `Timing`_).
``PSM_STATUS`` and ``APS_TX`` can show that cycle (0x104 and 0x0103 for span
e), and tx oh carries it when a calendar starts at the next edge. A scenario
that expects WAIT and then the revert accepts that cycle.

==================  ==========  ===============================================  ==================================================
scenario            run         stimulus                                         expected
==================  ==========  ===============================================  ==================================================
reset_revert        oam         core reset, then enable both ports, rx oh NR     both spans switched (``PSM_STATUS`` 0x335 while
                                                                                 both sf are set), tx oh 0x01b3, then 0x0163 after
                                                                                 alignment, then 0x0003 and ``PSM_STATUS`` 0 within
                                                                                 129 cycles of the WAIT entry
los_east            wrap_east   assert ``rx_e_los`` and hold it, rx_e oh 0x0005  ``PSM_STATUS`` 0x114, tx_e oh 0x01b3, looped blocks
                                                                                 on tx_w within 8 cycles, tx_e unchanged
los_east_restore    wrap_east   after los_east, release ``rx_e_los``             0x144 from the edge after sf falls with tx_e oh
                                                                                 0x0163, then 0 at 65 to 129 cycles after the WAIT
                                                                                 entry with tx_e oh 0x0003, no looped block later
                                                                                 than 4 cycles after that
remote_sf_east      wrap_east   no los, rx_e oh 0x01b5, then 0x0165, then        0x104 and tx_e oh 0x0103 from the SF on, looped
                                0x0105                                           blocks on tx_w, held through WTR, then 0 at the
                                                                                 second edge after ``APS_RX`` shows the NR with
                                                                                 tx_e oh 0x0003
lost_sf             oam         rx_e oh from 0x0005 straight to 0x0165, then     switched on WTR: 0x104, tx_e oh 0x0103, then 0 on
                                0x0005                                           the NR (X1)
wtr_zero_guard      oam         ``WTR`` = 0, ``rx_e_los`` for 200 cycles,        0x104 for at least 65 cycles after sf falls with
                                rx_e oh 0x0005                                   tx_e oh 0x0103, then 0 (X2)
stale_mirror        oam         ``WTR`` = 1, rx_e oh 0x0005, stop clk_rx_e for   ``switched_e`` never clears and tx_w keeps looping,
                                500 cycles, restart with rx_e oh 0x01b5, then    tx_e oh 0x01b3, then 0x0163 for at most 64 cycles,
                                0x0105 after 300 cycles                          then 0x0103, then 0 on the NR (X4)
both_wtr_east       wrap_east   ``rx_e_los`` with rx_e oh 0x01b5, release los    0x144, then 0x104 with tx_e oh 0x0103 at the end of
                                and send 0x0165 until 400 cycles later, then     the WTR, no cycle on tx_w without looping while
                                0x0105                                           0x0165 is received, then 0 on the NR (X3)
sf_during_wtr       oam         ``HOLDOFF`` = 2, ``rx_e_los`` until switched,    on the second los, 0x114 at the edge after sf with
                                release, reassert during WAIT                    tx_e oh 0x01b3, without a new hold-off
holdoff_hit         oam         ``HOLDOFF`` = 4, ``rx_e_los`` pulse of 100       0x010 during the pulse, never switched, tx_e oh
                                cycles, later held                               0x0003, on the held los 0x114 at 193 to 256 cycles
                                                                                 after edge 1
holdoff_ignores_sf  oam         ``HOLDOFF`` = 4, assert ``rx_e_los``, 20 cycles  0x010 until the hold-off ends as in holdoff_hit,
                                later rx_e oh 0x01b5                             no earlier switch
los_west            wrap_west   assert ``rx_w_los``, rx_w oh 0x0007              0x221, tx_w oh 0x01b3, looped blocks on tx_e
                                                                                 within 8 cycles, then as los_east_restore
remote_sf_west      wrap_west   rx_w oh 0x01b7, then 0x0107                      0x201, tx_w oh 0x0103, then 0
both_spans          wrap_east   assert both los pins, release ``rx_e_los``       0x335 and both tx oh 0x01b3, after the east WTR
                                                                                 0x221 with variant_e still 1
steer_east          steer       ``CONTROL.steer`` = 1, ``rx_e_los``, clear and   0x118 with the steered calendar on tx_w, 0x114 at
                                set ``steer`` while switched                     once when cleared, no cycle without looping
==================  ==========  ===============================================  ==================================================

The forced switch scenarios run in ``test=forced_switch``. CONTROL is written
with ``axi_wstrb`` 0x3 unless a scenario gives the strobes, so 0x033 is both
ports enabled at node 3, 0x133 adds ``force_e`` and 0x333 both forces. Edge 0
of a force is the clk_cfg edge at which CONTROL takes the write that sets it,
one clk_cfg cycle after the later of the write address and write data
handshakes, and the edges after it are clk_core edges (see `Timing`_). The
first wrapped block of a force leaves at edge 6 or 7, and a wrap latency
above 8 fails the scenario.

====================  ==============================================  ====================================================
scenario              stimulus                                        expected
====================  ==============================================  ====================================================
force_east            ``HOLDOFF`` = 4, CONTROL 0x133, rx_e oh 0x0005  0x104 from edge 1 with tx_e oh 0x01b3, looped blocks
                                                                      on tx_w from edge 6 or 7, tx_e unchanged, CONTROL
                                                                      reads 0x133
force_east_release    after force_east, rx_e oh 0x0105, then CONTROL  0x144 from the edge after the write with tx_e oh
                      0x033                                           0x0163, then 0 at 65 to 129 cycles after the WAIT
                                                                      entry with tx_e oh 0x0003, no looped block later
                                                                      than 4 cycles after that
force_in_holdoff      ``HOLDOFF`` = 4, ``rx_e_los``, 20 cycles later  0x010, then 0x114 from edge 1 with tx_e oh 0x01b3,
                      CONTROL 0x133                                   looped blocks on tx_w from edge 6 or 7
force_in_wait         ``rx_e_los`` until switched, release, CONTROL   0x144, then 0x104 from edge 1 of the first write
                      0x133 during WAIT, CONTROL 0x033 300 cycles     with tx_e oh 0x01b3, then 0x144 again for a whole
                      later                                           WTR (at least 65 cycles) with tx_e oh 0x0163, then
                                                                      0
force_in_remote       rx_e oh 0x01b5, CONTROL 0x133, rx_e oh 0x0105,  0x104 with tx_e oh 0x0103, then tx_e oh 0x01b3 with
                      CONTROL 0x033                                   0x104 unchanged, then 0x144 and tx_e oh 0x0163
                                                                      after the clear, then 0 on the NR
force_other_remote    rx_w oh 0x01b7, CONTROL 0x133, CONTROL 0x033    0x201 with tx_w oh 0x0103 and looped blocks on
                      300 cycles later, then rx_w oh 0x0107           tx_e, then 0x305 from edge 1 with tx_e oh 0x01b3,
                                                                      looped blocks on tx_w from edge 6 or 7, both ports
                                                                      loop, idle where a looped entry meets a loopback
                                                                      entry, then 0x345 after the clear with tx_e oh
                                                                      0x0163, 0x201 after the WTR with tx_e oh 0x0003,
                                                                      then 0 on the NR
force_clear_sf        ``HOLDOFF`` = 4, CONTROL 0x133, ``rx_e_los``,   0x104, 0x114 while los is held, tx_e oh 0x01b3
                      CONTROL 0x033, release ``rx_e_los``             throughout, no HOLDOFF state, then 0x144 from the
                                                                      edge after sf falls, then 0
sf_clear_forced       ``rx_e_los``, CONTROL 0x133, release            0x114, then 0x104 with tx_e oh 0x01b3 until the
                      ``rx_e_los``, 300 cycles later CONTROL 0x033    force clears, then 0x144 and 0x0163, then 0
force_both            CONTROL 0x333, then 0x033                       0x305, both tx oh 0x01b3, both ports loop, idle
                                                                      where a looped entry meets a loopback entry, then
                                                                      both spans revert as in force_east_release
force_guard           ``WTR`` = 0, rx_e oh 0x0005, CONTROL 0x133,     0x104 from the edge after the clear for at least 65
                      then CONTROL 0x033                              cycles with tx_e oh 0x0103, then 0 at 66 to 129
                                                                      cycles after the clear with tx_e oh 0x0003
force_short_wtr_zero  ``WTR`` = 0, rx_e oh 0x0005, CONTROL 0x133      tx_e oh never 0x01b3 (0x0003, 0x0103 while
                      taken at the edge at which ``tx_e_cal_start``   switched, then 0x0003), 0x104 from edge 1, then 0
                      rises or the edge after, and CONTROL 0x033      at 66 to 129 cycles after the clear, looped blocks
                      back to back, taken at most 10 cycles later     on tx_w from edge 6 or 7 and none later than 4
                                                                      cycles after the revert
force_disabled        CONTROL 0x133, CONTROL 0x132, CONTROL 0x032,    0x104, then 0x114 while port e is disabled and after
                      300 cycles later CONTROL 0x033                  the force clears, then 0x144 after port e has
                                                                      aligned, then 0
force_strobes         CONTROL data 0x100 with wstrb 0x2, data 0x037   CONTROL reads 0x133 and 0x104, then 0x137 and 0x108
                      with wstrb 0x1, data 0x033 with wstrb 0xf       (steered, force kept), then 0x033 and 0x144 (force
                                                                      cleared by the full write)
force_cfg_reset       ``HOLDOFF`` = 4, CONTROL 0x133, ``rx_w_los``,   no AXI transfer from edge R+2, the CONTROL read
                      20 cycles later ``rst_cfg_n`` low for 20        OKAY with 0, ``PSM_STATUS`` 0x134 after the reset
                      clk_cfg cycles in mid-traffic, a read of        while span w's hold-off keeps counting, 0x335 from
                      CONTROL offered in the first clk_cfg cycle      193 to 256 cycles after its edge 1, tx_e and tx_w
                      after the reset ends, then after 0x335          valid low until enabled, both spans in WAIT after
                      release ``rx_w_los``, ``WTR`` = 2 and CONTROL   alignment (0x3c5), then 0
                      0x033
force_core_reset      ``HOLDOFF`` = 4, CONTROL 0x133, ``rst_core_n``  the read OKAY with 0x134, which holds from edge Q+2
                      low for 20 cycles in mid-traffic, a read of     while both readers hunt and span w's hold-off runs
                      ``PSM_STATUS`` offered in the first clk_cfg     (span e switched without a hold-off), tx_e oh
                      cycle after the reset ends                      0x01b3 from the first calendar, then 0x104 once
                                                                      both have aligned, held until CONTROL 0x033. Span
                                                                      w switches in between only if its hold-off ends
                                                                      before its reader aligns.
wait_core_reset       ``HOLDOFF`` = 4, ``WTR`` = 64, CONTROL 0x133,   0x144, then 0x164 in span w's hold-off; the read
                      then 0x033 (span e in WAIT), ``rx_w_los``, 170  OKAY with 0x030 (both spans in a new hold-off from
                      cycles later ``rst_core_n`` low for 20 cycles   edge Q+2, neither switched, both readers hunting),
                      with ``rx_w_los`` released in it, a read of     tx_e and tx_w oh 0x0003 from the first calendar, no
                      ``PSM_STATUS`` offered in the first clk_cfg     looped block, then 0 once both have aligned, before
                      cycle after the reset ends                      either hold-off ends. A span that kept its WAIT
                                                                      or its running hold-off through the reset would
                                                                      switch.
====================  ==============================================  ====================================================
