# the partitions are timed by their own ECO's views
array unset views
set views(rlt_chan) $::env(CHAN_VIEWS)

# Flat timing reads the paths from the partitions' outputs up to 0.05 ns
# below this level's timing on their views: in release 1.4's release run
# this level read +0.048 ns at a margin of 0.05 ns, and flat timing -0.000 ns
# from u_chan3's out_valid_q into the arbiter head, through an o21ai_1 (no
# larger size) that drove 106 fF at 1.6 ns of slew. Drivers like it are
# buffered only on paths within this margin.
set eco(setup_margin) 0.10
# Paths from inputs are sized where their slack is under 0.12 ns. This
# level's timing counts the port budgets from the mean clock arrival of its
# own registers; flat timing counts them from that of the whole block,
# whose partition registers see the clock later: in release 1.1's last run
# 0.085 ns later at slow (4.001 against 3.916 ns), and flat timing missed
# setup by 0.001 ns from dec_llr_ready into the arbiter head's clock gate.
set eco(input_setup_margin) 0.12
# Hold is repaired to the frozen rounds' margin of 0.05 ns. In release
# 1.1 the channel inputs held with 0.010 ns at fast on the partitions' ECO
# views, and a 0.03 ns margin put 35 hold buffers into the 30 um channels
# and left 1,011 detailed-routing violations; this round then repaired
# only what failed, and sign-off read +0.027 ns on the update (release
# 1.2's first run), against +0.049 ns on the frozen top, whose rounds
# repair to 0.05 ns. In that run no channel input was among the worst
# hold paths at fast in either mode: the five below 0.05 ns were two
# offset read registers, two u_llrtab.state registers and one bus stage.
set eco(hold_margin) 0.05
set eco(delay_cells) {sg13g2_dlygate4sd*}
set eco(antenna_buffer) sg13g2_buf_8
set eco(antenna_share) 0.8
set eco(antenna_passes) 3
set eco(slew_buffer) sg13g2_buf_4
set eco(macro_output_span) 200
# A sg13g2_sdfrbpq_1 output allows 300 fF, about 1,400 um of the update's
# wire: loads farther than this get a buffer beside the register.
set eco(register_output_span) 1000
# Gates at their largest size drove the arbiter's long nets at over 1 ns
# of slew on the paths that sizing left short; the frozen top's last round
# buffers those over 0.5 ns (flow/config/rlt_top/eco.tcl). After the
# update, setup missed by 0.073 ns from the offset SRAM's A_DOUT[1] to
# u_offs.rdata_q[1], through a mux2_2 (no larger size) that drove 140 fF at
# 0.45 ns of slew and took 0.91 ns, so this round buffers from 0.4 ns.
set eco(weak_driver_slew) 0.4
set eco(weak_driver_buffer) sg13g2_buf_8
