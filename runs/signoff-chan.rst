===============================
Sign-off of the routed partition
===============================

The whole sign-off ran on the partition of runs/route-chan-margins.rst::

  signoff run signoff/rlt_chan.toml --out build/signoff_full/rlt_chan -j 8 --record

Verdict: SIGNOFF FAIL, with 26 checks passed and two failed, slack and
electrical. frozen, rebuilt, levels, goals and faults had nothing to judge.
The run took 40 minutes, most of them in drc with the kit's extra rules.
Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (coverage 99.6% of lines and 99.4% of branches, mutants 90%)
   * - size, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, routing, antenna
     - pass, no router marker
   * - power, ir
     - pass, 41.8 mW, static drop 2.5 mV (0.21%)
   * - drc, lvs
     - pass, no marker
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass, with clock latency 2.30 ns, skew 0.114 ns, port skew 0.062 ns,
       clock slew 42 ps at typical
   * - slack
     - fail: setup -0.345 ns at slow, 7 of 7,767 endpoints
   * - electrical
     - fail: three SRAM data outputs over their 64 fF limit at slow, one
       at typical

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Slow
     - Typical
     - Fast
   * - setup, functional
     - -0.345
     - 1.128
     - 1.906
   * - hold, functional
     - 0.178
     - 0.137
     - 0.097
   * - hold, shift
     - 0.317
     - 0.183
     - 0.097

The setup misses all start at ``llr_ready`` and end at the egress output
register, through the last mux stage that the placer left beside the
entries (runs/route-chan-margins.rst)::

  fail setup/func/slow_1p08V_125C: -0.34489 ns (at least 0), llr_ready to
  u_egress.out_q[165]_reg/D; 7 of 7767 endpoints miss, by 0.9356 ns in all

The load misses are on SRAM data outputs whose capture register was
placed away from the pin. Global routing read them at under half of their
extracted load, so the 50% load margin of that stage's repair did not
reach them::

  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
  u_planes.g_plane[1].u_sram.u_macro/A_DOUT[32] 73.87 fF (at most 64),
  u_hist.u_sram.u_macro/A_DOUT[1] 71.08 fF (at most 64)

Both misses come from the placement of the egress and SRAM read
registers, which the placement stage can keep beside their pins. A
buffer placed at each of the three SRAM outputs in a routing ECO would
clear the second.
