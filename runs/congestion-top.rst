=====================================
Congestion of the top's global route
=====================================

This is the run of review finding 8: the top's first global route, with
the east column in its planned place. All three variants below ran from
the same synthesized top of commit 82166cd and routed the placed database with the flow's
layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), stopping
after ten rip-up rounds so that the overflow shows where it stands. The
partition views came from a placed partition, which is enough for the
route but not for the top's hold, so no clock tree was judged here.

Where it overflowed
===================

The floorplan of commit 58cf02b kept an overflow of 7,233 (Metal2 2,659,
Metal3 1,867, Metal4 1,638, Metal5 958, TopMetal1 111). The router's
congestion report, summed over 50 um squares, put most of it in three
places:

- the 20 um west margin in front of each partition's channel group, the
  heaviest by far;
- the mouth of the channel between ``u_chan2`` and ``u_chan3`` at the
  partitions' east edges, and the first-level mux fence of ``u_chan2``;
- a strip over the partitions at about x = 1,700 um, from the south band
  up to ``u_chan2``.

The partition's 107 channel pins stood one track (0.42 um) apart, 45 um in
all, in the middle of its west edge. The top's port buffer of each pin
has to stand in the 15 um of rows in the margin, so the placer stacked
them about 200 um up and down from the pins, and every net then ran
along the margin, where Metal2 and Metal4 have about 30 tracks.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
     - Wirelength (m)
   * - floorplan of 58cf02b
     - 7,233
     - 3.99
   * - the top's cells spread (density 0.45, routability-driven), mux
       fences 60 um off the partitions' edges, no rows in the channels
       between partitions
     - 23,289
     - 4.25
   * - as above, with the partition's west pins five tracks (2.1 um)
       apart and each channel port buffer placed in front of its pin
     - 7 (Metal3 2, Metal5 5)
     - 3.75

Spreading the cells cleared the east column but pushed more of the
channel nets into the west margin, whose buffers then spread further.
The third variant routes each channel net straight across the margin and
is the flow from commit 07035a0 on. Its global route took 14 s.

Placement blockages over the channels between partitions stopped global
placement (GPL-0305, diverged), because the placer counts every blockage
as fixed area inside each fence, which left the fences no free area. The
channels' rows are cut back instead, after the power grid is built. A
fence that holds its cells above the placement density has the same
effect, so each fence now holds its cells at about a third of its area.
