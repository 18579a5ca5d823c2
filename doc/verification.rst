ICE verification plan
=====================

The top-level testbench ``tb/ice_tb.sv`` drives the ports from vector files
that the reference model writes, and compares every equalized output beat and
every register read with the model. It is self-checking: each run ends with
``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The model is
``model/ice_model.py``, bit-exact to *ICE block specification*, and
``model/gen_cases.py`` writes the cases into ``tests/cases``.

The model is transaction level. Output values depend only on the order of
tones and fills, never on timing, so the bench may apply any back-pressure and
gaps and still compare beat by beat.

Case files
----------

Each case is a folder ``tests/cases/NAME`` of ``$readmemh`` files, one word a
line, most significant digit first. A file with no entries holds the single
line ``0`` and its count is given in ``counts.hex``.

==============  ======  ============================================================
File            Bits    Line
==============  ======  ============================================================
``counts.hex``  32      entry counts, in this order: tones, llr, fills, eq,
                        apb, hcheck
``tones.hex``   132     [128] ``tone_first``, [127:0] ``tone_data``
``llr.hex``     104     [103:96] ``llr_tag``, [95:0] ``llr_data``
``fills.hex``   64      [63] reconfigure, [47:32] CONFIG value, [31:16] LLR beats in
                        the fill (end beat included), [15:0] eq beats that must have
                        been received before the fill starts
``eq.hex``      65      [64] ``eq_last``, [63:0] ``eq_data``
``apb.hex``     64      set-up writes before any traffic: [43:32] address, [31:0] data
``hcheck.hex``  140     checks at the end of the case: [139:128] H word 4 slot + r,
                        [127:0] expected word, read through ``H_INDEX`` and ``H_DATA``
==============  ======  ============================================================

Fills follow one another in ``llr.hex``. Before a fill with the reconfigure bit,
the bench waits until every expected beat so far has been received and
``STATUS.BUSY`` is 0, writes ``CONFIG``, and waits 32 ``clk`` cycles. The
bench sends a symbol's 1,024 tones as ``tone_ready`` allows, or at the
symbol rate where the run asks for it.

A run reads the case of its own name, but for ``handshakes``, which reads
``tone_phase`` and then ``cfg_fill`` with a core reset between them.

Runs
----

======================  ======================================================================
Run                     What it shows
======================  ======================================================================
``test=workload``       packet and three training symbols, then data symbols at 4096-QAM and 4
                        streams, tones at the symbol rate (18,360 cycles), with as many
                        iterations a symbol as ``LANES`` allows (one at 2 and 3 lanes, two at
                        4 and 5)
                        and a decoder model of 2,000 cycles; prints ``FIGURE
                        iteration_cycles``, ``FIGURE lanes`` and checks that no symbol falls
                        behind (R2); gives the activity for power
``test=stalls``         random ``eq_ready`` (including 1, 0, 1 patterns) and random gaps on
                        ``tone_valid`` and ``llr_valid`` (R7)
``test=mods``           every modulation at 1 to 4 streams, with the worst LLR beats for
                        X banking (BPSK one stream, beat 25); pilot beats that cut into a
                        partly gathered point and, at three streams, into a partly gathered
                        tone; mapper latency assertion (R4)
``test=straddle``       a codeword that runs into the next symbol: tones without LLRs read as
                        unknown in the second update pass (R3)
``test=pilots``         a data symbol whose only iteration has pilots, H checked away from
                        pilots afterwards (R1), and four-stream training against a known
                        channel
``test=core_reset``     ``rst_n`` in every phase of tone, LLR and output transfers, an access
                        in the first cycle after the reset, then a fresh packet (R5)
``test=apb_reset``      ``presetn`` alone mid-pass with ``eq_ready`` low, busy read and a write
                        in the first cycle after it, both resets at their minimum length alone
                        and together from a random start state (R6); ``presetn`` in the
                        ``pclk`` cycle in which a ``COEF`` read raises its request, started
                        from ``pclk`` edges at twelve positions within a ``clk`` cycle, so
                        that the core finishes some of these reads after the request has
                        fallen and drops the result
``test=cfg_hold``       ``presetn`` alone ahead of a data symbol's fills and no register written
                        after it: the registers read their reset values and every later pass
                        runs on the ``CTRL``, ``CONFIG`` and ``NOISE`` taken before the reset
``test=apb``            every register and the coefficient window, also while busy and during
                        a core reset; reserved words end with ``apb_pslverr``
``test=limits``         a channel near full scale and a tap set with a gain near 6, which
                        saturate the smoothed correction and the new H at both signs, then a
                        data fill of known symbols with ``NOISE`` = 1, which gives SINR 255;
                        LLR beats with count fields of 17 to 31
``test=decode``         reads and writes at both ends of each unmapped range (0x014, 0x01C,
                        0x034, 0x7FC) and inside them, back to back with mapped accesses in
                        both orders, the first access after ``presetn``, writes to every
                        read-only register (no error), accesses during a core reset
                        (an ``H_DATA0`` read errs with data 0, a write does not), and
                        unmapped accesses beside traffic whose outputs are compared; 337
                        unmapped accesses, each with one wait state (M5)
``test=handshakes``     ``tone_phase``, then ``cfg_fill``. ``tone_phase`` sends two
                        symbols with both received-tone buffers free, the first with
                        ``tone_valid`` high on even cycles, on odd cycles, on alternate
                        cycles with a phase change every 37 tones, and at full rate, and the
                        second's first tone in the cycle after slot 1023; ``tone_ready`` may
                        be low only for 6 cycles after the first symbol's last slot (``FIGURE
                        tone_close_cycles``). ``cfg_fill`` puts a data fill's first beat
                        right behind a pilot fill's end beat and writes ``CONFIG`` with
                        another ``MOD`` once that beat has moved, first during the previous
                        data fill's equalization pass, then while both soft-symbol buffers
                        hold ended fills. Outputs and H against the model in both (P1, P2)
