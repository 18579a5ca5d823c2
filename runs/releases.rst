Release history
===============

The README gives the current release. This page keeps what the README said
of each earlier release when it was signed off, with its figures and the
runs that made them.

Release 1.2
-----------

Release 1.2 shipped four revisions: ``ice`` and ``ice_eco`` as in 1.1, and
``ice_fix`` and ``ice_eco_fix``, which brought the APB decode errors into
each of them as a metal-only fix on spare cells (``runs/020-spares-and-fix.rst``).
The fix flow stays in the tree (``eco/decode_error``, ``eco/fix.mk``,
``eco/fix.tcl``, ``eco/fix_paths.tcl``, ``flow/fix_patch.py``,
``scripts/fix_design.py``, ``tools/map_spares.tcl``,
``signoff/ice_fix.toml``, ``signoff/ice_eco_fix.toml``) and runs at commit
``f9c3474``, where ``make -k signoff SIGNOFF_FLAGS=--release`` rebuilds all
four (258 minutes in run 022).

Release 1.2 is **signed off**: one ``make -k signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit ``f9c3474`` (release run 022,
``runs/022-release.rst``) gave ``SIGNOFF PASS`` for all four configurations
(``ice`` 29 passed, ``ice_eco``, ``ice_fix`` and ``ice_eco_fix`` 30 passed
each) at the release bars, with every own check of ``make signoff``
passing on each, and final DEFs equal byte for byte to those of the record
runs 021. What stays open:

* Three release 1.1 goals, listed in ``signoff/pending`` after three
  attempts each: setup at SS of at least +10 ps (+8.4 ps with the spare
  cells, +17.5 ps in release 1.1), at most 128,000 placed instances
  (128,208, of which 526 spare cells) and no global route overflow (40
  tracks, cleared by detailed routing). The specification's own targets
  are met.
* The placed size is 56% over the plan's estimate of about 82,000
  (``signoff/pending``); the design is neither padded nor cut to meet it.
* The sign-off's ``rtl`` check reaches 352 datapath registers, whose logic
  the routed repair rebuilt, only through the ``[[retimed]]`` list, so what
  they feed rests on its random runs (2,889 of 76,170 compare points); the
  equivalence checker proves each final netlist equal to its RTL from reset
  (``tools/equiv.sh``, in ``make signoff``).
* Control mutants stand at 15 of 20 at the release bars (bar 70%); each
  survivor has a written argument (``doc/verification.rst``), that of 113
  on the fixes' draw by reasoning and a bench probe, not a proof.

Targets of the specification against release 1.2's shipped revisions,
from release run 022 (sign-off reports, and the project's own checks where
marked; the same figures as the record runs 021):

============================  ===================  =======================  =======================
Target                        Specification        ``ice_fix``              ``ice_eco_fix``
============================  ===================  =======================  =======================
core clock at SS              1.35 GHz (740.7 ps)  setup +8.4 ps            setup +8.6 ps
worst hold at FF              0                    +6.3 ps                  +6.3 ps
APB decode errors             ``apb_pslverr`` on   bench run ``decode``     bench run ``decode``
                              unmapped words
metal-only change             base layers frozen   frozen 10 of 10          frozen 10 of 10
                                                   (0 cells, 14 nets)       (0 cells, 14 nets)
SLVT share                    at most 25%          15.48% (own check)       15.47% (own check)
SRAM macros                   34                   34                       34
static IR drop                3% per rail          VDD 1.24%                VDD 1.24%
power (workload, TT)          none                 159.8 mW (estimate)      159.9 mW (estimate)
placed instances              about 82,000         128,208 (own count,      128,273 (own count,
                                                   open)                    open)
LLR beat to write             12 cycles            11 (own check)           11 (own check)
iteration_cycles x LANES      at most 36,720       31,828                   31,828
DRC (deck, 203 windows)       no marker            0 outside stock rules    0 outside stock rules
============================  ===================  =======================  =======================

Power figures rest on the specification's 3.5 mW for each SRAM and on the
kit's typical-only SRAM views, so they are estimates, as are the timing
figures of paths that touch an SRAM.

Releases 1.0 and 1.1
--------------------

Two releases are named here, and both are **signed off**. Release 1.0
(commit ``9ca7bc4``, release run 014). Release 1.1 (area and power recovery
at the same targets, commit ``87f8cef``, release run 019): run 018
(``runs/018-sram-clock-gates.rst``) built and recorded both revisions, and
one ``make -k signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``87f8cef`` gave ``SIGNOFF PASS ice: 29 passed`` and ``SIGNOFF PASS
ice_eco: 30 passed``, with every own check of ``make signoff`` passing, in
127 minutes, and final DEFs equal byte for byte to run 018's
(``runs/019-release.rst``). Two release 1.1 goals stay open in
``signoff/pending`` (below). Later commits add checks and documents only.

================================  ======================  ==========================
                                  Release 1.0             Release 1.1 (runs 018,
                                                          019)
