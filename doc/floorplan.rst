ICE floorplan
=============

The ICE block is a rectangle of about 3:2 with its 34 SRAMs in two bands along
the north and south core edges and the logic in the spine between them. Data
enter at the west (tones) and north (LLRs), run east through the fetch, the
lanes and the smoother, and leave at the east edge. The outline follows from the
first synthesis of the RTL and is fixed at RTL freeze. The figures below are
those of the current netlist (108,678 cells after synthesis) and are written by
``flow/floorplan.py`` into ``build/ice/2_floorplan.json`` on every build.

Core size
---------

We size the core for 66% utilization, counting the scan flops and the taps,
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

At 66% that asks for 97,215 um2. We round the height up to a multiple of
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

Clock trees
-----------

``clk`` has one tree of LVT buffers (BUFx4 to BUFx16f, a BUFx24 at the root)
and no inverters, built on M5 and M6 wire estimates with a skew bound of
25 ps and a slew aim of 70 ps at the registers. The 177 clock gates are
balanced against the free branches by the tree builder. ``pclk`` has a tree
of its own. Every clock net that drives no register or SRAM directly is a
trunk net and is routed with double spacing (rule ``clock_trunk``); the
leaf nets are routed with the default rule.

The SRAM clock pins lead the register mean by 70 ps at SS. That meets the
macros' 50 ps input hold without delay cells on the 4,400 SRAM inputs and
gives the read paths the same time. The flow does this without hand-built
taps: the tree builder reads a run-time copy of each SRAM's Liberty with a
clock-tree path of 70 ps on ``clk`` (``scripts/sram_tree_views.py``), so it
balances each SRAM pin that much ahead of the registers. Timing and sign-off
read the kit's own views. We first tried taps picked by query from the
standing tree. Each pair of macros sits up to 84 um up its channel from the
spine, and no tree net near it was early enough, so the pins landed 10 to
50 ps late or spread over 60 ps.

``flow/clock_report.tcl`` reports, after the tree, the routing and the
final stage, the late arrivals at SS and the early ones at FF for every
register group (clock, unit, gated or free branch), with the skew inside
each group, and each SRAM pin's arrival and offset. The figures of the last
run stand in ``runs/``.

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

Power grid
----------

Each supply has M1 rails with M2 followpins, M5 straps (0.12 um) every 5.4 um,
M8 straps (1.6 um) every 10.8 um and M9 straps (1.6 um) every 21.6 um. The M9
straps are the block's supply pins. Over the SRAMs, M5 straps at the same pitch
tie the macros' M4 supply pins to the M8 straps.

The drop is worked out at the typical corner (0.70 V), where the limit of 3%
is 21 mV on each rail. The drop of the top level's grid and bumps adds to the
block's own, so we aim the block at a third of the limit.

Current
~~~~~~~

* SRAMs: 34 x 3.5 mW = 119 mW, or 5.0 mA a macro (3.6 uA/um2 over it).
* Logic: the synthesis power estimate with the activity of the workload run is
  151 mW at the slow corner, with no clock tree. The run stopped at a latency
  assertion after 56 us, so the activity is that of the training symbols and
  the first data symbols. We allow 1.5 times that for the clock tree and the
  repair buffers, and 1.23 times for the typical supply ((0.70 / 0.63)^2),
  which gives 280 mW (an estimate).
* The logic current (0.40 A) spreads over the rows of the spine and the
  channels, 51,300 um2, so J = 7.8 uA/um2.

Drop on one rail
~~~~~~~~~~~~~~~~

Wire resistances are per um of length, scaled from the kit's values at the
least width: M1 70.4 ohm/um and M2 46.2 ohm/um at 18 nm, M5 3.86 ohm/um at 0.12 um,
M8 0.21 ohm/um at 1.6 um. A via cut is 17.2 ohm on V1 to V3, 11.8 ohm on V4 and
V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8. A segment of length L fed at both
ends with current i per um drops i r L^2 / 8 at its middle.

=================================  ======================================  =========
Path                               Figures                                 Drop (mV)
=================================  ======================================  =========
M1 and M2 rails between M5 straps  i = 0.54 um x J = 4.2 uA/um,            0.4
                                   r = 27.9 ohm/um, L = 5.4 um
vias M2 to M5                      4.2 uA/um x 5.4 um = 23 uA              1.1
                                   through 46 ohm
M5 straps between M8 straps        i = J x 5.4 um = 42 uA/um,              2.4
                                   r = 3.86 ohm/um, L = 10.8 um
vias M5 to M8                      J x 5.4 x 10.8 um2 = 0.46 mA,           0.6
                                   about 20 cuts a layer, 1.4 ohm
M8 straps between M9 straps        i = J x 10.8 um = 84 uA/um,             1.0
                                   r = 0.21 ohm/um, L = 21.6 um
vias M8 to M9                      1.8 mA through 196 cuts                 0.1
total                                                                      5.6
=================================  ======================================  =========

The total is 5.6 mV, 0.8% of the supply, against the block's aim of 1% and the
limit of 3%. The M5 term grows with the M5 pitch times the square of the M8
pitch, so halving the M8 density would take it alone to 9.4 mV, past the aim.
Each SRAM draws its 5.0 mA through three M5 straps of 84 um fed every 10.8 um,
which drops 1.1 mV on the strap and 0.3 mV in the vias to M8.

These figures rest on an estimate of the logic's power and on the SRAMs'
typical view. The sign-off's drop analysis on the routed block replaces them.
