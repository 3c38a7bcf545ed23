=============================
Release 1.1: the release run
=============================

Release 1.1 is the design of commit a20e543 with the bench's run list of
commit 9f0a22b, which puts the bench programs ``test_hold`` and
``cell_switch`` into two of its twelve runs (runs/mutants.rst, Release
1.1: the bench's run list). No file under rtl/, constraints/, flow/ or
eco/ differs between the two commits. Its release run is the first
section below; the runs of commit a20e543 follow it.

The release run of 9f0a22b
==========================

``make signoff`` (``SIGNOFF_CORES=5``) ran once, from a fresh clone of
commit 9f0a22b with an empty build folder, from 16:58 to 19:33 UTC on
2026-12-22, and exited 0 with SIGNOFF PASS on all four configurations
and every own check passing. The flow's OpenROAD sessions ran at 8
threads, the ECO's at 4.

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end (UTC)
     - Result
   * - partition, synthesis to GDS and views
     - 16:58, 17:50
     - passed
   * - ``signoff run signoff/rlt_chan.toml``
     - 17:50, 18:13
     - SIGNOFF PASS, 28 checks
   * - partition's update ECO, views and GDS
     - 17:50, 18:10
     - passed
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 18:10, 18:40
     - SIGNOFF PASS, 29 checks
   * - top, synthesis to GDS
     - 17:50, 18:59
     - passed
   * - own checks on the frozen netlists
     - 18:59, 19:06
     - passed
   * - top's update ECO, GDS
     - 18:59, 19:14
     - passed
   * - ``signoff run signoff/rlt_top.toml``
     - 18:59, 19:20
     - SIGNOFF PASS, 29 checks
   * - own checks on the ECO netlists
     - 19:14, 19:20
     - passed
   * - ``signoff run signoff/rlt_top_eco.toml``
     - 19:14, 19:33
     - SIGNOFF PASS, 30 checks

Release bars: ``signoff run signoff/NAME.toml --release`` with ``-j 3``,
each with its own ``--out``, on this run's build, gave SIGNOFF PASS on
all four: rlt_chan (29 checks), rlt_chan_eco (30), rlt_top (30) and
rlt_top_eco (31). At a release only the bench's own runs count for the
mutation bars, and at the partition they now catch 27 of 30 (90.0%, bar
85%) and 17 of 20 control mutants (85.0%, bar 70%); at the top 27 of 30
and 16 of 20. Lines and branches: 99.7% and 99.1% at the partition,
99.3% and 98.7% at the top.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rlt_chan
     - rlt_chan_eco
     - rlt_top
     - rlt_top_eco
   * - workload power (mW; goals at most 34.7 and 166.0 after the update)
     - 14.57
     - 14.98
     - 74.05
     - 76.40
   * - clock, sequential, combinational, macro (mW)
     - 4.47, 2.98, 2.39, 4.73
     - 4.69, 3.00, 2.56, 4.73
     - 6.27, 4.34, 5.14, 58.30
     - 6.60, 4.40, 5.47, 59.93
   * - setup slack at slow, hold slack at fast (ns)
     - +0.132, +0.058
     - +0.027, +0.032
     - +0.124, +0.027
     - +0.049, +0.010
   * - clock skew, latency, clock-pin slew
     - 0.419 ns, 2.795 ns, 87 ps
     - 0.451 ns, 2.892 ns, 94 ps
     - 0.775 ns, 3.584 ns, 119 ps
     - 0.817 ns, 3.694 ns, 127 ps
   * - cells placed, cell area (um2), IR drop
     - 29,614, 506,341, 0.117%
     - 29,618, 506,403, 0.171%
     - 27,485, 449,278, 0.186%
     - 27,488, 449,723, 0.199%
   * - ECO: cells added, resized (share)
     -
     - 4, 7 (0.04%)
     -
     - 3, 67 (0.25%)

Own checks. On the frozen netlists: reset structure, level figures
(partition 580 hold buffers, 1.04% of cell area; top 943, 1.90%;
channels of 29.82 um), scan flush of every chain, the X check, and flat
timing (setup +0.038 ns at slow from ``dec_llr_ready`` into the output
buffer's head gate, hold +0.004 ns at fast on a scan hop,
``u_offs.write_q[1]`` to ``u_regs.access_wdata_q[25]``'s SCD). On the ECO
netlists with the update's views: no banned cell among 76,650
(partition) and 191,783 (top) instances, level figures, scan flush, X
check, and flat timing (setup +0.049 ns, hold +0.010 ns on the same scan
hop). Flat timing puts the top's registers 91 ps before the
partitions' at slow and 34 ps before at fast on the frozen netlists
(109 and 36 ps on the ECO netlists), late mean against late mean.

Hand-off: ``make handoff``, ``make handoff-check`` (77 PASS, none FAIL)
and ``make handoff-cases`` on this run's ECO folders (runs/handoff.rst,
Release 1.1).

How it compares with the record
-------------------------------

The partition's figures equal those of the runs of a20e543 to the last
digit of runs/signoff.csv, at both rlt_chan and rlt_chan_eco. The top's
do not: its ECO layout has 943 hold buffers against 946, sign-off setup
+0.049 ns against +0.056 ns and hold +0.010 ns against +0.013 ns,
workload power 76.40 mW against 76.41 mW, cell area 449,723 um2 against
449,853 um2, and runs/signoff.csv changed in 11 of the top's rows (it
now holds this run's figures).

The cause is in the top's placement stage. The top was built again from
the same clone on this machine, and its synthesized netlist, floorplan,
supply grid and global placement came out byte-equal to this run's, but
``3_place.odb`` did not. Written as DEF, the two placements differ only
in the orientation of two cells (``wire9094`` and ``wire9095``,
``sg13g2_buf_8``, FN and FS in this run, N and S in the other). Three
more runs of the placement stage alone from the same global placement,
two of them with address-space randomization off (``setarch -R``), gave
two more results: five runs of the stage, four different placements,
each differing from the others in the orientation of two to four cells
(``wire9094`` and ``wire9095``, ``output525`` and the registers
``u_bmpipe.stage2_q[88]`` and ``[114]``).
The only command of that stage that mirrors placed cells is
``optimize_mirroring`` (flow/place.tcl), so the installed OpenROAD's
mirroring does not repeat from run to run; a fix named "dpl: make
optimize_mirroring deterministic" is in OpenROAD's public pull requests
(The-OpenROAD-Project/OpenROAD, pull request 10573), and whether the
installed 26Q2 build holds it was not checked. A mirrored cell moves its
pins by a few microns, and the clock tree, hold repair and routing that
follow carry that into every later figure of the top. The partition's
placement stage has the same command; in this run and the three before
it its figures came out equal.

This is listed in the README's open items. flow/ may not change in
release 1.1, so the stage is as it was; the fix belongs to the next job
(run ``optimize_mirroring`` only where it repeats, or not at all).

Layout: runs/rlt_top_1.1.png is this run's ``build/top_eco/final.odb``;
runs/rlt_chan_1.1.png stands for this run's partition as well, whose
figures equal those of the run that drew it.

The runs of a20e543
===================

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
----------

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
---------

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
---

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
----------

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
------------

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
----------

The machine of this run was replaced before the top's release bars and
the hand-off were done, so ``make signoff`` (``SIGNOFF_CORES=5``) ran
again from a fresh clone of commit a20e543 on its successor, from 09:42
to 11:31 UTC, and exited 0 with SIGNOFF PASS on all four configurations
and every own check passing. Its runs/signoff.csv equals this run's, line
for line. The release bars, the hand-off (runs/handoff.rst, Release 1.1)
and the power tables (runs/power.rst, Release 1.1) come from its build.

Layout
------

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
