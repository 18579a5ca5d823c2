017 Record runs of release 1.1's candidate
==========================================

The candidate is the head of ``main`` at commit ``8295a48``: release 1.0's
flow with the configuration registers on an enable (review row L1,
``runs/015-area-power-recovery.rst``) and the core held at the outline of the
RTL freeze. Both revisions were built from the sources at 8 threads
(``make final gds eco-final eco-gds views-ice eco-views``), and each whole
sign-off run took ``--record``. Their final DEFs have the MD5 sums
``8a4330123895a3c9daf3e04e0f94ea3b`` (``ice``) and
``bafc527726dd6bece155af39cc42d4dc`` (``ice_eco``).

The two sign-off runs were first started side by side at 5 and 4 jobs. The
kernel killed the base's run for lack of memory 22 minutes in (its driver
held 12 GB, as did the ECO's); only the ECO's run of that pair counts. The
base's run was then started again at 4 jobs beside the ECO's last checks,
and is the one recorded below.

Base ``ice``
------------

``signoff run signoff/ice.toml -j 4 --record``, 83 minutes::

    PASS  equiv        6 of 6 items passed, 485 s
    PASS  slack        42 of 42 items passed, 1282 s
    PASS  power        4 of 4 items passed, 1632 s
    PASS  rtl          7 of 7 items passed, 2262 s
    PASS  ir           2 of 2 items passed, 2630 s
    PASS  routing      6 of 6 items passed, 3207 s
    PASS  drc          3 of 3 items passed, 4889 s
    PASS  mutants      2 of 2 items passed, 4947 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 281.93 (at most 280) [open: ...]
    SIGNOFF OPEN ice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Figures: setup +10.4 ps (SS, func), hold +6.0 ps
(FF), power 281.9 mW at TT on the workload (247.0 mW in the SRAMs, 4.8 mW
leakage against 5.0 mW in 1.0, 10.3 mW in the clock tree), static drop
1.50% (10.5 mV) on VDD, cell area 20,117.7 um2, 128,963 placed cells by
sign-off's count (128,997 by the target check, macros in), clock latency
376.3 ps and skew 31.5 ps, port skew 13.0 ps, 1.16 m of wire, 104,889 timed
endpoints. The project's own checks of ``make signoff`` passed: scan shift
of all 16 chains (0 of 2,048 bits wrong in each), the four-state check, the
workload bench (15,914 cycles an iteration at 2 lanes), the latency runs (11
cycles LLR to write, 24 read to output) and the layout targets
(utilization 65.66%, aspect 1.4966, SLVT 19.15%, pin plan, symbol rate), with
``placed_instances_goal`` (128,997) and ``route_overflow`` (179 tracks)
failing as listed in ``signoff/pending``.

Against release 1.1's goals: cell area, SLVT, setup and hold are met; power
misses by 1.9 mW (the cells' share fell from 36.1 to 34.9 mW; the SRAMs'
247.0 mW are fixed by the configuration), placed instances by 997 and the
overflow by 179 tracks. Since a release allows no open item, the power goal
must be met, or its place settled, before 1.1's release run.

ECO ``ice_eco``
---------------

``signoff run signoff/ice_eco.toml -D base=build/ice -D eco=build/ice_eco -j 4
--record``, 86 minutes beside the base's runs::

    PASS  frozen       10 of 10 items passed, 398 s
    PASS  slack        42 of 42 items passed, 1088 s
    PASS  power        4 of 4 items passed, 2728 s
    PASS  clocks       16 of 16 items passed, 3103 s
    PASS  ir           2 of 2 items passed, 3393 s
    PASS  routing      6 of 6 items passed, 3427 s
    PASS  rtl          7 of 7 items passed, 3720 s
    PASS  mutants      2 of 2 items passed, 5089 s
    PASS  drc          3 of 3 items passed, 5124 s
            note: 98227 markers lie in 13 rules that stock blocks break too, and are not judged
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 281.94 (at most 280) [open: ...]
    SIGNOFF OPEN ice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The other checks passed as well (lock, size, design, structure, grid, equiv,
placement, lvs, parasitics, electrical, corners, bench, coverage, crossings,
macros, exceptions, constrained, sdc, gatesim). Figures: setup +7.0 ps (SS,
func), hold +6.0 ps (FF), power 281.9 mW at TT on the workload (247.0 mW in
the SRAMs, 4.8 mW leakage, 10.3 mW in the clock tree), static drop 1.50%
(10.5 mV) on VDD, cell area 20,123.3 um2, 129,029 placed cells, clock
latency 376.3 ps and skew 31.5 ps, port skew 13.0 ps, 157 changed cells of
the 3,869 allowed (67 added, 83 resized, 7 moved; 1 removed), 1.17 m of
wire. Mutants: 29 of 30 and 14 of 20 by the design's own bench, 30 and 15
with the clock gate checks beside it. The placement freeze passed with the
eight exceptions of ``signoff/ice_eco.toml``.

The project's own checks of the ECO: clock freeze (0 of 23,848 clock pins
over 5 ps, worst +1.15 ps at SS and +1.04 ps at FF, 1,560 clock cells
unchanged), the constraint pair, the supply freeze (VDD 101,709 and VSS
107,072 shapes equal), the scan shift of all 16 chains of its netlist and
its equivalence to the RTL all passed.
