==========================
Clock tree of the partition
==========================

The partition's tree is built by ``make cts-chan`` from the clock pin at the
middle of the east edge, on the placed database. The tree builder takes the
registers only: the four SRAM clock pins are taken off the clock net first
and hung on early taps afterwards, and the eight clock gates of the table
copies are hung again where their registers meet the mean of the others.
Slack is then repaired against port budgets that count from the built
tree's mean arrival.

Tree settings
=============

Leaves hold eight sinks at most, which is Liberty's fanout limit. The
cluster diameter and the distance between buffers were chosen on three
trees built from the same placement, with the SRAMs off the net and before
any repair. Arrivals are the slow corner's, at the registers outside the
clock gates.

.. list-table::
   :header-rows: 1

   * - Diameter, buffer distance (um)
     - Mean (ns)
     - Min to max (ns)
     - 5% to 95% (ns)
     - Gated registers, mean (ns)
   * - 60, 100
     - 2.30
     - 2.13 to 2.61
     - 2.27 to 2.39
     - 2.04
   * - 100, 200
     - 1.93
     - 1.88 to 2.18
     - 1.89 to 2.00
     - 1.69
   * - 100, 300
     - 1.80
     - 1.71 to 2.00
     - 1.74 to 1.92
     - 1.62

The flow uses 100 and 200 um. The tree builder treats the clock gates as
macro sinks and balanced them coarsely, so their 261 registers came 0.23 to
0.26 ns early. That is what set the fast-corner hold misses on the scan
paths out of the table copies (up to 0.36 ns). Each gate is now moved onto
the tap of the tree that puts the mean of its registers within 0.05 ns of
the mean of the others.

SRAM clocks
===========

Each SRAM clock pin is driven by a buffer just off the pin, fed from a tap
of the tree through buffers every 400 um. The tap is chosen by timing the
best few in place, for a lead of 1.1 ns over the registers that drive the
SRAM's inputs. On taps of the register tree alone the west SRAMs got no
more than 0.58 to 0.67 ns, because they lie 2 mm from the clock pin. Four
``sg13g2_buf_4`` between the clock port and the tree now delay every
register by about 0.5 ns at the slow corner, and the SRAM spans start ahead
of them.

The first trees were judged with the platform's correlated clock RC. After
routing, the extracted leads came out 0.2 to 0.3 ns shorter (0.71 to
0.89 ns), with five SRAM inputs failing hold by up to 49 ps. The same
layout, estimated with the technology LEF's Metal4 values, gave leads
within 0.05 ns of the extracted ones, so the tree stage now estimates clock
wires that way.

Input paths
===========

repair_timing leaves paths that start at an input port alone, and those
carry the partition's worst slack (``llr_ready``, ``rst_core_n``). The tree
stage sizes up the cells on each failing input path, one step at a time
while the endpoint's slack improves.

Result
======

Run on the placement of commit 58cf02b. Slack is on placement parasitics,
after setup and hold repair (hold margin 0.05 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - setup WNS / TNS (ns)
     - -0.627 / -10.883
     - 1.465 / 0
   * - hold WNS (ns)
     - 0.186
     - 0.051
   * - register clock arrival, min / mean / max (ns)
     - 2.349 / 2.387 / 2.461
     - 0.878 / 0.935 / 0.990
   * - SRAM lead over the facing registers (ns)
     - 1.013 to 1.116
     - 0.419 to 0.456
   * - worst hold slack at the 251 driven SRAM inputs (ns)
     - 0.186
     - 0.114

The SRAM clock slew is 0.04 ns, and no hold buffer drives an SRAM input.
Hold repair added 24 buffers, 218 um2 or 0.05% of the standard-cell area.
With the first trees, whose registers spread over 0.8 ns, it had added
823.
