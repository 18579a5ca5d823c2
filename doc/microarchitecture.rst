ICE microarchitecture
=====================

These are the contracts between the units of *ICE block specification*. Every
signal below is in the ``clk`` domain unless its name starts with ``apb_`` or
``p_``. Every output of a unit comes from a register, unless the table says
*comb*. Widths use ``LANES`` (``L``) from ``ice_pkg``.

Package ``ice_pkg``
-------------------

======================  =======  ==============================================
Name                    Value    Use
======================  =======  ==============================================
``LANES``               2        channel lanes, 2 to 4 built (5 and 6 need a second H write port)
``H_PORTS``             3        H words read in one cycle at most
``OUT_FIFO_DEPTH``      32       output FIFO beats
``PASS_FULL``           2'd0     full update pass
``PASS_PILOT``          2'd1     pilot update pass
``PASS_EQ``             2'd2     equalization pass
``FILL_DATA`` ...       0 ... 3  fill types data, pilot, training, packet
======================  =======  ==============================================

Memory access (``ice_memories``)
--------------------------------

A read request visible at the memories' inputs in cycle t is registered in the
channel at the end of t, read by the SRAM at the end of t + 1, and held in the
channel's read register at the end of t + 2, so the data are visible on the
channel output in cycle t + 3. The requester selects the channel itself and
registers the result. A write request in cycle t is written at the end of
t + 1.

==========================  ====  ============  =================================================
Port                        Dir   Width         Meaning
==========================  ====  ============  =================================================
``y_wr_req``                in    1             tone input: write Y
``y_wr_buf``                in    1             Y buffer
``y_wr_slot``               in    10            slot; bank = slot[1:0], address = slot[9:2]
``y_wr_data``               in    128
``y_rd_req``                in    4             fetch: one bit a bank
``y_rd_buf``                in    1             Y buffer read by the pass
``y_rd_addr``               in    4 x 8         address a bank
``y_rd_chan``               out   4 x 128       channel read registers, bank order
``x_wr_req``                in    4             mapper: one bit a bank
``x_wr_buf``                in    1
``x_wr_addr``               in    4 x 8
``x_wr_data``               in    4 x 128
``x_clear_req``             in    1             pulse: clear buffer ``x_clear_buf``
``x_clear_buf``             in    1
``x_clear_done``            out   1             pulse, 256 cycles or so later
``x_rd_req``                in    4             fetch: one bit a bank
``x_rd_buf``                in    1
``x_rd_addr``               in    4 x 8
``x_rd_chan``               out   4 x 128
``h_rd_req``                in    16            fetch: one bit a bank (b and b + 8 never together)
``h_rd_addr``               in    16 x 8
``h_rd_chan``               out   8 x 128       channel c serves banks c and c + 8
``h_wr_req``                in    1             smoother: write one H word
``h_wr_bank``               in    4
``h_wr_addr``               in    8
``h_wr_data``               in    128
``h_wr_ack``                out   1, comb       taken; low when ``h_rd_req`` hits that bank
``c_rd_req``                in    1             smoother: read coefficient set
``c_rd_set``                in    7
``c_rd_chan``               out   128           [63:0] macro 0, [127:64] macro 1
``aux_req``                 in    1             sequencer: APB access, level until ``aux_ack``
``aux_kind``                in    2             0 C read, 1 C write, 2 H read
``aux_addr``                in    12            C: {macro, set}; H: word 4 slot + r
``aux_wdata``               in    64
``aux_ack``                 out   1             pulse, with ``aux_rdata`` valid
``aux_rdata``               out   128           C: [63:0]; H: the whole word
==========================  ====  ============  =================================================

X clear writes the cleared word to all four banks of the buffer, one address a
cycle. The mapper does not write to a buffer being cleared. ``c_rd_req`` wins
over a C access on ``aux`` in the same cycle.

Pass control (``ice_seq`` to the datapath)
------------------------------------------

``pass_start`` is a one-cycle pulse. The other pass signals are registers that
hold from that cycle until the pass's done pulse.

