==============================
Release 1.1: first whole run
==============================

``make signoff`` ran from a fresh clone of commit 8fb6db6, the first with
the clock gates of both levels, the smaller tree buffers and the new order
of parasitics and SDC in the repair stages. It showed seven faults of the
flow and the ECO. Each was fixed by a commit of its own, the clone took
the commit, and the run went on from the stage that the fix changed. The
frozen partition was built by the flow of commit 2c2c295, whose clock-tree
stage hung every clock gate on clk_core's tree as the later fix does,
since the partition has no other clock. Its update came from the ECO of
commit 27660f7, and the top from the flow of commit 045be02. The flow's
OpenROAD sessions ran at 8 threads, the ECO's at 4, each sign-off run at 5
cores.

Faults and fixes
================

.. list-table::
   :header-rows: 1

   * - Where
     - What the run showed
     - Fix
   * - partition, frozen ECO round
     - ``[ERROR FLW-0064] net of u_planes.g_plane[2].u_sram.u_macro/A_DIN[17]
       not found``: the net of a slew violator behind a generate block
       has escaped brackets, which the name lookup missed
     - the net is found through the database pin (commit 2c2c295)
   * - ``make signoff``
     - the parts that start from the partition's GDS started after it had
       failed, and one of them built the partition's ECO stage again
       beside the failed one (``STA-1670 ... syntax error`` in a SPEF
       being written)
     - nothing else starts when the partition fails (commit 2c2c295)
   * - ``signoff run signoff/rlt_chan.toml``
     - ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
       u_planes.g_plane[2].u_sram.u_macro/A_DOUT[38] 68.24 fF (at most
       64)``: the plane's read-data hold mux was placed 270 um from the
       pin
     - the update's ECO buffers outputs over their capacitance limit
       (commit e41b364); the frozen partition's miss is listed in
       signoff/pending
   * - top, clock tree
     - slow setup -11.73 ns from ``reg_req`` to ``u_regs.held_addr_q``,
       ``clocked by clk_core``: the flow hung every clock gate on
       clk_core's tree, the register port's two clk_reg gates included
     - only gates on the port's clock are hung (commit dc67de6)
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - ``A_DOUT[33] 64.27 fF (at most 64)``, which the ECO's own
       extraction had kept under the limit
     - the ECO buffers every SRAM output whose load lies over 200 um from
       the pin (commit 27660f7); 13 outputs in the partition
   * - ``signoff run signoff/rlt_chan.toml``, goals
     - ``fail die_area_um2: 1.3375e+06 (at most 1.3192e+06)``: the
       floorplan took the height from 54% utilization, and release 1.1
       has 411,147 um2 of cells at the floorplan against 402,793, so the
       partition came out 551.88 um tall against the fixed 544.32 um
     - the height fixed at the RTL freeze is a setting (commit bf5e134);
       utilization at the floorplan is then 0.545
   * - top, global route
     - ``[ERROR GRT-0183] Net clknet_0_u_retry.g_chan\[2\].u_seq.op_clk:
       heap underflow during 3D maze routing`` in the incremental route
       after repair
     - the non-default rule stays only on the clock ports' trees (commit
       045be02)

The last two came after the partition's stages, so this run's partition
keeps the taller outline, and every figure below is of that partition.

Partition
=========

``signoff run signoff/rlt_chan.toml``: 26 checks pass, ``goals`` fails
on the outline and ``electrical`` is open on the one SRAM output above.
``signoff run signoff/rlt_chan_eco.toml`` after the ECO's fix: 28 checks
pass and ``goals`` fails on the outline only; the power goal passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_chan, this run
     - rlt_chan_eco, this run
     - rlt_chan_eco, release 1.0
   * - workload power (mW)
     - 14.50
     - 14.90
     - 43.42
   * - clock, sequential, combinational, macro (mW)
     - 4.41, 2.99, 2.37, 4.73
     - 4.62, 3.01, 2.54, 4.73
     - 16.55, 17.55, 2.46, 6.86
   * - setup slack at slow, sign-off (ns)
     - +0.197
     - +0.064
     - +0.057
   * - hold slack at fast, sign-off (ns)
     - +0.050
     - +0.033
     - +0.051
   * - flow's final timing, setup and hold (ns)
     - +0.091, +0.030
     - +0.067, +0.033
     -
   * - hold buffers
     - 570 (1.02% of cell area)
     - 571 (1.02%)
     - 456 (0.84%)
   * - clock skew, sign-off (ns)
     - 0.466
     -
     - 0.133
   * - logic cells at synthesis, flops
     - 18,225, 3,772
     - same
     - 17,218, 3,780

