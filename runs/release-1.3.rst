===========
Release 1.3
===========

Release 1.3 is release 1.2's flow on repaired RTL. Five faults were found
in the RTL of commit 363c7b3 against the interface description and the
specification, four in ``rlt_chan`` and one in the register port. Every
released view up to release 1.1 contains them. Each is mended at its cause,
and each has a test that fails on 363c7b3 and passes on the repair.

Repairs and their tests
=======================

The partition's tests are runs of its own bench (``tests/rlt_chan_repair_tb.sv``,
a second extra bench of ``signoff/rlt_chan.toml`` and ``signoff/rlt_chan_eco.toml``),
built with Verilator as sign-off builds it and run from the project root
with ``+period_ns=8.695``. The register port's test is a rule of the reset
structure check (``make check-reset``) with its bad input
``tests/cases/reset_top_ack_clear.v``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test, on 363c7b3
   * - a histogram read that meets a sweep's write answers the old count
       with the written flag set
     - the flag was read two cycles after the SRAM read, and the write
       sets it a cycle before the SRAM write
     - each read takes its flag in the cycle the SRAM reads and carries
       it with the data
     - ``hist_meet``: ``offset 3 answered count 2816 written 1, new count
       3584`` (and offset 4)
   * - a sweep's first frame clears the written flags under the running
       search of the previous sweep of that level
     - the search read the level's flags live until its last entry
       returned
     - every search request takes a copy of its level's 32 flags, which
       later writes of the level update and clears never reach
     - ``clear_search``: ``result of level 2 found 0 valley 0, expected
       level 2 found 1 valley 15``
   * - a search that starts while another runs restarts it, so a result
       is lost or wrong
     - the valley search restarted on any start
     - requests wait in a queue of four behind the running search, in
       order; the partition holds ``seq_cmd_ready`` low while four sweeps'
       final commands wait for their searches, which bounds the queue
     - ``search_overlap``: 148 errors over gaps of 0 to 43 cycles, for
       example ``result of level 1 found 1 valley 15, expected level 3
       found 0 valley 0``
   * - a lost marker frame stops the channel, with no error, until a core
       reset with the channel sequencers
     - nothing bounded the drop after a reset
     - the drop also ends with the fifth frame after the reset, or the
       fourth once the channel has taken four new commands; the partition
       then sends a second marker, and the descriptors still queued when
       its frame ends are reported lost
     - ``lost_marker``: ``0 old frames: no sweep result within 12000
       cycles of the reset``, for 0 to 4 older reads
   * - the core reset clears the clk_reg side's acknowledge synchronizer
       at the pin's moment, a reset-domain crossing
     - ``u_ack_sync`` was cleared by the core reset
     - a copy of the core's acknowledge in clk_core, cleared with the pin,
       feeds the synchronizer, and only ``rst_reg_n`` clears the
       synchronizer
     - reset structure check: ``FAIL rlt_top asynchronous pins reached
       from another domain 2``, naming ``u_regs.u_ack_sync.stage1_q_reg``
       and ``stage2_q_reg``

On the repaired RTL all seven runs of the partition's bench pass (under
2.5 s together), and the reset structure check and its four bad inputs
pass. ``hist_meet`` shows that requests up to the fourth cycle after the
frame's last word answer 0 with the flag clear, and from the fifth the new
count with the flag set. In ``lost_marker`` a lost marker frame cost 4, 3,
2, 1 and 1 failed frames with 0 to 4 older reads at the reset.

The repairs add 2,687 logic cells and 177 flops to the partition at
synthesis (18,225 and 3,772 on 363c7b3, 20,912 and 3,949 in the release
run), nearly all in the search requests' flag copies, and one flop and 290
logic cells to the top (13,742 to 14,032).

What the repairs leave open:

- after a lost marker frame the drop lasts until the fifth frame, or the
  fourth once four new commands are taken, so it holds while fewer
  commands follow and fewer frames end; a lost second marker frame
  holds the partition's command queue until the next core reset;
- the register port: an acknowledge captured in the clk_reg synchronizer's
  first stage just before ``rst_core_n`` falls can still load
  ``reg_rdata`` up to two clk_reg periods later, while the core may
  reload its read data for the held request about 78 ns after the pin
  falls at the minimum reset width of four cycles; the two can overlap by
  about 2 ns (found by reasoning, not simulated);
