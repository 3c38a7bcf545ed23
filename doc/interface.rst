=========================
rlt_top interface
=========================

Every port of ``rlt_top`` is synchronous to clk_core except the register
port, which is synchronous to clk_reg. A transfer on a valid and ready pair
takes place at a rising clk_core edge where both are high. Valid, once
raised, stays high with stable data until the transfer, except where the
reset rules below say otherwise.

Top-level ports
===============

Channel ports
-------------

There is one group for each channel ``C`` from 0 to 3, on the west edge in
channel order, channel 0 at the north.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - chC_rd_valid
     - in
     - 1
     - read word valid
   * - chC_rd_data
     - in
     - 64
     - read word, bit ``i`` is lane ``i``
   * - chC_rd_last
     - in
     - 1
     - last word of a frame; expected with word 255
   * - chC_rd_tag
     - in
     - 4
     - tag of the command that the frame answers, held for every word of
       the frame
   * - chC_rd_ready
     - out
     - 1
     - the partition accepts a word; high in at most every second cycle
   * - chC_cmd_valid
     - out
     - 1
     - read command valid
   * - chC_cmd_data
     - out
     - 32
     - read command, see Command word
   * - chC_cmd_ready
     - in
     - 1
     - the channel sequencer takes the command

Decoder ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - dec_llr_valid
     - out
     - 1
     - LLR beat valid
   * - dec_llr_data
     - out
     - 256
     - 64 LLRs of 4 bits, LLR ``i`` in bits ``4*i+3:4*i``, two's complement
       -7 to +7, positive when the bit is more likely 0
   * - dec_llr_chan
     - out
     - 2
     - channel of the beat
   * - dec_llr_first
     - out
     - 1
     - the beat holds word 0 of a frame
   * - dec_llr_last
     - out
     - 1
     - the beat is the last of its frame
   * - dec_llr_error
     - out
     - 1
     - with ``dec_llr_last``: the frame ended early or late and must be
       dropped
   * - dec_llr_ready
     - in
     - 1
     - the decoder takes the beat
   * - dec_synd_valid
     - in
     - 1
     - syndrome weight valid
   * - dec_synd_chan
     - in
     - 2
     - channel of the weight
   * - dec_synd_weight
     - in
     - 12
     - syndrome weight of the channel's last decoded codeword
   * - dec_synd_ready
     - out
     - 1
     - the weight is taken; low only in reset

Beats of different channels may interleave; ``dec_llr_chan`` tells them
apart. A frame that ends correctly has 256 beats, the last with
``dec_llr_last``. A frame whose read frame was short or long ends with a
beat that has both ``dec_llr_last`` and ``dec_llr_error`` (see Frame
faults), and the decoder must drop it. A core reset can cut a frame with no
last beat at all, so the decoder must also drop a frame of a channel that
is still open when a beat with ``dec_llr_first`` arrives for that
channel.

Crossing bus
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - bm_wdata_in
     - in
     - 144
     - buffer manager write data, north edge
   * - bm_wdata_out
     - out
     - 144
     - ``bm_wdata_in`` delayed by exactly two clk_core cycles, south edge

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - reg_req
     - in
     - 1
     - request, four-phase
   * - reg_write
     - in
     - 1
     - 1 for a write
   * - reg_addr
     - in
     - 12
     - word address
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_ack
     - out
     - 1
     - acknowledge, four-phase
   * - reg_rdata
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - reg_irq
     - out
     - 1
     - interrupt, high while any enabled status bit is set

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. It then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next request.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk_core
     - in
     - 1
     - core clock, 115 MHz, east edge beside the decoder pins
   * - clk_reg
     - in
     - 1
     - register port clock, 25 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - rst_reg_n
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - scan_en
     - in
     - 1
     - scan shift enable; opens every clock gate
   * - test_mode
     - in
     - 1
     - bypasses the reset synchronizers and disables the SRAMs
   * - scan_in
     - in
     - 20
     - scan chain inputs: chains 4*N to 4*N+3 run through ``u_chanN``,
       chains 16 to 18 through the top's clk_core registers and chain 19
       through its clk_reg registers
   * - scan_out
     - out
     - 20
     - scan chain outputs

