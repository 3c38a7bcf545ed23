=============
Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below is a case that was worked through the plan step by step
and failed. The table gives the fix and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

Serious findings
================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two channels in final soft passes need one decoder beat per cycle.
       A single registered arbiter stage either passes ``dec_llr_ready``
       combinationally to ``llr_ready`` (4.3 ns outside plus the 5.0 ns
       partition budget is more than a period) or grants every second
       cycle, so both frames take 1,024 cycles.
     - serious
     - The arbiter ends in a two-entry buffer at the decoder pins.
       ``dec_llr_ready`` drives only that buffer, and ``llr_ready`` comes
       from registered valids and registered free space.
     - ``overlap`` (single-cycle drops of ``dec_llr_ready``);
       ``workload`` (FIGURE frame_cycles)
   * - 2
     - A 32-shift sweep with the channel three reads ahead. A single
       feedthrough register lets frame 0 be taken for shift 2, so counts
       land in the wrong entries and the valley search starts early.
     - serious
     - A four-entry frame-descriptor queue per partition, pushed as a
       command is forwarded and popped by a frame's first word;
       ``seq_cmd_ready`` falls when it is full.
     - ``hold4``
   * - 3
     - ``rst_core_n`` alone 100 words into a frame, or a short frame from a
       failed read. Counting 256 words without a frame marker misaligns
       every later frame.
     - serious
     - ``chC_rd_last`` and ``chC_rd_tag`` on the channel port. A frame with
       a wrong tag or a misplaced last word is discarded and counted, with
       a status bit and ``reg_irq``.
     - ``faults``
   * - 4
     - ``rst_reg_n`` falls after the request has passed the first core
       synchronizer stage, so the core writes cleared address and data.
       ``rst_core_n`` clears the acknowledge and read data while the
       clk_reg side holds the acknowledge, so ``reg_ack`` rises with zero
       data.
     - serious
     - The held request flops and the core's read-data flop have no reset
       and load only when idle. The core acts only on a synchronized
       request while out of reset, a request that the core has seen
       completes, and the clk_reg side ignores a stale acknowledge after
       its own reset.
     - ``reset_core_reg`` and ``reset_reg``, each with an access in
       the first cycle after the reset
   * - 5
     - A soft read issued between two frames of a sweep writes bin bits
       into plane 0, and the next sweep frame counts flips against them.
     - serious
     - ``u_retry`` runs one operation per channel at a time. A sweep frame
       that does not follow the previous shift's frame of the same sweep is
       processed as a first frame and its entry is marked not written.
     - ``abort``, checked against the model
   * - 6
     - A one-pass soft read is both first and final. Taken as a final pass
       it adds the bit to a sweep's plane 0; taken as a first pass it sends
       no LLRs.
     - serious
     - Separate first and final flags. A first pass sets the bin to the
       bit without reading the planes, and a one-pass read neither reads
       nor writes them.
     - ``passes`` (1 and 7 passes, the 1-pass read right after a
       sweep)
   * - 7
     - ``rst_core_n`` during a final pass leaves the decoder with a partial
       frame and no ``dec_llr_last``, so the channel's next frame merges
       with it.
     - serious
     - ``dec_llr_first`` marks every frame's first beat. Only
       ``rst_core_n`` withdraws an offered beat, and the decoder drops an
       open frame on ``dec_llr_first``.
     - ``reset_final``, with a decoder model that checks framing
   * - 8
     - With the first-level muxes between the partitions and ``u_arb``
       near mid-height, the buses run away from the arbiter and back, and
       512 LLR wires and the 144-bit bus share a 360 um column (about 790
       vertical wires on 1,500 tracks that also serve the cells).
     - serious
     - The first-level muxes sit at the LLR pins of ``u_chan1`` and
       ``u_chan2``, and the output buffer at the east edge beside the
       channel between them.
     - runs/congestion-top.rst: overflow 7,233 at the planned floorplan,
       7 once the channel ports crossed the west margin straight, none in
       the top's final route (runs/route-top.rst)
   * - 9
     - An SRAM clock lead of 0.8 ns leaves data changing 1.13 ns after
       ``A_CLK`` against a hold requirement of up to 1.16 ns plus 0.05 ns
       uncertainty and OCV: negative on about 250 inputs per partition.
     - serious
     - A lead of about 1.1 ns at the slow corner with clock slew under
       0.2 ns at the SRAM pins; the read path keeps about 3.5 ns.
     - runs/route-chan-eco.rst: worst hold at the 251 SRAM inputs 0.234
       ns slow and 0.156 ns fast after the tree, no hold buffer on them;
       hold buffers 0.44% of cell area (``make level-figures``)
   * - 10
     - Balancing ``u_bmpipe`` to the partitions' insertion delay (about
       2.4 to 2.7 ns) was computed to leave the bus's output segment no
       slack.
     - serious, partly accepted
     - Port budgets count from the mean clock arrival at the port
       registers, so a shared insertion delay cancels, and an early tap
       would break the 300 ps rule for port registers. ``u_bmpipe`` stays
       on the balanced tree and the output buffer moves to the east edge.
     - runs/signoff-final.rst: the top's sign-off slack and port-register
       skew at slow, typical and fast

