=========================================
Closure: whole runs from a clean checkout
=========================================

Whole run of commit 22dd780
===========================

``make signoff`` ran from a fresh clone of commit 22dd780 with an empty
build folder. It rebuilt both levels to GDS, ran the kit's late update
by ECO on both frozen levels (runs/eco-chan.rst, runs/eco-top.rst), ran
the sign-off command on all four configurations with ``--record`` and the
project's own checks on the frozen and the ECO netlists. Parts that don't
wait for each other ran side by side (``scripts/signoff_all.sh``); the
flow's OpenROAD sessions ran at 8 threads, the ECO's at 4, each sign-off
run at 5 cores. It took 3 hours 38 minutes (23:32 to 03:10 UTC).

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end
     - Result
   * - rlt_chan, sources to views and GDS
     - 23:32, 00:21
     - setup +0.026 ns, hold +0.033 ns (flow's own timing)
   * - rlt_top, synthesis to GDS
     - 00:21, 01:51
     - setup +0.028 ns, hold +0.041 ns (flow's own timing)
   * - ``signoff run signoff/rlt_chan.toml``
     - 00:21, 01:24
     - ``SIGNOFF PASS rlt_chan: 29 passed``
   * - partition ECO, its views and GDS
     - 00:21, 01:21
     - setup +0.056 ns, hold +0.041 ns (flow's own timing)
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 01:21, 02:22
     - ``SIGNOFF PASS rlt_chan_eco: 30 passed``
   * - ``signoff run signoff/rlt_top.toml``
     - 01:51, 02:35
     - ``SIGNOFF PASS rlt_top: 30 passed``
   * - own checks on the frozen netlists
     - 01:51, 02:05
     - all pass (below)
   * - top ECO and GDS
     - 01:51, 02:27
     - setup +0.058 ns, hold +0.041 ns (flow's own timing)
   * - ``signoff run signoff/rlt_top_eco.toml``
     - 02:27, 03:10
     - ``SIGNOFF PASS rlt_top_eco: 31 passed``
   * - own checks on the ECO netlists
     - 02:27, 02:43
     - all pass but level figures, a fault of that check's count
       (below), which passes after its fix

The partition's databases equal those of the whole run of commit 2c74e9d
below (final netlist and clock report byte for byte), since nothing that
they read changed. The top differs by the clock trunk and the delay
chain's stage (below), and its final netlist and DEF equal those of the
trunk trial (branch wt-trunk), so that trial's figures are this run's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_chan
     - rlt_top
   * - setup slack at slow, func / shift (ns)
     - +0.073 / +23.495
     - +0.145 / +0.422
   * - hold slack at fast, func / shift (ns)
     - +0.080 / +0.080
     - +0.086 / +0.086
   * - hold slack at slow, func (ns)
     - +0.199
     - +0.280
   * - clock latency, skew, port-register skew (ns)
     - 2.387, 0.124, 0.067
     - 3.298, 0.695, 0.223
   * - placed cells, cell area
     - 27,334, 493,992 um2
     - 26,387, 438,192 um2
   * - hold buffers (``make level-figures``)
     - 455, 0.84% of cell area
     - 239, 0.49%
   * - power on the workload, static drop
     - 42.7 mW, 1.36 mV (0.11%)
     - 203.6 mW, 2.68 mV (0.22%)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Both verdicts include the outline goals (die area 8,502,630 um2 at an
aspect of 1.298 for the top, 1,319,170 um2 for the partition).
``runs/signoff.csv`` was renewed from this run.

The top's clock
---------------

The trunk's spine now runs between the arbiter mux fences and the bus
stages (``trunk_offset`` 280 um in ``flow/config/rlt_top/cts.tcl``), where
upright tracks are free, and each partition's last trunk buffer sits
15 um beside its clock pin. The delay chain ahead of the top's own tree is
sized again in a stage of its own (``make chain-top``, ``flow/chain.tcl``)
on a global route of the built tree, against the partitions' registers:
each partition's clock pin plus the mean arrival of its registers in its
own final timing (``build/chan/reports/6_final.clock.txt``, 2.530 ns at
slow). Its report::

  clock chain: top registers at 3.762 ns, blocks' registers at 3.496 ns, 2 delay buffers taken out

Global route then read +0.078 ns of setup at slow and +0.033 ns of hold at
fast, and the final database +0.028 and +0.041 ns.

Flat timing (``make flat-timing``) on the final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run of 2c74e9d
     - This run
   * - setup at slow, worst
     - -0.010 ns, ``u_chan3/u_egress.out_valid_q_reg`` to
       ``u_arb.u_outbuf.head_data_q[141]_reg``
     - **+0.005 ns**, ``u_chan0/u_egress.out_valid_q_reg`` to
       ``u_arb.u_outbuf.head_data_q[253]_reg``
   * - hold at fast, worst
     - +0.054 ns
     - +0.020 ns, ``bm_wdata_in[8]`` to ``u_bmpipe.stage1_q[8]_reg``
   * - hold at slow / setup at fast, worst
     - +0.162 / +2.716 ns
     - +0.162 / +2.790 ns
   * - partition clock inputs, late at slow
     - 1.149, 1.152, 1.357, 1.317 ns
     - 0.909, 0.911, 0.977, 0.953 ns
   * - partition clock inputs, late at fast
     - 0.504, 0.507, 0.645, 0.617 ns
     - 0.383, 0.384, 0.415, 0.394 ns

Clock arrival by group, late min / mean / max in ns (early in the logs):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Fast
   * - all 17,543 registers
     - 3.252 / 3.443 / 3.987
     - 1.398 / 1.485 / 1.834
   * - partition registers (15,120)
     - 3.354 / 3.436 / 3.539
     - 1.398 / 1.481 / 1.565
   * - top registers (2,423)
     - 3.252 / 3.488 / 3.987
     - 1.407 / 1.514 / 1.834
   * - partition port registers (452)
     - 3.356 / 3.411 / 3.491
     - 1.440 / 1.473 / 1.526
   * - top port registers (568)
     - 3.252 / 3.461 / 3.535
     - 1.407 / 1.497 / 1.544
   * - reference pin (early / late)
     - 3.053 / 3.443 (``u_chan1/u_mapper.llr_q[175]_reg``)
     - 1.305 / 1.484

The top's registers' late mean against the partitions' registers':

.. list-table::
   :header-rows: 1

   * - Databases
     - Slow
     - Fast
   * - earlier sign-off (runs/signoff-final.rst)
     - -0.009 ns
     - -0.034 ns
   * - whole run of 2c74e9d
     - -0.010 ns
     - -0.035 ns
   * - this run
     - +0.052 ns
     - +0.033 ns

At fast the top meets the partitions within 50 ps; at slow it is 52 ps
late, 2 ps past that aim. The chain moves in steps of one
``sg13g2_buf_4`` (0.13 ns at slow): the chain stage's own reading was
0.266 ns of surplus, two steps, and one more step would set the top
about 0.08 ns early. The remaining lateness is on the side that helps the
one tight path, from a partition's egress into the top's output buffer
(+0.005 ns), whose capture register is the top's. The clock inputs of
the four partitions now lie within 68 ps of each other at slow and 32 ps
at fast, against 208 and 141 ps before.

Own checks
----------

On the frozen netlists: reset structure PASS at both levels; flat timing
PASS at slow and fast (above); level figures PASS (partition density
0.516 of the free rows, top 0.170; hold buffers 455, 0.84% of cell area,
and 239, 0.49%; channels 29.82 um); scan flush (4 of 4 partition chains, 20 of 20 top
chains) and four-state reset check (0 of 16 control outputs unknown)
PASS.

On the ECO netlists (runs/eco-top.rst): no banned instance at either
level; flat timing on the update's cell views and extraction PASS at slow
(setup +0.035 ns) and fast (hold +0.023 ns); scan flush and four-state
reset check PASS. The level figures failed in the run on a fault of their
own count: an ECO folder's logs hold only the ECO's own hold buffers (1
and 0), while its database keeps the frozen level's. Commit 316b986 counts
the frozen folder's logs too, and on the same databases the check passes
(456 and 239 hold buffers, 0.84% and 0.49% of cell area). ``make
signoff`` therefore ended with exit status 1 on this one part, with all
four verdict lines SIGNOFF PASS::

  SIGNOFF PASS rlt_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS rlt_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rlt_top_eco: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS rlt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``runs/signoff.csv`` holds that run's figures of all four configurations
(commit 64df0cf).

Decks with the kit's extra rules at the top
-------------------------------------------

The top's release bars leave the kit's extra rules out (a design of over
10,000 cells), so they ran once on their own, on the released top ECO
GDS, with ``make decks-extra-top``. It writes
``build/decks_extra/rlt_top_eco_extra.toml`` from
``signoff/rlt_top_eco.toml`` with ``extra_rules = true`` and runs
``signoff run ... --only drc``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``-j 1``, on the trial top ECO whose GDS ``make gds-same`` reads as
       the released layout
     - no result: sign-off ran the kit's maximal deck as one flat process
       on one core; it was stopped after 2 hours 50 minutes, at 30 GB of
       the machine's 47, to leave room for the release run
   * - the kit's maximal deck run directly in its deep mode, one thread,
       on the released GDS
     - no result: stopped twice unfinished, after 80 and about 70
       minutes of processor time; not a sign-off check
   * - ``DECKS_EXTRA_CORES=8 DECKS_EXTRA_PATIENCE=6``, commit ce33dee,
       on the released GDS (``build/top_eco/final.gds`` of the whole run,
       SHA-256 a19917e9..., the file of the release run below)
     - **drc PASS, 3 of 3 items, 0 markers, 862 KLayout rules**, 3,878 s
       (05:20 to 06:25 UTC)

With eight cores sign-off splits the maximal deck into six parts of
their own (each flat, one thread, 1.0 to 2.8 GB) beside the main deck's
parts, where one core had run it as one process of 30 GB and more. The
parts took 673 to 2,537 s. Sign-off's lines::

  PASS  drc          3 of 3 items passed, 3878 s
          note: black boxes, not checked inside: rlt_chan (passed in build/signoff/rlt_chan_eco/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL rlt_top_eco_extra (not signed off): 1 passed; not run: lock, design, ...

The items are ``gds/wires`` (0 shapes of the database missing from the
GDS), ``gds/cells`` (0 cells differ) and ``deck`` (862 rules, 0
markers). The partitions are black boxes here, their metal checked for
spacing and shorts against the top's; their inside passed the extra rules
in rlt_chan_eco's record run of the whole run above (01:21 to 02:22), on
the same partition GDS. No marker was found, so there is nothing to fix
before the release.

Release run
-----------

``make release`` ran on the same clone and build after commit 64df0cf had
brought in the renewed ``runs/signoff.csv`` (``SIGNOFF_CORES=4``). Nothing
that a stage reads changed between 22dd780 and 64df0cf, so every stage
was up to date and the run built nothing. The release bars compare each
level's figures with the record and leave the kit's extra rules out of a
design of over 10,000 cells, partition included.

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end
     - Result
   * - own checks, frozen netlists
     - 03:12, 03:22
     - all pass
   * - own checks, ECO netlists
     - 03:12, 03:22
     - all pass, level figures included (456 of 456 and 239 of 239 hold
       buffers counted)
   * - ``signoff run signoff/rlt_chan.toml --release``
     - 03:12, 03:47
     - ``SIGNOFF PASS rlt_chan: 30 passed``, record 16 of 16
   * - ``signoff run signoff/rlt_chan_eco.toml --release``
     - 03:12, 03:47
     - ``SIGNOFF PASS rlt_chan_eco: 31 passed``, record 17 of 17
   * - ``signoff run signoff/rlt_top.toml --release``, in make release
     - 03:12, stopped at 04:18
     - lvs ERROR: ``inside/rlt_chan: nothing shows that this macro is
       clean``
   * - ``signoff run signoff/rlt_top_eco.toml --release``, in make release
     - 03:12, stopped at 04:18
     - lvs ERROR, the same

The two top runs started beside their partitions' runs. A top's lvs takes
the partition's layout as clean from that partition's sign-off report
(``build/signoff/rlt_chan/report.json``), and a sign-off run empties its
folder when it starts, so the tops found no report. In the record run the
partitions' runs had ended first. Commit e742b13 makes each top wait for
its partition's run. The two top runs were then started again on their own, on
the same build, after both partitions' release runs had passed:

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end
     - Result
   * - ``signoff run signoff/rlt_top.toml --release -j 7``
     - 04:18, 04:54
     - ``SIGNOFF PASS rlt_top: 31 passed``, record 18 of 18, lvs 11 of 11,
       levels 1 of 1
   * - ``signoff run signoff/rlt_top_eco.toml --release -j 7``
     - 04:18, 04:56
     - ``SIGNOFF PASS rlt_top_eco: 32 passed``, record 19 of 19, lvs 11 of
       11, levels 1 of 1

A second ``make release`` ran on the same clone and build at commit
ce33dee (``SIGNOFF_CORES=6``), which holds the wait of commit e742b13.
Commits 64df0cf to ce33dee change records and the sign-off scripts only,
so again no stage was redone. It ran in one go, each top after its
partition, in 59 minutes (06:25 to 07:25 UTC), and ``make release``
exited 0:

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end
     - Result
   * - own checks, frozen netlists
     - 06:26, 06:35
     - all pass: flat timing setup +0.005 ns at slow, hold +0.020 ns at
       fast; level figures (455 and 239 hold buffers); scan flush 4 of 4
       and 20 of 20 chains; four-state reset check 0 of 16 outputs unknown
   * - own checks, ECO netlists
     - 06:26, 06:35
     - all pass: no banned instance among 73,974 and 190,083; flat timing
       setup +0.035 ns at slow, hold +0.023 ns at fast; level figures (456
       and 239); scan flush 4 of 4 and 20 of 20; 0 of 16 outputs unknown
   * - ``signoff run signoff/rlt_chan.toml --release``
     - 06:25, 06:47
     - ``SIGNOFF PASS rlt_chan: 30 passed``, record 16 of 16
   * - ``signoff run signoff/rlt_chan_eco.toml --release``
     - 06:26, 06:48
     - ``SIGNOFF PASS rlt_chan_eco: 31 passed``, record 17 of 17
   * - ``signoff run signoff/rlt_top.toml --release``
     - 06:47, 07:23
     - ``SIGNOFF PASS rlt_top: 31 passed``, record 18 of 18
   * - ``signoff run signoff/rlt_top_eco.toml --release``
     - 06:48, 07:24
     - ``SIGNOFF PASS rlt_top_eco: 32 passed``, record 19 of 19

With the top's extra rules passed above, release 1.0 is the design of
commit 22dd780 after the ECO, as built by this whole run.


Whole run of commit 2c74e9d
===========================


``make signoff`` ran from a fresh clone of commit 2c74e9d with an empty
build folder, in 3 hours 54 minutes. It rebuilt both levels to GDS, ran
the sign-off command on each (with ``--record``) and ran the project's own
checks on the final netlists. The flow's OpenROAD sessions ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - rlt_chan, sources to views and GDS
     - 67 min (route 31, ECO stage 21, tree 9)
     - setup +0.026 ns, hold +0.033 ns (flow's own timing)
   * - rlt_top, synthesis to GDS
     - 80 min (route 45, ECO stage 17, global route 9)
     - setup +0.018 ns, hold +0.034 ns (flow's own timing)
   * - ``signoff run signoff/rlt_chan.toml``
     - 50 min, all but 1 of them in the DRC deck with the extra rules
     - ``SIGNOFF PASS rlt_chan: 29 passed``
   * - ``signoff run signoff/rlt_top.toml``
     - 27 min, the DRC deck and LVS side by side
     - ``SIGNOFF PASS rlt_top: 30 passed``
   * - ``make flat-timing``
     - 2 min a corner
     - slow FAIL (setup -0.010 ns), fast PASS
   * - ``make level-figures``
     - 1 min
     - FAIL, a fault of the check (below); PASS after its fix
   * - reset structure, scan flush, four-state reset check
     - 6 min
     - PASS: 4 of 4 partition chains, 20 of 20 top chains, 0 of 16
       control outputs unknown after reset

Both verdicts include the outline goals of the RTL freeze (die area
8,502,630 um2 at an aspect of 1.298 for the top, 1,319,170 um2 for the
partition).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_chan
     - rlt_top
   * - setup slack at slow, func / shift (ns)
     - +0.073 / +23.495
     - +0.142 / +0.415
   * - hold slack at fast, func / shift (ns)
     - +0.080 / +0.080
     - +0.076 / +0.076
   * - hold slack at slow, func (ns)
     - +0.199
     - +0.295
   * - clock latency, skew, port-register skew (ns)
     - 2.387, 0.124, 0.067
     - 3.532, 0.667, 0.229
   * - placed cells, cell area
     - 27,334, 493,992 um2
     - 26,384, 438,263 um2
   * - hold buffers (``make level-figures``)
     - 455, 0.84% of cell area
     - 211, 0.44%
   * - power on the workload, static drop
     - 42.7 mW, 1.36 mV (0.11%)
     - 203.6 mW, 2.70 mV (0.22%)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The partition's ECO round now gives the channel inputs 0.22 ns more hold
margin, which the trial of runs/route-chan-eco.rst had shown. The round
reported::

  eco round: 71 inputs ch_* held 0.220 ns earlier for hold repair
  eco round: inserted 217 hold buffers, counted by name

Its figures equal the trial's to the picosecond. The kit's density rules
were run at neither level and its extra rules at the partition only, as
in runs/signoff-final.rst.

Flat timing's reference register
--------------------------------

``make flat-timing`` missed hold at fast by up to 0.112 ns on paths from
the top's input ports (runs/signoff-final.rst). Its session read the top's
func SDC before the parasitics. The SDC counts every port budget from the
register nearest the mean clock arrival (``at_mean_arrival``), and that
register is chosen while the SDC is read. Without wires the tree's
arrivals are those of its cells alone, so the chosen register,
``u_chan0/u_mapper.g_copy[3].slot0_q[0]_reg`` behind a clock gate, lay
about 0.10 ns ahead of the extracted mean at fast. The script now reads
both levels' SPEF first, as the top's own sign-off does, and the SDC then
chooses ``u_chan1/u_binupd.map2_q[11]_reg``. The constraints are
unchanged. On the databases of the signed-off run (flow commit d67b043):

.. list-table::
   :header-rows: 1

   * - Fast corner
     - SDC before SPEF
     - SDC after SPEF
   * - reference register, early / late arrival (ns)
     - 1.340 / 1.527
     - 1.449 / 1.652
   * - every register, early / late mean (ns)
     - 1.452 / 1.650
     - 1.452 / 1.650
   * - worst hold, all paths (ns)
     - -0.112 (``ch2_rd_data[10]``)
     - -0.003 (``ch2_rd_data[10]``)
   * - worst hold, ``bm_wdata_in`` into ``u_bmpipe`` (ns)
     - -0.049
     - met
   * - worst hold through ``u_chan0`` / ``u_chan1`` pins (ns)
     - -0.025 / -0.029
     - +0.084 / +0.080
   * - worst hold through ``u_chan2`` / ``u_chan3`` pins (ns)
     - -0.112 / -0.112
     - -0.003 / -0.003

The check still fails a changed constraint (``flat_timing_period``), which
now changes the clock after the SDC has been read.

Clock arrival by group
----------------------

``make flat-timing`` now prints the early and late clock arrival of every
group at its corner. From the whole run (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow, late min / mean / max
     - Fast, late min / mean / max
   * - all 17,543 registers
     - 3.492 / 3.743 / 4.198
     - 1.513 / 1.652 / 1.914
   * - partition registers (15,120)
     - 3.596 / 3.744 / 3.923
     - 1.520 / 1.656 / 1.797
   * - top registers (2,423)
     - 3.492 / 3.734 / 4.198
     - 1.513 / 1.621 / 1.914
   * - partition port registers (452)
     - 3.597 / 3.720 / 3.874
     - 1.562 / 1.648 / 1.758
   * - top port registers (568)
     - 3.492 / 3.715 / 3.811
     - 1.513 / 1.610 / 1.668
   * - reference register (early / late)
     - 3.329 / 3.737 (``u_llrtab.lg_q[12]_reg``)
     - 1.455 / 1.648 (``u_arb.u_outbuf.tail_q[239]_reg``)
   * - ``u_chan0`` / ``u_chan1`` clock input
     - 1.149 / 1.152
     - 0.504 / 0.507
   * - ``u_chan2`` / ``u_chan3`` clock input
     - 1.357 / 1.317
     - 0.645 / 0.617

The top's registers meet the partitions' registers within 10 ps at slow
(-0.010 ns) and 35 ps at fast (-0.035 ns), late mean against late mean.
The tree stage had sized the chain on placement estimates against the
partition view's insertion delay, and after legalization and repair its
own report (4_cts.blocks.txt) read -0.008 ns at slow. The delay chain was
left at nine buffers.

The partitions' own mean hides a spread between them. The trunk reaches
``u_chan2`` and ``u_chan3`` 0.17 to 0.21 ns after ``u_chan0`` and
``u_chan1`` at slow, and 0.11 to 0.14 ns after at fast, where the tree
stage had them within 1 ps. The global router detoured the lower half of
the trunk: the guides of ``clock_trunk_root0_net``, a net that runs 575 um
upright beside the partitions' east edges, hold 991 um of Metal5, against
294 um for the upper half. Along those edges the partitions' pin escapes
fill the upright tracks (Metal4 guides up to 22 deep in 10 um, about its
capacity, against 3 to 12 between the arbiter mux fences and the bus
stages).

Flat timing's remaining miss
----------------------------

At slow, one path misses by 10 ps::

  FAIL setup all      worst   -0.010 ns  u_chan3/u_egress.out_valid_q_reg/Q to u_arb.u_outbuf.head_data_q[141]_reg/D

It starts in ``u_chan3``, the latest partition, and ends in the top. The
top's own sign-off reads its worst setup at +0.142 ns with the partition's
views. The slow view gives a clock insertion of 2.420 ns, while the flat
netlist puts the partition's registers 2.50 ns after its clock input, so
the top's own timing sees every path out of a partition about 0.08 ns
early. The trunk's skew adds the rest. It stays in signoff/pending as
``flat_timing``.

A trial moved the trunk's spine 280 um east of the partitions' pins,
between the arbiter mux fences and the bus stages, with each partition's
last buffer beside its clock pin (branch wt-trunk, commit fa3eee6). On the
placement of the previous sign-off run, global routing then brought the
four clock pins within 56 ps at slow and 42 ps at fast, against 162 and
123 ps before, and the trunk 0.25 ns shorter. The top's registers then
came 0.3 ns after the partitions' at slow, because the chain is sized on
placement estimates at the tree stage. Sizing it again on the global
routes (commit 48ce2d4 of that branch, two buffers out) stopped with::

  [ERROR EST-0104] inconsistent parasitics state

once the chain was edited after the parasitics had been estimated. In a
session of its own ahead of the global route stage (commit 2e7f813 of that
branch), the sizing read::

  clock chain: top registers at 3.762 ns, blocks' registers at 3.496 ns, 2 delay buffers taken out

The top then ran from its tree to its final database on the partition of
the whole run (setup +0.028 ns and hold +0.041 ns in the flow's own
timing, 239 hold buffers, 0.49%), and flat timing passed at both corners:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Whole run
     - Trunk trial
   * - setup at slow, worst (ns)
     - -0.010 (``u_chan3``)
     - +0.005 (``u_chan0``)
   * - hold at fast, worst (ns)
     - +0.054
     - +0.020 (``bm_wdata_in[8]``)
   * - partition clock inputs, late at slow (ns)
     - 1.149 to 1.357
     - 0.909 to 0.977
   * - partition clock inputs, late at fast (ns)
     - 0.504 to 0.645
     - 0.383 to 0.415
   * - top minus partition registers, late mean, slow / fast (ns)
     - -0.010 / -0.035
     - +0.053 / +0.033

The top's registers then sit 3 ps past the 50 ps aim at slow, and both
margins are thin. The trial is not in the flow and has had no sign-off
run; it is the next change for this item.

Faults of the project's checks
------------------------------

The level figures check failed the top with ``hold buffers 211 by name, of
186 that the logs report inserted``. The ECO stage's second round counts
its hold buffers by name and replaces repair_timing's count of its own
session. In this run the round inserted none, repair_timing printed no
count, and the check replaced the first round's 25 instead. The count now
pairs within one OpenROAD session (commit c4cf706), and the check then
passed both levels on this run's databases (7 + 179 + 25 + 0 = 211 at the
top). Its bad case now expects a round count outside any session.

The bench gained a case for the lost-report survivor after this run
(runs/mutants.rst, commit 8271a40). Its bench, coverage and mutant checks
were run on that commit at both levels, and no layout input changed.