======================  ======================================================================

The two parts of ``handshakes`` also run alone as ``test=tone_phase`` and
``test=cfg_fill`` (``scripts/run_bench.sh tone_phase cfg_fill``). They form
one run because the sign-off takes at most 12 runs of a bench. Their gaps:

* No pass reads slot 0 or slots 1013 to 1023, so the data of a tone that
  waits in the port after slot 1023 is not checked directly. A copy of the
  port with the wait turned off was caught through the rest of the symbol.
* ``cfg_fill`` changes ``MOD`` only, so the ``NSS`` half of the mapper's
  stored settings is not exercised.
* The limit of 6 low cycles is a constant of the bench
  (``TONE_CLOSE_CYCLES``), not a figure of the specification.

The twelve runs take 30.2 s together in Verilator, summed from the lines of
one ``scripts/run_bench.sh`` of all twelve on the RTL of release 1.3, build
not included. That script compiles the clock gate checks in, which the
sign-off's bench leaves out. Of the 30.2 s, ``handshakes`` takes 3.9 s and
``decode`` 0.7 s. The sign-off allows 40 s.

Repair check
~~~~~~~~~~~~

``scripts/run_repair_check.sh`` shows that ``handshakes`` tells the repaired
tone port and mapper from the modules before their repair. The repairs stand
as diffs in ``tests/repairs`` (``tone_in.patch``, ``mapper.patch``). The
script reverse-applies each with no fuzz to a scratch copy of its module and
runs ``handshakes`` on the design with that copy. It passes only when the run
passes on ``rtl/`` and fails on each copy with the expected message:

=================  ==========================================================
Copy               First message
=================  ==========================================================
``ice_tone_in``    ``tone slot 1023 of symbol 0 not taken: offered on even
                   cycles for 64 clk cycles, tone_ready low at every offer``
``ice_mapper``     ``MISMATCH ... eq beat 1960 (pass 2)``, the first beat of
                   the reconfigured fill's equalization pass
=================  ==========================================================

A patch that no longer reverse-applies, or that leaves the module as it is,
fails the check.

RTL assertions
--------------

* ``ice_mapper``: every tone completed by a beat is written within 12 cycles of
  the beat, when no other beat is waiting.
* ``ice_equalizer``: every tone's last beat enters the output register within 24
  cycles of its first operand read, with no back-pressure.
* ``ice_smoother``: the H write queue never overflows.
* ``ice``: elaboration stops with an ``$error`` when the smoother needs more H
  write ports than the memories have, which is the case at ``LANES`` 5 and 6.

``scripts/check_lanes.sh`` elaborates a copy of the RTL at each ``LANES``
from 2 to 6 in Verilator's lint mode. It requires 2 to 4 to elaborate with
no error and 5 and 6 to stop with ``LANES N needs 2 H write ports and the
memories have one``. Verilator reports an ``$error`` of elaboration as a
warning and still exits with 0, so the script reads the log. A lint run that
crashes or passes its time-out fails at any size. On the RTL before the stop
was added, the script failed at 5 and 6.

Clock gate checks
-----------------

Every register group behind a clock gate loads only through it. A gate that
opens too often costs power and one that stays shut loses a load, and neither
shows at the ports when the load is redundant. ``tb/clock_gate_check.sv``
therefore checks the gates in functional mode (``test_mode`` and ``scan_en``
low). It binds a small checker into every library gate cell
(``ICGx2_ASAP7_75t_R``) and a monitor into ``ice``.

================  ===================================================================
Check             Fails when
================  ===================================================================
extra edge        the gated clock rises while the cell's enable is low
missing edge      the enable is high at a clock edge and the gated clock stays low
pass start        ``u_norm_acc_gate`` or ``u_z_acc_gate`` of the equalizer gives no
                  edge in the cycle after ``u_setting_gate`` opens for a new pass
census            fewer cells carry the checker than there are ``ice_icg`` wrappers,
                  or the three equalizer gates are not found by name
================  ===================================================================

* The checker sits on the cell and not on ``ice_icg``, because the mutation
  run simulates a flattened netlist in which only the cells and their instance
  names are left (210 of them in release 1.1, since the reader drops
  ``u_smoother.g_partial.g_stream[3].u_gate`` with its register). Backslashes
  and spaces are removed from the path before the names are matched, so
  ``u_equalizer.u_z_acc_gate.u_cell`` is found in both forms.
* The enable is read at the clock edge, before the edge's own register
  updates, which gives the value the cell's latch closed on.
* The equalizer clears its sums (``n_acc``, ``v_acc``, ``z_acc``) on
  ``start_1``, one cycle after the setting gate takes the pass settings. The
  setting gate also stays open through a core reset, so an edge counts as a
  pass start only when the gate did not pass the edge before and ``rst_n`` has
  been high for 8 ``clk`` edges. The core reset follows ``rst_n`` by two edges
  and is released five edges after it.
* Nothing is judged in time step zero.
* A gate-level netlist is flattened into plain logic before it is simulated,
  so the checks would find no gate cell there. They then print ``CLOCK GATE no
  gate cells in this build, checks idle`` and judge nothing.
* The checker is kept to a few statements. A larger one stopped Verilator from
  inlining the cells and doubled the run time. As it stands, ``core_reset``
  takes 5.0 s of CPU time in Verilator against 4.3 s without the checks.

