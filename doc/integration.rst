ICE integration notes
=====================

ICE is delivered as one hard block, the cell ``ice``, in a die of
385.776 x 259.2 um. It ships in two revisions with the same cell name, the
same ports and the same outline, both built from the same RTL:

* ``ice``, the base, with the equalized bus on the east edge;
* ``ice_eco``, the I/O and pin ECO of the routed base, with the equalized bus
  on the east end of the north edge and longer LLR and equalized budgets.

Take ``ice_eco`` if the top level moves the decoder cluster as planned, and
``ice`` if the cluster stays where it is. Both end an APB access to an
unmapped address with ``apb_pslverr`` (*ICE interface*, section "Registers").
The two are not mixed: the pin order, the views and the budgets of one
revision go together. The views of each revision (GDS, abstract LEF, Liberty
at SS and FF, netlist, SPEF at SS and FF, SDC of each mode, routed database)
are built by ``make views`` into ``build/ice/views`` and
``build/ice_eco/views`` (``make eco-views`` for the ECO alone). Each Liberty
view is written in a session with one corner loaded, from constraints with no
driving cell on any input, the clock port included.
The pin order of each revision is ``doc/pins/ice.csv`` and
``doc/pins/ice_eco.csv``, written by ``make pins``. Along each edge the pins
are counted from west to east (north and south) or from south to north (east
and west).

The figures below name their run. Run 011 is release 1.0's base, signed
off; run 012 is the ECO stage built on run 011's routed database. Release
runs 013 and 014 rebuilt both from the sources on clean checkouts with the
same layouts; run 014 signed off both at the release bars
(``runs/014-release.rst``). Release 1.1's figures that differ stand in the
section "Release 1.1".

Size and schedule
-----------------

The block is built at ``LANES`` = 2. An iteration, a full update pass and its
equalization pass, then takes 15,914 cycles (bench run ``workload``, figure
``iteration_cycles``), so one iteration fits in a data symbol of 18,360
cycles (13.6 us) and two do not. The top level must therefore send one data
fill with symbol end for each data symbol, carrying the symbol's pilot beats,
as the bench's workload does. The specification's two-iteration schedule, a
pilot fill and then a data fill, needs about 25,000 cycles at 2 lanes and
falls behind on every symbol. Training fields take the specification's
fills (a packet fill, then training fills, each with symbol end).

The RTL builds at ``LANES`` 2 to 4. At 5 and 6 the smoother writes two H
words a cycle and the memories have one H write port, so those sizes are not
built and elaboration stops with an error.

Release 1.3
-----------

Release 1.3 keeps the ports, outline, pin order, budgets and spare islands
of 1.2, and both revisions are laid out again from the RTL that carries the
decode errors and the repairs of the tone port and the mapper (*ICE
interface*, sections "Tone port" and "LLR port"). The figures that differ
from release 1.2, from the flow's final databases of run 023 (SS late, FF
early; slack at each revision's own budgets):

=====================================  ==============  ==============
Figure (flow)                          Release 1.2     Release 1.3
=====================================  ==============  ==============
``clk`` registers, mean, SS            365.2 ps        372.1 ps
``clk`` registers, range, SS           349.7 to 385.2  349.3 to 390.6
``clk`` registers, mean, FF            197.9 ps        200.9 ps
SRAM pins ahead of the ``clk`` mean,   46.9 to 64.1    47.9 to 76.4
SS
SRAM pins ahead of the ``clk`` mean,   24.9 to 38.3    20.1 to 43.2
FF
base: LLR inputs, setup                +131.4 ps       +136.9 ps
base: ``llr_ready``, setup             +181.8 ps       +174.1 ps
base: equalized outputs, setup         +170.0 ps       +169.5 ps
base: ``eq_ready``, setup              +125.6 ps       +158.9 ps
ECO: LLR inputs, setup / hold          +27.4 / +12.6   +32.9 / +13.2
ECO: ``llr_ready``, setup / hold       +77.8 / +80.6   +70.3 / +99.9
ECO: equalized outputs, setup / hold   +12.3 / +59.7   +13.6 / +50.0
ECO: ``eq_ready``, setup / hold        +14.1 / +49.1   +13.0 / +52.0
=====================================  ==============  ==============

