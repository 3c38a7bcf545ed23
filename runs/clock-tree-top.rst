=====================================
Clock tree and first route of the top
=====================================

``make cts-top`` built the top's tree on the placement of commit 58cf02b,
with the views of the routed partition (runs/route-chan-margins.rst). Two
edits of the tree stage came after the partition's run (the spans' path
around macros, and the legalizer's reach). The partition's stages were
run again with them from the tree on and gave the same database, views and
GDS, so the signed-off partition stands.

Tree
====

The four partition clock pins are taken off the clock net before the tree
builder runs, which would otherwise balance the top's registers to the
partitions' insertion delay with a chain of 289 small buffers. They hang
on a symmetric trunk instead: two buffers from the clock port to a root at
the pins' mean height, 45 um east of the partitions, then one buffer at the
mean height of each pair, and one beside each pin. The trunk runs in the
east column, since the 30 um channel beside the partitions had no room for
its buffers. The top's own registers then wait for the partitions'
insertion delay, which the slow view gives as 2.306 ns, through a chain of
``sg13g2_buf_4`` between the port and their tree, one buffer at a time
until their mean meets it. That took eight buffers. The two offset SRAMs
hang on early taps as in the partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - partition clock pins (ns)
     - 0.826, within 1 ps of each other
     - 0.326
   * - partition registers, pin plus the view's insertion delay (ns)
     - 3.132
     - 
   * - top registers, min / mean / max (ns)
     - 3.320 / 3.469 / 3.679
     - 1.322 / 1.386 / 1.504
   * - offset SRAM lead over the facing registers (ns)
     - 1.104, 1.156
     - 0.492, 0.515
   * - worst hold slack at the SRAM inputs (ns)
     - 0.229
     - 0.161
   * - setup WNS / hold WNS after repair (ns)
     - 0.015 / 0.199
     - 2.581 / 0.051

Three hold buffers were added, none at an SRAM input. The top's registers
met the partitions' registers within 0.02 ns when the chain was cut, but
the SRAM spans, legalization and repair moved them 0.34 ns later at the
slow corner. The chain should be measured again after legalization.

First global route
==================

The congestion map of the first global route, from the tree's database
with the partition's layer adjustments (0.65 on Metal2, 0.5 on Metal3 and
0.15 above) stopped after ten rip-up rounds, is ``rlt_top_congestion.png``
(green is free, red is full, and the partitions and SRAMs are blocked). It
kept an overflow of 8,630 (Metal2 3,708, Metal3 2,093, Metal4 1,742,
Metal5 978, TopMetal1 109). With 50 rounds the router had not finished after
30 minutes, so the run was stopped before detailed routing.

The overflow lies along the partitions' east edges, where each partition's
LLR, table, sequencer and histogram pins enter, around the two first-level
arbiter mux fences beside ``u_chan1`` and ``u_chan2``, and in the channel
between ``u_chan2`` and ``u_chan3``. The crossing bus stripe in the middle
of the column and the arbiter's output buffer at the east edge are busy
but not full. TopMetal1 carries 4% of its capacity.

One rerun of the map with less capacity held back (0.3 on Metal2 and
Metal3, 0.15 on Metal4 and Metal5, 0.1 on TopMetal1) kept 4,829 after ten
rounds, in the same places. The adjustments alone do not open that strip.
It needs room beside the partitions' east edges, or the pins spread over
more of their height, which is a change of the floorplan.

Release 1.1: reading of the top's tree after the update
=========================================================

This is a reading of the release run of commit 9f0a22b
(runs/release-1.1.rst, The release run of 9f0a22b), on its ECO databases
(``build/chan_eco``, ``build/top_eco``) with the update's cell views. It
changes nothing in the release. ``scripts/clock_reading.tcl`` (``make
clock-reading`` with the ECO folders, as its comment gives) times the
flat netlist of both levels with each level's extracted parasitics, one
corner per session, and prints each clk_core clock pin's arrival with the
clock gate (``sg13g2_slgcp_1``) and leaf above it, the placed location of
the top's registers, and, for each of the top's hold buffers
(``holdN``), the worst hold path through it. Late arrivals are read at
slow, early ones at fast. The figures below are from that run's two logs;
the cause given for each pattern is read from the logs and the flow's
scripts, and no change was tried.

Where the registers sit
-----------------------

