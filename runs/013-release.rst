013 Release 1.0: both revisions from one make signoff on a clean checkout
=========================================================================

A fresh clone of commit ``daa77fc``, with an empty build folder and an empty
``HOME``, ran::

    make -k signoff SIGNOFF_FLAGS=--release

That builds the base from the RTL to GDS and its views, runs
``signoff run signoff/ice.toml -j 6 --release`` and the project's own checks
on it, then builds the ECO revision on a copy of the base's routed database,
its views and its clock-freeze check, and runs
``signoff run signoff/ice_eco.toml -j 6 --release`` with the ECO's scan
shift and equivalence. The two runs go one after the other: a first attempt
with both side by side at 8 jobs each went past the machine's 47 GB and both
were killed, and one run's timing sessions alone load about 3.7 GB each.

The base's DEF and the ECO's DEF are equal byte for byte to those built in
the working tree from the same sources, and the base's figures equal run
011's, so runs 011 and 012 describe these layouts.

Base ``ice``
------------

Sign-off started at 11:48 and took 49 minutes (2,947 s)::

    PASS  coverage     21 of 21 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 424 s
    PASS  slack        42 of 42 items passed, 607 s
    PASS  bench        13 of 13 items passed, 1069 s
    PASS  power        4 of 4 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 1852 s
    PASS  gatesim      18 of 18 items passed, 1876 s
    PASS  routing      6 of 6 items passed, 2153 s
    PASS  rtl          7 of 7 items passed, 2414 s
    PASS  mutants      2 of 2 items passed, 2892 s
    PASS  drc          3 of 3 items passed, 2947 s
            note: the deck ran on 203 of the die's 1014 windows; --seed draws others
            note: 94305 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 15 checks passed too (lock, size, placement, structure, design,
grid, crossings, macros, parasitics, electrical, corners, constrained,
exceptions, clocks, sdc). Figures of the report: setup slack +16.7 ps (SS,
func), hold slack +3.6 ps (FF), clock skew 32.8 ps, clock latency 333.4 ps
(SS), static drop 1.35% (9.4 mV), power 283.1 mW at TT on the workload
(247.0 mW in the SRAMs), 94,305 stock markers and none outside them, 1.19 m
of wire, 0 router violations. At a release the clock gate bench does not
count, so the mutant bars are judged on the design bench alone: 29 of 30
(96.7%) and 15 of 20 (75%) against 26 and 14; the survivors are 19, 90, 98,
102, 106 and 112 (``doc/verification.rst``).

The project's own checks that follow in ``make signoff`` all passed: scan
shift through all 16 chains of the final netlist (0 of 2,048 bits wrong in
each), the four-state check, the workload bench (15,914 cycles an
iteration at 2 lanes), the latency runs (11 cycles LLR to write, 24 read to
output), and the layout targets (utilization 65.85%, aspect 1.4966, SLVT
24.67%, pin plan, symbol rate 31,828 of 36,720 cycles).

ECO ``ice_eco``
---------------

Sign-off started at 12:44, after the ECO stage, its views and its clock
freeze check (PASS, 0.31 ps at SS and 0.18 ps at FF), and took 55 minutes
(3,304 s)::

    PASS  coverage     21 of 21 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 436 s
    PASS  frozen       8 of 8 items passed, 609 s
    PASS  slack        42 of 42 items passed, 765 s
    PASS  lvs          7 of 7 items passed, 866 s
    PASS  power        4 of 4 items passed, 1491 s
    PASS  gatesim      18 of 18 items passed, 2053 s
    PASS  ir           2 of 2 items passed, 2177 s
    PASS  routing      6 of 6 items passed, 2400 s
    PASS  rtl          7 of 7 items passed, 2973 s
    PASS  mutants      2 of 2 items passed, 3156 s
    PASS  drc          3 of 3 items passed, 3304 s
            note: 94084 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ice_eco: run once with --record, and commit it
    SIGNOFF FAIL ice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed. The record failed because no run had
yet recorded the ECO revision's figures (run 011 recorded only ``ice``), and
a release compares them with ``runs/signoff.csv``. ``make`` stopped that
recipe there, so the ECO's scan shift and equivalence lines of
``make signoff`` did not run in this checkout; they ran in the record run
below.

Figures of the report: ``frozen`` found 0 changes in logic, clock tree,
outline, ports and the layers M8, M9, V7 and V8; the goal
``eco_changed_cells`` is 71 (at most 4,319). Setup slack +16.7 ps at SS and
hold +3.6 ps at FF, as in the base (the same internal paths); at the ECO's
budgets the worst output is ``eq_data[45]`` with +35.8 ps at SS, and
``eq_ready`` into the output data clock gate sets the worst setup at TT
(+115.5 ps) and FF (+165.9 ps). Drop 1.35% on VDD (9.4 mV at the coefficient
macro ``c_macro1``) and 1.11% on VSS, power 283.1 mW, 94,084 stock markers
and none outside them on its own 203 windows, 1.20 m of wire, 0 router
violations, and the same mutant survivors as the base.

Record and release of the ECO
-----------------------------

A release refuses ``--record`` (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). So in the same
checkout ``make eco-signoff SIGNOFF_FLAGS=--record`` recorded the ECO's
figures, and after ``runs/signoff.csv`` was committed,
``make eco-signoff SIGNOFF_FLAGS=--release`` ran the ECO's release again on
the same build.

The record run started at 13:39 and took 50 minutes, the sign-off part
2,927 s::

    PASS  frozen       8 of 8 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 683 s
    PASS  slack        42 of 42 items passed, 901 s
    PASS  ir           2 of 2 items passed, 1590 s
    PASS  gatesim      18 of 18 items passed, 1808 s
    PASS  routing      6 of 6 items passed, 1850 s
    PASS  rtl          7 of 7 items passed, 2711 s
    PASS  drc          3 of 3 items passed, 2856 s
    PASS  mutants      2 of 2 items passed, 2927 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (commit ``9ca7bc4``) and equal
those of the release run above. The own checks of the ECO's half of
``make signoff`` then passed: the scan shift through all 16 chains of the
ECO netlist (0 of 2,048 bits wrong in each), and the project's equivalence
job (``tools/equiv.sh``), which proved the ECO netlist equal to the RTL with
scan off (``EQUIVALENT``).

The ECO's release run, on the same build at commit ``9ca7bc4``, did not
finish: the machine was replaced while it ran, and its build folder went
with it, so no result of it was read. Run 014 repeated the whole release on
a clean checkout of commit ``9ca7bc4`` and signed off both revisions
(``runs/014-release.rst``).
