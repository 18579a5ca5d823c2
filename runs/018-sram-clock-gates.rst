018 SRAM clock gates and threshold recovery: release 1.1's layout
=================================================================

Run 017's candidate missed release 1.1's power goal alone: 281.9 mW on the
workload at TT against 280.0. This run finds where the power goes, gates the
SRAM clocks in the RTL (review row L2), mends the tree repair's threshold
swaps that came with the new tree, and builds the layouts that release 1.1
signs off. The trials were built at 8 threads from the stage that each
change touches; figures in the trial tables are the flow's own
(``*.metrics``, setup at SS), and only the power check was signed off on a
trial.

Where the power went
--------------------

Sign-off's power table of run 017 (``build/signoff/ice/power/instances.tsv``,
TT, workload activity) sums to 162.9 mW, and the specification's 3.5 mW for
each of the 34 SRAMs brings it to 281.9 mW:

============================================  =========
Share                                         mW
============================================  =========
SRAMs, kit views (clock pin 123.6, leakage    128.0
4.4)
SRAMs, the specification's 34 x 3.5           119.0
scan flops (SDFH, 23,809)                     16.7
clock tree buffers (1,384)                    9.9
the rest of the logic                         8.3
============================================  =========

Each macro's view charges 1.345 pJ for each clock edge, with no condition on
the chip enable, so each SRAM drew 3.64 mW from its clock pin in every cycle.
The workload's activity (``build/signoff/ice/activity/activity.tcl``) has the
chip enables high on 3.1% of cycles for the H banks, 1.4 to 2.5% for the X
and Y banks and under 0.01% for the coefficient SRAMs. The cells' share had
fallen by 1.2 mW from release 1.0 with 15,000 fewer cells, since those were
buffers of little activity; the flops' clock pins and the tree take most of
the rest, and both are set by the register count. The cells could not give
the 1.9 mW that were missing; the SRAM clocks could.

RTL change
----------

Commit ``a9f5cbe``: each SRAM wrapper passes ``clk`` to its macro through an
``ice_icg`` of its own, enabled by the macro's chip enable, with the test
enable of every other gate (review row L2). The macro acts on an edge only
with the chip enable high, so it sees the edges that it acted on before.
The nine bench runs pass with the clock gate checker bound to 210 gates
(176 before), and the final netlist proves equal to the RTL
(``tools/equiv.sh``, EQUIVALENT, 34 macros compared at their pins).

Sign-off's power check alone on the first layout with the gates (trial
``sram gates`` below) read **160.1 mW**.

Trials
------

========================  ================================  ========  =========  ======  ======  ========  =========
Trial                     Change                            Placed    Area       SLVT    WNS     Register  Overflow
                                                            cells     (um2)      (%)     (ps)    mean at   (tracks)
                                                                                                 SS (ps)
========================  ================================  ========  =========  ======  ======  ========  =========
run 017 (1.1 candidate)   none                              128,997   20,117.7   19.15   -5.2    395.0     179
few cells, no gates       run 017's RTL; setup repair       127,571   20,032.5   18.14   -5.1
                          after the tree on failing paths
                          alone
sram gates                the RTL change, flow of run 017   132,081   20,512.3   22.04   +6.5    345.1
gates, few cells          as above, repair after the tree   128,756   20,141.6   15.54   -30.3
                          on failing paths alone
gates, no threshold       repair after the tree without     128,732   20,139.6   15.54   -32.4
swaps                     threshold swaps
gates, tree balancing     the router's own balancing of     132,081   20,512.3   22.04   +6.5
                          the tree to 25 ps before the
                          repair (its round was undone:
                          hold -50.9 ps)
gates, power recovery     ``repair_timing -recover_power    132,082   20,512.4   22.04   +6.7
                          100`` (and 40) on global routes:
                          no cell changed
gates, recovery           threshold recovery on global      132,262   20,527.0   13.99   +3.5    346.7     16
                          routes
                          (``flow/vt_recovery.tcl``)