The sign-off bench must not reach inside the design, so the checks form a
second bench of the sign-off command (``[[extra_bench]]`` in
``signoff/ice.toml``), which compiles ``tb/clock_gate_check.sv`` after
``tb/ice_tb.sv`` and has the same twelve runs. The
sign-off command counts it for mutants and coverage. The bench and
gate-level checks keep ``tb/ice_tb.sv`` alone. The gate-level run of release
1.1::

    signoff run signoff/ice.toml --only gatesim -j 2 --out build/signoff/verif-gatesim

passed all 18 items. It has not been repeated with ``cfg_hold``. We ran
``cfg_hold`` alone on both netlists of that check (synthesized and final),
rebuilt with this bench by the check's own build command, from three random
starts and from all ones, and all eight runs passed. On release 1.3's
netlists the gate-level check of ``ice_eco``'s record run 023 passed 24 of
24 items, all twelve runs on the synthesized and the final netlist from
three random starts and from all ones. In Verilator or the simulator the
checks run when ``tb/clock_gate_check.sv`` follows ``tb/ice_tb.sv`` in the
file list. The nine runs of release 1.1 passed in both, and ``cfg_hold``
passes in both. All twelve runs pass with the checks in Verilator.

Each check was seen to fail:

================  ===================================================================
Check             Bad input and first message
================  ===================================================================
extra edge        mutant 19 (test pin of lane 1's square gate inverted), at 1 ns of
                  ``limits``: ``clock edge while the enable is low``
missing edge      a scratch copy of the cell model whose latch takes the enable AND
                  the test pin, in the simulator at 3 ns of ``limits``: ``enable
                  high without a clock edge``
pass start        mutant 102 (accumulator gate enable inverted at pass start), at
                  12.9 us of ``limits``: ``u_equalizer.u_z_acc_gate: no clock edge
                  at the start of a pass``
census            in the simulator, the cell binding left out: ``checks bound to 0
                  cells of 177 clock gates``, and the setting gate's name misspelt:
                  ``found 0 setting, 1 norm and 1 z accumulator gates``
================  ===================================================================

Mutants
-------

The figures in this section were measured on release 1.2's RTL, which had
neither the decode errors nor the repairs of review rows P1 and P2, with
that release's bench.

The sign-off's mutation check reads the RTL, flattens it into one module
``ice`` (``mutants/mutated.v`` in the check's folder) with every mutant
behind a select, and builds each bench against that module. The draw has not
moved since the SRAM clock gates of review row L2 (run 018), so the figures
below compare directly with release run 019. The sign-off refuses
``--release`` together with ``--only``, so the check of release 1.2 ran as::

    signoff run signoff/ice.toml --only lock,design,bench,mutants -j 2 --out build/signoff/mutants-c

and the figures of the design's own bench are the ones that it prints as
binding at a release:

==========================  =================  =================
Design bench alone          Run 019            Release 1.2
==========================  =================  =================
all modules                 30 of 30 (100%)    30 of 30 (100%)
control logic               14 of 20 (70.0%)   15 of 20 (75.0%)
control survivors           90, 92, 97, 99,    90, 92, 97, 102,
                            102, 106           106
==========================  =================  =================

The bars are 85% and 70%. The new run ``cfg_hold`` catches mutant 99. The
clock gate bench also catches mutant 102, which gives 16 of 20 (80%) with
both benches, but it does not count at a release. Mutants 28 and 112 count
as caught because the ``limits`` run reaches its time-out with them. The
mutation check took 1,295 s at ``-j 2``, against 1,265 s for the same check
on the nine runs before. The five control survivors left are argued below,
and none of them changes an output.

The patched copy of release 1.2 (``signoff/ice_fix.toml``) had a draw of its
own. Its check gave 30 of 30 in all modules and 15 of 20 (75%) in control
logic with the design's own bench. There the check's proof shows mutant 92
equivalent and the clock gate bench catches 102, so the control survivors
are 90, 97, 106 and 113. Mutant 113 is in no earlier draw and is argued
below with the others.

Configuration kept over an APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 99 inverts ``cfg_take`` as the load enable of the core's noise
variance (``cfg_noise_var`` in ``ice_seq``). The copy then reloads the word
that the APB side holds in every cycle but the one in which a word is taken.
That word changes in two ways:

* a changed setting is sent, and the core takes it three to four cycles
  later, so the mutant loads the same value a few cycles early;
* ``presetn`` resets it to the reset values, and nothing is taken.

*ICE interface*, section "Resets", has the core keep its copy of ``CTRL``,
``CONFIG`` and ``NOISE`` after ``presetn`` until the next write to one of
them. Every ``presetn`` in the bench was followed by a rewrite of the
registers before a pass could start, so no run could see the copy lose its
value.

The testbench lock of release 1.1 is lifted for release 1.2, and we added the
run ``test=cfg_hold`` for this rule. Its case is 16-QAM on two streams with
``NOISE`` = 16: a packet fill, a training fill, then one data symbol with a
pilot fill and a data fill. The bench holds the pilot fill back, pulses
``presetn`` alone at its minimum length, checks that ``CTRL``, ``CONFIG`` and
``NOISE`` read 0, and sends the last two fills with no register written.
Their passes must give the beats that the model computes with the set-up
values.

The run was seen to fail on a scratch copy of the sequencer whose noise
variance loads as mutant 99 has it (the copy that
``scripts/run_cfg_load_check.sh`` builds): 1,475 of the 1,960 beats differ,
the first being beat 0 of the pilot fill's equalization pass, where the SINR
byte is 0x8d instead of 0x8b. In the sign-off's check the run catches
mutant 99 itself.

The configuration load assertion stays beside the bench.
``tests/cfg_load_check.sv`` is bound into the sequencer and stops a run when
the core's configuration copy changes in any cycle but the one after a taken
word, or differs from the word taken. In Verilator, all twelve runs of the
bench pass with it on the design. It stops the ``apb`` run of a copy whose
whole configuration loads without a taken word, and the ``workload`` run of
the noise-variance copy above. ``scripts/run_cfg_load_check.sh`` and CI run
it. It cannot join the sign-off's bench. The flattened module keeps some
registers under flat escaped names (``\u_seq.x_state``) but has no ``u_seq``
instance, so the bind has nothing to attach to, and the sign-off bench may
not reach inside the design in any case.

Survivors
~~~~~~~~~

We read each survivor on the RTL to its end, by reasoning and not by a
machine proof. The sign-off's own proof left each of them undecided within
its time limit. A yosys ``equiv_make``/``equiv_simple`` run on the mapper and a
copy with mutant 92 was tried as a proof and dropped, because it passed a
deliberately different copy as well.

* **90** (the core reset of ``strm_delay[0]`` in ``ice_residual`` lost). The
  mutant keeps the register as it is while the reset is low, and loads
  ``a_strm`` in every cycle after it, as the design does. The two differ only
  until the first edge after the release, and ``strm_delay[1]`` holds a
  stale value for one cycle after that. ``strm_delay[1]`` only selects which
  group sum reaches ``e_value``. A lane loads ``e_value`` into ``r1_q``
  through a clock gate enabled by ``ready_valid``, the last stage of its
  ``wait_valid`` pipe, which the same reset clears. A record reaches that
  stage only after a pass has started, and a pass needs a full received-tone
  buffer (1,024 tones) after the reset, so no lane reads ``e_value`` in that
  cycle.
* **92** (``switching`` stuck at 0 in the next-value logic of ``tone_bank``
  in ``ice_mapper``). There the switching branch holds ``tone_bank``, and the
  mutant falls through to the branch that adds ``advance`` when
  ``record_count`` is not 0. A switch is a consumed beat of the other kind,
  which waits for ``idle``: no whole record buffered, no metric record valid
  and the point unit not busy. The point unit's busy flag includes its
  output valid, and ``record_count`` is 0 without a valid metric record or
  point output, so it is 0 in every switching cycle and the mutant holds
  ``tone_bank`` as well. ``end_consume`` comes first in both and never
  coincides with a switch, which consumes a beat other than the end beat.
* **97** (``fill_open`` stuck at 0 in ``!fill_open`` of ``fill_start`` in
  ``ice_seq``). The mutant removes the term, so it is the same change as
  mutant 98 of the release 1.0 draw. The term is redundant because
  ``fill_open`` is high only while the head buffer ``x_state[x_head]`` is
  ``X_ACTIVE``, never ``X_FULL``. ``fill_start`` sets ``fill_open`` and
  makes the head ``X_ACTIVE`` at the same edge. ``fill_finish`` clears
  ``fill_open``, makes the head ``X_DIRTY`` and moves ``x_head`` at the same
  edge, and only an open fill can finish, since ``pass_active`` implies
  ``fill_open``. While the fill is open nothing else moves the head. A clear
  starts only on an ``X_DIRTY`` buffer and ends on the buffer it started on,
  which is ``X_CLEARING`` until then. ``fill_end`` marks ``x_fill_buf``
  ``X_FULL`` only when it is ``X_READY``, because the mapper opens a fill
  only on ``x_fill_ok`` (the buffer was ``X_READY`` in the cycle before), it
  is blocked until two cycles after the previous ``fill_end`` so that
  ``x_fill_ok`` has moved to the new buffer, and an ``X_READY`` buffer stays
  so until its own ``fill_end``.
* **102** (``start_1`` inverted in the enable of ``u_z_acc_gate`` in
  ``ice_equalizer``). The gate is then shut in the cycle of ``start_1`` and
  open in every other cycle. In the extra cycles ``b_any`` is low, so
  ``b_add`` is empty and ``z_acc`` takes ``z_acc`` when ``b_keep`` is high
  and 0 when it is low, which in such a cycle only happens in a core
  reset. The one change is that ``start_1`` no longer clears ``z_acc``, but
  the mutant's ``z_acc`` is already 0 at every pass start. A core reset
  clears it, because
  ``b_keep`` and ``b_add`` are reset and the gate is open. After a tone's
  last record, ``tone_done`` and ``in_any`` load in the same cycle, so in
  the next cycle ``b_keep`` is low and ``b_any`` high, and ``z_acc`` keeps
  only the next tone's terms. The last tone of a pass has none, so ``z_acc``
  ends every pass at 0 and holds there, with ``b_keep`` high, until the next
  pass. The design's own ``z_acc`` can hold a partial sum after a core reset
  until ``start_1`` clears it, but ``z_acc`` reaches ``z_1`` only at
  ``b_tone_done`` within a pass. The clock gate bench sees the missing edge,
  which is a power fault only.
* **106** (``!aux_ack`` stuck at 0 in ``aux_busy`` of ``ice_memories``). The
  busy flag of an auxiliary access then lasts one cycle. A ``COEF`` write is
  acknowledged in the cycle after ``aux_go``, while the flag is still high,
  and the sequencer drops ``aux_req`` at the next edge, so it is not
  repeated. A read is acknowledged four cycles after ``aux_go`` (at t + 4),
  and while the sequencer holds ``aux_req`` the mutant issues the same read
  again at t + 2 and t + 4. The repeats reload ``aux_rdata`` with the same
  word and raise ``aux_ack`` again, at t + 8 at the latest, since
  ``aux_req`` falls after t + 4. A repeated H read is made while
  ``pass_hold`` still keeps passes from starting, and a repeated ``COEF``
  read waits for the smoother's coefficient read like any access, so no
  data-path access is disturbed. The sequencer reads ``aux_ack`` and
  ``aux_rdata`` only in ``ACC_MEMORY``, which it leaves at the first
  acknowledge. It returns there only when the
  synchronized request has been low and then high again. After a normal
  access the APB side must first take ``acc_ack`` through its two
  ``pclk`` flops, and a new request needs a new APB transfer of at least
  two ``pclk`` cycles (13.5 ``clk`` cycles). After a request withdrawn by
  ``presetn``, no new one comes for the four ``pclk`` cycles of the reset
  (27 ``clk`` cycles), while the old access is acknowledged within a few
  cycles of entering ``ACC_MEMORY``, because an H read is only made with no
  pass running and a ``COEF`` access waits at most one cycle for the
  smoother's one-cycle coefficient read. Either way the stale acknowledges
  have ended before the sequencer can use one.
* **113** (``start`` inverted as the load enable of ``zero_h`` in
  ``ice_fetch``). The sequencer loads ``pass_zero_h`` at the edge that raises
  ``pass_start``, and the fetch registers that pulse as ``start`` one cycle
  later. The design takes ``pass_zero_h`` into ``zero_h`` at the end of the
  ``start`` cycle. The mutant takes it at every other edge and holds it
  through the ``start`` cycle. ``pass_zero_h`` changes only at a pass load,
  and the same core reset clears it and ``zero_h``, so the mutant has the new
  pass's value one cycle early and differs only in the ``start`` cycle. In
  that cycle ``zero_h`` is read in two places. ``port_read`` gates the H read
  requests with it, but only for a lane issued in the same cycle.
  ``sel[l].zero_h`` is loaded from it, but a lane's operand register takes
  that select only when ``sel_valid[l]`` is high in the next cycle, which
  means a lane issued three cycles before ``start``. No lane is issued in
  that window. A pass loads no earlier than the cycle after ``pass_done``,
  because ``fill_start`` needs ``fill_open`` low and ``second_start`` needs
  ``second_pending``, and both are released only at ``pass_end``. ``start``
  follows the load by two cycles. ``pass_done`` is ``upd_done`` or
  ``eq_done``, which the smoother and the equalizer raise only after the
  pass's last record has left the fetch as ``op_valid``, five cycles after
  it was issued. The generator stops after the tone marked last and the tone
  queue drains behind it, so the fetch issues nothing more until ``start``
  has cleared the queue and the new pass's tones have come through it, by
  which time both copies hold the same value. After a core reset the queue
  is empty. Mutant 112 of release 1.0 was read as redundant on the same
  ground.

We also held the invariants that the arguments for 92, 97 and 102 rest on
against the ten runs, with scratch assertions bound into a copy of the RTL
that carries mutant 102's change. ``record_count`` was 0 in all 178
switching cycles, the head buffer was ``X_ACTIVE`` in every cycle with
``fill_open`` and every ``fill_end`` found its buffer ``X_READY``, and the
mutant's ``z_acc`` was 0 at all 30 pass starts. On the unchanged equalizer
the last assertion fired in ``core_reset``, where ``z_acc`` held 2,269 at a
pass start after a core reset, as the argument expects. For 113 we kept the
mutant's ``zero_h`` beside the design's in a scratch copy of the fetch, on the
eleven runs of the bench of release 1.2's patched copy. The two differed in
the ``start`` cycle of 39 of the 126 pass starts and in no other cycle, no
lane was issued in any such cycle or three cycles before it, and the
previous pass's last lane was issued at least 20 cycles before ``start``.
This is simulation of the bench's traffic only, and the assertions are not
kept in the project.

The check that CI runs on the release 1.3 RTL has its own draw and numbers.
It caught 30 of 30 over all modules and 16 of 20 control mutants, and left
90, 93, 99 and 109, each of them a mutant argued above under another
number. The record runs 023 of both revisions gave the same. At the release
bars the clock gate bench does not count, so 104 (``start_1`` inverted in
the enable of the equalizer's z accumulator gate, which only the clock gate
bench sees) survives as well and the design bench alone catches 15 of 20.
The three control mutants in the tone port's new wait logic (91, 97 and
107) are caught. Since release 1.2 the RTL has
changed only in the top, the APB unit, the tone port and the mapper's beat
slots, which now keep ``NSS`` and ``MOD`` with each beat. We read the four
again on the current RTL and found no legal input that shows any of them:

* **90** is mutant 90 above, on an unchanged ``ice_residual`` and
  ``ice_lane``. It differs only during a core reset and in the two cycles
  after it, before any lane can load ``e_value``. This rests on reasoning
  alone.
* **93** is mutant 92 above (``switching`` stuck at 0 where it holds
  ``tone_bank``). ``idle``, the point unit's busy flag and ``record_count``
  are as they were, so ``record_count`` is 0 in every switching cycle and the
  mutant is equivalent. The new beat slots only change where ``fill_nss``
  and ``fill_mod`` come from. This rests on reasoning and a probe.
* **99** is mutant 97 above (the ``!fill_open`` term of ``fill_start``
  removed), not the ``cfg_take`` mutant that ``cfg_hold`` catches. The
  sequencer is unchanged, and the term is still redundant because an open
  fill always has its head buffer ``X_ACTIVE``. This rests on reasoning and
  a probe.
* **109** is mutant 106 above (``!aux_ack`` stuck at 0 in ``aux_busy``), on
  an unchanged sequencer and memories. Its repeated acknowledges come at
  most 4 cycles after the one that finishes the access. The sequencer can
  take one only in ``ACC_MEMORY`` of a new access, so the synchronized
  request must have been low and high again by then. After a normal access
  the request falls only once ``acc_ack`` has crossed to ``pclk``. After a
  withdrawn one it has been low for the 4 ``pclk`` cycles of ``presetn``
  (27 ``clk`` cycles at the rated clocks), which would have to fit into the
  old access's stay in ``ACC_MEMORY`` (at most 6 cycles) and the 2 cycles
  after it. Only a ``presetn`` shorter than its minimum, or ``pclk``
  several times faster than ``clk``, could show the mutant. This rests on
  reasoning and a probe.

The probes were scratch copies of the RTL on the twelve runs of the current
bench, and none of them is kept. ``record_count`` was 0 in all 211 switching
cycles. The head buffer was ``X_ACTIVE`` in all 1,081,723 cycles with
``fill_open``, and the same check with its condition inverted stopped
``limits`` in its first open fill. Every one of the 673 auxiliary accesses (3 of them
withdrawn by ``presetn`` in ``apb_reset``) left ``ACC_MEMORY`` in its fifth
cycle, and the next access reached ``ACC_MEMORY`` at least 65 cycles after
the previous one finished. On a copy with mutant 109's change the 1,047
repeated acknowledges came at most 4 cycles after ``aux_req`` fell, and all
twelve runs passed.

Earlier draws
~~~~~~~~~~~~~

Release 1.0 (runs 013 and 014) caught 29 of 30 and 15 of 20 with the design's
own bench, with survivors 19, 90, 98, 102, 106 and 112. The clock gate bench
caught 19 and 102. Mutants 98 and 112 were read as redundant (the fill's full
and active states are set and cleared together, and the fetch's ``zero_h``
copy is read only after the previous pass has drained). The configuration
enable of release 1.1 (review row L1, commit ``11e1ce3``) and the SRAM clock
gates (review row L2, commit ``a9f5cbe``) each redrew the mutants. Both
times the design's own bench gave 14 of 20 in control logic. The check
listed survivors 90, 92, 97, 99 and 106, and 102 was caught only by the clock
gate bench, which release run 019 did not count. Two mutants of the
L2 draw sit in the SRAM wrappers and are caught: mutant 18 (a write data bit
stuck at 0 at ``y_bank1_buf0``, run ``pilots``) and mutant 20
(``c_macro1``'s gated clock stuck at 1, run ``limits``). Four were set aside
by the sign-off's rule (a RAM's idle pins, unused reads or scan mode) and
redrawn.

Coverage
--------

Line and branch coverage is measured over all runs together with::

    signoff run signoff/ice.toml --only coverage -j 2 --out build/signoff/coverage-work

and read ``coverage/uncovered.txt`` in that folder. The bar is 90% of the
lines and 90% of the branches. At ``LANES`` = 2 the figures, measured on
release 1.2's RTL and bench, are:

===================================  =======================  ======================
Runs                                 Lines                    Branches
===================================  =======================  ======================
eight runs, no exclusions            98.4% (1,831 of 1,860)   96.2% (664 of 690)
nine runs, with the exclusions       100% (1,830 of 1,830)    99.8% (653 of 654)
both benches, release 1.2            100% (1,832 of 1,832)    99.8% (654 of 655)
both benches, release 1.3 (run 023)  100% (1,836 of 1,836)    99.8% (655 of 656)
===================================  =======================  ======================

The last row is the coverage run of release 1.2, with ``--out
build/signoff/verif-coverage``. The clock gate bench adds nothing to it, and
the design's own bench alone gives the same percentages.

The ``limits`` run and the request sweep in ``apb_reset`` reach the smoother's
saturation of the correction and of the new H at both signs, the upper SINR
clamp, the mapper's clamp of a count above 16 and the sequencer's dropped
access after ``presetn``.

The exclusions stand at the end of ``signoff/ice.toml``. An exclusion takes
every point on a line that holds its text, so the covered arm of the same
``if`` leaves the count as well (36 points in all, as the sign-off notes list
them).

====================  ==========================================  ================================================
Module                Code                                        Why no input reaches it
====================  ==========================================  ================================================
``ice_fetch``         lanes past the end of a tone, the prefix    at ``LANES`` = 2 the position in a tone steps
                      issue, the second H port                    by two, so both lanes of a cycle belong to one
                                                                  tone
``ice_equalizer``     norms of a lane that holds the next tone    at ``LANES`` = 2 the last coefficient of a tone
                                                                  is always in the last lane
``ice_smoother``      a queue entry moving up                     at ``LANES`` = 2 a word is pushed at most every
                                                                  second cycle and H is read every second cycle,
                                                                  so the queue never holds two words
``ice_smoother``      write queue overflow                        never happens, which the smoother's assertion
                                                                  checks
``ice_mapper``        clamps of ``NSS`` and ``MOD``               the APB side sends ``NSS`` 1 to 4 and turns
                                                                  ``MOD`` 7 into 6
``ice_mapper_point``  12-bit clamp of the mean                    the largest mean is about 1,234 (a 4096-QAM
                                                                  corner point at full certainty)
``ice_mapper_point``  variance above 255                          the variance is at most 128 for every
                                                                  modulation
``ice_seq``           default of the access state machine         only its five named states are ever held
``ice_apb``           a new core access waiting for the old       the core drops its acknowledge within about
                      acknowledge                                 five ``clk`` cycles of the request, before the
                                                                  ``pclk`` side leaves its two check cycles
====================  ==========================================  ================================================

The first three rows rest on ``LANES`` = 2. At other sizes some of these
lines can be reached (a cycle spans two tones at 3, 5 and 6 lanes, and the
smoother pushes a word every cycle at 4), so a change of ``LANES`` needs a new
measurement and a review of those entries.

One branch is left uncovered and not excluded. In ``ice_seq`` the ``ACC_ARM``
state waits for a request left over from before a core reset. The APB side
withdraws its request within about 20 ns of ``rst_n`` falling (two ``pclk``
edges to see the reset and one to drop the request), while a core reset of
the minimum length lasts 32 ``clk`` cycles (23.7 ns) plus the synchronizer.
Only a reset shorter than its minimum would reach the branch. An exclusion
would match the same line text in the ``ACC_MEMORY`` and ``ACC_DONE`` states
too, whose arms are covered, so it stays as it is.

Target checks
-------------

The sign-off command leaves some targets of *ICE block specification* and of
the floorplan unmeasured, so ``scripts/check_targets.py`` measures them from
the layout and from bench logs. It prints one line a target (``PASS`` or
``FAIL``, the key, the figure, the limit) with notes indented below it, and
exits with 1 on a failure whose key does not stand in ``signoff/pending``. A
target whose input is missing or cannot be read fails.

=========================  ===============  ==============================================  ======================
Key                        Input            Figure                                          Limit
=========================  ===============  ==============================================  ======================
``utilization``            floorplan DEF    area of standard cells, taps and macros over    66% +- 1 point
                                            the core area, as the plan sizes the core
``aspect_ratio``           DEF, floorplan   core width over core height                     1.5 +- 2%
``slvt_share``             DEF              ``*_ASAP7_75t_SL`` cells over placed cells      25%
                                            (macros in, taps and fill out)
``pin_plan``               DEF              signal pins off their planned edge and layer    0
``placed_instances_goal``  DEF              placed cells (macros in, taps and fill out)     128,000 (release 1.1
                                                                                            goal)
``slvt_goal``              DEF              as ``slvt_share``                               20% (release 1.1
                                                                                            goal)
``route_overflow``         congestion       tracks over capacity in the global route's      0 (release 1.1
                           report           congestion report; each entry must parse        goal)
