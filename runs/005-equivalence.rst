005 Equivalence of the placed netlist
=====================================

The placed netlist of run 004 (``build/ice/3_place.v``, scan stitched) was
checked against the RTL by ``tools/equiv.sh``: the word-level reference of the
RTL, the scan outputs taken off both sides, ``scan_en`` and ``test_mode`` held
at 0, both clocks listed, and the synthesis stages given as hints.

=========================================  ==========  =====================
Job                                        Wall time   Verdict
=========================================  ==========  =====================
no reset named                             1 min       undecided: "name the
                                                       reset"
``rst_n`` and ``presetn`` named            31 min      undecided, budget
``unset_registers: chosen_after_reset``    32 min      undecided, budget
as well
=========================================  ==========  =====================

The last run ended with::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
    its share at 1903 s; no-proof no relation between the registers was found
    diagnosis: points that differ, with registers paired by name or behaviour (25854):
    u_memories.y_bank0_buf0.u_ram.we_in, ... and 25850 more
    diagnosis: registers without partner (none found): golden _9428_[0], ... and 60 more

The first job ran on a netlist that was older than the RTL, so its verdict
says nothing about the design. The other two ran on matching files.

No difference was shown, and no proof was found. The points that are not
proved include the SRAM inputs, which lie behind the 146 RTL registers that
the checker could not pair. Those registers carry generated names in the
reference, so the next step is to keep register names through the reference
and to check unit by unit, as the checker's notes advise for large designs.
The item stands open in ``signoff/pending`` as ``equivalence_placed``. CI runs
the check with a 1,200 s budget, lists an undecided answer as open and fails
on a proved difference or a checker that can't run.
