015 Area and power recovery: causes of the added cells
======================================================

Release 1.0 (run 014) places 143,985 instances against 110,240 synthesized
cells, with 24.67% SLVT and 136 tracks of global route overflow. This run
looks for the causes named in runs 009 and 011 and tries a fix for each. Every
trial starts from release 1.0's synthesized netlist and flow (commit
``a1c562f``, RTL ``2e35c1b``), changes one thing in a copy of the flow, and
is built at 8 threads from the stage that the change touches, through the
timing ECO; the baseline rebuilt on this machine gives run 014's DEF byte for
byte (MD5 ``40f33981...``). Figures are the flow's own (``*.metrics``, setup
at SS on estimated or extracted wires); no trial was signed off.

Trials
------

Placed cells, cell area, SLVT share and worst setup slack after the timing ECO
(``5_eco``); the tree's figures are the clock report's after the tree (SS,
placement estimates); the repair columns are setup repair after the tree;
overflow is the tracks over the adjusted capacity at the second global
route (the router's count; each edge over by one track but in the
baseline).

======================  ==============================  ================  ==========  ========  =========  ======  ======  =========
Trial                   Change                          Tree repair       Register    Placed    Area       SLVT    WNS     Overflow
                                                        buffers in / out  mean (ps)   cells     (um2)      (%)     (ps)    (tracks)
======================  ==============================  ================  ==========  ========  =========  ======  ======  =========
baseline (1.0)          none                            16,012 / 1,984    384.1       143,985   21,884.7   24.67   +8.7    136
no placement buffering  placer keeps none of its        11,752 / 1,732    445.2       139,893   21,575.1   23.66   +7.3    64
                        repair cells
builder's gate copies   tree builder copies gates       16,905 / 2,291    389.0       145,420   22,023.2   25.02   +8.9    41
                        (1,018 copies)
all wide gates split    every gate whose registers      4,202 / 513       451.6       132,925   20,804.7   27.39   +9.2    85
                        span over 50 um (77 gates, 236
                        copies)
two gates split         u_smoother.u_upd_gate and       0 / 0             394.3       128,976   20,377.3   23.62   +2.7    63
                        u_seq.u_cfg_icg only (38
                        copies)
configuration enable    the 30 configuration registers  0 / 0             431.9       128,997   20,117.7   19.15   +4.3    179
(RTL, commit            load with an enable; no gate
``11e1ce3``)            split
======================  ==============================  ================  ==========  ========  =========  ======  ======  =========

Cause 1: clock gates whose clock pins sit early
-----------------------------------------------

Before setup repair after the tree, run 014's flow misses by 74.2 ps at
``u_seq.u_cfg_icg.u_cell/ENA`` over 879 ends (the first row of the repair's
table). The gate's 30 registers (configuration fields read all over the die)
stand in a box of 197 x 133 um, so the tree builder hangs a tree of its own
under the gate and puts the gate's clock pin at 239 ps, against 350 ps for
its registers (placement estimates at SS). The enable, which includes the
synchronized core reset (launched from ``u_rst_sync.core_delay[1]`` at
340 ps), then has 110 ps less than a cycle. ``u_smoother.u_upd_gate`` is
worse: 7,717 registers over 298 x 160 um, its clock pin at 115 ps, and the
builder reports that the clock reaches a gate 256.4 ps before its last
register (CTS-0927). Its enable misses by 46.2 ps before repair with 257.5
ps of skew against it, and every free branch of the tree is padded to the
depth of the deepest gated one.