``llr_to_write_cycles``    latency runs     worst LLR beat to soft-symbol write             section "Latency
                                                                                            bounds"
``read_to_output_cycles``  latency runs     worst first operand read to output register     section "Latency
                                                                                            bounds"
``symbol_rate``            workload run     ``iteration_cycles`` x ``lanes``                section "Symbol
                                                                                            schedule and
                                                                                            throughput"
=========================  ===============  ==============================================  ======================

It runs after the layout and the two kinds of bench run::

    scripts/run_bench.sh workload
    scripts/run_latency.sh
    python3 scripts/check_targets.py
    python3 tests/unit/test_check_targets.py

By default it reads ``build/ice/6_final.def`` when that exists and
``build/ice/3_place.def`` otherwise, the floorplan figures in
``build/ice/2_floorplan.json``, and the logs ``build/tb/workload.log``,
``build/latency/workload.log`` and ``build/latency/mods.log``. ``--def``,
``--floorplan`` and ``--bench-log`` name other inputs, and ``--only layout``
or ``--only bench`` runs one half.

* The core size comes from the floorplan figures, which are used only when the
  DEF's die is that core plus its margins. The starting utilization is read
  from the floorplan's DEF (``--start-def``, default
  ``build/ice/2_floorplan.def``), with fill and decap cells left out and taps
  counted. The SLVT share needs every component placed, so it fails on the
  floorplan's DEF.
