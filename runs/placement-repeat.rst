=======================
Placement repeatability
=======================

The top's placement stage gave a different ``3_place.odb`` from one global
placement in four of five runs of release 1.1, each differing in the
orientation of two to four cells. This record finds the cause, moves the
mirroring to a session of its own and checks both levels with the new
``make repeat-check``. The runs before the fix use the flow of commit
62176e2, those after it the same with the changes of this record, on
this machine's OpenROAD 26Q2, one session at a time at 8 threads. The top
used the routed partition's views of a baseline build of that commit,
copied into the build folder.

Cause
=====

Two runs of the placement stage from the top's one
``3_1_global_place.odb``, with the stage's script writing its database
before and after ``optimize_mirroring``, gave databases that were equal
up to ``detailed_placement`` and different after ``optimize_mirroring``.
A third run, by ``make place-top``, equals the first. The mirroring
reported the same figures in every run, so the runs differ only in which
of two equal choices it took (N and FS are the rows' own orientations,
FN and S mirrored):

.. code-block:: text

   [INFO DPL-0020] Mirrored 8161 instances
   [INFO DPL-0021] HPWL before          2985344.1 u
   [INFO DPL-0022] HPWL after           2967318.3 u
   [INFO DPL-0023] HPWL delta               -0.6 %

   FAIL different: exp/topA/3_mirror.def and exp/topB/3_mirror.def, 2 lines differ, the first at line 24210
     line 24210:
       < - wire9094 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2449920 1341900 ) N ;
       > - wire9094 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2449920 1341900 ) FN ;
     line 24211:
       < - wire9095 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2449920 1058400 ) S ;
       > - wire9095 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2449920 1058400 ) FS ;

``wire9093`` to ``wire9096`` are repeaters of one input net, stacked in
one column at x = 2449.92 um. Mirroring either of two neighbours shortens
their common net by the same amount, and once one is mirrored the other
gains nothing. The mirroring ranks the nets by half-perimeter wirelength
and keeps nets of equal length in the order of a hash table keyed by the
net's address in memory, so the order of such ties decides which cell is
mirrored. The nets that ``repair_design`` and ``repair_timing`` add in the
same session lie at addresses that change from run to run. OpenROAD's
public pull request "dpl: make optimize_mirroring deterministic"
(The-OpenROAD-Project/OpenROAD 10573) gives the same cause and breaks the
tie by net id. The installed build does not behave as if it held that
change.

Threads are not the cause. These runs were made on a top floorplanned
with the placed partition's views, while the partition was still being
routed, which showed the same fault (three runs, three results, in
``wire9075``, ``wire9076``, ``wire9094`` and ``wire9095``). With
``set_thread_count 1`` around the call, three runs of the stage gave two
different results. The mirroring alone, in a fresh session that reads the
database written before it, gave the same DEF in six runs out of six,
three at 1 thread and three at 8.

The partition's stage repeated in every run, also with the mirroring
alone after 1,000 and 100,000 Tcl list entries were allocated ahead of
the database. It has no ties that the order can decide.

Fix
===

The mirroring saves 0.6% of the top's wirelength and 1.3% of the
partition's, well above the 0.1% below which it would have been dropped:

.. list-table::
   :header-rows: 1

   * - Level
     - Mirrored cells
     - HPWL before (um)
     - HPWL after (um)
     - Saved
   * - rlt_chan
     - 10,902
     - 1,536,426.2
     - 1,516,517.1
     - 19,909 um, 1.30%
   * - rlt_top
     - 8,161
     - 2,985,344.1
     - 2,967,318.3
     - 18,026 um, 0.60%

It is kept, in a session of its own. ``flow/place.tcl`` now ends after
``detailed_placement`` and writes ``3_2_detail_place.odb``;
``flow/mirror.tcl`` reads it, runs ``optimize_mirroring`` before it reads
the libraries and constraints, then runs the placement checks and the
stage's reports and writes ``3_place.odb``. ``make place-chan`` and
``make place-top`` run both sessions. The partition's ``3_place.odb`` from
the two sessions is byte-equal to the one session's, so its later stages
are not built again.

Repeat check
============

``make repeat-check LEVEL=chan`` (or ``LEVEL=top``) copies the level's
``2_2_pdn.odb`` into build/repeat_LEVEL/first and second, runs global
placement, placement, mirroring and the tree stage in each, writes the
DEF of ``3_1_global_place``, ``3_place`` and ``4_cts`` and compares them
with ``scripts/def_same.py``, which prints the first differing lines and
exits 1 on a difference or on a missing or unreadable DEF. ``make
repeat-check-cases`` runs it on edited copies of a small placed DEF (one
cell mirrored, the file cut short, no DESIGN line), and each fails with
its expected message:

.. code-block:: text

   tests/cases/repeat_cut.sed: fails with 'FAIL different: .* the first at line 21 \(22 and 20 lines\)', as expected
   tests/cases/repeat_design.sed: fails with 'FAIL .* holds no DESIGN line', as expected
   tests/cases/repeat_mirror.sed: fails with 'FAIL different: .* 1 line differs, the first at line 13', as expected

.. list-table::
   :header-rows: 1

   * - Level
     - First run (s)
     - Second run (s)
     - Whole check
     - 3_1_global_place
     - 3_place
     - 4_cts
   * - rlt_chan
     - 905
     - 821
     - 28 min 46 s
     - equal
     - equal
     - equal
   * - rlt_top
     - 885
     - 973
     - 30 min 58 s
     - equal
     - equal
     - equal

Both runs of each level mirrored the same number of cells with the same
figures as above, and their placement reports are equal. The tree stage takes most of each
run, 13 to 15 minutes at either level. The DEF comparison itself takes
a few seconds.

.. code-block:: text

   PASS identical: build/repeat_chan/first/3_place.def and build/repeat_chan/second/3_place.def (83722 lines)
   PASS identical: build/repeat_chan/first/4_cts.def and build/repeat_chan/second/4_cts.def (87021 lines)
   PASS identical: build/repeat_top/first/3_place.def and build/repeat_top/second/3_place.def (124619 lines)
   PASS identical: build/repeat_top/first/4_cts.def and build/repeat_top/second/4_cts.def (127089 lines)

Two further runs agree with these. ``make place-top`` with the fix, after
the check, built the partition's placement again in 25 s (byte-equal, so
its tree and later stages stayed up to date) and the top's in 34 s, and
the top's DEF equals the check's. The partition's tree from the check
equals that of the baseline build. With the fix the top mirrors
``wire9075`` and ``wire9095`` and leaves ``wire9076`` and ``wire9094`` as
placed. The old stage's three runs mirrored ``wire9076`` and one of
``wire9094`` and ``wire9095``.

Not checked
===========

- The split rests on the nets lying in memory the same way whenever the
  database is read back in a fresh session. OpenROAD does not promise
  this. It held in every run here (the check's four sessions, the six
  runs of the mirroring alone, ``make place-top``), all with address-space
  randomization on. An OpenROAD that breaks the tie by net id makes the
  split unneeded, and it does no harm there.
- Whether the installed 26Q2 build holds the upstream change was judged
  from its behaviour only, not from its sources.
- The full stage ran at 8 threads only, on this machine only.
- The top's delay chain, routing, ECO and sign-off were not run with the
  fix, so the top's later figures were not compared with release 1.1's
  record. They will move by a few picoseconds and hold buffers, as
  between the runs of release 1.1.
