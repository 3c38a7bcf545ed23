=====================================
Hand-off views of the released design
=====================================

Release 1.1
===========

The hand-off of release 1.1 was written, read back and given its bad
cases from the ECO folders of release 1.1's release run, ``make
signoff`` of commit 9f0a22b (runs/release-1.1.rst, The release run of
9f0a22b; final.odb SHA-256 3f1389f4b9235828... for rlt_chan_eco and
b5d14548d2ed6207... for rlt_top_eco), with ``make handoff``, ``make
handoff-check`` and ``make handoff-cases`` in that run's clone. Every
view was written, each SPEF extracted at its own corner with the
update's rules. ``make handoff-check`` read each view back in a fresh
session: 77 items PASS, none FAIL, and the hand-off netlist, SPEF and
SDC give the same worst slack as the source SDC on the final database
within 1 ps:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), hand-off views
     - rlt_chan
     - rlt_top
   * - func, setup at slow / hold at fast
     - +0.022 / +0.032
     - +0.049 / +0.010
   * - shift, setup at slow / hold at fast
     - +23.358 / +0.032
     - +0.825 / +0.010
   * - sign-off, setup at slow / hold at fast (func)
     - +0.027 / +0.032
     - +0.049 / +0.010

``make handoff-cases`` failed each of its 3 bad cases with its expected
message. The Liberty views' delay tables fall from slow to typical to
fast (partition means 4.070, 2.504 and 1.634 ns; top 4.981, 3.083 and
2.027 ns), each written in a session of its own. The partition's figures
equal those of the earlier hand-off of release 1.1 (commit a20e543's
run); the top's differ with its layout (runs/release-1.1.rst, How it
compares with the record).

Release 1.0: released views
===========================

The hand-off was written, read back and given its bad cases on commit
316b986, from the ECO folders of the whole run of commit 22dd780
(runs/closure.rst; final.odb SHA-256 5cd32b96580a3c9e... for rlt_chan_eco
and 79261933a65c10c1... for rlt_top_eco), in a clean build folder::

  make handoff HANDOFF_CHAN=<clone>/build/chan_eco HANDOFF_TOP=<clone>/build/top_eco
  make handoff-check HANDOFF_CHAN=... HANDOFF_TOP=...
  make handoff-cases HANDOFF_CHAN=... HANDOFF_TOP=...

Every view was written: GDS, LEF, Liberty at slow, typical and fast,
the final netlist, SPEF at each corner with the update's extraction, SDC
by mode with the source SDC beside it, and the pin orders of every edge
that holds pins (rlt_chan west and east; rlt_top west, east, north and
south). The typical SPEF is now the final stage's extraction itself,
copied; the slow and fast files are the same extraction at ``*C_UNIT``
1.12 and 0.88.

``make handoff-check`` read each view back in a fresh OpenROAD or
OpenSTA session: 77 items PASS, none FAIL. The hand-off netlist, SPEF and
SDC give the same worst slack as the source SDC on the final database,
and the same as sign-off on the update's extraction within 1 ps:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), hand-off views
     - rlt_chan
     - rlt_top
   * - func, setup at slow / hold at fast
     - +0.058 / +0.050
     - +0.058 / +0.049
   * - shift, setup at slow / hold at fast
     - +23.052 / +0.050
     - +0.163 / +0.049
   * - sign-off, setup at slow / hold at fast (func)
     - +0.057 / +0.051
     - +0.058 / +0.052

The partition's setup miss of 23 ps on the hand-off views of the frozen
database (below) is gone on the released views: the hand-off and
sign-off now agree. ``make handoff-cases`` failed each of its 3 bad cases
with its expected message. The port budgets count from
``u_arb.u_outbuf.tail_q[162]_reg/CLK`` (clk_core) and
``u_regs.held_wdata_q[13]_reg/CLK`` (clk_reg) at the top and from
``u_mapper.llr_q[125]_reg/CLK`` in the partition; the mean clock arrival
and each level's insertion delay are in the integration notes (Clocks).

Frozen databases (earlier run)
==============================