* The core height moves in steps of 2.16 um (8 rows), about 1% of it, so a
  core sized at 3:2 lands within 1% of it. The aspect check allows two steps.
* The pin plan is the one in *ICE floorplan*, section "Pins": tones on the west
  edge and equalized outputs on the east edge on M4 and M6, LLRs on the north
  edge and APB, clocks, resets and scan on the south edge on M5 and M7, with
  131, 106, 67 and 119 pins. Every signal pin must belong to one of these
  interfaces, and neither layer of an edge may carry more than 60% of its
  pins. Positions along an edge are checked by ``scripts/check_floorplan.py``.
* ``symbol_rate`` needs every workload log to end in ``BENCH PASS``, because
  the run itself fails when a symbol falls behind.

Latency probe
~~~~~~~~~~~~~

The two latency bounds start or end inside the design, and neither the RTL nor
the sign-off testbench prints them. ``scripts/run_latency.sh`` therefore
simulates the ``workload`` and ``mods`` runs once more, with
``tb/latency_probe.sv`` bound into ``ice``, and leaves the logs in
``build/latency``. The probe prints ``FIGURE llr_to_write_cycles`` and
``FIGURE read_to_output_cycles`` at the end of the run.

* LLR path: the probe follows the beats that the mapper's own assertion
  follows (taken while no other beat waits), counts from the edge at which the
  beat is taken, and stops at the edge at which the soft-symbol macro of the
  tone's bank takes a write at the tone's address. A tone that is never written
  counts with its age at the end of the run.
