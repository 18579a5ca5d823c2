020 Spare cells in the base and the first metal-only fix
=========================================================

Release 1.2 puts spare cells into the base and brings the APB decode errors
into each shipped database by spare cells and wires alone. This run built
the base with the spares, mended the setup slack that the new layout lost,
and ran the fix stage on the base and on the I/O ECO. All builds ran from
the RTL freeze's netlist and floorplan. Trials below the spare builds ran
at 8 threads from the stage that each change touches, in folders of their
own; figures are the flow's (``*.metrics``, setup at SS) unless marked as
the sign-off's.

Spares
------

``flow/spares.tcl`` places 30 islands after global placement (the floorplan
notes, "Spare cells", derive the reach, mix and number): 496 gates and 30
tie cells, 51.0 um2. Three builds of the same netlist and floorplan, at four
threads:

================================  ==========  ==========  ==========
Figure                            No spares   34 islands  30 islands
================================  ==========  ==========  ==========
spare cells                       0           594         526
cell area (um2)                   20,597.0    20,336.1    20,191.0
placed instances                  132,534     130,434     128,084
setup (ps)                        +11.7       +3.5        +0.9
hold (ps)                         +5.8        +6.1        +6.3
register mean, routed (ps)        347.0       393.5       365.2
global route overflow (tracks)    17          40          40
router DRC violations             0           0           0
================================  ==========  ==========  ==========

The build without spares is byte for byte release 1.1's, and the 30-island
build at eight threads gave the same DEF as at four. No spare lies on a
timed path and the placements before the tree hardly differ, but the tree
came out one level deeper (11 against 10, 1,742 buffers against 1,694) and
its repair stopped far short::

    release 1.1   0 | ... |  -35.122 | ...   final ...  9.203
    30 islands    0 | ... |  -48.368 | ...   final ... -42.668
    [INFO RSZ-9962] The miss is over 4 % of the period, so it was not closed
    at higher prices or in the clock tree.

The later stages brought the base to +0.9 ps, and the sign-off's own timing
(``--only slack``) read **+3.1 ps** at SS, short of release 1.1's goal of
+10 ps.

Setup repair
------------

Each trial changes one stage's repair and runs the stages after it:

=====  =====================================================  =======  ========  =====  ======
Trial  Change                                                 Placed   Area      SLVT   WNS
                                                              cells    (um2)     (%)    (ps)
=====  =====================================================  =======  ========  =====  ======
base   none (30 islands)                                      128,084  20,191.0  15.21  +0.9
tA     routed repair: 6 rounds, 12 ps setup margin            128,177  20,200.7  15.20  +1.0
tD     tA with all gains kept and the worst paths levelled    128,177  20,200.7  15.20  +1.0
tC     tA and a 15 ps margin at the global-route repair       127,738  20,219.7  15.21  -16.9
tF     area price 10 at the tree's repair (tree stage only)   135,860  21,347.2  \-     -15.7
tH     area price 3 at the tree's repair                      131,013  20,217.0  15.87  -4.9
tI     tH with tE's routed repair                             131,047  20,219.7  15.93  -1.0
tE     tD with threshold swaps                                128,167  20,194.8  15.45  +5.6
tJ     tE with an area price of 10 at the routed repair       128,208  20,200.1  15.48  +7.7
tK     tJ with a 15 ps margin                                 128,362  20,214.8  15.66  +7.5
tL     tH's tree with tJ's routed repair                      131,083  20,223.0  15.95  -1.3
=====  =====================================================  =======  ========  =====  ======

* A larger margin alone changes nothing: the routed repair undoes its
  rounds for too little gain at the default price (tA, tD).
* A higher price at the tree's repair closes more there (-15.7 or -14.8 ps
  against -42.7) but costs area, 21,347 um2 at a price of 10, over the goal,
  and the global-route repair then lands worse (tF, tH, tI, tL).
* Threshold swaps in the routed repair and an area price of 10 there gave
  the best result (tJ). Its rounds ended at +7.6 ps with the fourth undone
  for too little gain.

