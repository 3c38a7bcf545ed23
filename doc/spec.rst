=======================================
rlt_top read-level tracking engine
=======================================

rlt_top is the read-level tracking and soft-information engine of a
four-channel flash controller. It is built on IHP SG13G2 for a 115 MHz core
clock as four identical hardened channel partitions (module ``rlt_chan``,
instances ``u_chan0`` to ``u_chan3``) and a top level that holds the shared
units and two offset SRAMs.

Each partition receives the read words of one flash channel. On a tracking
sweep it counts, for every step of a read-level shift, how many bits flip
between consecutive reads, and finds the valley of the resulting threshold
voltage histogram. On a soft read it folds several reads of one page into a
3-bit bin per bit and maps every bin to a 4-bit log-likelihood ratio (LLR)
for the shared LDPC decoder. The top issues the shifted reads, builds the
LLR tables, keeps the read-level offsets of every block group and
arbitrates the four partitions onto the decoder port.

Ports, registers and the rules that apply where requests meet are given in
the interface description. This document states the function, the
pipeline, the memories, the clocking and the physical plan.

Units
=====

.. list-table::
   :header-rows: 1

   * - Instance
     - Level
     - Function
   * - ``u_chan0`` .. ``u_chan3``
     - top
     - channel partition (``rlt_chan``)
   * - ``u_retry``
     - top
     - retry sequencer: runs sweeps and soft reads, one operation per
       channel at a time, and turns valleys into new offsets
   * - ``u_llrtab``
     - top
     - LLR table builder
   * - ``u_arb``
     - top
     - round-robin 4:1 arbiter with a two-entry output buffer
   * - ``u_regs``
     - top
     - register port, clk_reg to clk_core crossing, status and interrupt
   * - ``u_offs``
     - top
     - offset table in two 512x64 SRAMs
   * - ``u_bmpipe``
     - top
     - two register stages of the buffer manager's write-data bus
   * - ``u_ingress``
     - partition
     - frame descriptor check, word acceptance, slot parity
   * - ``u_fdq``
     - partition
     - command feedthrough and four-entry frame-descriptor queue
   * - ``u_planes``
     - partition
     - three 256x64 bin planes with their registered outputs
   * - ``u_binupd``
     - partition
     - bin update, sweep XOR and flipped-bit count, write-back
   * - ``u_mapper``
     - partition
     - LLR mapping, eight table copies for each of two table slots
   * - ``u_egress``
     - partition
     - egress buffer and LLR output register
   * - ``u_hist``
     - partition
     - histogram accumulator, 256x16 SRAM, written flags, valley search
       and the histogram read port

Frames
======

A frame is 256 read words of 64 bits (16,384 bits), word 0 first. A
partition accepts at most one word in any two consecutive cycles, so a frame
passes in 512 cycles. Every frame answers one command that ``u_retry``
issued on that channel, and frames return in command order.

The partition forwards each command to the channel and pushes its frame
descriptor (operation, level, shift or pass, first and final flags, table
slot and 4-bit tag) into a four-entry queue, because a channel sequencer can
hold up to four reads. The channel returns each frame with its command's
tag on every word. Word 0 of a frame pops the descriptor with the same tag,
and any older descriptors are lost, so that a lost frame, or an extra frame
whose tag matches no queued descriptor, costs only itself. An extra frame
that carries a queued descriptor's tag is taken as that descriptor's frame.
A frame that matches no descriptor is discarded and pops nothing. A frame
whose last-word flag does not come with word 255 fails. The interface
description gives every fault case under Frame faults.

A soft read succeeds only if all its passes do. After a failed pass the
partition discards the read's remaining passes, and ``u_retry`` repeats
the read from its first pass, so planes with part of a failed read are
overwritten before any LLR leaves. A final pass that fails after its first
beats have left ends its decoder frame with ``dec_llr_error``.

