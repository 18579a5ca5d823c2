004 Equalization latency at two lanes, placed again
===================================================

With ``LANES`` at 2 the bench stopped in every run with output at the
equalizer's latency assertion::

    %Error: ice_equalizer.sv:537: Assertion failed in ice_tb.dut.u_equalizer.tone_latency_within_limit:
        tone took 25 cycles from its first read to its last beat

A tone's 16 coefficients take 8 cycles to issue on two lanes, so the path from
the first read to the output register was 27 cycles against the bound of 24.
The plan had foreseen 26 for this pipeline. The norm, the reciprocal, the
interference term and the SINR depend only on H and v, so we moved them off
the end of the path:

* each lane computes p(r,s) beside product A and sends p and v to the
  equalizer two cycles ahead of b, so R, D and the SINR are ready when Z(s)
  completes (2 cycles);
* an empty output FIFO passes a beat to the output register in the next cycle
  (1 cycle).

=====================  ======  =====
First read to output   Before  After
register (cycles)
=====================  ======  =====
``LANES`` = 2          27      24
``LANES`` = 3                  22
``LANES`` = 4                  19
=====================  ======  =====

The figures at 3 and 4 lanes come from the bench with a scratch copy of the
package. Every equalized beat still equals the model's.

The whole design was then synthesized and placed again at 8 threads
(synthesis 45 s, floorplan 9 s, placement and repair about 100 s).

=====================  =========  =========
Figure                 Run 003    Run 004
=====================  =========  =========
synthesized cells      108,712    109,887
registers              23,809     23,810
placed cells           123,285    123,907
WNS at SS (ideal)      +2.2 ps    +10.6 ps
TNS                    0          0
worst hold             +6.5 ps    +6.8 ps
SLVT share             14.0%      15.7%
=====================  =========  =========

The worst paths are now the equalizer's Z times R products, behind the 2:1
select that picks the stream pair::

    u_equalizer.second_2 -> u_equalizer.zr_low_3[1][0][31]     10.6 ps
    u_equalizer.second_2 -> u_equalizer.zr_high_3[1][0][26]   10.9 ps

Checks on this build
--------------------

* Bench, all eight runs in Verilator: pass, 15.6 s together.
  ``FIGURE iteration_cycles 15914`` and ``FIGURE lanes 2`` give 31,828
  against the goal of 36,720.
* Sign-off lock, design, bench and mutants: pass. The mutation run took 711 s
  at 4 cores and left 7 survivors, within the bars; they are listed in the
  README's open items.
* Floorplan check: 0 misses (65.98% at the floorplan, 14.188 um channels,
  16 complete chains of 1,564 flops and one of 344).
* Early sign-off on ``3_place.def``: lock, placement (taps), sdc (21
  items), constrained (19) and exceptions (3) pass, verdict PARTIAL, 6.5
  minutes at 4 cores. Its note that ``rst_n`` and ``presetn`` are timed by
  ``set_max_delay`` alone is expected, since both are asynchronous.

Not run: clock tree, routing, parasitics, hold at FF and the drop analysis.
Every slack above is with ideal clocks and wires estimated from placement.
