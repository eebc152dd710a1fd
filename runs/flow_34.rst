Run 34: the bench with wait_core_reset signed off
=================================================

Commit ``58b0ef5`` adds the scenario wait_core_reset to ``test=forced_switch``
(the Protection chapter's testbench scenarios), and ``ef6fd13`` moves the
core reset and the ``PSM_STATUS`` read at edge Q+2, which it shares with
force_core_reset, into two tasks. The RTL, constraints, scripts and sign-off
configuration are those of release 1.2 (``93fad5f``); only the bench
differs.

Command
-------

Run 34, from a clean checkout of ``ef6fd13`` with an empty build folder::

    make signoff FLOW_THREADS=6 BACKEND_THREADS=6 SIGNOFF_CORES=6

It started at 09:42 and ended at 11:55 (2 h 12 min) and exited 0. It built
the design from RTL to GDS and views, passed every project step, ran the
sign-off and the netlist wrap latency.

Result
------

- ``signoff run signoff/oxheart_rpe.toml`` ended ``SIGNOFF PASS
  oxheart_rpe: 29 passed`` (lock and record included), in the func and
  shift modes at SS, TT and FF.
- ``bench`` passed its 17 items: the 12 runs on the RTL, among them
  ``test=forced_switch`` with wait_core_reset. ``gatesim`` passed its 24
  items: the 12 runs on the synthesized and on the final netlist, each from
  the starts seed1, seed2, seed3 and ones. In each of the eight
  ``test=forced_switch`` logs on the two netlists, wait_core_reset printed
  ``readers aligned at edges Q+117 and Q+119`` and the log no error, as on
  the RTL.
- The netlist wrap latency is 7 cycles, within 8.
- The sign-off figures line equals run 33's word for word (setup +15.85 ps
  at SS, hold +4.58 ps at FF, power 122.44 mW, 46,539 timed endpoints, 766
  excepted), as do coverage (98.7% of lines, 96.2% of branches) and mutants
  (93.3% of 30, 95.0% of 20 in control, the same three survivors).
- The MD5 prefixes of ``1_synth.v`` (``c6f99b13``), ``6_final.odb``
  (``dd6d7575``), ``6_final.def`` (``8e67d50d``) and ``6_final.v``
  (``0c66444c``) equal run 33's, so the layout is release 1.2's and
  ``layout_32.png`` still draws it. The trunk report equals
  ``trunk_report_32.rst`` below its generated header.

``flow_34_verdict.txt`` holds the verdict lines and the wrap latency table.

The fault the scenario catches
------------------------------

``rtl/rpe_psm_span.sv`` with ``state <= IDLE`` in its reset branch replaced
by an empty statement passed every test before the scenario. With it,
``test=forced_switch`` fails at clk_core 0.888889 ns and at 0.8 ns on the
RTL: ``PSM_STATUS taken at edge Q+2 answered 0 with 134, expected 030``,
then SF on tx_e and looped blocks on tx_w, which the scoreboard rejects.
Span e kept WAIT through the reset and went to SIGNAL_FAIL without a
hold-off, and span w's hold-off count ran on from where the reset found it.
The bench's own guard, which fails the run if the core reset comes after
span w's hold-off could have ended, was seen to fail once with the reset
moved to 200 cycles after the loss of signal. Neither faulty copy was
committed. The fault was not run on a netlist.