================================  ======================  ==========================
commit                            ``9ca7bc4``             ``87f8cef``
release run                       014 (both revisions     019 (both revisions
                                  SIGNOFF PASS)           SIGNOFF PASS)
placed instances (goal 128,000)   143,985                 132,534 (open)
SLVT share (goal 20%)             24.67%                  13.30%
cell area (goal 21,000 um2)       21,884.7 um2            20,597.0 um2
power, workload at TT (goal       283.1 mW                159.7 mW
280.0 mW)
setup at SS, sign-off (goal       +16.7 ps                +17.5 ps
+10 ps)
hold at FF, sign-off (goal 0)     +3.6 ps                 +5.7 ps
global route overflow (goal 0)    136 tracks              17 tracks (open)
static IR drop, VDD               1.35%                   1.05%
``clk`` register mean, SS (flow)  351.6 ps                347.0 ps
ECO setup at SS, sign-off         +16.7 ps                +13.6 ps
ECO changed cells (3%)            71 of 4,319             70 of 3,976
ECO clock arrival shift           0.31 ps                 0.23 ps
================================  ======================  ==========================

What changed for 1.1:

* The 30 configuration registers of ``ice_seq`` load with an enable in
  place of a clock gate of their own (review row L1,
  ``runs/015-area-power-recovery.rst``). That gate's clock pin stood about
  110 ps ahead of its registers, and its enable's miss started a setup
  repair after the tree that added 16,012 buffers.
* Each SRAM wrapper gates its macro's clock on the chip enable (review row
  L2, ``runs/018-sram-clock-gates.rst``). The kit's SRAM views charge
  1.345 pJ for every clock edge, 123.6 mW in all while the workload enables
  the macros on 3.1% of cycles at most; with the gates the block draws
  159.7 mW, and the tree comes out 48 ps shallower.
* After the tree, a register padded more than 15 ps past its group's mean
  loses one padding buffer (``flow/clock_padding.tcl``); on global routes,
  SLVT cells with over 40 ps of slack go back to LVT
  (``flow/vt_recovery.tcl``).
* The core stays at the outline of the RTL freeze whatever the netlist.

The 1.1 goals are checks: ``cell_area_um2`` and ``power_mw`` goals in both
sign-off configurations, and ``placed_instances_goal``, ``slvt_goal`` and
``route_overflow`` in ``scripts/check_targets.py``, each seen to fail on
release 1.0. Open in ``signoff/pending``: placed instances (132,534 against
128,000: the tree's setup repair adds 4,210 buffers and the ECO stage 1,473
hold buffers) and global route overflow (17 tracks, which detailed routing
clears). The SRAM clock pins now lead the register mean by 43.4 to 63.0 ps
at SS, short of the plan's 60 to 80 ps in the north band; hold repair pads
the SRAM inputs that need it (``doc/floorplan.rst``, Clock trees).

**Rebuilding a release.** On a clean checkout of commit ``9ca7bc4``
(release 1.0) or ``87f8cef`` (release 1.1), with ``build`` empty::

    make -k signoff SIGNOFF_FLAGS=--release

builds both revisions from the sources and runs both whole sign-off runs at
the release bars and the project's own checks (115 to 127 minutes on this
machine at 6 jobs); runs 014 and 019 did exactly this. Run it alone: two
whole sign-off runs side by side go past the memory of a 48 GB machine.

**Release 1.0.** The RTL is frozen at commit ``2e35c1b``. One
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
``9ca7bc4`` built both revisions from the sources and signed off both at
the release bars (run 014, ``runs/014-release.rst``):

* The base revision ``ice`` is **signed off**: ``SIGNOFF PASS ice: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
* The I/O and pin ECO revision ``ice_eco`` is **signed off**:
  ``SIGNOFF PASS ice_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults``.
* Every own check of ``make signoff`` passed on both: scan shift through
  the 16 chains, the four-state check, the workload and latency benches,
  the layout targets, the ECO's clock freeze and the equivalence of the ECO
  netlist to the RTL.

Closed and open:

* Outline: a core of 381.456 x 254.88 um in a die of 385.776 x 259.2 um
  (99,993 um2), fixed at RTL freeze.
* RTL of every unit is complete at ``LANES`` = 2, the value set from trial
  synthesis (110,240 cells).
* The self-checking testbench passes all nine runs against the bit-exact
  model, with 100% line and 99.8% branch coverage. Mutants on release 1.1's
  RTL (run 018): 30 of 30 and 14 of 20 in control logic with the design
  bench (the second exactly at its bar of 70%), 30 and 15 with the clock
  gate checks beside it; release 1.0 read 29 and 15, 30 and 16
  (``doc/verification.rst``).
* The flow runs from the sources to GDS in a few minutes at 8 threads and
  repeats exactly. The layout stages work to the ECO's port budgets, so the
  base keeps the margins that the ECO takes away (``doc/floorplan.rst``, ECO
  port margins).
