==================================
Partition ECO for the kit's update
==================================

Whole run of commit 22dd780
===========================

``make signoff`` of commit 22dd780 from a clean checkout
(runs/closure.rst) ran the stage on that run's frozen partition, with
the generator's views, OpenROAD at 4 threads. The frozen partition and
the ECO's final netlist equal byte for byte those of the run on commit
15f8c49 below, so its diagnosis holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (kit)
     - Frozen on the update
     - After the ECO
   * - setup at slow, flow's timing (ns)
     - +0.026
     - -0.161
     - +0.056
   * - hold at fast, flow's timing (ns)
     - +0.033
     - +0.029
     - +0.041
   * - setup at slow / hold at fast, sign-off (ns)
     - +0.073 / +0.080
     - not run
     - +0.057 / +0.051
   * - wire capacitance at slow / typical / fast, sign-off (pF)
     - 344.82 / 307.88 / 270.93
     - 
     - 385.69 / 344.37 / 303.04
   * - hold buffers (share of cell area)
     - 455 (0.84%)
     - 
     - 456 (0.84%)
   * - power, static drop
     - 42.7 mW, 0.113%
     - 
     - 43.4 mW, 0.117%

The first round sized 40 cells (one flop to ``sg13g2_sdfrbpq_2``), added
one hold buffer and split two nets that broke an antenna rule after the
reroute; the second sized 9. Sign-off's ``frozen`` check gives the
instance counts against the frozen database: **3 added, 0 removed, 48
resized, 37 moved**, 0.19% of the placed cells (goal ``eco_cell_share``
at most 5%). Ports, pins, pin order, outline, logic, clock tree and the
TopMetal1 straps are unchanged (``frozen`` 7 of 7).

``signoff run signoff/rlt_chan_eco.toml --record`` gave::

  PASS  frozen       7 of 7 items passed
  PASS  drc          3 of 3 items passed, 3638 s
  figures: ... cell_area_um2=4.9492e+05 wire_length_um=1.807e+06 power_mw=43.423 period_ns=8.695
           setup_slack_ns=0.057078 hold_slack_ns=0.050524 ... eco_cell_share=0.0018656
  SIGNOFF PASS rlt_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The whole-partition capacitance at typical rose by 11.85% (307.88 to
344.37 pF), a little under 12% because TopMetal1 and TopMetal2 keep theirs.
The sample nets of runs/kit-update.rst read 1.1200 on Metal1 to Metal5 and
1.0000 on the TopMetal layers.

Earlier runs
============

The kit's late update bans ``sg13g2_buf_1``, ``sg13g2_inv_1``, the three
``sg13g2_dlygate4sd*_1`` delay cells and ``sg13g2_a22oi_1``, and raises the
extracted wire capacitance of Metal1 to Metal5 by 12%. The ECO stage
(``eco/eco.mk``) applies it to the frozen partition's routed database in
two rounds, each an extraction with the update's rules and a repair with
an incremental reroute, then writes the final database, SPEF, abstract,
one Liberty view a corner and the GDS.

The run below started from the frozen copy in ``/var/cache/rlt_prev/chan``
on commit 1d583a6, with OpenROAD at 4 threads::

  make update-gds-chan FROZEN_CHAN=/var/cache/rlt_prev/chan

The update's views in ``build/kit_update`` came from a temporary script,
since the project's generator was not yet in the tree: the kit's Liberty
and LEF of the installed kit without the six cells, the kit's OpenRCX
rules with both capacitance columns of every Metal1 to Metal5 table
scaled by 1.12, and ``set_layer_rc`` values 12% up. The stage must run
again once the generator's files replace them.

Banned cells
------------

The frozen partition holds none of the six cells: the platform has kept
them out of synthesis and repair since the floorplan, and its 238 hold
buffers are ``sg13g2_buf_2``. The replacement step therefore changed
nothing here::

  eco: banned cells, 0 delay cells removed, 0 split, 0 resized

It was tried on the same database with cells of every kind planted
(``make update-replace``): three delay cells in place of hold buffers,
three ``sg13g2_buf_1``, three ``sg13g2_inv_1`` and two
``sg13g2_a22oi_1`` were all replaced, and every cell had a Liberty view
afterwards. The bad case with a banned cell that has no larger size stops
the step (``make update-replace-cases``).

Timing on the update's wires
----------------------------

