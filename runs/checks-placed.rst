==============================
Checks on the placed netlists
==============================

Sign-off checks that need no routing, and the project's own scan and reset
checks, were run on the placed databases of ``place-lanes32`` (the top's
netlist predates the arbiter change of fb5aad5, which keeps its function).
The sign-off runs used a copy of each configuration whose ``files.odb``
names ``build/*/3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Check
     - rlt_chan
     - rlt_top
   * - size
     - pass, 17,431 synthesized cells
     - pass, 14,041 (cells inside rlt_chan not counted)
   * - structure
     - pass
     - pass
   * - crossings
     - pass
     - failed on 84 unlisted crossings; pass once the register port's
       synchronizers, its qualified held data and the two reset
       synchronizers were listed
   * - gatesim (synthesized and placed netlists, three random starts and
       all ones)
     - pass, 24 of 24
     - pass, 24 of 24
   * - scan flush (own)
     - 4 of 4 chains: 939, 939, 939, 937
     - 20 of 20 chains, each partition's four as above, 791, 791, 790 on
       clk_core and 90 on clk_reg
   * - four-state reset check (own, Icarus)
     - 
     - failed, then pass (below)

The four-state check found ``dec_llr_first`` and ``dec_llr_last`` unknown
in 304 of 305 samples after reset, on the RTL and on the netlists::

  dec_llr_first    X in 304 of 305 samples

The partition's egress output register held the frame flags without a
reset, and the arbiter's output buffer loads its head while empty, so the
flags stayed unknown until the first beat. The flags now have a reset
(commit 972992b), and all 16 control outputs are known in every sample.
The bench, and the mutation check at both levels, still pass. The scan
check fails on a chain cut at its 400th register and on two chains of
different clocks exchanged; the reset check fails on a copy of the ingress
without its ready flop's reset.

Icarus does not read five constructs of the RTL (a packed-array
localparam, a whole unpacked-array assignment, enum conditionals without a
cast and a variable index in an always_comb). The check therefore simulates
the RTL as Yosys elaborates it, and the netlists directly.
