===================================
Partition route with the ECO stage
===================================

``make gds-chan`` took the partition from the RTL of the second review's
fixes (commit c797934) through placement, tree, route and GDS in 37
minutes on 8 threads, and the ECO stage of commit 011e14c then repaired
the routed database. An earlier run of the same flow from a clean build
folder on commit f3f32a4 (the RTL before those fixes) took 42 minutes and
gave the same database as that commit's record, so the partition rebuilds
from committed files.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - f3f32a4, clean build
     - c797934, routed
     - after the ECO
   * - setup WNS / TNS at slow (ns)
     - -0.446 / -1.898
     - -0.131 / -0.694
     - +0.012 / 0
   * - hold WNS at slow / fast (ns)
     - 0.145 / 0.066
     - 0.163 / 0.030
     - 0.162 / 0.030
   * - hold buffers (share of cell area)
     - 159 (0.30%)
     - 238 (0.44%)
     - 238 (0.44%)
   * - router violations
     - 0
     - 0
     - 0

Placement setup went from -0.275 ns to -0.002 ns once ``llr_ready``
reached each egress register through one kit mux. After routing, the two
worst paths started at input ports, which ``repair_timing`` leaves alone::

  Startpoint: tab_valid (input port clocked by clk_core)
  Endpoint: u_mapper.load_data_q[16]_reg
       1    0.10    0.96    0.83    9.93 v _22109_/Y (sg13g2_nand2_1)
                                 -0.13   slack (VIOLATED)
  Startpoint: seq_cmd_valid (input port clocked by clk_core)
  Endpoint: u_fdq.cmd_data_q[19]_reg
                                 -0.11   slack (VIOLATED)

The ECO stage extracts the routed wires in a session of its own (the
extraction drops the router's patches from the database it reads), reads
the slow and fast SPEF, and repairs setup and hold with a 30 ps margin. It
resized 10 cells, one of them back, so 9 cells changed and their 17 nets
were routed again, with no router violation and no antenna violation. A
first version crashed in ``repair_timing`` (signal 11 in
``GlobalRouter::addDirtyNet``), because the resizer reports each change to
the global router, which holds no routes in a new session;
``global_route -start_incremental`` ahead of the repair serves it.

The run of the ECO stage on a copy of the routed database and the one in
the build gave the same slack to the picosecond.

SRAM inputs
===========

This is the run of review finding 9. After the tree, and again on the
final database, no hold buffer sits on any of the 251 SRAM input pins,
and their hold slack stays positive at both corners. Clock slew at the
SRAM pins is about 40 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement parasitics)
     - Final database (extracted)
   * - worst hold slack at an SRAM input, slow / fast (ns)
     - 0.234 / 0.156
     - 0.162 / 0.105
   * - SRAM clock lead over the facing registers, slow (ns)
     - 
     - 0.94 (histogram), 1.06 to 1.08 (planes)
   * - hold buffers on SRAM inputs
     - 0
     - 0

The histogram SRAM's lead is 0.94 ns, short of the planned 1.1 ns, and its
inputs still hold with 0.16 ns at slow. At the top the two offset SRAMs'
280 inputs hold with 0.258 ns at slow and 0.149 ns at fast, with 3 hold
buffers on them.

Trial: a second ECO round on the partition
==========================================

Flat timing at fast (runs/signoff-final.rst) reads the channel inputs up
to 0.112 ns short of hold at the ingress registers. The partition's own
timing passes the same path with 0.089 ns. The flat run counts the port
budgets from the early clock arrival of a reference register behind a
clock gate in ``u_chan0``. It checks against the late arrival of the
ingress register at another partition's west edge, 0.373 ns apart at
fast. In the partition alone, the gap from its own reference to the same
register is 0.127 ns.

A trial on branch ``wt-flat`` (commit 40656a0) ended the partition's ECO
stage with the top's second round (``flow/eco_round.tcl``). The round
made the 71 channel inputs' hold budget 0.22 ns earlier, for its repair
only. Figures of that trial (flow's own extraction):

- hold repair inserted 217 buffers for 75 endpoints. repair_timing itself
  reported 14, which is why the round now counts them by name;
- the legalizer moved none more than 19 um, beside the ingress registers;
- the 418 nets of the 218 changed cells routed again with no router or
  antenna violation;
- setup rose from +0.012 to +0.026 ns at slow (one cell resized), and
  hold was 0.162 / 0.033 ns at slow / fast;
- hold buffers came to 455 (0.84% of cell area), none on the 251 SRAM
  inputs, whose hold was unchanged.

A whole ``signoff run`` on that trial partition gave ``SIGNOFF PASS
rlt_chan: 28 passed``: setup +0.073 ns at slow, hold +0.080 ns at fast,
42.7 mW. Its figures are not in runs/signoff.csv, which holds the flow's
own runs.

Flat timing of that partition with the top of runs/route-top.rst met hold
on every channel input at fast, worst +0.007 ns (``ch2_rd_data[12]``). The
top's own inputs still missed: ``bm_wdata_in`` into ``u_bmpipe`` (144
endpoints, worst -0.049 ns) and ``dec_synd_weight`` into ``u_llrtab``
(worst -0.013 ns). The top's try at those is in runs/route-top.rst; it
failed in global routing. So the partition's round did not join the flow:
both levels keep the databases of their passing sign-off runs, and the
miss stays in signoff/pending.
