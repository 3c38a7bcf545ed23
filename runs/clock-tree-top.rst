=================================
Clock tree and first route of the top
=================================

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
