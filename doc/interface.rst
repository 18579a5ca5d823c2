ICE interface
=============

The ICE block has three streaming ports on ``clk`` (tones in, LLRs in,
equalized symbols out) and an APB slave on ``pclk``. Every streaming port is
valid/ready: a beat moves at a rising edge where both are high. Arithmetic and
sequencing are in *ICE block specification*.

Ports
-----

=================  ====  =====  =====  ==========================================================
Port               Dir   Bits   Clock  Meaning
=================  ====  =====  =====  ==========================================================
``clk``            in    1             core clock, 1.35 GHz
``rst_n``          in    1             core reset, asynchronous, active low
``pclk``           in    1             APB clock, 200 MHz, asynchronous to ``clk``
``presetn``        in    1             APB reset, asynchronous, active low
``tone_valid``     in    1      clk
``tone_first``     in    1      clk    slot 0 of a symbol
``tone_data``      in    128    clk    4 antennas of 16-bit I and Q, antenna 0 in [31:0]
``tone_ready``     out   1      clk
``llr_valid``      in    1      clk
``llr_data``       in    96     clk    16 LLRs of 6 bits, LLR 0 in [5:0]
``llr_tag``        in    8      clk    beat kind and count
``llr_ready``      out   1      clk
``eq_valid``       out   1      clk
``eq_last``        out   1      clk    last beat of an equalization pass
``eq_data``        out   64     clk    two streams of 12-bit I, 12-bit Q and 8-bit SINR
``eq_ready``       in    1      clk    acts in its own cycle (see below)
``apb_psel``       in    1      pclk
``apb_penable``    in    1      pclk
``apb_pwrite``     in    1      pclk
``apb_paddr``      in    12     pclk   byte address, bits [1:0] ignored
``apb_pwdata``     in    32     pclk
``apb_prdata``     out   32     pclk
``apb_pready``     out   1      pclk
``apb_pslverr``    out   1      pclk
``scan_en``        in    1             scan shift enable, 0 in functional mode
``test_mode``      in    1             test mode, 0 in functional mode
``scan_in``        in    16            scan chain inputs
``scan_out``       out   16            scan chain outputs
=================  ====  =====  =====  ==========================================================

Every input goes into a register before any logic, and every output comes
from a register. The one exception is ``eq_ready``: the output register loads
the next beat in the same cycle in which ``eq_ready`` takes the current one,
so ``eq_valid`` may stay high across back-to-back beats and a beat is never
lost or sent twice. ``eq_valid`` never falls without a transfer.

Tone port
---------

``tone_ready`` is high while a received-tone buffer is free or filling. A beat
with ``tone_first`` opens a fill at slot 0, and later beats take slots 1 to
1023. If ``tone_first`` comes while a fill is open, the fill restarts at slot 0
of the same buffer. A beat without ``tone_first`` while no fill is open is
taken and dropped. The buffer is full after slot 1023, and ``tone_ready`` is
low while both buffers are full or in use.

LLR port
--------

``llr_ready`` is high while the mapper owns a cleared soft-symbol buffer and
has room for the beat. When both buffers are full or in use, or the next one
is being cleared, ``llr_ready`` is low, and a beat for a buffer that is not yet
free waits. The tag and beat order are in *ICE block specification*, section
"Soft-symbol mapper".

Output port
-----------

Beats come in tone-mapper order, ceil(``NSS``/2) a tone, with ``eq_last`` on
the pass's last beat. With ``eq_ready`` low the pass goes on until the output
FIFO (32 beats) is full, then stops between tones.

Registers
---------

APB accesses take one wait state for registers and several for the
coefficient window and ``H_DATA0``, whose data cross into ``clk``.

==========  ===========  ====  ============================================================
Address     Name         Kind  Fields
==========  ===========  ====  ============================================================
0x000       ``ID``       RO    [31:8] 0x1CE001, [7:0] ``LANES``
0x004       ``CTRL``     RW    [0] ``ENABLE``: passes start only while 1 (reset 0)
0x008       ``CONFIG``   RW    [1:0] ``NSS`` - 1, [6:4] ``MOD`` (7 is taken as 6),
                               [14:8] ``COEF_SET`` (reset 0)
