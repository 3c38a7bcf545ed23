=========================================
Sign-off of both levels after the RTL freeze
=========================================

The whole sign-off ran on the partition of runs/route-chan-eco.rst and
the top of runs/route-top.rst, from the RTL frozen at commit fd5de4e::

  signoff run signoff/rlt_chan.toml --out build/signoff/rlt_chan -j 6 --record
  signoff run signoff/rlt_top.toml --out build/signoff/rlt_top -j 8 --record

Partition
=========

``SIGNOFF PASS rlt_chan: 28 passed`` in 50 minutes, 48 of them in the
kit's DRC deck with its extra rules. An earlier whole run of the same
database failed only its gate-level simulation, because the bench's files
were replaced while it ran; the check alone then passed all 24 items on
the same netlists, and the run above repeated everything.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup slack, func (ns)
     - 0.056
     - 1.418
     - 2.129
   * - hold slack, func (ns)
     - 0.199
     - 0.159
     - 0.077
   * - hold slack, shift (ns)
     - 0.283
     - 0.159
     - 0.077

Clock latency 2.39 ns, skew 0.124 ns, port-register skew 0.067 ns, clock
slew 41 ps. Power 42.6 mW on the workload, static drop 1.36 mV (0.11%),
no DRC marker, LVS clean, 17,540 cells at synthesis and 27,117 placed.

Top
===

TOPRESULT
