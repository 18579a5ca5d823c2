ICE interface
=============

The ICE block has three streaming ports on ``clk`` (tones in, LLRs in,
equalized symbols out) and an APB slave on ``pclk``. Every streaming port is
valid/ready: a beat moves at a rising edge where both are high. A source may
lower ``tone_valid`` or ``llr_valid`` before its beat moves. Arithmetic and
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

``tone_ready`` is high while a received-tone buffer is free or filling, except
at the end of a fill. A beat with ``tone_first`` opens a fill at slot 0, and
later beats take slots 1 to 1023. If ``tone_first`` comes while a fill is open,
the fill restarts at slot 0 of the same buffer. A beat without ``tone_first``
while no fill is open is taken and dropped. The buffer is full after slot
1023, and ``tone_ready`` is low while both buffers are full or in use.

When slot 1023 moves at edge E, ``tone_ready`` is still high at edge E+1 and
is low as sampled at edges E+2 to E+6 while the sequencer switches buffers,
even when the other buffer is free. The beat taken at E+1 is dropped if it
has no ``tone_first``. With ``tone_first`` it waits in the port, which then
takes no other beat, and is written as slot 0 of the next buffer once one is
free. ``tone_ready`` stays low for it one edge longer (to E+7) when the other
buffer is free. A source at full rate therefore sees ``tone_ready`` low for 6
cycles at each symbol end, or 5 when it offers nothing at E+1. When both
buffers were busy, ``tone_ready`` is high again as sampled 3 edges after the
sequencer releases one (4 with a waiting beat). Apart from these cycles and
the resets, ``tone_ready`` is never low while a buffer is free or filling.

LLR port
--------

``llr_ready`` is high while the mapper owns a cleared soft-symbol buffer and
has room for the beat. When both buffers are full or in use, or the next one
is being cleared, ``llr_ready`` is low and the source waits. The port registers
its inputs, so it learns of an end-of-fill beat one cycle after the beat
moved. The beat after an end-of-fill beat (back to back, or while the end beat
waits in the port's two-beat queue) is therefore taken even when no cleared
buffer is free. It waits inside the block until a cleared buffer is free, and
no other beat is taken meanwhile, so at most one beat waits and none is lost. The
fill that this beat opens takes ``NSS`` and ``MOD`` as they were when it
moved. The tag and beat order are in *ICE block specification*, section
"Soft-symbol mapper".

Output port
-----------

Beats come in tone-mapper order, ceil(``NSS``/2) a tone, with ``eq_last`` on
the pass's last beat. With ``eq_ready`` low the pass goes on until the output
FIFO (32 beats) is full, then stops between tones.

Registers
---------

A register access, an access to an unmapped address and a write of the low
half of a ``COEF`` word take one wait state. Any other ``COEF`` access and an
``H_DATA0`` read cross into ``clk`` and, outside a core reset, take 7 or 8
wait states at the rated clocks, never more than 8, depending on the phase of
``clk`` against ``pclk``.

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

Bits not listed read 0 and ignore writes. ``MOD`` reads back as written, so 7
reads as 7. A stream in ``H_DATA`` is Q in [31:16] and I in [15:0]. After an
``H_DATA0`` read that ends with ``apb_pslverr``, ``H_DATA1`` to ``H_DATA3``
read 0.

Writing the low half of a ``COEF`` word stores it in a holding register. Writing
the high half writes the whole word, the holding register below it. A read of
either half reads the word from the macro. ``presetn`` clears the holding
register, and a low-half write that ends with ``apb_pslverr`` leaves it
unchanged.

An address is unmapped when its word address (``apb_paddr[11:2]``) names no
register of the table above and no ``COEF`` word. These are the byte addresses
0x014 to 0x01C and 0x034 to 0x7FC. A read of an unmapped address returns 0 and
a write to one changes nothing. Either ends with ``apb_pslverr`` high in the
cycle in which ``apb_pready`` is high, after the one wait state of a register
access. Both revisions (``ice`` and ``ice_eco``) behave this way.

Writes to the read-only registers are ignored and end without an error.

Access outcomes
---------------

===============================================  ==========================================
Case                                             Outcome
===============================================  ==========================================
``CONFIG``, ``NOISE`` or ``CTRL`` written          takes effect at the next pass, and for
during a pass                                    the mapper at the next fill (timing
                                                 below)
``COEF`` access while the smoother reads the     the smoother's read goes first, the APB
same macro                                       access one cycle later; both complete
``COEF`` write during a pass                     allowed; a pass uses the set it read at
                                                 its start
``H_DATA0`` read while ``BUSY``                  ``apb_pslverr``, data 0
``COEF`` access or ``H_DATA0`` read during a     ends with ``apb_pslverr`` after the one
core reset                                       wait state of a register access
core reset during such an access                 the access ends with ``apb_pslverr``
``presetn`` during such an access                the core finishes it, the result is
                                                 dropped
``H_DATA0`` write during a core reset            ignored, without ``apb_pslverr``
LLR beat while no cleared buffer is free         waits (``llr_ready`` low), except the
                                                 beat after an end-of-fill beat, which is
                                                 taken and waits inside the block
tone beat while both Y buffers are busy          waits (``tone_ready`` low), except a
                                                 first beat at the edge after slot 1023,
                                                 which is taken and waits in the port
smoother write and lane read on one H bank       the read goes first, the write waits in
                                                 the queue
===============================================  ==========================================

A write to ``CTRL``, ``CONFIG`` or ``NOISE`` sends all three registers to the
core as one word. The core's copy changes 3 to 4 ``clk`` cycles after the end
of the access. A word crosses under a four-phase handshake that takes 6
``pclk`` cycles at the rated clocks, and a write that ends while the previous
word is still crossing is sent when that handshake ends, together with any
other write made meanwhile. Its value then reaches the core at most 3 ``pclk``
and 4 ``clk`` cycles after the end of its access. A pass uses the copy as it
is at the start of the pass. A fill takes ``NSS`` and ``MOD`` as they are when
its first beat moves at the port.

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
logic runs from edge 6 and the handshake registers from edge 7, so
``tone_ready`` can first be high as sampled at edge 8. ``llr_ready`` rises
once the first soft-symbol buffer has been cleared. ``apb_pready`` follows
``presetn`` in the same way on ``pclk`` (handshake reset at edge 1, logic at
edge 3, logic running from edge 5 and the handshake from edge 6), so it can
first be high as sampled at edge 7.

After ``rst_n`` the buffers are free and the passes idle. H and the
coefficients keep their contents, so a new packet starts with a packet fill.
The core takes ``CTRL``, ``CONFIG`` and ``NOISE`` again from the registers,
those written during the reset included, so they need not be written again.

``presetn`` resets the registers above to their reset values and leaves the
core running. The core keeps its old copy of ``CTRL``, ``CONFIG`` and
``NOISE`` until the next write to one of them, which sends all three as the
registers then hold them. Writing ``CTRL`` alone after ``presetn`` therefore
gives the core ``CONFIG`` and ``NOISE`` at their reset values.