The gates take the partition's registers from 17.55 to 2.99 mW and its
clock tree from 16.55 to 4.41 mW. Plane 0 still takes 3.6 mW: it is read
and written on every word of a sweep, which the function needs. The
gated branches are balanced only by their mean arrival, so the register
clock arrivals spread over 0.49 ns at slow against 0.13 ns before. No
port register is affected (sign-off's ``clocks`` passes), and hold
needed 570 buffers against 456.

The mutation check with the extra benches catches 29 of 30 and 18 of 20
(``mutants_percent`` 96.7, ``control_mutants_percent`` 90.0); the bench's
own runs alone catch 25 of 30, below the bar that binds at a release.

Top
===

The top was built on the first run's partition views, so its die is as
much taller as its partitions. Its flow's final timing reads setup
-0.018 ns at slow on one path and hold +0.031 ns at fast, with 513 hold
buffers (1.06% of cell area). The routed top read -1.144 ns of setup
before its repair round, which took it to +0.030 ns.

The register clock arrivals at slow spread over 0.851 ns (3.092 to
3.943 ns, mean 3.582), against the 0.736 ns of sign-off's skew in release
1.0. The latest are the retry sequencer's command registers of channel 3
(``u_retry.g_chan[3].u_seq.cmd_data_q``, 3.94 ns), under a gate whose
branch the builder made a three-level tree of its own. The earliest are
ungated control registers of the retry sequencer and the table builder
(3.09 to 3.2 ns) near the taps that the gates hang on. The clock-tree
stage matched that gate's branch to the ungated registers' mean within
7 ps on placement estimates; routed, the three-level branch came out
0.36 ns after the mean. Matching the gated branches again on the global
routes, as the delay chain already is, is the fix to try.

``signoff run signoff/rlt_top.toml`` on this top passed every check it had
reached when this record was written, equivalence, timing (``slack``,
``corners``), ``electrical`` and ``clocks`` among them. Its power table
gives the top's own cells 15.54 mW on the workload, against 33.8 mW in
release 1.0. With the four partitions at this run's 14.50 mW, the level
takes about 73.5 mW, against 207.48 mW for release 1.0 and a goal of
166.0 mW after the update.

The top's update ECO then ran on this top, and ``signoff run
signoff/rlt_top_eco.toml`` had passed equivalence, ``frozen``,
``electrical``, ``slack`` and ``corners``, among others, when this record
was written. Its power table gives the top's own cells 16.26 mW, so with
four partitions at this run's 14.90 mW the released level would take
about 75.9 mW, against the goal of 166.0 mW.

The project's own checks on the frozen netlists: the reset structure
check passes at both levels, and flat timing fails. Hold holds at fast
(+0.121 ns), but setup misses at slow by 0.027 ns from
``u_chan3/u_egress.out_valid_q_reg/Q`` to
``u_arb.u_outbuf.head_data_q[216]_reg/D``, the path by which a
partition's valid now selects the arbiter head's load, and the check
counts 1,637 drivers without parasitics, against none in release 1.0,
which was not looked into.

Partition on the fixed outline
==============================

A second ``make signoff`` from a fresh clone of commit bf5e134 built the
partition on the fixed outline (2,423.52 x 544.32 um, utilization 0.545
at the floorplan). Its top part was stopped, since that commit lacks the
top's fix of commit 045be02 and would have stopped in global routing as
the first run did, and the partition's sign-off and update ECO were run
by hand on its databases. The flow's final timing reads setup +0.036 ns at slow and
hold +0.033 ns at fast, with 580 hold buffers (1.04% of cell area).

.. image:: rlt_chan_1.1.png
   :width: 600

The picture is now that of the last run's partition after the update
(runs/release-1.1.rst), drawn the same way (``scripts/layout_def.tcl`` and
``scripts/layout_png.py``) on the same fixed outline: the plane strip at
the north, the histogram SRAM at the south-west, the channel pins on the
west edge and the rest on the east edge.

``signoff run signoff/rlt_chan.toml`` on it: 26 checks pass, the outline
goal among them (die 1.3192e+06 um2), with power 14.58 mW, setup slack
+0.117 ns at slow and hold slack +0.058 ns. Two checks miss, both now
listed in signoff/pending:

- ``electrical``: five SRAM data outputs over their load, worst
  ``u_hist.u_sram.u_macro/A_DOUT[14] 72.81 fF (at most 64)`` at slow. The
  frozen flow's last repair round does not yet buffer SRAM outputs as
  the update's ECO does.
- ``clocks``: ``slew/func/typ_1p20V_25C: 195.28 ps (at most 150),
  u_ingress.c3_beat_q_reg/CLK``. The flop hangs directly on
  ``clknet_3_5_0_clk_core_regs``, an upper-level net of an
  ``sg13g2_buf_8`` whose loads lie up to 1.2 mm apart. With the
  ``sg13g2_buf_16`` of release 1.0 such a net kept its slew; the smaller
  tree buffers need either the larger size on long upper levels or a
  shorter reach per level.

Both belong to the frozen flow and are the next changes, ahead of the
whole run of one commit.

The update's ECO on this partition and ``signoff run
signoff/rlt_chan_eco.toml`` on its result: the SRAM outputs are buffered
and ``electrical`` passes, power is 15.00 mW, and two checks fail:

- ``slack``: ``setup/func/slow_1p08V_125C: -0.1011 ns (at least 0),
  llr_ready to u_egress.out_q[33]_reg/D; 65 of 7836 endpoints miss``.
  ``llr_ready`` now selects the 256 hold muxes of the egress output
  register as well as its gate, and the update's 12% more wire
  capacitance takes the margin that the frozen partition had.
- ``clocks``: the same clock pin as above, at 228.79 ps.

