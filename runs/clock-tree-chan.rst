===========================
Clock tree of the partition
===========================

The partition's tree is built by ``make cts-chan`` from the clock pin at the
middle of the east edge, on the placed database. The tree builder takes the
registers only: the four SRAM clock pins are taken off the clock net first
and hung on early taps afterwards, and the eight clock gates of the table
copies are hung again where their registers meet the mean of the others.
Slack is then repaired against port budgets that count from the built
tree's mean arrival.

Tree settings
=============

Leaves hold eight sinks at most, which is Liberty's fanout limit. The
cluster diameter and the distance between buffers were chosen on three
trees built from the same placement, with the SRAMs off the net and before
any repair. Arrivals are the slow corner's, at the registers outside the
clock gates.

.. list-table::
   :header-rows: 1

   * - Diameter, buffer distance (um)
     - Mean (ns)
     - Min to max (ns)
     - 5% to 95% (ns)
     - Gated registers, mean (ns)
   * - 60, 100
     - 2.30
     - 2.13 to 2.61
     - 2.27 to 2.39
     - 2.04
   * - 100, 200
     - 1.93
     - 1.88 to 2.18
     - 1.89 to 2.00
     - 1.69
   * - 100, 300
     - 1.80
     - 1.71 to 2.00
     - 1.74 to 1.92
     - 1.62

The flow uses 100 and 200 um. The tree builder treats the clock gates as
macro sinks and balanced them coarsely, so their 261 registers came 0.23 to
0.26 ns early. That is what set the fast-corner hold misses on the scan
paths out of the table copies (up to 0.36 ns). Each gate is now moved onto
the tap of the tree that puts the mean of its registers within 0.05 ns of
the mean of the others.

SRAM clocks
===========

Each SRAM clock pin is driven by a buffer just off the pin, fed from a tap
of the tree through buffers every 400 um. The tap is chosen by timing the
best few in place, for a lead of 1.1 ns over the registers that drive the
SRAM's inputs. On taps of the register tree alone the west SRAMs got no
more than 0.58 to 0.67 ns, because they lie 2 mm from the clock pin. Four
``sg13g2_buf_4`` between the clock port and the tree now delay every
register by about 0.5 ns at the slow corner, and the SRAM spans start ahead
of them.

The first trees were judged with the platform's correlated clock RC. After
routing, the extracted leads came out 0.2 to 0.3 ns shorter (0.71 to
0.89 ns), with five SRAM inputs failing hold by up to 49 ps. The same
layout, estimated with the technology LEF's Metal4 values, gave leads
within 0.05 ns of the extracted ones, so the tree stage now estimates clock
wires that way.

Input paths
===========

repair_timing leaves paths that start at an input port alone, and those
carry the partition's worst slack (``llr_ready``, ``rst_core_n``). The tree
stage sizes up the cells on each failing input path, one step at a time
while the endpoint's slack improves.

Result
======

