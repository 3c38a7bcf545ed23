===================================
First sign-off checks of the partition
===================================

The sign-off command ran on the routed partition of ``route-chan`` (commit
a952cdb) with the layout, timing and deck checks and the logic checks on
the final netlist; drc, power, ir and the function checks were left out of
this run. Verdict: SIGNOFF FAIL, 11 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, antenna, routing, macros, corners, clocks, sdc,
       constrained, exceptions
     - pass
   * - lvs
     - pass, 11 of 11 items
   * - slack
     - setup -0.686 ns at slow (``llr_ready`` to the egress output
       register, 7 of 7,767 endpoints), hold -0.019 ns at slow on one SRAM
       data input (``u_binupd.writeback2_q[6]`` to plane 2)
   * - electrical
     - plane 2's data outputs drive up to 90.2 fF against 64 fF, four SRAM
       data inputs reach 0.70 ns of slew against 0.595 ns, and the scan
       outputs have no port buffer
   * - parasitics
     - 24 of 26,723 loaded nets without parasitics, the SRAM clock nets
       that the tree stage added (``clock_delay0`` to ``3`` and the tap
       spans)
   * - structure, equiv, crossings
     - could not run: Yosys refuses the final netlist, in which a cell and
       a net are both named ``clock_delay0``

Figures: die 1.2917e6 um2, cell area 4.8122e5 um2, wire length 1.7318e6
um, setup slack -0.686 ns, hold slack -0.019 ns.

Each miss is for the flow to mend: unique names for the SRAM clock
buffers and their nets, their routing and extraction, buffers on the SRAM
data outputs next to the pins, port buffers on the scan outputs, and the
``llr_ready`` path.