=====================  ====  ======  =============================================
Signal                 From  Width   Meaning
=====================  ====  ======  =============================================
``pass_start``         seq   1       pulse
``pass_kind``          seq   2       ``PASS_FULL``, ``PASS_PILOT``, ``PASS_EQ``
``pass_ybuf``          seq   1
``pass_xbuf``          seq   1
``pass_zero_h``        seq   1       packet fill: old H taken as zero
``pass_nss``           seq   3       1 to 4
``pass_coef_set``      seq   7
``pass_noise_var``     seq   16
``upd_done``           smo   1       pulse: last H word written, queue empty
``eq_done``            equ   1       pulse: last beat of the pass in the FIFO
=====================  ====  ======  =============================================

Record stream (lanes to ``ice_smoother`` and ``ice_equalizer``)
---------------------------------------------------------------

The fetch issues the coefficients (slot, r, s) of the pass in order, s fastest,
then r, then slot, ``LANES`` a cycle, lane 0 first. Flush slots issue 16
records with the flush flag. In an update pass the issue never pauses, so the
stream is gapless and only the last cycle may be partly valid. In an
equalization pass the fetch may pause between tones, for output FIFO credit.

After product B, the lanes deliver ``LANES`` records a cycle:

=====================  ======  ================================================
Field (per lane)       Width   Meaning
=====================  ======  ================================================
``rec_valid``          1
``rec_flush``          1       flush record: c = 0, nothing written
``rec_slot``           10
``rec_ant``            2
``rec_strm``           2
``rec_last``           1       record of the pass's last tone (or flush slot)
``rec_c``              2 x 18  update: correction c(r,s), I then Q
``rec_h``              2 x 16  update: H0(r,s)
``rec_b``              2 x 22  equalization: b(r,s)
=====================  ======  ================================================

Each lane also gives an early copy of its record's tags with p(r,s) and v(s).
In an equalization pass it leads the record by two cycles, so that the
equalizer has the norms of a tone ready before its last b(r,s) arrives. The
equalizer reads it in no other pass.

=====================  ======  ================================================
Field (per lane)       Width   Meaning
=====================  ======  ================================================
``early_valid``        1
``early_ant``          2
``early_strm``         2
``early_last``         1       as ``rec_last``
``early_p``            20      equalization: p(r,s)
``early_v``            8       v(s) of the record's stream
=====================  ======  ================================================

Output (``ice_equalizer`` to ``ice_out``)
-----------------------------------------

``beat_valid``, ``beat_data[63:0]``, ``beat_last``: one beat a cycle into the
FIFO. ``ice_out`` gives ``out_pop`` (a beat left the output register) for the
fetch's credit count: the fetch issues a tone only while the beats issued and
not yet popped, plus the tone's own, fit in ``OUT_FIFO_DEPTH`` + 1.

Fill and buffer handshakes
--------------------------

=====================  ===========  ===============================================
Signal                 Direction    Meaning
=====================  ===========  ===============================================
``y_fill_ok``          seq to tin   a Y buffer is free or filling
``y_fill_buf``         seq to tin   which one
``y_full``             tin to seq   pulse: slot 1023 written to ``y_fill_buf``
``x_fill_ok``          seq to map   the next X buffer is cleared and free
``x_fill_buf``         seq to map
``fill_end``           map to seq   pulse: end-of-fill beat taken
``fill_type``          map to seq   2 bits, with ``fill_end``
``fill_symbol_end``    map to seq   with ``fill_end``
``cfg_*``              seq          configuration copy in ``clk``: ``cfg_enable``,
                                    ``cfg_nss`` (1 to 4), ``cfg_mod`` (0 to 6),
                                    ``cfg_coef_set``, ``cfg_noise_var``
=====================  ===========  ===============================================

The mapper stores ``cfg_nss`` and ``cfg_mod`` with each beat as it moves at
the port, and a fill takes them from its first beat.
``fill_end`` is given only once every write of the fill has reached the SRAM.

Resets inside the core
----------------------

``ice_rst_sync`` gives ``rst_hs_n`` (handshake registers) and ``rst_core_n``
(everything else) in ``clk``, and ``prst_hs_n`` and ``prst_n`` in ``pclk``.
Each unit with a port handshake register takes both.
