009 Cells added after synthesis
===============================

Synthesis of the frozen RTL gives 110,240 cells and the 34 macros. The final
layout of run 007 has 139,431 placed instances, so the layout stages add
29,157 cells. We counted them in the netlist or DEF of every stage of run
007. The layout tool names each cell that it adds after the step that made
it (``rebuffer``, ``remap``, ``load_slew``, ``max_length``, ``input``,
``output``, ``clkbuf``, ``hold``), and the repair reports of each stage give
what was removed. Every hold buffer was traced forward through buffers and
inverters to the pins that it feeds.

Cells by cause
--------------

=============================================  ========  ========  =======  =======  ========
Cause                                          Place     Tree      Route    ECO      Total
=============================================  ========  ========  =======  =======  ========
buffering in timing-driven global placement    9,770                                 9,770
port buffers                                   411                                   411
design repair (slew, load, long wires, ties)   339       113       1                 453
scan stitching (scan-out port buffers)         -16                                   -16
setup repair, net of the cells it removed      4,155     4,813                       8,968
clock trees (2,069 on clk, 86 on pclk)                   2,155                       2,155
hold buffers                                             1,860     313      5,243    7,416
total                                          14,659    8,941     314      5,243    29,157
=============================================  ========  ========  =======  =======  ========

Setup repair rebuilds cones of logic as well as buffering, so its figure is
the cells it added (2,213 and 7,514 at placement, 115 and 8,463 at the tree)
less the synthesized and earlier repair cells it removed (5,572 and 3,765).
The scan swap adds no cell, and the stitch removes the 16 buffers that drove
the tied scan outputs.

The hold buffers by the pins they feed:

=======================================  ======  =======  ======  ======
Path class                               Tree    Route    ECO     Total
=======================================  ======  =======  ======  ======
scan shift (scan inputs only)            1,326   261      4,404   5,991
scan shift and functional                18      0        57      75
functional                               516     52       778     1,346
SRAM inputs                              0       0        4       4
=======================================  ======  =======  ======  ======

The SRAM inputs need almost none, because their clock pins lead the
registers by 51 to 87 ps (*ICE floorplan*, Clock trees). About 730 of the
functional ones sit on paths from input ports, mostly tones and LLRs, whose
hold budget is 0 at the mean register arrival, and most of the rest on
direct register-to-register paths. Of the ECO's 5,243 buffers for the 5.8 ps of
hold, 84% sit on scan shift paths alone.

Shift paths
-----------

A shift path is a direct wire from one flop's QN to the next flop's SI, so
it meets hold only while the capturing clock is late by less than the
launching flop's delay, less the 8 ps of hold uncertainty. The chains were
stitched by location alone, and a third of their links join flops under
different clock gates:

=================================  ======  ============  ==================
Link between consecutive flops     Links   Hold buffers  Links with buffers
=================================  ======  ============  ==================
same leaf buffer                   12,133  0             0
same clock gate, other leaf        3,751   241           237
both ungated, other leaf           352     71            57
one gated, one ungated             1,112   722           549
different clock gates              6,445   4,983         3,936
scan input port to the first flop  16      49            15
=================================  ======  ============  ==================

The 7,557 links across a clock gate boundary carry 5,705 of the 6,066 hold
buffers on the chains. Distance does not explain them: 92% of all links are
under 5 um. These buffers have no cause but the stitch order.

Change
------

``flow/scan.tcl`` keeps the strips and their snake order, and within each
chain puts the flops of one clock net together, each group in snake order
and the groups in the order of their middle flops. The links across a gate
fall from 7,557 to 512. The flop-to-flop length of the chains grows from
58.9 mm to 86.6 mm, about 2.4% of the routed wire.

We built the layout from the synthesized netlist of run 007 through the ECO
stage in four copies of the flow of commit ``d622097``, each at 4 threads.
The baseline gave run 007's figures exactly. The control regroups only the
344 flops of the ``pclk`` chain, to show what any small change to the stitch
does. A variant that groups flops only within stretches of 5.4 um of each
strip kept the scan wiring at 55.8 mm.

After routing:

