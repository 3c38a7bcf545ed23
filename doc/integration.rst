==========================
rlt_top integration notes
==========================

``rlt_top`` is a hard block of 3,322.56 x 2,559.06 um on IHP SG13G2. It
holds four hardened copies of the channel partition ``rlt_chan``
(2,423.52 x 544.32 um), the shared units and the offset SRAMs, and runs
its core at 115 MHz on clk_core and its register port at 25 MHz on
clk_reg. These notes are for a chip team that places ``rlt_top``, and for
anyone who reuses ``rlt_chan``. Function, ports and registers are given in
the specification (rlt_top read-level tracking engine) and the interface
description (rlt_top interface).

Figures name the run that made them. Three runs are cited:

.. list-table::
   :header-rows: 1

   * - Run
     - Command and commit
     - Record
   * - whole run
     - ``make signoff`` of commit 22dd780 from a clean checkout: both
       levels built, the kit's late update applied by ECO, ``signoff
       run`` on the frozen and the ECO configurations, own checks
     - runs/closure.rst, runs/eco-chan.rst, runs/eco-top.rst
   * - hand-off run
     - ``make handoff``, ``make handoff-check`` and ``make handoff-cases``
       on commit 316b986, from the whole run's ECO folders
     - runs/handoff.rst
   * - top tree run
     - ``make cts-top`` on the placement of commit 58cf02b
     - Clock tree and first route of the top

The released views are those of the ECO stage for the kit's late update
(see Late kit update below).

Release 1.2
===========

Release 1.2's second attempt is not signed off either: in its release
run, ``make signoff`` of commit 261d7ff (runs/release-1.2.rst, Second
attempt: the release run of 261d7ff), the partition passed sign-off and
the release bars before and after the update, and the top did not reach
sign-off. The partition's clk_core insertion after the update, clock pin
to its registers, from that run's rlt_chan_eco sign-off: 2.673 ns at
slow, 1.689 ns at typical and 1.138 ns at fast (2.589, 1.636 and
1.105 ns frozen). The top's figures of that attempt do not exist; those
below are the first attempt's.

Release 1.2 changes the flow only (clock-tree balance, scan order by
clock branch, a repeatable placement, the top's delay chain sized on the
routed wires) and is not signed off: its release run, ``make signoff``
of commit 40e5910 (runs/release-1.2.rst), failed setup at slow after the
update on one path of the top, the offset SRAM's read data into
``u_offs.rdata_q[1]``. The released views stay those of release 1.1
below. For reference, that run's figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Slow
     - Typical
     - Fast
   * - rlt_chan_eco, clk_core pin to its registers (ns)
     - 2.955
     - 1.808
     - 1.177
   * - rlt_top, clk_core port to the top's own registers (ns)
     - 3.694
     - 2.291
     - 1.516

Flat timing of that run puts the top's registers 6 ps before the
partitions' registers at slow and 16 ps after at fast on the frozen
netlists, and 42 ps before and 5 ps after on the ECO netlists, late mean
against late mean. The partitions' clock pins see clk_core 0.912 to
0.954 ns after the port at slow (late) on the frozen netlists. Scan chains keep their lengths and
ports, and their order within a chain now follows the clock tree
(specification, Tree balance and scan order).

Release 1.1
===========

Release 1.1 has the same outline, pins, pin orders, port budgets,
clocks and modes as release 1.0, and takes less power. The figures in
this section come from the release run of release 1.1, ``make signoff``
of commit 9f0a22b (runs/release-1.1.rst, The release run of 9f0a22b),
and its hand-off (runs/handoff.rst, Release 1.1); the sections after it
give release 1.0's unless they say otherwise.

Clock gates. Each level gates its register banks that hold in most
cycles (specification, Power and clock trees, which lists them by unit):
41 ``sg13g2_slgcp_1`` in each partition, over 3,462 of its 3,772 flops,
and 42 in the top's own logic, over 1,959 of its 2,515. Each gate's
``SCE`` is ``scan_en | test_mode``, so that in shift mode, and whenever
``test_mode`` is high, every flop is clocked. The gates' enables are
timed by clock-gating setup and hold in each level's own timing and in
sign-off. An enable that comes from a port (``llr_ready`` in the
partition, ``dec_llr_ready`` at the top) is part of that port's budget,
so the partition's Liberty views carry it, and the partition's clock pin
is unchanged.

Insertion delay, sign-off's mean clock arrival at the registers (ns):

