010 First I/O and pin ECO, on a copy of run 007
===============================================

This run is the first pass of the ECO revision ``ice_eco``: the stage
``eco/eco.tcl`` (``make eco-final``) on a copy of run 007's routed database,
built in a development folder with the base folder pointed at that copy.
The ECO raises the LLR budget from 296 to 400 ps and the equalized budget
from 296 to 370 ps, and moves the 67 equalized pins from the east edge to the
north edge. Clock cells, clock nets, registers and SRAMs were dont_touch
through the whole stage.

The pins now stand over the last macro pair, from x = 347.0 to 382.6 um at
the east pitch of 0.54 um (0.52 to 0.58 um after snapping to the tracks), on
M5 and M7 in turn, with ``eq_ready`` at the east end next to its registers.
Each moved port got a BUFx4 in the highest row below its pin: 22 in the top
of the channel of pair 7 and 45 at the top of the spine. Repair later made
12 of them BUFx2 or BUFx3.

Cause and fix
-------------

Under the ECO budgets the base itself missed on two interfaces. ``llr_ready``
missed by 0.6 ps. ``eq_ready`` missed by 17.1 ps at the enable of the output
data clock gate, whose clock arrives 95 ps ahead of the register mean and
which needs 52 to 78 ps of setup. Three hold buffers and the port buffer
stood on ``eq_ready`` ahead of its fanout, and gave that path 132 ps.

Moving the pins added the 88 um wire over the north macro band to every
equalized port, and the outputs fell to -54.2 ps. Two changes closed the
interfaces:

* The chain of single buffers behind each moved input is taken off
  (``hold72124``, ``hold72125``, ``hold72126`` and ``input14052``) before the
  port buffer goes in. The hold slack of ``eq_ready`` at FF stays +16.7 ps
  without them, because the registers it reaches keep their own hold buffers
  and the longer wire from the north edge adds 7 ps.
* One round of setup repair against the ECO budgets with a margin of 10 ps,
  sizing only (no pin swaps, no new logic, no cell moves, no last gasp), on
  extracted wires. Besides the port buffers it resized 30 cells: 28
  threshold swaps (R to L or SL) of the inverters and buffers between the
  output registers (``eq_*`` and ``llr_ready``) and their ports and of two
  gates on ``eq_ready``, one INVx1 made INVx2 and one NOR2x2 made NOR2x1. No
  hold repair was needed, and the SLVT share stays at 22.4%.

A first pass without the first change closed ``eq_ready`` at +9.7 ps by
turning the hold buffers into SLVT cells, and sign-off read it at +4.8 ps.

The path that set the base's miss, before and after::

    before   eq_ready (in)                        6.3   762.2
             hold72124/Y (BUFx2_ASAP7_75t_R)     31.1   793.3
             hold72125/Y (BUFx2_ASAP7_75t_R)     28.5   821.7
             hold72126/Y (BUFx4_ASAP7_75t_R)     39.2   860.9
             input14052/Y (BUFx2_ASAP7_75t_R)    32.8   893.8
             _129137_/Y (OR2x2_ASAP7_75t_R)      38.4   932.2
             _170049_/Y (AO21x1_ASAP7_75t_R)     38.7   970.9
             u_out.u_data_icg.u_cell/ENA                -17.1 slack (VIOLATED)

    after    eq_ready (in)                       31.4   787.3
             eco_port81601/Y (BUFx4_ASAP7_75t_R) 71.7   859.0
             _129137_/Y (OR2x2_ASAP7_75t_L)      27.2   886.2
             _170049_/Y (AO21x1_ASAP7_75t_L)     24.7   910.9
             u_out.u_data_icg.u_cell/ENA                +16.8 slack (MET)

Port slack
----------

Worst slack of each interface at the ECO budgets, with extracted wires in the
ECO stage (setup at SS, hold at FF):

=================  =============  =============  =============  =============
Interface          Base, setup    Pins moved     ECO, setup     ECO, hold
=================  =============  =============  =============  =============
LLR inputs         +21.4 ps       +21.5 ps       +21.5 ps       +9.9 ps
``llr_ready``      -0.6 ps        -0.6 ps        +24.0 ps       +99.9 ps
equalized outputs  +61.5 ps       -54.2 ps       +9.3 ps        +72.5 ps
``eq_ready``       -17.1 ps       +1.0 ps        +16.8 ps       +16.7 ps
=================  =============  =============  =============  =============

