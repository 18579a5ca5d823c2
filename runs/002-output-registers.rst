002 Output registers held beside their pins
===========================================

At ``LANES`` = 2 the block met the clock after placement (+10.3 ps with ideal
clocks), but the equalized outputs did not keep the slack that the ECO needs.
The ECO raises the output delay from 296 to 370 ps, so the base layout must
leave at least 80 ps on these paths.

::

    u_out.eq_data[27] (SDFHx1)   QN   111.5
    rebuffer15653 (INVx2)              171.3
    rebuffer18079 (INVx2)              226.8
    rebuffer18080 (INVx3)              291.2
    output13994 (BUFx2)                353.1
    eq_data[27] (out)                  353.4
    required (740 - 25 - 296)          419.0      slack 65.6 ps

The placer had put the output registers among their readers in the spine, and
repair then drove the long wire to the east pins with three inverters. We now
hold the 66 output registers (``u_out.eq_data``, ``eq_valid``, ``eq_last``) in
a region 12 um wide at the east end of the spine's north half, beside their
pins, as the plan puts them.

=============================  ========  ========
Figure                         Before    After
=============================  ========  ========
WNS                            +10.3 ps  +13.1 ps
eq_* output slack              65.6 ps   217.2 ps
llr_* input slack              192.1 ps  184.6 ps
eq_ready to the FIFO pointer   63.0 ps   51.0 ps
placed cells                   121,274   120,989
=============================  ========  ========

The ``eq_ready`` path went through eight cells to the output FIFO's read
pointer (``u_out.read_ptr``), which is too deep for an input that acts in its
own cycle. With the ECO's 370 ps it would have missed by about 23 ps. The next
RTL (run 003) has 161 ps on it.
