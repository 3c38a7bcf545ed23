===========
Release 1.5
===========

Release 1.5 is release 1.4 with one fault of the retry sequencer mended at
the top. The partitions' RTL and both levels' flows are release 1.4's.

The fault
=========

``u_retry`` took any search result of its operation's level once the sweep
waited in its RESULT state, or in the cycle of the sweep's last report. A
sweep aborted after its final command had gone out ended without its
result, as the specification requires (Retry sequencer), but the partition
still searched the level's row for that final descriptor (Histogram and
valley search). Its result arrived after the sweep had ended, and nothing
recorded that it was still owed. The next sweep of the same level on the
channel took it whenever that sweep reached RESULT first, which a sweep of
few, short or failed frames does. It then wrote an offset from a valley
that it had not found.

On channel 2, with STEP 0x103 and level 4 of group 99 at offset 0, a sweep
of shifts 8 to 24 was aborted once its 17th command had gone out, and a
sweep of shift 7 alone, answered by a one-word frame, followed as soon as
the channel was idle. The one-shift sweep took the aborted sweep's result
(valley 17), wrote offset 1 and read RESULT2 ``8001011c``, where
``80000004`` (no valley, offset 0) was due.

The mend
========

``u_retry`` counts, for each channel, the final sweep descriptors issued
whose result has not yet arrived. The count rises when a sweep's final
command is taken by the partition and falls with every ``seq_res_valid``,
and the core reset clears it, as it clears the partition's searches.
Results come in request order, so a sweep takes a result only while the
count is 1, and the results owed to earlier, aborted sweeps arrive before
its own and are dropped. A sweep reaches RESULT only after its own final
command has gone out, so the count alone tells its result from an earlier
one. The count adds 16 flops to the top (2,532 at synthesis).

Tests
=====

The top-level bench ``tests/rlt_top_abort_tb.sv`` drives rlt_top through
the design bench's channel, decoder and register models and works out each
due result from the cells that the channel model reads. It is an extra
bench of rlt_top and rlt_top_eco. Each run was built with Verilator as
sign-off builds it and run from the project root with
``+period_ns=8.695``, on the RTL of 6f5fb0a (release 1.4) and of 38b2732.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - 6f5fb0a
     - 38b2732
   * - ``abort_final``
     - the case above on channel 2, then a full sweep of the level, which
       must still take its own result
     - FAIL: ``register 00a reads 8001011c, expected 80000004``,
       ``register cc7 reads 2c042a01, expected 2c042a00``
     - PASS; the full sweep reads ``8001011c`` and writes offset 1
   * - ``abort_step2``
     - the same on channel 3, level 7 of group 200, step 2, offset -20
     - FAIL: ``register 00b reads 80e700ef, expected 80ec0007``,
       ``register f91 reads e73107d2, expected ec3107d2``
     - PASS; the full sweep finds valley 14 and writes offset -25
   * - ``abort_result``
     - channel 1, level 2 of group 17, step 4: the abort lands after the
       sweep's last report, while it waits for its result
     - PASS
     - PASS

A STATUS poll takes about 50 core cycles at the register port, and the
aborted sweep's result arrives 34 cycles after the channel goes idle, so
the bench writes the next CMD a fixed 8 cycles after the aborted sweep's
last frame word, with the channel's read latency at 1. Each run then
checks that no overrun was flagged and that the one-shift sweep's frame
ended within 32 cycles (the search of one row) of the aborted sweep's
last frame, so a run that misses the hazard fails instead of passing. The
measured gap is 30 cycles in ``abort_final`` and ``abort_step2``.

``abort_result`` does not fail on 6f5fb0a. When the abort lands while the
sweep waits in RESULT, the channel is idle 26 cycles after the last frame
word and the late result arrives at 48, while the next CMD write lands at
68 at the earliest, since two register writes cannot land closer. No run
at the top's ports reaches this path of the fault. The run still shows
that a sweep aborted in RESULT drops its result.

The bench's CMD timing holds for the 8.695 ns period of its runs; at
another period, or with another latency in ``u_retry``, it fails on the
overrun or gap check. The due counts follow the channel model's read
rule, which is the model's and not the specification's.

The release run of 38b2732
==========================