Command word
============

``u_retry`` sends one command per frame. The same word reaches the channel
on ``chC_cmd_data`` and the partition's descriptor queue.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - tag
     - counts the commands of ``u_retry`` on the channel, 0 to 14 and
       again from 0, starting at 0 after reset; 15 marks the marker
       command
   * - 4
     - op
     - 0 sweep, 1 soft read
   * - 7:5
     - level
     - read level 0 to 7
   * - 12:8
     - index
     - sweep: shift 0 to 31; soft read: pass 0 to 6
   * - 13
     - first
     - first frame of the operation
   * - 14
     - final
     - final frame of the operation
   * - 15
     - slot
     - soft read: LLR table slot; 0 for a sweep
   * - 23:16
     - offset
     - signed read-level offset for the channel to apply
   * - 31:24
     - group
     - block group of the page

After each core reset a partition sends one marker command on its channel
before any command of ``u_retry``. It is a one-pass soft read of block group
0 at offset 0 with tag 15 (0x0000601F). The channel sequencer treats it as
an ordinary read, and its frame marks the point after which the channel
returns only frames of commands sent after the reset. The partition drops
every frame up to the marker's frame, and Resets gives how the drop ends
when the marker's frame is lost.

Registers
=========

Addresses are word addresses on ``reg_addr``. A read of an address that is
not listed returns 0, and a write to it has no effect. Reset values are for
rst_core_n; rst_reg_n alone changes no register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x524C5401
     - identification
   * - 0x001
     - IRQ_EN
     - RW
     - 0
     - [11:0] enables the STATUS bit of the same number onto ``reg_irq``
   * - 0x002
     - STATUS
     - RO, W1C
     - 0
     - [3:0] done of channel 0 to 3; [7:4] frame error; [11:8] command
       overrun; [15:12] busy (read only)
   * - 0x003
     - STEP
     - RW
     - 0x104
     - [3:0] sweep step in offset units; [9:8] soft step ``d`` in shift
       intervals, 0 taken as 1
   * - 0x004 + C
     - CMD0 to CMD3
     - WO
     - 
     - [0] op, 0 sweep, 1 soft read; [3:1] level; [6:4] passes ``P``, 0
       taken as 1; [15:8] block group; [20:16] first shift; [25:21] last
       shift, taken as the first shift when lower; [31] abort
   * - 0x008 + C
     - RESULT0 to RESULT3
     - RO
     - 0
     - last ended sweep: [2:0] level; [3] valley found; [8:4] valley ``v``;
       [23:16] the level's offset after the sweep; [31] a sweep has ended
       since reset
   * - 0x00C + C
     - ERRCNT0 to ERRCNT3
     - RO, write clears
     - 0
     - [15:0] discarded frames, saturating at 0xFFFF
   * - 0x010 + C
     - SYND0 to SYND3
     - RO
     - 0
     - [11:0] last syndrome weight of the channel
   * - 0x800 to 0xFFF
     - OFFSET
     - RW
     - none
     - [10:9] channel; [8:1] block group; [0] half. Byte ``j`` (bits
       ``8*j+7:8*j``) is the offset of level ``4*half + j``

Bits that no field names read as 0, and writes to them have no effect.

A write to CMD starts the operation when the channel is idle and sets its
busy bit. STEP is sampled when an operation starts, and the channel's
syndrome weight when its table build starts. The first soft read after a
reset uses table slot 0, and every soft read, aborted or not, moves the
channel to the other slot. A write without abort while the channel is busy is ignored and
sets the overrun bit. A write with abort while busy stops the operation
after the frames already issued, and it is ignored while idle. A command
that ``u_retry`` is already presenting when the abort arrives still goes
out, and the operation waits for its frame. The done bit is
set when an operation ends, aborted or not. A read of CMD returns 0.

RESULT is written when a sweep ends, aborted or not. Its valley field is 0
when no valley was found or the sweep was aborted, and its offset field is
the level's byte as read from the offset table at that moment.

