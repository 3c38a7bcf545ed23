============================
Release 1.2: the release run
============================

Release 1.2 has the RTL, bench, outline, pins, port budgets, macro
placement and power grid of release 1.1, and changes the flow. Its first
attempt (commits up to 244bf18) balanced the clock trees of both levels
after all branches are hung, ordered the scan chains by clock branch,
made the placement stage repeat, sized the top's delay chain on the
routed database and repaired hold to 0.05 ns; its release run failed at
rlt_top_eco on setup. The second attempt removes the causes that the
first attempt's records name. The third attempt ran the release again on
the second attempt's flow and read the causes of what it missed. All
three are described below, the latest first.

Third attempt: the release run of dedd0a4
=========================================

``make signoff`` (``SIGNOFF_CORES=5``) of commit dedd0a4, whose flow is
that of 0223fbe, ran from a fresh clone with an empty build folder from
14:52 UTC on 2026-12-23, the flow's OpenROAD sessions at 8 threads. The
release bars of each configuration started as its sign-off ended, each
with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end (UTC)
     - Result
   * - partition, synthesis to GDS and views
     - 14:52, 15:43
     - passed
   * - ``signoff run signoff/rlt_chan.toml``
     - 15:43, 16:25
     - SIGNOFF PASS; release bars SIGNOFF PASS (16:25 to 16:58)
   * - partition's update ECO, views and GDS
     - 15:43, 16:22
     - passed
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 16:22, 16:59
     - SIGNOFF PASS; release bars SIGNOFF PASS (16:59 to 17:34)
   * - top, synthesis to GDS
     - 15:43, not ended
     - first detailed route with no violation after 29 iterations
       (16:14 to 19:35); its antenna rounds had not ended when these
       records were written

The partition's figures equal the second attempt's to the last digit
(rlt_chan setup +0.209 ns, hold +0.085 ns, 15.539 mW; rlt_chan_eco
+0.099 ns, +0.054 ns, 16.008 mW), as do the top's up to its global route
(setup -0.796 ns at slow after repair, 230 hold buffers, 5 global cells
over capacity). Its first detailed route started from 11,317 violations
at 16:14 and reached none after 29 iterations at 19:35; its last
violations, in Metal2 and Metal3 at x 3,066 to 3,072 um and y 1,375 to
1,416 um, sat in the packed strip west of the arbiter output's fence
(below). For most of that time the trials below ran beside it on the
same 15 cores. Its antenna rounds and routed ECO round had not ended
when these records were written, so the top's sign-off, its update ECO
and that sign-off, their release bars and the own checks on both
netlists did not run in this session.

Third attempt: readings and trials
==================================

Each trial below ran on a copy of this run's build, from the stage that
it changes, at the same thread count, and is judged against the same
stage of the release run.

The partition's clock power. Sign-off's own table of power by instance
for rlt_chan in this run (``power/instances.tsv`` of its report folder,
the workload at typical) puts 5.0 of its 15.54 mW in the clock tree's
cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - mW (internal)
   * - span buffers, ``sg13g2_buf_8``
     - 107
     - 2.085 (0.920)
   * - the builder's tree, ``sg13g2_buf_8``, ``buf_4``, ``buf_16``
     - 738, 493, 4
     - 1.307, 0.682, 0.050
   * - pin-side buffers of hung branches, ``sg13g2_buf_8``
     - 50
     - 0.466 (0.415)
   * - span input buffers, ``sg13g2_buf_2``
     - 50
     - 0.196 (0.112)
   * - clock gates, delay chain, leaf pads
     - 41, 4, 9
     - 0.100, 0.088, 0.006

The spans and pin-side buffers run every cycle ahead of their gates: the
50 hung branches (41 gates, 4 SRAMs and 5 plain leaves) cost 2.75 mW, 55
uW each, against 0.100 mW for the gates themselves. Each pin-side buffer
drives one clock pin (3 fF at a gate, 3.8 fF at an SRAM) a few microns
away, so nearly all of its power is the cell's own.

