===========================
Synthesis and the lane count
===========================

The first synthesis of the full RTL ran with the flow's own script
(``make synth-chan synth-top``), mapping for delay to the kit's slow
library, without the banned cells. Counts are kit cells less buffers, tie
cells and inverter pairs, from ``build/*/synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - MAP_LANES
     - Logic cells
     - Flip-flops
     - Clock gates
     - Plan
   * - rlt_chan
     - 64
     - 17,581
     - 3,748
     - 16
     - 15,000
   * - rlt_chan
     - 32
     - 17,109
     - 3,754
     - 8
     - 15,000
   * - rlt_top (own logic)
     - 
     - 13,601
     - 2,462
     - 0
     - 13,500

MAP_LANES is set to 32, the count nearer the plan. The two settings differ
by only 472 cells (2.7%): with 32 lanes the mapper needs a half-select mux
on each lane and a fifth egress entry, which take back most of what the
narrower lookup saves. The partition stays 14% over the plan (2,109 cells)
and the top is within 1% of it. The plan's estimate is corrected to these
counts; no function was cut or added to move them. At 32 lanes the bench
passes with ``llr_latency_cycles`` 8 and ``frame_cycles`` 512.

The same RTL mapped with an area-oriented ABC script gave 11,801 cells at
64 lanes and 12,754 at 32. The flow keeps the delay-oriented script,
because the area script left long ripple carries in the table builder.