After a core reset the partition sends a marker command with tag 15 ahead
of every other command, and drops all words up to the end of the marker's
frame, so that no frame of a read sent before the reset answers a new
command. A lost marker frame shows when the channel has taken four new
commands, because a channel sequencer holds at most four reads, or when
the channel has offered no word for 32,768 cycles. The partition then
sends another marker, and every descriptor still queued when that
marker's frame ends is lost. The interface description gives the rules
and the cost of a lost marker frame under Resets. The word after a
last-word flag is word 0 of a new frame.

Each descriptor's operation on a word is:

.. list-table::
   :header-rows: 1

   * - Frame
     - Per word
     - Result
   * - sweep, first
     - write the word to plane 0
     - none; the level's written flags are cleared
   * - sweep, following
     - read plane 0, XOR with the word, add the flipped bits to the frame
       count, write the word to plane 0
     - the count goes to histogram entry (level, shift), marked written
   * - soft, first pass only
     - bin = read bit, no plane read, written to planes 0 to 2
     - none
   * - soft, later pass
     - read planes 0 to 2, bin = min(bin + bit, 7), write back
     - none
   * - soft, final pass
     - read planes 0 to 2, bin = min(bin + bit, 7), LLR = table[bin]
     - 64 LLRs (256 bits) to the decoder
   * - soft, first and final (one pass)
     - bin = read bit, LLR = table[bin], no plane access
     - 64 LLRs to the decoder

A sweep frame without the first flag is a following frame only when the
last frame that popped a descriptor was a good sweep frame of the same level
and the shift just below. Otherwise, for example after an abort, a failed
frame or a reset, it is processed as a first frame that does not clear the
level's flags, and its own entry is marked not written. A frame that
matched no descriptor changes nothing, since it pops none. A one-pass soft
read neither reads nor writes the planes, so plane 0 keeps a sweep's
previous read.

Lane ``i`` of a word is bit ``i``. Its bin is held as bit ``i`` of plane 0
(bin bit 0), plane 1 (bin bit 1) and plane 2 (bin bit 2), at the word's
index in the frame. LLR ``i`` is ``llr_data[4*i+3:4*i]``, a two's complement
value from -7 to +7.

Histogram and valley search
===========================

The histogram holds 8 read levels by 32 shift steps, one 16-bit count each,
with a written flag in a register for every entry. Count ``s`` of a level is
the number of bits that flipped between the reads at shifts ``s-1`` and
``s``, which is the number of cells whose threshold lies between those two
shifts. The count of one frame can reach 16,384.

The partition searches a level's row once for every sweep descriptor with
the final flag. The search is requested when that descriptor's frame ends,
after the frame's count, if any, has been written, or when the descriptor
is reported lost (interface, Frame faults). Each request takes a copy of
the level's 32 written flags at that moment, so that a later clear of the
row by the next sweep's first descriptor, or of one entry by a frame
processed as a first frame, never reaches a requested search. Searches run
one at a time in the order requested, and up to four can wait behind the
running one. Each final descriptor gives exactly one result on
``seq_res_valid``, in request order. A search proceeds as follows:

1. Entry ``s`` (1 to 30) is a candidate when entries ``s-1``, ``s`` and
   ``s+1`` are written. Its smoothed count is
   ``h[s-1] + 2*h[s] + h[s+1]``.
2. The valley ``v`` is the lowest-numbered candidate with the smallest
   smoothed count.
3. No valley is reported when there is no candidate, or when ``v`` is the
   lowest or the highest candidate. This covers a flat row and a minimum at
   either end of the range.

The valley lies at the middle of interval ``v``, that is at shift
``v - 0.5``. The first entry of a sweep is never written, so a sweep needs
at least six shifts to report a valley.

Retry sequencer
===============

``u_retry`` starts an operation when a command register is written (see the
interface description) and runs one operation at a time on each channel. It
reads the level's current offset ``base`` from the offset table, then issues
one command per frame. ``step`` is the sweep step and ``d`` the soft step
from the STEP register. ``sat8`` saturates to -128..127.

