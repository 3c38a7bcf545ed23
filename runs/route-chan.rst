==========================
First route of the partition
==========================

``make gds-chan`` took the partition of ``place-wirelength`` through the
clock tree, global and detailed routing, antenna repair, fill and GDS, with
the stage scripts as they stood shortly before commit a952cdb; the clock
tree stage changed after this run (runs/clock-tree-chan.rst). Timing is the flow's own, on OpenROAD's
extraction; the sign-off tool's timing, DRC and LVS have not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Final
   * - setup WNS / TNS at slow (ns)
     - -0.691 / -14.027
     - -0.742 / -2.632
   * - hold WNS at slow / fast (ns)
     - 0.153 / 0.051
     - -0.049 / -0.011
   * - clock arrival at slow, min / mean / max (ns)
     - 
     - 1.888 / 1.946 / 2.279
   * - clock arrival at fast, min / mean / max (ns)
     - 
     - 0.714 / 0.750 / 0.866
   * - clock slew at slow, max (ns)
     - 
     - 0.063
   * - hold buffers
     - 
     - 409, 0.77% of standard-cell area
   * - SRAM inputs with negative hold at slow / fast
     - 
     - 5 / 2 of 251, one hold buffer on an SRAM input
   * - global-route overflow
     - 
     - 0 (Metal2 52%, Metal3 56%)
   * - detailed-route violations
     - 
     - 0 after the third pass
   * - antenna violations
     - 
     - 0

The SRAM clock pins lead the registers facing them by 0.71 to 0.89 ns at
slow, short of the planned 1.1 ns; at fast the lead is 0.29 to 0.37 ns.
Hold at the SRAM inputs nearly closes without buffers, and the remaining
misses are a few tens of picoseconds. The worst setup paths run from
``llr_ready`` into the egress output register, 13 endpoints, against the
input budget counted from the mean clock arrival of 1.91 ns::

  llr_ready input external delay         5.00    6.91 ^
  u_egress.out_q[180]_reg
  slack (VIOLATED)                              -0.74

Open for this level: the SRAM clock lead, the ``llr_ready`` path (an RTL
change that takes ``llr_ready`` straight to a two-way mux on each bit of
the output register is the candidate), and the whole sign-off run.
