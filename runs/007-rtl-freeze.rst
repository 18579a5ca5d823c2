007 RTL freeze, second pass to GDS and the whole sign-off run
==============================================================

Two RTL changes answer run 006 and the clock tree of its successors:

* ``u_equalizer.second_2`` selected the streams of 96 multiplier inputs and
  missed setup at SS by 6.9 ps in sign-off. Each group of 24 inputs now has
  its own copy of the select (``second_2_copy``).
* After the tree, the clock gate of the pass settings in ``ice_seq`` stood
  180 ps ahead of its 30 registers, because they fan out to every unit, and
  its enable missed its gating check by 106 ps. Repair then added up to 22,000
  buffers at the tree stage. The settings now load through their own enables.

The flow also lifts case analysis on ``scan_en`` and ``test_mode`` in the
layout stages, which gave their trees to repair_design, and mends hold only
where it fails (margin 0, the constraints' 8 ps uncertainty aside). The RTL
is frozen at commit ``2e35c1b``; the flow is that of commit ``8efdf63``. CI on a
clean clone reproduced the final stage's figures below exactly.

Flow
----

=========  =========  =========  ============  ==========
Stage      WNS (ps)   Hold (ps)  Placed cells  SLVT share
=========  =========  =========  ============  ==========
placement  +5.4       +6.5       124,933       16.2%
tree       -62.2      -0.4       133,874       23.3%
routing    +11.9      -5.8       134,188       23.3%
ECO        +11.8      +5.0       139,431       22.4%
final      +11.6      +5.0       139,431       22.4%
=========  =========  =========  ============  ==========

Placement WNS is with ideal clocks, the tree's with estimated wires, and the
last three with extracted wires. The tree stage ended at -62.2 ps on a
mapper path, and the repair on the global routes closed it.
The ECO mended the 5.8 ps of hold with about 5,200 buffers. The router ended
with no violation, and the global route with no overflow.

Clock figures of the final stage (``build/ice/6_final.clock.rpt``):

================================  ===============  ===============
Figure                            SS (late)        FF (early)
================================  ===============  ===============
register mean                     391.9 ps         212.2 ps
register spread (min to max)      376.7 to 417.9   199.8 to 227.5
SRAM pins ahead of the mean       50.7 to 87.0 ps  23.8 to 46.8 ps
================================  ===============  ===============

Port slack for the I/O ECO, read on the final layout with its SPEF: LLR
inputs +125.4 ps (110 needed), equalized outputs +135.5 ps (80 needed),
``eq_ready`` +56.9 ps.

Sign-off
--------

``signoff run signoff/ice.toml -j 8`` on the final layout. A first start at
``-j 4`` was stopped after 22 minutes, because the DRC deck's 203 windows ran
one or two at a time.

The run took 78 minutes and 20.6 GB at its peak and ended
``SIGNOFF FAIL ice (not signed off): 27 passed; failed: drc, record``. Every
check of function, logic, timing and layout passed: bench, gatesim (18
runs on the synthesized and the final netlist), coverage (100% of lines,
99.8% of branches), mutants (29 of 30, 15 of 20 in control logic), equiv,
rtl, structure, crossings, placement, macros, grid, routing (0 opens, 0
shorts, 0 router violations), power (283.9 mW with the workload, 247.0 mW of
it the SRAMs at 3.5 mW each), ir (2.02% on VDD and 1.53% on VSS, against
3%), lvs, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. The misses::

    FAIL  drc          3 of 6 items passed, 4668 s
            fail rule/M6.W.2: 738 of 'Max. vertical width of M6 : 640nm' at (60.21, 160.76) in ice, (65.61, 160.76) in ice, (62.91, 166.16) in ice and 735 more; stock blocks have none
            fail rule/V1.S.2: 4709 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (68.94, 160.48) in ice, (68.92, 160.48) in ice, (179.75, 159.74) in ice and 4706 more; stock blocks have none
            fail rule/V7.M7.EN.1: 99 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (173.61, 149.18) in ice, (168.21, 149.18) in ice, (173.61, 139.94) in ice and 96 more; stock blocks have none
            note: the deck ran on 203 of the die's 1014 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ice: run once with --record, and commit it

* M6.W.2 and V7.M7.EN.1 lie on the M8 straps' rows every 5.4 um: the grid
  joins the 0.12 um M5 straps straight to the 1.6 um M8 straps, and the M6
  and M7 pads of those via stacks take the M8 strap's height. The grid needs
  M8 straps no wider than 0.64 um or an M6 and M7 layer of its own between
  them; the drop of 2.02% leaves room for narrower M8.
* V1.S.2 markers lie off the rail rows, on signal vias that the router placed
  corner to corner. The technology LEF does not hold the rule, so the router
  does not know it.
* The record needs a run with ``--record``; it was not made.

All five stand in ``signoff/pending`` with these figures.

============  ==========  ==========
Mode, corner  Setup (ps)  Hold (ps)
============  ==========  ==========
func SS       +19.3       +17.9
func FF       +230.6      +4.6
func TT       +166.5      +10.8
shift SS      +309.0      +17.9
shift FF      +531.9      +4.6
============  ==========  ==========

Sign-off read setup 7.7 ps better than the flow and hold 0.4 ps worse.

Port skew at the registers on port paths was 20.0 ps at SS against the
37 ps allowed, and the worst clock slew at TT 38.0 ps against 60.