``make signoff`` of 38b2732 ran from a fresh clone beside the locked
files, with an empty build folder, from 19:03 UTC on 2026-12-25, and
ended at 21:08 with exit status 2, since rlt_top_eco's sign-off failed.
The ``lock`` check passed in every sign-off (3 of 3 items).

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Result
   * - rlt_chan to GDS
     - 19:03 to 19:43
     - first detailed route 9,939 violations, clean; final +0.051 ns
       setup at slow, +0.053 ns hold at fast, as in release 1.4
   * - rlt_top to GDS
     - 19:43 to 20:27
     - 17 cells over capacity after repair (let through); first detailed
       route 12,626 violations, clean after 10 iterations; final
       +0.139 ns setup at slow, +0.036 ns hold at fast
   * - rlt_chan sign-off
     - 19:43 to 20:11
     - SIGNOFF PASS, +0.118/+0.074 ns, 15.91 mW, clock_skew_ns 0.393
   * - rlt_chan_eco sign-off
     - 20:15 to 20:44
     - SIGNOFF PASS, +0.055/+0.050 ns, 16.36 mW, clock_skew_ns 0.446
   * - rlt_top sign-off
     - 20:27 to 20:53
     - SIGNOFF PASS, +0.281/+0.060 ns, 79.55 mW, clock_skew_ns 0.724,
       port_skew_ns 0.496
   * - rlt_top_eco sign-off
     - 20:44 to 21:08
     - SIGNOFF FAIL on ``clocks`` alone: port_skew_ns 0.537 (at most
       0.5) at slow; +0.104/+0.051 ns, 82.08 mW, clock_skew_ns 0.797
   * - own checks, frozen
     - 20:27 to 20:36
     - passed; flat timing +0.099 ns setup at slow, +0.036 ns hold at
       fast
   * - own checks after the update
     - 20:43 to 20:51
     - passed; flat timing +0.055 ns, +0.050 ns

The partition's figures equal release 1.4's, since its RTL and flow are
unchanged.

The offset read gate's clock
============================

rlt_top_eco's failing item::

  port_skew/func/slow_1p08V_125C/clk_core: 0.53709 ns (at most 0.5), u_offs.rdata_q[63]_reg/CLK at 4.227, mean 3.69; 1 of 570 port registers over

The frozen top read 0.496 ns on the same register. The clock reading of
the frozen top (``make clock-reading``) places the 64 read registers
behind the first offset SRAM's read gate at 4.269 to 4.299 ns at slow,
0.3 ns after every other branch of the top's own registers::

  BRANCH u_offs.g_macro[0].u_read_gate.u_cell   64   4.269   4.283   4.299  0.030  ... gate at (419 53), CLK at 3.416, ... hung on clock_delay2 at 0.955
  BRANCH u_offs.g_macro[1].u_read_gate.u_cell   64   3.968   3.973   3.983  0.015  ... gate at (1236 53), CLK at 3.102, ... hung on clock_delay1 at 1.100

Both read gates hang on the delay chain beside the clock root, near the
die's east edge at y 1,650 um, and their spans of ``sg13g2_buf_8`` run
down the east side and west along the south edge to the gates: 13
buffers to the first gate at x 419 um and 11 to the second at x 1,236 um.
The tree stage had put the first gate 0.139 ns late on estimated wires
(``4_cts.branches.txt``), and routed it was 0.31 ns after the second.

The new stage ``1_taps`` (``eco/clock_taps.tcl``) of the top's update
ECO moves the first span's input from ``clock_delay2``'s output to
``clock_delay3``'s, one chain buffer earlier, and routes the two nets
again, between the ECO's two rounds, so that the second round extracts
and repairs the moved tree. Its first start stopped after routing, before
writing its database, on a command from a script that it had not read
(``check_supplies``); the script now reads it. It then ran in the release
run's clone at 91a22c8 from 21:15, with every earlier stage kept since
its inputs had not changed, and the ECO reached GDS at 21:27. The second
round changed 2 cells and routed 4 nets again, and the ECO's final timing
read +0.137 ns setup at slow and +0.051 ns hold at fast.

The first sign-off of the result failed on ``frozen`` alone, since
rlt_top_eco's ``[frozen]`` table keeps the clock tree::

  fail clock_tree: 1 changes: clock_tap_u_offs_g_macro_0__u_read_gate_u_cell_CLK_span0 (was sg13g2_buf_2 on clock_delay2.X at 3259.68 1648.08 MX, is sg13g2_buf_2 on clock_delay3.X at 3259.68 1648.08 MX)

