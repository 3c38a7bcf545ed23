=================
Late kit update
=================

``make kit-update`` with the generator of commit 65bb611, from an empty
build folder, read the platform's kit files and wrote the update's views
under ``build/kit_update`` in about 3 seconds. Its query gave the same six cells
at the slow, typical and fast corners::

  sg13g2_a22oi_1        four-input AND-OR-invert, !((A1*A2)+(B1*B2))
  sg13g2_buf_1          buffer at the smallest drive, 2.52 kohm (buffers span 2.52 to 0.16)
  sg13g2_dlygate4sd1_1  delay cell, 0.125 ns at the smallest slew and load, 2.4 times the fastest buffer
  sg13g2_dlygate4sd2_1  delay cell, 0.178 ns at the smallest slew and load, 3.5 times the fastest buffer
  sg13g2_dlygate4sd3_1  delay cell, 0.352 ns at the smallest slew and load, 6.9 times the fastest buffer
  sg13g2_inv_1          inverter at the smallest drive, 2.49 kohm (inverters span 2.49 to 0.16)
  extraction rules: capacitance x1.12 on 1001 rows of Metal1 to Metal5

The banned cells are removed from the three Liberty files and the cell LEF
rather than marked dont_use. Removal is safe because neither frozen database
contains an instance of them (below), so no instance loses its timing model.
OpenSTA reads each generated Liberty file with 78 cells (the kit's has 84),
and OpenROAD reads the technology LEF with the generated cell LEF (78
macros). The tri-state buffers and inverters stay, as the specification
says in its section "Late kit update".

Banned cells in the frozen databases
====================================

``make check-banned``, with ``BANNED_CHAN_ODB`` and ``BANNED_TOP_ODB`` set to
the frozen design's ``final.odb`` of each level, passed::

  PASS rlt_chan: no instance of the 6 banned cells among 73801
  rlt_top macro rlt_chan, 4 instances, not looked into
  PASS rlt_top: no instance of the 6 banned cells among 190062

Their netlists (``final.v``) agree: the flow kept the banned cells out of
synthesis and repair, so the frozen design has nothing to swap and no bad
case of its own. ``make check-banned-cases``, with ``BANNED_CASE_ODB`` set to
the frozen partition, therefore plants the cells in it, and each case failed
as it should::

  tests/cases/banned_frozen.tcl: fails with 'FAIL rlt_chan: 7 banned instances of 4 cells', as expected
  tests/cases/banned_list_empty.tcl: fails with 'FAIL rlt_chan: the banned list /dev/null names no cell', as expected
  tests/cases/banned_list_missing.tcl: fails with 'FAIL rlt_chan: no banned list at build/kit_update/missing.txt', as expected

``make check-banned`` with its defaults fails with ``FAIL no database at
build/chan_eco/final.odb``, since the ECO's databases were not in this
build folder.

Extracted capacitance
=====================

The frozen top's ``final.odb`` was extracted twice in OpenROAD
(``define_process_corner -ext_model_index 0 X``, ``extract_parasitics
-ext_model_file RULES``, ``write_spef``), once with the kit's rules and once
with ``build/kit_update/IHP_rcx_patterns_eco.rules``. This is the typical
corner, before the flow's corner scale. The kit's extraction equals the
flow's ``6_final.spef`` except for its date line. Each net's total
capacitance was taken from the two SPEF files and its routed length on each
layer from ``final.def``. The sample holds ten nets that run on Metal2 to
Metal5 only, spread over length, and the four with the longest TopMetal1
runs (the top routes signals up to TopMetal1).

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - On TopMetal1
     - Kit's rules (fF)
     - Updated rules (fF)
     - Ratio
   * - ``_02268_``
     - 1.0
     - 0%
     - 0.12
     - 0.13
     - 1.1200
   * - ``net2178``
     - 4.7
     - 0%
     - 0.45
     - 0.51
     - 1.1200
   * - ``net2165``
     - 7.2
     - 0%
     - 0.89
     - 1.00
     - 1.1200
   * - ``_01193_``
     - 11.8
     - 0%
     - 2.67
     - 2.99
     - 1.1200
   * - ``_02678_``
     - 27.9
     - 0%
     - 4.86
     - 5.44
     - 1.1200
   * - ``u_retry.g_chan[3].u_seq.valley_q[6]``
     - 74.5
     - 0%
     - 10.98
     - 12.30
     - 1.1200
   * - ``_09817_``
     - 146.8
     - 0%
     - 24.80
     - 27.77
     - 1.1200
   * - ``net9047``
     - 239.3
     - 0%
     - 38.89
     - 43.56
     - 1.1200
   * - ``net5``
     - 342.6
     - 0%
     - 39.27
     - 43.98
     - 1.1200
   * - ``net2400``
     - 3,333.7
     - 0%
     - 441.62
     - 494.62
     - 1.1200
   * - ``clock_trunk_root_net``
     - 1,991.2
     - 28.3%
     - 274.87
     - 300.20
     - 1.0922
   * - ``net9095``
     - 1,411.1
     - 39.6%
     - 261.62
     - 282.71
     - 1.0806
   * - ``net5592``
     - 1,322.1
     - 40.6%
     - 224.56
     - 242.04
     - 1.0778
   * - ``net5563``
     - 1,162.3
     - 42.0%
     - 166.63
     - 178.13
     - 1.0690

Every one of the top's 25,550 nets without TopMetal1 wire came out at
1.1200. The 444 nets with TopMetal1 wire lie between 1.0031 and 1.1191
(median 1.0843). A least-squares fit of their capacitance to their lengths
below and on TopMetal1 gives 0.1702 and 0.1907 fF/um on Metal2 to Metal5
(1.1204) and 0.1556 and 0.1559 fF/um on TopMetal1 (1.0018), so the TopMetal
wire keeps its capacitance. The whole top went from 622.5 to 696.1 pF
(1.1181). The partition, which routes on Metal1 to Metal5 only, gave 1.1200
on all 27,432 nets (307.3 to 344.2 pF).

Rules a corner for sign-off
===========================

Sign-off applies no corner spread to a corner that names its own rules
(runs/eco-chan.rst): with one file for all corners, each read 344.37 pF on
the ECO partition. The generator now also writes
``IHP_rcx_patterns_eco_slow.rules``, ``_typ`` and ``_fast``, in which every
layer's capacitance carries the corner's spread (1.12, 1.0, 0.88, read
from ``extraction(scale,CORNER)`` in ``flow/timing.tcl``, the ``C_UNIT``
that sign-off gives the kit's rules) and Metal1 to Metal5 the update's
1.12 on top; the typical file equals ``IHP_rcx_patterns_eco.rules``, which
the flow's own extraction keeps. The ECO configurations name them. In the
whole run of commit 22dd780 sign-off read 385.69, 344.37 and 303.04 pF on
the ECO partition and 777.21, 693.94 and 610.67 pF on the ECO top, against
344.82, 307.88, 270.93 and 695.49, 620.97, 546.45 pF on the frozen levels
(ratios 1.1185 and 1.1175 at every corner, under 1.12 because the TopMetal
layers keep theirs).

Not run
=======

The layer RC estimates were not compared with extraction.
