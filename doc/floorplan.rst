ICE floorplan
=============

The ICE block is a rectangle of about 3:2 with its 34 SRAMs in two bands along
the north and south core edges and the logic in the spine between them. Data
enter at the west (tones) and north (LLRs), run east through the fetch, the
lanes and the smoother, and leave at the east edge. The outline follows from the
first synthesis of the RTL and is fixed at RTL freeze. The figures below are
those of the frozen RTL, and ``flow/floorplan.py`` writes those of each build
into ``build/ice/2_floorplan.json``.

Core size
---------

The core is sized for 66% utilization, counting the scan flops and the taps,
because the floorplan stage swaps every flop for its scan twin and then adds
the taps.

=====================================  ============
Item                                   Area (um2)
=====================================  ============
standard cells of the netlist          16,235
scan flops over plain flops (23,809)   1,736
taps (estimate from the outline)       526
SRAMs (32 of 16.72 x 84, 2 of          45,666
16.72 x 21.6)
total                                  64,162
=====================================  ============

At 66% that asks for 97,215 um2. The height is rounded up to a multiple of
2.16 um, which is both 8 rows and 45 pitches of the M4 tracks on which the SRAM
pins must land, and the width up to a multiple of 0.216 um, so that the core is
a whole number of sites and the channel width lies on the 1 nm grid. The
figures are those of the frozen RTL (run 007); ``flow/floorplan.py`` writes
them to ``build/ice/2_floorplan.json``.

========================  =========
Figure                    Value
========================  =========
core width                381.456 um
core height               254.88 um
die margin, every side    2.16 um
die                       385.776 x 259.2 um (99,993 um2)
spine height              86.88 um
utilization               65.99%
========================  =========

The die margin is 2.16 um so that the core's corners also lie on the row and
track grid.

Macro bands and channels
------------------------

Each band is eight facing pairs. The west macro of a pair is mirrored so that
its pins face east, the east macro faces west, and the backs of neighbouring
pairs abut. A band therefore fills the core width exactly::

    channel = (core width - 16 x 16.72) / 8 = (381.456 - 267.52) / 8 = 14.242 um

This is well above the least of 8 um. Rows stop 1.08 um short of every macro,
so a channel keeps 12.1 um of rows for the read registers, the bank mux and the
hold buffers of the SRAM inputs. The X and Y pairs take the west half of the
bands, because each is read once a tone, and the H pairs, read every cycle, lie
over the lanes in the east half. The two coefficient macros stand one above the
other in the spine, west of the smoother, with their pins facing east.

The output registers are held in a region 12 um wide at the east end of the
spine's north half, beside their pins. The north half of the spine under the
last two pairs (95 um from the east edge) and the north channels of pairs 6
and 7 are placed at no more than 50% density during global placement, to leave
room for the buffers of the ECO.

Pins
----

Pins alternate between two layers along each edge, so that pins of one layer
stand twice the pin pitch apart.

===========================  =======  ======  ===========================  ============
Interface                    Edge     Pins    Stretch                      Layers
===========================  =======  ======  ===========================  ============
tones                        west     131     the spine, 84.9 um           M4, M6
LLRs                         north    106     the west half, 188 um        M5, M7
equalized output             east     67      the spine's north half       M4, M6
APB, clocks, resets, scan    south    119     see below                    M5, M7
===========================  =======  ======  ===========================  ============

The tone pins stand 0.65 um apart, the LLR pins 1.79 um and the equalized pins
0.54 um, with ``eq_ready`` in the middle of its group. On the south edge
``clk`` sits at the mouth of the channel of pair 4 (H4 and H12), with ``rst_n``,
``scan_en`` and ``test_mode`` beside it, and ``pclk`` at the mouth of the
channel of pair 6, with ``presetn`` beside it and the APB pins over pairs 5
to 7. The two
ports of each core chain stand at the middle of that chain's strip, and those of
the ``pclk`` chain beside ``pclk``. Where pins crowd, they are pushed apart to
0.5 um.

Signals route on M2 to M7. M1 holds the rails and the cells' pins, and M8 and
M9 carry only the supplies.

Scan chains
-----------

The flops are swapped for SDFH after the floorplan and stitched after global
placement. The 15 core chains split the ``clk`` flops into strips of equal
count from west to east, and each chain runs north and back south through its
strip in four columns, so that it starts and ends near its ports. The
``pclk`` flops form chain 15. A flop whose data come from the other clock
never ends a chain.