.. list-table::
   :header-rows: 1

   * - Operation
     - Frame ``k``
     - Read offset sent with the command
   * - sweep over shifts ``first`` .. ``last``
     - shift ``s = first + k``
     - ``sat8(base + (s - 16) * step)``
   * - soft read of ``P`` passes
     - pass ``k``, 0 to ``P-1``
     - ``sat8(base + (k - floor(P/2)) * d * step)``

When a sweep's valley ``v`` is found, the new offset
``sat8(base + ((2*v - 33) * step) >>> 1)`` (arithmetic shift) is written to
the level's byte through the SRAM's bit mask, and ``v`` is kept as the
level's valley for later tables. Without a valley the offset and the kept
valley are unchanged. After a reset the kept valley of every channel and
level is 16.

An operation ends when every frame that it issued has been reported by the
partition and, for a sweep that was not aborted, its search result has
arrived. An abort stops further commands, and the operation then ends as
above without a search result.

The partition still searches for an aborted sweep's final descriptor once
that descriptor has gone out, and the result arrives after the sweep has
ended. ``u_retry`` therefore counts, on each channel, the final sweep
descriptors issued whose result has not yet arrived. A sweep takes only
the result that arrives after its own final descriptor has gone out, while
no earlier result is owed, and results owed to earlier sweeps are dropped.
The count clears with the core reset, as the partition's searches do.

When the partition reports a failed frame of a soft read, ``u_retry``
issues no further pass. Passes handed to the partition up to and including
the cycle of the report still go out, and the frame of each is discarded
and counted as a frame error. Once every issued frame has been reported it
repeats the read from pass 0 with the same table slot, at most three
times, and then ends the operation. Its tags run from 0 to 14, because 15
is the partition's marker.

LLR table builder
=================

A soft read of ``P`` passes on channel ``c`` and level ``L`` gets its own
table, built before the first command is issued and loaded into the
channel's next table slot (slots alternate per soft read). A repeat of the
read after a failed pass uses the table built for the first attempt.
``u_llrtab`` reads the 32 entries of row ``L`` through the partition's
histogram port.
With the kept valley ``v`` and the soft step ``d``:

1. Pass ``k`` reads 1 for every interval ``s`` with
   ``s <= B_k = v - 1 + (k - floor(P/2)) * d``.
2. The bin of interval ``s`` is the number of passes ``k`` with
   ``s <= B_k``.
3. For every written entry, ``h[s]`` is added to ``A[bin]`` when ``s < v``
   (cells that read 1) and to ``B[bin]`` otherwise.
4. With ``lg(x) = floor(log2(x + 1))``, ``diff = lg(B[b]) - lg(A[b])``.
5. With the channel's last syndrome weight ``w``, the factor ``f`` is 4
   below 64, 3 below 256, 2 below 1,024 and 1 from there on.
6. ``LLR[b] = sign(diff) * min((|diff| * f) >> 2, 7)`` for ``b <= P``, and 0
   for bins above ``P``.

The syndrome weight of a channel is 0 after a reset and follows every
weight that the decoder reports for it. Requests of several channels are
served in round-robin order.

Arbiter
=======

``u_arb`` grants one partition per cycle, round robin: the pointer starts
at channel 0 after reset, the grant goes to the first channel at or after
the pointer whose ``llr_valid`` is set, and the pointer then moves to the
channel after the granted one. A grant is given only while the output
buffer holds at most one beat, so ``llr_ready`` comes from registered state
and ``dec_llr_ready`` drives only the buffer. The buffer passes one beat per
cycle while the decoder is ready. Its registers load only with a beat, so
``dec_llr_data``, ``dec_llr_chan`` and the three flags hold the last beat
while ``dec_llr_valid`` is low. Two partitions in final passes at once
each get a beat every second cycle. Four at once share the port, and their
frames then take up to 1,024 cycles.

Pipeline and latency
====================

Planes are single-port. Ingress keeps a cycle parity, reads happen in even
cycles and writes in odd cycles, and a word is accepted only in the cycle
before a read slot. The address advances by one per word and wraps at 256,
so an address is never read within three cycles of its write.