.. list-table::
   :header-rows: 1

   * - Level
     - Slow
     - Typical
     - Fast
   * - rlt_chan_eco, clk_core pin to its registers
     - 2.892
     - 1.776
     - 1.161
   * - rlt_top_eco, clk_core port to the top's own registers
     - 3.694
     - 2.285
     - 1.504

All six figures are from that one run. The top's placement stage does
not repeat exactly from run to run (runs/release-1.1.rst, How it
compares with the record), so another build of the same commit gives
top figures a few picoseconds apart (3.707 ns at slow in the run of
commit a20e543); the partition's came out equal. Flat timing across both
levels (frozen netlists) puts the top's own registers 91 ps before the
partitions' registers at slow and 34 ps before at fast, late mean
against late mean (3.789 against 3.880 ns, 1.554 against 1.587 ns; 109
and 36 ps on the ECO netlists), against an aim of 50 ps; flat timing
passes at both corners with it.
The partitions' clock pins see clk_core 0.925, 0.926, 0.969 and 0.984 ns
after the port at slow (u_chan0 to u_chan3, late) and 0.339 to 0.366 ns
at fast (early), on the frozen netlists. The gated branches
are balanced by their mean arrival only, so register arrivals in a
partition spread over 0.45 ns at slow (sign-off's clock skew of
rlt_chan_eco), against 0.13 ns in release 1.0.

Power on the workload (sign-off's power check, typical corner): 14.98 mW
for each partition (43.42 mW in release 1.0) and 76.40 mW for the block
(207.48 mW). runs/power.rst gives both by group, unit, register bank,
SRAM and bus.

Open in release 1.1: the top's registers see clk_core 91 ps before the
partitions' at slow (109 ps after the update), against an aim of 50 ps;
hold at fast has +0.010 ns at the top after the update (sign-off), the
thinnest margin of the block, on a scan hop (``u_offs.write_q[1]`` into
the scan input of ``u_regs.access_wdata_q[25]``; runs/clock-tree-top.rst
gives the reading of the top's tree).

Hand-off views
==============

``make handoff`` writes the views of both designs into build/handoff, from
the ECO stage's final folders (make variables ``HANDOFF_CHAN`` and
``HANDOFF_TOP``). ``make handoff-check`` reads every view back in a fresh
session and fails when one does not read.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``D`` is rlt_chan or rlt_top)
   * - layout
     - ``D.gds``
   * - abstract
     - ``D.lef``, supply pins VDD and VSS
   * - timing model
     - ``D_slow.lib``, ``D_typ.lib``, ``D_fast.lib``
   * - netlist
     - ``D.v``, with rlt_top instantiating ``rlt_chan`` four times
   * - parasitics
     - ``D_slow.spef``, ``D_typ.spef``, ``D_fast.spef``
   * - constraints
     - ``D.func.sdc`` and ``D.shift.sdc``, with ``D.func.source.sdc`` and
       ``D.shift.source.sdc`` beside them
   * - pin orders
     - ``D.pins.west.txt`` and one file for every other edge that holds
       pins

``rlt_top.gds`` contains the partition's layout under its four
instances. ``rlt_top.v`` instantiates ``rlt_chan`` as a cell, and its
SPEF ends at the partition pins, so timing of the top from its netlist
reads ``rlt_chan`` by its Liberty views, as the read-back does.