Within a chain, the flops of one clock net follow each other, and the groups
keep the order of their middle flops. Flops under different clock gates
differ in arrival by more than a direct scan path's delay, so a link between
them needs hold buffers in shift mode. In run 007, which stitched by place
alone, a third of the links crossed a gate and carried 5,700 of the 6,100
hold buffers on shift paths; grouping cut the shift hold buffers at the route
stage from 1,605 to 87 and adds 2.4% to the routed wire
(``runs/009-cells-added.rst``).

Clock trees
-----------

``clk`` has one tree of LVT buffers (BUFx4 to BUFx16f, a BUFx24 at the root)
and no inverters, built on M5 and M6 wire estimates with a skew bound of
25 ps and a slew aim of 70 ps at the registers. The 210 clock gates (176
for register groups and, since release 1.1, one in each SRAM wrapper) are
balanced against the free branches by the tree builder, which pads free
registers with chains of single-load buffers. Where it overshoots, by more
than 15 ps past the mean of the register's group, the flow takes the last
buffer of the chain off (``flow/clock_padding.tcl``; two registers in run
018, one of them the launch of the worst setup paths). ``pclk`` has a tree
of its own. Every clock net that drives no register or SRAM directly is a
trunk net and is routed with double spacing (rule ``clock_trunk``); the
leaf nets are routed with the default rule.

The SRAM clock pins are aimed 70 ps ahead of the register mean at SS. That
meets most of the macros' 50 ps input hold without delay cells on the 4,400
SRAM inputs and gives the read paths the same time. The flow does this
without hand-built taps: the tree builder reads a run-time copy of each SRAM's Liberty with a
clock-tree path of 70 ps on ``clk`` (``scripts/sram_tree_views.py``), so it
balances each SRAM pin that much ahead of the registers; since release 1.1
it does so through the SRAM's own gate, which stops the clock in cycles
without the chip enable (review row L2). After routing the pins lead by
43.4 to 63.0 ps at SS and 18.8 to 36.9 ps at FF, short of the aim in the
north band, and the hold repair pads the inputs that need it
(``runs/018-sram-clock-gates.rst``). Timing and sign-off
read the kit's own views. Taps picked by query from the standing tree were
tried first. Each pair of macros sits up to 84 um up its channel from the
spine, and no tree net near it was early enough, so the pins landed 10 to
50 ps late or spread over 60 ps.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The clock port stands on the south edge at x = 216.7 um. Measured from it
(Manhattan distance), the spine's registers lie up to about 390 um away, the
south band's SRAM clock pins (on the macros' channel edges) up to about
300 um, and the north band's up to about 450 um. On release 1.0's tree
(``runs/015-area-power-recovery.rst``, placement estimates at SS) the earliest
tree buffer at a given distance is reached at about 60 ps at 150 um, 120 ps
at 250 um, 180 ps at 350 um and 250 ps at 450 um: some 0.55 ps per um of
buffered M5 and M6 wire from the port, root included, or one stage of 30 to
45 ps for each 70 to 80 um. Behind that come a cluster buffer (about 35 ps)
and, for the 94% of registers behind a gate, the gate and its leaf buffer
(about 55 ps).

* Spine: 215 ps of reach to 390 um and 90 ps of gate and leaves give about
  305 ps at the farthest gated register; a tree balanced to it has a mean
  of about 300 ps.
* South band: 165 ps to 300 um and 35 ps of leaf give the SRAM pins about
  200 ps; with the 70 ps offset that asks only 270 ps of the registers.
* North band: 250 ps to 450 um and 35 ps of leaf give the far SRAM pins
  about 285 ps, and the offset then asks for a register mean of at least
  about 355 ps at 70 ps, 335 ps at 50 ps and 315 ps at 30 ps.

The north band therefore sets the mean, not the spine: release 1.0's
384 ps after the tree (352 ps after routing) is within 30 ps of what its
offset allows, and the 5% on-chip variation then takes about 30 ps from a
path whose launch and capture part after the first two levels. A mean near the
spine's 300 ps needs the north band's pins reached faster than the builder
does (a trunk of its own up the spine to the band) or a smaller offset paid
for with hold buffers on the SRAM inputs. The trials of run 015 with the
tree builder's settings came no nearer than 362 ps (offset 30 ps).

With the SRAM clock gates of release 1.1 the builder takes the second way
by itself: it gives the north band's far SRAMs a shorter lead (the
smallest offsets are all in that band) and balances the registers at a mean
of 347.0 ps after routing (run 018), against 395.0 ps in run 017 without
the gates.

