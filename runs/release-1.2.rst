============================
Release 1.2: the release run
============================

Release 1.2 has the RTL, bench, outline, pins, port budgets, macro
placement and power grid of release 1.1. It changes the flow: the clock
trees of both levels are balanced after all branches are hung, the scan
chains are ordered by clock branch, the placement stage repeats, the
top's delay chain is sized on the routed database and the ECO rounds
repair hold to 0.05 ns. The fixes are listed by cause below.

Fixes by cause
==============

Gates hung on other gates' spans. The tree stage hung each clock gate on
a tap of the tree and measured it once. Later gates took taps on the
spans of earlier ones, which loaded those spans after they were
measured. Taps are now only nets of the builder's tree and of the delay
chain ahead of it (``tap_candidates`` in flow/clock_taps.tcl), never a
span or the top's trunk.

No branch measured again. Every branch (each gate, each SRAM clock pin,
and each leaf of the plain tree whose registers lie more than 0.1 ns off
the plain mean) is measured again once all are hung and the cells are
legal, and hung again while it lies more than 0.03 ns off its aim, for
at most three passes (flow/cts_balance.tcl). The passes run in a session
of their own, which reads the tree stage's database afresh. The session
that built the tree read some branches up to 0.15 ns early against the
same database read again (``u_fdq.g_entry[0]``'s registers at 2.782 ns
in the stage and 2.933 ns read afresh, placement parasitics at slow),
and a full timing update in that session changed nothing. Each trial tap
is timed with a parasitic estimate of the nets that it changes rather
than of the whole design, which took the partition's first tree session
from 765 s to 265 s.

Far plain registers. The plain leaves that lie off the plain mean are
hung like gates, so the offset table's registers beside the offset
SRAMs, 1.7 mm from the top's east column, get leaves of their own on an
earlier tap.

Scan hops across branches. Chains were stitched by location only, so a
hop could launch from an early branch into a later one and need a hold
buffer. Once the tree is built, each chain keeps its registers and is
ordered again: the registers of one branch together, in location order,
and the branches from the latest late mean to the earliest
(``restitch_by_clock`` in flow/scan.tcl). Chain lengths are unchanged
(943 in each partition chain; 809, 809, 807 and 90 at the top), and the
scan flush passes on every chain.

The top's delay chain. The chain between ``clk_core`` and the top's tree
was counted in steps of one ``sg13g2_buf_4`` (0.13 ns) on the global
routes and could only be shortened. Its buffers are now also sized on
the routed database's extracted wires, one at a time among ``buf_2`` to
``buf_16`` (flow/eco.tcl), and the count on the global routes allows for
the 0.18 ns by which the routed top registers came earlier (second run
below).

Input-port hold buffers. The routed ECO round takes out each hold buffer
on a path from ``bm_wdata_in`` or the decoder inputs where its loads keep
0.17 ns of hold without it, and puts it back where they do not
(flow/eco.tcl, report ``5_3_eco_port_hold.txt``).

Placement that did not repeat. ``optimize_mirroring`` runs in a session
of its own on the detailed placement read back from disk (run record
Placement repeatability).

Hold margin. The routed ECO rounds of both levels and the partition's
update ECO repair hold to 0.05 ns (0.03 ns in release 1.1), since
sign-off read the partition's hold only 0.002 ns over the old margin.

The release run of 40e5910
==========================

``make signoff`` (``SIGNOFF_CORES=5``) of commit 40e5910 ran from a fresh
clone with an empty build folder from 01:58 UTC on 2026-12-23. The
flow's OpenROAD sessions ran at 8 threads, the ECO's at 4.

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end (UTC)
     - Result
   * - partition, synthesis to GDS and views
     - 01:58, 02:37
     - passed
   * - ``signoff run signoff/rlt_chan.toml``
     - 02:37, 03:07
     - SIGNOFF PASS, 28 checks
   * - partition's update ECO, views and GDS
     - 02:37, 02:50
     - passed
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 02:50, 03:17
     - SIGNOFF PASS, 29 checks
   * - top, synthesis to GDS
     - 02:37, 03:32
     - passed
   * - own checks on the frozen netlists
     - 03:32, 03:41
     - failed: flat timing, setup -0.039 ns at slow
   * - ``signoff run signoff/rlt_top.toml``
     - 03:32, 03:59
     - SIGNOFF PASS, 29 checks
   * - top's update ECO, GDS
     - 03:32, 03:58
     - passed
   * - own checks on the ECO netlists
     - 03:58, 04:05
     - failed: flat timing, setup -0.170 ns at slow
   * - ``signoff run signoff/rlt_top_eco.toml``
     - 03:58, 04:21
     - SIGNOFF FAIL, 29 passed, slack failed: setup -0.170 ns at slow on the offset SRAM's read path