A status event and a W1C write to the same bit in the same cycle leave the
bit set. A frame error in the cycle of an ERRCNT write leaves ERRCNT at 1.

A soft read with a failed frame is repeated from its first pass, at most
three times. Each failure sets the frame error bit. When the third repeat
fails too, the operation ends with done set and no further read. An
operation whose channel never returns a frame stays busy until a core
reset, since an abort waits for every frame already issued.

The frame error bit is set, and ERRCNT counts, for every discarded frame.
The offset table is not reset, and an OFFSET read before the first write of
that word returns undefined data.

Partition ports
===============

``rlt_chan`` has the channel group on its west edge and every other port on
its east edge. Every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ch_*
     - 
     - 
     - as the top's ``chC_*`` of its channel
   * - seq_cmd_valid, seq_cmd_data[31:0], seq_cmd_ready
     - in, in, out
     - 
     - command from ``u_retry``; forwarded to ``ch_cmd`` through one
       register stage and pushed into the descriptor queue. Ready is low
       while the queue is full or the forwarding register is occupied, and
       while four sweep commands with the final flag have been accepted
       whose valley searches have not started, and after a core reset
       from the request of a later marker until that marker's frame has
       ended (see Resets)
   * - seq_frm_valid, seq_frm_tag[3:0]
     - out
     - 
     - one-cycle pulse with a descriptor's tag, once for every descriptor:
       when its frame ends (five cycles after its last word is accepted),
       or when it is lost (see Frame faults)
   * - seq_frm_error
     - out
     - 
     - with ``seq_frm_valid``: the descriptor's frame failed or was lost;
       alone: a frame that matched no descriptor has ended
   * - seq_res_valid, seq_res_level[2:0], seq_res_found, seq_res_valley[4:0]
     - out
     - 
     - one-cycle pulse with the result of a valley search
   * - llr_valid, llr_data[255:0], llr_first, llr_last, llr_error,
       llr_ready
     - out, out, out, out, out, in
     - 
     - LLR beats of final passes, as the top's ``dec_llr_*``
   * - tab_valid, tab_slot, tab_data[31:0]
     - in
     - 
     - one-cycle table load; entry ``b`` is ``tab_data[4*b+3:4*b]``
   * - hst_req, hst_addr[7:0]
     - in
     - 
     - one-cycle histogram read request, address ``{level, shift}``
   * - hst_ack, hst_data[15:0], hst_written
     - out
     - 
     - one-cycle answer with the count and its written flag
   * - clk_core, rst_core_n
     - in
     - 
     - clock and synchronized core reset
   * - scan_en, test_mode, scan_in[3:0], scan_out[3:0]
     - 
     - 
     - scan

``u_llrtab`` sends a new histogram request only after the answer to the
previous one. The answer comes at least three cycles after the request, and
``hst_data`` is 0 for an entry that is not written. ``hst_req`` and
``tab_valid`` are taken from the third clk_core edge after ``rst_core_n``
rises, and earlier pulses are lost. ``seq_res_valley`` is 0 when no valley
was found. ``seq_cmd_ready`` is low for at least one cycle after every
accepted command. The limit of four sweep commands with the final flag
bounds the valley searches waiting in the partition, and ``u_retry``,
which has at most one sweep in flight on a channel, never meets it.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A register write and a sweep result on one offset byte
     - ``u_offs`` applies writes in the order it accepts them. The one
       accepted later wins. In the same cycle ``u_retry`` is accepted first,
       so the register write wins. A sweep computes its new offset from the
       value read when the sweep started, so a register write to that byte
       during the sweep is overwritten by the result.
   * - ``u_retry`` and the register port on ``u_offs``
     - ``u_retry`` has priority in every cycle; the register request waits.
       A register read returns the content after every write accepted
       before it.
   * - Four partitions on ``u_arb``
     - round robin as stated in the specification; the order of beats of one
       channel is kept.
   * - A table load and a final pass on one partition
     - A load to a slot changes the entries used by words mapped two or
       more cycles later. ``u_retry`` loads the slot that the channel's
       previous soft read did not use, and only when the channel is idle,
       so a load never meets a frame that uses its slot.
   * - The histogram port and a sweep's write
     - A request answers with a count and a written flag taken at the same
       moment, when the histogram SRAM is read. It therefore answers either
       from before a frame's write (0 with the flag clear, for an entry of a
       row that the sweep's first frame cleared) or from after it (the new
       count with the flag set). Every request from cycle 5 on, counted
       from the acceptance of the frame's last word, answers from after the
       write. The valley search has priority over the histogram port.
   * - Two commands to one channel
     - The second is ignored while the first runs (overrun).
   * - Table builds for several channels
     - served in round-robin order; each table is built from its own
       channel's data, so the order changes no table.

