==================
Placement runs
==================

Both levels were floorplanned and placed with ``make place-top``, which
runs the partition first and gives the top its abstract and per-corner
timing views. Scan flops and chains, the clock gates, 5% derates and the
uncertainty are in every run.

place-norepair
==============

The first placement of the partition ran repair_design only. The slow
corner missed setup by 3.59 ns, almost all on ``llr_ready`` into the egress
buffer: the input drives the pop of the five-entry buffer and the enables of
the 258-bit output register, which the placer spread over the east third.
``repair_timing -setup`` was added after repair_design in the placement
stage. That is the planned exception for this input, which may drive more
than two levels of logic.

place-lanes64
=============

With repair_timing the partition closed to -0.015 ns (two input paths,
``hst_req`` and ``seq_cmd_valid``, against their 5.0 ns budgets) and the
top to -0.103 ns, on the arbiter's output buffer. The partition outline was
2,423.52 by 536.76 um and the die 3,283.20 by 2,528.82 um.

place-lanes32
=============

The same flow on commit b980437, with MAP_LANES 32.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_chan
     - rlt_top
   * - outline (um)
     - 2,423.52 x 532.98
     - 3,263.52 x 2,513.70
   * - utilization at floorplan
     - 0.539
     - 
   * - placed standard cells
     - 23,497
     - 18,462
   * - repair buffers
     - 2,642
     - 2,823
   * - setup WNS / TNS (ns)
     - -0.012 / -0.035
     - -0.292 / -1.335
   * - scan chains (flops)
     - 939, 939, 939, 937
     - 791, 791, 790 (clk_core), 90 (clk_reg)

Both levels are within the 5% allowance of the period (-0.43 ns). The top's
worst path runs from the arbiter's round-robin pointer through the grant,
the select fanout of the first-level mux at ``u_chan1`` and about 1.3 ns of
wire to the output buffer at the east edge::

  u_arb.pointer_q[0]_reg/Q              0.47    0.47 v
  u_arb.u_mux01/fanout3457/X            0.20    5.14 v
  _12637_/Y (sg13g2_o21ai_1)            1.33    7.10 ^
  u_arb.u_outbuf.head_data_q[30]_reg/D          8.28
  slack (VIOLATED)                             -0.29

The partition's worst paths are again the two east-edge inputs. Hold is
negative only at SRAM inputs, which the planned early SRAM clock covers at
the clock-tree stage. Layout pictures: ``rlt_chan_placed.png`` and
``rlt_top_placed.png``.

Not run: clock tree, routing, extraction, DRC and LVS.

place-arb
=========

The arbiter's round robin was rewritten as a flat and-or of the valid bits
from a one-hot pointer, and the buffer's occupancy now gates only the grant,
not the select of the first-level muxes. The partition is unchanged.

.. list-table::
   :header-rows: 1

   * - rlt_top
     - place-lanes32
     - place-arb
   * - setup WNS (ns)
     - -0.292
     - -0.126
   * - setup TNS (ns)
     - -1.335
     - -0.126
   * - placed standard cells
     - 18,462
     - 18,444

One path is left: from the state of ``u_retry``'s channel 1 sequencer to
the offset table's write data in the south band, with about 2 ns of wire.

place-egress and place-wirelength
=================================

With the egress flags given a reset (commit 972992b, for the four-state
check) the partition placed at -0.465 ns, outside the 5% allowance. The
worst path ran from ``llr_ready`` into the egress output register, and its
last gate was a single-strength ``sg13g2_nand3_1`` driving about 1 mm of
wire::

  llr_ready (in)                               5.02 ^
  fanout4324/X (sg13g2_buf_16)          0.11    6.43 ^
  _19672_/Y (sg13g2_nand3_1)            1.61    8.04 v   0.15 pF, slew 2.08
  u_egress.out_q[84]_reg/D                      8.48
  slack (VIOLATED)                             -0.46

repair_timing left it, since the kit has no stronger nand3 or o21ai and it
did not buffer the wire. The placement stage now buffers every net longer
than 400 um in repair_design. The same run showed that the scan enable
reached all 3,756 scan flops through one net: case analysis holds it at 0
in functional mode, so repair_design had skipped it. The scan enable and
test mode are now released for the design repair (commit 58cf02b).

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_chan, place-egress
     - rlt_chan, place-wirelength
     - rlt_top, place-wirelength
   * - setup WNS / TNS (ns)
     - -0.465 / -5.034
     - -0.275 / -3.471
     - -0.401 / -4.614
   * - repair buffers
     - not kept
     - 4,518
     - 5,949
   * - placed standard cells
     - not kept
     - 25,288
     - 21,610
   * - logic cells at synthesis
     - 17,026
     - 17,026
     - 13,623

Both levels are within the 5% allowance. The partition's worst path is
still ``llr_ready`` into the egress output register, now through buffered
wires. The top's worst path runs from a channel sequencer's state in
``u_retry`` through the offset-table request arbitration to the write-data
register of ``u_offs`` in the south band, about 20 levels with 1.5 ns of
wire; registering ``u_retry``'s offset request is the next change there.
The outlines are unchanged. Layout pictures are from this run.