- Pin-side buffers of ``sg13g2_buf_2`` (``cts(pin_buffer)``, new in
  flow/clock_taps.tcl). Tree stage: registers spread over 0.183 ns at
  slow and 0.075 ns at fast (0.177, 0.074 in the release run), setup
  +0.002 ns (+0.032), hold +0.077 ns (+0.058). Routed to its final
  database, read by the sign-off's method with the project's own script
  (extraction with the kit's rules, this run's simulated activity by pin
  name, typical; it reads the release run's database at 15.539 mW, as
  sign-off does): 15.231 mW, the pin-side buffers 0.168 mW. But the
  flow's final report read the registers spread over 0.341 ns at slow
  and 0.145 ns at fast (0.288, 0.121), setup +0.102 ns (+0.136) and hold
  +0.050 ns (+0.059). Its update ECO was stopped before it ended, so
  rlt_chan_eco was not read on it. Not taken: rlt_chan_eco meets its
  0.30 ns skew target by 0.0003 ns, and the trial takes 0.05 ns of
  spread for 0.31 mW. The setting stays at ``sg13g2_buf_8``.
- Span buffers of ``sg13g2_buf_4`` as well (``cts(tap_buffer)``). Tree
  stage: clock power at typical on placement estimates 4.50 mW against
  5.43 mW (same estimate, release run), but the registers spread over
  0.229 ns at slow and 0.101 ns at fast. Not routed.

What limits the partition's power: the hung branches' spans and buffers
(2.75 mW), which the balance needs, and each cheaper span read so far
widened the routed spread that the 0.30 ns skew target allows. Power and
skew have not been met together in three attempts: the first attempt's
run met power (15.45 mW) and missed skew (0.335 ns), the second's and
third's met skew (0.300 ns) and missed power (16.01 mW).