* Equalizer path: first reads and finished tones pair up in order, as in the
  equalizer's assertion, and the count stops at the edge at which the tone's
  last beat enters the output register, following the beats through the output
  FIFO. The ``workload`` run holds ``eq_ready`` high, so this path sees no
  back-pressure.

The worst figure of all the logs is printed, but the check fails when a log
that holds it does not end in ``BENCH PASS``. A path that no run measured
prints no figure, and its check then fails too.

Layout and scan checks
----------------------

The final stage writes counts that CI holds at zero, and
``scripts/check_stage.py`` reads them with the stage's slack and its log:
router DRC violations, wiring faults, signal nets without wires, supply pins
off VDD or VSS, illegal cells and macros, endpoints without a constraint,
slew, load and fanout misses, and constraints in the log that match nothing.
Negative setup or hold slack fails too. A count or a slack that
``signoff/pending`` lists as ``STAGE_KEY`` is reported open instead. Run on a
counts file with three router violations, the script failed on that key.

A layout stage is redone when its signature changes, and the signature hashes
the files listed for it in the Makefile (and ``eco/eco.mk`` for the ECO).
``scripts/check_signatures.py`` expands each stage's recipe, follows the
scripts that it runs and every file that they source or name, and fails,
naming the stage and the file, when a file that the stage reads is missing
from its signature. Platform files are left to the tool version. A recipe,
a function or a source path that it cannot resolve fails too. On the tree it
passes 10 stages with 93 inputs read. On the Makefile before
``flow/port_budgets.tcl`` was listed, it failed on that file in
``3_place``, ``4_cts``, ``5_route``, ``5_eco`` and ``6_final``. Its unit test
(``tests/unit/test_check_signatures.py``) shows it failing on copies with
the budgets file, the sign-off's SDC helper or a sourced script left out of a
signature, a missing sourced file and a stage without a signature.

