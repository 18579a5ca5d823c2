022 Release 1.2: four revisions at the release bars from one make signoff
==========================================================================

Run 021 recorded release 1.2's four configurations in runs of their own.
This run makes the release: one ``make signoff`` on a clean checkout of
commit ``f9c3474``, the head after those records and the ``[[retimed]]``
list, which changes no source, constraint or flow file since them.

A fresh clone of commit ``f9c3474``, with an empty build folder, ran::

    make -k signoff SIGNOFF_FLAGS=--release

alone on the machine, from 22:11 UTC on 2026-12-24. It built the base from
the RTL to GDS and its views (6 minutes), ran
``signoff run signoff/ice.toml -j 6 --release`` and the project's own
checks on it; then the I/O and pin ECO on a copy of the base's routed
database with its views, clock freeze, constraint pair and supply freeze,
``signoff run signoff/ice_eco.toml -j 6 --release`` and the ECO's scan
shift and equivalence; then the patched copy of the sources, its synthesis,
the metal-only fix on a copy of the base's routed database, its views,
clock and supply freeze, ``signoff run signoff/ice_fix.toml -j 6
--release`` and its own checks; and the same fix on a copy of the ECO's
routed database with ``signoff/ice_eco_fix.toml``.

Verdicts
--------

=================  =====  =====================================================  =======
Configuration      Start  Verdict                                                Minutes
=================  =====  =====================================================  =======
``ice``            22:17  SIGNOFF PASS: 29 passed                                60
``ice_eco``        23:20  SIGNOFF PASS: 30 passed                                59
``ice_fix``        00:23  SIGNOFF PASS: 30 passed                                59
``ice_eco_fix``    01:27  SIGNOFF PASS: 30 passed                                61
=================  =====  =====================================================  =======

Not applicable on each: ``antenna`` (the kit has no antenna rules),
``rebuilt``, ``levels`` and ``faults`` (nothing of the kind is listed), and
``frozen`` on ``ice``, which freezes nothing. The ``release`` flag ran the
release bars: nothing was open on any of the four. The ``record`` check
found every recorded figure of run 021 within its bounds (18 of 18 items on
``ice``, ``ice_fix`` and ``ice_eco_fix``, 19 of 19 on ``ice_eco``), and each figure equal to
its record to the digit that the report gives: setup +8.364 ps on ``ice``
and ``ice_fix`` and +8.552 ps on the ECO revisions, hold +6.251 ps, power 159.84
and 159.85 mW (estimates), cell area 20,200 and 20,207 um2.

The ``rtl`` check, which failed in the record runs of ``ice``, ``ice_fix``
and ``ice_eco``, passed 7 of 7 on all four with the ``[[retimed]]`` list
(2,889 compare points of 76,170 resting on 20,000 random cycles on
``ice`` and ``ice_eco``, 2,886 on the fixes; the sign-off prints that
this is not a full proof). The excerpt of ``ice``::

    PASS  equiv        6 of 6 items passed, 444 s
    PASS  slack        42 of 42 items passed, 824 s
    PASS  power        4 of 4 items passed, 1420 s
    PASS  ir           2 of 2 items passed, 2512 s
    PASS  routing      6 of 6 items passed, 2712 s
    PASS  gatesim      20 of 20 items passed, 2722 s
    PASS  rtl          7 of 7 items passed, 2979 s
    PASS  mutants      2 of 2 items passed, 3447 s
    PASS  drc          3 of 3 items passed, 3618 s
            note: the deck ran on 203 of the die's 1014 windows; --seed draws others
            note: 97167 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``frozen`` passed 10 of 10 on the three revisions made on a routed
database. ``ice_eco``: 67 cells added, 6 resized, 2 removed (the two that
its ``except`` list names), none moved, 73 changed cells against its 3%
ceiling of 3,846, 1,534 nets rerouted by the sign-off's count. ``ice_fix``:
0 cells added, resized, removed or moved, 14 nets rerouted; ``ice_eco_fix``
the same against ``ice_eco``. Both fixes keep their start's base layers,
clock tree, ports, pins, pin order, outline and the M8, M9, V7 and V8
wiring.