The top's routing. The last violations of the second attempt's first
route, and its 5 cells over capacity after repair, sat along the west
edge of the arbiter output's fence. Read on this run's global-route
database, the 20 um strips along the fence's west and north edges were
0.81 and 0.73 full of cells, against 0.41 inside the fence and under
0.05 from 80 to 160 um west of it. The 40 um strip along the west edge
held 346 top-level gates whose every load is in the fence and 432 other
top-level cells: the gates in front of the fence's registers are cells
of the flat netlist that the fence does not hold, and the placer packs
them against its edges. The fence can now take in the cells whose every
load is its own, a number of levels deep, and grow west to hold them at its density
(``floorplan(output_fanin)``, flow/top/floorplan.tcl; 0 keeps the fence
and the floorplan database of this run byte for byte). The trial with
two levels (1,309 more cells, a fence 275.9 um wide at 0.41):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial, two levels
     - Release run
   * - strips along the west and north edges, at placement
     - 0.45, 0.39
     - 0.81, 0.72
   * - tree stage: registers' spread at slow, fast
     - 0.241, 0.102 ns
     - 0.184, 0.062 ns
   * - global route after repair: setup at slow, hold at fast
     - -0.026, +0.055 ns
     - -0.796, +0.044 ns
   * - hold buffers at global route
     - 66
     - 230
   * - global wire, legalised half-perimeter
     - 4.432 m, 3.415 m
     - 4.586 m, 3.518 m
   * - global cells over capacity after repair
     - 15
     - 5
   * - detailed route: violations after iterations 0 to 3
     - 9,526, 3,241, 3,159, 337
     - 11,317, 6,079, 5,351, 1,990
   * - detailed route: iterations to no violation
     - 9
     - 29
   * - routed wire, vias
     - 3.765 m, 214,044
     - 3.907 m, 220,735 (second attempt's run)
   * - route stage with its antenna round
     - 50 min (18:10 to 18:59)
     - 3 h 21 min to no violation (16:14 to 19:35); antenna rounds not
       ended when the records were written

The emptied strips moved the pile-up: the east edges of the southern
crossing-bus stage's fence and of ``u_mux23``'s filled (0.66 and 0.87 of
the strip at placement, against 0.09 and 0.46), and the 15 cells over
capacity lie at the decoder pins on the east edge (8), the partitions'
east-edge pins (5) and the south ports (2). The trial ran with 20 such
cells let through (``route(repair_overflow)``). Both routes ran at 8
threads on the same 15 cores, the release run's beside the partition's
sign-off runs and the other trials for most of its time, so their times
compare only roughly; their iterations compare exactly. The trial's
detailed route reached no violation in 9 iterations where the release
run's needed 29: the gates packed against the fence's edge, and not the
amount of wire, made the top route slowly. The option
stays off in the flow until the 15 cells over capacity and the wider
tree spread are read, since the first breaks the flow's allowance of 10
and the target of none. On the trial's routed database the extraction
read setup -1.180 ns at slow before its routed ECO round, whose repairs
brought their own reading to +0.036 ns and whose reroute started from
1,488 violations and reached none in 8 iterations (the second attempt's
run: 6,647 at the same point). The trial reached its GDS at 19:55 (the
flow's final report: setup +0.036 ns at slow, hold +0.056 ns at fast, 79
hold buffers), and ``signoff run signoff/rlt_top.toml --only timing`` on
it, with its own ``--out`` (19:57 to 20:02), read setup +0.116 ns at
slow, hold +0.083 ns at fast and a clock_skew_ns of 0.601, every clocks
item passed (rlt_top in the first attempt's run: +0.005 ns, +0.049 ns
and 0.628). No other sign-off group ran on it, and it had no update ECO.

Second attempt: fixes by cause
==============================

The first attempt's release run (below) failed at rlt_top_eco on setup
and missed hold, skew and the top's power. The second attempt removes
the causes that its records name; the RTL, bench, outline, pins, port
budgets, macro placement and power grid are unchanged.

Offset read registers away from their SRAMs. Global placement is meant
to put each SRAM data output's register beside its pin, but the move
took only a register that is the pin's one load, and every data output
at both levels drives the register's enable mux first: it moved no
register at all. It now follows the output through that mux and places
the mux beside the pin and the register beside the mux (128 registers at
the top, 140 in the partition). At the top the offset SRAMs' read
registers, their enable muxes and the read clock gate are also held in a
fence of their own along each SRAM's pin edge, below its halo: 129 cells,
5,256 um2, six rows of 784.48 um (specification, Memories). On the trial
placement of 922bdd3, with release 1.2's first partition views, the
top's tree stage read setup -0.205 ns at slow (-0.744 ns in the first
attempt's run), a largest clock-pin slew of 0.160 ns (0.702 ns), and the
global-route stage -0.200 ns after repair (-0.559 ns) with 62 hold
buffers (211). The SRAM clocks keep their 1.1 ns lead, which the inputs'
hold sets; by the SRAM's and the flop's Liberty figures the read path then
has about 0.6 ns to spare at slow, which no routed top of this attempt
has yet measured.

Routed branches later than the tree stage read them. Read with
``scripts/branch_compare.tcl`` on the first attempt's partition
(``CLOCK_RC=nominal`` for its tree stage), each gate's branch came
-0.104 ns off its routed offset from the plain registers on average
(deviation 0.047 ns, 39 of 41 branches beyond 0.03 ns). On the path to
``u_ingress.u_frm_gate`` the gap sat in three places: the last
``sg13g2_buf_4`` of the delay chain, which drives the roots of the tree
and of the SRAM spans over 0.204 pF estimated and 0.318 pF extracted
(slew 0.337 against 0.510 ns), +0.065 ns; the builder's root behind it,
+0.102 ns on that slew; and the span to the gate, +0.075 ns. The tree
stage timed clock wires with the layer's nominal capacitance at every
corner, while extraction scales it by 1.12 at slow and 0.88 at fast. The
stage now scales it the same way (``set_clock_wire_rc`` in
flow/timing.tcl), and the partition's chain buffer at the roots is a
``sg13g2_buf_16`` (``cts(delay_root_buffer)``). A second balance on the
global routes was not taken up: global-route parasitics placed the same
branches further off (mean -0.150 ns, deviation 0.072 ns) than the
placement estimates did.

Balance passes that did not converge. The aim of every branch was the
mean of all plain registers, about half of which, at the top, sit on
hung leaves that are branches themselves: each leaf hung again moved the
aim of every other branch. Read on the trial tree of 922bdd3, one pass
hung 98 branches, and by its end the plain registers had come 0.071 ns
later and the branches hung on the builder's delay buffers 0.044 ns
later still. The aim is now the mean of the plain registers on the
builder's own leaves, and each span starts with a ``sg13g2_buf_2``
beside its tap's driver (2.5 fF on the tap against 8 fF). On the same
placement the top's three passes then hung 79, 26 and 11 branches again
(100, 59 and 32 before), leaving 10 of 84 more than 0.03 ns off their
aim (26 of 101).

Registers a buffer level early. The builder left 15 of the partition's
registers, behind the egress gates, on nets of its tree beside leaf
buffers, one buffer level above their neighbours and 0.2 ns early at
slow: they set the partition's earliest clock and most of the 0.23 to
0.27 ns spread inside the egress branches. Each such net's registers now
get a leaf buffer of their own (``pad_leaves`` in flow/cts.tcl). On the
partition's placement the tree stage's clock spread fell from 0.305 to
0.177 ns at slow and from 0.126 to 0.074 ns at fast.

Hold repaired short of sign-off at the top's update. The frozen rounds
repair hold to 0.05 ns and sign-off read +0.049 ns there; the top's
update ECO repaired only failing paths (margin 0.0) and sign-off read
+0.027 ns. It now repairs to 0.05 ns too. Its five hold paths under 0.05 ns
were the scan inputs of two offset read registers placed across the die
from their SRAM, two ``u_llrtab.state`` registers and a bus stage, none a
channel input.

Global route after repair. The route after repair still leaves global
cells one track over capacity at the top, where the partitions'
east-edge pins turn north and south (x 2,448 to 2,548 um) and beside the
decoder pins: 1 or 2 on the trial placements. A whole second route with
the full rip-up rounds left 8 or 9, and a region adjustment over the
pin-escape strip only lowered its capacity (19 to 16 tracks), so both
were dropped; up to 10 such cells are let through at the top
(``route(repair_overflow)``), none in the partition.

Second attempt: the release run of 261d7ff
==========================================

``make signoff`` (``SIGNOFF_CORES=5``) of commit 261d7ff ran from a fresh
clone with an empty build folder from 06:43 UTC on 2026-12-23, the
flow's OpenROAD sessions at 8 threads and the ECO's at 4. Three earlier
starts of this attempt, of b746316 at 05:44, 66e5373 at 06:10 and
a16f483 at 06:27, were stopped within their partition stages for the
fixes that followed each (the balance aim and the span input buffer, the
route after repair, the builder's registers beside its leaves), and left
no record.

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end (UTC)
     - Result
   * - partition, synthesis to GDS and views
     - 06:43, 07:24
     - passed
   * - ``signoff run signoff/rlt_chan.toml``
     - 07:24, 07:50
     - SIGNOFF PASS
   * - partition's update ECO, views and GDS
     - 07:24, 07:37
     - passed
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 07:37, 08:06
     - SIGNOFF FAIL, electrical: 300.5 fF on the output of
       ``u_egress.g_entry[4].entry_q[112]`` (at most 300 fF)
   * - partition's update ECO again, commit 0223fbe
     - 08:17, 08:40
     - passed
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 08:40, 09:03
     - SIGNOFF PASS
   * - top, synthesis to GDS
     - 07:24, not ended
     - the routed ECO round was still in detailed routing at 10:35;
       the top's sign-off, its update ECO with its sign-off, and the
       own checks on both netlists did not run

The failing net is a scan hop between two clock branches: the chains,
ordered by clock branch, hop from the last register of one branch to the
first of the next, here 1,336 um across the partition, and the update's
wires took that flop's 300 fF output over its limit. Commit 0223fbe
gives the update ECO a rule for it (``split_far_register_loads`` in
eco/eco.tcl): loads of a register output more than 1,000 um away get a
buffer beside the register, the near loads staying on its output. It
buffered 22 such outputs in the partition. The orchestration of ``make
signoff`` was stopped at 08:17, the clone moved to 0223fbe, which
changes only the update ECO, and its remaining parts were run by the same
make targets and ``signoff run`` commands in the same build: the
partition's update ECO, views and GDS again, then its sign-off, while
the top's ``make gds-top`` of the first start went on. Every other stage
stayed up to date by the content of its inputs.

Release bars (``signoff run signoff/NAME.toml --release``, each with its
own ``--out``, on this run's build): rlt_chan SIGNOFF PASS (29 checks,
07:57 to 08:28) and rlt_chan_eco SIGNOFF PASS (30 checks, 09:06 to
09:33).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rlt_chan
     - rlt_chan_eco
   * - workload power (mW)
     - 15.54
     - 16.01
   * - clock, sequential, combinational, macro (mW)
     - 5.38, 3.00, 2.44, 4.72
     - 5.64, 3.02, 2.62, 4.72
   * - setup at slow, hold at fast (ns)
     - +0.209, +0.085
     - +0.099, +0.054
   * - clock skew, latency (ns), clock-pin slew
     - 0.269, 2.589, 94 ps
     - 0.300, 2.673, 104 ps
   * - hold buffers (share of cell area)
     - 318 (0.57%)
     - 318 (0.57%)

``make repeat-check LEVEL=chan`` on this commit gave equal DEFs of global
placement, placement and tree from two builds. ``make repeat-check LEVEL=top``,
run on the top's supply-grid database of this build with this run's
partition views, also gave equal DEFs at all three stages (09:33 to
09:45).

The top is not signed off in this attempt: its routing took far longer
than the first attempt's. The first detailed route started from 17,896
violations (13,251 in the first attempt) and needed 16 iterations to
reach none (4), from 07:38 to 09:14, on 3.907 m of wire and 220,735 vias
(3.508 m and 185,512); two antenna rounds followed to 09:50, and the
first routed ECO round's reroute started from 6,647 violations. The last
violations of the first route sat in Metal2 at x 3,084 um, y 1,506 um,
inside the arbiter output's fence beside the decoder pins, where the
route after repair also left its 5 over-capacity cells (x 3,074 to
3,117 um, y 1,418 um). Where the extra 0.4 m of wire lies, mostly on
Metal4 and Metal5 (+143 and +177 mm), was not read.

At the tree stage the top read setup -0.026 ns and hold +0.074 ns, its
registers spread over 0.184 ns at slow, and the balance passes hung 39,
7 and 6 of 49 branches again (runs/clock-tree-top.rst). At global route
after repair it read setup -0.796 ns at slow on one path, an
``sg13g2_o21ai_1`` driving 0.12 pF at 1.79 ns of slew into
``u_arb.u_outbuf.head_data_q[116]``, with 230 hold buffers.

First attempt: fixes by cause
=============================

Gates hung on other gates' spans. The tree stage hung each clock gate on
a tap of the tree and measured it once. Later gates took taps on the
spans of earlier ones, which loaded those spans after they were
measured. Taps are now only nets of the builder's tree and of the delay
chain ahead of it (``tap_candidates`` in flow/clock_taps.tcl), never a
span or the top's trunk.

No branch measured again. Every branch (each gate, each SRAM clock pin,
and each leaf of the plain tree whose registers lie more than 0.1 ns off
the plain mean) is measured again once all are hung and the cells are
legal, and hung again while it lies more than 0.03 ns off its aim, for
at most three passes (flow/cts_balance.tcl). The passes run in a session
of their own, which reads the tree stage's database afresh. The session
that built the tree read some branches up to 0.15 ns early against the
same database read again (``u_fdq.g_entry[0]``'s registers at 2.782 ns
in the stage and 2.933 ns read afresh, placement parasitics at slow),
and a full timing update in that session changed nothing. Each trial tap
is timed with a parasitic estimate of the nets that it changes rather
than of the whole design, which took the partition's first tree session
from 765 s to 265 s.

Far plain registers. The plain leaves that lie off the plain mean are
hung like gates, so the offset table's registers beside the offset
SRAMs, 1.7 mm from the top's east column, get leaves of their own on an
earlier tap.

Scan hops across branches. Chains were stitched by location only, so a
hop could launch from an early branch into a later one and need a hold
buffer. Once the tree is built, each chain keeps its registers and is
ordered again: the registers of one branch together, in location order,
and the branches from the latest late mean to the earliest
(``restitch_by_clock`` in flow/scan.tcl). Chain lengths are unchanged
(943 in each partition chain; 809, 809, 807 and 90 at the top), and the
scan flush passes on every chain.

The top's delay chain. The chain between ``clk_core`` and the top's tree
was counted in steps of one ``sg13g2_buf_4`` (0.13 ns) on the global
routes and could only be shortened. Its buffers are now also sized on
the routed database's extracted wires, one at a time among ``buf_2`` to
``buf_16`` (flow/eco.tcl), and the count on the global routes allows for
the 0.18 ns by which the routed top registers came earlier (second run
below).

Input-port hold buffers. The routed ECO round takes out each hold buffer
on a path from ``bm_wdata_in`` or the decoder inputs where its loads keep
0.17 ns of hold without it, and puts it back where they do not
(flow/eco.tcl, report ``5_3_eco_port_hold.txt``).

Placement that did not repeat. ``optimize_mirroring`` runs in a session
of its own on the detailed placement read back from disk (run record
Placement repeatability).

Hold margin. The routed ECO rounds of both levels and the partition's
update ECO repair hold to 0.05 ns (0.03 ns in release 1.1), since
sign-off read the partition's hold only 0.002 ns over the old margin.

First attempt: the release run of 40e5910
=========================================

``make signoff`` (``SIGNOFF_CORES=5``) of commit 40e5910 ran from a fresh
clone with an empty build folder from 01:58 UTC on 2026-12-23. The
flow's OpenROAD sessions ran at 8 threads, the ECO's at 4.

.. list-table::
   :header-rows: 1

   * - Part
     - Start, end (UTC)
     - Result
   * - partition, synthesis to GDS and views
     - 01:58, 02:37
     - passed
   * - ``signoff run signoff/rlt_chan.toml``
     - 02:37, 03:07
     - SIGNOFF PASS, 28 checks
   * - partition's update ECO, views and GDS
     - 02:37, 02:50
     - passed
   * - ``signoff run signoff/rlt_chan_eco.toml``
     - 02:50, 03:17
     - SIGNOFF PASS, 29 checks
   * - top, synthesis to GDS
     - 02:37, 03:32
     - passed
   * - own checks on the frozen netlists
     - 03:32, 03:41
     - failed: flat timing, setup -0.039 ns at slow
   * - ``signoff run signoff/rlt_top.toml``
     - 03:32, 03:59
     - SIGNOFF PASS, 29 checks
   * - top's update ECO, GDS
     - 03:32, 03:58
     - passed
   * - own checks on the ECO netlists
     - 03:58, 04:05
     - failed: flat timing, setup -0.170 ns at slow
   * - ``signoff run signoff/rlt_top_eco.toml``
     - 03:58, 04:21
     - SIGNOFF FAIL, 29 passed, slack failed: setup -0.170 ns at slow on the offset SRAM's read path

Release bars (``signoff run signoff/NAME.toml --release -j 3``, each with
its own ``--out``, on this run's build): rlt_chan and rlt_chan_eco
SIGNOFF PASS, and rlt_top SIGNOFF PASS; rlt_top_eco's did not end within this session. ``make signoff`` exited 1 at 04:22.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rlt_chan
     - rlt_chan_eco
     - rlt_top
     - rlt_top_eco
   * - workload power (mW)
     - 15.02
     - 15.45
     - 79.33
     - 81.97
   * - clock, sequential, combinational, macro (mW)
     - 4.91, 3.00, 2.37, 4.73
     - 5.15, 3.02, 2.54, 4.73
     - 9.69, 4.33, 5.25, 60.07
     - 10.20, 4.39, 5.58, 61.80
   * - setup at slow, hold at fast (ns)
     - +0.177, +0.071
     - +0.100, +0.053
     - +0.005, +0.049
     - -0.170, +0.027
   * - clock skew, latency (ns), clock-pin slew
     - 0.306, 2.847, 88 ps
     - 0.335, 2.955, 96 ps
     - 0.628, 3.694, 116 ps
     - 0.702, 3.804, 127 ps
   * - hold buffers (share of cell area), own level figures
     - 323 (0.58%)
     - 324 (0.58%)
     - 313 (0.64%)
     - 313 (0.64%)

The partition's databases equal those of the first two runs (byte-equal
up to detailed routing, equal final DEF and netlist). The top's
placement and tree, written as DEF, equal those of the first two runs,
so two builds of one commit give one layout at both levels, and
``make repeat-check LEVEL=chan`` gave equal DEFs of global placement,
placement and tree once more (its top counterpart was not run with this
flow; the three whole runs stand in for it).

Own checks. Flat timing puts the top's registers 6 ps before the
partitions' registers at slow and 16 ps after at fast on the frozen
netlists (42 ps before and 5 ps after on the ECO netlists), late mean
against late mean, within the aim of 50 ps. Flat hold passes at fast
with +0.032 ns on the frozen netlists and +0.027 ns on the ECO netlists,
both on the scan hop ``u_regs.error_count_q[26]`` into the scan input of
``u_offs.rdata_q[73]``, under the target of +0.040 ns. Flat setup fails
at slow on one path, the offset SRAM's read data into its capture
register (``u_offs.u_offset0.u_macro/A_DOUT[1]`` to
``u_offs.rdata_q[1]``): -0.039 ns on the frozen netlists and -0.170 ns
after the update. Sign-off times the top alone with its own extraction
and passes that path (setup +0.005 ns at rlt_top). The path leaves the
SRAM, which the tree clocks 1.1 ns ahead of the registers that face it,
and crosses the die through five repeaters to a ``sg13g2_mux2_2``
(0.92 ns at slow behind a 0.53 pF run); in release 1.1 it failed at the
tree stage by a like amount (-0.86 ns) and closed in the later repair. It stands
in signoff/pending. The level figures, the reset check, the scan flush of
every chain (4 in the partition, 20 through the top) and the X check
passed on both, and no banned cell is left after the update.

Layout: runs/rlt_top_1.2.png is this run's ``build/top_eco/final.odb``,
drawn by ``scripts/layout_def.tcl`` and ``scripts/layout_png.py``.

.. image:: rlt_top_1.2.png
   :width: 450

First attempt: the first two runs
=================================

``make signoff`` (``SIGNOFF_CORES=5``) of commit 506980e from a fresh
clone with an empty build folder, 23:10 UTC on 2026-12-22, built the
partition to GDS in 38 minutes, and both partition sign-off runs passed.
The top stopped in its global-route stage, where the route after repair
ended with congestion:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

The first global route of that stage had no overflow. The route after
the repair's 146 hold buffers and 126 repair buffers left 23 global
cells one track over capacity, 19 of them in a strip along the east
column's west edge (x 2,441 to 2,455 um, y 936 to 1,310 um), where
release 1.1 already stacked repeaters. The capacity that
``route(adjustments)`` holds back stays free to the detailed router, so
the stage now allows up to 50 such cells at the top and none in the
partition, and counts them from the congestion report (commit 7077b45).
On that run's database the stage then passed with 23, and the detailed
route ended with no violation.

The second run, commit 7077b45, from 00:21 UTC, built the partition
again with a byte-equal database up to detailed routing and an equal
final DEF and netlist, and both partition sign-off runs passed again.
The top passed global and detailed routing and stopped in the second
routed ECO round, where one antenna violation lay on the run from the
input port ``bm_wdata_in[64]`` to its first gate:

.. code-block:: text

   [ERROR FLW-0062] antenna net bm_wdata_in[64] has no driving cell

The round splits an antenna net with a buffer on the way from the driver
to the pin. A port has no driving cell, so the round now takes the
port's position instead (commit 40e5910). The same commit lets the
chain count allow for the routed shift: that run's chain report read the
top's registers 0.635 ns after the blocks' registers on the global
routes and took five buffers out, and its routed ECO read them 0.194 ns
before (0.091 ns before once the chain's six buffers were sized).

Partition figures of these runs (sign-off, equal in both runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - rlt_chan
     - rlt_chan_eco
     - rlt_chan_eco, release 1.1
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
   * - setup at slow, hold at fast (ns)
     - +0.177, +0.071
     - +0.100, +0.053
     - +0.027, +0.032
   * - clock skew, latency (ns), clock-pin slew
     - 0.306, 2.847, 88 ps
     - 0.335, 2.955, 96 ps
     - 0.451, 2.892, 94 ps
   * - workload power (mW): total; clock, sequential, combinational, macro
     - 15.02; 4.91, 3.00, 2.37, 4.73
     - 15.45; 5.15, 3.02, 2.54, 4.73
     - 14.98; 4.69, 3.00, 2.56, 4.73
   * - hold buffers (share of cell area)
     - 323 (0.58%)
     - 324 (0.58%)
     - 584 (1.05%)

At the tree stage the partition inserted no hold buffer (139 in release
1.1's flow), and at global route 6 (263). The channel inputs' extra
hold margin in the routed ECO round (0.22 ns, ``eco(input_hold_extra)``)
adds most of the rest (runs/clock-tree-chan.rst, Release 1.2).