Splitting a gate by region (``flow/clock_gates.tcl``, a trial setting that
the flow leaves off unless ``ICE_SPLIT_GATES`` names gates; this trial is
``make final ICE_SPLIT_GATES='u_smoother.u_upd_gate.u_cell
u_seq.u_cfg_icg.u_cell'``): after global
placement, the gate's registers are halved across the longer side of their
box until each part spans at most 50 um, and each part gets a copy of the
gate, with the same clock, enable and test enable, at its middle. With only
the two gates split, the worst miss before repair falls from -74.2 ps over
879 ends to -36.7 ps over 1,011 ends, the builder's early gate falls from
256.4 ps to 133.1 ps before its last register, and the cells after the tree
from 142,193 to 127,221 (SLVT 24.99% to 24.06%, area 21,753 to 20,438 um2):
setup repair after the tree inserts no buffer at all (16,012 in release 1.0)
and sizes 34,117 cells, 22,261 of them to another threshold voltage, ending
at -1.2 ps on one end before the routing stage's repair.
After the timing ECO the two-gate split places 128,976 cells (-15,009), with
20,377 um2 (-1,507) and 23.62% SLVT, but its setup slack in the flow falls
from +8.7 to +2.7 ps. Splitting every wide gate took the repair's buffers
from 16,012 to 4,202 but raised the register mean to 451.6 ps and SLVT to
27.39%, over the specification's 25%.

The tree builder's own gate copies (``-clone_clock_gates``) made 1,018
copies of the mid-sized gates and none of these two, and changed nothing.

The fix kept (commit ``11e1ce3``, review row L1): the 30 registers of
``u_seq.u_cfg_icg`` load with an enable on the free clock, in the same
cycles as before, and the gate is gone. No gate is split, so the netlist is
the new RTL's own and proves equal to it in 54 s. The core stays at the
frozen outline (``flow/floorplan.py --core``; without it the new netlist
gave a core 1.08 um narrower). The tree stage's worst miss before repair is
-56.1 ps (hold repair first), the setup repair after the tree inserts no
buffer and sizes 387 cells (225 threshold swaps), and after the timing ECO
the layout places 128,997 cells with 20,117.7 um2 and 19.15% SLVT, +4.3 ps
of setup slack and +6.1 ps of hold in the flow, 179 tracks of overflow. The
final stage then times the worst path, ``u_equalizer.m_3[0][3]`` to
``beat_data[12]``, at -5.2 ps after fill and extraction, where the ECO
stage's own extraction read +4.3 ps on another path; sign-off judges it.
Synthesis of the new RTL gives 108,646 cells (110,240 for release 1.0) and
more SLVT after placement (18.8% against 14.5%), so part of the change in
SLVT comes with the new netlist rather than with the tree. Splitting only
``u_smoother.u_upd_gate`` (29 copies) left the configuration gate's miss at
-99.2 ps and the 15,358 buffers; splitting only the configuration gate
(9 copies) gave 130,824 cells and 22.23% SLVT with no buffering, which
points at that gate alone as the cause of the buffering step.

Equivalence: the project's equivalence job, as set for release 1.0, proves
1.0's final netlist in about four minutes but ended INCONCLUSIVE after its
1,200 s budget on both netlists with copied gates (5,780 and 14,012
registers without a partner). Its checker pairs registers under copies of a
clock gate only when told to (``cloned_gates``, see ``tools/README.rst``);
with ``cloned_gates: allow`` the two-gate split still ended INCONCLUSIVE
(5,126 registers without a partner), so splitting stays a trial setting and
the fix went into the RTL.

Cause 2: buffering in timing-driven global placement
----------------------------------------------------

With the placer told to keep none of its repair cells, global placement adds
no cell (its timing-driven delta area is 0 against +764 um2), and the repair
after placement then inserts 12,400 buffers and removes 5,253, against 5,924
and 4,796: the placer's buffers were mostly needed, and the repair puts them
back. The worst slack after placement falls from -1.5 to -43.3 ps. After
the ECO the build has 4,092 fewer cells, mostly through a different tree
repair (11,752 buffers against 16,012), with 23.66% SLVT and +7.3 ps. Those
buffers are not the cause; the swing follows the tree stage.

Cause 3: clock insertion delay
------------------------------

``doc/floorplan.rst`` (Clock insertion delay) derives what the spine and the
two macro bands need. The register mean is bounded by the north band, whose
SRAM clock pins lie up to about 450 um from the clock port and must lead the
registers by the SRAM offset; the spine alone needs about 275 ps. Trials of
the tree builder's settings, on the all-gates split, measured before repair:

===================================  ==============  ===============
Setting                              Register mean   WNS before
                                     (ps)            repair (ps)
===================================  ==============  ===============
as release 1.0                       451.5           -59.0
buffers at most 150 um apart         448.8           -45.9
buffers at most 120 um apart         416.2           -50.6
sink clusters of 64                  413.3           -51.4
sink clusters of 40, 30 um across    500.5           -48.3
BUFx12f to BUFx24 only               425.2           -47.5
slew aim 90 ps                       400.8 (1.0      -73.6
                                     netlist)
SRAM offset 50 ps (from 70)          381.9           -51.6
SRAM offset 30 ps                    361.6           -48.6
===================================  ==============  ===============

The builder stays 9 levels deep with stages of 30 to 75 ps, and none of these
comes near the derived figure; the offset is the one setting that moves the
mean as derived (20 ps of mean for 20 ps of offset), and it costs hold
buffers on the SRAM inputs (the FF offset falls to 12 to 30 ps against the
macros' 50 ps of hold).

Cause 4: SLVT share
-------------------

The SLVT share comes from setup repair after the tree, which swaps 60,000 to
89,000 cells' thresholds while it sizes the whole design. Three kinds of
attempt, each on the all-gates split (27.91% after the tree):

=======================================  ===========  ========  ===========
Attempt                                  SLVT after   WNS       Result
                                         ECO (%)      (ps)
=======================================  ===========  ========  ===========
no threshold swaps after the tree        14.32        -27.2     taken back
no SLVT cells after the tree             13.48        -36.6     taken back
leakage limit of 3x in sizing            15.26        -31.9     misses
spend slack beyond the target            25.57        +7.5      over 25%
recover power after the repair           27.40        +7.4      no change
repair the failing paths alone           14.21        -21.5     misses
=======================================  ===========  ========  ===========

Without SLVT swaps the repair cannot close the 50 to 60 ps that the tree
costs (it takes itself back); with them it uses SLVT everywhere. None of
these attempts met 20% with timing met. The configuration enable did: with
no buffering step and few swaps after the tree, the layout ends at 19.15%
(placement 18.78%), and the goal passes in the flow.

Cause 5: global route overflow
------------------------------

In release 1.0 the second global route leaves 131 gcell edges over the
adjusted capacity (116 gcells by 136 tracks in the congestion report), about
70 at x 240 to 300 um and y 160 to 180 um, under the north band, among the
leaf clock nets of the 32 output FIFO entries' gates
(``u_out.g_entry[*].u_icg``, 68 registers each, all over the same box), and
smaller groups beside the coefficient SRAMs in the spine (x 280 to 310 um,
y 80 to 100 um and 150 to 170 um) and in the north band's pin channels
(x 80 to 140 um, y 240 um). Attempts to remove it at placement, none kept:

=====================================================  =================  ==========================
Attempt                                                Overflow (tracks)  Cost
=====================================================  =================  ==========================
soft blockages at 50% over all 16 pin channels and     39 to 18           -98.9 ps before the tree's
beside the coefficient SRAMs (offset-50 split build)                      repair, SLVT 25.92%
padding of one site on each side of the 2,080 output   63 to 31           the tree's repair took a
FIFO registers, and the coefficient blockages                             buffering step: 142,940
(two-gate split)                                                          cells
blockages beside the coefficient SRAMs alone at 50%    179 to 2,980 at    -49.2 ps after the tree
(configuration enable)                                 the first route
the same at 30%                                        179 to 152         buffering step: 142,761
                                                                          cells
=====================================================  =================  ==========================

With the configuration enable the overflow grows to 179 tracks, 150 of them
at x 260 to 300 um and y 140 to 180 um: the horizontal wires of the spine's
east half pass through the 19.7 um between the upper coefficient SRAM and
the north band, and the 17.7 um below the lower one. Moving the coefficient
SRAMs out of the spine's middle is a floorplan change that was not tried. The
goal stays in ``signoff/pending`` with 179 tracks; detailed routing clears
the overflow (no router violation in the final stage).

Not done
--------

* No trial was signed off. The layout with the configuration enable is the
  one taken to sign-off (runs 017 and 018 record it).
* Each trial is one build at one seed; the repair after the tree swings by
  thousands of cells on small changes (run 009), so single differences under
  about 4,000 cells or 1% of SLVT are within that swing.