The ``clk`` mean is 6.9 ps later than release 1.2's, so a top level
balanced to 1.2 must take the new mean from the views of 1.3.

Release 1.2
-----------

Release 1.2 keeps the ports, outline, pin order and budgets of 1.0 and
1.1. The base carries 30 islands of spare gates (496 gates of 13 RVT
masters and 30 tie cells, 51.0 um2, the floorplan notes, "Spare cells"),
and the fixes end an APB access to an unmapped address with
``apb_pslverr`` (``doc/interface.rst``). Release run 022 (commit
``f9c3474``, clean checkout) signed off all four revisions at the release
bars with final DEFs equal byte for byte to those of the record runs 021,
and wrote the views of all four (``runs/022-release.rst``).

==================  ==============================  =======================
Revision            Change against its start        Free spare gates
==================  ==============================  =======================
``ice``             spares placed, function of 1.1  496
``ice_eco``         pins and port buffers           496
``ice_fix``         6 spares of the APB island and  490 (26 in the APB
                    14 nets, on M2 to M7            island)
``ice_eco_fix``     the same 6 spares and 14 nets   490 (26 in the APB
                                                    island)
==================  ==============================  =======================

The figures that differ from release 1.1, from the flow's final databases
of run 020 (SS late, FF early; slack at each revision's own budgets). The
fixes change no clock cell and no port path, so they take their start's
figures:

=====================================  ==============  ==============
Figure (run 020, flow)                 Release 1.1     Release 1.2
=====================================  ==============  ==============
``clk`` registers, mean, SS            347.0 ps        365.2 ps
``clk`` registers, range, SS           331.6 to 367.1  349.7 to 385.2
``clk`` registers, mean, FF            185.5 ps        197.9 ps
``pclk`` registers, mean, SS           220.6 ps        255.0 ps
SRAM pins ahead of the ``clk`` mean,   43.4 to 63.0    46.9 to 64.1
SS
SRAM pins ahead of the ``clk`` mean,   18.8 to 36.9    24.9 to 38.3
FF
base: LLR inputs, setup                +135.1 ps       +131.4 ps
base: ``llr_ready``, setup             +172.7 ps       +181.8 ps
base: equalized outputs, setup         +159.8 ps       +170.0 ps
base: ``eq_ready``, setup              +118.4 ps       +125.6 ps
ECO: LLR inputs, setup / hold          +31.1 / +18.0   +27.4 / +12.6
ECO: ``llr_ready``, setup / hold       +68.7 / +96.1   +77.8 / +80.6
ECO: equalized outputs, setup / hold   +14.8 / +59.9   +12.3 / +59.7
ECO: ``eq_ready``, setup / hold        +16.8 / +44.0   +14.1 / +49.1
=====================================  ==============  ==============

The ``clk`` mean is 18.2 ps later than release 1.1's, since the tree came
out one level deeper (``runs/020-spares-and-fix.rst``). A top level
balanced to 1.1 must take the new mean from the views of 1.2. The register
range is as wide as before.

Release 1.1
-----------

Release 1.1 keeps the ports, outline, pin order and budgets of 1.0. Its RTL
loads the configuration registers with an enable (review row L1) and gates
each SRAM's clock on its chip enable (review row L2), and its flow takes
unneeded SLVT cells back to LVT (``runs/018-sram-clock-gates.rst``).
Release run 019 (commit ``87f8cef``, clean checkout) signed off both
revisions at the release bars with final DEFs equal byte for byte to run
018's, so run 018's figures are release 1.1's (``runs/019-release.rst``).
The sections below keep release 1.0's figures; these are the ones that
differ, from the flow's final databases of run 018 (SS late, FF early; slack at each
revision's own budgets, setup at SS, hold at FF):

=====================================  ==============  ==============
Figure (run 018, flow)                 Release 1.0     Release 1.1
=====================================  ==============  ==============
``clk`` registers, mean, SS            351.6 ps        347.0 ps
``clk`` registers, range, SS           331.4 to 370.3  331.6 to 367.1
``clk`` registers, mean, FF            190.6 ps        185.5 ps
``pclk`` registers, mean, SS           231.9 ps        220.6 ps
SRAM pins ahead of the ``clk`` mean,   57.3 to 82.8    43.4 to 63.0
SS
SRAM pins ahead of the ``clk`` mean,   23.8 to 40.1    18.8 to 36.9
FF
base: LLR inputs, setup                +125.3 ps       +135.1 ps
base: ``llr_ready``, setup             +176.1 ps       +172.7 ps
base: equalized outputs, setup         +193.9 ps       +159.8 ps
base: ``eq_ready``, setup              +167.6 ps       +118.4 ps
ECO: LLR inputs, setup / hold          +21.3 / +22.9   +31.1 / +18.0
ECO: ``llr_ready``, setup / hold       +72.1 / +76.1   +68.7 / +96.1
ECO: equalized outputs, setup / hold   +15.5 / +47.9   +14.8 / +59.9
ECO: ``eq_ready``, setup / hold        +14.6 / +58.4   +16.8 / +44.0
=====================================  ==============  ==============

The ``clk`` mean is 4.6 ps earlier than release 1.0's, within the
registers' range, so a top level balanced to 1.0 keeps its port budgets to
that much. The SRAM offset is shorter than 1.0's; it is internal to the
block, and the block's hold repair covers the SRAM inputs. The base's port
hold figures of 1.1 were not taken.

Ports and budgets
-----------------

A budget is an input delay on the interface's inputs and an output delay on
its outputs, counted from the mean clock arrival at the block's registers
(see Clocks). The block assumes a BUFx2_ASAP7_75t_R driving each input and
3 fF on each output. Only the LLR and equalized interfaces differ between the
revisions.

=======================  =====  ====================  =====================  ======  ======
Interface                Clock  Edge in ``ice``       Edge in ``ice_eco``    Base    ECO
=======================  =====  ====================  =====================  ======  ======
tones (``tone_*``)       clk    west, M4 and M6       same                   260 ps  260 ps
LLRs (``llr_*``)         clk    north, west half,     same                   296 ps  400 ps
                                M5 and M7
equalized (``eq_*``)     clk    east, north half of   north, x 347.0 to      296 ps  370 ps
                                the spine, M4 and M6  382.6 um, M5 and M7
APB (``apb_*``)          pclk   south, M5 and M7      same                   2.0 ns  2.0 ns
scan chains 0 to 14      clk    south, M5 and M7      same                   296 ps  296 ps
scan chain 15            pclk   south, M5 and M7      same                   296 ps  296 ps
=======================  =====  ====================  =====================  ======  ======

Every input goes into a register and every output comes from a register,
with one exception: ``eq_ready`` reaches the output registers' load enables
and clock gates through logic in the same cycle. Its pin stands beside those
registers in both revisions (the east end of the group in ``ice_eco``).

In the shift mode every port has 2.0 ns on a 10 ns clock. ``rst_n`` and
``presetn`` are asynchronous. Each reaches only its own synchronizer, within
740 ps of the port, and has no hold check.

The slack left at the ports with each revision's own budgets is below,
setup at SS and hold at FF, from the layout flow's timing of each final
database with extracted wires (run 011 and its ECO stage). Sign-off's setup
figures in run 011 were within 8 ps of the flow's.

=====================  ==========  ==========  ==========  ==========
Interface              Base setup  Base hold   ECO setup   ECO hold
=====================  ==========  ==========  ==========  ==========
LLR inputs             +125.3 ps   +22.9 ps    +21.3 ps    +22.9 ps
``llr_ready``          +176.1 ps   +76.1 ps    +72.1 ps    +76.1 ps
equalized outputs      +193.9 ps   +16.2 ps    +15.5 ps    +47.9 ps
``eq_ready``           +167.6 ps   +26.1 ps    +14.6 ps    +58.4 ps
=====================  ==========  ==========  ==========  ==========

Clocks
------

``clk`` (1.35 GHz) and ``pclk`` (200 MHz) are asynchronous to each other.
Both pins stand on the south edge, ``clk`` at the mouth of the channel of
pair 4 and ``pclk`` at that of pair 6. The views are written with an ideal
clock port, so the latencies below are those the top level sees from the pin.

============================  ==============  ==============
Figure (run 011)              SS, late        FF, early
============================  ==============  ==============
``clk`` registers, mean       351.6 ps        190.6 ps
``clk`` registers, range      331.4 to 370.3  180.1 to 207.4
``pclk`` registers, mean      231.9 ps        122.3 ps
SRAM clock pins ahead of the  57.3 to 82.8    23.8 to 40.1
``clk`` register mean
============================  ==============  ==============

These figures are with a BUFx2_ASAP7_75t_R driving each clock pin, as the
block's constraints assume; the timing views are written with an ideal clock
port, so their latencies are lower by that buffer's delay. The top level
balances its own registers that face the block against these means, because
the port budgets count from them. The ECO leaves the trees as they are: no
clock cell is added, moved or resized, and every register and SRAM clock pin
stays within 0.31 ps of the base at SS and 0.18 ps at FF.

The SRAM offset is built into the block's tree. The top level must not
reach into it.

Resets
------

============  ====================  ====================================
Reset         Least length          Release
============  ====================  ====================================
``rst_n``     32 ``clk`` cycles     after three ``clk`` edges
``presetn``   4 ``pclk`` cycles     after two ``pclk`` edges
============  ====================  ====================================

Both assert asynchronously. Each resets its own domain only. What each port
does during and after a reset is in *ICE interface*, section "Resets".

Scan
----

The block has 16 scan chains of SDFH flops. Each chain's ``scan_in`` and
``scan_out`` pins stand on the south edge at the middle of its strip, and
those of chain 15 beside ``pclk``.

=========  =====  ===============  =====================================
Chains     Clock  Flops (run 011)  Output
=========  =====  ===============  =====================================
0 to 14    clk    1,564 or 1,565   inverted when the length is odd
15         pclk   344              as shifted in
=========  =====  ===============  =====================================

Chains 2, 5, 8, 11 and 14 hold 1,565 flops. The shift runs at 100 MHz on
both clocks with ``scan_en`` and ``test_mode`` high, and no chain mixes the
two clocks, so no lockup latch is needed at the top level. In functional mode
both test inputs must be held low.

Power
-----

The supplies are VDD and VSS. The block's supply pins are its M9 straps,
1.6 um wide, running north to south over the whole core (y 2.151 to
257.049 um) every 21.6 um:

=====  ======  ==================================
Net    Straps  Centres (x, um)
=====  ======  ==================================
VDD    17      16.96 + 21.6 k, k = 0 to 16
VSS    18      6.16 + 21.6 k, k = 0 to 17
=====  ======  ==================================

The top level's grid must join every strap. M8 and M9 carry only the
supplies and signals use M2 to M7, but the abstract LEF obstructs every metal
layer over the whole block, so no top-level wire crosses it.

Static drop is limited to 3% per rail (21 mV at 0.70 V) for the top level and
the block together. Every power figure here is an estimate: the SRAM share
rests on the specification's 3.5 mW for each macro and on the kit's SRAM
views, which are typical only, and the drop follows from that power. The sign-off analysis of run 011, with every M9 strap
held at the supply, gives the block's own drop as 1.35% (9.4 mV, at the
coefficient macros) on VDD and 1.11% (7.8 mV) on VSS at 283.1 mW (the workload
at TT, 247.0 mW of it in the SRAMs). The top level's grid and bumps therefore
have 1.65% (11.6 mV) on VDD and 1.89% (13.2 mV) on VSS down to the straps. The
ECO leaves the grid and the consumption as they are; sign-off of the ECO in
runs 013 and 014 read the same drop (1.35% on VDD, 1.11% on VSS) at 283.1 mW.

Release 1.1 draws 159.7 mW on the same workload (126.4 mW in the SRAMs,
whose clocks now stop in cycles without a chip enable), and sign-off of the
base in run 018 reads a drop of 1.05% (7.34 mV) on VDD and 1.03% (7.22 mV)
on VSS, which leaves the top level 1.95% and 1.97%. Release run 019 read
the same 1.05% (7.34 mV) on VDD for both revisions at 159.7 mW.
