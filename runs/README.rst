====
Runs
====

Each row is one flow run from a clean build folder. Slack is at the slow
corner (1.08 V, 125 C) with the functional constraints, 5% derates and the
setup uncertainty. Placement runs use estimated wire parasitics and ideal
clocks, so their hold is shown only for completeness. Routed runs use
extraction and propagated clocks, ``route-chan`` the flow's own timing and
``route-chan-margins`` the sign-off run's. DRC is the router's count, or
the kit's deck where the row says so. Area is cells and macros without
fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``place-norepair``
     - development flow, MAP_LANES 64
     - rlt_chan
     - placement, repair_design only
     - -3.59
     - not kept
     - not kept
     - not routed
     - not run
     - not kept
   * - ``place-lanes64``
     - RTL f2a3a0d (MAP_LANES 64), development flow
     - rlt_chan
     - placement
     - -0.015
     - -0.025
     - -0.630
     - not routed
     - not run
     - 721,644
   * - ``place-lanes64``
     - as above
     - rlt_top
     - placement
     - -0.103
     - -0.266
     - -0.621
     - not routed
     - not run
     - not kept
   * - ``place-lanes32``
     - b980437
     - rlt_chan
     - placement
     - -0.012
     - -0.035
     - -0.648
     - not routed
     - not run
     - 718,093
   * - ``place-lanes32``
     - b980437
     - rlt_top
     - placement
     - -0.292
     - -1.335
     - -0.643
     - not routed
     - not run
     - 5,777,145

   * - ``place-arb``
     - fb5aad5
     - rlt_top
     - placement
     - -0.126
     - -0.126
     - -0.599
     - not routed
     - not run
     - 5,776,247

   * - ``place-egress``
     - 972992b
     - rlt_chan
     - placement
     - -0.465
     - -5.034
     - -0.638
     - not routed
     - not run
     - not kept
   * - ``place-wirelength``
     - 58cf02b
     - rlt_chan
     - placement
     - -0.275
     - -3.471
     - -0.641
     - not routed
     - not run
     - 753,218
   * - ``place-wirelength``
     - 58cf02b
     - rlt_top
     - placement
     - -0.401
     - -4.614
     - -0.596
     - not routed
     - not run
     - 5,841,228

   * - ``route-chan``
     - a952cdb
     - rlt_chan
     - GDS
     - -0.742
     - -2.632
     - -0.049 (fast -0.011)
     - 0
     - 0 (router)
     - 788,884
   * - ``route-chan-margins``
     - 58cf02b, stage scripts after a952cdb
     - rlt_chan
     - sign-off
     - -0.345
     - -0.936
     - 0.178 (fast 0.097)
     - 0
     - 0 (deck)
     - 786,774
   * - ``cts-top``
     - 58cf02b, views of ``route-chan-margins``
     - rlt_top
     - clock tree, first global route
     - 0.015
     - 0
     - 0.199 (fast 0.051)
     - 8,630 after 10 rounds
     - not run
     - 5,866,252
   * - ``release-chan``
     - f3f32a4, clean build folder
     - rlt_chan
     - GDS
     - -0.446
     - -1.898
     - 0.145 (fast 0.066)
     - 0
     - 0
     - 786,774
   * - ``congestion-top``
     - 82166cd and 07035a0, placed partition views
     - rlt_top
     - global route of the placement, 10 rounds
     - 
     - 
     - 
     - 7,233, then 23,289, then 7
     - not routed
     - not kept
   * - ``route-chan-eco``
     - c797934, flow of 011e14c
     - rlt_chan
     - GDS, after the ECO stage
     - 0.012 (-0.131 before the ECO)
     - 0
     - 0.162 (fast 0.030)
     - 0
     - 0
     - 799,683
   * - ``route-top``
     - fd5de4e RTL, flow of 811f5fc, views of ``route-chan-eco``
     - rlt_top
     - GDS, after the ECO stage
     - 0.087 (-1.271 before the ECO)
     - 0
     - 0.238 (fast 0.030)
     - 0
     - 0
     - 6,015,343
   * - ``route-top``, second ECO round
     - fd5de4e RTL, flow of d67b043, views of ``route-chan-eco``
     - rlt_top
     - GDS, after the ECO stage's second round
     - 0.087
     - 0
     - 0.238 (fast 0.030)
     - 0
     - 0
     - 6,015,436
   * - ``route-chan-eco``, trial second round
     - branch ``wt-flat`` (40656a0)
     - rlt_chan
     - GDS, after a second ECO round with 0.22 ns more hold margin on the
       channel inputs; not in the flow
     - 0.026
     - 0
     - 0.162 (fast 0.033)
     - 0
     - 0
     - 801,661
   * - ``route-top``, trial on that partition
     - branch ``wt-flat`` (40656a0)
     - rlt_top
     - stopped in the ECO stage's second round: GRT-0232 after 427 hold
       buffers on ``bm_wdata_in`` and ``dec_`` paths
     - 
     - 
     - 
     - too high to route
     - not routed
     - not kept

   * - ``closure``, whole run
     - clean checkout of 2c74e9d, ``make signoff``
     - rlt_chan
     - sign-off: SIGNOFF PASS, 29 checks
     - 0.073
     - 0
     - 0.080 (fast)
     - 0
     - 0 (kit's deck)
     - 801,660
   * - ``closure``, whole run
     - clean checkout of 2c74e9d, ``make signoff``
     - rlt_top
     - sign-off: SIGNOFF PASS, 30 checks; flat timing -0.010 ns at slow
     - 0.142
     - 0
     - 0.076 (fast)
     - 0
     - 0 (kit's deck)
     - 6,015,149
   * - ``closure``, trunk trial
     - branch ``wt-trunk`` (fa3eee6), on the placement of the earlier
       sign-off run
     - rlt_top
     - global route, trunk spine east of the mux fences; not in the flow
     - -0.068
     - -0.292
     - 0.043 (fast)
     - 0
     - not routed
     - not kept
   * - ``release-1.1-first``, whole run with fixes
     - clone of 8fb6db6, ``make signoff``, flow of 2c2c295
     - rlt_chan
     - sign-off: SIGNOFF FAIL on the outline goal (551.88 um tall),
       one SRAM output over its load (listed)
     - 0.197
     - 0
     - 0.050 (fast)
     - 0
     - 0 (kit's deck)
     - 813,050
   * - ``release-1.1-second``, second run
     - clone of 4ca801d to a3321f3, ``make signoff``, faults fixed up to
       2fd76a7 (runs/release-1.1-second.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS (8449538), and rlt_chan_eco SIGNOFF PASS
     - 0.132
     - 0
     - 0.058 (fast)
     - 0
     - 0 (kit's deck)
     - 814,010
   * - ``release-1.1-second``, second run
     - as above, top from its clock-leaf stage at d84fa87
     - rlt_top
     - sign-off: every check but ``clocks`` (151.11 ps against 150 ps,
       listed)
     - 0.142
     - 0
     - 0.042 (fast)
     - 0
     - 0 (kit's deck)
     - 6,026,001
   * - ``release-1.1-a20e543``, earlier release run
     - clean clone of a20e543, ``make signoff``, repeated with equal
       figures (runs/release-1.1.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS, and rlt_chan_eco SIGNOFF PASS (+0.027,
       hold +0.032)
     - 0.132
     - 0
     - 0.058 (fast)
     - 0
     - 0 (kit's deck)
     - 506,341 (cells)
   * - ``release-1.1``, release run
     - as above
     - rlt_top
     - sign-off: SIGNOFF PASS, and rlt_top_eco SIGNOFF PASS (+0.056,
       hold +0.013)
     - 0.134
     - 0
     - 0.034 (fast)
     - 0
     - 0 (kit's deck)
     - 449,545 (cells)
   * - ``release-1.1``, release run
     - clean clone of 9f0a22b (the design of a20e543, the bench's new
       run list), ``make signoff``; release bars SIGNOFF PASS on all four
       (runs/release-1.1.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS, and rlt_chan_eco SIGNOFF PASS (+0.027,
       hold +0.032)
     - 0.132
     - 0
     - 0.058 (fast)
     - 0
     - 0 (kit's deck)
     - 506,341 (cells)
   * - ``release-1.1``, release run
     - as above
     - rlt_top
     - sign-off: SIGNOFF PASS, and rlt_top_eco SIGNOFF PASS (+0.049,
       hold +0.010)
     - 0.124
     - 0
     - 0.027 (fast)
     - 0
     - 0 (kit's deck)
     - 449,278 (cells)
   * - ``release-1.2-first``, first run of release 1.2
     - clean clone of 506980e, ``make signoff`` (runs/release-1.2.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS, and rlt_chan_eco SIGNOFF PASS (+0.100,
       hold +0.053)
     - 0.177
     - 0
     - 0.071 (fast)
     - 0
     - 0 (kit's deck)
     - 505,256 (cells)
   * - ``release-1.2-first``, first run of release 1.2
     - as above
     - rlt_top
     - global route: stopped after repair, 23 global cells over capacity
     - -1.469 (before repair)
     - -70.788
     - -0.096 (fast, before repair)
     - 23 after repair
     -
     -
   * - ``release-1.2-second``, second run of release 1.2
     - clean clone of 7077b45, ``make signoff``; the partition equal to
       the first run's
     - rlt_top
     - routed ECO, second round: stopped on an antenna of an input port's
       own run
     - 0.012 (flow's, after the first round)
     - 0
     - 0.024 (fast)
     - 23 after repair (allowed)
     - 0 (router)
     -
   * - ``release-1.2``, release run
     - clean clone of 40e5910, ``make signoff`` (runs/release-1.2.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS, and rlt_chan_eco SIGNOFF PASS (+0.100,
       hold +0.053); release bars SIGNOFF PASS on both
     - 0.177
     - 0
     - 0.071 (fast)
     - 0
     - 0 (kit's deck)
     - 505,256 (cells)
   * - ``release-1.2``, release run
     - as above
     - rlt_top
     - sign-off: SIGNOFF PASS (+0.005, hold +0.049); rlt_top_eco SIGNOFF
       FAIL, setup -0.170 at slow; flat timing fails setup on the same
       path
     - 0.005
     - 0
     - 0.049 (fast)
     - 23 after repair (allowed)
     - 0 (kit's deck)
     - 448,717 (cells)
   * - ``release-1.2b``, second attempt's release run
     - clean clone of 261d7ff, ``make signoff``; the update ECO again at
       0223fbe (runs/release-1.2.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS, and rlt_chan_eco SIGNOFF PASS (+0.099,
       hold +0.054) after a first FAIL on capacitance; release bars
       SIGNOFF PASS on both
     - 0.209
     - 0
     - 0.085 (fast)
     - 0
     - 0 (kit's deck)
     - 506,103 (cells)
   * - ``release-1.2b``, second attempt's release run
     - as above
     - rlt_top
     - routed ECO round still routing when the session's records were
       written; no sign-off
     - -0.796 (global route, after repair)
     - -0.890
     - 0.044 (fast, global route)
     - 5 after repair (let through)
     -
     -
   * - ``release-1.2c``, third attempt's release run
     - clean clone of dedd0a4 (the flow of 0223fbe), ``make signoff``
       (runs/release-1.2.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS, and rlt_chan_eco SIGNOFF PASS (+0.099,
       hold +0.054); release bars SIGNOFF PASS on both
     - 0.209
     - 0
     - 0.085 (fast)
     - 0
     - 0 (kit's deck)
     - 506,103 (cells)
   * - ``release-1.2c``, third attempt's release run
     - as above
     - rlt_top
     - first detailed route with no violation after 29 iterations;
       antenna and routed ECO rounds not ended when the records were
       written; no sign-off
     - -0.796 (global route, after repair)
     - -0.890
     - 0.044 (fast, global route)
     - 5 after repair (let through)
     -
     -
   * - ``trial-pin-buffer``, third attempt
     - the partition of ``release-1.2c`` from its tree stage with
       ``cts(pin_buffer)`` ``sg13g2_buf_2`` (runs/release-1.2.rst)
     - rlt_chan
     - final database, flow's report; 15.231 mW by sign-off's method
       (own script); not signed off
     - 0.102
     - 0
     - 0.050 (fast)
     - 0
     -
     -
   * - ``trial-output-fanin``, third attempt
     - the top of ``release-1.2c`` from its floorplan with
       ``floorplan(output_fanin)`` 2 and ``route(repair_overflow)`` 20
       (runs/release-1.2.rst)
     - rlt_top
     - GDS; ``signoff run --only timing``: SIGNOFF PARTIAL, clock skew
       0.601 ns; the other sign-off groups not run
     - 0.116
     - 0
     - 0.083 (fast)
     - 15 after repair (let through)
     -
     -

   * - ``release-1.3a``, first release run of release 1.3
     - clean clone of 631900b, ``make signoff`` (runs/release-1.3.rst)
     - rlt_chan
     - routed ECO: ``repair_timing`` stopped with RSZ-0074 on the new
       path from ``seq_cmd_data`` into ``u_fdq.ready_q``; no sign-off
     - -0.100 (extracted, before repair)
     - -0.301
     - 0.001 (fast)
     - 0
     - 0
     -
   * - ``release-1.3``, release run of release 1.3
     - clean clone of eaedcff, ``make signoff`` (runs/release-1.3.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS, and rlt_chan_eco SIGNOFF PASS (+0.042,
       hold +0.052); release bars fail on mutants alone at both
     - 0.220
     - 0
     - 0.071 (fast)
     - 0
     - 0 (kit's deck)
     - 546,846 (cells)
   * - ``release-1.3``, release run of release 1.3
     - as above
     - rlt_top
     - sign-off: SIGNOFF PASS, and rlt_top_eco SIGNOFF PASS (+0.030, hold +0.073) on its second run; release bars fail on ``levels`` alone at both
     - 0.238
     - 0
     - 0.100 (fast)
     - 12 after repair (let through)
     - 0 (kit's deck)
     - 436,280 (cells)
   * - ``release-1.4a``, first run of release 1.4
     - clean clone of d43dc68, ``make signoff`` (runs/release-1.4.rst)
     - rlt_chan
     - sign-off: SIGNOFF FAIL on clocks alone (clock-pin slew 150.98 ps
       at typical on ``u_hist.back_written_q_reg``); the top stopped at
       global route with 24 cells over capacity (20 allowed)
     - 0.118
     - 0
     - 0.074 (fast)
     - 0
     - 0 (kit's deck)
     - 548,720 (cells)
   * - ``release-1.4b``, second run of release 1.4
     - 3f958ec with ``rlt_fdq.sv`` as in d43dc68, ``make signoff`` from
       the partition's routed database of release-1.4a
       (runs/release-1.4.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS; rlt_chan_eco SIGNOFF FAIL on slack alone
       (-0.006, hold +0.051); release bars fail on mutants alone at
       rlt_chan
     - 0.118
     - 0
     - 0.049 (fast)
     - 0
     - 0 (kit's deck)
     - 548,733 (cells)
   * - ``release-1.4b``, second run of release 1.4
     - as above
     - rlt_top
     - sign-off: SIGNOFF PASS; rlt_top_eco SIGNOFF FAIL on ``levels``
       alone (+0.051, hold +0.064)
     - 0.166
     - 0
     - 0.092 (fast)
     - 1 after repair (let through)
     - 0 (kit's deck)
     - 436,360 (cells)
   * - ``release-1.4c``, third run of release 1.4
     - clean clone of eb9c3d9, ``make signoff``, the clone at 4413c11
       (bench only) from 22:42, in a folder where signoff's ``lock`` check
       found no locked files (runs/release-1.4.rst)
     - rlt_chan
     - sign-off: SIGNOFF PASS, rlt_chan_eco SIGNOFF PASS (+0.055, hold
       +0.050); release bars fail on mutants alone at both
     - 0.118
     - 0
     - 0.074 (fast)
     - 0
     - 0 (kit's deck)
     - 548,740 (cells)
   * - ``release-1.4c``, third run of release 1.4
     - as above
     - rlt_top
     - sign-off: SIGNOFF PASS; rlt_top_eco SIGNOFF PASS after the top's
       update ECO ran again at 9087ee5 (+0.093, hold +0.054); release
       bars fail on ``levels`` alone at both
     - 0.282
     - 0
     - 0.086 (fast)
     - 4 after repair (let through)
     - 0 (kit's deck)
     - 437,189 (cells)
   * - ``release-1.4``, release run of release 1.4
     - clean clone of 75f5ab6 beside the locked files, ``make signoff``
       (runs/release-1.4.rst, The release run of 75f5ab6)
     - rlt_chan
     - sign-off: SIGNOFF PASS, rlt_chan_eco SIGNOFF PASS (+0.055, hold
       +0.050); release bars fail on mutants alone at both
     - 0.118
     - 0
     - 0.074 (fast)
     - 0
     - 0 (kit's deck)
     - 548,740 (cells)
   * - ``release-1.4``, release run of release 1.4
     - as above
     - rlt_top
     - sign-off: SIGNOFF PASS; rlt_top_eco SIGNOFF PASS (+0.093, hold
       +0.054); release bars fail on ``levels`` alone at both
     - 0.282
     - 0
     - 0.086 (fast)
     - 4 after repair (let through)
     - 0 (kit's deck)
     - 437,189 (cells)
   * - ``release-1.5``, release run of release 1.5
     - clean clone of 38b2732 beside the locked files, ``make signoff``
       (runs/release-1.5.rst, The release run of 38b2732)
     - rlt_chan
     - sign-off: SIGNOFF PASS, rlt_chan_eco SIGNOFF PASS (+0.055, hold
       +0.050); release bars fail on mutants alone at both
     - 0.118
     - 0
     - 0.074 (fast)
     - 0
     - 0 (kit's deck)
     - 548,740 (cells)
   * - ``release-1.5``, release run of release 1.5
     - as above
     - rlt_top
     - sign-off: SIGNOFF PASS; rlt_top_eco SIGNOFF FAIL on ``clocks``
       alone (port_skew_ns 0.537, at most 0.5)
     - 0.281
     - 0
     - 0.060 (fast)
     - 17 after repair (let through)
     - 0 (kit's deck)
     - 437,648 (cells)
   * - ``release-1.5``, top update ECO again
     - the clone at 91a22c8 (clock-tap stage) and 232eac6 (``[frozen]``
       table), from the stage on (runs/release-1.5.rst, The offset read
       gate's clock)
     - rlt_top_eco
     - sign-off: SIGNOFF PASS (port_skew_ns 0.358, clock_skew_ns 0.614);
       release bars fail on ``levels`` alone
     - 0.137
     - 0
     - 0.051 (fast)
     - incremental, in the ECO rounds
     - 0 (kit's deck)
     - 437,890 (cells)

Records
=======

- ``synth-lanes.rst``: cell counts at the first synthesis and the choice of
  MAP_LANES.
- ``place.rst``: the placement runs at both levels.
- ``mutants.rst``: the first mutation runs and what they changed.
- ``checks-placed.rst``: sign-off and own checks on the placed netlists.
- ``route-chan.rst``: the first clock tree and route of the partition.
- ``clock-tree-chan.rst``: the partition's clock tree and SRAM clock lead;
  a reading of release 1.1's partition tree alone (branches, SRAM taps,
  the paths of its hold buffers and the stage that added them).
- ``signoff-chan-first.rst``: the first sign-off checks of the routed
  partition.
- ``route-chan-margins.rst``: the second route of the partition, with the
  tree of ``clock-tree-chan.rst`` and margins on slew and load.
- ``signoff-chan.rst``: the whole sign-off run on that partition.
- ``clock-tree-top.rst``: the top's trunk and tree, and the congestion of
  its first global route (``rlt_top_congestion.png``); a reading of
  release 1.1's top tree (branches, SRAM taps, the paths of its hold
  buffers) and the changes that would recover margin and buffers.
- ``congestion-top.rst``: the top's global route against the floorplan
  (review finding 8), and the changes that cleared it.
- ``route-chan-eco.rst``: the partition with the second review's fixes,
  routed, and the ECO stage on its routed database; a trial of a second
  round with a channel-input hold margin.
- ``route-top.rst``: the top's route to GDS and its ECO stage, with its
  second round.
- ``signoff-final.rst``: the whole sign-off of both levels after the RTL
  freeze.
- ``kit-update.rst``: the late kit update's views, the banned-cell check on
  the frozen databases, and the extracted capacitance with the updated rules.
- ``closure.rst``: the whole run from a clean checkout, flat timing's
  reference register, clock arrival by group, and the trunk's skew with
  its trial.
- ``handoff.rst``: the hand-off views written from the earlier sign-off
  run's databases and read back.
- ``eco-chan.rst``, ``eco-top.rst``: the kit update's ECO stage tried on
  the earlier sign-off run's databases with stand-in views.
- ``release-1.1-first.rst``: the first whole run of release 1.1, the
  seven faults it found and their fixes, its partition's figures, and
  the partition of a second run on the fixed outline.
- ``release-1.1.rst``: the release run of release 1.1, one ``make
  signoff`` of commit 9f0a22b, its release bars, own checks, why the
  top's figures differ from the earlier runs of a20e543 (kept below it
  with their repeat and release bars), and the layout pictures
  (``rlt_chan_1.1.png``, ``rlt_top_1.1.png``).
- ``release-1.1-second.rst``: the second run of release 1.1, rebuilt in
  parts at the commits that fixed its faults: the faults and their
  fixes, both levels' figures before and after the update, the own
  checks.
- ``placement-repeat.rst``: why the top's placement stage did not repeat,
  the mirroring moved to a session of its own, and the repeat check at
  both levels.
- ``rlt_top_units.png``: the top after the kit update's ECO, coloured by
  unit (``make picture-units`` on ``build/top_eco/final.odb``), from
  release 1.3's release run of eaedcff.
- ``release-1.2.rst``: release 1.2's flow changes by cause, its release
  run (one ``make signoff`` of commit 40e5910, not signed off: the top
  misses setup after the update on the offset SRAM's read path), and its
  first two runs with the faults that stopped them at the top.
- ``release-1.3.rst``: the five RTL repairs with the tests that fail on
  363c7b3, and release 1.3's release run (``make signoff`` of eaedcff).
- ``release-1.4.rst``: the mend of the drop after a core reset with the
  tests that fail on ac6d7e2, release 1.4's runs and its release run of
  75f5ab6, two runs that were written into the locked top-level bench and
  taken out again, and the top's mutants that survive.
- ``release-1.5.rst``: the mend of an aborted sweep's late search result
  with the tests that fail on 6f5fb0a, release 1.5's release run of
  38b2732, and the top update ECO's clock-tap stage that brought
  rlt_top_eco's port registers within their skew limit.