On the update's extraction the frozen partition misses setup at slow by
0.154 ns in the flow's timing. All 19 failing endpoints are reached from
the east-edge inputs ``seq_cmd_valid`` and ``tab_valid``, and their
registers (``u_fdq.cmd_data_q``, ``u_mapper.load_data_q``) sit at the west
end, 2.2 mm away. The wire, with its five ``sg13g2_buf_8`` repeaters, is
most of the path, and the extra capacitance adds about 0.17 ns to it::

  Startpoint: seq_cmd_valid (input port clocked by clk_core)
  Endpoint: u_fdq.cmd_data_q[19]_reg
       1    0.12    0.60    0.50    9.17 v _25842_/Y (sg13g2_nand2_2)
       1    0.10    0.11    0.39    9.55 v wire5486/X (sg13g2_buf_8)
       ...
       1    0.09    0.08    0.19   10.36 v wire5482/X (sg13g2_buf_8)
                                 -0.15   slack (VIOLATED)

The first round sized up 37 cells on these paths (repeaters to
``sg13g2_buf_16``, the input buffer to ``sg13g2_buf_8``) and 7 more on
the input paths that ``repair_timing`` leaves alone. Buffering stays off
in the repair, because the resizer builds its trees from the global
routes of the routed database and stopped with RSZ-0074 on a fanout net
near ``seq_cmd_valid`` whose route it found to one pin of five.

The only slew miss on the new wires was an SRAM data input
(``u_planes.g_plane[2].u_sram.u_macro/A_DIN[19]``, 0.61 ns against
0.60 ns), driven straight by the register
``u_binupd.writeback2_q[19]_reg``. The register was sized up to
``sg13g2_sdfrbpq_2``. Hold at fast was 0.029 ns on two endpoints, under
the 0.03 ns margin, and one hold buffer was added.

After the first round's reroute, the worst path was
``seq_cmd_valid`` to ``u_fdq.ready_q_reg`` at +0.012 ns, ending in an
``sg13g2_nor3_2`` (the largest nor3) that drives 0.06 pF to the register
with 0.63 ns of slew. The second round sized one more cell on it and
ended at +0.051 ns in the flow's timing.

Results
-------