- the register port: after a core reset in the acknowledged state, a host
  that drops its request just as the core runs it again can meet that
  run's acknowledge with its next request (found by reasoning, present
  before the repair as well).

The release run of eaedcff
==================================

``make signoff`` of commit eaedcff from a fresh clone with an empty build
folder, ``SIGNOFF_CORES=5``, from 04:33 UTC on 2026-12-24, then ``signoff
run --release`` on each configuration as its sign-off ended. The
partition's bench in that commit is an earlier state of the one above,
without the full unmark pass and the slow-channel cases. The flow is
release 1.2's with the arbiter output fence's fan-in taken in
(``floorplan(output_fanin)`` 2) and up to 20 global cells let through
over capacity.

A first run, of 631900b from 04:04, stopped at the partition's routed
ECO: extracted setup read -0.100 ns from ``seq_cmd_data[4]`` into
``u_fdq.ready_q`` and -0.073 ns into ``u_fdq.finals_q``, through the
new count of sweeps' final commands, and ``repair_timing`` stopped on
that path::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_23170_/X' and net '_06831_' at grid (918000, 205200): found route to 1 pins, expected 2

The count now takes a command from the cycle after its push, so the
ports reach only the forwarding register again (commit eaedcff).

.. list-table::
   :header-rows: 1

   * - Stage
     - rlt_chan
     - rlt_top
   * - to GDS
     - 04:33 to 05:22 (routing 1,124 s, routed ECO 1,302 s)
     - 05:22 to 06:43 (routing 2,747 s, routed ECO 1,206 s)
   * - global route after repair, setup at slow
     - +0.074 ns
     - -0.044 ns, 12 cells over capacity
   * - first detailed route
     - 9,656 violations, clean after 7 iterations
     - 15,916 violations, clean after 8 iterations
   * - routed ECO, extracted setup before repair
     - +0.032 ns
     - -1.541 ns (TNS -66.4 ns)
   * - final stage, setup and hold
     - +0.120 ns, +0.052 ns
     - +0.042 ns, +0.079 ns
   * - hold buffers
     - 390 (0.65% of cell area)
     - 2
   * - register clock spread at slow, tree stage and final
     - 0.213 ns and 0.572 ns
     - 0.280 ns and 0.678 ns

Sign-off (``--record``) and release bars:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Setup, hold (ns)
     - Power (mW)
     - clock_skew_ns
     - ``--release``
   * - rlt_chan
     - SIGNOFF PASS, 05:22 to 05:58
     - +0.220, +0.071
     - 15.68
     - 0.543
     - FAIL, mutants alone (23 of 30 by the design's bench)
   * - rlt_chan_eco
     - SIGNOFF PASS, 06:13 to 06:46
     - +0.042, +0.052
     - 16.15
     - 0.590
     - FAIL, mutants alone
   * - rlt_top
     - SIGNOFF PASS, 06:43 to 07:08
     - +0.238, +0.100
     - 78.79
     - 0.643
     - FAIL, levels alone (the partition's release report)
   * - rlt_top_eco
     - SIGNOFF PASS, second run 07:24 to 07:46
     - +0.030, +0.073
     - 81.41
     - 0.714
     - FAIL, levels alone

rlt_top_eco's first sign-off failed only on the pending row of release
1.2's run (``nothing fails under the pending row
rlt_top_eco:slack:setup/func/slow_1p08V_125C: remove the row``); it was
stopped, the rows were removed (commit fe1678c, which changes no file the
build reads) and sign-off ran again on the same build. The own checks
passed on the frozen and the ECO netlists: flat timing +0.042 and
+0.056 ns frozen, +0.021 and +0.052 ns after the update; the top's
registers' late mean 46 ps (frozen) and 47 ps (ECO) after the partitions'.

The partition's skew comes from four registers that the routed ECO left
alone on leaf buffers split off the late pad branches (``clock_leaf_split1``
to ``4``): they arrive at 2.92 to 3.03 ns against at most 2.75 ns for the
rest, at slow on the final database. Not run in this session: the repeat
check, the hand-off and its check, and the clock readings.

In the release run the new tests still stood in the partition-alone bench
of release 1.2, which the project's lock holds fixed; they now form a
bench of their own, ``tests/rlt_chan_repair_tb.sv``, beside it, with the
same runs, and the partition-alone bench is restored as locked.
