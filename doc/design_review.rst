Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it and recomputing its budgets, and every fault that
was shown is listed below with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Loopback took the other port's splice output, two or three clk_core
       cycles away, while the calendar advances only in paced cycles. With a
       three-cycle path under 25/36 pacing, 3 looped words in every 36 cycles
       were lost and 3 slots carried a bubble. Any constant shift S grows to
       2S over the two wrapping nodes, so the far node drops the wrong
       client.
     - high
     - Zero-shift loopback. loopback_x mirrors the other port's splice
       inputs at the same edge and repeats its selection for the same
       position (Loopback in the plan).
     - ``test=wrap_east``, ``test=wrap_west``, ``test=steer``
   * - R2
     - A free-running port at +100 ppm slips a whole calendar every 64 to
       128 us. With the OAM monitor behind the buffer, every slip also cost
       a BIP-8 error and could lose the APS block, so signal degrade built
       up.
     - high
     - The OAM monitor moved ahead of the buffer on clk_rx_x, and APS and
       counts cross by handshake. The slip is a counted event of a
       free-running ring, and the frequency-synchronized ring is the service
       case.
     - ``test=slip_fast``, ``test=slip_slow``
   * - R3
     - Add words carried no position. After one empty add slot (the first
       calendar after reset, or a fabric stall), every later word moved by
       one add slot, and client X went out in client Y's slots for good.
     - high
     - ``add_x_position`` travels with each word. The head is consumed only
       in its position's paced cycle and waits for it to come round (see
       S2). Only positions 10 to 15 are discarded and counted.
     - ``test=add_drop``, ``test=resets``
   * - R4
     - A slip moved the Gray read pointer by 10 entries at once (60 to 70
       changes four bits), so the writer's synchronizer could capture any
       value from 56 to 71 and see a false full buffer.
     - medium
     - The crossing copy of the read pointer steps one entry per clk_core
       cycle until it reaches the reader's pointer.
     - ``test=slip_fast``, ``test=slip_slow``
   * - R5
     - A stopped receive clock never raised signal fail. Loss of signal was
       sampled on the stopped clock, and with no reads no alignment check
       failed.
     - high
     - ``rx_x_los`` is synchronized from the pin into clk_core, and an
       activity monitor raises signal fail after 32 clk_core cycles without
       write-pointer movement.
     - ``test=stopped_clock``
   * - R6
     - A register read of receive status with clk_rx stopped waited for
       ever on its handshake, and AXI4-Lite has no time-out.
     - medium
     - Receive status is mirrored into clk_core continuously, and register
       reads use the mirror.
     - ``test=stopped_clock``, ``test=resets``
   * - R7
     - On restore the loopback gate closed one edge after the PSM while
       wrapped map words were in flight for two more edges, so stale looped
       blocks were repeated. Disabling a port during the other port's wrap
       froze the add head that the loopback used.
     - medium
     - The loopback enable is held for three cycles after the wrapped or
       steered variant ends, and splice_x stays clocked while the other
       port's loopback gate is open.
     - ``test=wrap_east``, ``test=wrap_west``, ``test=port_disable``
   * - R8
     - Disabling a port closed its gates with ``tx_x_valid``,
       ``drop_x_valid`` and ``add_x_ready`` frozen, often high, so the PCS
       and the fabric took one word again and again.
     - medium
     - A disable first clears the valid and ready output registers and lets
       the pipeline drain, and the gates close after that.
     - ``test=port_disable``
   * - R9
     - A ready output with a synchronous reset stayed high in the cycle in
       which its reset asserted, so the fabric counted a transfer that the
       skid then lost.
     - medium
     - Every valid and ready output is gated by its domain's synchronized
       reset.
     - ``test=resets``
   * - R10
     - With the divider as a balanced clk_core sink, clk_cfg insertion came
       to about 270 + 75 + 40 + 90 = 475 ps against the 420 ps target.
     - high
     - The divider is clocked from a tap at the trunk root beside the
       clk_core pin, and the clk_cfg tree is balanced to the clk_core leaves.
     - trunk report
   * - R11
     - ``axi_phase`` is a clk_core output under the 710 ps AXI budget, which
       leaves 888.9 - 710 - 27 = 152 ps inside the block. A register late in
       the skew window and a pin far from control gave about -47 ps.
     - medium
     - The pin stands beside clk_core and is driven from one register at the
       pin, clocked at or before the mean arrival.
     - signoff timing, placement check
   * - R12
     - The 15 um channel between the buffer macro columns had to hold about
       890 um2 of receive logic (71% utilization) and the hold buffers on
       the macro inputs, which need 50 ps of hold at every corner.
     - medium
     - The channel is sized from the receive area at 46% (24 um). Add skid
       and drop move to the north edge above the macro columns, and the
       macro clock pins are placed early in the skew window.
     - placement check, signoff timing
   * - R13
     - The requirements share the IR limit between the levels of a
       hierarchy, and the chip holds six instances.
     - low
     - No split. The block is one flat level, and its 3% is measured from
       feed points that stand for the chip's grid at its bump pitch, at the
       SS corner where the targets are stated.
     - signoff ir
   * - S1
     - With every slot mapped, a calendar had no room for the OAM and APS
       blocks, and transmit gave the PCS no calendar start.
     - high
     - A section overhead word (BIP-8 and APS) and the calendar start are
       carried beside the 40 slots (``rx_x_oh``, ``tx_x_oh``,
       ``tx_x_cal_start``).
     - ``test=workload`` (40 of 40 slots carry traffic while APS and BIP-8
       run), ``test=oam``
   * - S2
     - An add word for the next calendar looked like a late word and was
       discarded.
     - high
     - The head is held until its position next comes round, and only
       positions 10 to 15 are discarded.
     - ``test=add_drop``
   * - S3
     - An asynchronous reset assertion in clk_core or clk_cfg reached the
       data inputs of logic that was still running (``add_x_ready`` into
       the fabric, the AXI slave's outputs) at any point in the cycle.
     - medium
     - Assertion is synchronized as well as release in those two domains,
       and the outputs are gated by the synchronized reset.
     - ``test=resets``
   * - S4
     - The fabric holds ``drop_x_ready`` low while a word waits. The ring
       cannot stall, and at 25 paced cycles in 36 a new word arrives while
       the first is still waiting, so the plan neither said which word was
       kept nor how long the fabric could wait without loss.
     - medium
     - The waiting word stays unchanged until it is taken. A word that
       arrives while the output is held is discarded and counted in
       ``ADD_DISCARDS``. The Interface chapter states that ready may stay
       low until the edge that offers the next word, which with every
       position dropping allows ready low only in the 11 cycles of 36 that
       bring no new word.
     - ``test=add_drop`` (ready low for 40 and 60 cycles, low in every
       cycle that brings no new word, and low for one edge that does)
   * - S5
     - Software writes the map of a disabled port through clk_cfg and reads
       it back before enabling the port. The read needs the sequencer's
       address register and the macro's read clock, which are both below
       the splice_x gate, and that gate is closed while the port is off and
       no loopback holds it open. The AXI4-Lite read then never completed,
       or returned the word of an earlier read.
     - medium
     - A pending map read is one of the enables of the splice_x gate. The
       sequencer issues the read after the gate has opened and returns the
       data after the gated clock has read the macro, within the bound
       that the Interface chapter gives for a read of a disabled port (12
       clk_core cycles at the reset ``PACE``). Note that a
       disabled port reports signal fail, so its gate stays closed only
       while the span's hold-off runs, and the test sets a hold-off to
       reach that state.
     - ``test=port_disable`` (the map of port e written and read back with
       the port off and its span held off; each read must complete with the
       word written, and within 14 clk_core cycles of its address handshake,
       two more than that bound at the reset ``PACE``)

Every bench run named above passes on the RTL and, in the sign-off's gate
level bench, on the final netlist. The checks for S4 and S5 were added after
whole sign-off run 1, and passed on the final netlist in whole sign-off run 2
(``runs/signoff_2.rst``, gatesim 24 of 24). On the routed block (whole
sign-off run 1, ``runs/signoff_1.rst``): the trunk report meets R10's target (clk_cfg
latest arrival 315.3 ps against 420 ps at SS, divider clocked from the trunk
root); R11's ``axi_phase`` meets output setup in the sign-off timing, and the
placement check finds the pin beside clk_core; R12's channel passes the
placement check, and hold passes at every corner (worst +2.0 ps), macro
inputs included; R13's ir check fails, 14.1% on VDD and 18.1% on VSS against
3%, worst at the east receive macros, and stands in the pending list.

