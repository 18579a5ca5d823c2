011 DRC closure: grid stacks, full adder vias, ECO margins
=========================================================

Run 007 signed off everything but the DRC deck and the record. This run fixes
the three rules that the deck found, holds the ECO's port margins in the
layout stages, and takes the whole sign-off run with ``--record``. It ends
``SIGNOFF PASS ice``. The flow is that of commit ``3264bec`` on the frozen
RTL (``2e35c1b``), built at 8 threads.

Findings
--------

*M6.W.2 (738) and V7.M7.EN.1 (99).* Every marker sat on an M5 strap where it
crosses an M8 strap. The grid joined them with one stack of 20 rows of V5
and V6 and 21 rows of V7, so the M6 and M7 pads were 1.536 um and 1.592 um
tall, against the deck's 0.64 um limit on M6. The V7 array was one row longer
than the V6 array below it, and its outer cuts ended flush with the M7 pad
(``VIARULE M8_M7`` asks for no M7 enclosure), which broke V7.M7.EN.1
wherever no other M7 covered them.

*V1.S.2 (4,709).* We read every marker of ``drc/violations.txt`` against the
GDS. Each one lies between a V1 cut of the router (``VIA12``) and a V1 cut
inside a full adder (``FAx1`` in all three flavours), and no other cell
appears. The adder cuts are two of its pin cuts, at (0.133, 0.072) and
(0.064, 0.180) um in the cell, which lie 9 nm off the routing grid. The
router's cut stands on the next M2 track, 36 nm above or below, and 8 or
9 nm to the side:

::

    1038 (0.009, 0.036)     981 (0.009, -0.036)     681 (0.008, -0.036)
     481 (0.008, 0.036)     417 (-0.009, -0.036)    416 (-0.009, 0.036)
     351 (-0.008, 0.036)    344 (-0.008, -0.036)

That is 18 nm apart and partly overlapping, which V1.S.2 forbids (23 nm
corner to corner) and the technology LEF does not state, so the router
cannot see it. Stock blocks break no such rule because they hold few full
adders; the synthesized netlist has 7,830 (8,823 after repair in this run).
Local density had no part in it: the markers follow the adders.

Fixes
-----

* ``flow/pdn.tcl``: the M5-to-M8 connects take ``-max_rows 8``. Every layer
  of the stack then has eight rows at 78 nm, the pads are 0.600 um (M6 from
  ``VIA56``, M7 from ``via6_7``) and the V7 rows line up under the V6 rows,
  whose M7 pad encloses them by 11 nm. The cut spacing stays 46 nm, above the
  45 nm of V6.S.1-2-3 and V7.S.1-2-3. To make up the cuts, the M5 straps over
  the band macros come every 2.7 um and over the coefficient macros every
  1.35 um. The M8 and M9 straps keep their width and pitch.
* ``flow/route.tcl``: before detailed routing, each full adder master gets
  an obstruction on V1 5 nm larger than each of its V1 pin cuts (33 boxes
  over the three flavours). The router then keeps its own cuts one track
  further away. The ECO stage's reroute reads the same database.
* ``flow/port_budgets.tcl``: placement, tree, routing and the timing ECO
  work to the ECO revision's port budgets (``doc/floorplan.rst``, ECO port
  margins).
* ``flow/scan.tcl``: the chains group flops by clock net
  (``runs/009-cells-added.rst``).
* ``flow/cts.tcl``: setup repair after the tree is given sizing, pin swaps,
  threshold swaps and buffer removal (``-sequence``). It still inserted
  16,012 buffers and removed 1,984 (see Cells below).

Before and after
----------------

============================  ===============  ===================
Figure                        Run 007          Run 011
============================  ===============  ===================
M6.W.2 markers                738              0
V7.M7.EN.1 markers            99               0
V1.S.2 markers                4,709            0
V5 to V7 spacing markers      0                0
windows checked               203 of 1,014     203 of 1,014
router cuts under 23 nm of    4,364            0
an adder cut (whole die)
drop on VDD                   2.02% (14.1 mV)  1.35% (9.4 mV)
drop on VSS                   1.53%            1.11% (7.8 mV)
setup at SS (sign-off)        +19.3 ps         +16.7 ps
hold at FF (sign-off)         +4.6 ps          +3.6 ps
power, workload at TT         283.9 mW         283.1 mW
placed instances              139,431          143,985
SLVT share                    22.4%            24.7%
============================  ===============  ===================