* The ECO stage moves the 67 equalized pins to the north edge on a copy of
  the base's routed database. In release 1.0 it adds 67 cells, resizes 3,
  moves 1 and removes 1 (3% allows 4,319), changes no clock cell, and keeps
  every clock arrival within 0.31 ps of the base
  (``runs/012-eco-on-run-011.rst``); in release 1.1 (run 018, flow) it adds
  67, resizes 3, removes 2 and moves none.
* The deck found nothing outside the stock rules in three draws of 203
  windows on release 1.0's base (``runs/011-drc-closure.rst``) and three on
  its ECO revision (run 014's and two more seeds,
  ``runs/016-eco-deck-draws.rst``). On release 1.1 (run 018) the default
  draw passed on both revisions, and seeds 2 and 3 on the final ECO layout
  (97,944 and 95,741 stock markers, ``runs/018-sram-clock-gates.rst``).
* The ECO keeps every cell of the base in place but those that its timing
  repair removes (the sign-off's ``[frozen] placement``), and every supply
  wire and via of the base (``scripts/check_supply_freeze.py``, in
  ``make eco-check`` and CI); both pass on release 1.0's layouts and on
  release 1.1's (run 018).
* Open: the placed size is 62% over the plan's estimate (132,534 against
  about 82,000 in release 1.1, 143,985 in 1.0, ``signoff/pending``; the
  design is neither padded nor cut to meet an estimate).

Release 1.0 targets and results
-------------------------------

This table is release 1.0's; release 1.1's figures stand in the first
table above and in ``runs/018-sram-clock-gates.rst``. Figures come from the
release run 014 (commit ``9ca7bc4``, clean checkout) unless a row names
another source: the sign-off report of each revision,
the project's own checks in ``make signoff``, or the flow's timing of the
final database where marked "(flow)".

============================  ===================  ===========================  ===========================
Target                        Specification        ``ice``                      ``ice_eco``
============================  ===================  ===========================  ===========================
core clock at SS              1.35 GHz (740.7 ps)  setup +16.7 ps               setup +16.7 ps
worst hold at FF              0                    +3.6 ps                      +3.6 ps
LLR budget                    296 ps; ECO 400 ps   +126.9 ps (flow)             +22.9 ps (flow)
equalized budget              296 ps; ECO 370 ps   +169.2 ps (flow)             +14.5 ps (flow); outputs
                                                                                +35.8 ps at sign-off
APB clock                     200 MHz, async       crossings check passes       crossings check passes
scan shift clock              100 MHz              16 chains shift              16 chains shift
SLVT share                    at most 25%          24.67%                       24.65% (flow)
starting utilization          66%                  65.85%                       same outline
SRAM macros                   34                   34                           34, unmoved (frozen)
placed instances              about 82,000         143,985 (open)               144,051 (flow)
ECO changes                   at most 3%           n/a                          71 cells (goal passes)
clock arrival shift (ECO)     at most 5 ps         n/a                          0.31 ps SS, 0.18 ps FF
DRC (deck, 203 windows)       no marker            0 outside stock rules        0 outside stock rules
static IR drop                3% per rail          VDD 1.35%, VSS 1.11%         VDD 1.35%, VSS 1.11%
power (workload, TT)          none                 283.1 mW                     283.1 mW
LLR beat to soft-symbol       12 cycles            11 at worst                  same RTL
write
iteration_cycles x LANES      at most 36,720       15,914 x 2 = 31,828          31,828
============================  ===================  ===========================  ===========================

The port budget rows give the worst slack of each interface at each
revision's own budget, from the flow's timing of the final database with
extracted wires (SS), which was within 8 ps of sign-off's in run 011; for
the ECO the sign-off's worst equalized output is given too. All timing
figures are at 5% OCV, 10% on the SRAMs (whose Liberty is typical only, so
SRAM paths are estimates), with 25 ps of setup and 8 ps of hold uncertainty.
This block is one flat level, so no flat-timing script is needed.

Release runs 013, 014 and 019
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` runs the two revisions one after
the other (50 to 60 minutes each at 6 jobs; both side by side went past the
machine's memory); run 014 took 115 minutes in all. At a release the clock
gate bench does not count, so the mutant survivors 19 and 102 reappear; the
bars are met by the design bench alone. Run 011 recorded the base's figures
and fixed the three DRC rules of run 007 at their causes
(``runs/011-drc-closure.rst``).

Run 013 (commit ``daa77fc``) signed off the base; the ECO revision passed
every check but ``record``, since its figures had not been recorded, and a
release refuses ``--record``. A run of its own with ``--record`` then
recorded them (``SIGNOFF PASS ice_eco: 29 passed``, commit ``9ca7bc4``),
and run 014 repeated the whole release on a clean checkout of that commit
with both revisions passing (``runs/013-release.rst``,
``runs/014-release.rst``). The final DEFs of runs 013 and 014 give the same
figures as runs 011 and 012, which describe the layouts.

Release 1.1 followed the same order: run 018 recorded both revisions in
runs of their own, and release run 019 on a clean checkout of commit
``87f8cef`` signed off both (the base in 60 minutes, the ECO in 59) with
final DEFs equal to run 018's (``runs/019-release.rst``).