Minor findings
==============

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Failing case
     - Fix
     - Covered by
   * - A syndrome weight offered during a core reset was lost, since the
       port had no ready.
     - ``dec_synd_ready`` added; low in reset.
     - ``reset_final``
   * - A table switch taken at a frame's first word maps the previous
       frame's last word with the new table.
     - The table slot travels with each word to the mapper.
     - ``regs`` (table slot alternation), ``workload``
   * - Four channels in final passes need twice the decoder's bandwidth.
     - Stated: their frames then take up to 1,024 cycles; the workload
       keeps two channels on soft reads.
     - ``workload``
   * - The first entry of a sweep is never written, and smoothing at the
       range ends reaches it.
     - Unwritten entries are excluded, an edge minimum or a flat row
       reports no valley, and the new offset saturates to 8 bits signed.
     - ``workload``, ``abort``
   * - An asynchronous reset assertion can move SRAM enables inside their
       timing window and write a stray row.
     - Flops that drive SRAM enables and addresses were reset
       synchronously. That left the state ahead of them, and finding 15
       extends the fix to every clk_core flop.
     - ``reset_phase``; ``make check-reset``
   * - Leaving shift mode with the resets released can cause a partial
       reset through the test_mode bypass.
     - test_mode changes only while both reset pins are low.
     - scan shift simulation of the placed netlists, which releases the
       resets from their pins in test mode (passes)
   * - Count ``s`` covers the cells between shifts ``s-1`` and ``s``.
     - The valley search reports the middle of the chosen interval.
     - ``workload`` (offsets checked against the model)
   * - A register write to an offset byte during a sweep can be
       overwritten by the sweep's result.
     - The specification states which write wins.
     - ``offset_order`` (both orders)
   * - A table built without the soft read's pass count and shifts
       misreads bins.
     - Each table is built for the read it serves.
     - ``passes``
   * - A histogram macro at the east end left about 190 um of the east
       edge for about 380 pins.
     - The histogram moved to the west end of the south edge.
     - floorplan check in CI
   * - A table copy loaded through a hold mux, and the write-back bits
       driving mapper selects, reach nine loads against the kit's fanout
       limit of 8.
     - Copies load through a clock gate, and the write-back bits have
       their own register.
     - sign-off electrical check (not yet made)

Second review
=============

The plan and the requirements were read again for hazards of the frame
protocol and the resets. Each case below held for the design as it then
stood, and each fix changed the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A channel still holds reads with tags 0 and 1 when ``rst_core_n``
       pulses. After the reset the tag count starts again at 0, so the old
       frame 0 is taken as the answer to a new soft read, and its LLRs
       reach the decoder as the new page's.
     - serious
     - After each core reset the partition sends a marker read with the
       reserved tag 15 and drops every word until the marker's frame has
       ended, with a bound for a lost marker frame (interface, Resets).
       ``u_retry`` uses tags 0 to 14, and the channel gives the tag with
       every word.
     - ``reset_stale``
   * - 12
     - Pass 2 of a three-pass soft read ends at word 99. Words 0 to 99 have
       been added to the bins, the rest have not, and the final pass
       still maps the whole frame through a table built for three passes.
       A short final pass leaves with nothing on the decoder port to mark
       it.
     - serious
     - A soft read is all or nothing. After a failed pass the partition
       discards the read's later passes, and ``u_retry`` repeats the read
       from its first pass, at most three times. A failed final pass ends
       its decoder frame with ``dec_llr_error``.
     - ``soft_fail``
   * - 13
     - One lost frame shifts the descriptor queue by one for good. Each
       later frame meets the descriptor of the one before and is
       discarded, until a core reset.
     - serious
     - Word 0's tag is compared with every queued descriptor. A match
       pops that descriptor and reports the older ones as lost, and a
       frame without a match pops nothing.
     - ``lost_frame``
   * - 14
     - A sweep whose first frame is discarded leaves the level's written
       flags of the previous sweep in place, so the valley search can
       pick an old count from another block group.
     - serious
     - The level's flags are cleared when the descriptor with the sweep's
       first flag pops at word 0, even when its frame then fails, or is
       reported lost.
     - ``sweep_stale``
   * - 15
     - ``rst_core_n`` falls just before a clock edge. State ahead of the
       SRAM address flops clears asynchronously, so some address bits are
       taken as 0 while the enable is still taken as 1, and an offset byte
       of another block group is overwritten.
     - serious
     - Every clk_core flop resets synchronously from a reset whose
       assertion is synchronized too. Only the flops behind the four
       port handshake outputs and the copy of the register port's
       acknowledge that crosses to clk_reg clear asynchronously, and each
       drives only its port or the clk_reg synchronizer.
     - ``reset_phase``; reset structure check on both synthesized
       netlists (``make check-reset``)