At the release bars the control mutants count on the design's own bench
alone: 15 of 20 (75%, bar 70%) on each of the four, with
every mutant in the other class caught (30 of 30, bar 85%). The survivors
are 90, 92, 97, 102 and 106 on ``ice`` and ``ice_eco``. The fixes' patched
RTL gives another draw, in which 92 is proved equivalent: 90, 97, 102, 106
and 113 survive on ``ice_fix`` and ``ice_eco_fix``. Each survivor has its
argument in the verification notes; that of 113 rests on reasoning and a
bench probe, not on a proof.

Own checks
----------

The project's own checks of ``make signoff`` passed on each revision:

* scan shift through all 16 chains of each final netlist, 0 of 2,048 bits
  wrong in each;
* the equivalence checker proved each final netlist equal to its RTL with
  scan off (``EQUIVALENT``; ``rtl/`` for ``ice`` and ``ice_eco``, the
  patched copy for the fixes);
* on ``ice`` and the fixes: the four-state check (980 beats, 0 unknown
  samples), the workload run (15,914 cycles an iteration at 2 lanes, 31,828
  against the symbol rate's 36,720) and the latency runs (11 cycles from
  LLR to write, 24 from read to output) on each one's RTL, and on the fixes
  the ``decode`` run of the patched bench;
* the layout targets on ``ice``, ``ice_fix`` and ``ice_eco_fix``:
  utilization 65.76%, aspect ratio 1.4966, SLVT 15.48% of 128,208 placed
  cells (15.47% of 128,273 on ``ice_eco_fix``), and the pin plan on
  ``ice`` and ``ice_fix`` (the ECO revisions' pins are held to
  ``ice_eco``'s by the sign-off's frozen ``pins`` and ``pin_order``);
* on the three revisions made on a routed database: clock freeze against
  the start (0 arrivals over 5 ps; worst +0.25 ps at SS on ``ice_eco``,
  +0.26 ps on the fixes, at ``apb_pslverr``'s register), supply freeze
  (101,709 VDD and 107,072 VSS wires and vias equal to the start's), and
  on ``ice_eco`` the constraint pair (4 budgets changed, 0 faults).

The target check printed the three FAIL lines that ``signoff/pending``
lists, on ``ice``, ``ice_fix`` and ``ice_eco_fix``:
``placed_instances_goal`` (128,208 on the base and ``ice_fix``, 128,273 on
``ice_eco_fix``, 526 of them spare cells), ``route_overflow`` (40 tracks in
40 gcells at global route, cleared by detailed routing) and ``setup_goal``
(+8.4 ps on the base and ``ice_fix``, +8.6 ps on ``ice_eco_fix``, against
release 1.1's goal of +10 ps). The ECO stage of ``make`` runs no target
check on ``ice_eco``.

``make`` ended with status 0 at 02:29 UTC on 2026-12-25, 258 minutes after
the start. It wrote the hand-off views of all four revisions (Liberty and
SPEF at SS and FF, abstract LEF, the SDC of both modes, netlist, GDS and
routed database, one corner a session): on ``ice_fix`` the first entry of
``eq_valid``'s rise table from the clock is 281 ps in the FF view and
502 ps in the SS view.

Layouts
-------

The final DEFs are byte for byte those of run 021's record runs: MD5
``c406a22afde7c383ad7b399c1a2f225d`` (``ice``),
``1c9f9832aabfcde1b62125dee63b2cbe`` (``ice_eco``),
``874acb692bd41d6dd65f17031e092dfd`` (``ice_fix``) and
``8ffc94ac57467474ad0c4713089002ab`` (``ice_eco_fix``). So runs 020 and 021 describe these layouts,
their figures in ``runs/runs.csv`` and ``runs/signoff.csv`` stand for them,
and their pictures (``doc/layout_spares.png``, ``doc/fix_apb_island.png``)
show them.

After the release
-----------------

The commits after ``f9c3474`` change documents, the run records and the
configuration load check's list of bench runs (CI only); none changes a
source, constraint, configuration or flow file of the build.

Open after the release, each in ``signoff/pending`` with its best figure
and cause after three attempts: setup at SS of at least +10 ps (+8.4 ps),
at most 128,000 placed instances (128,208) and no global route overflow
(40 tracks). The placed size stays 56% over the plan's estimate of about
82,000 (``placed_instances``).