.. list-table::
   :header-rows: 1

   * - Edge after acceptance
     - Stage (MAP_LANES = 64)
   * - E0
     - word registered at the west edge
   * - E1
     - plane read
   * - E2
     - plane outputs registered next to the macro pins
   * - E3
     - new bins, or the flipped-bit count, registered
   * - E4
     - write-back issued; LLRs mapped and registered
   * - E5
     - partition output register, ``llr_valid``
   * - E6
     - arbiter output buffer, ``dec_llr_valid``
   * - E7
     - earliest decoder acceptance

The target is 9 cycles from acceptance at the channel port to acceptance of
the beat that holds the word's LLRs, without contention. The pipeline uses
7, and 8 with ``MAP_LANES = 32``, where a word is mapped in two cycles.
The egress buffer holds every word that is in flight when ``llr_ready``
falls, and ingress accepts a word only while a place in the buffer is
reserved for it, so backpressure never drops a beat.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Content
   * - plane 0, 1, 2 of each partition
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - R0, pins south
     - bin bit ``k``; plane 0 holds the previous read during a sweep
   * - histogram of each partition
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - MX, pins north
     - 8 levels x 32 shifts of 16-bit counts, address ``{level, shift}``
   * - offset 0 and 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - R0, pins south
     - eight signed 8-bit level offsets per block group, byte ``L`` for
       level ``L``; offset 0 serves channels 0 and 1, offset 1 channels 2
       and 3, address ``{channel bit 0, block group}``

The macros' signal pins are on one edge on Metal2 and their supplies on
Metal4, and they block Metal1 to Metal4. At the slow corner the 256x64
gives data 5.3 ns after its clock and the 512x64 6.5 ns, so every data
output is registered next to its pins. Global placement puts each data
output's register, and the enable mux in front of it where there is one,
in the rows just outside the macro's halo, facing its pin. At the top the
offset SRAMs' read registers, their enable muxes and the read clock gate
that clocks them are held there by a fence of their own, one for each
SRAM: as wide as the SRAM, along its pin edge below the halo, and six rows
deep, which holds the 129 cells at a third of its area. The SRAM clocks
keep their 1.1 ns lead, which the inputs' hold sets (Power and clock
trees); with the capture register beside its pin, the 512x64's read
path then has about 0.6 ns to spare at the slow corner (8.695 ns, less
0.26 ns of uncertainty, the 1.1 ns lead, 6.5 ns from the SRAM and the
mux and register setup). A_DLY is tied high and the BIST
inputs are tied off in the wrappers. The offset table writes one byte
through the bit mask, without a read-modify-write. In test mode the
wrappers hold every memory enable low, so that scan shift writes no row.

Every clk_core flop with a reset is reset synchronously, from a reset whose
assertion is synchronized too, so that an asynchronous reset can neither
move a macro input inside its timing window nor leave an address and an
enable from different cycles. State ahead of the address flops would
otherwise clear part way through a cycle.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - clk_core
     - 115 MHz (8.695 ns)
     - partitions and every top unit but the register port's clk_reg side
   * - clk_reg
     - 25 MHz (40 ns), asynchronous to clk_core
     - register port

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. The
partitions receive the synchronized core reset. In the top's core units and
in each partition a second two-stage synchronizer, without a clear, turns
it into a synchronous reset for every clk_core flop. Only the flops behind
``chC_rd_ready``, ``chC_cmd_valid``, ``dec_llr_valid`` and
``dec_synd_ready``, and the copy of the register port's acknowledge that
crosses to clk_reg, are cleared asynchronously, so that no port accepts a
transfer once the pin has fallen. They are copies of internal flops and
drive only their port or, for the acknowledge, the clk_reg side's
synchronizer. The clk_reg side and the register port's synchronizers keep
their asynchronous reset, since they drive no memory.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - both at 25 MHz

``test_mode`` bypasses the reset synchronizers so that the resets are
controlled from their pins, and ``scan_en`` opens every clock gate.
``test_mode`` may change only while both reset pins are low, so that leaving
shift mode cannot release a reset half way.

