024 Release run of release 1.3
==============================

One run on a clean clone of commit ``9f278cd`` with an empty ``build``::

    make -k signoff SIGNOFF_FLAGS=--release

from 11:22 UTC on 2026-12-25. It built the base from the RTL to GDS and its
views, ran ``signoff run signoff/ice.toml -j 6 --release`` and the
project's own checks on it, then the I/O and pin ECO on a copy of the base's
routed database with its views, clock freeze, constraint pair and supply
freeze, ``signoff run signoff/ice_eco.toml -j 6 --release`` and the ECO's
scan shift, target check and equivalence. A CI run on another clean clone
of the same commit ran beside it for its first 29 minutes (it passed).

Verdicts
--------

=================  =====  =====================================================  =======
Configuration      Start  Verdict                                                Minutes
=================  =====  =====================================================  =======
``ice``            11:29  SIGNOFF PASS: 29 passed                                68
``ice_eco``        12:40  SIGNOFF PASS: 30 passed                                59
=================  =====  =====================================================  =======

Not applicable: ``antenna`` (the kit has no antenna rules), ``rebuilt``,
``levels`` and ``faults`` (nothing of the kind is listed), and ``frozen`` on
``ice``, which freezes nothing. Nothing was open. The ``record`` check found
every figure of record run 023 within its bounds (19 of 19 items on
``ice``, 20 of 20 on ``ice_eco``), and the final DEFs are those of run 023 byte for byte
(``ice`` ``24c5d8c7...``, ``ice_eco`` ``387007d5...``). The base's excerpt::

    PASS  slack        42 of 42 items passed, 913 s
    PASS  power        4 of 4 items passed, 1520 s
    PASS  ir           2 of 2 items passed, 2024 s
    PASS  rtl          7 of 7 items passed, 2580 s
            note: not a full proof: 2891 of 76206 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 3100 s
    PASS  mutants      2 of 2 items passed, 4018 s
    PASS  drc          3 of 3 items passed, 4100 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``rtl`` check ran with no ``[[retimed]]`` list, as on its own in run
023. At the release bars the clock gate bench does not count, so the control
mutants stand at 15 of 20 (bar 14): the survivors are 90, 93, 99, 104 and
109, each argued in the verification notes. Over all modules 30 of 30 were
caught.

Figures
-------

==============================  ==============  ==============
Figure (sign-off)               ``ice``         ``ice_eco``
==============================  ==============  ==============
setup at SS                     +13.3 ps        +13.4 ps
hold at FF                      +5.9 ps         +5.9 ps
power, workload at TT           159.7 mW        159.7 mW
(estimate)
cell area                       20,719.8 um2    20,726.5 um2
static IR drop, VDD             0.98%           0.98%
deck markers (stock rules)      99,454          99,028
==============================  ==============  ==============

Own checks
----------

On ``ice`` the own checks of ``make signoff`` passed: scan shift through
all 16 chains (0 of 2,048 bits wrong on each), the four-state check (980
equalized beats, 0 unknown samples), the bench runs ``workload`` (15,914
cycles an iteration) and ``decode``, the latency runs (11 and 24 cycles),
and the equivalence of the final netlist to the RTL (EQUIVALENT). The
target check passed every target but two, which ``signoff/pending`` lists:
``placed_instances_goal`` (132,976) and ``route_overflow`` (36 tracks); the
setup goal read +13.3 ps. On ``ice_eco`` the clock freeze moved no clock pin by more than
0.26 ps (SS) and 0.17 ps (FF), the constraint pair passed (4 budgets
changed, 0 faults), the supplies equal the base's, the scan shift passed,
the final netlist proved equal to the RTL (EQUIVALENT), and the target
check gave the same two pending lines (133,042 placed instances, 36
tracks) with the setup goal at +13.4 ps. The sign-off's ``frozen`` check
passed 10 of 10 and its ECO goal read 78 changed cells of 3,989.

``make`` ended with status 0 at 13:41 UTC, 139 minutes after it
started.
