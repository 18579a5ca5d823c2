008 Narrower M8 straps, tried and taken back
============================================

Run 007's DRC markers of rules M6.W.2 (738) and V7.M7.EN.1 (99) stood in
rows 5.4 um apart, on the M5 straps where they cross the M8 straps. The grid
joined the 0.12 um M5 straps straight to the 1.6 um M8 straps, and pdngen
drew the M6 and M7 pads of each via stack as tall as the M8 strap, against
the deck's limit of 0.64 um on M6. In this run the M8 straps were 0.544 um
wide, the widest M6 and M7 width of the technology's width table, at the
same pitch and centres. The hand estimate of the drop rose from 5.6 to
8.9 mV.

The grid is drawn before placement, and the placement came out different
with the new grid; we did not trace which of the placer's inputs it moved. With the ECO as in run 007, which swapped no threshold
voltage, the final stage ended at -7.0 ps. With threshold swaps allowed on
failing paths in the ECO it ended at +3.0 ps.

Flow
----

=========  =========  =========  ============  ==========
Stage      WNS (ps)   Hold (ps)  Placed cells  SLVT share
=========  =========  =========  ============  ==========
placement  +7.7       +7.3       125,582       15.6%
tree       -24.9      +0.2       130,675       15.1%
routing    -10.1      -1.9       130,886       14.9%
ECO        +3.6       +6.7       135,993       14.4%
final      +3.0       +6.7       135,993       14.4%
=========  =========  =========  ============  ==========

The router ends with no violation, the global route with no overflow, and
every count of the final stage is zero. Clock figures of the final stage:
register mean 379.5 ps at SS with a spread of 30.8 ps, SRAM pins 53.0 to
78.8 ps ahead of it at SS and 27.6 to 40.5 ps at FF. Port slack for the I/O
ECO: LLR inputs +84.9 ps, short of the 110 ps that the ECO's 400 ps input
delay needs (run 007 had +125.4), equalized outputs +177.2 ps, ``eq_ready``
+62.8 ps.

Sign-off
--------

``signoff run signoff/ice.toml --only drc,ir,slack,electrical,clocks,routing,lvs,grid,equiv -j 12``,
the checks that the grid and the new layout can move most. The others were
not run on this layout: among them gatesim on its final netlist, placement,
sdc, constrained and the record. They passed in run 007 on the same RTL,
except the record.

::

    PASS  equiv        6 of 6 items passed, 265 s
    PASS  grid         7 of 7 items passed, 880 s
    PASS  lvs          7 of 7 items passed, 895 s
    PASS  electrical   13 of 13 items passed, 1170 s
    PASS  slack        42 of 42 items passed, 1178 s
    FAIL  ir           1 of 2 items passed, 1966 s
            fail drop/VDD: 3.8977 % (at most 3), 27.3 mV at u_memories.c_macro0.u_ram (285.164, 140.4)

The DRC deck was still running when this record was written. In the 124 of
203 windows that it had finished, it found no M6.W.2 or V7.M7.EN.1 marker
(run 007 had 107 and 11 in its first 26 windows alone) and 5,690 V1.S.2
markers, more than run 007's 4,709 in all 203.

The narrower straps fixed the width rule but nearly doubled the drop on
VDD, which peaks at the coefficient macros in the middle of the spine. Only
two M8 straps of each net cross each of those 21.6 um macros. We took the
grid and the ECO back to those of run 007, so the flow again gives run
007's layout, with the two DRC rules open and the drop at 2.02%. The next
grid to try keeps the 0.544 um width and halves the M8 pitch to 5.4 um,
which gives M8 two thirds of the 1.6 um straps' conductance and twice the
via stacks.

============  ==========  ==========
Mode, corner  Setup (ps)  Hold (ps)
============  ==========  ==========
func SS       +6.7        +18.0
func FF       +236.3      +6.8
shift SS      +351.9      +18.0
shift FF      +547.5      +6.8
============  ==========  ==========