gates, recovery, trim     as above, and the padding trim    132,534   20,597.0   13.30   +11.7   347.0     17
(chosen)                  after the tree
                          (``flow/clock_padding.tcl``)
gates, offset 90 ps       the chosen flow with the SRAM     132,436   20,530.8   13.87   +3.9    378.7
                          offset at 90 ps
========================  ================================  ========  =========  ======  ======  ========  =========

Figures are those of the final stage; WNS is the flow's at SS after
extraction. Blank cells were not read. The router's own lines for these
trials stand in ``tools/log-excerpts.rst``.

With the gates, the tree came out 50 ps shallower (register mean 345 ps at
SS after routing, against 395 in run 017 and 351.6 at release 1.0). The
builder now gives the far SRAMs of the north band a shorter lead (the eight
smallest offsets are all north-band macros) instead of deepening the whole
tree for them, which ``doc/floorplan.rst`` (Clock insertion delay) found to
set the depth. The tree's repair then began at -43.4 ps, all but a few of the
worst ends on one launch register, ``u_equalizer.second_2_copy[1]``, a free
register that the tree builder padded with three BUFx4 to 399.0 ps, 24 ps
past its unit's mean. Repairing the failing paths alone, or repairing without
threshold swaps, left that miss as it was (about -30 ps at the end); the
stock repair brought it to -8.2 ps by sizing all cells together (the repair
on global routes met the rest), and swapped the threshold of 55,554 cells
by the repair's own count, most on paths that met, which took the SLVT share from 15.8%
to 22.4%.

Clock padding
-------------

The layout with the threshold recovery alone was signed off once
(``signoff run signoff/ice.toml -j 4 --record``, 91 minutes): ``SIGNOFF
PASS ice: 28 passed``, with setup +7.3 ps at SS, hold +6.4 ps at FF, power
159.6 mW and static drop 1.04% on VDD. Its worst paths all start at
``u_equalizer.second_2_copy[1]``, short of release 1.1's setup target of
+10 ps, so that record was not kept and the ECO revision's run was stopped.

``flow/clock_padding.tcl`` (commit ``9e0a599``), after the tree and before
its repair: a register more than 15 ps past the late mean of its group
(clock, unit, gated or free branch) whose leaf net ends a chain of buffers
that each drive one pin loses the chain's last buffer. Two registers were
trimmed: ``u_equalizer.second_2_copy[1]`` (26.4 ps past) and
``u_memories.h_channel[4].u_channel.rd_data[119]`` (21.0 ps past). The
repair after the tree then began at -35.1 ps on a path of the lanes, and
the final timing of the flow reads +11.7 ps.

Threshold recovery
------------------

``flow/vt_recovery.tcl`` (commit ``6353dcb``), on global routes after their
repair: every SLVT cell whose outputs keep over 40 ps of setup slack becomes
the LVT cell of the same footprint; every such cell that then falls under
20 ps goes back, round by round. Without the padding trim 10,776 cells went
to LVT and 42 came back (13.99% SLVT at the end); in the chosen layout
14,886 went, 51 came back in the first round and none in the second: SLVT
13.46% before the timing ECO and 13.30% at the end. A path through a swapped cell keeps at least 20 ps by the flow's
estimate; the others keep their slack.

The SRAM offset
---------------

The tree builder now balances each SRAM behind its gate. In the layout
without the padding trim the SRAM clock pins lead the register mean by 41.5
to 63.1 ps at SS and 17.5 to 37.0 ps at FF (run 017: 52.3 to 84.1 and 28.1
to 45.4), short of the plan's 60 to 80 ps;
the ECO stage's hold repair adds 1,513 buffers (1,289 in run 017; 1,473 in
the chosen layout, whose pins lead by 43.4 to 63.0 ps at SS). An offset
of 90 ps in the builder's views (trial ``offset 90 ps``) gave 72.7 to
94.5 ps, 174 more cells and a register mean 32 ps deeper, so the chosen flow
keeps 70.

Record runs
-----------