The register port crosses to clk_core by a four-phase request and
acknowledge through two-stage synchronizers, and the held address and data
are sampled only after the synchronized request. The core's acknowledge
crosses through the copy above, and the clk_reg side's synchronizer is
cleared only by ``rst_reg_n``, so a core reset in mid-access never
disturbs the clk_reg side. Every crossing is bounded by a maximum delay of
one core period. The crossing-bus stages have no functional reset, so the
buffer manager's bus keeps its latency of two clk_core cycles through a
reset of this block.

Floorplan
=========

The die is a rectangle 1.3 wide by 1 tall. The partitions are stacked on the
west, ``u_chan0`` at the north, all R0, with 30 um channels between them and
a 20 um margin at the west for the top's port buffers. An east column runs
from the north edge to a south band and holds ``u_bmpipe``, ``u_llrtab`` and
``u_arb``. The arbiter's output buffer sits at the east edge at the height
of the channel between ``u_chan1`` and ``u_chan2``, beside the decoder pins.
The first-level arbiter muxes sit at the LLR pins of ``u_chan1`` (for
channels 0 and 1) and ``u_chan2`` (for channels 2 and 3), so that no more
than 256 LLR wires run side by side at any height of the east column. The
south band holds the two offset SRAMs at the west, pins facing the south
edge, with ``u_offs``, ``u_regs`` and ``u_retry`` between them and the edge
and in the band's east part.

``bm_wdata_in`` enters on the north edge in the east column and
``bm_wdata_out`` leaves on the south edge directly below. The first stage is
placed a third of the die height from the north edge and the second at two
thirds, so each of the three segments covers about a third of the height.
The 256-bit arbiter output crosses that bus once, at the height of the
decoder pins.

Inside a partition the three planes form one strip along the north edge,
plane 0 at the west, with pins facing the logic band. The histogram macro
sits at the west end of the south edge, pins facing north, beside the sweep
counter that feeds it, which keeps the east edge clear for the partition's
pins. Data flows from west to east: ingress, the sweep counter and the
histogram logic sit under plane 0, the lane update and the mapper under
plane 1, and the egress buffer, feedthrough and control in the east third.
Each table slot is held in eight copies, one for each group of eight lanes,
each loaded through a clock gate, so that no table bit drives more than
eight loads.

Partition size
--------------

The strip of three planes with their halos gives a partition width of
2,423.52 um. The starting utilization of 54% (cells and macros over the
partition area) is taken over the cell area that placement starts with,
after scan flops, port buffers and tie cells, plus the 307,669 um2 of the
four macros. With the 402,793 um2 of cells of the frozen RTL this gives a
height of 544.32 um. The plan's first estimate was about 445 um, for about
270,000 um2 of cells.

The die keeps the 1.3 to 1 outline. Four partitions, three 30 um channels
(29.82 um on the track grid) and the south band set its height, and the
width follows: 3,322.56 by 2,559.06 um (8,502,630 um2). The east column is
then about 850 um wide instead of the planned 360 um, so it has room for
the arbiter's buses and the crossing bus. This outline is the one fixed
at the RTL freeze.

Power and clock trees
=====================

A partition has Metal1 rails, Metal5 straps that also cross its SRAMs'
Metal4 supply pins, and TopMetal1 straps that are its supply pins. It routes
signals on Metal1 to Metal5. The top routes signals up to TopMetal1 and
carries power on TopMetal2 straps over the whole die, which join the
partitions' TopMetal1 pins and the top's own grid. The 3% static drop per
rail is split into 1.5% in a partition and 1.5% at the top. VDDARRAY! is
joined to VDD.

