001 First synthesis and placement
=================================

The first RTL that elaborated was synthesized at ``LANES`` = 4 and taken
through the floorplan and placement. It came out at almost twice the planned
size.

=======================  ==========  ===========
Figure                   Plan        Run
=======================  ==========  ===========
synthesized cells        80,000      152,425
registers                about 20k   27,653
placed cells             82,000      173,553
core                     367 x 245   397 x 268 um
placed WNS at SS                     -21.4 ps
placed TNS                           -2.25 ns
SLVT share                           18.7%
=======================  ==========  ===========

A second synthesis that kept every module apart shows where the cells are:

=================  ========  ========
Unit               Plan      Run
=================  ========  ========
smoother           25,000    62,087
lanes (4)          26,000    36,229
equalizer          6,000     17,641
mapper             7,000     14,564
memories and       9,000     14,179
bank channels
fetch                        4,393
output FIFO                  3,452
sequencer, APB     3,500     2,030
tone input         2,000     661
residual           1,500     465
=================  ========  ========

The smoother alone is 2.5 times its plan, and the equalizer three times. The
sign-off's capacity on this machine is about 110,000 cells, so the RTL had to
shrink before any routing was worth running.

Worst placed paths, with ideal clocks:

::

    u_front.g_lane[0].u_lane.r1_q_copy[1] -> u_front.g_lane[0].u_lane.b2_pq_qi_low[23]   -21.4 ps
    u_front.g_lane[3].u_lane.b2_pq_qi_low[15] -> u_front.g_lane[3].u_lane.u_value[18]    -20.8 ps
    u_equalizer.v_1[2][2] -> u_equalizer.load_2[2][28]                                -20.6 ps
    u_mapper.metric_value[26] -> u_mapper.u_point.s1_m[9]                              -17.9 ps
    u_mapper.fill_mod[1] -> u_mapper.u_point.out_record[17]                            -17.5 ps

The lane path is 25 cells of logic and little wire: partial product selection
(AO22, AO222), a row of full adders and the carry chain of product B in one
stage. The fix belongs in the RTL, with the final addition in a stage of its
own.

Outcome: the figures went to the RTL owners, and ``LANES`` was set to 2. The
floorplan check passed on the placement of this RTL.