The chosen layouts were built from the sources at 8 threads
(``make final gds views-ice``, ``make eco-final eco-gds eco-views``); their
final DEFs have the MD5 sums ``18d230c47a17ce616066c4218a8f71c1`` (``ice``)
and ``771eb0673f40e21d6526063fcd1e0c7d`` (``ice_eco``). A first attempt to
run the two record runs side by side lost the ECO's run to the kernel's
memory killer 40 minutes in (its driver held 16 GB), as in run 017; they
ran one after the other.

Base ``ice``: ``signoff run signoff/ice.toml -j 4 --record``, 93 minutes::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 5480 s
    PASS  mutants      2 of 2 items passed, 5526 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +17.5 ps at SS (``u_mapper.fill_mod[1]`` to
``u_mapper.u_point.s4_a[12]``), hold +5.7 ps at FF, power 159.7 mW at TT on
the workload (126.4 mW in the SRAMs, 119.0 mW of it the specification's
3.5 mW a macro and 7.4 mW from the kit's views, against 247.0 mW in run
017; 33.3 mW in the cells, against 34.9), 4.7 mW leakage, 9.0 mW in the
clock tree; static drop 1.05% (7.34 mV) on VDD and
1.03% on VSS; cell area 20,597.0 um2; 132,500 placed cells by sign-off's
count (132,534 by the target check, macros in); clock latency 323.4 ps,
skew 36.2 ps, port skew 20.6 ps (at most 37); 1.14 m of wire; 104,957
timed endpoints; no deck marker outside the stock rules (97,647 stock
markers). Mutants: 30 of 30 and 15 of 20 with both benches, 30 of 30 and
14 of 20 (70.0%) with the design's own bench, survivors 90, 92, 97, 99 and
106. The project's own checks of ``make signoff`` pass on the same layout
(scan shift of the 16 chains, the four-state check, the workload and
latency benches, the layout targets with ``placed_instances_goal`` and
``route_overflow`` listed).

ECO ``ice_eco``: ``signoff run signoff/ice_eco.toml -D base=build/ice -D
eco=build/ice_eco -j 5 --record``, 63 minutes, after the base's::

    PASS  frozen       10 of 10 items passed
    PASS  drc          3 of 3 items passed, 3700 s
    PASS  mutants      2 of 2 items passed, 3733 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +13.6 ps at SS (``eq_ready`` to ``u_out.u_data_icg``), hold
+5.7 ps, equalized outputs +53.1 ps at their output budget, power 159.7 mW,
cell area 20,603.7 um2, 70 changed cells (67 added, 3 resized, none moved;
2 removed; 139 nets rerouted) against 3,976, every frozen key unchanged
(placement with the two removed buffers excepted), every clock pin within
0.23 ps of the base at SS and 0.14 ps at FF (``make eco-check``), port skew
20.6 ps, no
deck marker outside the stock rules (97,367 stock markers).

A further deck draw on the ECO's final layout, ``--only drc --seed 2``
(203 windows, 2,380 s beside the ECO's record run), found no marker outside
the stock rules (97,944 stock markers in 14 rules). An earlier ECO layout of
this run (before the padding trim) had passed the same draw (97,213 stock
markers). A third draw on the same final layout, ``--only drc --seed 3
-j 3 --out build/signoff/eco_drc_seed3`` (commit ``87f8cef``'s build,
2,510 s beside the release run 019), found no marker outside the stock
rules either (95,741 stock markers in 14 rules); its first start, at the
end of the session that wrote this record, was stopped with the session
and gave no result.

Targets that stay open
----------------------

* Placed instances: 132,534 against the goal of 128,000 (128,997 in run 017).
  The tree's setup repair adds 4,210 buffers and the ECO stage 1,473 hold
  buffers. Repairing the failing paths alone (127,571 on run 017's RTL)
  leaves -30 ps on the gated layout; see ``signoff/pending``.
* Global route overflow: 17 tracks in 17 gcells (179 in run 017), which
  detailed routing clears.
