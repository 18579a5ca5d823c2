023 Layout and record runs of release 1.3
=========================================

Release 1.3 lays the block out again from repaired RTL: the APB decode
errors in ``rtl/ice_apb.sv``, the tone port that takes slot 1023 from a
source in either phase, the mapper that keeps a fill's ``NSS`` and ``MOD``
from its first beat, and the elaboration stop at ``LANES`` 5 and 6. The
flow and its settings are release 1.2's; the stage signatures gained the
port budgets and the sign-off's SDC helper, which changes no result. The
base was built from synthesis to GDS with ``make final gds`` at 8 threads
(about 6 minutes), the ECO revision with ``make eco-final eco-check``, and
each was recorded in a sign-off run of its own at 6 jobs::

    signoff run signoff/ice.toml -j 6 --record --out build/signoff/ice-trial
    signoff run signoff/ice_eco.toml -D base=build/ice -D eco=build/ice_eco -j 6 --record ...

Both ran in clones beside the working tree with the same ``build`` and
the RTL of commit ``69911ea``. The base's clone had the bench before the
run ``handshakes`` was added (eleven runs), the ECO's that of commit
``f736b85`` with all twelve, and a run of the base's ``bench`` check alone
with ``--record`` on that bench added the figure ``bench_tone_close_cycles``.
Both configurations still held release 1.2's ``[[retimed]]`` list. A CI run
on a clean clone and the trials below ran beside them. Neither clone had
the lock beside it, so ``lock`` was not applicable (CI ran it and passed).

Layout
------

The flow's figures of the final databases (SS, extracted wires), against
release 1.2's base (run 021):

==============================  ================  ================  ================
Figure (flow)                   1.2 base          1.3 base          1.3 ECO
==============================  ================  ================  ================
synthesis cells                 109,531           109,358           same netlist
placed instances                128,208           132,976           133,042
cell area                       20,200.1 um2      20,719.8 um2      20,726.5 um2
setup at SS                     +7.7 ps           +8.4 ps           +8.4 ps
hold at FF                      +6.3 ps           +6.0 ps           +6.0 ps
SLVT share                      15.48%            14.01%            14.00%
global route overflow           40 tracks         36 tracks         n/a
router DRC violations           0                 0                 0
==============================  ================  ================  ================

The netlist is 173 cells smaller, but the layout places 4,768 more cells.
The tree stage adds 5,154 (126,074 placed before it, 131,228 after) and
the routed ECO stage 1,663 hold buffers (131,293 after routing), so the
release 1.1 goal of 128,000 placed instances stays open, and so does the
global route overflow (36 tracks in 35 gcells, cleared by detailed
routing). The tree has 11 levels, 1,030 buffers and a latency of 303.5 to
396.8 ps. The ECO stage moved the 67 equalized pins north and added 67
cells, resized 11, moved none and removed one base cell, the input buffer
``input13867``, which the ECO's ``[frozen] except`` now names; its clock
freeze found 0.26 ps of shift at most (SS) and its supplies equal the
base's. The pin order of both revisions is unchanged.

Sign-off
--------

=================  ==============================================================  =======
Configuration      Verdict                                                         Minutes
=================  ==============================================================  =======
``ice``            SIGNOFF PASS: 27 passed (lock, frozen, antenna, rebuilt,        63
                   levels, faults, record not applicable)
``ice_eco``        SIGNOFF PASS: 28 passed (lock, antenna, rebuilt, levels,        66
                   faults, record not applicable)
=================  ==============================================================  =======

==============================  ==============  ==============  =====================
Figure (sign-off)               ``ice``         ``ice_eco``     release 1.2 (run 021)
==============================  ==============  ==============  =====================
setup at SS                     +13.3 ps        +13.4 ps        +8.4 / +8.6 ps
hold at FF                      +5.9 ps         +5.9 ps         +6.3 ps
power, workload at TT           159.7 mW        159.8 mW        159.8 mW
(estimate)
cell area                       20,719.8 um2    20,726.5 um2    20,200.1 um2
static IR drop, VDD             0.98%           0.98%           1.24%
clock latency / skew (ps)       349.5 / 36.3    349.5 / 36.3    345.5 / 36.4
deck markers (stock rules)      99,454          99,028          97,167
changed cells against start     n/a             78 of 3,989     73 of 3,846
control mutants, own bench      75%             75%             75%
==============================  ==============  ==============  =====================

The sign-off's setup at SS is +13.3 ps on the base and +13.4 ps on the ECO,
so the release 1.1 goal of +10 ps, open since release 1.2, is met and its
row leaves ``signoff/pending``; the flow's own figure stays +8.4 ps. The
frozen check passed 10 of 10 on ``ice_eco`` with ``input13867`` as its one
exception, which matches a change. Mutants caught 30 of 30 and 16 of 20 in
control logic (80%), 15 of 20 on the design's own bench alone, which binds
at a release; the survivors 90, 93, 99 and 109 are argued in the
verification notes. The ``rtl`` check passed 7 of 7 on both, with 2,882 compare
points of 76,206 on the base resting on 20,000 random cycles.

Retimed list
------------

The ``[[retimed]]`` list of release 1.2 names 352 registers whose logic
that layout's routed repair had rebuilt. To see whether the new layouts
need it, ``signoff run ... --only rtl`` ran on each with the list removed,
in clones of their own::

    PASS  rtl          7 of 7 items passed, 1242 s
            note: not a full proof: 2891 of 76206 compare points rest on 20000 random cycles

The ECO revision gave the same (7 of 7, 1,200 s). The list was then
removed from both configurations (commit ``5be84ca``), so no register is
exempt from the comparison. The whole runs above, which held the list, do
not show this; the release run does.

Own checks
----------

CI on a clean clone of commit ``60fb39d`` passed in 28 minutes with these
layouts (the same DEF from the same sources): scan shift through all 16
chains, the workload (15,914 cycles an iteration) and latency runs (11 and
24 cycles), the targets, equivalence of the final netlist to the RTL, the
ECO's clock freeze, constraint pair and supply freeze, the repair check and
the elaboration check at each ``LANES``. The target check prints two FAIL
lines, each listed in ``signoff/pending``: ``placed_instances_goal``
(132,976) and ``route_overflow`` (36 tracks).

Not run
-------

``make signoff`` as a whole, with the hand-off views and the own checks of
each revision at the release bars, is the release run.

