.. ===========================================================================
.. h1_top_hold_classes.rst  Hold buffers of run R4 by class and cause
.. ===========================================================================

========================================================
H1: hold buffers of the top's clock-tree stage in run R4
========================================================

1. What was run
===============

The clock-tree stage of run R4 (flow/scripts/cts.tcl with
flow/vxu_top/backend.tcl and clock_sinks.tcl) ended its repair with::

    [INFO RSZ-0046] Found 1744 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2421 hold buffers.

The database before the tree (3_4_place) holds 18,326 standard cells and
no cell named hold*. The database after it (4_1_cts) holds 21,867. The
difference is the 2,421 hold buffers (all BUFx2_ASAP7_75t_R), 1,114
clock-tree cells and 6 buffers of the setup repair, and 13 cells were
resized.

Every hold buffer was walked forward, through any later hold buffers, to
the pins it feeds. A pin that is a gate input was followed to the endpoint
of the worst hold path through it. The buffers were then taken out of
4_1_cts again in memory and the database was timed as cts.tcl times it:
SS and FF Liberty, the flow's SDC read again after the tree, propagated
clocks and placement parasitics. The slice was timed by the SS and FF views
that the run read (insertion 236.5 ps at SS, as in its log). This
reconstruction gives the same worst hold slack as the stage's own report
before repair (-68.1 ps) and 1,252 violating endpoints against its 1,263.
A rerun of repair_timing -hold with the stage's settings on it inserted
2,413 buffers.

Each endpoint was given one class from its worst hold path, in this order:

* scan shift: SI pins, paths from scan_in ports and to scan_out ports;
* slice boundary: paths to or from a pin of u_slice0 to u_slice3;
* port paths: paths from an input port or to an output port;
* spine data: register to register on a D pin;
* other: everything else.

A buffer that feeds endpoints of two classes (170 buffers) counts half to
each. Area is the cells' area, and delay is the sum of the buffers' own
early delay from A to Y, taken from the library at each corner.

2. Result
=========

The buffers split into classes as follows. The worst slack is taken
before the repair at either corner, and the last column gives the corner
at which most endpoints of the class fail.

============================== ======= ========= ========== ========= ========= ============ ===========
Class                          Buffers Endpoints Area (um2) Delay SS  Delay FF  Worst before Corner
============================== ======= ========= ========== ========= ========= ============ ===========
Scan shift                       1,778     1,243      129.6 52,256 ps 25,409 ps     -68.2 ps FF for 1,012
Port paths                         312       296       22.7 10,996 ps  5,377 ps     -42.7 ps SS for 269
Slice boundary                       0         0        0.0      0 ps      0 ps            -
Spine data                         128       118        9.3  3,623 ps  1,774 ps     -59.7 ps FF for 112
Other (load-buffer write data)     203       202       14.8  7,041 ps  3,368 ps     -15.8 ps FF for all
Total                            2,421     1,859      176.5 73,915 ps 35,928 ps
============================== ======= ========= ========== ========= ========= ============ ===========

One buffer adds 30.5 ps at SS and 14.8 ps at FF on average, and 1,754
buffers stand alone on their endpoint's net while the rest form series of
two to five.

3. Causes
=========

3.1 Scan shift
--------------

Of the 1,778 scan buffers, 1,762 sit on 1,232 links between the top's own
flops, 11 in front of the heads of the top's chains and 5 in front of the
slices' scan_in pins. Of the 1,232 links, 1,231 join flops on two
different clock-gate branches, because scan_stitch.tcl orders flops by
clock and by 5 um strips and so passes through the 156 gated branches in
turn.

The nominal skew on those links is small (median 4.9 ps at FF and 7.1 ps at
SS). What fails them is the 5% early and late derate on the clock path
below the point where two branches part, which clock reconvergence
pessimism removal does not credit. After that removal the effective skew
is 23.9 ps at FF and 42.6 ps at SS (medians), while the data path, clock
to QN and a short wire, is only 30.3 ps at FF. Hence most links fail at
FF. A link kept within 10 ps of effective skew needs no buffer in 1,199 of
the 1,232 cases, and at 20 ps only 100 of them are clear.

3.2 Port paths
--------------

The input ports account for all of them, with 140 buffers behind ld\_,
85 behind disp\_, 84 behind s_axi\_, 2 behind scan_en and 1 behind tms. The port budget starts from the early
arrival of the reference register that at_mean_arrival picks and ends at
the late arrival of the capturing register. The reference register itself
spreads 73.0 ps between early and late at SS (436.4 to 509.4 ps) and 38.3
ps at FF, and no common path is credited across a port. The capturing
registers are not late (their arrival is 4.1 ps before the mean at SS, as a
median), but the path from the pin through its input buffer takes only
69 ps at SS, so most of them fail at SS. The input minimum delay is 0 and
the specification's limits allow no more.

3.3 Slice boundary
------------------

No buffer went to a boundary path. The slices' clk pins arrive at 249.6 ps
at SS and 141.4 ps at FF (mean of early and late), and with the views'
insertion the slices' registers are clocked 13 ps after the top's mean at
SS and 3 ps after it at FF. Without buffers the boundary's worst hold slack
is +16.6 ps at FF into the slices (u_slice3/iss_src0[4]) and +39.7 ps out of
them (u_slice1/std_data[61]), and setup keeps at least 293 ps at SS.