Frame faults
============

The tag of word 0 selects the descriptor. The partition compares it with
every descriptor in the queue.

- A match pops the matching descriptor at word 0. Any older descriptors
  in the queue are lost at that moment.
- A frame that matches no descriptor, or arrives with the queue empty, is
  discarded from word 0 and pops nothing: no plane access, no histogram
  entry and no LLR beat. ``seq_frm_error`` pulses alone when it ends.
- A frame whose last-word flag comes before word 255 (short) is processed up
  to and including that word. A frame without the flag at word 255 (long) is
  processed to word 255, and later words are dropped until the flag comes.
  Either fails: a sweep frame writes no histogram entry, and the last beat
  of a final pass carries ``dec_llr_last`` with ``dec_llr_error``.

Every descriptor is reported once on ``seq_frm_valid``. A popped
descriptor is reported when its frame ends. Lost descriptors are reported
with ``seq_frm_error``, oldest first, one in each cycle that no frame end's
report takes, starting one cycle after the word that lost them is
accepted (word 0 of a frame, or the last word of a marker's frame, see
Resets) and ending within four cycles.

A soft read is all or nothing. Once a frame of a soft read fails, or the
descriptor of one of its passes is lost, every later pass of that read is
failed as well: its frame is matched and popped as usual, but discarded from
word 0. This lasts until a descriptor with the final flag pops or is
lost, or until a descriptor with the first flag pops, whose frame is
processed normally. ``u_retry`` then repeats the read from its first pass
(see Retry sequencer in the specification), so planes that hold part of a
failed read are written again before any LLR leaves.

A sweep is not repeated. Its failed frame writes no histogram entry, and the
next frame of the sweep is processed as a first frame. The level's written
flags are cleared when a sweep's descriptor with the first flag pops at
word 0 or is reported lost, so that no count of an earlier sweep can reach
the valley search. A sweep frame processed as a first frame without the
flag clears only its own entry's flag. A following frame sets its entry's
flag when it ends correctly. A clear never acts under a valley search of
that level that has already been requested, and a search is requested for
every sweep descriptor with the final flag, whether its frame is
processed, fails or is lost, so that ``u_retry`` always receives a result
(specification, Histogram and valley search).

Each failed or lost descriptor and each frame that matched no descriptor
pulses ``seq_frm_error`` once, sets the frame error bit and counts once in
ERRCNT.

Resets
======

rst_core_n alone
----------------

``rst_core_n`` must stay low for at least four clk_core cycles, with the
clock running. While it is low, and until the core leaves reset four
clk_core edges after the pin rises, no channel, decoder or register
transfer is accepted: ``chC_rd_ready``, ``chC_cmd_valid``,
``dec_llr_valid``, ``dec_synd_ready`` and ``reg_ack`` (for a request that
the core has not yet acknowledged) stay low. The first four fall as soon as
the pin falls. The reset clears every partition's pipeline, descriptor
queue, written flags and tables, stops every operation without setting
done, empties the arbiter's buffer, which withdraws a beat that the
decoder has not taken, and returns every core register to its reset value.
The offset table, the register port's clk_reg side and ``u_bmpipe`` keep
their contents, so ``bm_wdata_out`` keeps its two-cycle latency.

