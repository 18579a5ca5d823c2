ICE block specification
=======================

The ICE block is the iterative MIMO channel estimator and equalizer of a Wi-Fi 7
access-point receiver. One instance serves one 80 MHz segment with 4 receive
antennas, up to 4 spatial streams and 1,024 tone slots. It refines the channel
estimate H from known and decoded symbols, smooths the correction across tones,
and equalizes each data tone by parallel interference cancellation (PIC) and a
matched filter, with an SINR for each stream. The decoder's LLRs come back
through the LLR port and turn into soft symbols for the next iteration.

The block is the sign-off level ``ice``, built in ASAP7 for 1.35 GHz at the SS
corner (0.63 V, 100 C). Its size parameter is ``LANES`` in the package
``ice_pkg`` (2 to 6, planned at 4). Port and register details are in
*ICE interface*; the faults found in the plan and their cover are in *ICE
design review*.

Normal operation
----------------

A packet is handled symbol by symbol. For every symbol the source sends the
1,024 tone slots through the tone port, and the decoder side sends *fills* of
the soft-symbol buffer through the LLR port. A fill is a run of LLR beats that
ends with an end-of-fill beat, whose tag gives the fill's type:

===========  ====  ===========================================================
Fill type    Code  What the sequencer does with it
===========  ====  ===========================================================
data         0     one iteration on the current symbol: a full update pass
                   and an equalization pass
pilot        1     starts a data symbol: an update pass over the pilot
                   neighbourhoods, then an equalization pass
training     2     a full update pass on a training symbol; no equalization
packet       3     as training, with the old H taken as zero (packet start)
===========  ====  ===========================================================

The end-of-fill tag also carries a *symbol end* bit. When it is set, the
received-tone buffer of the symbol is released after the passes of that fill.
A data symbol with two iterations is therefore a pilot fill without symbol end,
followed by a data fill with symbol end. A training field of N_LTF symbols is
N_LTF training fills with symbol end, the first of them of type packet.

The sequencer starts the passes of a fill once its received-tone buffer is full
and the fill has ended. Passes never overlap. The received-tone buffer and the
soft-symbol buffer are each double-buffered, so the next symbol's tones and the
next fill arrive while the current passes run.

Tone numbering
--------------

Tone slot n (0 to 1023) carries subcarrier index k = n - 512. The occupied
range of the 996-tone RU is 3 <= abs(k) <= 500 (996 tones). Its 16 pilots are at
k = +-24, +-92, +-158, +-226, +-266, +-334, +-400 and +-468 (IEEE Std
802.11ax-2021, clause 27, subclause "Pilot subcarriers", 996-tone RU); the
other 980 occupied tones carry data (N_SD = 980).

* The data tone index d (0 to 979) numbers the data tones in ascending k.
  Pilot p (0 to 15, ascending k) has index d = 980 + p.