``flow/clock_report.tcl`` reports, after the tree, the routing and the
final stage, the late arrivals at SS and the early ones at FF for every
register group (clock, unit, gated or free branch), with the skew inside
each group, and each SRAM pin's arrival and offset. The figures of the last
run stand in ``runs/``.

Padding trim
~~~~~~~~~~~~

The tree builder balances free registers against gated ones by padding their
clock with chains of buffers that each drive one pin, and now and then it
overshoots. With the SRAM clock gates it took
``u_equalizer.second_2_copy[1]``, the select of 48 multiplier inputs, to
26 ps past its group's mean, and that register launched the worst setup
paths of the block (run 018).

After the tree and before its repair, a register whose late arrival lies
more than 15 ps past the mean of its group (clock, unit, gated or free
branch, as the clock report groups them) loses the last buffer of its chain,
and its clock pin takes the net one stage up. This is done only where that
buffer drives the register alone and is itself driven alone, so a register
on a shared leaf net is left as it is. The log names every trimmed
register. The hold repair after the tree mends what the earlier clock costs
at the register's loads.

Routing
-------

Global routing reduces the capacity of M2 by 45%, M3 by 30% and M4 to M7
by 20%, because the cells' pins and the M2 rails crowd the lower layers.
After a repair on the global routes the detailed router runs on M2 to M7.
The technology LEF has no antenna rules, so no antenna repair is made and
the antenna checks have nothing to judge. The timing ECO on the routed
database (``flow/eco.tcl``) repairs setup, hold and the slew and load limits
on extracted wires, reroutes only what it touched, and changes no threshold
voltage. Fill then places decaps first and fillers after, each gap with the
threshold voltage of its neighbours, whose implants differ.

The full adder (FAx1) has V1 cuts in its pins that lie 9 nm off the router's
grid. In run 007 the router put 4,709 vias on the next M2 track beside them,
18 nm away and partly overlapping, which the deck's corner rule V1.S.2 forbids
and the technology LEF does not state. Before detailed routing the flow adds
to each full adder an obstruction 5 nm larger than each of those cuts, so the
router keeps its vias a track further off. The obstruction stays in the
database, so the ECO stage's reroute keeps to it too.

Threshold recovery
~~~~~~~~~~~~~~~~~~

The setup repair after the tree sizes all cells together and turns many of
them to SLVT on paths that already met (55,554 swaps in run 018). On the
global routes, after their repair, the flow takes back the ones that timing
does not need (``flow/vt_recovery.tcl``). Such a cell becomes the LVT cell of
the same footprint and pins, so neither placement nor routing changes.

* A cell's slack is the worst late slack at its outputs over the loaded
  corners.
* Every SLVT cell with more than 40 ps of slack is swapped.
* Every swapped cell that has fallen under 20 ps then goes back, round by
  round, until none does (at most six rounds).

A path through a swapped cell therefore keeps at least 20 ps by the flow's
estimate, and a path through no swapped cell keeps its slack. The slower
cells only add hold slack. In run 018, 14,886 cells went to LVT and 51 came
back, and the SLVT share ended at 13.30%.

ECO port margins
----------------

The ECO revision raises the LLR budget from 296 to 400 ps and the equalized
budget, ``eq_ready`` included, from 296 to 370 ps. Sign-off times the base at
296 ps, but the placement, tree, routing and timing ECO stages read the
constraints and then set the ECO's budgets on those ports
(``flow/port_budgets.tcl``), so every repair works to the ECO's figures. The
base then keeps at least 104 ps on the LLR paths and 74 ps on the equalized
ones, unless a path misses at the ECO budget. Every stage writes the worst
slack of four groups (LLR inputs, ``llr_ready``, equalized outputs,
``eq_ready``) to its metrics, and the final stage writes them at both
budgets. The stage check in CI fails on a negative slack at the ECO budgets
that the pending list does not give.

Spare cells
-----------

The base layout carries islands of spare gates for metal-only fixes
(``flow/spares.tcl``), and release 1.3 makes no fix on them. They are created
right after global placement, so that the islands sit where the logic already
lies, and the detailed placer legalizes them with everything else. Each island
has its own tie cell (TIELOx1, RVT), which holds every input of the island
low, and every output is left without a net. The gates and tie cells are
marked dont_touch, so no later repair sizes, removes or buffers them.

Reach
~~~~~