Each partition builds its clock tree locally from its clock pin at the
middle of its east edge. SRAM clock pins are served about 1.1 ns (slow
corner) ahead of the registers that face them, with clock slew under 0.2 ns.
That covers the inputs' hold requirement of up to 1.16 ns with the hold
uncertainty and OCV, less the flops' 0.33 ns clock-to-output, without hold
buffers, and leaves the 5.3 ns read path about 3.5 ns of margin. At the fast
corner the lead of about 0.6 ns exceeds the 0.41 ns hold requirement. The
top's tree is a symmetric trunk from clk_core to the four partition clock
pins, and its own registers are balanced to the partitions' insertion delay
from their timing views. This follows the locally built, top-balanced trees
of "Physical Implementation of the DSPIN Network-on-Chip in the FAUST
Architecture", slide "DSPIN clock-tree", with fully synchronous
boundaries in place of mesochronous links.

Both levels build their trees from ``sg13g2_buf_4`` leaves of at most
eight sinks and ``sg13g2_buf_8`` buffers above them, the root included.
The top's trunk to the partition pins keeps ``sg13g2_buf_16``. A partition's
leaf clusters span at most 60 um, which keeps the clock slew at the flops
near 0.1 ns at the typical corner.

Tree balance and scan order
---------------------------

Each clock gate, each SRAM clock pin, and each leaf of the free tree whose
registers lie more than 0.1 ns (slow corner) off the free registers' mean,
is a branch of the tree. A branch is hung on a tap of the builder's tree
or of the delay chain ahead of it, through a span of ``sg13g2_buf_8``, so
that its registers' mean meets the aim: the mean of the free registers on
the builder's own leaves, the hung leaves left out (an SRAM's pin comes
1.1 ns ahead of the registers that face it). Each span starts with a
``sg13g2_buf_2`` beside its tap's driver, so that it loads the tap with
2.5 fF. A span is never a tap for another branch, and neither is the
top's trunk, so that hanging one branch moves another as little as
possible. Once all branches are hung and the cells are
legal, every branch is measured again in a session of its own, which
reads the database afresh, and hung again while its mean lies more than
0.03 ns off its aim, for at most three passes.

The tree stage times clock wires with the resistance and capacitance of
one layer (Metal4 in a partition, Metal5 at the top) from the kit flow's
correlated values, with the capacitance scaled for each corner as
extraction scales it (1.12 at slow, 0.88 at fast), so that the slow
corner's clock wires are not read 12% light against the routed ones. In the partition, the
delay-chain buffer that drives the tree's roots is a ``sg13g2_buf_16``:
as a ``sg13g2_buf_4`` it drove 0.3 pF at up to 0.5 ns of slew, where a
small error in the wire's capacitance moved every branch behind it.

Each scan chain keeps the registers that the placement gave it, and its
order is set once the tree is built. The registers of one branch follow
each other in location order, and the branches follow each other from the
latest mean arrival to the earliest. A scan hop between two branches then
captures no later than it launches, so its hold check needs no hold
buffer. Chain lengths stay as in the placement.

At the top, the delay buffers between ``clk_core`` and the top's tree are
counted on the global routes and sized again on the routed wires, so that
the top's registers see the clock at the mean arrival of the partitions'
registers (the partition's clock pin plus the mean arrival of its
registers in its own timing) within 50 ps at the slow corner.

Clock gating
------------

A register bank that holds its value in most cycles is clocked through
``rlt_clkgate``, which holds the kit's latch-based gate ``sg13g2_slgcp_1``.
The gate's test enable is ``scan_en`` or ``test_mode``, so that scan shift
and capture clock every flop. Each bank but the mapper's table copies
keeps its load condition in the RTL as well, so it holds its value while
its gate is open. The table copies load only through their gates and take
new data in every cycle of test mode. The gate's
enable is timed against its clock by the gate's own setup and hold checks
in both levels' timing, at every corner and mode.