Sign-off's own timing on tJ read **+8.4 ps** at SS (worst path
``u_equalizer.load_2[0][1]`` to ``denominator_3[1][22]``, then
``second_2_copy[1]`` to ``zr_high_3[0][1][31]`` at +12.2 ps). We took tJ
into ``flow/eco.tcl`` (commit ``cb1b301``): the base builds to tJ's DEF, with
cell area 20,200.1 um2, 128,208 placed instances (127,682 without the
spares), SLVT 15.48% and 40 tracks of overflow. Release 1.1's setup goal
stays open in ``signoff/pending`` as ``setup_goal`` after these three
attempts (routed margin and rounds, a price at the tree's repair, swaps and
a price at the routed repair), and so do the placed-instance and overflow
goals at their new figures.

Fix stage
---------

``make ice_fix-final ice_eco_fix-final`` synthesizes the patched copy
(``build/fix/1_synth.v``), runs ``flow/fix_patch.py`` on each start's routed
netlist, maps the difference onto the spare masters and runs
``eco/fix.tcl``. On release 1.2's base and ECO it found the same change::

    changed compare points: 1 of 28738
      register u_apb.apb_pslverr$_DFF_P_
      round 1: basis of 6 contradicted by fresh patterns
      round 2: basis of 7 contradicted by fresh patterns
    register u_apb.apb_pslverr$_DFF_P_: 22 leaves in the new cone, 64 candidate
    nets, basis of 7 over 65536 patterns
    patched netlist against the new one, seed 2: 0 of 28738 compare points differ

The new next state is a function of seven existing nets: the old next state
(``_090812_``, the output of an AO332), three decode terms of ``bus_addr``
(an AND4, two AND2 and an inverter output) and two terms of the access logic
(an AO33 and an AO32). Two rounds of fresh patterns each added a net that
the first set had not needed. The mapping gives six cells, the old next
state ORed with the decode error:

========================  ============  ===========  =============================
Spare                     Master        Distance     Connections
                                        (um)
========================  ============  ===========  =============================
``spare_apb_inv_3``       INVx1         8.2          an AO32 term
``spare_apb_inv_2``       INVx1         3.8          a decode term
``spare_apb_nand2_1``     NAND2x1       5.4          two decode terms
``spare_apb_ao21_0``      AO21x1        1.3          decode terms
``spare_apb_and2_1``      AND2x2        5.8          the AO33 term
``spare_apb_ao21_1``      AO21x1        2.3          the old next state, into D
========================  ============  ===========  =============================

The distance is from the middle of what each spare connects to. All six
come from the APB island, 14 nets were routed again on M2 to M7, and the
router left no violation. On both revisions the paths through the new nets
keep a wide margin, since they lie in ``pclk`` (5 ns):

==========  ============  ===========  ===========  ===========
Mode        Setup SS      Hold SS      Setup FF     Hold FF
==========  ============  ===========  ===========  ===========
func        +4,138.5 ps   +158.9 ps    +4,576.1 ps  +69.9 ps
shift       +9,138.6 ps   +171.0 ps    +9,576.2 ps  +76.0 ps
==========  ============  ===========  ===========  ===========

Sign-off's ``frozen`` check on ``ice_fix`` passed 10 of 10 items (base
layers, clock tree, ports, pins, pin order, outline and M8, M9, V7 and V8
against the base) on the first spare build. ``doc/fix_apb_island.png`` shows
the island with the six spares and their new nets.

The ECO on the new base added 67 cells, resized 6, moved none and removed
an input buffer and a hold buffer (``input13480``, ``hold128475``), which
``signoff/ice_eco.toml`` now lists; its 3% ceiling is 3,846 of 128,208.

Not run here
------------

The whole sign-off of the four revisions ran as the record runs of run 021.
The patch was checked by simulation only in this run; the equivalence
proofs come with the sign-off's ``equiv`` and ``rtl`` checks and
``tools/equiv.sh`` there.