The corners are the kit's: slow at 1.08 V and 125 C, typical at 1.20 V and
25 C, fast at 1.32 V and -40 C (the SRAMs' fast views at -55 C). Each
SPEF is extracted from the final database in a session of its own, with
the update's rules for its corner (Metal1 to Metal5 capacitance 12% up).
On release 1.0 the three files' totals equal those of the typical
extraction scaled by 1.12 and 0.88, and every slack read on them equals
the scaled files' within 0.1 ps.

The hand-off SDC must be used in place of the source SDC. The source
SDC measures its port budgets on the built tree with the sign-off
command's SDC helper, which a chip team does not have. The hand-off SDC
is written from the final database with all three corners' parasitics
read, and every port delay names its reference register
(``-reference_pin``). Its header lists the registers.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - clk_core
     - east edge, 1,421.70 um from the south-east corner, among the
       decoder pins
     - 8.695 ns, 40 ns in shift mode
     - partitions and every top unit but the register port's clk_reg side
   * - clk_reg
     - south edge, 1,812.96 um from the south-west corner
     - 40 ns
     - register port; asynchronous to clk_core

Each partition builds its own tree from its clock pin at the middle of its
east edge. The top clocks the four partition pins from a symmetric trunk,
whose spine runs between the arbiter mux fences and the bus stages, and
its own registers wait for the partitions' insertion delay behind a chain
of ``sg13g2_buf_4``, so that both levels' registers see clk_core at about
the same time (specification, Power and clock trees). The chain is sized
again on a global route of the built tree, against each partition's clock
pin plus the mean arrival of its registers in its own final timing; in
the whole run of commit 22dd780 that took two of its buffers out.

The figures below are those of the released (ECO) databases on the
update's extraction, from the hand-off run (runs/handoff.rst). The mean
arrival is that of the port budgets: each register's arrival midway
between early and late, averaged over the registers. Late arrival is the
slow corner's and early arrival the fast corner's. SRAM clock pins and the
partitions' clock pins are not registers and are left out of every mean.

.. list-table::
   :header-rows: 1

   * - Insertion delay (ns)
     - Slow
     - Typical
     - Fast
   * - rlt_top, clk_core port to its registers, mean
     - 3.385
     - 2.137
     - 1.459
   * - rlt_top, clk_core to its registers, late at slow and early at
       fast, min / mean / max
     - 3.336 / 3.581 / 4.114
     - 
     - 1.271 / 1.368 / 1.669
   * - rlt_top, clk_core port to the partition clock pins, late at slow
       and early at fast
     - 0.942 (u_chan0), 0.943, 1.016, 0.990 (u_chan3)
     - 
     - 0.348, 0.349, 0.379, 0.360
   * - rlt_chan, clk_core pin to its registers, mean
     - 2.460
     - 1.556
     - 1.057
   * - rlt_chan, late at slow and early at fast, min / mean / max
     - 2.553 / 2.608 / 2.677
     - 
     - 0.918 / 0.988 / 1.042
   * - rlt_top, clk_reg port to its registers, mean
     - 0.487
     - 0.317
     - 0.218

Sign-off's clock latency and skew at slow, on the update's extraction,
are 2.46 and 0.133 ns for rlt_chan and 3.39 and 0.736 ns for rlt_top.

Flat timing across both levels (``make flat-timing``, kit's extraction,
frozen databases of the whole run) puts the top's registers 52 ps after
the partitions' registers at slow and 33 ps after at fast, late mean
against late mean (3.488 against 3.436 ns, 1.514 against 1.481 ns). The
chain moves in steps of 0.13 ns at slow, so the aim of 50 ps is missed by
2 ps; the lateness favours the tightest flat path, from a partition's
egress into the top's output buffer, whose capture register is the top's.

SRAM clocks
-----------

Every SRAM clock pin is served from an early tap of its level's tree,
about 1.1 ns ahead of the registers that drive its inputs at slow, so
that its inputs hold without hold buffers. The taps are part of the
views and need nothing from the chip.

.. list-table::
   :header-rows: 1

   * - SRAM lead over the facing registers (ns)
     - Slow
     - Fast
     - Run
   * - rlt_chan, planes 0 to 2
     - 1.071 to 1.105
     - 0.440 to 0.499
     - hand-off run
   * - rlt_chan, histogram
     - 0.954
     - 0.393
     - hand-off run
   * - rlt_top, offset 0 and 1
     - 0.960 and 1.028
     - 0.436 and 0.465
     - hand-off run

Port budgets
============

Every port budget counts from the mean clock arrival at the block's
registers, so the block's own insertion delay cancels out of it
(specification, Timing budgets). In the hand-off SDC that arrival is the
clock at one reference register, the register nearest the mean at every
corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference register (func and shift)
     - Run
   * - rlt_top
     - clk_core
     - ``u_arb.u_outbuf.tail_q[162]_reg/CLK``
     - hand-off run
   * - rlt_top
     - clk_reg
     - ``u_regs.held_wdata_q[13]_reg/CLK``
     - hand-off run
   * - rlt_chan
     - clk_core
     - ``u_mapper.llr_q[125]_reg/CLK``
     - hand-off run

A budget is the time that the path may take outside the block, from that
clock arrival. The chip's registers on these paths must therefore see
their clock at the block's mean arrival (3.385 ns after clk_core at slow,
1.459 ns at fast), or the budgets must be moved by the difference.

.. list-table::
   :header-rows: 1

   * - rlt_top ports, func mode
     - Clock
     - Outside, max (ns)
     - Outside, min (ns)
   * - ``chC_*`` (channel ports)
     - clk_core
     - 3.5
     - 0.0
   * - ``dec_*`` (decoder port)
     - clk_core
     - 4.3
     - 0.0
   * - ``bm_wdata_in``, ``bm_wdata_out``
     - clk_core
     - 4.8
     - 0.0
   * - ``reg_*`` (register port)
     - clk_reg
     - 18.0
     - 0.0
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - clk_core
     - 4.0
     - 0.0
   * - ``scan_in[19]``, ``scan_out[19]``
     - clk_reg
     - 4.0
     - 0.0