At the typical corner and 115 MHz the kit's Liberty gives a free-running
scan flop 4.9 uW of clock power and the gate 1.8 uW, and the gate's clock
pin loads the tree like two flops. A gate therefore costs about half a
flop, and since every gated bank has at least 16 flops, each gate pays for
itself once its bank holds in more than about one cycle in thirty. The
partition's control state, counters, SRAM addresses and pipeline tags, in
banks of at most eight flops (319 flops in all), stay on the free tree. So
do the top's crossing-bus stages, since the bus has no valid and its two
stages load every cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated flops
     - Banks
   * - ``u_egress``
     - 6
     - 1,551
     - five entries of 259 bits, the 256-bit output register
   * - ``u_mapper``
     - 11
     - 548
     - eight copies of the two table slots, the beat register, the
       two-pass high half, the table load
   * - ``u_binupd``
     - 5
     - 481
     - the word, the write-backs, the lane groups, the map stage
   * - ``u_hist`` with ``u_valley``
     - 10
     - 670
     - the written flags, the search requests' flag copies, the search
       stages, the answer and return registers
   * - ``u_planes``
     - 3
     - 192
     - the registered read data of each plane
   * - ``u_ingress``
     - 2
     - 92
     - the first-word staging and the frame descriptor
   * - ``u_fdq``
     - 5
     - 96
     - the four queue entries and the command data

The partition has 42 gates over 3,630 of its 3,949 flops. The top has 42
over 1,959 of its 2,532 flops, in the arbiter's output buffer and
first-level muxes, the LLR table builder, the retry sequencer, the offset
table's port and both clock domains of the register port.

Memory enables and held buses
-----------------------------

Planes 1 and 2 are read only on the soft passes whose words add to their
bins. The offset table's read data loads only in the cycle after its read.
The egress output register loads only a valid beat, and the arbiter's muxes
and output buffer hold the last beat while no beat is valid, so the 256-bit
LLR buses switch only with data.

Timing budgets
==============

