.. ===========================================================================
.. so3_top_signoff.rst  First whole sign-off run of the top
.. ===========================================================================

=====================================
SO3: first whole sign-off run of the top
=====================================

1. What was run
===============

``signoff run signoff/vxu_top.toml --record`` on the routed top of run R4,
before its ECO stage, in the three modes at SS, TT and FF, with the bumps
as the IR check's sources. It took 34 minutes at 8 cores. The top's GDS was
streamed again, with the slice's cells renamed, while the run's DRC was in
progress, so its drc and lvs items were judged on the GDS before that.

2. Result
=========

Seven checks pass outright (bench, coverage, mutants, size, design, goals,
lock). Fourteen more (gatesim, equiv, rtl, crossings, placement, macros,
grid, power, corners, parasitics, electrical, sdc, constrained,
exceptions) pass every item of their own and fail only because signoff/pending
still listed them as open; those rows are removed. The misses are:

========= =====================================================================
Check     Miss
========= =====================================================================
slack     setup -10.0 ps at SS (ld_valid to the load buffer's stage clock gate);
          hold -6.5 ps at SS on 12 endpoints, -1.5 ps at TT on 3
routing   6 shorts between VSS M5 straps and south-edge M5 pins; 50 nets on M8
ir        VDD 14.99% (105 mV at the north edge), VSS 9.80% (68.6 mV at u_slice0)
drc       M4.W.3 8,282, M4.S.1 1,666, M4.AUX.3 342, M4.S.2 18 markers around
          the spine's memories; M5.S.2 4 at the north-edge pins
lvs       the slice cell was drawn with the top's via cells of the same names
clocks    clock slew 61.7 ps against 60 ps at TT on 5 of 4,169 clock pins
structure a lockup latch, two constant response bits and 37 unread register
          port inputs not listed under [[allow]] (listed since, with reasons)
levels    the slice's run SO2 fails drc
========= =====================================================================

Full-load power at TT was 256.4 mW for the whole cluster.

3. Causes and fixes
===================

* IR drop. The top's grid was sized before the slices' own power was known:
  0.544 um M7 straps at 10.8 um and M8 and M9 straps only under the bump
  lines. Each slice draws about 51 mW through its M6 pins, which the M7
  straps reach over up to 25 um from an M8 strap, and the north 47 um of
  the die lies beyond the last M8 VDD strap. The grid needs wide M7 straps
  and M8 straps between the bump lines; it was not rebuilt in this run.
* DRC around the memories. The closer M5 straps of run R3 were given to the
  top's memory grid too. The markers lie in the spine around the memories,
  where the V4 arrays land on their M4 rails; the slice's identical grid
  over its register files is clean, so the payload memory's rails are the
  likely cause. Run SO4, with the GDS streamed as below, found far fewer
  and placed them inside the slice copies.
* Shorts. The south and north edge pins are placed on M5 tracks without
  regard to the core grid's M5 straps, which reach the die edge.
* LVS. The top's stream merged the slice's GDS, whose via cells bear the
  same names as the top's own. The slice's cells are now renamed before the
  merge (flow/scripts/gds_prefix.py), after which the slice cell in the
  top's GDS draws the same shapes on every layer as the slice's own GDS.