Flow figures are the ECO's own timing (both corners in one session, the
update's extraction). Sign-off figures come from ``signoff run
signoff/rlt_chan_eco.toml -D frozen=/var/cache/rlt_prev/chan``, the
frozen column with ``-D eco=/var/cache/rlt_prev/chan --only timing``
(``build/signoff/chan_frozen_update``) and the ECO column with ``--only
lock,timing,layout,frozen,equiv,goals`` (``build/signoff/chan_eco_tl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, kit's views (recorded)
     - Frozen, update's views
     - After the ECO
   * - setup at slow, flow (ns)
     - +0.012
     - -0.154 (19 endpoints)
     - +0.051
   * - setup at slow, sign-off (ns)
     - +0.056
     - -0.024 (2 endpoints)
     - +0.183
   * - hold at slow / fast, flow (ns)
     - 0.162 / 0.030
     - 0.176 / 0.029
     - 0.176 / 0.033
   * - hold at slow / fast, sign-off (ns)
     - 0.199 / 0.077
     - 0.162 / 0.035
     - 0.162 / 0.040
   * - hold buffers (share of cell area)
     - 238 (0.44%)
     - 238 (0.44%)
     - 239 (0.44%)
   * - standard cells, fill aside
     - 27,121
     - 27,121
     - 27,122

The recorded sign-off of the frozen partition read the platform's copy of
the Liberty files (revision 0.1.3), and the update is made from the
installed kit's (revision 0.1.4), which accounts for part of the change in
hold between the first two columns.

Against the frozen database, by instance name, master and location
(``build/chan_eco/reports/changes.txt``, and sign-off's ``frozen``
figures), the ECO changed:

.. list-table::
   :header-rows: 1

   * - Instances
     - Count
   * - added
     - 1
   * - removed
     - 0
   * - resized
     - 46
   * - moved
     - 36
   * - nets routed again (sign-off)
     - 114

Every moved instance is a resized one that the legalizer shifted. Both
reroutes ended with no router violation (452, 75, 58 and 0 violations
over the first round's iterations) and no antenna violation. The first
round took 18 to 24 minutes, most of it in detailed routing, which
passes over the whole partition even for two nets (16 minutes in the
second round). A rerun of the first round gave the same database, so
the second round's stamp stayed valid.

The flow's timing reads the port paths about 0.13 ns below sign-off,
against 0.044 ns before the update, so its setup margin of 0.05 ns is
conservative here.

Sign-off
--------

The first run (``chan_eco_tl``) passed every check it ran but ``frozen``,
whose configuration then also held Metal1: the 86 ``Via1`` of the
rerouted nets count on it. Only TopMetal1, which carries the supply
straps, is kept now::

  FAIL  frozen       7 of 8 items passed
          fail layer/Metal1: 86 changes: _02109_ (Via1_YY new at 1635.36 378.84), ...

The whole run that followed, ``signoff run signoff/rlt_chan_eco.toml -D
frozen=/var/cache/rlt_prev/chan --out build/signoff/rlt_chan_eco`` on
commit c1ab6f8, passed all 30 checks that apply, drc (862 rules, 58
minutes) and lvs included. Its only failure was ``record``, since
``runs/signoff.csv`` had no row for ``rlt_chan_eco`` yet. The same run
with ``--record`` (commit 3e981f0, same configuration, database and GDS)
wrote those rows and gave::

  PASS  frozen       7 of 7 items passed, 345 s
  PASS  drc          3 of 3 items passed, 3074 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=43.309 period_ns=8.695 setup_slack_ns=0.18263 hold_slack_ns=0.03984 ...
  SIGNOFF PASS rlt_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Power rose from 42.56 mW to 43.31 mW with the wire capacitance, and the
drop is 0.117% of the supply (0.113% before).

The ``rlt_chan_eco`` rows left ``runs/signoff.csv`` when the whole run of
commit 2c74e9d renewed the file (runs/closure.rst), because they came from
the stand-in views and from the frozen database of the earlier sign-off,
not from the design that the ECO will start from.

On the whole run's partition
----------------------------

The stage ran again on the partition of the whole run of commit 2c74e9d
(runs/closure.rst), with the generator's views (``make kit-update``) in
place of the stand-ins, on commit 15f8c49::

  make update-views-chan FROZEN_CHAN=<clone of 2c74e9d>/build/chan

The frozen layout read -0.161 ns of setup at slow on the update's
extraction in the flow's own timing. The first round brought it to
+0.003 ns and the second to +0.056 ns, with hold +0.041 ns at fast. The
change report gives 3 cells added, 0 removed, 48 resized and 37 moved, and
456 hold buffers (0.84% of cell area). ``signoff run
signoff/rlt_chan_eco.toml --only timing,logic,layout`` passed all 21
checks that ran (frozen 7 of 7, slack 42 of 42): setup +0.203 ns at slow
and hold +0.049 ns at fast, 43.4 mW, 0.117% drop. Its bench, mutants and
decks were not run.

That run also showed a fault of the configuration. Sign-off reported the
same wire capacitance at every corner (344.37 pF), where the frozen run
read 344.82, 307.88 and 270.93 pF at slow, typical and fast. A corner
that names its own extraction rules gets no corner spread, so the slow
corner saw the frozen slow capacitance and the fast corner 27% more than
the frozen fast. The update's rules must be written once for each corner,
with the corner's own scale and the update's 12% on top, before this
configuration can judge the update.

The generator now writes the update's rules once for each corner
(``IHP_rcx_patterns_eco_{slow,typ,fast}.rules``): every layer's
capacitance carries the corner's spread (1.12 at slow, 1.0 at typical,
0.88 at fast, ``extraction(scale,CORNER)`` in ``flow/timing.tcl``, the
``C_UNIT`` that sign-off gives the kit's rules), and Metal1 to Metal5 the
update's 1.12 on top. Both ECO configurations name them. On commit
22dd780, ``signoff run signoff/rlt_chan_eco.toml -D frozen=<clone of
2c74e9d>/build/chan --only timing`` on the same ECO database
(``chan_eco_timing``) passed its 8 checks and read::

  wire_capacitance_slow_1p08V_125C_pf  385.69   (344.37 x 1.12)
  wire_capacitance_typ_1p20V_25C_pf    344.37
  wire_capacitance_fast_1p32V_m40C_pf  303.04   (344.37 x 0.88)
  setup_slack_ns 0.057 (slow, func)    hold_slack_ns 0.051 (fast)

Each corner's SPEF has ``C_UNIT 1 PF``, so the spread is in the rules. The
slow setup of +0.057 ns now agrees with the flow's own +0.056 ns; the
+0.203 ns above was read with the slow corner's wires 12% light.
