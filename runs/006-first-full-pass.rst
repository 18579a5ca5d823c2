006 First pass to GDS and the first whole sign-off run
======================================================

This run took the RTL of commit ``ab45bf0`` from placement through the clock
tree, global and detailed routing, the timing ECO and fill to GDS, and then
ran ``signoff run signoff/ice.toml`` whole at ``-j 2``. The flow took 8 min
47 s at 8 threads. The sign-off run was stopped after 87 minutes, when every
check but ``drc``, ``gatesim``, ``mutants``, ``ir``, ``routing`` and
``clocks`` had reported. The DRC deck runs on 203 windows of 10 um, at 3 to
10 minutes a window with two jobs, so it alone would have taken several
hours.

SRAM clock offset
-----------------

The plan attaches the SRAM clock pins to early taps of the tree. Our first
three tries picked, for each facing pair, a tree net by query and a BUFx4 or
BUFx12f beside the pins:

======================================  ====================================
Try                                     SRAM offset at SS (ps)
======================================  ====================================
BUFx4 at the pins, nets within 60 um    -52 to -10 (late, BUFx4 into 50 fF)
BUFx12f at the pins, nets within 60 um  +22 to +81
BUFx12f beside a driver within 150 um   -82 to +109
one branch tree for all 34 pins         +24 to +34 (its own latency 300 ps)
clock-tree path of 70 ps in the SRAM    +55 to +80
views that the tree builder reads
======================================  ====================================

No tree net close to the north band's pins, 84 um up their channels, was
early enough. The last method stays (``flow/cts.tcl``,
``scripts/sram_tree_views.py``).

Two faults of the layout
------------------------

* ``eq_ready`` missed its gating check at ``u_out.u_data_icg`` by 23 ps
  after the tree, because the FIFO's read side was placed 200 um west of the
  pin. The read pointer, the one-hot select and both clock gates now stand in
  the output register region.
* One M4 spacing fault stayed at the common edge of the two abutted
  coefficient macros through routing and the ECO. They now stand two rows
  apart, and the router ends with no violation.

Sign-off results
----------------

::

    FAIL  structure    5 of 6 items passed, 155 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  electrical   11 of 13 items passed, 4939 s
            fail slew/func/SS: 91 pins over; worst rebuffer4/A 0.4275 ns (at most 0.32), u_apb.u_cfg_word_icg.u_cell/SE 0.4267 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 4959 s
            fail setup/func/SS: -0.006874 ns (at least 0), u_equalizer.second_2$_DFF_P_/QN to u_equalizer.zr_low_3[0][1][31]$_DFF_P_/D; 9 of 52316 endpoints miss, by 0.02615 ns in all

``lock``, ``design``, ``size``, ``placement``, ``crossings``, ``equiv``,
``lvs``, ``bench``, ``grid``, ``power``, ``parasitics``, ``corners``,
``coverage`` and ``macros`` passed.

============  ==========  ==========  ==========  ==========
Mode, corner  Setup (ps)  Hold (ps)   Flow setup  Flow hold
============  ==========  ==========  ==========  ==========
func SS       -6.9        +18.7       -5.5
func FF       +255.3      +5.8                    +5.9
func TT       +175.7      +11.5
shift SS      +437.2      +18.7
shift FF      +589.6      +5.8
============  ==========  ==========  ==========  ==========

The flow's own extraction came within 1.4 ps of sign-off's setup and 0.1 ps
of its hold, so the flow's figures can be trusted for the next runs.

Causes and fixes
----------------

* The unread inputs are ``apb_paddr[1:0]``, which the interface ignores. They
  are listed under ``[[allow]]`` with that reason.
* The slew misses are all on the ``test_mode`` and ``scan_en`` trees. Case
  analysis holds both inputs in func, and every repair then left their nets
  alone. The layout stages now lift the case analysis, and the final stage's
  limit report does too, as sign-off does.
* The setup miss is a single select register driving 96 multiplier inputs.
  The RTL gets a copy for each group of 24 (run 007).

=====================  ========
Figure (flow, final)   Run 006
=====================  ========
placed cells           146,215
SLVT share             21.5%
WNS, TNS at SS         -5.5 ps, -0.015 ns
hold at FF             +5.9 ps
router DRC             0
global route overflow  0 (59 edges over the adjusted capacity, all with free tracks)
SRAM offset SS, FF     55 to 80 ps, 27 to 43 ps
register skew SS       31.4 ps
=====================  ========

Not run to its end: ``drc`` (9 of 203 windows had finished), ``gatesim``,
``mutants``, ``ir``, ``routing`` and ``clocks``.