In shift mode every port but the clocks and resets has 10 ns outside, on
clk_core or clk_reg at 40 ns. The resets are bounded by a maximum delay of
8.695 ns from their pins, without clock latency and without a hold check,
and so is every path between clk_core and clk_reg. Inputs are driven by
``sg13g2_buf_4`` and outputs load 10 fF. Clock uncertainty is 0.26 ns for
setup and 0.05 ns for hold, and derates are 5% early and late on cells
and nets.

``rlt_chan`` has 4.0 ns outside on its channel ports (``ch_*``, west edge)
and 5.0 ns on every port of its east edge, 10 ns in shift mode. The
specification derives both from the top's budgets (Timing budgets). A
block that reuses the partition must leave it those budgets.

Resets
======

Both resets are active low, asserted asynchronously and released through
a two-stage synchronizer in their own domain. The interface description
(section Resets) gives the behaviour of every port through a reset. The
rules that the chip must keep are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - ``rst_core_n`` low
     - at least four clk_core cycles, with clk_core running
   * - core out of reset
     - four clk_core edges after ``rst_core_n`` rises
   * - ``rst_core_n`` again
     - not before every partition's drop after the last reset, and its
       wait for a later marker's frame, have ended (marker frame, tag 15),
       unless the channel sequencers are reset with it
   * - channel words after a core reset
     - one offered within 32,768 clk_core cycles of the last, or of the
       channel's taking a marker command, while a partition drops or
       waits for a marker's frame; a later marker frame is taken as lost
   * - clk_reg side out of reset
     - two clk_reg edges after ``rst_reg_n`` rises
   * - ``test_mode``
     - changes only while both reset pins are low

``chC_rd_ready``, ``chC_cmd_valid``, ``dec_llr_valid`` and
``dec_synd_ready`` fall as soon as ``rst_core_n`` falls. The offset
table, the clk_reg side and the crossing bus keep their contents through
a core reset, so ``bm_wdata_out`` keeps its two-cycle latency. Only
``rst_reg_n`` clears the clk_reg side, its synchronizer of the core's
acknowledge included, and the core's copy of that acknowledge clears as
soon as ``rst_core_n`` falls, so a core reset in mid-access never disturbs
the clk_reg side.

After a core reset each partition drops the frames of reads sent before
it, up to its marker frame. If the marker's frame is lost, the partition
sends another marker once the channel has taken four new commands and at
least four frames have ended since the reset, or when the channel has
offered no word for 32,768 clk_core cycles, and the descriptors still
queued when that marker's frame ends are reported lost (interface
description, Resets).

Scan
====

Scan shifts with ``scan_en`` and ``test_mode`` high and both clocks at
25 MHz (the shift mode of the hand-off SDC). ``test_mode`` bypasses the
reset synchronizers and disables every SRAM, and ``scan_en`` opens every
clock gate. All 20 chains enter and leave on the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Length
   * - 4N to 4N+3
     - clk_core
     - ``u_chanN``, wired in the RTL
     - 945 each
   * - 16, 17, 18
     - clk_core
     - the top's clk_core registers
     - 808, 808, 807
   * - 19
     - clk_reg
     - the top's clk_reg registers
     - 90

The lengths are those of the scan plans of the frozen databases, as the
hand-off run lists them. The kit's update bans no flip-flop, so the ECO
leaves the chains as they are.

Power grid
==========

The block has one supply pair, VDD and VSS. The SRAMs' array supply is
joined to VDD inside the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid below them
   * - rlt_top
     - TopMetal2 straps across the die, 6.0 um wide at a pitch of
       75.6 um, running east to west
     - TopMetal1 straps 2.2 um wide, Metal1 rails 0.44 um, Metal5 straps
       over the offset SRAMs, and the partitions' TopMetal1 pins, joined
       from TopMetal2
   * - rlt_chan
     - TopMetal1 straps 2.2 um wide at a pitch of 75.6 um, running north
       to south
     - Metal1 rails 0.44 um and Metal5 straps 2.0 um wide at 20 um across
       the SRAMs' Metal4 supply pins

The chip's grid joins the TopMetal2 straps of ``rlt_top``. The abstract
blocks every layer from Metal1 to TopMetal2 over the whole outline, so
the chip routes nothing across the block.