0x00C       ``NOISE``    RW    [15:0] sigma2, scale 2^12 (reset 0)
0x010       ``STATUS``   RO    [0] ``BUSY``: a pass runs, or a full fill waits for its pass;
                               [1] ``CORE_RESET``: the core is in reset
0x020       ``H_INDEX``  RW    [9:0] slot, [11:10] antenna (reset 0)
0x024       ``H_DATA0``  RO    reads the H word at ``H_INDEX`` and returns stream 0
0x028       ``H_DATA1``  RO    stream 1 of the word that ``H_DATA0`` read
0x02C       ``H_DATA2``  RO    stream 2 of that word
0x030       ``H_DATA3``  RO    stream 3 of that word
0x800       ``COEF``     RW    coefficient window to 0xFFF: bit 10 selects the macro, bits
                               [9:3] the set, bit 2 the half of the 64-bit word
==========  ===========  ====  ============================================================

A stream in ``H_DATA`` is Q in [31:16] and I in [15:0].

Writing the low half of a ``COEF`` word stores it in a holding register. Writing
the high half writes the whole word, the holding register below it. A read of
either half reads the word from the macro.

An address is unmapped when its word address (``apb_paddr[11:2]``) names no
register of the table above and no ``COEF`` word. These are the byte addresses
0x014 to 0x01C and 0x034 to 0x7FC. A read of an unmapped address returns 0 and
a write to one changes nothing. Whether the access ends with an error depends
on the revision, because release 1.2 adds the error as a metal-only fix on
each shipped layout:

==============================  ==============================================
Revision                        Unmapped read or write
==============================  ==============================================
``ice``, ``ice_eco``            ends without an error, as in release 1.1
``ice_fix``, ``ice_eco_fix``    ends with ``apb_pslverr`` high in the cycle in
                                which ``apb_pready`` is high, after the one
                                wait state of a register access
==============================  ==============================================

Writes to the read-only registers are ignored and end without an error in
every revision.

Access outcomes
---------------

===============================================  ==========================================
Case                                             Outcome
===============================================  ==========================================
``CONFIG``, ``NOISE`` or ``CTRL`` written          takes effect at the next pass, and for
during a pass                                    the mapper at the next fill
``COEF`` access while the smoother reads the     the smoother's read goes first, the APB
same macro                                       access one cycle later; both complete
``COEF`` write during a pass                     allowed; a pass uses the set it read at
                                                 its start
``H_DATA0`` read while ``BUSY``                  ``apb_pslverr``, data 0
``COEF`` access or ``H_DATA0`` read during a     ends at once with ``apb_pslverr``
core reset
core reset during such an access                 the access ends with ``apb_pslverr``
``presetn`` during such an access                the core finishes it, the result is
                                                 dropped
``H_DATA0`` write during a core reset            ignored, without ``apb_pslverr``
LLR beat while no cleared buffer is free         waits (``llr_ready`` low)
tone beat while both Y buffers are busy          waits (``tone_ready`` low)
smoother write and lane read on one H bank       the read goes first, the write waits in
                                                 the queue
===============================================  ==========================================

Resets
------

``rst_n`` must stay low for at least 32 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles. Each is synchronized in its own domain, with an
asynchronous assert and a release after three edges (two for ``presetn``).

When ``rst_n`` falls between edges 0 and 1, the handshake registers are reset
at edge 1, so ``tone_ready``, ``llr_ready`` and ``eq_valid`` are low as
sampled at edge 2, and the logic behind them is reset at edge 3. A beat taken
at edge 1 is taken by logic that is not yet in reset, and is then lost with
the rest of the core's state. When ``rst_n`` rises between edges 0 and 1, the
logic runs from edge 6 and the handshake registers from edge 7, so the first
beat can be taken one cycle after the logic runs. ``apb_pready`` follows
``presetn`` in the same way on ``pclk`` (handshake reset at edge 1, logic at
edge 3, logic running from edge 5 and the handshake from edge 6). After
``presetn`` the registers read their reset values, while the core keeps its
old copy of ``CTRL``, ``CONFIG`` and ``NOISE`` until the next write to one of
them. After
``rst_n`` the buffers are free and the passes idle; H and the coefficients keep
their contents, so a new packet starts with a packet fill. ``presetn`` resets
the registers above to their reset values and leaves the core running.