The hand-off was written and read back on commit 14f5cda, from the frozen
final databases of both levels (read-only copies, final.odb SHA-256
a8b9c272cffe1c71... for rlt_chan and e3f9f1b3bbe9b1c0... for rlt_top), in a
clean build folder::

  make handoff HANDOFF_CHAN=/var/cache/rlt_prev/chan HANDOFF_TOP=/var/cache/rlt_prev/top
  make handoff-check HANDOFF_CHAN=/var/cache/rlt_prev/chan HANDOFF_TOP=/var/cache/rlt_prev/top
  make handoff-cases HANDOFF_CHAN=/var/cache/rlt_prev/chan HANDOFF_TOP=/var/cache/rlt_prev/top

The three took 5.5, 1.3 and 0.8 minutes. The release will be written the
same way from the ECO stage's folders, which are the defaults of
``HANDOFF_CHAN`` and ``HANDOFF_TOP``. Those folders did not exist yet, so
nothing of this record is of the released design.

Files written
-------------

.. list-table::
   :header-rows: 1

   * - Files in build/handoff
     - rlt_chan
     - rlt_top
   * - GDS, netlist, slow and fast SPEF
     - copies of final.gds, final.v, 6_final_slow.spef, 6_final_fast.spef
     - copies, as for rlt_chan
   * - typical SPEF
     - written from the slow and fast files by a script since removed
     - written from the slow and fast files by a script since removed
   * - LEF
     - copy of the partition's abstract
     - write_abstract_lef in a session of its own
   * - Liberty, slow, typical and fast
     - copies of the partition's views
     - write_timing_model, one session a corner
   * - SDC, func and shift
     - port budgets resolved (below), source SDC copied beside them
       (``*.source.sdc``)
     - as for rlt_chan
   * - pin orders
     - west and east edges
     - west, east, north and south edges

The copies are byte for byte those of the source folders. Neither folder
holds a typical SPEF, so it is written from the slow and fast files, which
differ in their ``*C_UNIT`` line alone (1.12 and 0.88 PF). The typical file
has ``*C_UNIT 1.0 PF``. For the partition it equals the typical file of
its own view stage but for the date and the two comment lines on top.

The hand-off SDC is written by ``write_sdc`` after the source SDC is read
on the final database, with all three corners' parasitics read first, so
that the sign-off's SDC helper measures the mean clock arrival on the
extracted tree. Every port delay then names its reference register::

  # generated by scripts/handoff_sdc.tcl from constraints/rlt_top.func.sdc, ...
  #   u_bmpipe.stage1_q[127]_reg/CLK (clk_core)
  #   u_regs.held_addr_q[5]_reg/CLK (clk_reg)
  set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_bmpipe.stage1_q[127]_reg/CLK}] [get_ports {ch0_rd_data[0]}]

The partition's budgets count from ``u_egress.entry_q[2][253]_reg/CLK`` in
both modes.

Read-back
---------

Each view was read in a fresh session, OpenROAD for the LEF, OpenSTA for
the Liberty and for the netlist with SPEF and SDC, and KLayout's Python
module for the GDS. All 76 items passed. In the timing session ``source``
is refused while the SDC is read, so that neither the sign-off's helper
nor any other file can be pulled in.

.. list-table::
   :header-rows: 1

   * - View
     - Read-back
     - rlt_chan
     - rlt_top
   * - LEF
     - one macro of class BLOCK, signal pins equal to the netlist's ports,
       VDD and VSS
     - 489 pins, 2,423.52 x 544.32 um
     - 1,113 pins, 3,322.56 x 2,559.06 um
   * - Liberty, three corners
     - library and cell name, pins equal to the ports, the corner's
       operating point, delays falling from slow to fast
     - mean table delay 3.472, 2.194, 1.485 ns
     - 4.565, 2.880, 1.956 ns
   * - GDS
     - one top cell of the design's name, a pin label for every port,
       outline equal to the LEF
     - pass
     - pass
   * - netlist, SPEF, SDC
     - link, three SPEF without a warning, SDC without a warning,
       reference pin on every port delay, worst slack equal to the
       source SDC's on the database, report_checks at each corner
     - 972 and 976 port delays
     - 2,214 and 2,218 port delays
   * - pin orders
     - edge named, positions ascending, every port once
     - 105 west, 384 east
     - 420 west, 280 east, 144 north, 269 south

