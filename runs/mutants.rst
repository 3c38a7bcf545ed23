=============
Mutation runs
=============

The sign-off mutation check first runs the bench on the RTL as Yosys reads
it. At the top level ``+test=workload`` failed there while it passed on the
RTL::

  166489.3 ns decoder error: ch2 beat 1 lane 1 LLR 0, expected -6

The table builder wrote its entries through a variable part-select. Yosys
writes that back as a 32-bit select that starts below bit 0 of the 4-bit
entry, and Verilator reads the whole select as zero, so only entry 0 of
each table was loaded. The write now goes through one constant slice per
bin (commit f2a3a0d); both readings then gave identical traces in all
twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
   * - first bench
     - rlt_chan
     - 24
     - passed
   * - bench of 7627f55
     - rlt_chan, MAP_LANES 64
     - 27
     - 18
   * - bench of 7627f55
     - rlt_chan, MAP_LANES 32
     - 27
     - 18
   * - bench of 7627f55
     - rlt_top, MAP_LANES 32
     - 24
     - passed
   * - bench of f0e6596
     - rlt_top, MAP_LANES 32
     - 29
     - 18

The partition's survivors were answered with a cell set whose histogram
counts exceed 8,192 in one interval, written-flag checks after a core reset
and across two sweeps, and a test-mode excursion that must leave the planes
unchanged. Five survivors remain at the partition level. Two of them
(``seq_frm_tag`` with a stuck first-word condition, and a table slot whose
reset value is always overwritten before use) change no output of rlt_top,
and the bench may not reach inside the design. Two were argued equivalent
from the RTL (``frm_final_q`` inverted, valley ``done_q`` stuck), and one
needs a channel that answers no command while credits are exhausted.

At the top level the draw lands in any of the four partitions, so the
written-flag and valley checks now run on every channel, the decoder model
checks the round-robin order of grants whenever the port shows which
channels were waiting, and the register host fails on an acknowledge that
falls while the request is high. Three survivors remain. With 32 lanes an
inverted ``last_q`` in the mapper toggles exactly once between its load and
the capture of the beat, so the two inversions cancel. A stuck table-load
enable reloads the last slot with the same data, which differs only after a
core reset in a slot that is always reloaded before use. A missing reset on
``c1_xor_q`` is overwritten during the two-edge reset release.

The check on the written flag at channel 0 relies on what the histogram
SRAM holds at power-up: the mutation runs start it at all ones, and with
zeros that test would not see the fault.

The four-state reset check later found the egress flags without a reset
(commit 972992b). Their new reset drew a survivor (``out_last_q`` never
reset), and the decoder model now checks that ``dec_llr_first`` and
``dec_llr_last`` are 0 from a core reset to the first beat, which catches
it. The partition then catches 27 of 30 and 18 of 20 (``so_chan_mut5``,
commit after 972992b with that check).

Second review
=============

The frame-fault and reset changes of the second review brought five new
bench runs (``reset_stale``, ``soft_fail``, ``lost_frame``,
``sweep_stale``, ``reset_phase``). The bench allows twelve runs, so the
twelve earlier tests now share seven runs, each test starting from a reset
of both sides (``+test=latency,passes``). Mutation on the merged RTL
(commit 2ed3355 of the bench) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - rlt_chan
     - 99.7%
     - 99.0%
     - 28 of 30
     - 15 of 20
   * - rlt_top
     - 99.2%
     - 98.6%
     - 28 of 30
     - 18 of 20

Four earlier survivors were caught by new cases (a lost descriptor's row
cleared outside a loss, egress places reserved for a discarded frame's
words, and two more in the same logic). The survivors left are argued
unseen at the ports. A tag reloaded on every word changes nothing, since
the channel holds the tag for the whole frame. A final pass that writes
its bins back, and plane 2 enabled in test mode, are overwritten before
any read, because every plane read follows a write of the same row in the
same attempt and a failed read restarts from its first pass. A lost
descriptor with the final flag cannot leave the queue while ``u_retry``
waits for every issued frame. Lost-descriptor reports one cycle late,
a valley-search busy flag that never clears (its request is already
masked), a table-slot register reloaded every cycle (words are two cycles
apart), a forced offset round-robin bit (order between channels is free),
and the mapper's ``last_q`` and ``drop_q`` with their reset inverted (both
loaded before use) complete the list. The loss-report delay was aimed at
by a case with three descriptors lost at once, which did not expose it
(see Late loss reports).

Late loss reports
=================

The partition's survivor ``u_fdq.lost_any`` stuck at 0 in ``lost_valid``
leaves the first descriptor that a search loses to the next cycle, so every
loss is reported a cycle late. In the sweep of ``lost_frame`` that loses
three reads to a one-word frame, the channel held four reads and took the
one-word frame's command only when the frame before had ended. The
one-word frame then came at least eight cycles later, the losses had their
cycles to themselves, and more frames of the sweep followed, so no port
changed.