We model a fix as a path from a register through three spare levels (a
decode term, an AND or OR term and the mux) and two levels of the existing
logic that it joins, into a register. Every level is taken at the slowest
master of the mix on a 5 um wire, except that the launch register drives a
wire of length L into the island and the last level drives a wire of length
L back out. ``scripts/spare_reach.py`` times this path from the SS Liberty
(RVT, SDFHx1 at both ends) and the flow's signal wire RC (32.3 ohm/um and
0.173 fF/um), with lumped loads, Elmore wire delay and the 5% derate on data.
The path must meet 740 ps less the 25 ps of uncertainty, about 30 ps of
clock OCV between launch and capture (see Clock insertion delay) and the
release's setup target of 10 ps, which leaves 675 ps. Its output, with
AO22x1 as the slowest stage:

========  =========  ==========  ===========
Wire L    Path (ps)  Slack (ps)  Worst slew
(um)                             (ps)
========  =========  ==========  ===========
0         380.2      294.8       27
25        477.5      197.5       73
50        579.8      95.2        143
75        677.5      -2.5        204
100       780.1      -105.1      269
========  =========  ==========  ===========

The path meets with 74 um of wire at each end. Routes run about 1.25 times
the Manhattan distance, so no logic should lie more than 59 um (Manhattan)
from an island, and ``flow/spares.tcl`` places the islands to that reach.

Islands
~~~~~~~

============  ============================================  =======  ======
Names         Place                                         Islands  Sets
                                                                     each
============  ============================================  =======  ======
s00 to s11    spine, the middle of each cell of a 6 x 2     12       1
              grid (63.6 x 43.4 um cells)
cn0 to cn7    north channels, half way up                   8        1
cs0 to cs7    south channels, half way up                   8        1
apb           the mean position of the APB logic            1        2
out           5 um west of the output register region,      1        1
              half way up it
============  ============================================  =======  ======

* The spine grid is the one with the fewest islands whose half cell width
  and half cell height add up to no more than the reach (31.8 + 21.7 =
  53.5 um). One row would take 13 islands and three rows 15.
* A channel island lies at most 42 um along and 7 um across from any cell of
  its channel.
* The spine islands s04 and s10 fall on the coefficient macros and go to the
  nearest rows beside them.
* The APB island carries two sets, because the decode error fix of release
  1.2 was made there (review row M2, about seven gates).

Everything is found by query: the macros by master, the bands by the side of
the core's middle on which they stand, the channels as gaps between
neighbouring macros of a band, the APB logic by its instance names
(``u_apb*``) and the output registers by their region. With
``PICTURE_SPARES=1``, ``scripts/picture.tcl`` marks the spare cells on the
picture of a layout.

Mix
~~~

The mix holds the cells that a late fix usually needs: decode terms, AND and
OR terms, a mux and a buffer.

=============  ====  ==============================================
Master (RVT)   Set   Use
=============  ====  ==============================================
INVx1          2     polarity, the select of a mux
BUFx2          1     a long new wire
NAND2x1        2     decode terms
NOR2x1         2     decode terms
NAND3x1        1     wider decode terms
NOR3x1         1     wider decode terms
AND2x2         1     AND term in true polarity
OR2x2          1     OR term in true polarity
AO21x1         1     a term ORed into a next state
AOI21x1        1     the same, inverted
OAI21x1        1     an enable on an OR term
AO22x1         1     2:1 mux, with INVx1 on the select
AOI22x1        1     2:1 mux, inverted
=============  ====  ==============================================

One set is 16 gates of 1.604 um2. The kit has no 2:1 mux, and AOI211,
OAI211, OAI221 and AOI222 come only in sizes that the flow bars (review row
M4). AND2, OR2 and BUF have no x1 size. We leave the XOR cells out, since a
late fix rarely needs parity or a comparison.

Number and area
~~~~~~~~~~~~~~~

The 30 islands hold 31 sets: 496 gates and 30 tie cells, 526 cells of
51.0 um2.

* Cell area. Release 1.1's release run 019 ended at 20,597.0 um2 against
  the goal of 21,000 um2, a margin of 403 um2. The timing repair after the
  tree moves the area by up to about 4,000 buffers from one netlist to the
  next (run 015), some 290 um2 at BUFx2, so the spares must stay well under
  the remaining 110 um2 or so. They take 51.0 um2.
* Placed instances. The spares add 526 placed instances. Release 1.1's goal
  of 128,000 was already missed at 132,534, and the base of run 023 has
  132,976, spares included.