Worst slack of the hand-off netlist, SPEF and SDC (ns), equal to the
source SDC on the database to the picosecond:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - rlt_chan, func
     - -0.023
     - 1.355
     - 2.076
     - 0.162
     - 0.115
     - 0.042
   * - rlt_chan, shift
     - 23.375
     - 25.888
     - 27.298
     - 0.225
     - 0.115
     - 0.042
   * - rlt_top, func
     - 0.087
     - 1.910
     - 2.759
     - 0.242
     - 0.123
     - 0.041
   * - rlt_top, shift
     - 0.261
     - 3.674
     - 5.535
     - 0.242
     - 0.123
     - 0.041

The partition misses setup at slow by 23 ps on the flow's own
extraction::

  Startpoint: seq_cmd_valid (input port clocked by clk_core)
  Endpoint: u_fdq.cmd_data_q[19]_reg
     2.530    2.530   clock network delay (propagated)
     5.000    7.530 ^ input external delay
                                 -0.023   slack (VIOLATED)

The final stage reported +0.012 ns for the same database, because it
reads the SDC before the extracted parasitics, so its reference register
is chosen on an unextracted tree. A session in that order picks
``_26308_/CLK`` and gives +0.012 ns again. The sign-off run of the record Sign-off
of both levels after the RTL freeze gave +0.056 ns on its own extraction.
The hand-off follows the order of the sign-off, and a chip team timing
the partition with its hand-off SPEF will see the miss.

Clock arrival
-------------

The session that writes the func SDC also reports the clock arrival of
the final database, for the integration notes. Late arrival is the slow
corner's and early the fast corner's, as in the flow's reports.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - rlt_chan
     - rlt_top
   * - clk_core mean arrival at the registers, slow / typ / fast
     - 2.386 / 1.511 / 1.030
     - 3.529 / 2.232 / 1.527
   * - clk_core late arrival, min / mean / max
     - 2.479 / 2.531 / 2.593
     - 3.491 / 3.733 / 4.218
   * - clk_core early arrival, min / mean / max
     - 0.899 / 0.962 / 1.013
     - 1.336 / 1.432 / 1.703
   * - SRAM clock lead over the facing registers, slow / fast
     - 0.94 to 1.08 / 0.39 to 0.49
     - 0.97 and 1.08 / 0.45 and 0.48
   * - partition clock pins, late / early
     - 
     - u_chan0 1.148 / 0.445, u_chan1 1.151 / 0.447, u_chan2 1.353 /
       0.569, u_chan3 1.310 / 0.542
   * - clk_reg mean arrival, slow / typ / fast
     - 
     - 0.467 / 0.305 / 0.209

The trunk reaches ``u_chan2`` and ``u_chan3`` 0.16 to 0.20 ns later at
slow, and 0.10 to 0.12 ns later at fast, than ``u_chan0`` and
``u_chan1``. At the tree stage the four pins were within 1 ps (record
Clock tree and first route of the top, on placement parasitics).

Scan plan
---------

The scan plans that the source folders hold (``scan_chains.txt``, written
by each level's placement) give the chain lengths of the frozen netlists.
The partition's four chains are chains 4N to 4N+3 of the top, wired in the
RTL through ``u_chanN``::

  rlt_chan  scan_in[0] to scan_in[3]   clk_core  945 each
  rlt_top   scan_in[16], [17], [18]    clk_core  808, 808, 807
  rlt_top   scan_in[19]                clk_reg   90

Bad cases
---------

``make handoff-cases`` damages one file of a copy of the folder with each
sed script in tests/cases/handoff_*.sed and runs the read-backs that read
it. Each failed with the message it expects:

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Failure
   * - handoff_sdc_helper
     - rlt_chan.func.sdc sources the sign-off's SDC helper
     - ``rlt_chan.func.sdc read: ... sources /opt/signoff/sdc.tcl``
   * - handoff_sdc_reference
     - rlt_top.func.sdc loses every reference pin
     - ``0 of 2214 port delays with a reference pin``, and slack off the
       source SDC's at every corner (-1.808 ns setup at slow)
   * - handoff_lef_pin
     - rlt_top.lef renames ``dec_llr_ready``
     - ``missing 1: dec_llr_ready, extra 1: dec_llr_rdy``

Not checked
-----------

The views of the released design (the ECO stage's folders) were not
written in this run, since they did not exist yet (see Released views). The GDS was read for its cell,
labels and outline only; the copies are the streams that the sign-off runs
judged. The hand-off SDC is one file a mode for every corner. Its
reference register is the one nearest the mean at all three corners,
where the sign-off, which reads the SDC in one session a corner, may pick
another at each. The Liberty views were not compared with flat timing.