A late loss shows at the ports only when it is the last report of an
attempt, because ``u_retry`` repeats a failed soft read once every frame it
issued has been reported. ``lost_frame`` now ends with a five-pass soft read
on channel 0 whose one-word final pass fails twice, the second time behind
passes 1 to 3 lost and right after pass 0's last word. The three losses then
share their four cycles with the end reports of pass 0 and of the final
pass, and the mutant reports the third loss after the final pass's own
report. The channel model counts the cycles from each one-word frame to the
next command (``RESTART``), and both repeats must start as many cycles
after the word, since losses leave within four cycles of it (interface
description, Frame faults). The channel may hold eight reads in this case,
because the lost reads count as held and the final pass must be taken while
pass 0 runs.

The design starts both repeats 12 cycles after the word. The mutant, number
99 of the partition's draw, starts the second one a cycle later::

  741087.3 ns ch0 error: command 13 cycles after one-word frame 1, 12 after frame 0
  BENCH FAIL: 1 errors in lost_frame

The case adds 5,819 core cycles to the ``lost_frame`` run (79,473 to
85,292) and needs no new bench run. The runs were ``signoff run
signoff/rlt_chan.toml`` and ``signoff/rlt_top.toml``, with ``--only
mutants`` on commit 2c74e9d and ``--only bench,coverage,mutants`` on commit
8271a40:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - rlt_chan
     - 2c74e9d
     - not run
     - not run
     - 28 of 30
     - 15 of 20
   * - rlt_chan
     - 8271a40
     - 99.7%
     - 99.0%
     - 28 of 30
     - 16 of 20
   * - rlt_top
     - 2c74e9d
     - not run
     - not run
     - 28 of 30
     - 18 of 20
   * - rlt_top
     - 8271a40
     - 99.2%
     - 98.6%
     - 28 of 30
     - 18 of 20

The top's draw does not hold this mutant. Its four survivors are unchanged
and listed above: the offset round-robin bit, ``ahead_end`` of a lost final
descriptor, the mapper's ``last_q`` and the ingress ``drop_q``.

The check assumes that a one-word frame's own report does not come before
the end of the four cycles that its losses may take. The interface
description does not state when a frame's end is reported, and in the
design that report comes in the fifth cycle after the word. Gate simulation
was not run on this change.

Release 1.1: the bench's run list
=================================

Release 1.1's clock gates drew new mutants. At a release only the bench's
own runs count, and with release 1.0's run list they caught 25 of the
partition's 30 (bar 26). Two bench programs already written for the
partition's extra benches, ``test_hold`` (a soft read in test mode with
beats held at the partition's output while every clock gate is open) and
``cell_switch`` (one sweep interval that counts 4,155 flips), now run
inside two of the twelve runs, after the tests that were there
(``hold4,offset_order,test_hold`` and ``sweep_stale,cell_switch``; commit
9f0a22b). No earlier test changed or moved, the bench stays at twelve
runs, and all runs together took 19 s in the partition's run below. The
extra bench of the locked bench with these programs left the partition's
configurations; the partition-alone bench (``tests/rlt_chan_extra_tb.sv``)
stays one.

``signoff run signoff/rlt_chan.toml --only lock,design,bench,coverage,mutants``
and ``signoff run signoff/rlt_top.toml --only bench,coverage,mutants``,
each with its own ``--out``, on commit 9f0a22b:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - rlt_chan, bench's own runs (binds at a release)
     - 99.7%
     - 99.1%
     - 27 of 30 (90.0%)
     - 17 of 20 (85.0%)
   * - rlt_chan, with the partition-alone bench
     - 99.7%
     - 99.1%
     - 29 of 30
     - 18 of 20
   * - rlt_top (no extra bench)
     - 99.3%
     - 98.7%
     - 27 of 30
     - 16 of 20

``test_hold`` catches the partition's mutant 16 (the egress pick of
``out_q[4]`` inverted) and ``cell_switch`` mutant 26 (valley
``entry_high_q[4]`` stuck at 0) and control mutants 100 and 104. The
partition-alone bench catches 13 (ingress ``first_word`` stuck at 1, seen
in the frame report tags), 14 (``desc_final`` stuck at 0, a soft pass
after a final pass) and control mutant 91 (``ahead_end`` of a lost final
descriptor), which the locked bench does not reach, since the top neither
passes the report tags on nor sends a soft pass after a final one.

Survivors of the partition's own runs: 12 (``scan_en`` stuck at 0 in the
valley search's clock gate: the gate opens on ``test_mode`` as well, and
the bench never shifts with ``test_mode`` low), 13 and 14 above, and of
the control mutants 90 (``~test_mode`` stuck at 1 at plane 2's SRAM
enable), 91 above and 95 (the valley search's ``done_q`` stuck at 0 as
the condition that ends ``active_q``). Mutant 12 needs ``scan_en`` high
with ``test_mode`` low, and the bench raises ``scan_en`` only while
``test_mode`` is high; 90 and 95 were not analysed further. Survivors of the top: 4 and 99 (``u_hist.answer_load``'s
reset term), 18 (the offset round-robin pointer's bit 0), 24 (``test_mode``
stuck at 1 at a valley gate), and of the control mutants 91, 100 (the
valley's best-shift condition) and 102 (ingress ``drop_q`` inverted).
The top's bars are 85% and 70%, and it meets them as in release 1.1's
first runs (27 of 30, 16 of 20).