``scripts/run_scan_sim.sh NETLIST CHAIN_LIST WORKDIR`` shifts a pseudo-random
pattern of 2,048 bits into all 16 chains at once, with ``test_mode`` and
``scan_en`` high, each chain on its own clock, and checks that it comes out
after exactly the chain's length, inverted when the length is odd. It runs on
the netlist with the platform's cell models and the project's clock gate
model, in about 6 s. ``--break N`` runs a copy of the netlist in which the
middle flop of chain N is skipped. On the final netlist of run 007 all 16
chains pass. On copies broken at chains 5, 14 and 15 the run failed on that
chain alone, one flop short.

``scripts/run_xcheck.sh`` runs the workload in the project's simulator in four
states and fails if any control output (``tone_ready``, ``llr_ready``,
``eq_valid``, ``eq_last``, ``apb_pready``, ``apb_pslverr``) is unknown after
reset. With the reset of ``eq_last`` taken out of a scratch copy of the RTL,
it failed with 10,885 unknown samples of ``eq_last``.

ECO checks
----------

``make eco-check`` runs three checks of the ECO revision after its stage;
the sign-off's ``[frozen]`` section keeps logic, the clock tree, the outline,
the ports, the layers M8, M9, V7 and V8, and the placement of every cell and
SRAM of the base but the cell that the ECO's timing repair removes
(``input13867`` in run 023).