Release bars (``signoff run signoff/NAME.toml --release -j 3``, each with
its own ``--out``, on this run's build): rlt_chan and rlt_chan_eco
SIGNOFF PASS, and rlt_top SIGNOFF PASS; rlt_top_eco's did not end within this session. ``make signoff`` exited 1 at 04:22.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rlt_chan
     - rlt_chan_eco
     - rlt_top
     - rlt_top_eco
   * - workload power (mW)
     - 15.02
     - 15.45
     - 79.33
     - 81.97
   * - clock, sequential, combinational, macro (mW)
     - 4.91, 3.00, 2.37, 4.73
     - 5.15, 3.02, 2.54, 4.73
     - 9.69, 4.33, 5.25, 60.07
     - 10.20, 4.39, 5.58, 61.80
   * - setup at slow, hold at fast (ns)
     - +0.177, +0.071
     - +0.100, +0.053
     - +0.005, +0.049
     - -0.170, +0.027
   * - clock skew, latency (ns), clock-pin slew
     - 0.306, 2.847, 88 ps
     - 0.335, 2.955, 96 ps
     - 0.628, 3.694, 116 ps
     - 0.702, 3.804, 127 ps
   * - hold buffers (share of cell area), own level figures
     - 323 (0.58%)
     - 324 (0.58%)
     - 313 (0.64%)
     - 313 (0.64%)

The partition's databases equal those of the first two runs (byte-equal
up to detailed routing, equal final DEF and netlist). The top's
placement and tree, written as DEF, equal those of the first two runs,
so two builds of one commit give one layout at both levels, and
``make repeat-check LEVEL=chan`` gave equal DEFs of global placement,
placement and tree once more (its top counterpart was not run with this
flow; the three whole runs stand in for it).

Own checks. Flat timing puts the top's registers 6 ps before the
partitions' registers at slow and 16 ps after at fast on the frozen
netlists (42 ps before and 5 ps after on the ECO netlists), late mean
against late mean, within the aim of 50 ps. Flat hold passes at fast
with +0.032 ns on the frozen netlists and +0.027 ns on the ECO netlists,
both on the scan hop ``u_regs.error_count_q[26]`` into the scan input of
``u_offs.rdata_q[73]``, under the target of +0.040 ns. Flat setup fails
at slow on one path, the offset SRAM's read data into its capture
register (``u_offs.u_offset0.u_macro/A_DOUT[1]`` to
``u_offs.rdata_q[1]``): -0.039 ns on the frozen netlists and -0.170 ns
after the update. Sign-off times the top alone with its own extraction
and passes that path (setup +0.005 ns at rlt_top). The path leaves the
SRAM, which the tree clocks 1.1 ns ahead of the registers that face it,
and crosses the die through five repeaters to a ``sg13g2_mux2_2``
(0.92 ns at slow behind a 0.53 pF run); in release 1.1 it failed at the
tree stage by a like amount (-0.86 ns) and closed in the later repair. It stands
in signoff/pending. The level figures, the reset check, the scan flush of
every chain (4 in the partition, 20 through the top) and the X check
passed on both, and no banned cell is left after the update.

Layout: runs/rlt_top_1.2.png is this run's ``build/top_eco/final.odb``,
drawn by ``scripts/layout_def.tcl`` and ``scripts/layout_png.py``.

.. image:: rlt_top_1.2.png
   :width: 450

The first two runs
==================

``make signoff`` (``SIGNOFF_CORES=5``) of commit 506980e from a fresh
clone with an empty build folder, 23:10 UTC on 2026-12-22, built the
partition to GDS in 38 minutes, and both partition sign-off runs passed.
The top stopped in its global-route stage, where the route after repair
ended with congestion:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

The first global route of that stage had no overflow. The route after
the repair's 146 hold buffers and 126 repair buffers left 23 global
cells one track over capacity, 19 of them in a strip along the east
column's west edge (x 2,441 to 2,455 um, y 936 to 1,310 um), where
release 1.1 already stacked repeaters. The capacity that
``route(adjustments)`` holds back stays free to the detailed router, so
the stage now allows up to 50 such cells at the top and none in the
partition, and counts them from the congestion report (commit 7077b45).
On that run's database the stage then passed with 23, and the detailed
route ended with no violation.

The second run, commit 7077b45, from 00:21 UTC, built the partition
again with a byte-equal database up to detailed routing and an equal
final DEF and netlist, and both partition sign-off runs passed again.
The top passed global and detailed routing and stopped in the second
routed ECO round, where one antenna violation lay on the run from the
input port ``bm_wdata_in[64]`` to its first gate:

.. code-block:: text

   [ERROR FLW-0062] antenna net bm_wdata_in[64] has no driving cell

The round splits an antenna net with a buffer on the way from the driver
to the pin. A port has no driving cell, so the round now takes the
port's position instead (commit 40e5910). The same commit lets the
chain count allow for the routed shift: that run's chain report read the
top's registers 0.635 ns after the blocks' registers on the global
routes and took five buffers out, and its routed ECO read them 0.194 ns
before (0.091 ns before once the chain's six buffers were sized).

Partition figures of these runs (sign-off, equal in both runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_chan
     - rlt_chan_eco
     - rlt_chan_eco, release 1.1
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
   * - setup at slow, hold at fast (ns)
     - +0.177, +0.071
     - +0.100, +0.053
     - +0.027, +0.032
   * - clock skew, latency (ns), clock-pin slew
     - 0.306, 2.847, 88 ps
     - 0.335, 2.955, 96 ps
     - 0.451, 2.892, 94 ps
   * - workload power (mW): total; clock, sequential, combinational, macro
     - 15.02; 4.91, 3.00, 2.37, 4.73
     - 15.45; 5.15, 3.02, 2.54, 4.73
     - 14.98; 4.69, 3.00, 2.56, 4.73
   * - hold buffers (share of cell area)
     - 323 (0.58%)
     - 324 (0.58%)
     - 584 (1.05%)

At the tree stage the partition inserted no hold buffer (139 in release
1.1's flow), and at global route 6 (263). The channel inputs' extra
hold margin in the routed ECO round (0.22 ns, ``eco(input_hold_extra)``)
adds most of the rest (runs/clock-tree-chan.rst, Release 1.2).