.. list-table::
   :header-rows: 1

   * - clk_core arrival (ns)
     - Pins
     - Slow, late: min / mean / max
     - Fast, early: min / mean / max
   * - the top's registers
     - 2,425
     - 3.497 / 3.906 / 4.358
     - 1.248 / 1.412 / 1.614
   * - the partitions' registers
     - 15,088
     - 3.740 / 4.015 / 4.276
     - 1.344 / 1.441 / 1.570
   * - the top's offset SRAMs (``u_offs.u_offset0``, ``u_offset1``)
     - 2
     - 2.612, 2.497
     - 0.949, 0.901
   * - the partitions' SRAMs
     - 16
     - 2.593 / 2.809 / 3.018
     - 0.949 / 1.008 / 1.044

The earliest top registers at slow are on the plain (ungated) tree:
``u_llrtab.state[7]`` at 3.497 ns (2,804, 1,183 um, leaf
``clkbuf_4_10_1_clk_core_regs``) and ``u_offs.addr_q[6]``, ``[13]``,
``[10]`` at 3.53 to 3.55 ns (2,447 to 2,548, 68 to 318 um), then the 41
registers behind ``u_llrtab.u_setup_gate`` at 3.555 ns. The latest are
``u_offs.write_q[0]`` and ``read_q[0]`` at 4.358 ns, also ungated, on
``clkbuf_leaf_107_clk_core_regs`` at the south-west (693, 34 and 785,
30 um), beside the offset SRAMs and about 1.7 mm west of the east column
that holds the other top registers; then the output buffer's tail
registers behind ``u_arb.u_outbuf.u_tail_gate`` at 4.349 to 4.353 ns. At
fast the order is much the same (1.248 ns at ``u_llrtab.state[7]``,
1.614 ns at the two ``u_offs`` registers).

Of the 2,425 top registers, 543 are ungated (late mean 3.772 ns, spread
0.861 ns) and 1,882 sit behind 41 gates. Within a gate's branch the
registers spread by 0.06 ns or less, except in the branches that reach
far: ``u_offs.g_macro[0].u_read_gate`` (64 registers from 1,630 to
2,796 um east, 0.395 ns), ``u_llrtab.u_entry_gate`` (0.358),
``u_regs.u_access_gate`` (0.285), ``u_retry.u_request_gate`` (0.266),
``u_offs.g_macro[1].u_read_gate`` (0.233) and the output buffer's tail
(0.183) and head (0.120) gates, 261 registers each. The branches' late
means, however, run from 3.563 ns (``u_llrtab.u_setup_gate``) to
4.261 ns (``u_retry.g_chan[1].u_seq.u_op_gate``), 0.698 ns apart
(a selection, earliest and latest):

.. list-table::
   :header-rows: 1

   * - Branch (gate)
     - Registers
     - Gate's clock input, slow (ns)
     - Registers' late mean, slow (ns)
   * - ``u_llrtab.u_setup_gate``
     - 41
     - 2.988
     - 3.563
   * - ``u_llrtab.u_request_gate``
     - 14
     - 3.111
     - 3.574
   * - ungated
     - 543
     -
     - 3.772
   * - ``u_retry.g_chan[2].u_seq.u_valley_gate``
     - 40
     - 3.604
     - 4.167
   * - ``u_arb.u_outbuf.u_tail_gate``
     - 261
     - 3.043
     - 4.210
   * - ``u_retry.g_chan[0].u_seq.u_op_gate``
     - 32
     - 3.616
     - 4.214
   * - ``u_retry.g_chan[0].u_seq.u_cmd_gate``
     - 40
     - 3.586
     - 4.218
   * - ``u_arb.u_outbuf.u_head_gate``
     - 261
     - 3.059
     - 4.230
   * - ``u_retry.g_chan[1].u_seq.u_op_gate``
     - 32
     - 3.584
     - 4.261

The tree stage hangs each gate's clock input on a tap of the tree
through a span of ``sg13g2_buf_4`` (``hang_on_tap`` in flow/cts.tcl) so
that its registers' late mean meets the plain registers' late mean, and
its log gives every gate within 0.12 ns of that aim when it was hung.
The gates are hung one after the other, and the log shows later gates
taking taps on the spans of earlier ones: ``u_retry.g_chan[2].u_seq.u_valley_gate``
hangs on the span of ``g_chan[0]``'s op gate, which hangs on the span of
``g_chan[0]``'s cmd gate; ``u_llrtab.u_lg_gate`` and ``u_weight_gate``
hang on the output buffer's head and tail spans; four gates hang on the
span of ``u_offs.g_macro[1].u_read_gate``. A span measured when its own
gate was hung takes more load later, and the stage measures no gate
again once all are hung. At the tree stage's end the top's registers
already spread over 0.789 ns at slow (``4_cts.clock.txt``: 3.575 to
4.363 ns), so the spread comes from the tree stage, not from routing.

How much of the skew figure is what
-----------------------------------

