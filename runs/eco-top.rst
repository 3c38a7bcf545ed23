=============================
Top ECO for the kit's update
=============================

Whole run of commit 22dd780
===========================

``make signoff`` of commit 22dd780 from a clean checkout
(runs/closure.rst) ran the top's stage on that run's frozen top, with the
partition ECO's views (runs/eco-chan.rst) and OpenROAD at 4 threads. Its
final netlist and DEF equal byte for byte those of a trial of the same
stage on the trunk trial's top (branch wt-trunk), and ``make gds-same``
reads the two GDS files as the same layout.

On the update's extraction and the partitions' new views the frozen top
missed setup at slow by 0.500 ns on 177 endpoints (TNS -30.0 ns). Every
failing path runs from a partition's ``llr_*`` outputs through the
arbiter's muxes into ``u_arb.u_outbuf``::

  Startpoint: u_chan0 (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_arb.u_outbuf.head_data_q[253]_reg
     2    0.07    0.10    3.97    4.91 v u_chan0/llr_valid (rlt_chan)
     ...
     1    0.12    1.16    1.12    9.67 v _13007_/Y (sg13g2_nand2b_1)
     1    0.08    1.22    1.09   10.76 ^ _13008_/Y (sg13g2_o21ai_1)
                                 -0.50   slack (VIOLATED)

The partition's output now leaves 3.97 ns after its clock pin at slow
(its own wires 12% heavier), and the two small gates that drive the long
nets from the mux fences to the output buffer switch with over 1.1 ns of
slew on the heavier wires. The first round sized 73 cells up on these
paths and rerouted 194 nets; no antenna rule broke. The second round read
+0.045 ns, sized one more cell and rerouted two nets. No driver needed a
buffer beside it and no hold buffer was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (kit)
     - Frozen on the update
     - After the ECO
   * - setup at slow, flow's timing (ns)
     - +0.028
     - -0.500 (177 endpoints)
     - +0.058
   * - hold at fast, flow's timing (ns)
     - +0.041
     - +0.041
     - +0.041
   * - setup at slow func / shift, sign-off (ns)
     - +0.145 / +0.422
     - not run
     - +0.058 / +0.163
   * - hold at fast / slow, sign-off (ns)
     - +0.086 / +0.280
     - 
     - +0.052 / +0.229
   * - clock latency, skew, port-register skew at slow, sign-off (ns)
     - 3.298, 0.695, 0.223
     - 
     - 3.385, 0.736, 0.232
   * - wire capacitance at slow / typical / fast, sign-off (pF)
     - 695.49 / 620.97 / 546.45
     - 
     - 777.21 / 693.94 / 610.67
   * - hold buffers (share of cell area)
     - 239 (0.49%)
     - 
     - 239 (0.49%)
   * - power, static drop
     - 203.6 mW, 0.223%
     - 
     - 207.5 mW, 0.230%

Sign-off's ``frozen`` check gives the instance counts against the frozen
top: **0 added, 0 removed, 74 resized, 31 moved** (0.28% of its placed
cells, goal ``eco_cell_share`` at most 5%), with ports, pins, pin order,
outline, logic, clock tree and the TopMetal2 straps unchanged (7 of 7).
With the four partitions' 3 added, 48 resized and 37 moved each, the
block's ECO added 12 instances, removed none, resized 266 and moved 179.

``signoff run signoff/rlt_top_eco.toml --record`` gave::

  PASS  frozen       7 of 7 items passed
  PASS  levels       1 of 1 items passed   (build/signoff/rlt_chan_eco/report.json says PASS)
  figures: ... cell_area_um2=4.3853e+05 wire_length_um=3.5655e+06 power_mw=207.48 period_ns=8.695
           setup_slack_ns=0.058155 hold_slack_ns=0.051549 ... eco_cell_share=0.0028044
  SIGNOFF PASS rlt_top_eco: 31 passed; not applicable: rebuilt, faults, record

The decks ran without the kit's extra rules, as at every top run; the
extra rules ran once on the released layout (``make decks-extra-top``):
drc PASS, 862 rules, no marker (runs/closure.rst).

Own checks on the ECO netlists
------------------------------

- banned cells (``make check-banned``): none among 73,974 instances of
  rlt_chan and 190,083 of rlt_top;
- flat timing on the update's cell views and the ECO's SPEF: setup
  +0.035 ns at slow (``u_chan0/u_egress.out_valid_q_reg`` to
  ``u_arb.u_outbuf.head_data_q[134]_reg``), hold +0.023 ns at fast
  (``bm_wdata_in[8]``), hold +0.176 ns at slow, setup +2.720 ns at fast;
- scan flush 4 of 4 partition chains and 20 of 20 top chains, four-state
  reset check 0 of 16 control outputs unknown;
- level figures: the run's check failed on its own count, since the ECO
  folders' logs hold only the ECO's hold buffers (1 and 0) while the
  databases keep the frozen levels' 455 and 239. Commit 316b986 counts
  the frozen folders' logs too (``FROZEN_BUILD``), and on the same
  databases it passes: 456 of 456 and 239 of 239 hold buffers, 0.84% and
  0.49% of cell area, density 0.517 and 0.170, channels 29.82 um.

Earlier runs
============

The top's ECO (``eco/eco.mk``) starts from the frozen routed top and
times the four partitions by the views of their own ECO
(``build/chan_eco``, runs/eco-chan.rst). It runs the same two rounds as
the partition. The frozen top holds none of the banned cells, and its 252
hold buffers are ``sg13g2_buf_2``.

The rounds ran from the frozen copy in ``/var/cache/rlt_prev/top`` on
commit 767c0cd, with OpenROAD at 4 threads, as the stage commands of::

  make update-gds-top FROZEN_CHAN=/var/cache/rlt_prev/chan FROZEN_TOP=/var/cache/rlt_prev/top

The partition's stamps were not renewed after the commits since 1d583a6
changed ``eco/eco.tcl`` and its settings, so make itself would first run
the partition's rounds again. None of those changes acts on the partition:
its weak-driver buffering is off, its incremental routes had no overflow,
and it added no split or antenna buffer for the new names to apply to.
Commit 495d8c7 then dropped the incremental route's congestion report
file, which this OpenROAD wrote under a garbled name, so the top's stamps
are stale as well. The update's views were the same stand-ins as for the
partition.

Timing on the update's wires
----------------------------

On the update's extraction and the partitions' new views the frozen top
misses setup at slow by 0.435 ns, on 169 endpoints (0.381 ns with the
frozen partition views). The misses are deep register paths in
``u_retry`` and the arbiter's paths from the partitions' ``llr_*``
outputs to ``u_arb.u_outbuf``. On the latter, gates at their largest size
drive the long nets to the output buffer with slow edges::

  Startpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_arb.u_outbuf.head_data_q[115]_reg
     1    0.15    1.44    1.17    9.67 v _12300_/Y (sg13g2_nand2b_1)
     1    0.08    1.15    1.20   10.87 ^ _12301_/Y (sg13g2_o21ai_1)
                                 -0.43   slack (VIOLATED)

Sizing took setup to -0.007 ns (78 cells). The two drivers that were
still over 0.75 ns of slew on failing paths, an ``sg13g2_o21ai_1`` and an
``sg13g2_nand2_2`` in ``u_arb.u_mux01``, got an ``sg13g2_buf_8`` beside
them, and ``_15373_``, an ``sg13g2_o21ai_1`` whose net was 0.13 ns over its
slew limit, an ``sg13g2_buf_4``. After the first round's reroute setup
was -0.037 ns, and the second round sized 8 more cells on the arbiter's
paths.

The partitions' new views leave the top's channel inputs with 0.010 ns
of hold at fast in the flow's timing (0.033 ns on the frozen views). The
first try repaired hold with the usual 0.03 ns margin: 35 hold buffers
went into the 30 um channels in front of ``u_chan2``, the incremental
global route stopped with GRT-0232, and with overflow allowed, detailed
routing still had 1,011 violations after seven passes (5,338 after the
first), most of them shorts on TopMetal1 and Metal5. It was stopped
there. The top now repairs only hold that fails, since the flow reads the
top's hold 0.037 ns below sign-off. The rerun added no hold buffer, and
its reroute of 208 nets ended clean after five passes (861 violations
after the first). Its incremental global route left seven gcells at the
partitions' east edges one track over capacity (GRT-0115), which
detailed routing resolved. One net then broke an antenna rule and was split by a
buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow unless marked)
     - Frozen, kit's views (recorded)
     - Frozen, update's views
     - After the ECO
   * - setup at slow (ns)
     - +0.087
     - -0.435 (169 endpoints)
     - +0.047
   * - setup at slow, sign-off (ns)
     - +0.222
     - -0.022 (4 endpoints)
     - +0.380
   * - hold at slow / fast (ns)
     - 0.238 / 0.030
     - 0.238 / 0.010
     - 0.238 / 0.011
   * - hold at fast, sign-off (ns)
     - 0.067
     - 0.022
     - 0.022
   * - hold buffers (share of cell area)
     - 252 (0.52%)
     - 252 (0.52%)
     - 252 (0.52%)
   * - standard cells, fill aside
     - 26,433
     - 26,433
     - 26,437

