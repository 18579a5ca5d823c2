012 I/O and pin ECO on run 011's routed database
================================================

This run makes the released ECO revision ``ice_eco``: the stage
``eco/eco.tcl`` (``make eco-final``) on a copy of run 011's routed database,
built at 8 threads with the flow of commit ``daa77fc``. It raises the LLR
budget from 296 to 400 ps and the equalized budget from 296 to 370 ps, and
moves the 67 equalized pins from the east edge to the east half of the north
edge. Run 010 tried the same stage on run 007; what differs here is the base,
whose layout stages now work to the ECO's budgets.

Port slack
----------

Worst slack of each interface at the ECO budgets, from the stage's own log
(``eco:`` lines), with extracted wires (setup at SS, hold at FF):

=================  ==============  ==============  ==============  ===========
Interface          Base, setup     Pins moved      Final, setup    Final, hold
=================  ==============  ==============  ==============  ===========
LLR inputs         +22.9 ps        +22.9 ps        +22.9 ps        +15.2 ps
``llr_ready``      +71.1 ps        +71.1 ps        +71.1 ps        +77.8 ps
equalized outputs  +118.9 ps       +6.8 ps         +14.5 ps        +62.9 ps
``eq_ready``       +95.2 ps        +16.3 ps        +16.2 ps        +50.6 ps
=================  ==============  ==============  ==============  ===========

Run 007's base missed the ECO budgets on ``llr_ready`` (-0.6 ps) and
``eq_ready`` (-17.1 ps) before any change; run 011's base meets them with
+71.1 and +95.2 ps, because placement, the tree, routing and the timing ECO
repaired those ports against the ECO's budgets. The 88 um wire over the north
macro band then costs the outputs 112 ps and ``eq_ready`` 79 ps, and one
round of sizing on extracted wires lifts the outputs to +14.5 ps. A second
round found nothing to route again.

Changes and checks
------------------

==================  ==========  ====================
Figure              Run 010     This run
==================  ==========  ====================
cells added         67          67 (port buffers)
cells resized       30          3
cells moved         1           1
cells removed       4           1
nets routed again   176         140
==================  ==========  ====================

Added, resized and moved cells come to 71, against 4,319 (3% of run 011's
143,985 placed instances). The removed cell is the one buffer that stood
between ``eq_ready`` and its logic (``input13922``); the three resized cells
are one upsizing and two threshold swaps on the equalized outputs. The SLVT
share is 24.65%, the placed count 144,051.

* The stage's own checks after fill: no router violation, no wiring fault,
  no unrouted net, no illegal cell, no unpowered pin, no unconstrained
  endpoint and no slew, load or fanout miss (``build/ice_eco/6_final.checks``).
* Clock freeze (``make eco-check``, ``scripts/check_clock_freeze.py``): no
  clock cell added, moved or resized among the 2,097 of the trees, and all
  23,848 register and SRAM clock pins within 0.31 ps of the base at SS and
  0.18 ps at FF, late and early. The largest shifts are at write-data
  registers of an H memory channel next to the rerouted outputs.
* Pin order (``make pins``): 173 pins on the north edge, none on the east,
  119 south and 131 west (``doc/pins/ice_eco.csv``).
* The stage repeats: built again on this machine from a fresh base, it gave
  the same figures, DEF and pin order.

The run table (``runs/runs.csv``) gives this run's port margins at the ECO's
budgets (+22.9, +14.5 and +16.2 ps), where the base rows give them at the
base budgets; its deck column comes from run 013's draw on this layout.

Sign-off
--------

See ``runs/013-release.rst`` for the whole sign-off run of both revisions
from one ``make signoff`` on a clean checkout.
