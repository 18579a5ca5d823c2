014 Release 1.0: both revisions at the release bars from one make signoff
==========================================================================

Run 013 signed off the base at the release bars, recorded the ECO
revision's figures in a run of its own, and started the ECO's release run
again on the same build; the machine was replaced before that run ended,
and its build folder went with it, so no result of it was read. This run
repeats the whole release on the new machine.

A fresh clone of commit ``9ca7bc4`` (the sources of run 013 and the ECO's
recorded figures), with an empty build folder and an empty ``HOME``, ran::

    make -k signoff SIGNOFF_FLAGS=--release

It built the base from the RTL to GDS and its views, ran
``signoff run signoff/ice.toml -j 6 --release`` and the project's own checks
on it, then the ECO stage on a copy of the base's routed database, its
views and its clock-freeze check, and
``signoff run signoff/ice_eco.toml -j 6 --release`` with the ECO's scan
shift and equivalence. The run started at 15:16 UTC; the base's build,
from synthesis to GDS and views, took about 3 minutes.

Base ``ice``
------------

Sign-off started at 15:19 and took 58 minutes (3,482 s)::

    PASS  equiv        6 of 6 items passed, 492 s
    PASS  coverage     21 of 21 items passed, 540 s
    PASS  lvs          7 of 7 items passed, 613 s
    PASS  slack        42 of 42 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1504 s
    PASS  routing      6 of 6 items passed, 2441 s
    PASS  rtl          7 of 7 items passed, 2565 s
    PASS  gatesim      18 of 18 items passed, 2590 s
    PASS  mutants      2 of 2 items passed, 3433 s
    PASS  drc          3 of 3 items passed, 3482 s
            note: the deck ran on 203 of the die's 1014 windows; --seed draws others
            note: 94305 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 17 checks passed too (lock, size, structure, placement, design,
bench, grid, crossings, macros, power, electrical, parasitics, corners,
exceptions, constrained, clocks, sdc). The figures equal run 013's to the
last digit that the report gives, and the record check found all 18
recorded figures within their bounds: setup slack +16.7 ps (SS, func), hold
+3.6 ps (FF), clock skew 32.8 ps, latency 333.4 ps, port skew 11.6 ps,
static drop 1.35% (9.4 mV) on VDD, power 283.1 mW at TT on the workload
(247.0 mW in the SRAMs, 5.0 mW leakage), 1.19 m of wire, 104,890 timed
endpoints. The mutant survivors on the design bench alone are again 19, 90,
98, 102, 106 and 112.

The project's own checks of ``make signoff`` passed: scan shift through
all 16 chains of the final netlist (0 of 2,048 bits wrong in each), the
four-state check (980 beats, 0 unknown samples), the workload bench (15,914
cycles an iteration at 2 lanes), the latency runs (11 cycles LLR to write,
24 read to output) and the layout targets (utilization 65.85%, aspect
1.4966, SLVT 24.67% of 143,985 placed cells, pin plan, symbol rate 31,828
of 36,720 cycles).

ECO ``ice_eco``
---------------

The ECO stage, its GDS and views took 2 minutes; the clock-freeze check
passed (0 of 23,848 clock pins over 5 ps; worst shift +0.31 ps at SS and
+0.18 ps at FF; 2,097 clock cells unchanged).

Sign-off started at 16:19 and took 51 minutes (3,045 s)::

    PASS  equiv        6 of 6 items passed, 255 s
    PASS  frozen       8 of 8 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  slack        42 of 42 items passed, 654 s
    PASS  power        4 of 4 items passed, 1194 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  routing      6 of 6 items passed, 1894 s
    PASS  gatesim      18 of 18 items passed, 2034 s
    PASS  rtl          7 of 7 items passed, 2627 s
    PASS  mutants      2 of 2 items passed, 3002 s
    PASS  drc          3 of 3 items passed, 3045 s
            note: the deck ran on 203 of the die's 1014 windows; --seed draws others
            note: 94084 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 17 checks passed too (lock, size, placement, design, structure,
grid, coverage, bench, electrical, parasitics, corners, crossings, macros,
exceptions, constrained, clocks, sdc). ``frozen`` found 0 changes in logic,
clock tree, outline, the port list and the layers M8, M9, V7 and V8, and the
goal ``eco_changed_cells`` is 71 (67 added, 3 resized, 1 moved; at most
4,319); 144 nets were rerouted. Setup slack is +16.7 ps at SS and hold
+3.6 ps at FF, as in the base (the same internal paths). At the ECO's
budgets the worst output at SS is ``eq_data[45]`` with +35.8 ps, and
``eq_ready`` into the output data clock gate is the worst setup path at TT
(+115.5 ps) and FF (+165.9 ps). Drop 1.35% (9.4 mV) on VDD, power 283.1 mW,
clock skew 32.8 ps and latency 333.4 ps, 94,084 stock markers and none
outside them, 1.20 m of wire, 0 router violations, the same six mutant
survivors as the base. All 19 recorded figures were within their bounds of
the record run of run 013.

The ECO's own checks of ``make signoff`` then passed: the scan shift
through all 16 chains of the ECO netlist (0 of 2,048 bits wrong in each),
and the project's equivalence job (``tools/equiv.sh``), which proved the
ECO netlist equal to the RTL with scan off (``EQUIVALENT``; 34 macros
compared at their pins).

``make`` ended with status 0 at 17:11 UTC, 115 minutes after the start.

Layouts
-------

The flow's figures of both final databases equal those of runs 011 and 012
(``runs/runs.csv``), so those runs describe these layouts. For a later
comparison, the MD5 sums of the final DEFs of this run are
``40f33981dc81daa3e3a831898d193e74`` (``ice``) and
``bda53b1876a15eefd686712fe382a92f`` (``ice_eco``).

CI
--

Beside the ECO's sign-off, ``.ci/run`` ran on another clean clone of
commit ``9ca7bc4`` with an empty ``HOME`` and passed in 14.7 minutes.
