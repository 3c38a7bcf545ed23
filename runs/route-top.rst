===========================
Top route with its ECO stage
===========================

``make gds-top`` took the top from the RTL frozen at commit fd5de4e through
placement, the trunk and tree, global and detailed routing and the ECO
stage to GDS, on the final views of the partition of
runs/route-chan-eco.rst. The flow is that of commit 011e14c with the ECO's
slew and load repair of the commit that adds this record.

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
   * - after the ECO
     - +0.087
     - 0.238 / 0.030
     - 251 hold buffers (0.52% of cell area), no router violation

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
