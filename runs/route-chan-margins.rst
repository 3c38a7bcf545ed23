===========================
Second route of the partition
===========================

The partition is routed by ``make route-chan`` on the database of its
clock tree, and streamed by ``make gds-chan``. Global routing holds back
0.65 of Metal2's capacity, 0.5 of Metal3's and 0.15 of Metal4's and
Metal5's, on tracks of 0.48 um across and 0.42 um up. Signals route on
Metal2 to Metal5, with Metal1 for pin access, and the clock on Metal3 to
Metal5. Antenna diodes are placed from the global routes, fill goes in
before detailed routing, and any antenna left after it is repaired in a
round that takes the fill out and puts it back.

This run followed the first route and its sign-off checks. It is the same
placement (commit 58cf02b) with the tree of runs/clock-tree-chan.rst, names
of its own for every net that the tree stage adds, a port buffer on each
scan output, and repair at global route with margins of 40% on slew and
50% on load.

Global route
============

The first global route had no overflow, and the repair on its parasitics
(87 buffers for slew and load, 135 hold buffers) rerouted without any. The
busiest layers are Metal2 and Metal3, in the band under the plane strip and
around the mapper. Metal4 runs up and is cut by the SRAMs and the strip,
so it stays little used.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - Metal2
     - 88,115
     - 46,163
     - 52.4%
   * - Metal3
     - 152,133
     - 85,504
     - 56.2%
   * - Metal4
     - 215,052
     - 26,317
     - 12.2%
   * - Metal5
     - 258,388
     - 79,697
     - 30.8%

Antennas and detailed route
===========================

The global routes broke the antenna rule on 22 nets, which took 31 diodes.
Detailed routing (eight threads) ended with no marker after its 4th pass.
One net broke the antenna rule on the detailed wires, and one more diode
and a second detailed route cleared it. The stage took 23 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - wire length (um)
     - 1,731,986 (Metal2 361,606, Metal3 614,984, Metal4 184,886,
       Metal5 570,508)
   * - vias
     - 183,648
   * - router markers
     - 0
   * - antenna violations after routing
     - 0
   * - cell area with macros (um2), utilization
     - 786,774, 62%
   * - clock buffers
     - 621

Timing after extraction
=======================

The final stage extracts the routed layout with the kit's rules and scales
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, as
sign-off does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup WNS / TNS (ns)
     - -0.446 / -1.898
     - 1.848 / 0
   * - hold WNS (ns)
     - 0.145
     - 0.066
   * - register clock arrival, min / mean / max (ns)
     - 2.390 / 2.437 / 2.492
     - 0.862 / 0.920 / 0.967
   * - SRAM lead over the facing registers (ns)
     - 0.967 to 1.056
     - 0.393 to 0.424
   * - worst hold slack at the driven SRAM inputs (ns)
     - 0.145
     - 0.087

No hold buffer drives an SRAM input. There are 159 hold buffers, 0.30% of
the standard-cell area. The margins took the SRAM inputs' slew under their
0.595 ns limit, but three SRAM data outputs (plane 1 bit 32, histogram
bits 1 and 4) still drive about 70 fF against 64 fF after extraction. The
setup misses are all ``llr_ready`` into the egress output register::

  llr_ready (in)                                      7.47 ^
  fanout4565/X (sg13g2_buf_16)               0.15    9.24 ^
  _20474_/Y (sg13g2_nand3_1)                 0.97   10.21 v   0.09 pF
  wire4265/X (sg13g2_buf_16)                 0.43   10.65 v
  u_egress.out_q[165]_reg/D                          10.72
  slack (VIOLATED)                                   -0.45

The last mux stage of the egress buffer sits with the entries, about
400 um from the output register at the east edge, and the kit has no
stronger nand3. Neither repair_timing nor the stage's own sizing can reach
it, so it stays open for the placement of the egress logic.