Forced switch (release 1.1)
---------------------------

The forced switch of release 1.1 was reviewed in the same way, against the
requirements, the change, and the Protection and Interface chapters, by a
reviewer who had no part in the change and who worked cases through the
documents. The RTL stays as specified (fail is sf or force, the force skips
the hold-off, and the guard is reloaded while fail is set), and every fault
was fixed in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - force_east allowed 8 cycles from the first edge after CONTROL takes
       the write, which is edge 1, so a first wrapped block at edge 9
       would pass, and force_in_holdoff counted from "the write's edge", which
       can be read as the handshake. Both expected tx_e oh 0x01b3 from edge
       1, although the APS word reaches the wire only at the next calendar
       start, up to 15 cycles later, so a correct block would fail.
     - medium
     - Every forced switch scenario counts from edge 0, the clk_cfg edge at
       which CONTROL takes the write, one clk_cfg cycle after the later of
       the write address and write data handshakes. The first wrapped block
       leaves at edge 6 or 7, and a latency above 8 fails. Edges are given
       for ``PSM_STATUS`` and ``APS_TX`` only, and tx oh is checked from the
       second calendar start after the state change.
     - ``test=forced_switch`` (force_east, force_in_holdoff, force_in_wait,
       force_other_remote, force_short_wtr_zero, and the figure
       ``wrap_latency_cycles``)
   * - F2
     - Span w in REMOTE on the west neighbour's SF, then ``force_e``.
       Neither outcome table had the case. The force is taken, both ports
       go on the protection variant (0x305), and the node is cut off with
       its add and drop traffic lost. A force while another span of the
       ring is switched splits the ring, and nothing told software to check
       first.
     - medium
     - A row in both outcome tables, and a decision that the force has no
       priority or lockout, since it is a signal fail ordered from
       software. Software must read the switched bits of ``PSM_STATUS``, and
       the neighbours' state as its management plane knows it, before it
       forces a span.
     - ``test=forced_switch`` (force_other_remote, 0x305 with both ports
       looping)
   * - F3
     - ``HOLDOFF`` = 4, span w in its hold-off, then a control reset with
       span e forced. The documents gave ``PSM_STATUS`` 0x335 after the
       reset, but the running count is not reloaded from the reset value 0,
       so the status reads 0x134 until that count ends. After a core reset
       the other span was said to switch and revert, where with ``HOLDOFF``
       = 4 it switches only if its hold-off ends before its reader aligns.
     - low
     - The Reset section and both outcome tables say that after a control
       reset the other span switches at once from IDLE and from HOLDOFF
       when its running count ends, and after a core reset only if its
       hold-off ends before alignment (at once with ``HOLDOFF`` 0).
     - ``test=forced_switch`` (force_cfg_reset with span w's hold-off
       running through the reset, force_core_reset, and wait_core_reset
       with span e in WAIT and span w in its hold-off at the core reset,
       neither of which switches after it), and the reference
       model's tests ``test_control_reset_during_holdoff`` and
       ``test_core_reset_while_forced``
   * - F4
     - With ``WTR`` = 0 the Interface chapter gave 0x144 and ``APS_TX``
       0x0163 after the clear, where the span goes to REMOTE at the next
       edge (0x104, 0x0103) until the guard runs out. A force held for less
       than one calendar can then put no SF on the wire, so the neighbour
       never switches and this node stays wrapped alone until 66 to 129
       cycles after the clear. No document said so.
     - low
     - The interface row and the chapter's introduction give REMOTE and
       then IDLE on NR. The short force is a row in both outcome tables,
       which note that a signal fail as short with ``HOLDOFF`` 0 does the
       same in release 1.0.
     - ``test=forced_switch`` (force_guard, force_short_wtr_zero), and the
       reference model's test ``test_short_force_wtr_zero``
   * - F5
     - force_cfg_reset and force_core_reset asked for "an access in the
       first clk_cfg cycle after the reset ends" without naming the access
       or its response, so the bench had nothing to check there.
     - low
     - force_cfg_reset reads CONTROL in that cycle, before the write of
       0x033, and expects OKAY with 0. force_core_reset reads
       ``PSM_STATUS`` and expects OKAY with 0x134, because span e is forced,
       span w's hold-off runs and both readers hunt.
     - ``test=forced_switch`` (force_cfg_reset, force_core_reset)

The scenarios named above are those of the Protection chapter's testbench
scenarios. ``test=forced_switch`` passes on the patched RTL and, in run 22's
sign-off, on the resynthesized and the ECO's final netlist from four starts
each, and each of its checks was seen to fail on a copy of the RTL with the
matching fault. The reference model's tests pass.
``test_control_reset_during_holdoff`` and ``test_short_force_wtr_zero`` were
each seen to fail on a copy of the model with the faulty rule, a running
hold-off ended by the reset value 0 of ``HOLDOFF`` and a guard that ignores
the force. From release 1.1 the runs
``test=slip_fast`` and ``test=slip_slow`` of R2 and R4 are the two halves of
``test=slip``. From release 1.2 the force is part of the RTL itself, and every
scenario above also runs at clk_core 0.8 ns with ``PACE`` at 25/40 (``make
bench-fast``). wait_core_reset came after release 1.2; it passed in run 34's
sign-off on the RTL and on the synthesized and final netlists from four
starts each, and its ``PSM_STATUS`` check at edge Q+2 was seen to fail on a
copy of the RTL whose span state is not set to IDLE in a core reset.