The base column has the east pins. The pins column has the new pins, the
port buffers and the input chain taken off, before repair. The last two
columns are read after fill. The equalized outputs set the design's worst
setup slack in the ECO stage, and its worst hold slack stays the base's
+5.0 ps.

Changes and checks
------------------

==================  ==========  ===================
Figure              ECO stage   Sign-off ``frozen``
==================  ==========  ===================
cells added         67          67
cells resized       30          30
cells moved         1           1
cells removed       4           4
nets routed again   176         178
==================  ==========  ===================

Added, resized and moved cells come to 98 (the goal ``eco_changed_cells``),
against 4,182 (3% of run 007's 139,431 placed instances). The one moved cell
was resized and then shifted by the legalizer, with every unchanged cell
locked. The removed cells are the four buffers of the ``eq_ready`` chain.

* Clock freeze (``make eco-check``): no clock cell added, moved or resized
  among the 2,332 of the trees, and all 23,848 register and SRAM clock pins
  within 0.62 ps of the base at SS and 0.36 ps at FF, late and early. The
  largest shifts are at the equalized output registers, whose neighbouring
  clock wires the router moved.
* Routing: the router's check of the whole design after fill found no
  violation, with no wiring fault, no unrouted net, no illegal cell and no
  slew, load or fanout miss. The router never stopped with DRT-1231, so its
  workaround was not exercised.
* Run time at 4 threads: 1 min 24 s to 1 min 42 s for the ECO stage (24 s
  of it in extraction and 13 s in detailed routing), 52 s for the views,
  29 s for the GDS and 70 s for the clock freeze check. A second run of the
  stage gave the same DEF and netlist, byte for byte.

Sign-off
--------

``signoff run signoff/ice_eco.toml --only logic,timing,goals -j 4`` with
``-D base=build/ice_run007 -D eco=build/eco_dev`` took 56 minutes, most of it
in the exceptions audit::

    PASS  frozen       8 of 8 items passed, 508 s
    PASS  equiv        6 of 6 items passed, 665 s
    PASS  slack        42 of 42 items passed, 1206 s
    PASS  rtl          7 of 7 items passed, 1916 s
    PASS  sdc          21 of 21 items passed, 3305 s
    ERROR goals        1 of 3 items passed, 0 s
            error lane_iteration_cycles: this run measured no figure bench_iteration_cycles; ...
            error die_area_um2: this run measured no figure die_area_um2; ...
    figures: ... setup_slack_ns=0.013072 hold_slack_ns=0.004537 ... eco_changed_cells=98

Size, structure, crossings, electrical, parasitics, corners, exceptions,
constrained and clocks passed too, 14 checks in all. The two locked goals
need the bench and layout figures that a run of these groups does not
make, and the ECO's own goal passed. The worst setup slack of the run is
``eq_ready`` into the output data clock gate. At the ports the sign-off read
the inputs 4 and 6 ps worse than the ECO stage and the outputs 43 ps better,
because its timer takes another register as the mean clock reference:

=================  ==============  ==============  ==============
Interface          ECO stage, SS   Sign-off, SS    Sign-off, FF
                   setup           setup           hold
=================  ==============  ==============  ==============
LLR inputs         +21.5 ps        +15.2 ps        +13.0 ps
``llr_ready``      +24.0 ps        +56.8 ps        +113.7 ps
equalized outputs  +9.3 ps         +52.7 ps        +88.8 ps
``eq_ready``       +16.8 ps        +13.1 ps        +18.8 ps
=================  ==============  ==============  ==============

No ``ice_eco`` row of the pending list comes from this run. A whole run is
still to be made, and is expected to show the DRC markers named below.

The first pass, run with ``placement`` among the kept items of ``[frozen]``,
failed it on four resized cells that the legalizer had shifted by up to
0.65 um. Moves are allowed within the 3% bar, so the configuration keeps
logic, clock tree, outline and ports, and the goal counts the moved cells.

Not run on this layout: function (bench, gate simulation, coverage,
mutants), layout (placement, routing, grid, power, drop) and the decks (DRC,
LVS). The ECO leaves the grid as it is, so the DRC markers of run 007 on the
grid's via stacks (M6.W.2, V7.M7.EN.1) stand for it too, and the V1.S.2
markers of the router may change on the rerouted nets. The scan shift and
the equivalence of the ECO's own netlist by the project's flow were not run
either.