.. list-table::
   :header-rows: 1

   * - Instances against the frozen top
     - Count
   * - added
     - 4
   * - removed
     - 0
   * - resized
     - 85
   * - moved
     - 45
   * - nets routed again (sign-off)
     - 332

The four added cells are the slew buffer, the two buffers beside weak
drivers and the antenna split. Every moved instance is a resized one.
The first round took 23 minutes and the second 12, most of it in
detailed routing. A first run of these rounds, before new cells were
named after their round, gave the same figures; its cells named
``1_eco_*`` stopped Yosys in sign-off's netlist checks
(``syntax error, unexpected TOK_CONSTVAL``), which is why they are now
``eco1_*`` and ``eco2_*``.

Sign-off
--------

The frozen top on the update's views was timed with ``signoff run
signoff/rlt_top_eco.toml -D frozen=/var/cache/rlt_prev/top -D
eco=/var/cache/rlt_prev/top --only timing``
(``build/signoff/top_frozen_update``)::

  FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.02182 ns (at least 0), u_chan3/llr_valid to u_arb.u_outbuf.head_data_q[115]_reg/D; 4 of 5918 endpoints miss, by 0.06696 ns in all

The ECO top was run with ``--only
lock,timing,layout,frozen,equiv,structure,crossings,goals,levels``
(``build/signoff/top_eco_tl``), on commit aff204d. Every check passed,
``levels`` on the partition's whole run of runs/eco-chan.rst. The goals
on the bench's frame and latency figures had nothing to read, since the
function checks were left out::

  PASS  slack        39 of 39 items passed, 78 s
  PASS  frozen       7 of 7 items passed, 113 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR goals        4 of 6 items passed, 0 s
          error bench_frame_cycles: this run measured no figure bench_frame_cycles; ...
  figures: ... power_mw=207.25 period_ns=8.695 setup_slack_ns=0.37956 hold_slack_ns=0.021852 ... eco_cell_share=0.0033673
  SIGNOFF FAIL rlt_top_eco (not signed off): 21 passed; failed: goals; not run: design, bench, coverage, mutants, gatesim, size, rtl, drc, lvs, rebuilt, faults, record

Power rose from 203.3 mW to 207.3 mW, and the drop is 0.232% of the
supply (0.225% before).

Not run
-------

The top's function checks (bench, coverage, mutants, gatesim), rtl, drc
and lvs were not run on the ECO, and ``runs/signoff.csv`` has no row for
``rlt_top_eco``, so the top is not signed off yet: a whole run with
``--record`` is next. Flat timing (``make flat-timing``) was not run on
the ECO's netlists either. The hold at fast on the channel inputs is
0.022 ns in sign-off, against 0.067 ns on the frozen top, and sign-off
read the ECO's hold only 0.011 ns above the flow's, not the 0.037 ns of
the frozen top. The pending flat hold miss on these inputs is likely to
grow by the same 0.045 ns.