==================================  ========  ==========  =========  ========  =========
Build                               Placed    Hold bufs   On shift   WNS (ps)  Hold (ps)
==================================  ========  ==========  =========  ========  =========
run 007 order (baseline)            134,188   2,173       1,605      +11.9     -5.8
pclk chain regrouped (control)      149,478   2,410       1,843      +18.7     -4.2
grouped by clock net                147,427   590         87         +17.9     -1.9
grouped in 5.4 um stretches         150,167   967         606        +21.5     -5.7
==================================  ========  ==========  =========  ========  =========

After the ECO:

==================================  ========  ===========  ==========  =========  ========  =========
Build                               Placed    Area (um2)   Hold bufs   On shift   WNS (ps)  Hold (ps)
==================================  ========  ===========  ==========  =========  ========  =========
run 007 order (baseline)            139,431   22,752       7,416       6,066      +11.8     +5.0
pclk chain regrouped (control)      154,377   22,388       7,309       6,001      +18.7     +5.9
grouped by clock net                149,190   22,020       2,353       653        +17.8     +6.0
grouped in 5.4 um stretches         153,198   22,584       3,998       2,692      +21.4     +6.4
==================================  ========  ===========  ==========  =========  ========  =========

Grouping by clock net takes 5,063 hold buffers off against the baseline
(4,956 against the control), and 89% of those on shift paths against either.
The ECO of the grouped build added 1,763 hold buffers where the baseline's
added 5,243. The 16 chains of the grouped build's routed netlist shift in
the simulator, a copy with chain 3 broken failed on chain 3 alone, and the
floorplan check passes with 16 complete chains of 1,564 or 1,565 flops and
one of 344.

Setup repair after the tree
---------------------------

The three changed builds are 10,000 to 15,000 cells above the baseline
although they have fewer hold buffers. In each of them, setup repair after
the tree kept a buffering step of 22,518 to 23,186 buffers (less 1,663 to
2,130 removed), which the baseline's repair took back. The repair starts
from the enable of ``u_seq.u_cfg_icg`` at -125 to -195 ps. The reports do
not show what decides the step: the control's sizing left WNS at -18.3 ps,
better than the baseline's -21.8 ps, and the control still kept it. Its core
chains are exactly the baseline's, so a change of 344 flops at the far end
of the block is enough. The cell area does not grow with the count (21,891
to 22,353 um2 after routing against 22,362 um2), because the buffers are
small and sizing goes down. Run 007's count stands on the side of this
choice that the repair happened to take, and any change to placement can
move it by 22,000 cells. All three changed builds landed on the other side,
so the next build with the new stitch order will most likely place more
instances than run 007 while it carries less cell area.

Adding ``-skip_buffering`` to that repair did not stop the step: the grouped
build still took 15,765 buffers there and ended the ECO at 144,099 cells. On
the baseline it took no step but raised the SLVT share to 25.7% after the
ECO, over the specification's 25%.

Cells by unit
-------------

Combinational cells, repair cells and hold buffers are counted with the unit
whose registers or macros take most of their outputs. Clock tree buffers
are counted apart.

==================================  ==========  ========  ============
Unit                                Synthesis   Placed    Hold buffers
==================================  ==========  ========  ============
ice_tone_in                         521         1,353     636
ice_mapper                          14,253      17,027    364
ice_memories (cells)                12,718      16,044    900
ice_front (fetch, lanes, residual)  23,066      29,135    1,816
ice_smoother                        39,539      46,627    1,451
ice_equalizer                       14,818      18,701    355
ice_out                             3,564       6,083     1,817
ice_seq                             796         1,014     60
ice_apb                             927         1,208     12
ice (reset synchronizers, ties)     38          50        5
clock trees                         0           2,155     0
SRAM macros                         34          34        0
total                               110,274     139,431   7,416
==================================  ==========  ========  ============

Not checked
-----------

* The trial layouts stop after the ECO. Fill, the final stage's counts,
  sign-off timing, equivalence and the scan shift of the ECO netlist were not
  run on them.
* Each ordering was built once, at 4 threads only. The hold buffer figures
  moved little between the baseline and the control, but the totals depend
  on the repair step above.
* The 9,770 buffers of timing-driven global placement were not tested for
  need. They sit on 3,970 nets, 2,352 of them with eight loads or fewer.
* The functional hold buffers on input ports follow from the input budgets
  and were not examined further.
* The unit split of combinational cells follows their loads and is an
  attribution, not a hierarchy.
