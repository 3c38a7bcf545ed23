=========================================
Sign-off of both levels after the RTL freeze
=========================================

The whole sign-off ran on the partition of runs/route-chan-eco.rst and
the top of runs/route-top.rst (after its second ECO round, flow of commit
d67b043), from the RTL frozen at commit fd5de4e::

  signoff run signoff/rlt_chan.toml --out build/signoff/rlt_chan -j 6 --record
  signoff run signoff/rlt_top.toml --out build/signoff/rlt_top -j 8 --record

Partition
=========

``SIGNOFF PASS rlt_chan: 28 passed`` in 50 minutes, 48 of them in the
kit's DRC deck with its extra rules. An earlier whole run of the same
database failed only its gate-level simulation, because the bench's files
were replaced while it ran; the check alone then passed all 24 items on
the same netlists, and the run above repeated everything.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup slack, func (ns)
     - 0.056
     - 1.418
     - 2.129
   * - hold slack, func (ns)
     - 0.199
     - 0.159
     - 0.077
   * - hold slack, shift (ns)
     - 0.283
     - 0.159
     - 0.077

Clock latency 2.39 ns, skew 0.124 ns, port-register skew 0.067 ns, clock
slew 41 ps. Power 42.6 mW on the workload, static drop 1.36 mV (0.11%),
no DRC marker, LVS clean, 17,540 cells at synthesis and 27,117 placed.

Top
===

``SIGNOFF PASS rlt_top: 30 passed`` in 30 minutes, on the GDS of the
second ECO round (runs/route-top.rst). The partition's views, netlist and
GDS are those of its own passing run above. The DRC deck took 25
minutes and LVS 25, both running beside the other checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup slack, func (ns)
     - 0.222
     - 1.991
     - 2.827
   * - hold slack, func (ns)
     - 0.293
     - 0.156
     - 0.067
   * - setup slack, shift (ns)
     - 0.344
     - 3.734
     - 5.582
   * - hold slack, shift (ns)
     - 0.301
     - 0.156
     - 0.067

Slack passed on all 39 items, among them every port budget, the ``bm_``
and ``dec_`` port paths and the port-register skew (0.229 ns). That is
the run of review finding 10. Clock latency was 3.53 ns at slow, skew
0.688 ns and clock slew 63 ps. The electrical check passed all 19 items,
with no slew, load or fanout violator; the clk_reg root now drives eight
sinks. The antenna check passed: the net that broke the rule at ratio 342
is now cut by a buffer. Static drop was 0.22% (2.70 mV), on top of the
partition's 0.11%. Power was 203.3 mW on the workload, 170.3 mW of it in
the SRAMs, with each partition counted at its own 42.56 mW.

DRC found no marker and LVS matched, with the partition and the offset
SRAM as black boxes (the partition passed its own decks above). Two parts
of the kit's decks were not run, as the run prints:

- the extra rules, which the configuration leaves out of a design of
  over 10,000 cells, as a release run does;
- the density rules, which judge a layout after metal fill. Neither
  level draws metal fill, so density was checked at neither.

The crossings check passed with the reset entry of the run before. The
mutants check passed (28 of 30, 18 of 20 control) with the survivors of
runs/mutants.rst. The levels check passed against the partition's run.

An earlier whole run, on the GDS of the first ECO round, finished 26
checks and failed three before its decks ended, which stopped it at the
end of a session:

- antenna: net8847, ratio 342.30 on Metal2 against 200;
- electrical: slew on wire3910/A and _15919_/Y, 2.65 ns against 2.507
  ns; the clk_reg root at fanout 16 against 8;
- crossings: no entry for the core reset into the acknowledge
  synchronizer.

The second ECO round (runs/route-top.rst) took the first two away. The
third was the configuration's, and its entry went in before this run.
Before this run, ``--only drc`` and ``--only lvs`` on the first round's
GDS passed in 21 and 18 minutes.

Flat timing
===========

``make flat-timing`` read both final netlists with each level's SPEF, one
corner a session, on the top of the second ECO round:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Fast
   * - worst setup, and through the partitions' pins
     - +0.076
     - +2.854
   * - worst hold, and through the partitions' pins
     - +0.093
     - -0.112

Each partition has a hold miss at fast through its pins, from -0.025 ns
(``u_chan0``) to -0.112 ns (``u_chan2`` and ``u_chan3``). The worst is a
channel input into a partition's input register::

  Startpoint: ch2_rd_data[10] (input port clocked by clk_core)
  Endpoint: u_chan2/u_ingress.e0_data_q[10]_reg
                                    -0.112   slack (VIOLATED)

A query in the same flat session at fast counted the startpoints of
every endpoint that misses hold: all 289 start at input ports, and none
at a register. So every register path across the partitions' pins meets
hold at fast. Grouped by port and endpoint, in a second query:

- the channel inputs into the partitions' ingress registers, worst
  -0.112 ns;
- ``bm_wdata_in`` into ``u_bmpipe``'s first stage, worst -0.049 ns;
- ``dec_synd_weight`` into ``u_llrtab``, worst -0.013 ns.

In the flat netlist the port budgets count from a register of
``u_chan0``'s table copies, behind a clock gate. Its early clock arrival
is 1.339 ns at fast, where the top's own run counts from its registers'
mean of 1.432 ns. The worst path's capture register, at ``u_chan2``'s
west edge, sees its clock at 1.713 ns (late), 0.373 ns after the
reference. The partition alone puts that register 0.127 ns after its
own reference, and passes the path with 0.089 ns.

The miss stands in signoff/pending. Two trials to repair it are in
runs/route-chan-eco.rst and runs/route-top.rst. A 0.22 ns margin on the
partition's channel inputs closed those, but the top's own inputs could
not take theirs. Neither trial is in the flow.