* Clock freeze (``scripts/check_clock_freeze.py``): every register's and
  macro's clock arrival, late and early, at SS and at FF, one corner a
  session, from the base's and the ECO's final databases, must stay within
  5 ps of the base, and every clock cell (buffers, inverters and clock gates
  of the tree) must keep its master, place and orientation; a clock pin or a
  clock cell that one side has and the other lacks fails. Its unit test
  (``tests/unit/test_check_clock_freeze.py``) shows it failing on a late and
  on an early shift over the limit, a missing pin, and a clock cell resized,
  moved or added, and passing on a shift within the limit.
* Constraint pair (``scripts/check_sdc_pair.py``): the ECO's constraints
  are copies of the base's that differ only in the four ECO budgets. With
  comments and blank lines left out, every line must be equal, except the
  ``-max`` delays of the LLR inputs and ``llr_ready`` (296 to 400 ps) and
  of the equalized outputs and ``eq_ready`` (296 to 370 ps); each of those
  four must be found in the functional mode's file. A change to the base's
  constraints that the ECO's copy does not follow therefore fails it. Its
  unit test (``tests/unit/test_check_sdc_pair.py``) shows it failing on a
  wrong ECO budget (380 ps), a missing one, a changed budget of another
  interface, a changed clock period and a line added to the base alone.
* Power grid (``scripts/check_supply_freeze.py``): every special wire and
  via of VDD and VSS (M1 and M2 rails, M5 straps, the M5 to M8 stacks, the
  M8 and M9 straps) in the ECO's final DEF must equal the base's, shape for
  shape; connections are not compared, since new cells join the supplies by
  pattern. A missing supply net or a DEF without special nets fails. Its
  unit test (``tests/unit/test_check_supply_freeze.py``) shows it failing on
  a moved strap, a missing via, a widened rail, a missing net and a DEF
  without special nets, and passing on reordered wires and added cells.

APB decode errors
-----------------

The decode errors (``apb_pslverr`` on an unmapped word) are in the RTL. The
run ``decode`` covers them and the ``apb`` run expects them on reserved
words, both in the sign-off's bench of ``ice`` and ``ice_eco`` and in CI's
bench check on ``rtl/``. ``make signoff`` runs ``decode`` once more beside the
workload. On release 1.2's RTL the run fails (``read of 014 ended without
apb_pslverr``).

The metal-only fix flow of release 1.2 (``eco/decode_error``,
``eco/fix.mk`` with the scripts that it runs, the ``ice_fix`` and
``ice_eco_fix`` configurations and ``tests/unit/test_fix_patch.py``) stays in
the tree, but neither the Makefile nor CI runs it. It runs at commit
``f9c3474``.

Continuous integration
----------------------

``scripts/ci.sh`` runs, in this order:

#. the tests of the reference model and the unit tests of the check scripts;
#. the stage signature check and the elaboration check at each ``LANES``;
#. the sign-off's ``lock``, ``design``, ``bench``, ``mutants`` and
   ``coverage`` checks of ``ice``;
#. the four-state check, the configuration load check and the repair check;
#. the flow through detailed routing, the timing ECO and fill, the GDS and the
   floorplan check, then the stage check of the final stage's counts and
   slack against ``signoff/pending``;
#. the sign-off's early checks on the placed design;
#. the scan shift through every chain of the final netlist;
#. the target checks, after the ``workload`` run and the latency runs;
#. equivalence of the final netlist to the RTL;
#. the ECO revision through its reroute, its clock freeze, constraint pair
   and power grid checks, and the stage check of its final stage with its
   port margins, changed cells and rerouted nets.