3.4 Spine data
--------------

These are pipelines that step from one small gated branch to the next: the
completion stages (u_cmpl.g_stage[3] to [4], [8] to [9], [5] to [6]), the
load writer's last stage into its completion gate, and the load buffer's
stage registers into its control and entry registers. The small branches
(3 to 17 registers each) arrive between 450.3 and 510.2 ps at SS, so that,
for example, g_stage[8] at 450.8 ps feeds g_stage[9] at 507.4 ps. Ten of
the endpoints cross from reg_clk to clk, whose registers arrive 66 ps
later than reg_clk's at SS (472.8 against 406.4 ps), because the 14 delay
stages at reg_clk fall short.

3.5 Load-buffer write data
--------------------------

All 202 endpoints are wdata_in pins of the four load-buffer macros, written
by the load buffer's stage registers, and all fail at FF. The macros take
a flat 50 ps hold at every corner from their typical-only view, against a
data path of 56.2 ps at FF. Their clock was set 60 ps ahead of the
registers' mean at SS, which leaves the macros 33 to 43 ps ahead of their
writers at SS (415.6 to 426.0 against 458.9 ps) but only 14 to 17 ps ahead
at FF, since the tree scales with the corner and the macro's hold does not.
These figures rest on the macros' typical-only view and are estimates.

4. Fixes
========

The fixes below are ranked by the buffers they save. The first was
measured by rerunning repair_timing -hold with the stage's settings on the
restitched database, and the others are estimated from the same database
by moving the clock arrivals and keeping 5 ps of margin at SS and FF.

=== ====================================================== ============ ================ ==============
No. Fix                                                    Where        Buffers saved    Basis
=== ====================================================== ============ ================ ==============
1   Stitch chains branch by branch, branches by position   scan_stitch  1,685            repair rerun
2   Load-buffer macros 20 ps earlier at FF (35 ps at SS)   backend.tcl  195 of 203       estimate
3   Port input registers 30 ps ahead of the mean at SS     cts.tcl      166 of 312       estimate
4   Small gated branches within 10 ps of each other at FF  cts.tcl      36 of 128        estimate
=== ====================================================== ============ ================ ==============

Fix 1 orders flops by clock, then by the clock gate that drives them, with
the branches taken in strip order of their centres and each branch in
strips as now. The gate of a flop is known at stitch time, so no clock
arrival is needed. Rerun on 4_1_cts, it left 728 hold buffers against 2,413
for the chains as built, 54 of them on SI pins. The chains keep their
lengths and their one lockup latch. The scan links grow from 8,474 um to
18,267 um, which is about 3% of the run's global route, and the worst SI
setup slack is 411.1 ps. Ordering the branches by arrival instead
saved 1,715 buffers but needed 24,692 um of links.

Fix 2 raises the load buffer's macro clock advance in backend.tcl from 60
to about 100 ps at SS. Setup into the macros has 254 ps at SS, so the
earlier clock costs little there. A 15 ps shift at FF would save 129.

Fix 3 hangs the input registers of the port paths on an earlier tree net
or lists them as registers clocked apart for pin timing. At 30 ps it
reaches the edge of the sign-off window for port registers at ASAP7. Ten
endpoints keep their buffers because their setup slack at SS would fall
under 10 ps (the worst now is u_iq.new_entry_ready_q[1] at 14.9 ps). At
20 ps the saving is 123.

Fix 4 delays the early small gated branches of u_cmpl and u_ldw toward
the others. Fully equal branch arrivals would save 94. Four more delay
stages at reg_clk would bring its registers near clk's and clear most of
the ten reg_clk to clk endpoints, at a cost to the paths from clk to
reg_clk, which were not measured.

The slices' branch needs no change. Moving the slices earlier would cost
hold margin into them (16.6 ps at FF) to save at most the five scan_in
buffers. Lowering the hold margin from 5 ps to 0 would have saved 475
buffers, but after routing the run already missed hold by 6.0 ps with the
margin in place, so it is not proposed.

Taken together, fixes 1 to 4 leave about 330 of the 2,421 buffers.

5. Not checked
==============

Only fix 1 was rerun through the repair, and none of the fixes was placed,
routed or extracted. All figures use placement parasitics and the flow's
SDC, not the sign-off modes, whose shift mode holds scan_en and test_mode by
case analysis. The run predates the load-buffer gate clones now in
clock_sinks.tcl, which split the load buffer's two gates into groups and
will move the figures of 3.2, 3.5 and fix 1. The setup cost of fix 4 and of
more delay at reg_clk was not measured.

6. Outcome
==========

Fixes 1 and 2 went into the flow (scan_stitch.tcl with scan_by_branch,
and a 100 ps advance for the load buffer's macros), together with the gate
clones. The rebuilt top's clock-tree stage (run R6) inserted 592 hold
buffers, against 2,421 in run R4 and the 728 that the scratch repair of
fix 1 alone had predicted. Fixes 3 and 4 were not made.