The static drop may be 3% of the supply on each rail, of which 1.5% is
the partition's and 1.5% the top's (specification, Power and clock
trees). In the whole run, on the update's extraction, the partition
dropped 1.40 mV (0.117%) and the top 2.76 mV (0.230%) on top of it, with 43.4 mW
for each partition and 207.5 mW for the whole block on the workload.

Pin orders
==========

The pin order files list every pin of one edge from the south-west
corner along the edge, with its layer. Pins on the west and east edges
alternate between Metal3 and Metal5, and on the north and south edges
between Metal2 and Metal4. Positions are pin centres in um, from the
hand-off run.

.. list-table::
   :header-rows: 1

   * - rlt_top edge
     - Neighbour
     - Pins, in order
     - Span (um)
   * - west
     - channel sequencers
     - channel 3 to channel 0 from south to north, each ``cmd_ready``,
       ``cmd_data``, ``cmd_valid``, ``rd_ready``, ``rd_data``, ``rd_tag``,
       ``rd_last``, ``rd_valid``
     - 452.76 to 671.16 (channel 3), 1,026.90 to 1,245.30, 1,601.04 to
       1,819.44, 2,175.18 to 2,393.58 (channel 0)
   * - east
     - decoder
     - ``dec_synd_*``, clk_core, ``dec_llr_*`` with ``dec_llr_ready`` last
     - 1,413.72 to 1,533.42
   * - north
     - buffer manager
     - ``bm_wdata_in[0]`` to ``[143]``
     - 2,861.28 to 2,929.92
   * - south
     - register port, test and the buffer manager
     - ``reg_*``, clk_reg, ``rst_reg_n``, ``rst_core_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, then ``bm_wdata_out[0]``
       to ``[143]`` below ``bm_wdata_in``
     - 1,659.36 to 1,897.44, and 2,861.28 to 2,929.92

``rlt_chan`` has its channel group on the west edge (164.22 to 382.62 um)
and every other pin on the east edge (135.66 to 299.04 um), with clk_core
at 272.16 um, the middle of the edge.

Late kit update
===============

After sign-off the kit's late update bans ``sg13g2_buf_1``,
``sg13g2_inv_1``, the delay cells ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, and
``sg13g2_a22oi_1``, and raises the extracted wire capacitance of Metal1
to Metal5 by 12%. It only removes and tightens, so the kit's decks still
apply. The ECO stage works on each level's frozen routed database, the
partition first, under the same limits. It is done when no banned
instance remains at any level and every target holds on the new
extraction, with hold buffers under 10% of cell area
(specification, Late kit update).

The released views are the ECO stage's. Its instance counts are those
of sign-off's ``frozen`` check in the whole run, against the frozen
database by instance name, master and location; the partition's count
holds in each of its four instances:

.. list-table::
   :header-rows: 1

   * - Level
     - Added
     - Removed
     - Resized
     - Moved
   * - rlt_chan
     - 3
     - 0
     - 48
     - 37
   * - rlt_top, its own cells
     - 0
     - 0
     - 74
     - 31
   * - whole block (rlt_top and four rlt_chan)
     - 12
     - 0
     - 266
     - 179

Neither frozen level held a banned cell, so every change is a repair on
the new extraction: sizing on the partitions' and arbiter's long nets,
one hold buffer and two antenna splits in the partition. Ports, pins, pin
order, outline, logic and clock tree are unchanged at both levels, and so
are the supply straps on the top layer of each (TopMetal1 in the
partition, TopMetal2 at the top). On the update's extraction the
partition passes with +0.057 ns of setup at slow and +0.051 ns of hold at
fast, and the top with +0.058 and +0.052 ns; flat timing of the ECO
netlists on the update's cell views and extraction passes with +0.035 ns
of setup at slow and +0.023 ns of hold at fast.

Not checked
===========

The kit's density rules were run at neither level, because neither
level draws metal fill. The chip's fill must cover the block and be
checked there. The kit's extra DRC rules ran in the partition's sign-off
runs, and once on the top's released GDS with the partitions as black
boxes: 862 rules, no marker (``make decks-extra-top``, runs/closure.rst).

Open items
==========

The top's registers see clk_core 52 ps after the partitions' registers
at slow, late mean against late mean, 2 ps past the aim of 50 ps (see
Clocks). Flat timing passes at both corners with it.

The block's own flow reads the SDC before the extracted parasitics in its
repair stages, so those stages pick their port-budget reference register
on estimates; sign-off, the ECO stage, flat timing and the hand-off read
them in the right order.

The bench does not exercise a second core reset before the marker frame.
