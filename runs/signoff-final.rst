=========================================
Sign-off of both levels after the RTL freeze
=========================================

The whole sign-off ran on the partition of runs/route-chan-eco.rst and
the top of runs/route-top.rst, from the RTL frozen at commit fd5de4e::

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

The top's run finished 26 of its checks. Its DRC and LVS decks, and the
levels check that follows them, were still running when the run was
stopped after about 1 hour 50 minutes, so it reached no verdict. The DRC
deck ran without the kit's extra rules, as a release run does above
10,000 cells, and had spent 50 minutes reading the 185 MB layout, partly
because the partitions' GDS brings 13 million text shapes, before it
began its rule checks.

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
     - 0.066
   * - setup slack, shift (ns)
     - 0.352
     - 3.739
     - 5.584
   * - hold slack, shift (ns)
     - 0.301
     - 0.156
     - 0.066

Slack passed on all 39 items, with every port budget, the ``bm_`` and
``dec_`` port paths and the port-register skew among them, which is the
run of review finding 10. Static drop was 0.13% on VDD and 0.22% on VSS,
on top of the partition's 0.11%. Structure, equivalence, placement, grid,
routing, power, IR, macros, clocks, the SDC checks, bench, coverage,
mutants and gate-level simulation passed. Three checks failed::

  fail nets: 1 nets break an antenna rule: net8847 on Metal2 at
  u_bmpipe.stage1_q[37]_reg/D (ratio 342.30, at most 200.00)
  fail slew/func/slow_1p08V_125C: 2 pins over; worst wire3910/A 2.65 ns
  (at most 2.507), _15919_/Y 2.648 ns (at most 2.507)
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_reg/X
  16 (at most 8)
  fail unlisted/func: 2 crossings with no [[crossing]] entry:
  u_rst_core.stage2_q_reg (clk_core) to u_regs.u_ack_sync.stage2_q_reg
  (clk_reg)

The antenna net is a repair buffer's single Metal2 run of 390 um into the
crossing bus's first stage (runs/route-top.rst). The two slew misses came
with the ECO's reroute, and the clk_reg tree's root drives 16 leaf
buffers, as the tree builder made it for 90 registers. Each needs another
pass of the top's route or tree, and each stands in signoff/pending.

The crossing is the core reset clearing the register port's acknowledge
synchronizer. The synchronizer's input, the core's acknowledge, is held
low by the core's synchronous reset for two more clk_core edges after the
clear is released, so the release changes no flop. The entry now stands
in signoff/rlt_top.toml, and ``signoff run --only crossings`` passes with
it; the whole run was not repeated.

Flat timing
===========

``make flat-timing`` read both final netlists with each level's SPEF, one
corner a session:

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
     - -0.116

Each partition has a hold miss at fast through its pins, from -0.025 ns
(``u_chan0``) to -0.116 ns (``u_chan2``). The worst is a channel input into
a partition's input register::

  Startpoint: ch2_rd_data[60] (input port clocked by clk_core)
  Endpoint: u_chan2/u_ingress.e0_data_q[60]_reg
                                    -0.116   slack (VIOLATED)

In the flat netlist the port budgets count from a register of
``u_chan0``'s table copies, clocked at 1.340 ns at fast, where the top's
own run counts from its registers' mean of 1.432 ns. Against that
reference about -0.02 ns would remain. The ingress registers sit at the
partition's west edge, 2.4 mm from its clock pin, and are clocked about
0.27 ns after the partition's mean, which the partition's timing view does
not carry to the top. A query on the same flat session at fast counted
the startpoints of every endpoint that misses hold: all 290 start at
input ports, and no path from a register misses, so every register path
across the partitions' pins meets hold at fast. The miss stands in
signoff/pending.