The top's port budgets are the specification's: 3.5 ns outside the block
for the channel ports, 4.3 ns for the decoder ports, 4.8 ns for the crossing
bus and 18 ns for the register port on clk_reg. Port budgets count from the
mean clock arrival at the registers on port paths, so the top's insertion
delay, which is balanced to the partitions', cancels out of them. The top's
port registers (``u_bmpipe``, ``u_arb``'s output buffer and ``u_regs``)
therefore stay on the balanced tree, within 300 ps of their mean.

The partitions' budgets follow from the top's:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Outside the partition
     - Derivation
   * - ``ch_*``
     - 4.0 ns
     - the top's 3.5 ns, plus about 0.3 ns for the top's port buffer and
       0.2 ns for up to 0.5 mm of wire to the partition edge
   * - ``seq_*``, ``llr_*``, ``tab_*``, ``hst_*``
     - 5.0 ns
     - leaves the top 3.4 ns for any register-to-pin path, and a path from
       one partition's output register through 1 mm of top wiring to
       another register a whole cycle less the uncertainty

Every partition output is driven by a register next to its pin, and every
input reaches registers through at most two levels of logic. ``llr_ready``
is the one input that drives more than that (the egress buffer's pop), and
it gets the partition's full remaining budget. Flat timing over both levels
confirms the budgets. Scan flops, clock gates, 5% OCV and the uncertainty
are in every estimate from the first placement.

Size
====

The planned size is 15,000 cells per partition and 13,500 for the top's own
logic; the cell limits are twice each. The mapper's lane count
``MAP_LANES`` (32 or 64) was to move the size most, and a frame's LLRs
leave in 512 cycles either way. It is set to 32, the setting nearest the
plan: the flow's synthesis gives 17,109 logic cells per partition at 32
lanes and 17,581 at 64, without buffers. The difference is small, because
the two-cycle mapping needs a half-select mux per lane and a fifth egress
entry, which take back most of what the narrower table lookup saves. The
partition stays about 14% over the plan at either setting. The top's own
logic was 13,601 cells.

The frame-fault handling of the second review (tag search, lost
descriptors, soft-read repeats, the marker read) and the synchronous core
reset brought the partition to 17,218 logic cells and the top to 14,047,
so the estimates are corrected to 17,200 per partition and 14,000 for the
top. Both stay far inside their limits.

With 32 lanes the low 32 LLRs of a word are mapped at E4 and the high 32
at E5, the beat leaves the partition at E6, and the decoder can take it at
E8, one cycle later than in the pipeline table above.

Late kit update
===============

Once the frozen design signs off, the kit's late update is applied by
script from the installed kit. It bans the smallest-drive buffers and
inverters, every delay cell and the four-input AND-OR-invert cells, and it
raises extracted wire capacitance by 12% on Metal1 to Metal5. The update
only removes and tightens, so the kit's decks still apply.

The banned cells are found by a query of the kit's Liberty, which must give
the same cells at the slow, typical and fast corners. A buffer or an
inverter is a combinational cell with one input and one output whose
function is that input or its complement. Such a cell is a delay cell when
its delay at the smallest input slew and load is at least twice that of
the fastest cell of its function. Of the others, those whose output
resistance (the slope of delay over load) lies within a factor of 1.25 of
the weakest have the smallest drive. An AND-OR-invert cell is the
complement of an OR of at least two disjoint AND terms that use every input,
one of them with two inputs or more. The query gives these cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Rule
     - Figure at the typical corner
   * - sg13g2_buf_1
     - smallest-drive buffer
     - 2.52 kohm, against 1.26 kohm for sg13g2_buf_2
   * - sg13g2_inv_1
     - smallest-drive inverter
     - 2.49 kohm, against 1.25 kohm for sg13g2_inv_2
   * - sg13g2_dlygate4sd1_1
     - delay cell
     - 0.125 ns, 2.4 times sg13g2_buf_1
   * - sg13g2_dlygate4sd2_1
     - delay cell
     - 0.178 ns, 3.5 times sg13g2_buf_1
   * - sg13g2_dlygate4sd3_1
     - delay cell
     - 0.352 ns, 6.9 times sg13g2_buf_1
   * - sg13g2_a22oi_1
     - four-input AND-OR-invert
     - ``!((A1*A2)+(B1*B2))``

At every corner the plain buffers stay within 1.31 times the fastest
buffer and the delay cells begin at 2.32 times, so the factor of two
separates them with room. sg13g2_a21oi_1 and _2 (three inputs) and sg13g2_a221oi_1
(five) are AND-OR-invert cells of other sizes and stay in use.

The tri-state buffers and inverters (sg13g2_ebufn_2, 4 and 8 and
sg13g2_einvn_2, 4 and 8) do not fall under the rule. Each has an enable
input (TE_B) beside its data input and a three-state output, so by function
it is neither a buffer nor an inverter, and the timer does not class it as
one. Note that sg13g2_ebufn_2 and sg13g2_einvn_2 have the output resistance
of the banned cells (2.48 and 2.49 kohm), although the kit rates them for
twice the load (0.6 pF of maximum capacitance, against 0.3 pF). Neither
level contains a tri-state cell, so the decision changes no netlist.

The extraction rules give each wire layer a capacitance to ground (fringe
and area in one figure) and a coupling capacitance for every spacing and
every layer above and below it. The update multiplies both by 1.12 in every
table of Metal1 to Metal5, which includes their coupling to TopMetal1 and
TopMetal2 above. The tables of the two TopMetal layers and every resistance
stay as the kit gives them. The wire estimates before extraction (Metal1 to
Metal5, and the signal and clock wires) take the same factor.

The flow keeps the banned cells out of synthesis and repair from the start,
fixes hold mainly by clock placement, keeps setup margin on long routes and
keeps local density below about 70%, so that the ECO has room. The frozen
databases of both levels contain no instance of a banned cell.

Release 1.1, with the clock gates and memory enables above, is built the
same way as release 1.0: both levels are built on the kit as installed and
then take the update by the same scripted ECO. The flow already keeps the
banned cells out, so a direct build on the updated kit would differ mainly
in its extraction rules, while the ECO path is the one whose sign-off
configurations, frozen-database comparison and hand-off have served
release 1.0. The released figures of
both releases are those after the ECO, on the update's extraction.