It was stopped there. Commit 232eac6 lists that tap under ``except``
with its reason, and the sign-off ran again from 21:37 to 21:58.

.. list-table::
   :header-rows: 1

   * - rlt_top_eco
     - Release run (38b2732)
     - Clock-tap stage (232eac6)
   * - sign-off
     - SIGNOFF FAIL on ``clocks``
     - SIGNOFF PASS, 31 checks
   * - port_skew_ns at slow, at most 0.5
     - 0.537, ``u_offs.rdata_q[63]`` at 4.227 ns, mean 3.69 ns
     - 0.358, ``u_offs.rdata_q[63]`` at 4.074 ns, mean 3.716 ns
   * - clock_skew_ns, target at most 0.60
     - 0.797
     - 0.614 (missed)
   * - setup at slow, hold at fast
     - +0.104, +0.051 ns
     - +0.137, +0.051 ns
   * - workload power, target at most 80.2 mW
     - 82.08 mW
     - 82.08 mW (missed)
   * - eco_cell_share, at most 0.05
     - 0.0015
     - 0.0014
   * - flat timing after the update, setup and hold
     - +0.055, +0.050 ns
     - +0.055, +0.050 ns

The own checks after the update (banned cells, flat timing, level
figures, scan flush and the four-state reset check on the ECO netlists)
ran again on the result from 21:28 and passed.

Release bars
============

``signoff run --release`` ran in the clone on each configuration, with
its own output folder. rlt_top_eco's ran on the clock-tap stage's result
with 232eac6's ``[frozen]`` table.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time (UTC)
     - Result
   * - rlt_chan
     - 20:53 to 21:14
     - SIGNOFF FAIL on mutants alone, 25 of 30 (83.3%, at least 85) and
       16 of 20 by the design's own bench
   * - rlt_chan_eco
     - 20:53 to 21:14
     - SIGNOFF FAIL on mutants alone, as rlt_chan
   * - rlt_top
     - 21:24 to 21:51
     - SIGNOFF FAIL on ``levels`` alone (rlt_chan's release report says
       FAIL)
   * - rlt_top_eco
     - 21:39 to 22:02
     - SIGNOFF FAIL on ``levels`` alone (rlt_chan_eco's release report
       says FAIL)

The partition's survivors on the design's bench are those of release
1.4: 12, 13, 14, 19 and 25, and among the control mutants 90, 91, 99 and
106. With the partition's own benches its sign-off counts 29 of 30 and
19 of 20. At rlt_top the sign-off counts 26 of 30 and 15 of 20, with the
same survivors as release 1.4 (4, 18, 24 and 30, and 92, 93, 100, 101 and
105); the new bench catches none of them.

Skew and power of rlt_top_eco
=============================

The clock reading after the update (``make clock-reading`` on the ECO
folders with the update's cell views, a reading and not a check) gives
the top's own 2,442 registers 3.681 to 4.318 ns at slow (0.638 ns). The
latest are still the first read gate's 64 registers, at 4.285 to
4.318 ns, and the next branch is ``u_retry.g_chan[0]``'s result gate,
ending at 4.284 ns. The earliest are ``u_retry.g_chan[1]``'s valley
bank, at 3.681 ns, whose gate hangs on ``clkbuf_regs_0`` beside the root.
Another chain point for the read gate would gain at most 0.034 ns before
the result gate's branch sets the spread, so no second move was made.

Power after the update is 82.08 mW at typical, of which the four
partitions count 65.46 mW (macro power in the sign-off report, four times
rlt_chan_eco's 16.36 mW) and the rest of the top 16.6 mW. At the
partition's own target of 15.7 mW the top would read 79.4 mW, under its
80.2 mW, so the top's miss is the partition's.

Readings and hand-off
=====================

The clock reading of the frozen top gives its own registers 3.540 to
4.299 ns at slow (0.758 ns) and the four partitions' 15,860 registers
3.563 to 4.006 ns (0.443 ns). ``make handoff`` and ``make handoff-check``
ran on the ECO folders after the clock-tap stage, from 21:30 to 21:35,
and every read-back item passed (76 items, no FAIL). ``make
picture-units`` drew the top after the update (runs/rlt_top_units.png).

Not run in this release: the repeat check of placement and the clock
tree, the partition's clock reading (its layout equals release 1.4's),
and the top's decks with the kit's extra rules.
