021 Record runs of release 1.2
==============================

Run 020 built release 1.2's layouts. This run records the four
configurations in runs of their own, one after the other at 6 jobs, with
``--record``, on the layouts of commit ``cb1b301`` (the fix stage's later
changes, ``14f7d4f`` and ``d2f7510``, add reports and a count and leave
its DEF byte for byte the same)::

    signoff run signoff/ice.toml -j 6 --record --out build/signoff/ice
    signoff run signoff/ice_fix.toml -j 6 --record --out build/signoff/ice_fix
    signoff run signoff/ice_eco.toml -D base=build/ice -D eco=build/ice_eco -j 6 --record ...
    signoff run signoff/ice_eco_fix.toml -j 6 --record --out build/signoff/ice_eco_fix

Each was preceded by its views and, for the three revisions made on a
routed database, by the clock freeze and supply freeze checks against its
start. A CI run on a clean clone and the trials of a sign-off check ran
beside some of them.

Verdicts
--------

=================  =====  ==================================================  =======
Configuration      Start  Verdict                                             Minutes
=================  =====  ==================================================  =======
``ice``            16:44  SIGNOFF FAIL: 27 passed; failed: rtl                 64
``ice_fix``        17:50  SIGNOFF FAIL: 28 passed; failed: rtl                 62
``ice_eco``        18:52  SIGNOFF FAIL: 28 passed; failed: rtl                 63
``ice_eco_fix``    19:56  SIGNOFF PASS: 29 passed                             66
=================  =====  ==================================================  =======

Every other check passed on the first three, and each wrote its figures to
``runs/signoff.csv`` (the ``record`` check itself is not judged in a run
that records). The ``rtl`` check failed the same way on all three::

    FAIL  rtl          5 of 6 items passed, 2996 s
            fail registers: 352 of 21612 registers' next states differ from
            the RTL: u_equalizer.beat_data[0], ... and 347 more
            note: 2300 registers of the RTL have no partner: u_equalizer.in_total[6], ...
            note: every difference comes through those registers: rebuild if the
            RTL changed; if synthesis moved or recoded them, keep their names or
            list them in [[retimed]] (signoff help logic)

The 352 registers are the equalizer's output beat (48 bits), its norm and
variance accumulators and their first stage (``n_1``, ``n_acc``, ``v_1``,
``v_acc``) and the smoother's fourth H stage (``h_new_4``). The synthesized
netlist is release 1.1's, and the same check passed 7 of 7 on release 1.1's
final netlist with today's sign-off command (``--only rtl`` on a checkout of
``87f8cef``). On release 1.2's the comparison left these registers
unmatched, and the check then read the RTL a second way, whose names match
no register of the netlist, and failed on that read. In the same runs
``equiv`` proved every register of the final netlist equal to the
synthesized one, and ``tools/equiv.sh`` proved the final netlists of the
base and of ``ice_fix`` equal to their RTL (CI at ``d2f7510``, and the own
checks below). The routed repair of run 020, which may rebuild logic, is
the one change of the flow before these netlists.

With the 352 registers listed under ``[[retimed]]`` in all four
configurations (commit ``ba74f33``), ``signoff run signoff/ice.toml --only
rtl`` passed 7 of 7 on the base, with 2,889 compare points resting on
random runs (2,885 in release 1.1), and so did ``ice_fix`` (2,886 points)
and ``ice_eco`` (2,889), each in a run of its own. The ``ice_eco_fix``
record ran with the list and passed ``rtl`` inside the whole run.

Figures
-------

==============================  ==============  ==============  ==============  ==============
Figure (sign-off)               ``ice``         ``ice_fix``     ``ice_eco``     ``ice_eco_fix``
==============================  ==============  ==============  ==============  ==============
setup at SS                     +8.4 ps         +8.4 ps         +8.6 ps         +8.6 ps
hold at FF                      +6.3 ps         +6.3 ps         +6.3 ps         +6.3 ps
power, workload at TT           159.8 mW        159.8 mW        159.9 mW        159.9 mW
(estimate)
cell area                       20,200.1 um2    20,200.1 um2    20,206.8 um2    20,206.8 um2
static IR drop, VDD             1.24%           1.24%           1.24%           1.24%
clock latency / skew            345.5 / 36.4    345.5 / 36.4    345.6 / 36.4    345.6 / 36.4
(ps)
deck markers (stock rules)      97,167          97,168          97,000          97,001
changed cells against start     n/a             0               73              0
nets rerouted against start     n/a             14              1,534           14
control mutants, own bench      75.0%           75.0%           75.0%           75.0%
==============================  ==============  ==============  ==============  ==============

The frozen check passed 10 of 10 on each revision made on a routed
database: ``ice_fix`` and ``ice_eco_fix`` keep base layers, clock tree,
ports, pins, pin order, outline and the M8, M9, V7 and V8 wiring of their
start; ``ice_eco`` keeps logic, clock tree, ports, outline and placement
but for ``input13480`` and ``hold128475``, within its 3% ceiling (73 of
3,846). The ``ice_eco`` count of rerouted nets is the sign-off's own (the
ECO stage counts 147 that it touched).

At the release bars the control mutants count on the design's own bench
alone: 15 of 20 on every configuration. The survivors are 90, 92, 97, 102
and 106 on ``ice`` and ``ice_eco`` (each argued in the verification
notes). The fixes' patched RTL gives other draws: 90, 92, 97 and 106 on
``ice_eco_fix``, and 90, 97, 106 and 113 (``u_front.u_fetch.start``
inverted in the logic of ``zero_h``) on ``ice_fix``, with 92 proved
equivalent in that draw. Survivor 113 changes
no output: the verification notes give the argument, which rests on
reasoning and on a probe in the bench's traffic, not on a proof (the
sign-off's own proof of it ran out of its time).

Own checks
----------

On ``ice`` and ``ice_fix`` the project's own checks of ``make signoff``
passed: scan shift through all 16 chains, the four-state check, the
workload (15,914 cycles an iteration at 2 lanes) and latency runs (11 and
24 cycles) on each one's RTL, the decode run on the patched copy, and the
equivalence of each final netlist to its RTL (EQUIVALENT). The clock freeze
of ``ice_fix`` moved no clock pin by more than 0.26 ps (SS), and its
supplies equal the base's. The target check prints three FAIL lines, each
listed in ``signoff/pending``: ``placed_instances_goal`` (128,208),
``route_overflow`` (40 tracks) and ``setup_goal`` (+8.4 ps). On
``ice_eco`` the scan shift passed, its final netlist proved equal to the
RTL, its constraint pair passed (4 budgets changed, 0 faults), and its
clock arrivals moved by 0.25 ps at most (SS). On ``ice_eco_fix`` the scan
shift, the four-state check, the workload, decode and latency runs on the
patched copy passed, its final netlist proved equal to the patched RTL
(EQUIVALENT), its clock arrivals moved by 0.26 ps at most (SS) and its
supplies equal ``ice_eco``'s. Its target check then printed a fourth FAIL
line, ``pin_plan`` (68 pins off the base's plan), since the check held the
ECO's equalized north pins to the base's committed plan; from commit
``d8d929d`` the ECO revisions leave that item out, their pins being held to
``ice_eco``'s by the sign-off's frozen ``pins`` and ``pin_order``.

Not run
-------

The release run (one ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of the commit that holds these records) has not run. The ``rtl``
check with the ``[[retimed]]`` list ran alone on ``ice`` and ``ice_fix``,
not inside the record runs of those three configurations.