Run on the placement of commit 58cf02b. Slack is on placement parasitics,
after setup and hold repair (hold margin 0.05 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - setup WNS / TNS (ns)
     - -0.627 / -10.883
     - 1.465 / 0
   * - hold WNS (ns)
     - 0.186
     - 0.051
   * - register clock arrival, min / mean / max (ns)
     - 2.349 / 2.387 / 2.461
     - 0.878 / 0.935 / 0.990
   * - SRAM lead over the facing registers (ns)
     - 1.013 to 1.116
     - 0.419 to 0.456
   * - worst hold slack at the 251 driven SRAM inputs (ns)
     - 0.186
     - 0.114

The SRAM clock slew is 0.04 ns, and no hold buffer drives an SRAM input.
Hold repair added 24 buffers, 218 um2 or 0.05% of the standard-cell area.
With the first trees, whose registers spread over 0.8 ns, it had added
823.

Release 1.1: reading of the partition's tree after the update
=============================================================

This is a reading of the partition alone, on the ECO database of a build
of commit 62176e2 (the design of release 1.1). The build ran the
partition's stages and then ``make update-final-chan``, which applies the
kit update to the routed partition. The database (``build/chan_eco``:
``final.v``, ``6_final_slow.spef``, ``6_final_fast.spef``) is timed with
the update's cell libraries and the partition's own func constraints,
whose port budgets count from the register nearest the mean clock
arrival. It holds 584 hold buffers (1.05% of cell area), as in the
release run. The reading changes nothing in the release.

``make clock-reading-chan`` (with the ECO folders, as its comment in
scripts/checks.mk gives) runs ``scripts/clock_reading.tcl`` with
``LEVEL=chan`` once at slow and once at fast. It prints what the top's
reading prints (Clock tree and first route of the top, "Release 1.1:
reading of the top's tree after the update") for the partition's own
registers, and for each SRAM its lead over the registers that face it
and the net that its span hangs from. Late arrivals are read at slow,
early ones at fast. Clock gates are named below by their wrapper, inside
which the ``sg13g2_slgcp_1`` is ``u_cell``. No change was tried.

Where the registers sit
-----------------------

The die is 2,423.52 by 544.32 um, with the clock pin in the middle of the
east edge.

.. list-table::
   :header-rows: 1

   * - clk_core arrival (ns)
     - Pins
     - Slow, late: min / mean / max
     - Fast, early: min / mean / max
   * - all registers
     - 3,772
     - 2.816 / 3.062 / 3.287
     - 1.004 / 1.088 / 1.201
   * - registers behind the 41 clock gates
     - 3,462
     - 2.816 / 3.063 / 3.174
     - 1.004 / 1.089 / 1.150
   * - ungated registers (the plain tree)
     - 310
     - 2.954 / 3.057 / 3.287
     - 1.047 / 1.081 / 1.201
   * - SRAMs
     - 4
     - 1.669 / 1.856 / 2.029
     - 0.608 / 0.656 / 0.674

The earliest registers are ``u_binupd.writeback0_q`` at 2.816 ns, behind
``u_binupd.u_writeback0_gate`` (64 registers around 831, 357 um). The
latest are two ungated registers at the east edge,
``u_hist.u_valley.res_valid_q`` and ``u_ingress.frm_valid_q`` at
3.287 ns (2,358, 132 and 2,394, 125 um, leaf
``clkbuf_leaf_28_clk_core_regs``), 0.057 ns after the next ungated
register. The plain tree spreads over 0.334 ns at slow (0.276 ns without
those two) and 0.153 ns at fast.

Branches
--------

The gates' branches have late means from 2.833 ns
(``u_binupd.u_writeback0_gate``) to 3.165 ns (``u_ingress.u_frm_gate``),
0.332 ns apart at slow, and early means 0.115 ns apart at fast (1.031 to
1.146 ns). The ungated registers' mean lies between them. The earliest
and latest five branches:

.. list-table::
   :header-rows: 1

   * - Branch (gate)
     - Registers
     - Gate's clock input, slow (ns)
     - Registers' late mean, slow (ns)
     - Spread within the branch, slow (ns)
     - Registers' early mean, fast (ns)
   * - ``u_binupd.u_writeback0_gate``
     - 64
     - 2.215
     - 2.833
     - 0.036
     - 1.031
   * - ``u_hist.u_valley.g_stage[0].u_gate``
     - 56
     - 2.345
     - 2.884
     - 0.011
     - 1.046
   * - ``u_binupd.u_group_gate``
     - 32
     - 2.403
     - 2.915
     - 0.007
     - 1.051
   * - ``u_hist.u_valley.u_best_gate``
     - 34
     - 2.426
     - 2.938
     - 0.007
     - 1.073
   * - ``u_hist.u_valley.g_stage[3].u_gate``
     - 25
     - 2.516
     - 2.997
     - 0.008
     - 1.085
   * - ungated
     - 310
     -
     - 3.057
     - 0.334
     - 1.081
   * - ``u_mapper.g_copy[3].u_gate1``
     - 32
     - 2.602
     - 3.123
     - 0.006
     - 1.131
   * - ``u_hist.u_valley.g_stage[1].u_gate``
     - 40
     - 2.603
     - 3.137
     - 0.012
     - 1.127
   * - ``u_mapper.u_load_gate``
     - 33
     - 2.595
     - 3.138
     - 0.024
     - 1.132
   * - ``u_planes.g_plane[2].u_dout_gate``
     - 64
     - 2.351
     - 3.145
     - 0.039
     - 1.136
   * - ``u_ingress.u_frm_gate``
     - 20
     - 2.669
     - 3.165
     - 0.017
     - 1.146

Within a branch the registers spread by 0.05 ns or less at slow in 34 of
the 41 branches. Four egress branches, which reach across 600 to 920 um
of the partition's east part, spread more: ``u_egress.g_entry[1]``, ``[2]`` and ``[3]``
(259 registers each, 0.242, 0.223 and 0.259 ns) and
``u_egress.u_out_gate`` (256 registers, 0.255 ns). At fast no gate's
branch spreads by more than 0.1 ns.

SRAM taps
---------

Each SRAM clock hangs on a span of its own, aimed 1.1 ns ahead of the
registers that face it at slow (``cts(macro_lead)``, tolerance 0.15 ns).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Location (um)
     - Span hangs from
     - Facing registers
     - Clock at slow (ns)
     - Lead at slow (ns)
     - Lead at fast (ns)
   * - ``u_hist.u_sram``
     - 25, 4
     - ``clock_delay1``
     - 26
     - 1.860
     - 1.252
     - 0.434
   * - ``u_planes.g_plane[0].u_sram``
     - 25, 422
     - ``clock_delay1``
     - 75
     - 1.669
     - 1.199
     - 0.431
   * - ``u_planes.g_plane[1].u_sram``
     - 820, 422
     - ``clock_delay0``
     - 75
     - 2.029
     - 1.026
     - 0.417
   * - ``u_planes.g_plane[2].u_sram``
     - 1,614, 422
     - ``g_plane[0]``'s span (``span3``)
     - 75
     - 1.867
     - 1.173
     - 0.415

Three spans start on the delay chain between the clock port and the
tree, and the fourth on another SRAM's span. The leads lie within the
tolerance except ``u_hist.u_sram``, 0.002 ns beyond it. No hold buffer's
path ends at an SRAM input.

Which hold paths took the buffers
---------------------------------

Each buffer is classed by the worst hold path through it now, at fast.
The last column gives the stage that added it, from the hold buffers
present in the build's databases of the tree (``4_cts.odb``), global
route (``5_1_grt.odb``) and the routed ECO rounds (``5_3_eco.odb``), and
in the update's ECO database.

.. list-table::
   :header-rows: 1

   * - Worst hold path through the buffer
     - Buffers
     - Distinct paths
     - Capture minus launch clock at fast (ns): min / mean / max
     - Hold slack at fast now (ns): min / mean
     - Added at tree / global route / routed ECO / update ECO
   * - register Q to another register's scan input SCD, across branches
     - 220
     - 183
     - -0.063 / 0.033 / 0.116
     - 0.034 / 0.099
     - 123 / 88 / 5 / 4
   * - register Q to SCD, same branch
     - 0
     -
     -
     -
     -
   * - ports ``ch_rd_data``, ``ch_rd_tag``, ``ch_rd_last``,
       ``ch_cmd_ready`` to D
     - 316
     - 70
     - -0.022 / 0.008 / 0.021 (from the port's data arrival)
     - 0.295 / 0.330
     - 0 / 33 / 283 / 0
   * - ``u_ingress.e0_data_q`` Q to its own D (on the ``ch_rd_data``
       paths)
     - 29
     - 29
     - 0
     - 0.295 / 0.310
     - 0 / 0 / 29 / 0
   * - port ``scan_in`` to SCD
     - 14
     - 4
     - -0.007 / -0.002 / 0.003
     - 0.105 / 0.111
     - 11 / 3 / 0 / 0
   * - register Q to D, across branches
       (``u_hist.u_valley.best_shift_q`` to ``res_valley_q``)
     - 5
     - 4
     - 0.055 / 0.060 / 0.065
     - 0.149 / 0.167
     - 5 / 0 / 0 / 0

At slow one buffer's worst path is a register's instead of a
``ch_rd_data`` path, so the slow log counts 293 and 35 for the port and
register rows.

Scan hops across branches hold 220 buffers (38%). Every one of the 183
hops joins registers behind different gates, or a gate's register and an
ungated one, over 62 pairs of branches. The hops with the most buffers
run from ``u_binupd.u_map_gate`` into ``u_planes.g_plane[1].u_dout_gate``
(22 hops, capture 0.064 ns after launch at fast) and into
``g_plane[2].u_dout_gate`` (9 hops, 0.080 ns), and from ungated registers
into ``u_ingress.u_frm_gate``, the latest branch (12 hops, 0.078 ns). At
fast 136 of the 183 hops capture after their launch, and 47 capture at or
before it. 211 of the 220 buffers were placed by the repairs at the tree
stage and global route, which ran on estimated parasitics. The 21 hops
from ``u_mapper.g_copy[0].u_gate1`` into ``u_gate0`` now capture
0.025 ns before launch and keep 0.124 ns of slack or more. As at the top,
the func constraints hold ``scan_en`` at 0, but the cells' hold checks at
SCD are not conditioned on it, so the hops are timed and repaired in func
mode.

The channel-input buffers are intended. 312 of the 345 on the channel
inputs (316 on the ports' paths and the 29 ahead of
``u_ingress.e0_data_q``) come from the frozen flow's routed ECO rounds.
The second round added 313 hold buffers while it repaired the 71 ``ch_*``
inputs with their hold budget made 0.22 ns earlier
(``eco(input_hold_extra)``), so that the top's flat timing keeps hold
margin at the channel inputs. Against the partition's own
budgets they keep 0.295 to 0.377 ns of slack at fast. Each of the 29
buffers ahead of ``u_ingress.e0_data_q`` drives the D of one register
whose own output feeds back through the same logic. That loop (no skew,
0.30 ns of slack) is now the buffer's worst path, and the ``ch_rd_data``
path through it keeps 0.312 to 0.373 ns.

Likely causes
-------------

These are read from the logs and the flow's scripts. None was tried.

- Branch means. The tree stage hangs the gates one after the other, each
  on a tap through a span of ``sg13g2_buf_8`` (``hang_on_tap`` in
  flow/cts.tcl), so that its registers' late mean meets the plain
  registers' late mean on placement estimates. Its log puts every gate
  within 0.035 ns of that aim when it was hung. ``tap_candidates`` offers
  every buffered net below the clock port with room for one more load,
  the spans and pin buffers of gates hung before included, so 13 of the
  41 gates hang on another gate's span or pin buffer
  (``u_binupd.u_group_gate``'s span carries three, and
  ``u_binupd.u_writeback0_gate``'s, the earliest branch, two), and
  ``g_plane[2]``'s SRAM span hangs on ``g_plane[0]``'s. The latest branch,
  ``u_ingress.u_frm_gate``, hangs on the pin buffer of
  ``u_egress.g_entry[2]``'s gate, 1,042 um away to the east. After the gates,
  idle clock buffers are removed, the SRAMs hung, the cells legalized and
  repaired, and then routed, and no branch is measured again once all are
  hung. The reading does not separate how much of the 0.332 ns each of
  those steps added. At the tree stage's end the registers spread over
  0.669 ns at slow on placement estimates (2.667 to 3.336 ns in
  ``4_cts.clock.txt``), against 0.471 ns routed.
- Scan hops. The chains are stitched after global placement by location
  only (``stitch_scan_chains`` in flow/scan.tcl): the clk_core registers
  are split into four bands of 943 from north to south, each run west
  along its upper half and back east along its lower half. The clock
  source is traced through the clock gates, so the order takes no account
  of the branch, and a hop into a later branch needs delay.
- Plain tree. Its two latest registers sit at the east edge on one leaf,
  0.057 ns after the others. The ungated registers' mean lies inside the
  gates' range, so the gated branches, not the plain tree, set the spread
  of the means.

Not checked
-----------

- The branches were not read on the tree stage's database, so the
  contribution of each step after the gates were hung is not known.
- The classes give the worst path through each buffer now, not the path
  that it was inserted for. The port paths were not timed without their
  buffers.
- The typ corner, the partition inside the top's flat netlist and
  sign-off were not read in this build, whose top was not built.
- ``make clock-reading-chan`` stops with exit 1 on a missing input, seen
  once with a cell library that does not exist (``ERROR missing
  build/kit_update/sg13g2_stdcell_missing_slow.lib``). No bad case was
  added to tests/cases.

Release 1.2: reading of the partition's tree after the update
=============================================================

The same reading (``make clock-reading-chan`` with the ECO folders) on
the ECO database of release 1.2's release run (runs/release-1.2.rst),
``make signoff`` of commit 7077b45. The tree stage now hangs every gate,
SRAM clock pin and far plain leaf on a tap of the builder's tree or the
delay chain only, measures every branch again in a session of its own
and hangs it again while it lies more than 0.03 ns off its aim, and
orders each scan chain by clock branch, latest first (specification,
Tree balance and scan order).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - all registers, slow late min / mean / max (ns)
     - 2.897 / 3.127 / 3.249
     - 2.816 / 3.062 / 3.287
   * - all registers, fast early min / mean / max (ns)
     - 1.000 / 1.104 / 1.167
     - 1.004 / 1.088 / 1.201
   * - plain tree (310 registers), slow spread
     - 0.202 ns
     - 0.334 ns
   * - the 41 gates' branch means, slow
     - 3.019 to 3.236 ns (0.217 ns apart)
     - 2.833 to 3.165 ns (0.332 ns apart)
   * - the 41 gates' branch means, fast
     - 1.044 to 1.166 ns (0.122 ns apart)
     - 0.115 ns apart
   * - SRAM leads over the facing registers, slow
     - 0.953 to 1.321 ns
     - 1.026 to 1.252 ns
   * - hold buffers
     - 324
     - 584

Hold buffers by the worst hold path through each, at fast:

.. list-table::
   :header-rows: 1

   * - Path class
     - Release 1.2
     - Release 1.1
   * - scan hop Q to SCD, across branches
     - 2
     - 220
   * - scan hop Q to SCD, within a branch
     - 2
     - 0
   * - channel inputs (``ch_*``) to D
     - 233
     - 316
   * - ``scan_in`` to SCD
     - 5
     - 14
   * - register Q to D, within a branch
     - 45
     - 29
   * - register Q to D, across branches
     - 5
     - 5
   * - register Q to an SRAM input
     - 32
     - 0

The scan hops, which took 220 buffers, now take 4. Most of the rest sit
on the channel inputs, where the routed ECO round repairs hold with
0.22 ns more than the partition's own budget asks (``eco(input_hold_extra)``,
flow/config/rlt_chan/eco.tcl), so that flat timing keeps the channel
inputs' hold after the top's trunk. The 45 buffers counted on a
register's path into its own D sit on channel-input paths too, since the
reading classes each buffer by its worst path through it (0.30 to
0.35 ns of slack on the register's own loop). The 32 buffers on SRAM
inputs sit on 14 paths whose SRAM clock comes 0.30 to 0.32 ns before the
launching register's at fast; release 1.1 had none there, and why this
build's repair put them there was not read.

What remains of the spread is routing. At the tree stage, read afresh
on placement parasitics, the branch means lay within 0.04 ns of the
plain mean. Routed, every gate's branch comes 0.0 to 0.2 ns later than
the plain registers. The likely cause, not tried, is that the tree stage
times every clock wire with Metal4's resistance and capacitance, while
the spans, longer than the builder's own nets, are routed on other
layers too; a second balance on the global routes would measure it. The widest branches are the egress output
register and entries (0.23 to 0.27 ns within one branch), whose 256 and
259 registers spread over 900 um. Sign-off's clock skew at rlt_chan_eco
is 0.335 ns against the aim of 0.30 ns (runs/release-1.2.rst).

Release 1.2, second attempt: reading of the partition's tree after the update
=============================================================================

The same reading (``make clock-reading-chan`` with the ECO folders) on
the partition's ECO database of the second attempt's release run
(runs/release-1.2.rst, The release run of 261d7ff). Its tree stage times
clock wires with the capacitance scaled per corner, drives the tree's
roots from a ``sg13g2_buf_16``, aims every branch at the plain registers
on the builder's own leaves, starts each span with a ``sg13g2_buf_2``,
and gives the 15 registers that the builder left beside its leaf buffers
leaves of their own (specification, Tree balance and scan order).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second attempt
     - First attempt
     - Release 1.1
   * - all registers, slow late min / mean / max (ns)
     - 2.619 / 2.830 / 2.940
     - 2.897 / 3.127 / 3.249
     - 2.816 / 3.062 / 3.287
   * - all registers, fast early min / mean / max (ns)
     - 0.985 / 1.068 / 1.124
     - 1.000 / 1.104 / 1.167
     - 1.004 / 1.088 / 1.201
   * - plain tree (310 registers), slow spread
     - 0.263 ns
     - 0.202 ns
     - 0.334 ns
   * - the 41 gates' branch means, slow
     - 2.728 to 2.933 ns (0.205 ns apart)
     - 3.019 to 3.236 ns (0.217 ns apart)
     - 2.833 to 3.165 ns (0.332 ns apart)
   * - the 41 gates' branch means, fast
     - 1.022 to 1.117 ns (0.095 ns apart)
     - 1.044 to 1.166 ns (0.122 ns apart)
     - 0.115 ns apart
   * - spread inside the egress branches, slow
     - 0.077 to 0.100 ns
     - 0.223 to 0.259 ns
     - 0.242 to 0.259 ns
   * - SRAM leads over the facing registers, slow; fast
     - 1.022 to 1.181 ns; 0.405 to 0.427 ns
     - 0.953 to 1.321 ns
     - 1.026 to 1.252 ns
   * - hold buffers
     - 318
     - 324
     - 584

Hold buffers by the worst hold path through each, at fast: 238 on the
``ch_rd_data`` inputs, 12 on ``ch_rd_tag``, 3 on ``ch_rd_last``, 1 on
``ch_cmd_ready``, 52 on a register's path into its own D (which the
reading classes by the worst path through the buffer; they sit on
channel-input paths, as in the first attempt), 5 on ``scan_in``, 5 on
scan hops across branches and 2 within one. None sits on an SRAM input:
the first attempt's 32 sat on 14 paths whose launching registers came
0.30 to 0.32 ns after the SRAM clock at fast, against a hold requirement
of up to 0.41 ns; with the fast corner's register spread down from 0.167
to 0.139 ns, the earliest facing registers now launch at least 0.405 ns
after it.

The tree stage still reads the gated branches early against the routed
ones. ``scripts/branch_compare.tcl`` on the frozen partition of this run
(tree stage's ``4_cts.odb`` against ``final.odb`` with its extraction)
gives each gate's branch a mean error of -0.084 ns against the plain
registers (deviation 0.045 ns, 34 of 41 beyond 0.03 ns; -0.104 ns and
0.047 ns in the first attempt). The chain buffer's share is gone: the
path to ``u_ingress.u_frm_gate`` now reaches the gate 0.013 ns after its
estimate. On the worst branches the gap sits on the nets of the
builder's gate tree (``clkbuf_0_clk_core`` and the levels below it, long
nets of four to seven loads): on ``u_mapper.g_copy[0].u_gate1`` the root
comes 0.091 ns late at the end of the chain's net and each level below
it 0.015 to 0.030 ns, while the plain tree's short nets read 0.022 ns
early on average. Those long nets' routed resistance, vias included,
is what the layer's per-micron value does not carry; a balance on the
extracted wires of the routed database is what would measure it.