* The LDPC tone mapper (IEEE Std 802.11ax-2021, clause 27, subclause "LDPC
  tone mapper", D_TM = 20 for the 996-tone RU) places constellation point q
  (0 to 979) of each stream on data tone d(q) = 20 (q mod 49) + floor(q / 49).

Data formats
------------

Every value is a two's complement integer. A value with scale 2^F stands for
the integer divided by 2^F. Complex values have equal I and Q formats.

============================  =======  ======  ======================================
Quantity                      Bits     Scale   Notes
============================  =======  ======  ======================================
received tone y(r)            s16      2^12    ``tone_data`` bits [32r+15:32r] I, [32r+31:32r+16] Q
channel estimate H(r,s)       s16      2^12    H word bits [32s+15:32s] I, [32s+31:32s+16] Q
soft-symbol mean x(s)         s12      2^10    unit-energy constellation
soft-symbol variance v(s)     u8       2^7     128 = 1.0 (unknown), 0 = known
LLR                           s6       2^2     log(P(b=1)/P(b=0))
smoother tap                  s16      2^14
noise variance sigma2         u16      2^12    per antenna, register ``NOISE_VAR``
equalized symbol z(s)         s12      2^10    ``eq_data`` per stream
SINR                          u8       1/16    16 log2(SINR) + 64, saturated
============================  =======  ======  ======================================

A soft-symbol word holds stream s in bits [32s+31:32s]: mean I in [11:0], mean
Q in [23:12] and variance in [31:24]. The cleared word is mean 0 and variance
128 on every stream.

Arithmetic helpers used below:

* ``rs(a, n)`` is round to nearest, halves up: floor((a + 2^(n-1)) / 2^n) for
  n >= 1, and a for n = 0.
* ``sat(a, w)`` clamps a to the range of a w-bit signed integer, ``usat(a, w)``
  to 0 ... 2^w - 1.

Soft-symbol mapper
------------------

Beats and order
~~~~~~~~~~~~~~~

An LLR beat holds 16 LLRs, LLR i in ``llr_data`` bits [6i+5:6i]. ``llr_tag``
gives:

=========  ==================================================================
Bits       Meaning
=========  ==================================================================
[7]        end of fill; the beat carries no LLRs
[6:5]      end beat: fill type. Other beats: [6] known symbols, [5] pilot beat
[4]        end beat: symbol end. Other beats: bit 4 of the count
[4:0]      other beats: number of valid LLRs, 0 to 16, from LLR 0 upward
=========  ==================================================================

Data beats carry LLRs in the order (constellation point q, stream s, bit b),
with b fastest, for the ``NSS`` streams of the fill's configuration. Pilot
beats carry one LLR for each (pilot p, stream s), s fastest; pilots are
always known symbols and use BPSK. A data beat with the known bit set (the
data tones of a training or packet fill) is also taken as BPSK with zero
variance, whatever ``MOD`` says.

The mapper counts constellation points of data beats from q = 0, and pilots
from p = 0, starting at the first beat of a fill. A fill takes ``NSS`` and
``MOD`` as they are when its first beat moves at the port. The known bit of
the fill's first data beat holds for the whole fill, and that beat sets it
even with count 0. A count above 16 is taken as 16. A pilot beat that arrives
while a data point or tone is partly gathered drops that partial point or
tone, and the same holds the other way round. The next LLRs of that kind
start the same point or tone again, so q and p do not advance. A beat with
count 0 drops nothing. A tone is written when the LLRs of all its streams have
arrived. The end-of-fill beat drops a partially gathered tone, resets both
counts and hands the buffer to the sequencer. Points past q = 979 and pilots
past p = 15 are dropped.

Soft bits
~~~~~~~~~

Each LLR L becomes a soft bit t = E[2b - 1], scale 2^9:
t = clamp(round(512 tanh(L / 8)), -511, 511) by a 64-entry table. For known
symbols (pilot beats, or beats with the known bit) t = +512 if L >= 0, else -512.

Constellation points
~~~~~~~~~~~~~~~~~~~~

``MOD`` gives B bits per axis: BPSK 1 (I only), QPSK 1, 16-QAM 2, 64-QAM 3,
256-QAM 4, 1024-QAM 5, 4096-QAM 6. A point takes 1 bit (BPSK) or 2B bits; the
first B go to I and the next B to Q, each in the order t0 ... t(B-1).

The 802.11 Gray mapping of one axis is x = s0 m0, with s_i = 2 b_i - 1,
m(B-1) = 1 and m_i = 2^(B-1-i) - s(i+1) m(i+1). With independent bits the
mean follows from prefix products of the soft bits, all at scale 2^9:

* P0 = 512, P1 = t1, P2 = rs(t1 t2, 9), P3 = rs(P2 t3, 9),
  P4 = rs(P2 rs(t3 t4, 9), 9), P5 = rs(P4 t5, 9)
* M = sum over i = 0 ... B-1 of (-1)^i 2^(B-1-i) P_i
* axis mean a = rs(t0 M, 9)
* axis variance V = sum over i = 0 ... B-1 of 4^(B-1-i) (512 - rs(t_i t_i, 9))

The variance is the bit-wise approximation, exact for B = 1. For a point,
x_I = sat(rs(a_I KM, 15), 12), x_Q likewise (0 for BPSK) and
v = usat(rs((V_I + V_Q) KV, 24), 8), where V_Q = 0 for BPSK and

===========  ========  =========
MOD          KM        KV
===========  ========  =========
0 BPSK       65536     4194304
1 QPSK       46341     2097152
2 16-QAM     20724     419430
3 64-QAM     10112     99864
4 256-QAM    5026      24672
5 1024-QAM   2510      6150
6 4096-QAM   1254      1536
===========  ========  =========

(KM = round(2^16 / sqrt(E)), KV = round(2^22 / E), E the mean energy of the
unnormalized constellation.) Streams s >= ``NSS`` are written as cleared.

Channel update (update pass)
----------------------------

For each visited tone, antenna r and stream s, with y, H, x and v read from the
buffers of the fill:

* H0 = 0 in a packet fill, else H (the old estimate)
* A(r,s) = (sat(rs(H0_I x_I - H0_Q x_Q, 10), 18), sat(rs(H0_I x_Q + H0_Q x_I, 10), 18))
* e(r) = sat(y(r) - sum over s of A(r,s), 18), for I and Q
* u(r,s) = (sat(rs(e_I x_I + e_Q x_Q, 10), 18), sat(rs(e_Q x_I - e_I x_Q, 10), 18))
* W(v) = 128 - v for v < 128, else 0; G = 256, 128, 85, 64 for ``NSS`` = 1, 2,
  3, 4; wg(s) = rs(W(v(s)) G, 8)
* c(r,s) = (rs(u_I wg, 7), rs(u_Q wg, 7))

e(r) sums all four streams, whatever the pass's ``NSS``, so a fill mapped
with more streams than its pass uses (``NSS`` lowered in between) has all of
its mapped streams in the sum.

G normalizes the correction by the number of streams, which equals the sum of
abs(x(s))^2 for unit-modulus known symbols. Without it, four orthogonal training
symbols on four streams give four times the channel.

The smoother filters c across tones, for each (r, s), with the taps tap0 ...
tap6 and the shift sh of the pass's coefficient set, and adds the result to
the old estimate:

* c(k) = 0 for any tone that the pass does not visit
* f = sum over j = -3 ... 3 of tap(j+3) c(k+j)
* H_new = sat(H0 + sat(rs(f, 14 + sh), 18), 16), for I and Q

A tone whose neighbourhood carries no known or decoded symbol (x = 0 and
w = 0 on every tone within 3) keeps its H0, which is 0 in a packet fill.

A full update pass visits the 996 occupied tones in ascending k. A pilot update
pass visits, for each pilot p in ascending order, the 7 tones k_p - 3 ... k_p + 3
(112 tones). Every visited tone is written back, all four streams.

Equalization pass
-----------------

The pass visits the 980 data tones in tone-mapper order q = 0 ... 979 (data tone
d(q)), and sends the ``NSS`` streams of each tone. For each antenna r and
stream s, with A and e as above (H0 = H):

* g(r,s) = sat(e(r) + A(r,s), 18), for I and Q
* b(r,s) = (sat(rs(H_I g_I + H_Q g_Q, 12), 22), sat(rs(H_I g_Q - H_Q g_I, 12), 22))
* p(r,s) = rs(H_I^2 + H_Q^2, 12)
* Z(s) = sum over r of b(r,s); N(s) = sum over r of p(r,s)

So Z is the matched filter after cancelling the soft estimates of every other
stream, and N the channel norm. For N(s) > 0, with m = floor(log2 N):

* the reciprocal R = RECIP[i], i = bits [22:17] of N 2^(23-m), and
  RECIP[i] = round(2^16 / (1 + (i + 0.5) / 64))
* z_I = sat(rs(Z_I R, 6 + m), 12), z_Q likewise

For the SINR, the residual interference of the other active streams is spread
evenly over the antennas:

* I(s) = rs(sum over active s' != s of v(s') N(s'), 9)
* D = sigma2 + I(s)
* Lg(a) = 16 m + LOG[f] for a > 0, where m = floor(log2 a), f = the 4 bits
  below the leading one (padded with zeros when m < 4), and LOG = 0, 1, 3, 4,
  5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15
* SINR = usat(Lg(N) - Lg(D) + 64, 8); 255 when D = 0

With N(s) = 0, z = 0 and SINR = 0, whatever D is. The saturation of b only
acts when H and g both sit at their negative limits.

Output beats
~~~~~~~~~~~~

A tone gives ceil(``NSS`` / 2) beats. Beat j carries stream 2j in
``eq_data`` [31:0] and stream 2j + 1 in [63:32], each as SINR [31:24],
z_Q [23:12] and z_I [11:0]. A stream beyond ``NSS`` is sent as zero.
``eq_last`` marks the last beat of the pass.

Sequencing
----------

The sequencer owns two received-tone buffers (Y0, Y1) and two soft-symbol
buffers (X0, X1), each with the states free, filling, full and in use.

* The tone input fills the free Y buffer, lowest index first. ``tone_first``
  restarts the fill at slot 0. A tone without ``tone_first`` while no fill is
  open is taken and dropped. The buffer is full after
  slot 1023.
* The mapper fills the free X buffer, X0 first, then alternating. A free
  buffer is first cleared (256 cycles, four banks at once), so the mapper never
  opens a fill before the clear ends. ``llr_ready`` stays low until then,
  apart from the one beat after an end-of-fill beat, which is taken and waits
  in the port (*ICE interface*, section "LLR port"). Every fill therefore
  starts from mean 0 and variance 128, and a tone that gets no LLRs reads as
  unknown.
* When the oldest full X buffer and the oldest full Y buffer are both present,
  the sequencer runs that fill's passes. The configuration registers are copied
  at the start of each pass. After the last pass, the X buffer is released and
  cleared, and the Y buffer is released when the fill had symbol end.

A pilot fill whose equalization pass is running lets the next fill (the data
fill) go on into the other X buffer, so the decoder's LLRs arrive during the
equalization pass.

Symbol schedule and throughput
------------------------------

At 4 lanes a pass over n visited slots issues 16 n / 4 cycles. A full update
pass has 996 tones and 6 flush slots (three after each contiguous segment, so
that the smoother sees zeros beyond the segment), 4,008 cycles. A pilot update
pass has 16 segments of 7 tones, each followed by 3 flush slots, 640 cycles. An
equalization pass is 3,920 cycles.

A data symbol of 18,360 cycles (13.6 us) with two iterations takes
640 + 3,920 + 4,008 + 3,920 = 12,488 cycles of passes, plus pipeline fill at
each pass, and leaves about 5,800 cycles for the decoder's round trip.

The bench measures ``iteration_cycles`` from the first read of a full update
pass to the last output beat of the following equalization pass, with
``eq_ready`` held high. The locked goal is ``iteration_cycles`` x ``LANES`` <=
36,720.

Latency bounds
--------------

* An LLR beat accepted at edge 0 has every tone that it completes written to the
  SRAM by edge 12, with no contention. An RTL assertion in the mapper checks
  every completed tone.
* A tone's first operand read (the first of its Y, X and H reads) to its last
  equalized output entering the output register: at most 24 cycles with no
  back-pressure. Y and X are read once, in the cycle of the tone's first H
  read. An RTL assertion in the equalizer checks every tone.

Memories
--------

All large memories are ``fakeram_256x128`` (1RW, no write mask), the
coefficient memories ``fakeram7_128x64``, each behind a wrapper.

=====================  ======  ================================================
Memory                 Macros  Banking
=====================  ======  ================================================
received tones Y       8       buffer b, bank = slot mod 4, address = slot div 4
channel estimates H    16      word w = 4 slot + r, bank = w mod 16,
                               address = slot div 4
soft symbols X         8       buffer b, index d: bank = (d div 20 + d mod 20)
                               mod 4, address = d div 4
coefficients C         2       set (0 to 127) at address set; macro 0 holds
                               tap0 ... tap3, macro 1 tap4 ... tap6 and the
                               shift word; tap i of a macro is bits
                               [16i+15:16i], and sh is bits [51:48] of
                               macro 1
=====================  ======  ================================================

Macros are placed in facing pairs that are never read in one cycle (Y0 and Y1
of a bank, X0 and X1 of a bank, H banks b and b + 8). Each pair's channel holds
the pair's read register behind one 2:1 mux, and the address and write-data
registers of both macros.

The update pass reads one H word and writes one H word a cycle at 4 lanes.
A write to the bank being read in the same cycle is held in a four-word write
queue and retried; the read always wins. The queue never fills in either visit
order at any ``LANES`` from 2 to 6 (checked by an assertion). The pass ends
when the queue is empty.

A coefficient read by the smoother at the start of a pass wins over an APB
access in the same cycle, which then waits.

Units
-----

=================  ===========================================================
Module             Work
=================  ===========================================================
ice                top: ports, reset and clock-gate wrappers, unit wiring
ice_tone_in        input registers, Y buffer fill
ice_mapper         LLR beats to soft-symbol tones, X writes
ice_memories       34 macros with their wrappers and bank channels, X clear,
                   C and H access arbitration
ice_fetch          pass address generation, Y/X/H read requests, lane
                   alignment
ice_lane           product A, product B (one coefficient a cycle)
ice_residual       e(r) across the lanes that hold one (tone, antenna)
ice_smoother       7-tap filter, H write-back, write queue
ice_equalizer      sums across antennas, reciprocal, SINR, packing
ice_out            output FIFO and output registers
ice_seq            buffers, fills, pass control, configuration copy
ice_apb            APB registers, coefficient window, crossings
=================  ===========================================================

Size
----

The block was planned at about 82,000 placed instances (macros in, taps and
fill out) from an estimate by unit at 4 lanes. The measured cells below
replace that estimate. They come from run 007 at ``LANES`` = 2, the least
size that the plan accepts. The design is neither padded nor cut to meet the
estimate.

Synthesis gives a flat netlist, so the cells between registers are counted
with the unit whose registers or macros take most of their outputs. Clock
tree buffers are counted apart. The placed column counts the cells that the
layout stages add, hold buffers among them, with the unit that they serve.
The run record *009 Cells added after synthesis* accounts for them by cause.

==================================  ==========  ==========
Unit                                Synthesis   Placed
==================================  ==========  ==========
ice_tone_in                         521         1,353
ice_mapper                          14,253      17,027
ice_memories (cells)                12,718      16,044
ice_front (fetch, lanes, residual)  23,066      29,135
ice_smoother                        39,539      46,627
ice_equalizer                       14,818      18,701
ice_out                             3,564       6,083
ice_seq                             796         1,014
ice_apb                             927         1,208
ice (reset synchronizers, ties)     38          50
clock trees                         0           2,155
SRAM macros                         34          34
total                               110,274     139,431
==================================  ==========  ==========

Resets
------

Both resets are asynchronous inputs, each synchronized in its own domain
(asserted at once, released after three edges). Functional registers reset
synchronously.

* The handshake registers of each port (``tone_ready``, ``llr_ready``,
  ``eq_valid``, ``apb_pready``) enter reset one edge before the logic behind
  them and leave it one edge after. A beat taken at the edge where the reset
  arrives is taken by logic that is not yet in reset.
* ``rst_n`` resets the whole ``clk`` domain: buffers become free (not
  cleared), passes stop, H and C keep their contents. The core's copy of
  ``CTRL``, ``CONFIG`` and ``NOISE`` is reset with it and then loaded again
  from the registers, those written during the reset included. During a core
  reset every APB access to a core resource ends with ``apb_pslverr`` after
  the one wait state of a register access.
* ``presetn`` resets the ``pclk`` domain only. The core keeps its configuration
  copy and finishes any pass in flight. An APB access that was in flight is
  completed by the core if it had started, and its result is dropped.
* Minimum lengths: ``rst_n`` low for 32 ``clk`` cycles, which also covers four
  ``pclk`` cycles; ``presetn`` low for 4 ``pclk`` cycles.

Clocks and test
---------------

``clk`` is the core clock (740 ps), ``pclk`` the APB clock (5 ns,
asynchronous). Crossings use 3-stage synchronizers into ``clk`` and 2-stage
into ``pclk``; multi-bit data crosses as held data under a four-phase
request and acknowledge. In ``shift`` mode both clocks run at 10 ns.

``test_mode`` holds the reset synchronizer outputs released and makes every
clock gate transparent. ``scan_en`` is the clock gates' test enable. Sixteen
scan chains (15 on ``clk``, one on ``pclk``) are stitched after placement.

Known limits
------------

These follow from the arithmetic above and are kept, with their figures, as
open weaknesses of the method rather than faults of the RTL.

* Three-stream training does not converge in the four training symbols,
  because four real +-1 symbols cannot be orthogonal in three dimensions. With
  G = 85 the training leaves up to 13.6% of the channel uncorrected (H error
  about -15 dB against -34 dB at four streams). A three-stream packet should
  be trained with ``NSS`` = 4, where stream 3 estimates to zero.
* Taking c = 0 off the visited set makes the three tones next to each segment
  end (k = +-3, +-500) train to 10/16, 13/16 and 15/16 of the channel with a
  triangular tap set.
* The bit-wise variance differs from the exact one when the sign bit is
  unsure (0.8 against 0.2 or 1.8 for 16-QAM). Using the exact variance gained
  0.8 dB on the estimate in the model.
* At ``LANES`` = 5 and 6 the smoother writes more than one H word a cycle.
  It has two write ports there, but ``ice_memories`` has one, so those sizes
  are not built. ``LANES`` 2 to 4 are complete.
