.. ===========================================================================
.. e3_snapshot_eco.rst  Counter snapshot ECO on the routed top
.. ===========================================================================

==========================================
E3: counter snapshot ECO on the routed top
==========================================

1. What was run
===============

``make snapshot-final`` on the build folder of run F3, whose top database
is release 1.0 as make builds it (every database equal to run F2). The
stage applied the patches of eco/snapshot to a copy of the sources,
synthesized the patched RTL with the top's settings, compared the two
synthesized netlists cone by cone and took the changed cones into
release 1.0's final top database (specification, section 22). All stages
ran with 8 threads. The times are listed below.

=================================================== =======
Stage                                               Minutes
=================================================== =======
Synthesis of the patched RTL                        1
Cone comparison (eco/scripts/cones.py)              0.3
Patch, placement, clock, scan, incremental route    19
Hold repair, three rounds of extraction and route   29
Fill, views, parasitics and GDS                     2
=================================================== =======

2. Netlist patch
================

The comparison found the changed roots below. Every other root of the
10,594 in release 1.0's netlist has the same function in both netlists.
Synthesis merged u_tap.status_copy[28] and [29] under the name of the other
bit this time, and the comparison took the one for the other by their
inputs::

    roots in the frozen netlist:    10594
    roots in the patched netlist:   10795
    changed roots of old registers: 45
    roots of new registers:         209
    new registers:                  104
    gates created:                  414
    gates reused:                   35
    registers matched by inputs:    1

The 45 changed roots are s_axi_rdata (32 bits), s_axi_rresp[1],
s_axi_bresp[1], b_valid, r_valid and the enable of the read clock gate,
which the review of the change predicted, the TAP's dr_shift[28] and [29]
for the IDCODE, and cg_force, cnt_en, cnt_clear[2:0] and mbist_start_req.
Synthesis derives four address-decode flip-flops from the write and read
addresses. They are rebuilt under new numbers and count as new registers,
and the last six roots read one of them.

The run recorded here is the fourth. The earlier three showed these
faults, each fixed in the stage before the next:

* The first swept every cell without a load, and so removed the clock
  tree builder's 286 dummy load cells (clkload*). Cells that drive no load
  in release 1.0 are now never swept.
* The second hung the 104 new scan enable pins on the nearest leaves of
  the scan enable tree, whose leaves already drive up to 71 pins each. The
  first repair round read 44 slew violations on scan enable pins (up to
  360.9 ps against 320 ps). The new pins now take five BUFx4 cells of their
  own, one for each group of 24 by place.
* The third went to a whole sign-off run (SO10), which failed two
  checks. electrical found s_axi_wdata[2], unread in release 1.0, meeting
  logic with no input buffer, so such a port now gets a BUFx2 of its own.
  equiv found six registers whose next state differed from the patched
  netlist: cg_force, cnt_en, cnt_clear[2:0] and mbist_start_req. Their
  cones read an address-decode flip-flop that synthesis had rebuilt, and
  the comparison, which then compared values alone, took the old and the
  new decode for equal because they differ only for a rare address. A
  cone that reads a leaf found in only one netlist now counts as changed.

3. Placement, clock tree and scan
=================================

The 529 cells of the patch were placed at the mean of their pins and
legalized with every other cell locked (largest move 6.0 um). The
snapshot's clock gate takes its clock from the net of the counters' gates,
and a root and four leaf BUFx12f drive its 96 flip-flops. The scan stage
of the patch reported::

    gate u_counters.u_snap_icg.u_icg: 96 registers below 4 buffers
    scan_en: 104 new pins below 5 buffers
    scan: 96 flops of clk u_counters.u_snap_icg.u_icg after u_counters.g_count\[2\].high\[16\]$_SDFF_PP0_ in scan_in[16]
    scan: 1 flops of clk clk after u_counters.g_count\[1\].high\[0\]$_SDFF_PP0_ in scan_in[16]
    scan: 2 flops of reg_clk reg_clk_delay_0_out after u_regs.cnt_en$_SDFFE_PN1P_ in scan_in[21]

The chains now hold 767, 671, 671, 670, 671 and 674 flip-flops, with one
lockup latch as before. Three old address-decode flip-flops drove only
their chain once the patch was in, and were taken out of chain 5.

4. Routing and hold repair
==========================

The patch removed 233 cells (the gates, 7 repair and 2 hold buffers of the
replaced cones, and three of the four old decode flip-flops) and routed the
802 nets whose pins had changed. The fourth old decode flip-flop, _28329_,
is left in chain 5 with no functional load, because its chain link passes
through a hold buffer, which the sweep does not look through. The detailed
route started from 983 violations and ended with none, with no antenna
violation. Hold was then repaired in
rounds as in release 1.0's ECO stage, each round extracted in a session of
its own:

===== =================================== =========== ============
Round Hold endpoints under 3 ps           Delay cells Nets routed
===== =================================== =========== ============
1     7 (w_data[2] -16.5 ps at FF)        7           14
2     1 (u_regs.aw_word[1], +2.9 ps)      1           2
3     none                                0           0
===== =================================== =========== ============

The third attempt needed four rounds, because after its first round 24
load-write and issue inputs of the slices read from -1.7 to +3.0 ps of
hold at FF, against 3 ps or more before. Their cause was not found. The
same round of the recorded run left them above 3 ps.

5. Result
=========

The table below compares release 1.0's final top (run F2, as rebuilt by
F3) with the ECO top, both on the flow's own extraction.

======================== ============ ============
Figure (flow extraction) F3 top       E3 top
======================== ============ ============
Setup at SS              +5.6 ps      +5.9 ps
Hold at FF               +3.1 ps      +3.1 ps
Slew and capacitance     0            0
Standard-cell area       35,119 um2   35,176 um2
======================== ============ ============

The whole sign-off run on this database is SO11. Its frozen check gives
the counts of cells and nets. In the third attempt it counted 1,145 nets
routed again against 848 whose pins the stages changed, because the
detailed router also moves the wires of neighbouring nets. The ECO's plan
first allowed 1,000 nets, which left those moves out, and was raised to
1,300 for that reason before this run.

6. Follow-up
============

SO11 failed equivalence on four registers of the register port and the RTL
check on 150 registers of the issue queue behind CG_FORCE. Some gates of
the six cones that read a rebuilt address-decode flip-flop had been reused
from release 1.0 by their values alone, and they read the old flip-flop.
A gate is now reused only when it also reads the same leaves, which
creates 8 more gates. The ECO is built again with this fix in run E4.
