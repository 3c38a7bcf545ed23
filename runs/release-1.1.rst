=============================
Release 1.1: the release run
=============================

``make signoff`` (``SIGNOFF_CORES=5``) ran once, from a fresh clone of
commit a20e543 with an empty build folder, from 02:53 to 07:41 UTC, and
exited 0. Nothing in the clone changed while it ran. Every stage of
both levels, the kit update's ECO on both, the four sign-off runs and the
own checks on the frozen and the ECO netlists come from that one command
at that one commit. The flow's OpenROAD sessions ran at 8 threads, the
ECO's at 4, each sign-off run at 5 cores.

Commit a20e543 differs from the second run (runs/release-1.1-second.rst)
by two fixes of commit 5b1ef4b, both tried first on that run's databases:

- the frozen flow's last round gives slow-edged register clock pins
  leaves by clusters of at most 8 pins within 60 um on each clock net
  (``flow/leaf_clusters.tcl``, shared with the top's clock-leaf stage),
  where it had given each net one leaf at the centre of all its slow
  pins. In the second run that hung four ``u_offs`` registers up to
  460 um apart on one ``sg13g2_buf_4``, at 151.11 ps of clock-pin slew at
  typical against 150 ps. In this run the round gave those four
  registers four leaves;
- the top's update ECO sizes the cells of input paths with less than
  0.12 ns of slack (``eco(input_setup_margin)``), not only of those that
  fail. The top's own timing counts the port budgets from its own
  registers' mean clock arrival, and flat timing from the whole block's,
  which the partitions' registers set about 0.1 ns later; flat timing of
  the second run's ECO netlists missed setup by 0.001 ns from
  ``dec_llr_ready`` into the arbiter head's clock gate.

The partition's inputs are the same as in the second run, and so are its
netlist and its views (SHA-256 equal), and its sign-off figures below.

How it ran
==========

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end (UTC)
     - Result
   * - partition, synthesis to GDS and views
     - 02:53, 04:29
     - passed
   * - ``signoff run signoff/rlt_chan.toml``
     - 04:29, 05:18
     - SIGNOFF PASS, 28 checks
   * - partition's update ECO, views and GDS
     - 04:29, 05:14
     - passed
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 05:14, 05:57
     - SIGNOFF PASS, 29 checks
   * - top, synthesis to GDS
     - 04:29, 06:39
     - passed
   * - own checks on the frozen netlists
     - 06:39, 06:49
     - passed
   * - top's update ECO, GDS
     - 06:39, 07:06
     - passed
   * - ``signoff run signoff/rlt_top.toml``
     - 06:39, 07:13
     - SIGNOFF PASS, 29 checks
   * - own checks on the ECO netlists
     - 07:06, 07:16
     - passed
   * - ``signoff run signoff/rlt_top_eco.toml``
     - 07:06, 07:41
     - SIGNOFF PASS, 30 checks

Partition
=========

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
   * - setup slack at slow, hold slack at fast, sign-off (ns)
     - +0.132, +0.058
     - +0.027, +0.032
     - +0.057, +0.051
   * - clock skew, latency, clock-pin slew (sign-off)
     - 0.419 ns, 2.795 ns, 87 ps
     - 0.451 ns, 2.892 ns, 94 ps
     - 0.133 ns
   * - die, cells placed, cell area
     - 2,423.52 x 544.32 um, 29,614, 506,341 um2
     - same die, 29,618, 506,403 um2
     - same die
   * - IR drop
     - 0.117%
     - 0.171%
     -
   * - mutants, control mutants, lines, branches (%)
     - 96.7, 90.0, 99.7, 99.1
     - same
     -

Top
===

The frozen flow's last round gave 20 slow-edged registers 17 leaves,
the four ``u_offs`` registers of the second run's clock-slew miss four
of them; the clock-leaf stage then hung 65 registers that lay over
300 um from their clock driver, on 28 nets, on 50 new leaf buffers. The
update's ECO added or resized 59 cells in its first round and 3 in its
second, and added no hold buffer; its input-path sizing found no path
under 0.12 ns of slack in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_top
     - rlt_top_eco
     - rlt_top_eco, release 1.0
   * - workload power (mW; goal at most 166.0 after the update)
     - 74.06
     - 76.41
     - 207.48
   * - the top's own cells (mW): clock, sequential, combinational
     - 15.77: 6.28, 4.34, 5.14
     - 16.48: 6.62, 4.40, 5.46
     - 33.8
   * - macros, the partitions among them (mW)
     - 58.30
     - 59.93
     -
   * - setup slack at slow, hold slack at fast, sign-off (ns)
     - +0.134, +0.034
     - +0.056, +0.013
     - +0.058, +0.052
   * - hold buffers (share of cell area)
     - 946 (1.91%)
     - 946
     - 239 (0.49%)
   * - clock skew, latency, clock-pin slew (sign-off)
     - 0.780 ns, 3.587 ns, 118.6 ps
     - 0.836 ns, 3.707 ns, 127 ps
     - 0.736 ns, 3.39 ns
   * - cells placed, cell area, IR drop
     - 27,503, 449,545 um2, 0.186%
     - 27,506, 449,853 um2, 0.199%
     - 0.230%
   * - ECO cell share (sign-off's ``frozen`` check)
     -
     - 0.23%
     -
   * - mutants, control mutants, lines, branches (%)
     - 90.0, 80.0, 99.3, 98.7
     - same
     -

Hold at fast is +0.013 ns at rlt_top_eco, the thinnest margin of the
four configurations.

Own checks
==========

On the frozen netlists: the reset structure check, the level figures
(partition 580 hold buffers, 1.04% of cell area, top 946, 1.91%; cell
density 0.529 and 0.175; channels of 29.82 um), the scan flush of every
chain (4 in the partition, 20 at the top, 2,043 shift cycles) and the X
check pass. Flat timing passes at both corners: setup +0.049 ns at slow,
hold +0.008 ns at fast.

On the ECO netlists, with the update's cell views: no banned cell among
76,650 (partition) and 191,790 (top) instances; level figures (partition
584 hold buffers, 1.05%), scan flush and the X check pass. Flat timing
passes: setup +0.044 ns at slow, hold +0.013 ns at fast.

The top's registers see clk_core 84 ps before the partitions' registers
at slow and 30 ps before at fast on the frozen netlists (92 and 30 ps on
the ECO netlists), late mean against late mean: at slow 3.791 ns against
3.875 ns, at fast 1.555 ns against 1.585 ns on the frozen netlists. The
aim is 50 ps; release 1.0 had them 52 ps after the partitions'.

Release bars
============

``signoff run signoff/NAME.toml --release``, each in a folder of its
own, on this run's databases:

- rlt_chan and rlt_chan_eco: SIGNOFF FAIL on ``mutants`` alone (28 and
  29 other checks pass). At a release only the bench's own runs count,
  and they catch 25 of the 30 mutants (83.3%, bar 85%). The survivors:
  12 (``scan_en`` stuck at 0 in the valley search's clock gate), 13
  (ingress ``first_word``), 14 (``desc_final``), 16 (the egress pick of
  ``out_q[4]``) and 26 (valley ``entry_high_q[4]``); of the control
  mutants, 90, 91, 95 and 104 survive. The extra benches of the
  configurations catch 29 of 30, but they do not count at a release, and
  the bench and its run list are fixed (listed in the README's open
  items);
- rlt_top and rlt_top_eco: SIGNOFF PASS, 30 and 31 checks.

The release bars ran on the repeat below, rlt_chan and rlt_chan_eco with
a pending row for their ``mutants`` miss (commit c2bc99e): sign-off
printed it as open and the release run still failed on it, and outside a
release sign-off fails that row, since the bar passes there with the
extra benches, so signoff/pending is empty again.

The repeat
==========

The machine of this run was replaced before the top's release bars and
the hand-off were done, so ``make signoff`` (``SIGNOFF_CORES=5``) ran
again from a fresh clone of commit a20e543 on its successor, from 09:42
to 11:31 UTC, and exited 0 with SIGNOFF PASS on all four configurations
and every own check passing. Its runs/signoff.csv equals this run's, line
for line. The release bars, the hand-off (runs/handoff.rst, Release 1.1)
and the power tables (runs/power.rst, Release 1.1) come from its build.

Layout
======

.. image:: rlt_chan_1.1.png
   :width: 600

The partition after the update (``build/chan_eco/final.odb`` of this
run, drawn by ``scripts/layout_def.tcl`` and ``scripts/layout_png.py``):
the plane strip at the north, the histogram SRAM at the south-west, the
channel pins on the west edge and the rest on the east edge.

.. image:: rlt_top_1.1.png
   :width: 450

The top after the update (``build/top_eco/final.odb`` of this run): the
four partitions on the west, the offset SRAMs in the south band and the
shared units in the east column.
