===========================
Release 1.1: the second run
===========================

This run built release 1.1 from a fresh clone, and its parts that a fault
stopped were built again at the commit that fixed it. It is not one
``make signoff`` of one commit from a clean checkout: the commits below
changed the flow, the ECO, an own check and signoff/pending while it ran.
Each stage was built again only where its inputs changed (``flow/stage.sh``
compares their content), so that every database is what its commit builds.
The flow's OpenROAD sessions ran at 8 threads, the ECO's at 4, each
sign-off run at 5 cores.

How it ran
==========

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Command
   * - partition, synthesis to routing
     - 4ca801d (the stages' inputs are the same at every later commit)
     - ``make route-chan``
   * - partition, ECO rounds, final and GDS; top to GDS (frozen)
     - a3321f3
     - ``make signoff`` (``scripts/signoff_all.sh``), from 21:08
   * - ``signoff run signoff/rlt_chan.toml``
     - 8449538, and again at d84fa87 for runs/signoff.csv
     - by hand, ``--record``
   * - partition's update ECO, views and GDS
     - 7bf6f9a
     - ``make update-gds-chan update-views-chan``
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 7bf6f9a
     - by hand, ``--record``
   * - top from its last ECO round (clock leaves) to GDS
     - d84fa87
     - ``make gds-top``
   * - top's update ECO, sign-off of both tops, own checks
     - 1ca3f7d (update ECO, first top sign-off, own checks on the frozen netlists); 2fd76a7 (both tops' sign-off, own checks on the ECO netlists, hand-off)
     - by hand, as ``scripts/signoff_all.sh`` runs them: ``make update-gds-top``, ``signoff run ... --record``, the own checks

Faults and fixes
================

.. list-table::
   :header-rows: 1

   * - Where
     - What the run showed
     - Fix
   * - ``signoff run signoff/rlt_chan.toml``
     - ``fail pending/*: nothing fails under the pending row
       rlt_chan:electrical: remove the row``, and the same for
       ``rlt_chan*:clocks``: the frozen flow's new rules (commit 721dab2)
       closed both misses, and every other check passed
     - the rows go (commit 8449538); the run again at that commit
       passed
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - ``fail opens: 5 of 29603 signal nets open``, beside the east-edge
       inputs: the update's second round changed nothing, but ending its
       incremental global route dropped those nets' wires, and no
       detailed route followed
     - a round counts nets without wires and routes them, and stops if
       any is left (commit 7bf6f9a)
   * - own check ``level-figures``
     - ``FAIL rlt_chan hold buffers 580 by name, of 482 that the logs
       report inserted``: the tree stage reported 41 insertions
       (RSZ-0032) and left 139 holdN cells
     - the logs' count is a lower bound (commit 921d72c), with a bad
       case of its own
   * - ``signoff run signoff/rlt_top.toml``
     - ``fail slew/func/typ_1p20V_25C: 449.32 ps (at most 150),
       u_offs.rdata_q[60]_reg/CLK; 20 of 2515 pins over``; every other
       check passed. The offset table's read-data registers stand by
       their loads across the die, up to 1.48 mm from their leaf
     - registers over 300 um from their clock driver get leaf buffers
       of their own after the last round (commit d84fa87): 65 pins on 28
       nets, 50 buffers
   * - own check ``flat-timing`` on the first top ECO
     - ``FAIL setup all worst -0.073 ns u_offs.u_offset0.u_macro/A_DOUT[1]
       to u_offs.rdata_q[1]_reg/D``, the ECO's own final timing too:
       a mux2_2 drove 140 fF at 0.45 ns of slew
     - the top's ECO buffers weak drivers from 0.4 ns (commit 1ca3f7d)

Partition
=========

``signoff run signoff/rlt_chan.toml`` at commit 8449538: SIGNOFF PASS, 28
checks, the outline and power goals among them.
``signoff run signoff/rlt_chan_eco.toml`` at commit 7bf6f9a: SIGNOFF
PASS, 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_chan
     - rlt_chan_eco
     - rlt_chan_eco, release 1.0
   * - workload power (mW; goal at most 34.7 after the update)
     - 14.57
     - 14.98
     - 43.42
   * - clock, sequential, combinational, macro (mW)
     - 4.47, 2.98, 2.39, 4.73
     - 4.69, 3.00, 2.56, 4.73
     - 16.55, 17.55, 2.46, 6.86
   * - setup slack at slow, sign-off (ns)
     - +0.132
     - +0.027
     - +0.057
   * - hold slack at fast, sign-off (ns)
     - +0.058
     - +0.032
     - +0.051
   * - flow's final timing, setup and hold (ns)
     - +0.054, +0.033
     - +0.022, +0.032
     -
   * - hold buffers (share of cell area)
     - 580 (1.04%)
     - 584 (1.05%)
     - 456 (0.84%)
   * - clock skew, latency, clock-pin slew (sign-off)
     - 0.419 ns, 2.795 ns, 87 ps
     - 0.451 ns, 2.892 ns, 94 ps
     - 0.133 ns
   * - die, cells placed, cell area
     - 2,423.52 x 544.32 um, 29,614, 506,341 um2
     - same die, 29,618, 506,403 um2
     - same die
   * - mutants, control mutants, lines, branches (%)
     - 96.7, 90.0, 99.7, 99.1
     - same
     -

The frozen flow's last round (``flow/eco_round.tcl``) buffered 11 SRAM
outputs with a load over 200 um away, gave ``u_ingress.c3_beat_q`` a
leaf of its own (its clock pin read 0.309 ns of slew at slow on an
upper-level net, 0.048 ns after), and buffered the nor2_2 behind
``llr_ready`` that had cost 0.10 ns of setup after the update. The
update's ECO then added 4 cells and resized 7 (0.04% of the cells).

Top
===

The frozen top's flow ends with setup +0.053 ns at slow and hold
+0.018 ns at fast, with 943 hold buffers (1.90% of cell area). Its last
round shared eight over-full leaves of the offset unit's gated read clock
out among clones and gave 20 slow-edged registers leaves of their own;
the clock-leaf stage (``flow/clock_leaves.tcl``) then hung 65 registers
that lay over 300 um from their clock driver, up to 1.48 mm, on 50 new
leaf buffers. The offset table's read-data registers stand by their loads
across the die, so its gated clock's leaves reach far.

``signoff run signoff/rlt_top.toml`` at commit 1ca3f7d: 28 checks pass
and ``clocks`` fails, on four registers of the offset unit at 151.11 ps of
clock-pin slew at typical against 150 ps (``u_offs.addr_q[3]``,
``addr_q[7]``, ``enable_q[1]``, ``write_q[1]``). The last round had moved
these four onto one ``sg13g2_buf_4`` at their centre, though they lie up
to 460 um apart; its rule must cluster them by proximity, as the
clock-leaf stage does. The miss is listed in signoff/pending, and the
run again at commit 2fd76a7 gives SIGNOFF OPEN, with
only ``clocks`` open.

``signoff run signoff/rlt_top_eco.toml`` at commit 2fd76a7: SIGNOFF OPEN,
29 checks pass, the power and outline goals and the ``frozen`` check
among them, and only ``clocks`` is open, on the same four registers at
167.28 ps after the update's 12% more wire capacitance. Hold at fast is
+0.009 ns there, the thinnest margin of the four configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_top
     - rlt_top_eco
     - rlt_top_eco, release 1.0
   * - workload power (mW; goal at most 166.0 after the update)
     - 74.05
     - 76.40
     - 207.48
   * - the top's own cells (mW): clock, sequential, combinational
     - 15.77: 6.27, 4.34, 5.14
     - 16.47: 6.60, 4.40, 5.46
     - 33.8
   * - setup slack at slow, hold slack at fast, sign-off (ns)
     - +0.142, +0.042
     - +0.062, +0.009
     - +0.058, +0.052
   * - flow's final timing, setup and hold (ns)
     - +0.053, +0.018
     - +0.062, +0.011
     -
   * - hold buffers (share of cell area)
     - 943 (1.90%)
     - 943 (1.90%)
     - 239 (0.49%)
   * - clock skew, latency, clock-pin slew (sign-off)
     - 0.775 ns, 3.587 ns, 151 ps
     - 0.809 ns, 3.704 ns, 167 ps
     - 0.736 ns, 3.39 ns
   * - cells placed, cell area, IR drop
     - 27,475, 449,115 um2, 0.186%
     - 27,479, 449,485 um2, 0.199%
     - 0.230%
   * - mutants, control mutants, lines, branches (%)
     - 90.0, 80.0, 99.3, 98.7
     - same
     -

The update's ECO added 4 cells to the top and resized 61 (sign-off's
``frozen`` check counts them against the frozen top).

Own checks
==========

On the frozen netlists (commit 1ca3f7d): the reset structure check, the
level figures (cell density, hold buffers and their share, channels of
29.82 um), the scan flush of every chain (4 in the partition, 20 at the
top, 2,043 shift cycles) and the X check pass. Flat timing passes at
both corners: setup +0.038 ns at slow from ``dec_llr_ready`` into the
arbiter head's gate, hold +0.018 ns at fast; no driver with loads lacks
parasitics, and 1,543 dummy loads of the trees drive nothing.

On the ECO netlists, with the update's cell views: no banned cell among
76,650 (partition) and 191,735 (top) instances, level figures, scan
flush and the X check pass. Flat timing holds at fast (+0.011 ns) and
misses setup at slow by 0.001 ns, on the same port path: flat timing
counts the port budgets from the block's mean clock arrival, which a
partition register sets (``u_chan1/u_ingress.c1_slot_q``), and the top's
own registers see the clock 0.100 ns earlier, so its port paths read
about that much worse than in the top's own sign-off, which passes. It is
listed in signoff/pending.

The bad cases of the two changed own checks fail as they must on this
run's databases: ``make level-figures-cases`` (4 cases, the new
``figures_hold_naming`` among them, commit 921d72c) and
``make flat-timing-cases`` (2 cases, commit 2fd76a7).

The top's registers see clk_core 88 ps before the partitions' registers
at slow and 32 ps before at fast on the frozen netlists (100 and 33 ps
on the ECO netlists), late mean against late mean, against 52 ps after them
in release 1.0 and an aim of 50 ps.

Layout
======

The layout pictures of release 1.1 (``rlt_chan_1.1.png``,
``rlt_top_1.1.png``) are drawn from the release run (runs/release-1.1.rst).