Trial builds
~~~~~~~~~~~~

In run 020 we built release 1.2's netlist and floorplan through the final
stage three times at four threads: without spares (the layout is the same as
at eight threads, with the figures of runs 018 and 019), with an earlier grid
of 34 islands at a 50 um pitch, and with the islands above. No spare lies on a
timed path, and the placements before the timing repair hardly differ (1,689
and 1,688 endpoints failing setup). The repairs then take different turns, so
most of the differences below come from the repair and not from the spares.
Setup and hold are the flow's figures at its last stage.

================================  ==========  ==========  ==========
Figure                            No spares   34 islands  30 islands
================================  ==========  ==========  ==========
spare cells                       0           594         526
spare area (um2)                  0           57.6        51.0
cell area (um2)                   20,597.0    20,336.1    20,191.0
placed instances                  132,534     130,434     128,084
placed, spares left out           132,534     129,840     127,558
setup (ps)                        +11.7       +3.5        +0.9
hold (ps)                         +5.8        +6.1        +6.3
register mean, routed (ps)        347.0       393.5       365.2
global route overflow (gcells)    17          40          40
router DRC violations             0           0           0
================================  ==========  ==========  ==========

Both builds with spares end with less area and fewer cells, but with less
setup slack than the release's +10 ps. The routed repair was then given
threshold swaps and an area price (``flow/eco.tcl``), which took run 020's
base to +7.7 ps in the flow and +8.4 ps in the sign-off, at 20,200.1 um2 and
128,208 placed instances (``runs/020-spares-and-fix.rst``); the setup goal
stays open. In both the tree came out deeper, the
padding trim found no register past 15 ps, and the worst paths start again at
``u_equalizer.second_2_copy[1]``. The final netlist of the 30-island build was
proved equal to the RTL, its scan chains shifted cleanly, and the early
sign-off checks passed on its placed layout. The whole sign-off was not run
on either build.

The base of release 1.3 (run 023) keeps the 30 islands. It has 132,976
placed instances, 526 of them spares, with +8.4 ps of setup and +6.0 ps of
hold in the flow.

Flip-flops
~~~~~~~~~~

We keep no spare flip-flops. A metal-only fix such as release 1.2's changes
the next-state logic of registers that already hold the state (review row
M2). A spare flop would need a clock. Left off the tree it would be an unclocked flop outside
the scan chains, and on the tree it would be a clock sink that a metal-only
fix could not rewire, since a metal-only fix freezes the clock tree. With
dont_touch it would also stop the tree builder (review row M7). A fix that
needs a new register is therefore not a metal-only fix.

Names
~~~~~

Each gate is named ``spare_<island>_<kind>_<n>`` (``spare_s07_nand2_0``),
each tie cell ``spare_<island>_tielo`` and its net ``spare_<island>_low``.
A spare is free while its output has no net. A fix takes a free spare's
inputs off the tie net and joins them and the output to the nets of the
fix. Note that odb refuses to change the connections of a dont_touch
instance, so the fix clears the flag on the spares it uses. The tie nets
carry no dont_touch.

Power grid
----------

Each supply has M1 rails with M2 followpins, M5 straps (0.12 um) every 5.4 um,
M8 straps (1.6 um) every 10.8 um and M9 straps (1.6 um) every 21.6 um. The M9
straps are the block's supply pins. Over each band macro the M5 straps come
every 2.7 um, and over each coefficient macro every 1.35 um, to tie the
macros' M4 supply pins to the M8 straps.

Each M5 strap joins an M8 strap through a stack of V5, V6 and V7 arrays of
eight rows of cuts at a pitch of 78 nm. The stack's M6 and M7 pads are then
0.60 um tall, inside the deck's 0.64 um limit on the width of those layers
(M6.W.2, M7.W.2). A full array under the 1.6 um M8 strap made them 1.54 um
tall and broke M6.W.2 at every stack (run 007). Its V7 array was also one row
longer than the V6 array below, so the outer V7 cuts had no M7 enclosure
(V7.M7.EN.1). With eight rows on every layer the arrays line up, and the 78 nm
pitch keeps 46 nm between cuts, above the 45 nm of V6.S.1-2-3 and
V7.S.1-2-3. Narrower M8 straps were tried first (run 008): 0.544 um straps
cleared both rules, but their three times higher resistance and the shorter
arrays took the drop at the coefficient macros to 3.9%.

The drop is worked out at the typical corner (0.70 V), where the limit of 3%
is 21 mV on each rail. The drop of the top level's grid and bumps adds to the
block's own, so the block aims at a third of the limit.