Sign-off's ``clock_skew_ns`` at rlt_top_eco is 0.817 ns in this run
(0.836 ns in the run of a20e543). At a top level it counts only the top's
own registers, not macros' pins or the partitions' registers (sign-off's
help, levels). So the offset SRAMs' early taps add nothing to it: their
clock comes about 1.3 ns before the top registers' mean at slow, the lead
that the tree stage aims at (``cts(macro_lead)`` 1.1 ns), and the reading
finds no hold buffer at an SRAM input. The reading's spread of late
arrivals over the same registers is 0.861 ns. Its parts:

- the gates: the branches' late means span 0.698 ns, and the latest
  seven branches (4.167 to 4.261 ns) hold 706 registers, among them the
  output buffer's 522. This is the largest part;
- the plain tree: both ends of the spread are ungated registers, so the
  plain tree alone spans the whole 0.861 ns; its two latest registers
  lie by the offset SRAMs, far from the rest of the top's logic;
- within-branch spread: up to 0.395 ns in the five far-reaching branches
  above, 0.06 ns or less in the other 36.

Which hold paths took the buffers, and why
------------------------------------------

The top has 943 hold buffers in this run (946 in the run of a20e543;
239 in release 1.0). The update's ECO added none, so all come from the
frozen flow's hold repair at the tree stage (``repair_timing -hold``
with 0.05 ns of margin, func mode, fast corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Worst hold path through the buffer
     - Buffers
     - Distinct paths
     - Capture minus launch clock at fast (ns): min / mean / max
     - Hold slack at fast now (ns): min / mean
   * - top register Q to a top register's scan input SCD, across
       branches
     - 701
     - 301
     - -0.092 / 0.066 / 0.260
     - 0.012 / 0.133 (all 307 scan paths)
   * - top register Q to SCD, same branch
     - 11
     - 6
     - 0.101 / 0.110 / 0.145
     -
   * - top register Q to D (across branches)
     - 7
     - 6
     - -0.049 / 0.062 / 0.119
     - 0.043 / 0.235
   * - port ``bm_wdata_in`` to D
     - 188
     - 126
     - -0.104 / -0.064 / -0.014 (from the port's data arrival)
     - 0.121 / 0.188
   * - ports ``dec_synd_weight``, ``dec_synd_chan``, ``dec_synd_valid``,
       ``dec_llr_ready`` to D
     - 35
     - 17
     - -0.005 to 0.092
     - 0.118 / 0.16
   * - top register Q to port ``dec_synd_ready``
     - 1
     - 1
     -
     - 0.085

Three quarters of the buffers (712) sit on scan hops, a register's Q
straight into the next register's SCD with no logic between, and 701 of
those hops join registers behind different gates. Such a hop has only
the launching flop's clock-to-Q against the capture flop's hold time
plus the skew between the two branches; with the branches' early means
0.263 ns apart at fast (1.285 to 1.548 ns), a hop into a later branch
needs delay. The hops with
the most skew (0.21 to 0.26 ns at fast) run from ``u_llrtab`` and
``u_retry.g_chan[2]`` registers into ``u_retry.g_chan[1].u_seq`` and
``g_chan[0].u_seq`` registers, whose gates are among the latest. The
func constraints hold ``scan_en`` at 0, but the cells' hold checks at
SCD are not conditioned on it, so the hops are timed and repaired in func
mode.

The 223 buffers on input ports sit on paths whose minimum input delay is
0 from the port budgets' reference clock pin (``bm_wdata_in`` and the
decoder's syndrome and ready inputs, constraints/rlt_top.func.sdc). They
now hold 0.12 to 0.23 ns of slack at fast, more than the 0.05 ns margin
that the tree stage repaired to, so after routing many of them are more
than the paths need. This reading did not time those paths without the
buffers.

What would recover the margin and the buffers
---------------------------------------------

For the next job; none of it is in release 1.1, and none was tried.

- Scan order by clock branch: stitch the registers of one gate next to
  each other, and order the branches along each chain from the latest to
  the earliest clock (flow/chain.tcl), so that a hop across branches has
  its capture clock at or before its launch clock. That takes the skew
  out of the 701 cross-branch hops, which hold 74% of the top's hold
  buffers; shift mode's setup has the whole shift period to spare.
- Balance the gates after all are hung: hang no gate on another gate's
  span, measure every branch again once the gates and SRAM taps are in
  and the cells legalized, and move the gates whose branch mean lies
  more than the tolerance off. Branch means 0.698 ns apart at slow are
  what the sign-off skew and the cross-branch hops both come from.
- Give the far ungated ``u_offs`` registers by the offset SRAMs
  (``write_q``, ``read_q``) a leaf from a tap of their own arrival, as the
  clock-leaf stage does for registers far from their driver.
- Measure the top's delay chain against the partitions' registers after
  routing: the tree stage sized it to put the top's registers 0.188 ns
  after the partitions' at slow (``4_cts.blocks.txt``), and the routed
  flat timing puts them 0.109 ns before (this run, after the update),
  against the aim of 0.05 ns. One buffer of the chain (0.13 ns step)
  added in an ECO round on the routed database would bring that near the
  aim.
- Check the input-port hold buffers on the routed parasitics and take
  out those whose paths keep the margin without them, in a scripted ECO
  round that times each removal.

Hold at fast at rlt_top_eco (+0.010 ns in this run, sign-off) is set by
a scan hop, ``u_offs.write_q[1]`` into the SCD of
``u_regs.access_wdata_q[25]`` (behind ``u_regs.u_access_gate``), in
sign-off and in flat timing alike (+0.004 ns in flat timing of the frozen
netlists); the first two changes act on that kind of path.

Release 1.2: reading of the top's tree after the update
=======================================================

The same reading (``make clock-reading`` with the ECO folders) on the
ECO databases of release 1.2's release run, ``make signoff`` of commit
40e5910 (runs/release-1.2.rst), which is not signed off. The tree stage
now balances every branch again in a session of its own and orders the
scan chains by clock branch (specification, Tree balance and scan
order).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - the top's registers, slow late min / mean / max (ns)
     - 3.761 / 4.023 / 4.494
     - 3.497 / 3.906 / 4.358
   * - the top's registers, fast early min / mean / max (ns)
     - 1.386 / 1.459 / 1.688
     - 1.248 / 1.412 / 1.614
   * - the partitions' registers, slow late mean (ns)
     - 4.065
     - 4.015
   * - the 41 gates' branch means, slow
     - 3.764 to 4.304 ns (0.540 ns apart)
     - 3.563 to 4.261 ns (0.698 ns apart)
   * - hold buffers
     - 313
     - 943
   * - of which on scan hops Q to SCD (across branches, within one)
     - 57 (4, 53)
     - 712 (701, 11)
   * - of which on ``bm_wdata_in`` to D
     - 246
     - 188

The scan hops, which took 712 hold buffers, take 57, and most of the
rest sit on the buffer manager's write-data inputs, whose hold buffers
keep less than the 0.17 ns that the routed ECO round asks before it
takes one out (none of 168 was taken out). The branches still spread
over 0.540 ns at slow, from ``u_llrtab.u_synd_gate`` (3.764 ns) to
``u_retry.g_chan[3].u_seq.u_valley_gate`` (4.304 ns). The tree stage's
balance passes did not converge at the top (45 of 102 branches more than
0.03 ns off their aim after the third), and routing moves the branches
apart as in the partition (runs/clock-tree-chan.rst, Release 1.2). The
latest register is ``u_llrtab.state[3]`` on the plain tree at 4.494 ns.
Sign-off's clock skew at rlt_top_eco is 0.702 ns.

Release 1.2, second attempt: the balance at the top
===================================================

The first attempt's top hung each branch on a tap and aimed it at the
mean of all plain registers, about half of which sat on hung leaves. A
reading of one balance pass (``scripts/balance_drift.tcl``) on the
trial tree of commit 922bdd3 showed what moved: by the pass's end the
plain registers came 0.071 ns later than at its start, each branch moved
+0.067 ns on average after it was hung (deviation 0.050 ns), and the
branches hung on the builder's delay buffers 0.044 ns more than the aim.
Each pass thus undid half of itself (100, 59 and 32 branches hung again).

The second attempt aims every branch at the plain registers on the
builder's own leaves and starts each span with a ``sg13g2_buf_2``. The
same reading on the tree stage's first database of its release run
(``make signoff`` of 261d7ff, ``build/top/4_cts_tree.odb``): 39 of 49
branches hung again in one pass, the aim moved +0.020 ns over the whole
pass, and each branch moved -0.002 ns after it was hung (deviation
0.008 ns). Of the 10 branches still more than 0.03 ns off at the pass's
end, 9 were so when hung: no tap among the six tried came nearer. The
release run's three passes hung 39, 7 and 6 branches again and left 7 of
49 more than 0.03 ns off (worst 0.074 ns), against 45 of 102 in the
first attempt. The builder had left 9 of the top's registers beside its
leaf buffers; they took 6 leaves of their own. At the tree stage the
top's registers spread over 0.184 ns at slow and 0.062 ns at fast
(0.299 and 0.249 ns in the first attempt's run).
