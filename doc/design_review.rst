ICE design review
=================

The plan was reviewed before design work by readers who had no part in it and
worked only from the requirements and the plan. Each fault below was shown
with a concrete failing case. A second round of cases came later, also from
reading the plan; those rows start with S. Rows that start with L come from
the layouts of releases 1.0 and 1.1 and changed the RTL. Rows M1 to M8 are
the review of the plan's release 1.2 section (spare cells and a metal-only
fix), and rows N1 to N6 what our own review of its detailed design and of
run 020 found. Rows P1 to P4 are faults found in release 1.2's RTL and flow.
The table keeps each fault, the fix that the specification or the flow now
carries, and the test or run that covers it. Where a cover has not run yet, the last
column says so.

Release 1.3 has the APB decode errors in the RTL and builds no fix revision.
Where an M or N row rests on the metal-only fix, its cover is release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - First iteration of a data symbol, data tones unknown: an update that
       rebuilds H from (e + A) conj(x) w writes H = 0 on the 884 occupied
       tones more than 3 tones from a pilot, and every later symbol fails.
     - serious
     - The update is a correction. The smoother filters e conj(x) w and
       adds it to the old H of the centre tone, so a tone without known or
       decoded neighbours keeps its H.
     - Bench run ``pilots`` (one pilot-only iteration, H read back away from
       and near the pilots, outputs against the model).
   * - R2
     - 4096-QAM, 4 streams, 4 lanes, tone-ordered equalization: the last
       codeword completes near the end of the pass and the symbol needs
       18,814 cycles against 18,360.
     - serious
     - Equalization runs in LDPC tone-mapper order over the 980 data tones,
       and the first update pass visits only the 112 pilot neighbourhoods.
       Passes take 12,488 cycles at 4 lanes, leaving about 5,800 for the
       decoder.
     - Bench run ``workload`` at the symbol rate with a 2,000-cycle decoder
       model; ``FIGURE iteration_cycles`` and ``lanes`` for the locked goal.
   * - R3
     - First data symbol at 4096-QAM and 4 streams: codeword 24 ends in the
       next symbol, so 8 tones get no LLRs and the second update pass reads
       stale or unwritten soft symbols.
     - serious
     - Every soft-symbol buffer is cleared to mean 0 and variance 128 before
       the mapper fills it, and pilots are sent with every fill.
     - Bench run ``straddle`` (H and outputs against the model).
   * - R4
     - BPSK, one stream, LLR beat 25: with X banked by tone mod 4, 8 of the
       16 tones fall in one bank and the last write lands at cycle 16
       against the 12-cycle bound.
     - serious
     - X is banked by data index d, bank (d div 20 + d mod 20) mod 4, so a
       beat puts at most 4 tones in a bank and four banks are written in one
       cycle.
     - Mapper assertion on every completed tone; bench run ``mods`` with every
       modulation at 1 to 4 streams and beat 25 of BPSK.
   * - R5
     - ``rst_n`` falls just after an edge with ``tone_valid`` high: the
       source sees ``tone_ready`` and counts the beat, while the input
       register is reset at that edge and the tone is lost. The same holds
       for ``llr_ready`` and ``apb_pready``.
     - serious
     - The handshake registers enter reset one edge before the logic behind
       them and leave it one edge after.
     - Bench runs ``core_reset`` and ``apb_reset`` (resets in every phase of
       mid-traffic transfers, an access in the first cycle after each reset).
   * - R6
     - An equalization pass runs with ``eq_ready`` low for 10 us and
       ``presetn`` pulses: the plan stopped the core at the end of the pass,
       which never comes, so no minimum APB reset length existed.
     - serious
     - ``presetn`` acts on the ``pclk`` domain only. The core copies its
       settings at the start of each pass and the busy bit is synchronized,
       so it is right from the first access after the reset.
     - Bench run ``apb_reset`` (``presetn`` mid-pass with ``eq_ready`` low,
       busy read and a write in the first cycle after, both resets at their
       minimum length from a random start state).
   * - R7
     - ``eq_ready`` going 1, 0, 1 with ``eq_valid`` high: if ``eq_ready``
       only fed a register, a beat is dropped or sent twice.
     - minor
     - ``eq_ready`` acts in its own cycle on the output registers' load
       enable and the FIFO read, with its pin beside those registers.
     - Bench run ``stalls`` (random ``eq_ready`` against the model's stream);
       sign-off timing of the ``eq_ready`` path in both revisions (runs 013
       and 014: ``eq_ready`` into the output data clock gate met at SS in both, and
       set the ECO's worst setup at TT, +115.5 ps).
   * - R8
     - 12,000 um2 of standard cells give a 3:2 core 362 um wide, but two
       bands of 16 macros with 12 um channels need 363.5 um.
     - minor
     - Channel width = (core width - 267.5 um) / 8, at least 8 um.
     - ``scripts/check_floorplan.py`` in CI (macro places, channel widths,
       utilization).
   * - R9
     - Placement, tree and repair add 15%: 4 lanes place about 92,000 and 3
       lanes about 74,750, so the nearest-size rule picks 3 lanes, which
       gives one iteration a symbol.
     - minor
     - ``LANES`` is chosen from a trial placement's instance count, and the
       throughput goal holds at any ``LANES``.
     - Run records of the first synthesis and placement with the counts.
   * - R10
     - The SRAM Liberty files are in ns and pF; a tool that takes its units
       from the first library read would read a 740 period as 740 ns.
     - minor
     - The standard-cell Liberty is read first in every tool, and SRAM
       figures are quoted in ns.
     - Synthesis and layout logs show the time unit; sign-off's sdc and
       slack checks.
   * - S1
     - Nothing clears H between packets. With old H alternating +1 and -1
       from tone to tone and a true channel of 1, one training pass gives
       2.14 and -0.14 on neighbouring tones, because only the smooth part of
       the old contents is removed.
     - serious
     - A packet fill (fill type 3) starts a packet. Its update pass takes
       the old H as zero in the residual and in the final sum.
     - Model test ``tests/test_model.py`` (old H alternating, then one
       packet fill); bench runs start every packet with a packet fill.
   * - S2
     - Four-stream training with orthogonal signs and taps summing to 1
       gives H four times too large, because the correction gain ignores the
       number of streams.
     - serious
     - The correction is scaled by G = 1/``NSS`` (256, 128, 85, 64 at scale
       2^8), which equals the sum of abs(x(s))^2 for unit-modulus known
       symbols.
     - Model test against a known channel for 1 to 4 streams; bench run
       ``pilots`` checks trained H against the model.
   * - S3
     - The write-lag rule fails where the visited tones are not contiguous:
       between pilot groups 68 tones apart, and across the DC gap, the write
       and the read fall on the same H bank in every cycle.
     - serious
     - The smoother's four-word write queue defers any write whose bank is
       read in the same cycle, throughout every pass. The read wins.
     - Smoother assertion that the queue never overflows, in every bench run
       with update passes (pilot and full).
   * - S4
     - Nothing ends a fill when a codeword runs into the next symbol: a
       sequencer that waits for 980 tones hangs, and a partial tone stays in
       the assembly register.
     - serious
     - An end-of-fill beat (tag bit 7) gives the fill type and the symbol
       end bit, drops a partial tone, resets the mapper's counts and hands
       the buffer to the sequencer.
     - Bench run ``straddle`` (fill 8 tones short, with a partial tone).
   * - S5
     - Reading Y and X a tone ahead puts the first operand read 4 cycles
       before the first H read, so the equalizer path is 26 cycles against
       24.
     - minor
     - Y and X are read once, in the cycle of the tone's first H read, and
       the bound is measured from the earliest operand read.
     - Equalizer assertion on every tone in every bench run.
   * - L1
     - The 30 configuration registers of ``ice_seq`` (NSS, modulation,
       coefficient set, noise variance, enable) had a clock gate of their
       own. They are read all over the die, so the tree put the gate's clock
       pin about 110 ps ahead of theirs, and its enable, which the core reset
       joins, missed setup by 74 ps before repair; setup repair after the
       tree then added 16,012 buffers (runs 011 and 015).
     - minor
     - The registers load with an enable on the free clock, in the same
       cycles as before (a request taken, or the core reset). The bench
       passes unchanged, and the final netlist proves equal to the new RTL.
     - Nine bench runs; equivalence of the final netlist to the RTL; run
       015's layout (no buffer in that repair, 128,997 placed cells); the
       configuration load assertion, which holds the copy to the cycle
       after a taken word (``scripts/run_cfg_load_check.sh``, in CI);
       release 1.1's release run 019 on commit ``87f8cef``: SIGNOFF PASS
       on both revisions, setup +17.5 ps, 132,534 placed cells.
   * - L2
     - The 34 SRAMs took a clock edge in every cycle, while the workload
       enables each on under 0.01% (coefficients) to 3.1% (H banks) of its
       cycles. The kit's SRAM views charge 1.345 pJ for each clock edge,
       3.64 mW a macro and 123.6 mW in all, beside the 3.5 mW a macro that
       the specification counts, so the block drew 281.9 mW against release
       1.1's goal of 280.0 (run 017).
     - serious
     - Each SRAM wrapper passes the clock to its macro through a clock gate
       of its own, enabled by the macro's chip enable, with the test enable
       of every other gate. The macro acts on an edge only with the chip
       enable high, so it sees the same edges that it acted on before. The
       tree builder balances the gates with the SRAM pins' early offset.
     - Nine bench runs with the clock gate checker on the 34 new gates;
       equivalence of the final netlist to the RTL; run 018's power on the
       workload; release 1.1's release run 019 on commit ``87f8cef``:
       SIGNOFF PASS on both revisions, 159.7 mW on the workload (126.4 mW
       in the SRAMs).
   * - M1
     - ``ice_eco`` built on the fixed database: an APB read of 0x014 gives
       ``apb_pslverr`` = 1 there and 0 in the frozen RTL, so the ECO is no
       longer proved equal to the frozen RTL as the ECO rules ask.
     - serious
     - ``ice_eco`` stays the I/O ECO on ``ice``, proved equal to ``rtl/``.
       In release 1.2 the metal-only fix ran on each shipped database as a
       revision of its own, ``ice_fix`` on ``ice`` and ``ice_eco_fix`` on
       ``ice_eco``, each proved equal to the patched copy. In release 1.3 the
       decode errors are in ``rtl/``, so both revisions carry them and no fix
       revision is built.
     - Sign-off ``equiv`` and ``rtl`` of ``ice`` and ``ice_eco`` against
       ``rtl/``, with ``tools/equiv.sh`` on each, in ``make signoff``: record
       runs 023 (SIGNOFF PASS on both) and release run 024. Release 1.2: record runs 021 of all four
       configurations and release run 022 (SIGNOFF PASS on all four, each
       final netlist EQUIVALENT to its RTL).
   * - M2
     - Copying the whole fan-in cone of ``apb_pslverr`` takes about 19
       register bits and 25 to 30 gates of types the spare mix lacks,
       against about 12 spares beside the APB logic.
     - serious
     - ``flow/fix_patch.py`` rebuilds only the changed next state over
       existing nets (the old next state among them) and maps that onto the
       spare masters alone.
     - Run 020: one changed register, a basis of seven existing nets, six
       spares of the APB island within 8.2 um, 14 nets rerouted; sign-off
       ``equiv`` of the fixed netlist to the patched synthesis in runs 021
       and 022.
   * - M3
     - 1% spares (about 1,100 cells, about 145 um2 with ties) plus a repair
       swing of up to 4,000 buffers can take the base past its 21,000 um2
       goal, whose margin was 403 um2.
     - serious
     - The floorplan notes derive the number from the reach and the area
       margin: 526 cells, 51.0 um2. Area was checked on trial builds first.
     - Run 020's trials (20,191.0 and 20,200.1 um2); the ``cell_area_um2``
       goal at sign-off of ``ice`` in runs 021 and 022.
   * - M4
     - The plan's spare list names MUX2, which the kit lacks, and OAI211,
       OAI221 and AOI222 exist only in sizes that the flow bars.
     - minor
     - Spare masters are taken at sizes the flow allows; AO22 or AOI22 with
       an inverter stands for a multiplexer.
     - The floorplan notes, "Mix", list the 13 masters; the mapping of run
       020 used only them.
   * - M5
     - A write to ``H_DATA0`` during a core reset: the outcomes table said
       any ``H_DATA0`` access ends with ``apb_pslverr``, the RTL errs only on
       a read, and the new rule gives a write to a read-only register no
       error.
     - minor
     - The interface's row now reads ``COEF`` access or ``H_DATA0`` read,
       and a row for the write was added.
     - Bench run ``decode`` on ``rtl/``: an ``H_DATA0`` read during a core
       reset errs with data 0, a write has no error.
   * - M6
     - ``ice_eco``'s ``[frozen] except`` names and its 3% ceiling came from
       release 1.1's layout; the rebuilt base renumbers repair cells.
     - minor
     - Both are derived again from each rebuilt base. Release 1.3's base
       (run 023) gives ``input13867`` and 3,989 of 132,976 placed instances.
     - Sign-off ``frozen`` (10 of 10) and ``goals`` (78 of 3,989) of
       ``ice_eco`` in record run 023 and release run 024; runs 021 and 022
       for release 1.2.
   * - M7
     - Spare flip-flops kept with dont_touch stop the clock tree builder.
     - minor
     - No spare flip-flops are kept (the floorplan notes, "Flip-flops"); the
       spare gates are dont_touch.
     - The tree stage log of run 020's base (no ODB-0370).
   * - M8
     - The bench patch is a diff against ``tb/``, which may change for new
       tests, so a bench edit could break the patch unseen until the
       release run.
     - minor
     - The bench change is in ``tb/`` and ``decode`` is one of the design's
       runs, so no bench patch has to follow ``tb/``. The patches in
       ``eco/decode_error`` apply at commit ``f9c3474``.
     - The sign-off's ``bench`` check in CI, which runs ``decode`` on
       ``rtl/`` with the rest of ``tb/``.
   * - N1
     - The spares sit in the placement from global placement on, and the
       tree came out one level deeper (11 levels, 1,742 buffers). Its repair
       began 48 ps short and stopped at -42.7 ps, and the base fell from
       +17.5 to +3.1 ps of setup in the sign-off, against release 1.1's goal
       of +10 ps.
     - serious
     - The routed repair got threshold swaps and an area price (trial tJ of
       run 020): +8.4 ps in the sign-off. The goal stays open as
       ``setup_goal`` after three attempts.
     - Run 020's trials; the target check reads the sign-off report
       (``setup_goal``).
   * - N2
     - The difference logic rests on random simulation of both netlists. A
       rare condition can hide from one set of patterns: in run 020 two
       rounds of fresh patterns each contradicted the basis found before.
     - serious
     - The basis is checked on fresh patterns until none contradicts it,
       the mapped patch is checked once more on another set, and the fixed
       netlist must pass the sign-off's equivalence proofs.
     - Release 1.2: ``tests/unit/test_fix_patch.py`` (a wrong patch is
       rejected, an unchanged design stops the stage); sign-off ``equiv`` of
       both fixes in runs 021 and 022, and ``rtl`` of both in run 022 (in run
       021 it failed on ``ice_fix`` as row N6 says).
   * - N3
     - The patched bench expects ``apb_pslverr`` on reserved addresses in
       the ``apb`` run, so the release 1.1 bench fails on the patched RTL,
       the clock gate bench too if it keeps the old files.
     - minor
     - The bench in ``tb/`` expects the errors, and both benches of ``ice``
       and ``ice_eco`` run it on ``rtl/``, which has them. In release 1.2
       both fix configurations ran the patched copy's bench, their clock gate
       bench included.
     - The sign-off's ``bench``, ``mutants`` and ``coverage`` checks of
       ``ice`` in CI.
   * - N4
     - One tie cell holds all 38 inputs of its island (76 on the APB
       island, which has two sets). The repair
       warns that such tie outputs hold too many pins (RSZ-9918) and leaves
       them, so a long tie net could miss a slew limit.
     - minor
     - The islands are compact (one row run each), and the tie nets are
       short. No limit is broken.
     - The flow's limit report (``limit_violations 0``) and the sign-off's
       ``electrical`` check in runs 021 and 022.
   * - N5
     - The channel islands add cells in the pin channels, where the global
       route already overflowed: 40 tracks against 17 in release 1.1.
     - minor
     - Detailed routing clears it (0 router violations). The goal stays
       open in ``signoff/pending`` with its new figure.
     - Run 020's base; the target check's ``route_overflow``.
   * - N6
     - After the routed repair of release 1.2 rebuilt logic ahead of them,
       the sign-off's register comparison with the RTL left 352 datapath
       registers of the equalizer and the smoother unmatched and failed
       ``rtl`` on ``ice``, ``ice_fix`` and ``ice_eco``, while ``equiv``
       proved each register equal to the synthesized netlist.
     - minor
     - The registers are listed under ``[[retimed]]`` in the four
       configurations, so what they feed rests on the check's random runs;
       the equivalence checker proves the final netlists equal to the RTL
       from reset (``tools/equiv.sh``).
     - ``signoff run ... --only rtl`` on each of the three (7 of 7),
       ``ice_eco_fix``'s record run 021 (SIGNOFF PASS), and release run 022
       (``rtl`` 7 of 7 on all four).
   * - P1
     - A tone source that offers in every other cycle: ``tone_ready`` fell
       for one cycle whenever slot 1023 came next, so it was high exactly in
       the cycles in which the source was low. Slot 1023 never moved, and
       the passes waiting for the buffer never started (a hang).
     - serious
     - ``tone_ready`` stays high while a fill is open. A first beat taken
       right after slot 1023 waits in the port until the sequencer has
       switched buffers, and is then written as slot 0 of the next buffer.
     - Bench run ``handshakes`` (``tone_phase``: sources on even cycles, odd
       cycles, with phase changes and at full rate, the next symbol's first
       tone right behind slot 1023, outputs against the model);
       ``scripts/run_repair_check.sh`` in CI, on which the port before the
       repair fails (slot 1023 not taken). No pass reads the waiting tone's
       own data directly.
   * - P2
     - A data fill whose first beat waits in the LLR port's two-beat queue
       while ``CONFIG`` is written with another ``MOD``: the fill took
       ``NSS`` and ``MOD`` when it opened, not when its first beat moved, so
       the whole fill was mapped with the new setting.
     - serious
     - Each queue entry stores the ``NSS`` and ``MOD`` in force when its
       beat moved, and a fill takes its first beat's.
     - Bench run ``handshakes`` (``cfg_fill``: the first beat right behind a
       pilot fill's end beat, ``CONFIG`` written during the previous fill's
       equalization pass and again while both soft-symbol buffers hold ended
       fills, outputs against the model); ``scripts/run_repair_check.sh`` in
       CI, on which the mapper before the repair gives eq beat mismatches.
       Only ``MOD`` changes, so the ``NSS`` half is not exercised.
   * - P3
     - An edit of ``flow/port_budgets.tcl`` redid no layout stage.
       ``3_place``, ``4_cts``, ``5_route``, ``5_eco`` and ``6_final`` read it
       and repair to its budgets, but their signatures did not list it, so a
       build could keep placements and repairs made to the old budgets. The
       sign-off's SDC helper, which the constraints source, was not listed
       either.
     - minor
     - The five stages list the budgets file, and every stage that reads the
       constraints lists the helper.
     - ``scripts/check_signatures.py`` in CI with its unit test (a file that
       a stage reads and its signature lacks fails); the layouts of record run
       023 and release run 024 are built with the repaired signatures.
   * - P4
     - ``LANES`` 5 or 6: the smoother has a second H write port with no
       memory behind it, so it is never acknowledged and its words are never
       written. An update pass, which ends only with an empty write queue,
       never ends. Elaboration gave width warnings only.
     - serious
     - Elaboration stops with an ``$error`` when the smoother needs more H
       write ports than the memories have, so the RTL builds at ``LANES`` 2
       to 4 and not at 5 and 6.
     - ``scripts/check_lanes.sh`` in CI (2 to 4 elaborate with no error, 5
       and 6 stop with it).