Current
~~~~~~~

The currents are estimates, since the SRAM power rests on the
specification's 3.5 mW for each macro and on the kit's typical-only SRAM
views.

* SRAMs: 7.3 mW each in the sign-off's power run (run 007), 3.5 mW of it added
  to the typical view's figure so that every macro counts as active. That is
  10.4 mA a macro, 7.4 uA/um2 over a band macro (16.72 x 84 um) and
  29 uA/um2 over a coefficient macro (16.72 x 21.6 um).
* Logic: 284 mW for the whole block in run 007, which leaves about 0.40 A for
  the logic over the rows of the spine and the channels, 51,300 um2, so
  J = 7.8 uA/um2.

Drop on one rail
~~~~~~~~~~~~~~~~

Wire resistances are per um of length, scaled from the kit's values at the
least width: M1 70.4 ohm/um and M2 46.2 ohm/um at 18 nm, M4 5.07 ohm/um at the
macros' 0.096 um pins, M5 3.86 ohm/um at 0.12 um, M8 0.25 ohm/um at 1.6 um. A
via cut is 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7
and 6.3 ohm on V8, so a stack of eight rows from M5 to M8 is 3.5 ohm. A
segment of length L fed at both ends with current i per um drops i r L^2 / 8
at its middle.

=================================  ======================================  =========
Path, logic rows                   Figures                                 Drop (mV)
=================================  ======================================  =========
M1 and M2 rails between M5 straps  i = 0.54 um x J = 4.2 uA/um,            0.4
                                   r = 27.9 ohm/um, L = 5.4 um
vias M2 to M5                      4.2 uA/um x 5.4 um = 23 uA              1.1
                                   through 46 ohm
M5 straps between M8 straps        i = J x 5.4 um = 42 uA/um,              2.4
                                   r = 3.86 ohm/um, L = 10.8 um
vias M5 to M8                      J x 5.4 x 10.8 um2 = 0.46 mA,           1.6
                                   eight cuts a layer, 3.5 ohm
M8 straps between M9 straps        i = J x 10.8 um = 84 uA/um,             1.2
                                   r = 0.25 ohm/um, L = 21.6 um
vias M8 to M9                      1.8 mA through 196 cuts                 0.1
total                                                                      6.8
=================================  ======================================  =========

The coefficient macros draw a band macro's current from a quarter of its area,
and run 007's grid fed them as it fed the logic. Their feed is worked out
below for one macro, with the M8 term as above.

=================================  ======================================  =========  =========
Path, coefficient macro            Figures (new grid)                      Run 007    New grid
                                                                           (mV)       (mV)
=================================  ======================================  =========  =========
M4 pins between M5 straps          21 uA/um, r = 5.07 ohm/um,              0.4        0.0
                                   L = 5.4 um, now 1.35 um
M5 straps between M8 straps        10.4 mA over 12 straps of 21.6 um       9.0        2.3
                                   (3 before), r = 3.86 ohm/um,
                                   L = 10.8 um
vias M5 to M8                      24 stacks of 3.5 ohm (6 stacks of       2.4        1.5
                                   1.4 ohm before), 10.4 mA
M8 and vias to M9                  as for the logic rows                   1.3        1.3
total                                                                      13.1       5.1
=================================  ======================================  =========  =========

Run 007's sign-off analysis put the worst drop, 14.1 mV (2.02%), on the
coefficient macros, close to the 13.1 mV above, while the logic rows stayed
near 8 mV. With the new grid the estimate is about 5 mV at the macros and
7 mV in the logic rows. The sign-off analysis of run 011 measured:

==================  ===========  ===========
Worst drop          VDD (mV)     VSS (mV)
==================  ===========  ===========
logic rows          7.4          7.8
band macros         6.1          3.1
coefficient macros  9.4 (1.35%)  6.3
==================  ===========  ===========

The logic rows match the estimate. The coefficient macros still carry the
worst drop on VDD, about twice the estimate, so the M8 straps and the M9 feed
above them take more than the hand figure allows. That is above the aim of
a third of the limit (7 mV), but within the 3% limit with 1.65% left for the
top level's grid and bumps on VDD. The M5 term grows with
the M5 pitch times the square of the M8 pitch, so narrowing the M8 straps or
thinning them out would undo this.

These figures rest on the sign-off's power figures and on the SRAMs' typical
view. The sign-off's drop analysis on the routed block replaces them.
