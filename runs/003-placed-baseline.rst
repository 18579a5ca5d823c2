003 Placed baseline at two lanes
================================

The flow from the RTL to a placed database, at ``LANES`` = 2, run twice into
separate build folders with the same inputs. Both runs gave the same figures.

=======================  ============  ==========
Stage                    Wall time     Output
=======================  ============  ==========
synthesis                40 s          108,712 cells, 23,809 registers
floorplan (with scan     8 s           380.4 x 254.9 um core, 65.98%
swap and power grid)
placement and repair     95 s          123,285 placed cells
=======================  ============  ==========

Placed cells count the macros and leave the 13,274 taps out. Placement and
repair added 13.4% to the synthesized cells, and the placed figure stays 50%
over the plan's 82,000 at the least ``LANES`` that the plan accepts.

Timing at SS with ideal clocks, 5% OCV and 25 ps of setup uncertainty:

=============================  =========
Figure                         Value
=============================  =========
WNS                            +2.2 ps
TNS                            0
worst hold                     +6.5 ps
SLVT share                     14.0%
llr_* input slack              166.2 ps
eq_* output slack              169.0 ps
eq_ready slack                 70.6 ps
tone_* input slack             317.9 ps
SRAM read, worst               204.7 ps
SRAM inputs, worst             199.5 ps
=============================  =========

The closest paths are in the mapper, the lanes and the equalizer:

::

    u_mapper.fill_mod[2] -> u_mapper.u_point.out_record[12]                           2.2 ps
    u_front.g_lane[1].u_lane.g_wait[1].fields[3] -> u_front.g_lane[1].u_lane.square_i[21]   4.2 ps
    u_front.g_lane[0].u_lane.s2_k3_low[14] -> u_front.g_lane[0].u_lane.s3_a[12]       5.3 ps
    u_equalizer.second_2 -> u_equalizer.zr_low_3[0][0][30]                            5.9 ps

``fill_mod``, the modulation of the fill, selects among the constellation
formats right in front of the point assembly. It is static during a fill, so
a registered one-hot copy next to ``u_point`` would take it off the path. The
``eq_ready`` path has 70.6 ps, short of the 74 ps that the ECO's 370 ps takes
away.

The first floorplan of this RTL left one VSS rail on each side of the
coefficient macros without a via to M5, because the macro grid's halo equalled
the rows' keep-out and the core straps stopped short of those rails. The halo
is now half the keep-out, and the power grid reports no such rail.

Checks
------

* The floorplan check passed every item: utilization 65.98% at the
  floorplan and 67.5% as placed, both bands flush with MY and R0 as planned,
  14.107 um channels, no cell inside a keep-out, every interface on its edge
  and layers, clocks at channel mouths, 16 complete chains (15 of 1,564 flops
  and one of 344) holding all 23,804 scan flops, signals on M2 to M7. The
  north-east corner of the spine is 19% full against 46% for the whole spine.
* The check was seen to fail on a copy of a placed DEF with ``h_bank0`` turned
  to E: "MISS north band orientation and edge h_bank0 E", exit 1.
* The early sign-off on this placed DEF failed only its sdc item, on the
  block's sign-off configuration as it stands: lock, placement (taps),
  constrained and exceptions passed, and sdc failed 8 of 21 items because no
  port entry gives a driver, a load, the scan ports' delays in func or any
  port's delay in shift::

      fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
      fail driver/func: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 298 more: driven by BUFx2_ASAP7_75t_R,
          and no [[timing.port]] gives its driver
      fail input_delay/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 294 more: no [[timing.port]] gives input_ns

  With three port entries added in a copy of the configuration (driver
  BUFx2_ASAP7_75t_R and 3 fF on every port, 296 ps on ``scan_*`` in func,
  2.0 ns on every port in shift), the previous build of this RTL (121,515
  cells, same constraints) gave PARTIAL with all 21 sdc items passing.

Not run
-------

The clock tree, routing, hold at FF, parasitics and the drop analysis have
not been run, so every slack above is with ideal clocks and estimated wires.
The power grid's drop is an estimate (see *ICE floorplan*). The workload run
that gave the power activity stopped at the equalizer's latency assertion
(25 cycles against 24), which the plan predicts for two lanes.