The core's flops clear synchronously, at the third clk_core edge after the
pin falls, so that a memory sees either a complete access or none. The
flops that drive the four handshake outputs above are copies that are
cleared at once and feed no other logic. The core's acknowledge crosses to
clk_reg through a copy that the core reset also clears at once with the
pin, and the clk_reg side's synchronizer is cleared only by ``rst_reg_n``,
so a core reset in mid-access never disturbs the clk_reg side.

The channel sequencer can still hold up to four reads that were sent
before the reset. After the reset each partition first sends the marker
command (see Command word) and drops every word until it has accepted the
last word of a frame with tag 15, which ends the marker's frame. Frames
that answer commands sent before the reset are dropped whole in this way,
even one cut by the reset. No frame that ends during the drop is counted
as a frame error, so an extra frame there costs only itself, as it does
at any other time. An extra frame with tag 15 also ends the drop, and
frames of older reads can then answer new commands.

If the marker's frame is lost, the partition finds out in one of two
ways:

- At the last word of the fourth or a later frame to end after the reset,
  once the channel has taken four commands sent after the marker. The
  channel sequencer holds four reads, so by then every older read has
  returned and the marker's frame was lost. That word ends the drop, and
  later frames are processed as usual.
- When the channel has offered no word for 32,768 clk_core cycles since
  the marker command left or since its last word, whichever is later.
  The drop goes on, every frame dropped, until a frame with tag 15 ends.

Either way the partition sends another marker command and takes no
command on ``seq_cmd`` until a frame with tag 15 ends after that marker
has left. That frame is dropped, and every descriptor still queued is
reported lost, as a frame error, because its frame was dropped or lost.
These lost descriptors fail the rest of their soft read like any other,
and the next sweep frame without the first flag is processed as a first
frame (see Frame faults). If the channel offers no word for 32,768 cycles
during this wait, because the later marker's frame was lost as well, the
partition sends one more marker. Each lost marker frame therefore costs
one more marker and at most the four descriptors queued ahead of it, each
counted, and later commands run normally. A frame with tag 15 that ends
after the drop while no later marker has left matches no descriptor, so
it is discarded and counted as such.

A channel must offer a word within 32,768 clk_core cycles (285 us at
115 MHz) of the last one, or of the channel's taking a marker command,
while a drop or a wait is on. A marker frame that comes later is taken as
lost. If it still arrives after the next marker has left, it ends the
wait, the descriptors queued behind it are reported lost, and their frames
and the later marker's frame are discarded as frames that matched no
descriptor.

``seq_cmd_ready`` rises once the marker command has been sent, so commands
of ``u_retry`` can be queued during the drop. ``rst_core_n`` must not fall
again before the drop, and the wait for a later marker's frame if one
was sent, have ended, unless the channel sequencers are reset with it,
because an earlier marker's frame would end the new drop while frames of
reads sent between the two resets are still to come.

``dec_llr_first``, ``dec_llr_last`` and ``dec_llr_error`` are 0 from the
reset until the first beat is offered. ``dec_synd_ready`` rises at the
fifth clk_core edge after the pin rises. ``chC_rd_ready`` rises within
twelve cycles of the pin rising. A register request pending across the
reset is carried out after it. The core carries out a request whenever its
synchronized request is high and its acknowledge is low, and the reset
clears the acknowledge, so a request still held when the reset ends is
carried out again. Since the reset has cleared what the first access
changed, the outcome is that of one access after the reset.

rst_reg_n alone
---------------

The reset clears the clk_reg side: ``reg_ack``, ``reg_irq`` and
``reg_rdata`` fall, and the held request is dropped. Core registers, the offset table and every
operation are kept. A request that the core has already seen is completed
in the core. The clk_reg side then accepts no new request until the core's
acknowledge has fallen. A request raised in the first cycle after the
reset is accepted once the reset synchronizer releases the clk_reg side,
two clk_reg edges after the pin rises, and the core acknowledge is low.

The held address, data and write flops on the clk_reg side and the core's
read-data flop have no reset and load only when the handshake is idle, so a
reset of either side never acknowledges cleared data.

test_mode
---------

``test_mode`` may change only while both reset pins are low. In test mode
the reset synchronizers are bypassed, every SRAM is disabled and every clock
gate is open while ``scan_en`` is high.