The deck draws its windows with a weight for the signal wires in each, so
runs 007 and 011 did not check the same 203 windows. The whole-die count of
router cuts beside adder cuts (``scripts/count_adder_vias.py``, which exits 1
on run 007's GDS and 0 on this one) compares the two layouts everywhere. The
further draws of the deck on this layout are under Deck coverage.

Flow
----

=========  ========  ========  ============  ======  ======================
Stage      WNS (ps)  Hold      Placed cells  SLVT    ECO-budget margins
                     (ps)                            LLR / eq / eq_ready
=========  ========  ========  ============  ======  ======================
placement  -1.5      +11.1     125,340       14.5%
tree       +7.5      +0.3      142,193       25.0%
routing    +8.7      -3.1      142,202       25.0%
ECO        +8.7      +5.6      143,985       24.7%
final      +8.7      +5.6      143,985       24.7%   +27.2 / +109.9 / +99.4
=========  ========  ========  ============  ======  ======================

The stages up to the ECO time the LLR and equalized ports at the ECO's
budgets, so their slack is that of the tighter figures. At the base budgets
the final stage keeps +126.9 ps on the LLR interface
(104 needed), +192.9 ps on the equalized outputs (74 needed) and +169.2 ps on
``eq_ready`` (74 needed); run 007 kept +107.7, +156.2 and +40.8 ps, measured
the same way on its saved database. The router ends with no violation and
every count of the final stage is zero. The global route's congestion report
lists 116 gcells over capacity by 136 tracks in all (run 007: 94 and 97, which
the run table gave as 0); detailed routing clears them. The SRAM clock pins
lead the register mean (351.6 ps) by 57.3 to 82.8 ps at SS and 23.8 to
40.1 ps at FF.

Cells
-----

The layout adds 33,745 cells to synthesis, against 29,157 in run 007:

* placement: +15,100 (placement buffering and setup repair, as in run 007);
* tree: +16,853, of which 16,012 setup repair buffers less 1,984 removed,
  about 2,100 tree buffers, and 773 hold buffers;
* routing: +9; timing ECO: +1,783 hold buffers (5,243 in run 007).

Grouping the scan chains by clock net took the ECO's hold buffers from 5,243
to 1,783. The setup repair after the tree, which in run 007 declined a
buffering step, took one this time, on every flow variant that we built
(``runs/009-cells-added.rst`` saw the same swing with the old chain order). It
starts from the enable of ``u_seq.u_cfg_icg``, which misses by 169 ps before
repair because the gate's clock pin is early in the tree, and from the ports
that now work to the ECO budgets. Cell area did not grow with it
(21,885 um2 against 22,752 um2). The placed size stays in
``signoff/pending``.

Sign-off
--------

``signoff run signoff/ice.toml -j 6 --record --out build/signoff/run011``::

    PASS  slack        42 of 42 items passed, 1245 s
    PASS  power        4 of 4 items passed, 1859 s
    PASS  ir           2 of 2 items passed, 2790 s
    PASS  clocks       16 of 16 items passed, 3518 s
    PASS  routing      6 of 6 items passed, 4204 s
    PASS  mutants      2 of 2 items passed, 5598 s
    PASS  drc          3 of 3 items passed, 5995 s
            note: the deck ran on 203 of the die's 1014 windows; --seed draws others
            note: 94305 markers lie in 15 rules that stock blocks break too, and are not judged
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============  ==========  ==========
Mode, corner  Setup (ps)  Hold (ps)
============  ==========  ==========
func SS       +16.7       +16.8
func TT       +206.7      +9.8
func FF       +271.8      +3.6
shift SS      +264.4      +16.8
shift FF      +500.8      +3.6
============  ==========  ==========

The worst setup path runs from ``u_equalizer.denominator_3`` to
``u_equalizer.beat_data[57]``, the worst hold at FF ends in a memory
channel's write data register. The stock-rule markers are V4 to V7 AUX
enclosures of the grid's arrays, LIG, M1 and M4/M5 spacing rules, as in
run 007.

A first attempt of this run at ``-j 8`` was killed by the kernel for lack of
memory while another sign-off run was going, and was started again; only the
second one counts. The mutation run of this sign-off counts the design's own
bench (29 of 30 and 15 of 20); the clock gate checks of the second bench
were added to the configuration after it.

Deck coverage
-------------

Two further draws of the deck on this layout, with
``signoff run signoff/ice.toml --only drc --seed N``. Each draws 203 windows
anew; the draw favours windows dense in signal wires, so the draws overlap
where the wires are densest.

=========================  ======================  ==========================
Draw                       Windows                 Markers outside stock rules
=========================  ======================  ==========================
default (this run)         203                     0 (94,305 stock markers)
seed 2                     203                     0 (94,477 stock markers)
seed 3                     203                     0 (91,743 stock markers)
=========================  ======================  ==========================

Seed 3 was drawn on a rebuild of this layout from the same sources on a new
machine, with the same figures (WNS +8.7 ps, hold +5.6 ps, 143,985 placed
cells) and a DEF equal byte for byte to that of the clean checkout in
``runs/013-release.rst``, with
``-j 4`` in 27 minutes. All three draws pass the deck check, and the GDS
holds every wire, via, pin and cell of the database in each.
