===========================
Top route with its ECO stage
===========================

``make gds-top`` took the top from the RTL frozen at commit fd5de4e through
placement, the trunk and tree, global and detailed routing and the ECO
stage to GDS, on the final views of the partition of
runs/route-chan-eco.rst. The flow is that of commit 011e14c with the ECO's
slew and load repair of the commit that first added this record; the
second ECO round below is that of commit d67b043.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Hold WNS slow / fast (ns)
     - Other figures
   * - placement (estimated wires, ideal clocks)
     - -0.068
     - 
     - 
   * - clock tree
     - +0.071
     - 0.106 / 0.053
     - 7 hold buffers
   * - global route, after repair
     - +0.056
     - 0.058 / 0.047
     - no overflow, 195 hold buffers, 4.15 m of wire
   * - detailed route, extracted
     - -1.271 (TNS -46.97, 176 endpoints)
     - 0.170 / -0.004
     - no router violation after 8 rounds (50 minutes), one antenna
       violation left after three rounds of diodes
   * - after the ECO's first round
     - +0.087
     - 0.238 / 0.030
     - 251 hold buffers (0.52% of cell area), no router violation; one
       antenna net, two slew pins, clk_reg root at fanout 16
   * - after the ECO's second round (final)
     - +0.087
     - 0.238 / 0.030
     - 252 hold buffers, no router violation, no antenna violation, no
       slew, load or fanout violator

The first global route with the partition's final views kept an overflow
of 64 on Metal3 and Metal5, in the strip under the offset SRAMs, where the
south pins stood one track apart, and beside ``u_chan3``'s east pins. With
the south pins four tracks apart and the top's Metal3 adjustment at 0.4
it routed without overflow.

Detailed routing
================

Setup fell by 1.3 ns between global and detailed routing. The worst paths
start at ``llr_valid`` of ``u_chan3``, pass the select tree of the first
mux (a chain of ``sg13g2_buf_2`` fanout buffers) and then a long net from
the mux fence to the arbiter's output buffer at the east edge, which
detailed routing left behind a single-drive cell::

  Startpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_arb.u_outbuf.head_data_q[154]_reg
       1    0.17    1.55    1.33   10.15 v _12066_/Y (sg13g2_nand2b_1)
       1    0.06    0.99    1.15   11.30 ^ _12067_/Y (sg13g2_o21ai_1)
                                 -1.27   slack (VIOLATED)

Of the 176 failing endpoints, 122 start at ``u_chan3/llr_valid`` and end
in the output buffer, and most of the others start in ``u_retry``. The
ECO stage repairs slew and load first on the extracted wires (31 slew and
2 fanout violations, 19 cells resized), then setup (57 cells resized) and
hold at the fast corner (56 buffers), and routes the 329 nets of the 137
changed cells again.

The one antenna violation left is on the crossing bus, on the net from a
repair buffer 390 um north of the first stage down to
``u_bmpipe.stage1_q[37]``, with a cumulative ratio of 342 on Metal2
against 200. The three rounds of repair put three diodes beside the flop,
which did not bring the ratio under the limit, because the Metal2 run
itself is too long. A buffer halfway along that net would cut it.

Second ECO round
================

The first round's reroute left three misses that the top's sign-off run
reported: the antenna net above, two pins over the slew limit (2.65 ns
against 2.507 ns at slow, on a 300 um run driven by ``_15919_``, an
``sg13g2_o21ai_1``, which has no larger size), and the root of the clk_reg
tree, ``clkbuf_0_clk_reg``, driving 16 leaf buffers against Liberty's
fanout limit of 8. The tree builder made that root: the clk_reg sinks
span only 520 by 150 um, and it put all 16 clusters under one buffer.

``flow/eco_round.tcl`` runs at the end of the top's ECO stage. It
extracts the first round's routed wires in a session of its own, then,
in a second session:

- splits each ``clkbuf_*`` over the fanout limit. The sinks are cut by
  position into groups of at most eight, and each group after the first
  gets a clone of the buffer on the same input net. Here two buffers of
  eight leaves each, the clone one row below the root;
- cuts each antenna net with an ``sg13g2_buf_8`` four fifths of the way
  from the driver to the pin that collects the charge. Here net8847 is
  cut 79 um north of ``u_bmpipe.stage1_q[37]``;
- puts an ``sg13g2_buf_4`` beside the driver of each net over the slew
  limit. In a trial, repair_design in this session found the two pins
  and changed nothing on their net;
- repairs setup (none failing) and hold at fast (one buffer), and routes
  the 8 nets of the 4 changed cells again.

The round ends with no antenna violation and no router violation. The
final stage's report lists no slew, load or fanout violator. Timing is
unchanged to the picosecond: setup +0.087 ns at slow, hold +0.238 /
+0.030 ns at slow / fast. A trial on a scratch copy of the first
round's database gave the same final database, byte for byte, as the
flow's own run. So did the whole ECO stage (both rounds) rerun from the
routed database with the scripts of commit 2a4f7ec, whose round also has
the antenna passes and the count of hold buffers by name.

A second trial of the round tried to close flat timing's hold miss at
fast on the channel inputs (runs/signoff-final.rst) at the top. It made
the channel inputs' hold budget 0.17 ns earlier for the repair only.
Hold repair then inserted 674 buffers for 262 endpoints, between the
channel ports and the partitions' west pins. The 20 um west margin there
is already full of the ports' front buffers, so the legalizer moved
those buffers up to 292 um, with 5% more wire. The incremental global
route had not ended after ten minutes, and the trial was stopped. That
margin belongs inside the partition, beside its ingress registers. The
flow leaves it out (``eco(input_hold_extra)`` is empty), and the miss
stays in signoff/pending.

On the trial partition of runs/route-chan-eco.rst (branch ``wt-flat``),
the top was routed again. This round then gave its ``bm_wdata_in`` and
``dec_`` inputs 0.12 ns more hold margin. It first cut four antenna nets,
three of them new with that route. Hold repair then inserted 427 buffers
for 155 endpoints, and the incremental global route of their 866 nets
stopped with GRT-0232 (congestion too high). The buffer manager's write
data crosses the east column, the congested strip of review finding 8.
That trial was stopped, and the flow's top keeps an empty
``eco(input_hold_extra)``.

The trial also showed that the top's placement, global route, route and
final stages read the partition's Liberty views without listing them
among their inputs. New views reran the clock tree, whose database came
out the same, and global routing, whose hold repair reads the views, was
then skipped. Since commit f4d9b34 they list them. The databases of this
record were built with the same views as before that change.
