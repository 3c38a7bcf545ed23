=====================
Power on the workload
=====================

Power is sign-off's own figure: the final netlist with its extracted
parasitics at the typical corner, with the activity of the bench's
workload run (28,696 cycles of clk_core at 8.695 ns, 48, 48, 46 and 46
frames on the four channels). The partition's run is that of ``u_chan0``,
and the top counts each partition with the power of the partition's own
run. The tables are printed by ``make power-report``
(``scripts/power_trace.py``) from the sign-off folders of the released
configurations and a trace of the same workload run on the RTL. Flops,
clock gates and macros carry their unit's name, while logic cells are
flattened, so they stand together in one row. A bank's loads are the
share of cycles in which it takes a new value.

Release 1.0
===========

Sign-off runs of the released configurations (``rlt_chan_eco``,
``rlt_top_eco``) in ``make release`` at commit ce33dee, on the databases
of the whole run of commit 22dd780 (runs/closure.rst). Trace of the RTL of
commit b149353, which is that of the release.

Partition
---------

Groups (sign-off's power check, mW)

===================  =====
figure               mW   
===================  =====
power                43.42
clock_power          16.55
sequential_power     17.55
combinational_power  2.46 
macro_power          6.86 
===================  =====

Units: flops, clock gates and macros by instance name; logic cells are flat

=====================================================  =====  =====  ====
unit                                                   flops  gates  mW  
=====================================================  =====  =====  ====
u_planes                                               205    0      8.01
u_egress                                               1565   0      7.76
u_hist                                                 619    0      3.02
u_binupd                                               488    0      2.50
other cells (logic, repeaters, hold and port buffers)  0      0      2.46
u_mapper                                               551    8      1.45
u_ingress                                              241    0      1.23
u_fdq                                                  107    0      0.46
u_srst                                                 2      0      0.01
=====================================================  =====  =====  ====

Clock tree

=================================  =======  ===========================  =====
part                               buffers  cells                        mW   
=================================  =======  ===========================  =====
delay chain ahead of the own tree  4        4 buf_4                      0.07 
SRAM early taps                    37       37 buf_8                     0.65 
tree leaves                        441      441 buf_16                   10.88
tree upper levels and gated nets   193      193 buf_16                   4.70 
tree balance loads and delays      14       12 buf_16, 1 buf_2, 1 buf_8  0.25 
=================================  =======  ===========================  =====

Register banks (28696 cycles; share of cycles with a new value)

==========================  =====  =====  ======
bank                        flops  mW     loads 
==========================  =====  =====  ======
u_egress.entry_q            1295   6.430  0.0091
u_egress.out_q              256    1.252  0.0176
u_mapper.llr_q              256    1.249  0.0178
u_hist.written_q            256    1.244  0.0009
u_binupd.word_q             64     0.402  0.4282
u_planes.g_plane[0].dout_q  64     0.375  0.3293
u_ingress.e0_data_q         64     0.369  0.4282
u_binupd.writeback0_q       64     0.365  0.3382
u_planes.g_plane[2].dout_q  64     0.354  0.3036
u_planes.g_plane[1].dout_q  64     0.314  0.1555
u_binupd.writeback2_q       64     0.313  0.0625
u_binupd.writeback1_q       64     0.309  0.0830
u_binupd.map0_q             64     0.307  0.0268
u_binupd.map1_q             64     0.302  0.0198
197 smaller banks           1075   3.958        
==========================  =====  =====  ======

SRAM enables (share of cycles high)

==================================  =====  =====  =====  ====
macro                               A_MEN  A_REN  A_WEN  mW  
==================================  =====  =====  =====  ====
u_hist.u_sram.u_macro               0.005  0.004  0.001  0.00
u_planes.g_plane[0].u_sram.u_macro  0.776  0.384  0.393  3.60
u_planes.g_plane[1].u_sram.u_macro  0.527  0.384  0.143  1.63
u_planes.g_plane[2].u_sram.u_macro  0.527  0.384  0.143  1.63
==================================  =====  =====  =====  ====

Wide buses (toggles per bit and cycle; share of cycles with any change)

=====================  ====  ===========  =======
bus                    bits  toggle rate  changes
=====================  ====  ===========  =======
LLR output (llr_data)  256   0.0044       0.0176 
=====================  ====  ===========  =======


Top level
---------

Groups (sign-off's power check, mW)

===================  ======
figure               mW    
===================  ======
power                207.48
clock_power          15.24 
sequential_power     13.00 
combinational_power  5.56  
macro_power          173.69
===================  ======

Units: flops, clock gates and macros by instance name; logic cells are flat

=====================================================  =====  =====  ======
unit                                                   flops  gates  mW    
=====================================================  =====  =====  ======
4 partitions, each with the power of its own run       0      0      173.69
other cells (logic, repeaters, hold and port buffers)  0      0      5.67  
u_retry                                                797    0      3.63  
u_arb                                                  529    0      2.81  
u_bmpipe                                               288    0      2.80  
u_llrtab                                               364    0      1.69  
u_offs                                                 253    0      1.18  
u_regs                                                 276    0      1.02  
u_srst_core                                            2      0      0.01  
u_rst_core                                             2      0      0.01  
u_rst_reg                                              2      0      0.00  
=====================================================  =====  =====  ======

Clock tree

=================================  =======  ========================================================  ====
part                               buffers  cells                                                     mW  
=================================  =======  ========================================================  ====
clock trunk to the partitions      9        7 buf_16, 2 buf_8                                         0.27
delay chain ahead of the own tree  7        7 buf_4                                                   0.07
SRAM early taps                    22       22 buf_8                                                  0.45
tree leaves                        328      328 buf_16                                                8.17
tree upper levels and gated nets   171      171 buf_16                                                5.53
tree balance loads and delays      85       20 buf_16, 20 buf_2, 9 buf_8, 8 inv_2, 26 inv_4, 2 inv_8  0.48
=================================  =======  ========================================================  ====

Register banks (28696 cycles; share of cycles with a new value)

================================  =====  =====  ======
bank                              flops  mW     loads 
================================  =====  =====  ======
u_bmpipe.stage1_q                 144    1.414  1.0000
u_bmpipe.stage2_q                 144    1.386  0.9999
u_arb.u_outbuf.head_data_q        256    1.369  0.1355
u_arb.u_outbuf.tail_q             261    1.221  0.0778
u_offs.rdata_q                    128    0.606  0.0008
u_llrtab.lg_q                     80     0.378  0.0022
u_regs.error_count_q              64     0.318  0.0000
u_offs.wdata_q                    64     0.284  0.0004
u_retry.g_chan[2].u_seq.valley_q  40     0.235  0.0001
u_llrtab.weight_q                 48     0.228  0.0001
u_retry.g_chan[0].u_seq.valley_q  40     0.198  0.0001
u_retry.g_chan[3].u_seq.valley_q  40     0.197  0.0001
u_retry.g_chan[1].u_seq.valley_q  40     0.196  0.0001
u_llrtab.bound_q                  38     0.164  0.0003
202 smaller banks                 1126   4.809        
================================  =====  =====  ======

SRAM enables (share of cycles high)

========================  =====  =====  =====  ====
macro                     A_MEN  A_REN  A_WEN  mW  
========================  =====  =====  =====  ====
u_offs.u_offset0.u_macro  0.001  0.000  0.000  0.00
u_offs.u_offset1.u_macro  0.001  0.000  0.000  0.00
========================  =====  =====  =====  ====

Wide buses (toggles per bit and cycle; share of cycles with any change)

===============================  ====  ===========  =======
bus                              bits  toggle rate  changes
===============================  ====  ===========  =======
LLR bus of u_chan0               256   0.0044       0.0176 
LLR bus of u_chan1               256   0.0024       0.0178 
LLR bus of u_chan2               256   0.0069       0.0503 
LLR bus of u_chan3               256   0.0026       0.0535 
arbiter output (dec_llr_data)    256   0.0545       0.1355 
crossing bus in (bm_wdata_in)    144   0.5000       1.0000 
crossing bus stage 1             144   0.5000       1.0000 
crossing bus out (bm_wdata_out)  144   0.5000       0.9999 
===============================  ====  ===========  =======


Where the power goes
--------------------

In the partition the clock drives almost everything. Each of the 3,780
flops takes about 4.9 uW from its clock pin, whether it loads or not, and
the 441 leaf buffers of the tree are all sg13g2_buf_16 that drive eight
flops each (the kit's fanout limit of 8), about 25 uW apiece. The tree
builder chose the largest buffer for its leaves and its trunk because the
buffer list allowed it, so 16.5 mW goes into the tree and 17.6 mW into
the flops, against 2.5 mW of logic. The four banks on the output path
(egress entries, egress and mapper output, histogram write flags) hold
2,063 flops and take a new value in under 2% of the cycles, so 10.2 mW
of flop power and about 260 leaf buffers are spent on data that stands
still. The valley search, the histogram state and the descriptor queue
hold in more than 99% of the cycles as well. Plane 0 is written in 39%
of the cycles against 14% for planes 1 and 2, and its 3.6 mW is the
largest single macro figure.

The top's own cells take 33.8 mW: 14.9 mW in its tree (328 leaf and 171
upper sg13g2_buf_16), 13.0 mW in flops and 5.7 mW in logic and repeaters.
The crossing bus stages load in every cycle, since the bench drives the
bus with new data in every cycle and the bus has no valid, so they can't
be gated. The arbiter's output buffer loads in 14% and 8% of the cycles,
and the banks of the retry sequencer, the table builder, the offset unit
and the register file in well under 1%. The trunk to the partitions
(0.27 mW) and the delay chain (0.07 mW) are small.

So the changes for release 1.1 are, in order of their share:

- the clock tree's buffers sized to their loads at both levels;
- clock gates on the banks that hold in most cycles, in front of the
  tree, so that the leaves below a closed gate stand still too;
- memory enables only on the accesses that the function needs;
- data held still on the wide buses where it is not valid.

The partition must lose 8.7 mW and the top 41.5 mW. Four partitions at
34.7 mW and the top's own cells at 33.8 mW would still give 172.6 mW, so
the top's own cells must lose at least 6.6 mW of their own.


Release 1.1
===========

Sign-off runs of ``rlt_chan_eco`` and ``rlt_top_eco`` in the repeat of
release 1.1's release run, commit a20e543 (runs/release-1.1.rst), with
the trace of the RTL of that commit (``make power-report
POWER=build/power11`` in that run's clone). The partition's tables equal
those of the second run of release 1.1.

The release run of commit 9f0a22b (same design, with the bench's new run
list) gave the same partition figures, and 76.40 mW at rlt_top_eco, of
which the top's own cells 16.47 mW (clock 6.60, sequential 4.40,
combinational 5.47), 74.05 mW at rlt_top: its top layout differs in a
few cells (runs/release-1.1.rst, How it compares with the record). The
tables below stay those of the run of a20e543; ``make power-report`` was
not run on the build of 9f0a22b.

Partition
---------

Groups (sign-off's power check, mW)

===================  =====
figure               mW   
===================  =====
power                14.98
clock_power          4.69 
sequential_power     3.00 
combinational_power  2.56 
macro_power          4.73 
===================  =====

Units: flops, clock gates and macros by instance name; logic cells are flat

=====================================================  =====  =====  ====
unit                                                   flops  gates  mW  
=====================================================  =====  =====  ====
u_planes                                               208    3      5.22
other cells (logic, repeaters, hold and port buffers)  0      0      2.55
u_ingress                                              256    2      1.06
u_binupd                                               488    5      0.78
u_hist                                                 595    9      0.46
u_egress                                               1565   6      0.19
u_mapper                                               551    11     0.08
u_fdq                                                  106    5      0.05
u_srst                                                 2      0      0.01
=====================================================  =====  =====  ====

Clock tree

=================================  =======  ============================================================  ====
part                               buffers  cells                                                         mW  
=================================  =======  ============================================================  ====
delay chain ahead of the own tree  4        4 buf_4                                                       0.07
SRAM early taps                    123      123 buf_8                                                     1.93
tree leaves                        475      475 buf_4                                                     0.73
tree upper levels and gated nets   667      667 buf_8                                                     1.29
tree balance loads and delays      387      5 buf_16, 148 buf_2, 23 buf_4, 103 buf_8, 81 inv_2, 27 inv_4  0.56
=================================  =======  ============================================================  ====

Register banks (28696 cycles; share of cycles with a new value)

=============================  =====  =====  ======
bank                           flops  mW     loads 
=============================  =====  =====  ======
u_binupd.word_q                64     0.260  0.4282
u_ingress.e0_data_q            64     0.244  0.4282
u_planes.g_plane[0].dout_q     64     0.238  0.3293
u_binupd.writeback0_q          64     0.228  0.3382
u_planes.g_plane[2].dout_q     64     0.067  0.0626
u_planes.g_plane[1].dout_q     64     0.067  0.0830
u_binupd.writeback1_q          64     0.066  0.0830
u_binupd.writeback2_q          64     0.063  0.0625
u_planes.g_plane[1].addr_q     8      0.047  0.8566
u_egress.out_q                 256    0.045  0.0089
u_egress.g_entry[0].entry_q    259    0.043  0.0091
u_mapper.llr_q                 256    0.043  0.0178
u_binupd.group_q               32     0.043  0.0440
u_binupd.flips_q               7      0.040  0.0421
u_ingress.next_idx_q           8      0.040  0.4282
u_hist.addr_q                  8      0.039  0.0063
u_hist.pending_addr_q          8      0.039  0.0033
u_hist.read_addr_q             8      0.039  0.0063
u_ingress.c1_idx_q             8      0.037  0.4282
u_ingress.c2_idx_q             8      0.037  0.4282
u_hist.count_low_q             8      0.035  0.0241
u_hist.count_high_q            7      0.034  0.0000
u_hist.write_addr_q            8      0.032  0.0009
u_hist.u_valley.issue_shift_q  5      0.025  0.0011
u_hist.u_valley.in_shift_q     5      0.024  0.0011
u_hist.u_valley.res_valley_q   5      0.022  0.0000
u_ingress.credit_q             4      0.020  0.0067
u_binupd.map0_q                64     0.020  0.0268
u_egress.fill_q                4      0.020  0.0000
u_fdq.lost_q                   4      0.019  0.0000
u_hist.u_valley.stage_valid_q  4      0.019  0.0003
u_ingress.c4_shift_q           5      0.019  0.0016
u_ingress.c3_shift_q           5      0.019  0.0016
u_ingress.c2_shift_q           5      0.019  0.0016
u_ingress.c1_shift_q           5      0.019  0.0016
u_ingress.prev_shift_q         5      0.019  0.0016
u_binupd.map2_q                64     0.017  0.0268
u_ingress.ready_pin_q          1      0.016  0.9993
u_binupd.map1_q                64     0.015  0.0198
u_ingress.c3_tag_q             4      0.015  0.0016
186 smaller banks              2117   0.846        
=============================  =====  =====  ======

SRAM enables (share of cycles high)

==================================  =====  =====  =====  ====
macro                               A_MEN  A_REN  A_WEN  mW  
==================================  =====  =====  =====  ====
u_hist.u_sram.u_macro               0.005  0.004  0.001  0.00
u_planes.g_plane[0].u_sram.u_macro  0.776  0.384  0.393  3.60
u_planes.g_plane[1].u_sram.u_macro  0.287  0.144  0.143  0.57
u_planes.g_plane[2].u_sram.u_macro  0.287  0.144  0.143  0.56
==================================  =====  =====  =====  ====

Wide buses (toggles per bit and cycle; share of cycles with any change)

=====================  ====  ===========  =======
bus                    bits  toggle rate  changes
=====================  ====  ===========  =======
LLR output (llr_data)  256   0.0044       0.0089 
=====================  ====  ===========  =======

The partition takes 14.98 mW against 43.42 mW, 65% less, and its goal
is at most 34.7 mW. The flops take 3.0 mW against 17.6 mW and the tree
4.7 mW against 16.6 mW. The banks that load most are those of the
sweep's lane pipeline (the word, plane 0's read data and the write-back,
loaded in 33 to 43% of the cycles), and ungated control state of at most
eight flops each. Plane 0 keeps its 3.6 mW, since a sweep reads and
writes it on every word; planes 1 and 2 are enabled in 29% of the cycles
against 53% before. The largest part of the tree is now the 123 tap
buffers that hang the SRAM clock pins and the 41 gates on the tree at
their lead (1.93 mW), ahead of its 475 leaves (0.73 mW).

Top level
---------

Groups (sign-off's power check, mW)

===================  =====
figure               mW   
===================  =====
power                76.41
clock_power          6.62 
sequential_power     4.40 
combinational_power  5.46 
macro_power          59.93
===================  =====

Units: flops, clock gates and macros by instance name; logic cells are flat

=====================================================  =====  =====  =====
unit                                                   flops  gates  mW   
=====================================================  =====  =====  =====
4 partitions, each with the power of its own run       0      0      59.93
other cells (logic, repeaters, hold and port buffers)  0      0      5.51 
u_bmpipe                                               288    0      2.68 
u_retry                                                797    21     0.58 
u_arb                                                  531    2      0.48 
u_regs                                                 276    8      0.28 
u_llrtab                                               362    7      0.27 
u_offs                                                 253    4      0.23 
u_srst_core                                            2      0      0.01 
u_rst_core                                             2      0      0.01 
u_rst_reg                                              2      0      0.00 
=====================================================  =====  =====  =====

Clock tree

=================================  =======  ==========================================================  ====
part                               buffers  cells                                                       mW  
=================================  =======  ==========================================================  ====
clock trunk to the partitions      9        7 buf_16, 2 buf_8                                           0.27
delay chain ahead of the own tree  5        5 buf_4                                                     0.04
SRAM early taps                    139      139 buf_8                                                   2.46
tree leaves                        171      171 buf_4                                                   1.24
tree upper levels and gated nets   493      493 buf_8                                                   1.71
tree balance loads and delays      142      9 buf_16, 41 buf_2, 13 buf_4, 44 buf_8, 12 inv_2, 23 inv_4  0.72
=================================  =======  ==========================================================  ====

Register banks (28696 cycles; share of cycles with a new value)

=====================================  =====  =====  ======
bank                                   flops  mW     loads 
=====================================  =====  =====  ======
u_bmpipe.stage1_q                      144    1.389  1.0000
u_bmpipe.stage2_q                      144    1.290  0.9999
u_arb.u_outbuf.head_data_q             256    0.189  0.0714
u_arb.u_outbuf.tail_q                  261    0.183  0.0778
u_offs.addr_q                          18     0.087  0.0010
u_llrtab.state                         14     0.069  0.0795
u_regs.irq_en_q                        12     0.059  0.0000
u_regs.status_q                        12     0.058  0.0011
u_offs.lane_q                          9      0.044  0.0069
u_retry.g_chan[0].u_seq.outstanding_q  6      0.027  0.0033
u_retry.g_chan[3].u_seq.outstanding_q  6      0.027  0.0031
u_retry.g_chan[1].u_seq.outstanding_q  6      0.027  0.0033
u_retry.g_chan[2].u_seq.outstanding_q  6      0.027  0.0031
u_llrtab.lg_q                          80     0.026  0.0022
u_retry.g_chan[0].u_seq.index_q        6      0.024  0.0017
u_retry.g_chan[1].u_seq.index_q        6      0.024  0.0017
u_retry.g_chan[2].u_seq.index_q        6      0.024  0.0017
u_retry.g_chan[3].u_seq.index_q        6      0.024  0.0017
u_regs.core_state                      5      0.023  0.0551
u_llrtab.hst_req_q                     4      0.020  0.0268
u_llrtab.tab_valid_q                   4      0.020  0.0008
u_regs.sweep_step_q                    4      0.020  0.0000
u_regs.cmd_write_q                     4      0.020  0.0011
u_regs.frame_error_q                   4      0.020  0.0000
u_llrtab.weight_q                      48     0.017  0.0001
u_arb.pointer_q                        4      0.017  0.0138
u_retry.g_chan[3].u_seq.valley_q       40     0.016  0.0001
u_retry.g_chan[2].u_seq.tag_q          4      0.015  0.0016
u_retry.g_chan[3].u_seq.tag_q          4      0.015  0.0016
u_retry.g_chan[0].u_seq.tag_q          4      0.015  0.0016
u_retry.g_chan[0].u_seq.state          4      0.015  0.0076
u_retry.g_chan[2].u_seq.state          4      0.015  0.0073
u_retry.g_chan[1].u_seq.state          4      0.015  0.0076
u_retry.g_chan[1].u_seq.tag_q          4      0.015  0.0016
u_retry.g_chan[3].u_seq.state          4      0.015  0.0073
u_offs.from_retry_q                    3      0.015  0.0028
u_offs.read_valid_q                    3      0.015  0.0038
u_offs.chan_q                          3      0.015  0.0036
u_offs.macro_q                         3      0.015  0.0024
u_llrtab.fin_plus_one_q                21     0.013  0.0076
178 smaller banks                      1333   0.440        
=====================================  =====  =====  ======

SRAM enables (share of cycles high)

========================  =====  =====  =====  ====
macro                     A_MEN  A_REN  A_WEN  mW  
========================  =====  =====  =====  ====
u_offs.u_offset0.u_macro  0.001  0.000  0.000  0.00
u_offs.u_offset1.u_macro  0.001  0.000  0.000  0.00
========================  =====  =====  =====  ====

Wide buses (toggles per bit and cycle; share of cycles with any change)

===============================  ====  ===========  =======
bus                              bits  toggle rate  changes
===============================  ====  ===========  =======
LLR bus of u_chan0               256   0.0044       0.0089 
LLR bus of u_chan1               256   0.0024       0.0089 
LLR bus of u_chan2               256   0.0069       0.0268 
LLR bus of u_chan3               256   0.0026       0.0268 
arbiter output (dec_llr_data)    256   0.0200       0.0714 
crossing bus in (bm_wdata_in)    144   0.5000       1.0000 
crossing bus stage 1             144   0.5000       1.0000 
crossing bus out (bm_wdata_out)  144   0.5000       0.9999 
===============================  ====  ===========  =======

The block takes 76.41 mW against 207.48 mW, 63% less, and its goal is
at most 166.0 mW; the top's own cells take 16.48 mW against 33.8 mW. The
crossing bus stages (``u_bmpipe``, 2.68 mW) still load in every cycle,
since the bench drives the bus with new data in every cycle and the bus
has no valid. The arbiter's output buffer loads in 7 to 8% of the cycles
and now holds its data in between: the arbiter output's toggle rate
falls from 0.0545 to 0.0200, and its head register from 1.37 to 0.19 mW.
Every other bank of the top loads in under 8% of the cycles. The SRAM taps (139 buffers, 2.46 mW) are the largest
part of the top's tree, as in the partition.

The first whole run of release 1.1 (runs/release-1.1-first.rst) gave
14.90 mW for ``rlt_chan_eco`` on a partition 7.56 um taller than the
fixed outline.


Release 1.2
===========

Sign-off runs of ``rlt_chan_eco`` and ``rlt_top_eco`` in release 1.2's
release run, commit 40e5910 (runs/release-1.2.rst), with the trace of the
RTL of that commit (``make power-report POWER=build/power12`` in that
run's clone). Release 1.2 is not signed off: rlt_top_eco failed setup in
that run, and these are the figures of the databases that it signed.
Against release 1.1 the clock takes 0.46 mW more in the partition and
3.60 mW more in the top's own cells, for the spans of the balanced
branches (60 plain leaves and the gates at the top).

Partition
---------

Groups (sign-off's power check, mW)

===================  =====
figure               mW   
===================  =====
power                15.45
clock_power          5.15 
sequential_power     3.02 
combinational_power  2.54 
macro_power          4.73 
===================  =====

Units: flops, clock gates and macros by instance name; logic cells are flat

=====================================================  =====  =====  ====
unit                                                   flops  gates  mW  
=====================================================  =====  =====  ====
u_planes                                               208    3      5.23
other cells (logic, repeaters, hold and port buffers)  0      0      2.53
u_ingress                                              256    2      1.07
u_binupd                                               488    5      0.77
u_hist                                                 595    9      0.46
u_egress                                               1565   6      0.19
u_mapper                                               551    11     0.08
u_fdq                                                  106    5      0.05
u_srst                                                 2      0      0.01
=====================================================  =====  =====  ====

Clock tree

=================================  =======  ============================================================  ====
part                               buffers  cells                                                         mW  
=================================  =======  ============================================================  ====
delay chain ahead of the own tree  4        4 buf_4                                                       0.08
SRAM early taps                    149      149 buf_8                                                     2.39
tree leaves                        474      474 buf_4                                                     0.73
tree upper levels and gated nets   667      667 buf_8                                                     1.26
tree balance loads and delays      387      5 buf_16, 148 buf_2, 23 buf_4, 103 buf_8, 81 inv_2, 27 inv_4  0.60
=================================  =======  ============================================================  ====

Register banks (28696 cycles; share of cycles with a new value)

=============================  =====  =====  ======
bank                           flops  mW     loads 
=============================  =====  =====  ======
u_binupd.word_q                64     0.268  0.4282
u_ingress.e0_data_q            64     0.247  0.4282
u_planes.g_plane[0].dout_q     64     0.236  0.3293
u_binupd.writeback0_q          64     0.227  0.3382
u_planes.g_plane[2].dout_q     64     0.068  0.0626
u_planes.g_plane[1].dout_q     64     0.067  0.0830
u_binupd.writeback1_q          64     0.065  0.0830
u_binupd.writeback2_q          64     0.064  0.0625
u_planes.g_plane[1].addr_q     8      0.047  0.8566
u_mapper.llr_q                 256    0.046  0.0178
u_egress.out_q                 256    0.046  0.0089
u_egress.g_entry[0].entry_q    259    0.045  0.0091
u_ingress.next_idx_q           8      0.043  0.4282
u_binupd.flips_q               7      0.040  0.0421
u_hist.addr_q                  8      0.040  0.0063
u_binupd.group_q               32     0.039  0.0440
u_hist.read_addr_q             8      0.039  0.0063
u_hist.pending_addr_q          8      0.039  0.0033
u_ingress.c1_idx_q             8      0.037  0.4282
u_ingress.c2_idx_q             8      0.036  0.4282
u_hist.count_low_q             8      0.035  0.0241
u_hist.count_high_q            7      0.034  0.0000
u_hist.write_addr_q            8      0.032  0.0009
u_hist.u_valley.issue_shift_q  5      0.025  0.0011
u_hist.u_valley.in_shift_q     5      0.024  0.0011
u_hist.u_valley.res_valley_q   5      0.022  0.0000
u_egress.fill_q                4      0.020  0.0000
u_ingress.credit_q             4      0.020  0.0067
u_fdq.lost_q                   4      0.019  0.0000
u_hist.u_valley.stage_valid_q  4      0.019  0.0003
u_ingress.c4_shift_q           5      0.019  0.0016
u_ingress.c3_shift_q           5      0.019  0.0016
u_ingress.c2_shift_q           5      0.019  0.0016
u_ingress.c1_shift_q           5      0.019  0.0016
u_ingress.prev_shift_q         5      0.019  0.0016
u_ingress.ready_pin_q          1      0.017  0.9993
u_binupd.map2_q                64     0.017  0.0268
u_binupd.map0_q                64     0.017  0.0268
u_ingress.c3_tag_q             4      0.015  0.0016
u_ingress.c2_tag_q             4      0.015  0.0016
186 smaller banks              2177   0.854        
=============================  =====  =====  ======

SRAM enables (share of cycles high)

==================================  =====  =====  =====  ====
macro                               A_MEN  A_REN  A_WEN  mW  
==================================  =====  =====  =====  ====
u_hist.u_sram.u_macro               0.005  0.004  0.001  0.00
u_planes.g_plane[0].u_sram.u_macro  0.776  0.384  0.393  3.60
u_planes.g_plane[1].u_sram.u_macro  0.287  0.144  0.143  0.57
u_planes.g_plane[2].u_sram.u_macro  0.287  0.144  0.143  0.56
==================================  =====  =====  =====  ====

Wide buses (toggles per bit and cycle; share of cycles with any change)

=====================  ====  ===========  =======
bus                    bits  toggle rate  changes
=====================  ====  ===========  =======
LLR output (llr_data)  256   0.0044       0.0089 
=====================  ====  ===========  =======


Top
---

Groups (sign-off's power check, mW)

===================  =====
figure               mW   
===================  =====
power                81.97
clock_power          10.20
sequential_power     4.39 
combinational_power  5.58 
macro_power          61.80
===================  =====

Units: flops, clock gates and macros by instance name; logic cells are flat

=====================================================  =====  =====  =====
unit                                                   flops  gates  mW   
=====================================================  =====  =====  =====
4 partitions, each with the power of its own run       0      0      61.80
other cells (logic, repeaters, hold and port buffers)  0      0      5.59 
u_bmpipe                                               288    0      2.73 
u_retry                                                797    21     0.55 
u_arb                                                  531    2      0.48 
u_regs                                                 276    8      0.27 
u_llrtab                                               362    7      0.24 
u_offs                                                 253    4      0.23 
u_srst_core                                            2      0      0.01 
u_rst_core                                             2      0      0.01 
u_rst_reg                                              2      0      0.00 
=====================================================  =====  =====  =====

Clock tree

=================================  =======  ==========================================================  ====
part                               buffers  cells                                                       mW  
=================================  =======  ==========================================================  ====
clock trunk to the partitions      9        7 buf_16, 2 buf_8                                           0.27
delay chain ahead of the own tree  7        7 buf_4                                                     0.05
SRAM early taps                    359      359 buf_8                                                   6.29
tree leaves                        173      173 buf_4                                                   1.26
tree upper levels and gated nets   480      480 buf_8                                                   1.43
tree balance loads and delays      141      9 buf_16, 40 buf_2, 13 buf_4, 44 buf_8, 12 inv_2, 23 inv_4  0.75
=================================  =======  ==========================================================  ====

Register banks (28696 cycles; share of cycles with a new value)

=====================================  =====  =====  ======
bank                                   flops  mW     loads 
=====================================  =====  =====  ======
u_bmpipe.stage1_q                      144    1.419  1.0000
u_bmpipe.stage2_q                      144    1.315  0.9999
u_arb.u_outbuf.head_data_q             256    0.188  0.0714
u_arb.u_outbuf.tail_q                  261    0.183  0.0778
u_offs.addr_q                          18     0.087  0.0010
u_llrtab.state                         14     0.079  0.0795
u_regs.irq_en_q                        12     0.059  0.0000
u_regs.status_q                        12     0.058  0.0011
u_offs.lane_q                          9      0.044  0.0069
u_retry.g_chan[0].u_seq.outstanding_q  6      0.029  0.0033
u_retry.g_chan[3].u_seq.outstanding_q  6      0.028  0.0031
u_retry.g_chan[1].u_seq.outstanding_q  6      0.027  0.0033
u_retry.g_chan[2].u_seq.outstanding_q  6      0.027  0.0031
u_retry.g_chan[1].u_seq.index_q        6      0.024  0.0017
u_retry.g_chan[0].u_seq.index_q        6      0.024  0.0017
u_retry.g_chan[2].u_seq.index_q        6      0.024  0.0017
u_retry.g_chan[3].u_seq.index_q        6      0.024  0.0017
u_regs.core_state                      5      0.023  0.0551
u_llrtab.hst_req_q                     4      0.020  0.0268
u_llrtab.tab_valid_q                   4      0.020  0.0008
u_regs.sweep_step_q                    4      0.020  0.0000
u_regs.cmd_write_q                     4      0.020  0.0011
u_regs.frame_error_q                   4      0.020  0.0000
u_arb.pointer_q                        4      0.017  0.0138
u_retry.g_chan[0].u_seq.tag_q          4      0.016  0.0016
u_retry.g_chan[2].u_seq.tag_q          4      0.015  0.0016
u_retry.g_chan[0].u_seq.state          4      0.015  0.0076
u_retry.g_chan[3].u_seq.tag_q          4      0.015  0.0016
u_retry.g_chan[2].u_seq.state          4      0.015  0.0073
u_retry.g_chan[1].u_seq.state          4      0.015  0.0076
u_retry.g_chan[1].u_seq.tag_q          4      0.015  0.0016
u_retry.g_chan[3].u_seq.state          4      0.015  0.0073
u_offs.read_valid_q                    3      0.015  0.0038
u_offs.from_retry_q                    3      0.015  0.0028
u_offs.chan_q                          3      0.015  0.0036
u_offs.macro_q                         3      0.014  0.0024
u_llrtab.fin_plus_one_q                21     0.013  0.0076
u_llrtab.acc_q                         21     0.013  0.0076
u_llrtab.count_q                       16     0.011  0.0074
u_offs.enable_q                        2      0.010  0.0024
178 smaller banks                      1462   0.376        
=====================================  =====  =====  ======

SRAM enables (share of cycles high)

========================  =====  =====  =====  ====
macro                     A_MEN  A_REN  A_WEN  mW  
========================  =====  =====  =====  ====
u_offs.u_offset0.u_macro  0.001  0.000  0.000  0.00
u_offs.u_offset1.u_macro  0.001  0.000  0.000  0.00
========================  =====  =====  =====  ====

Wide buses (toggles per bit and cycle; share of cycles with any change)

===============================  ====  ===========  =======
bus                              bits  toggle rate  changes
===============================  ====  ===========  =======
LLR bus of u_chan0               256   0.0044       0.0089 
LLR bus of u_chan1               256   0.0024       0.0089 
LLR bus of u_chan2               256   0.0069       0.0268 
LLR bus of u_chan3               256   0.0026       0.0268 
arbiter output (dec_llr_data)    256   0.0200       0.0714 
crossing bus in (bm_wdata_in)    144   0.5000       1.0000 
crossing bus stage 1             144   0.5000       1.0000 
crossing bus out (bm_wdata_out)  144   0.5000       0.9999 
===============================  ====  ===========  =======

