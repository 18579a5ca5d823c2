019 Release 1.1: both revisions at the release bars from one make signoff
==========================================================================

Run 018 built release 1.1's layouts and recorded both revisions
(``SIGNOFF PASS`` in runs of their own with ``--record``, commits
``9891caf`` and ``5e8ce9b``). This run makes the release: one ``make
signoff`` on a clean checkout of commit ``87f8cef``, the head after those
records, which changes no source, constraint or flow file since them.

A fresh clone of commit ``87f8cef``, with an empty build folder and an empty
``HOME``, ran::

    make -k signoff SIGNOFF_FLAGS=--release

It built the base from the RTL to GDS and its views, ran
``signoff run signoff/ice.toml -j 6 --release`` and the project's own checks
on it, then the ECO stage on a copy of the base's routed database, its
views, its clock-freeze, constraint-pair and supply-freeze checks, and
``signoff run signoff/ice_eco.toml -j 6 --release`` with the ECO's scan shift
and equivalence. The run started at 08:51 UTC; the base's build, from
synthesis to GDS and views, took 5 minutes. A deck draw on the ECO's layout
(seed 3, 3 jobs, run 018's record) ran beside the base's sign-off, and CI on
another clean clone (commit ``49d87f0``) beside both, each marked first for
the out-of-memory killer; neither was stopped.

Base ``ice``
------------

Sign-off started at 08:56 and took 60 minutes (3,578 s)::

    PASS  equiv        6 of 6 items passed, 241 s
    PASS  power        4 of 4 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1605 s
    PASS  rtl          7 of 7 items passed, 1621 s
    PASS  gatesim      18 of 18 items passed, 2355 s
    PASS  routing      6 of 6 items passed, 2663 s
    PASS  mutants      2 of 2 items passed, 3490 s
    PASS  drc          3 of 3 items passed, 3578 s
            note: the deck ran on 203 of the die's 1014 windows; --seed draws others
            note: 97647 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 19 checks passed too (lock, placement, size, design, structure,
grid, crossings, coverage, bench, macros, lvs, electrical, parasitics,
slack, corners, exceptions, constrained, clocks, sdc). The record check
found all 18 recorded figures of run 018 within their bounds, and the
report gives them to its last digit: setup slack +17.5 ps (SS, func), hold
+5.7 ps (FF), clock latency 323.4 ps, skew 36.2 ps, port skew 20.6 ps,
static drop 1.05% (7.34 mV) on VDD, power 159.7 mW at TT on the workload
(126.4 mW in the SRAMs, 4.7 mW leakage), cell area 20,597.0 um2, 1.14 m of
wire, 104,957 timed endpoints, 0 router violations. The goals
``cell_area_um2`` (at most 21,000) and ``power_mw`` (at most 280.0) pass.
At the release bars the clock gate bench does not count, so the mutant
survivors on the design bench alone are 90, 92, 97, 99, 102 and 106
(100% of all mutants and 70.0% in control logic, the second exactly at its
bar).

The project's own checks of ``make signoff`` passed: scan shift through all
16 chains of the final netlist (0 of 2,048 bits wrong in each), the
four-state check (980 beats, 0 unknown samples), the workload bench (15,914
cycles an iteration at 2 lanes), the latency runs (11 cycles LLR to write,
24 read to output) and the layout targets (utilization 65.76%, aspect
1.4966, SLVT 13.30% of 132,534 placed cells, pin plan, symbol rate 31,828
of 36,720 cycles). The target check prints its two release 1.1 goals that
stay open, ``placed_instances_goal`` (132,534 against 128,000) and
``route_overflow`` (17 tracks), as FAIL lines listed in
``signoff/pending``; ``slvt_goal`` passes.

ECO ``ice_eco``
---------------

The ECO stage, its GDS and views took 2 minutes; the clock-freeze check
passed (0 of 23,848 clock pins over 5 ps; worst shift +0.23 ps at SS and
+0.15 ps at FF; 1,986 clock cells), and so did the constraint pair (4
budgets changed, 0 faults) and the supply freeze (101,709 VDD and 107,072
VSS wires and vias equal to the base's).

Sign-off started at 09:58 and took 59 minutes (3,525 s)::

    PASS  equiv        6 of 6 items passed, 418 s
    PASS  frozen       10 of 10 items passed, 489 s
            note: placement: frozen.except allows 2 changes
    PASS  rtl          7 of 7 items passed, 1786 s
    PASS  power        4 of 4 items passed, 1899 s
    PASS  routing      6 of 6 items passed, 2390 s
    PASS  ir           2 of 2 items passed, 2529 s
    PASS  gatesim      18 of 18 items passed, 2717 s
    PASS  mutants      2 of 2 items passed, 3177 s
    PASS  drc          3 of 3 items passed, 3525 s
            note: the deck ran on 203 of the die's 1014 windows; --seed draws others
            note: 97367 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 18 checks passed too (lock, size, structure, placement, design,
grid, crossings, bench, coverage, macros, electrical, parasitics, slack,
lvs, corners, exceptions, constrained, clocks, sdc; ``record`` counts here,
where run 018's record run could not judge it). ``frozen`` found 0 changes
in logic, clock tree, outline, ports, placement (the SRAMs' places and
orientations with every other cell's, the two buffers that its list
excepts aside, and each excepted name matched a change) and the layers M8,
M9, V7 and V8. The goal ``eco_changed_cells`` is 70 (67 added, 3 resized,
none moved, 2 removed; at most 3,976); 139 nets were rerouted.
Setup slack +13.6 ps at SS, hold +5.7 ps at FF, power 159.7 mW, cell area
20,603.7 um2, 132,565 placed cells by the sign-off's count, port skew
20.6 ps, drop 1.05% on VDD, 1.15 m of wire, 97,367 stock markers and none
outside them, the same six mutant survivors as the base. All 19 recorded
figures were within their bounds. The ``sdc`` check printed a note that the
design's flow SDC (``constraints/func.sdc``, the base's) is not in the ECO's
main mode; the ECO is timed with ``constraints/eco/func.sdc`` by design,
and run 018's record run printed the same note.

The ECO's own checks of ``make signoff`` then passed: the scan shift
through all 16 chains of the ECO netlist (0 of 2,048 bits wrong in each),
and the project's equivalence job (``tools/equiv.sh``), which proved the
ECO netlist equal to the RTL with scan off (``EQUIVALENT``).

``make`` ended with status 0 at 10:58 UTC, 127 minutes after the start.

Layouts
-------

The final DEFs are byte for byte those of run 018's record runs: MD5
``18d230c47a17ce616066c4218a8f71c1`` (``ice``) and
``771eb0673f40e21d6526063fcd1e0c7d`` (``ice_eco``). So run 018 describes
these layouts, its figures in ``runs/runs.csv`` stand for them, and its
pictures (``doc/layout.png``, ``doc/eco_north_east.png``) show them.

CI
--

Beside the release, ``.ci/run`` ran on another clean clone of commit
``49d87f0`` (``87f8cef`` with the configuration load assertion and its
script added) with an empty ``HOME`` and passed in 20.9 minutes.

Open after the release
----------------------

Both stay in ``signoff/pending`` with their best figure and cause:
placed instances (132,534 against the goal of 128,000) and global route
overflow (17 tracks in 17 gcells against 0, which detailed routing clears).
The sign-off's own count of placed cells is 132,500 for the base.
