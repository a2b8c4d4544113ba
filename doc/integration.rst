.. ===========================================================================
.. integration.rst  Notes for placing the cluster in a core
.. ===========================================================================

=========================
chongzuo-vxu integration
=========================

1. The block
============

chongzuo-vxu is delivered as one hard block, vxu_top, which contains four
placed copies of the hard slice vxu_slice. Each core carries two clusters,
so a 96-core part carries 192. The die is 182.034 um by 222.930 um in
ASAP7. Signals are routed on M1 to M7, and M8 and M9 carry the supply mesh
alone. The block has one supply domain (VDD and VSS) and no power switches.
Ports, operations and registers are specified in the interface
specification, and the design in the specification.

Both levels are signed off on the databases of the release run: the
slice in run F1 and the top in run F2. Flat timing across the hierarchy
passes in every mode at SS and FF on the same databases, and so do the
project's own checks.
Every figure below names the run that gave it, and section 11 lists what
is open. Figures that rest on the register-file macros' typical-only views
are estimates.

2. Placement and supply bumps
=============================

Every coordinate below is measured from the lower left corner of the die,
in the cluster's own orientation. The LEF view blocks every
layer from M1 to M8 over the whole die and M9 everywhere except on the M9
straps of the supply mesh, which are its VDD and VSS pins. No chip wiring
can therefore cross the block, and the supplies connect only through bumps
onto those straps.

Each rail has its own bump array at 50 um pitch with 16 um pads. Both arrays
are centred on the die and are offset from each other by 25 um in both
directions. The chip's bumps must land at the positions below.

====== ========================== ====================== ======
Rail   Bump centre (um)           Indices                Bumps
====== ========================== ====================== ======
VDD    (16 + 50i, 36 + 50j)       i and j from 0 to 3    16
VSS    (41 + 50i, 11 + 50j)       i from 0 to 2,         15
                                  j from 0 to 4
====== ========================== ====================== ======

Each bump feeds the M9 straps of its rail under its pad at points 3.5 um
apart, and sign-off takes those points as the sources of its IR analysis.
The M8 and M9 mesh of both rails, straps of 2.0 um with their centres
3.0 um apart, is described in section 18 of the specification. At full load
each rail carries about 366 mA, 23 mA a VDD bump and 24 mA a VSS bump on
average. The die is not a whole number of bump pitches wide or tall, so
clusters that share one chip-wide pair of arrays must be placed so that each
sees its bumps at exactly these positions in its own coordinates.

3. Pins
=======

Load data enters on the west edge and store data leaves on the east edge,
each on M6 in the bands that the slices of that column leave free. Every
other pin leaves the spine's north or south edge on M5. The pins follow from
the top's floorplan script and settings, and the LEF view gives their
shapes. Their sides and order are given below.

.. list-table::
   :header-rows: 1
   :widths: 9 7 22 7 55

   * - Edge
     - Layer
     - Ports
     - Pins
     - Order, south to north or west to east
   * - West
     - M6
     - ld\_
     - 273
     - ld_data bits of slices 0 and 2 interleaved (ld_data[0],
       ld_data[128], ld_data[1], ld_data[129] and so on to ld_data[191]),
       then ld_valid, ld_ready, ld_dst[0] to [6] and ld_emask[0] to [7],
       then ld_data bits of slices 1 and 3 interleaved (ld_data[64],
       ld_data[192] and so on to ld_data[255])
   * - East
     - M6
     - st\_
     - 271
     - st_data in the same order as ld_data, with st_valid, st_stid[0] to
       [5] and st_rob[0] to [7] between the two rows
   * - North
     - M5
     - disp\_, disp_ld\_, cmpl\_
     - 99
     - every disp\_ and disp_ld\_ port first, then every cmpl\_ port. Within
       each group the pins go by bit index and, at one index, by port name,
       so bit 0 of every port comes first
   * - South
     - M5
     - clocks, resets, TAP, scan, s_axi\_
     - 161
     - clk, reg_clk, rst_n, reg_rst_n, tck, trst_n, tms, tdi, tdo,
       scan_en, test_mode, scan_in[0] to [21], scan_out[0] to [21], then
       the s_axi\_ ports by bit index and port name

Each slice leaves twelve M6 bands of 3.2 um to the top, one every 9.6 um
from its south edge, the last cut to 2.1 um by its north edge. The north
slices start at 115.2 um, so the bands of the die lie at 9.6n to 9.6n +
3.2 um for n from 0 to 23. The band pins stand on every third M6 track, and
only inside the global router's 0.57 um cells that lie wholly within a
band. The edge pins stand on every third M5 track over the spine, between
x = 73.3 um and 108.7 um, and leave out the tracks of the core grid's M5
strap pairs. Every pin is 0.4 um long and carries a routing keep-out at
its inner end.

4. Clocks
=========

4.1 Clock ports
---------------

The cluster takes the three clocks listed below.

========= ===================== ==============================================================
Clock     Frequency             Requirement at the cluster's pins
========= ===================== ==============================================================
clk       937.5 MHz, 1.0667 ns  core clock
reg_clk   468.75 MHz, 2.1333 ns divided from clk by the core's clock logic, rising edges
                                aligned with every second rising edge of clk
tck       100 MHz at most       asynchronous to both
========= ===================== ==============================================================

In scan shift every clock runs at 10 ns from the tester. There is no
at-speed scan capture.

4.2 Phase of reg_clk
--------------------

clk and reg_clk are timed together as synchronous clocks with no phase
offset at the pins. Every path between them is an ordinary synchronous path
of one clk period, and inside the cluster the reg_clk tree is balanced
against clk at the register port's flip-flops. Either parity of the clk
edges may carry the reg_clk edges, because every signal from the register
port to the core side is a level or a pulse of one reg_clk cycle that an
edge detector reduces to one clk cycle. The core must deliver both clocks
with matched insertion delay, and any skew between them at the pins must
come out of the core's own budget.

4.3 Clock arrival and insertion delay
-------------------------------------

The port budgets of section 5 count from the mean clock arrival at the
cluster's port registers, so the core's registers that face the cluster
are to be clocked at that arrival, or the difference comes out of the
core's share. The clk arrival at the registers of the routed top (run F2)
is given below, as flat timing measured it on the outputs of runs F1 and
F2, with every register of each level counted.

======================= ============================ ============================
Registers               SS: min, max, mean (ps)      FF: min, max, mean (ps)
======================= ============================ ============================
Top (3,962)             326.9, 479.6, 441.7          181.1, 271.3, 250.2
Each slice (2,298)      384.7 to 488.5, mean 473.3   224.5 to 295.3, mean 280.5
======================= ============================ ============================

The slices' registers are clocked 31.6 ps after the top's on average at SS
(30.2 ps at FF). The top's timing views (vxu_top_SS.lib, vxu_top_TT.lib
and vxu_top_FF.lib in build/views/vxu_top, one session a corner) carry
each clock pin's minimum and maximum clock tree paths as
write_timing_model gives them. For the top of run R6 the minimum at SS
read above the maximum, so the figures above, not those of the views, are
the arrivals to plan with.

5. Port timing
==============

Every input is driven by a BUFx4_ASAP7_75t_R in the cluster's constraints
and every output is loaded with 5 fF, so the core's drivers and loads must
be no weaker and no heavier. Minimum delays are 0 ps, and hold is closed
inside the cluster. The budgets are given below. The share inside the
cluster is the period less the external delay and 32 ps of setup
uncertainty.

================== =========== ========= ================ =========================================
Ports              Clock       External  Inside cluster   Notes
================== =========== ========= ================ =========================================
disp\_ inputs      clk         430 ps    605 ps           operations and load destinations
disp_ready,        clk         430 ps    605 ps           from registered state and the reset
disp_ld_ready
ld\_ inputs,       clk         580 ps    455 ps           256-bit load data on the west edge
ld_ready
st\_               clk         530 ps    505 ps           registered, east edge
cmpl\_             clk         480 ps    555 ps           registered
s_axi\_            reg_clk     1,070 ps  1,031 ps         inputs and outputs
rst_n              clk         320 ps    715 ps           asynchronous, see section 6
reg_rst_n          reg_clk     320 ps    1,781 ps         asynchronous, see section 6
scan\_, test_mode  clk         320 ps    9,648 ps         at the 10 ns shift period, static in use
tms, tdi           tck         5.0 ns    4.97 ns          driven on the falling edge of tck
tdo                tck         2.5 ns    2.47 ns          changes on the falling edge of tck
================== =========== ========= ================ =========================================

trst_n is asynchronous. The tester drives it like tms and tdi, on the
falling edge of tck, and its release is timed to one tck period. Every
valid and data output is driven from a register. A ready output depends
only on registered state and the synchronized reset, never on a valid
input.

6. Resets
=========

Each clock has its own active-low reset, and each reset can be asserted
alone under traffic. They are listed below.

========= ======= ===============================================================
Reset     Clock   Action at the cluster
========= ======= ===============================================================
rst_n     clk     two-stage synchronizer on clk for assertion and release, then
                  the synchronous reset of the core domain
reg_rst_n reg_clk the same on reg_clk, for the register port
trst_n    tck     asynchronous reset of the TAP alone
========= ======= ===============================================================

Because assertion is synchronized, the clock must run while its reset is
low, and rst_n and reg_rst_n must be held low for at least four cycles of
their running clocks. The four cycles are two for the synchronizer, one for
the top to open the slices' clock gates and one for the slices to reset
through them. Each port closes at the clock edge at which the logic behind
it enters reset and opens at the edge at which it leaves, so a transfer is
either taken by running logic or refused. A transfer taken just before that edge is lost
like any work in flight, without a report or response. The core's dispatch
and load-store logic must therefore be reset with rst_n, and the AXI4-Lite
master with reg_rst_n. The interface specification, section 6, gives the
edges at which each port closes and opens, and section 8.4 the outcome of a
reset during a transfer.

A reset of one domain leaves the others running. A core reset keeps CTRL
and holds a register-port access to a core-domain register until it ends.
A register-port reset leaves the core and an MBIST run unaffected, and a
test reset changes nothing outside the TAP. trst_n should be asserted at
power-up and released while tms is high, so that the TAP stays in
Test-Logic-Reset until it is used. It does not clear the TAP's MBIST
request, which has no reset. A request left from power-up is closed by the
core side's acknowledge, which is held high while the core is in reset, so
neither reset alone starts MBIST.

At power-up, start clk and reg_clk, assert all three resets, and release
them in any order. In the first cycle after each reset the ports accept a
transfer.

7. Dispatch and load-store side
===============================

The core's dispatch and load-store logic must keep the ordering rules of
the interface specification, section 4. Two properties of the ports shape
the core's side as well. ``disp_ld_`` has its own ready, which a full queue
never lowers, so a load destination never waits behind operations that need
its data. ``st_`` has no ready, so a store-data operation is dispatched only
when the load-store unit has room for its data. Every ROB id comes back
exactly once, on ``cmpl_`` or ``st_``, unless a core reset removes its
operation first, and completions come out of program order.

8. Test access
==============

8.1 Scan
--------

The cluster has 22 scan chains, shifted at 100 MHz with scan_en high.
test_mode must be high for the whole test session, which bypasses the reset
synchronizers, so that rst_n and reg_rst_n act at the next edge, and opens
the slices' root clock gates. The chains map to the ports as below.

================= ========================= =================================
Ports             Chains                    Length (routed netlists,
                                            ``make check-scan``)
================= ========================= =================================
scan_in[4k+3:4k]  the four chains of slice  573 flip-flops
                  k (k = 0 to 3)
scan_in[21:16]    the top's six chains      670 to 671 flip-flops
================= ========================= =================================

scan_out has the same numbering. A load of the longest chain takes 6.7 us
at 100 MHz. One top chain passes from clk to reg_clk flip-flops through a
lockup latch, so clk and reg_clk must both be pulsed in every shift cycle.
The scan flip-flop has only an inverted output, so a chain inverts its data
at each cell whose QN feeds the next, and patterns must be generated from
the final netlist. The top's chains are now stitched one clock-gate branch
at a time, so the rebuilt top's order and lengths come from its own netlist.
The TAP, the reset synchronizers and the TAP handshake synchronizers are not
scanned, and the 30 macros are tested by MBIST. In the RTL scan_out is tied
to 0.

8.2 MBIST from the register port
--------------------------------

MBIST tests all 30 macros at speed in 723 clk cycles (bench run mbist). It
runs only on an idle cluster and leaves every register's contents
undefined, so it belongs before the core uses the unit, for instance at
boot. A run from the register port takes these steps:

#. Stop dispatch and loads, read STATUS and wait until bits 0 to 2 are set.
#. Write 1 to MBIST_CTRL.
#. Read MBIST_STATUS at once after the write response. RUNNING at 1 shows
   that the run started. RUNNING at 0 shows that the start met a transfer
   or a busy cluster and was ignored, and MBIST_CTRL can be written again.
#. Poll MBIST_STATUS until RUNNING is 0, then read DONE and FAIL, and
   MBIST_FAIL for the failing macros.

The results of a run stay until the next run or a core reset, so DONE alone
does not tell a new run from an earlier one. While MBIST runs, disp_ready,
disp_ld_ready and ld_ready are low.

8.3 MBIST and IDCODE from the TAP
---------------------------------

From the TAP, load instruction 0x8 (MBIST_START), shift 1 into its data
register and pass Update-DR, then keep tck running for at least eight
cycles, for instance in Run-Test/Idle. Load instruction 0x9 (MBIST_STATUS),
wait at least eight tck cycles after its Update-IR, and read its 62 bits
until bit 60 (running) is 0. An earlier capture can return the status from
before the start. Instruction 0x1 reads the IDCODE 0x17C0A001. A start from
the TAP and one from the register port follow the same rules, and the TAP's
codes and data registers are given in the interface specification,
section 7.

9. Power and IR drop
====================

The static drop limit is 3% per rail at 1.25 times full-load power, which
is 2.4% at full-load power. Of this the top takes 2.0% (14.0 mV at the
typical corner's 0.70 V) and each slice 0.4% (2.8 mV), from the bumps to
the cells. Drops in the package and above the bumps belong to the chip.
Idle standard-cell power (queue empty, no loads) must be at most 15% of
full load, and partial-load standard-cell power (one ALU operation every
four cycles) at most 40%.

Sign-off counts each macro at its Liberty power plus 2.0 mW, so every
figure below that includes the macros, and every IR figure, is an estimate.
The figures so far, with the runs that gave them, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Figure
     - Value
     - Source
   * - Cluster power at full load, TT
     - 256.4 mW
     - run F2
   * - Slice power at full load, TT
     - 50.86 mW
     - run SO6
   * - Standard cells of the cluster at full load
     - 39.8 mW
     - ``make check-power`` on the final netlists of runs F1 and F2 with
       their SPEF
   * - Idle and partial-load standard-cell power
     - 4.8% and 23.5% of full load
     - same
   * - Slice IR drop, VDD and VSS
     - 0.38% and 0.27%, limit 0.4%
     - run SO6, whose database run F1 rebuilt exactly
   * - Top IR drop on the grid of run R4
     - 15.0% and 9.8%, limit 2.0%
     - run SO4, fails
   * - Top IR drop on the new grid, sign-off's powers
     - 1.29% and 1.13%
     - run T1, case D, a scratch estimate on the routed top of run E2
   * - Same, each register file at exactly 2.0 mW
     - 0.89% and 0.81%
     - run T1, case E
   * - Top IR drop, VDD and VSS
     - 1.38% (9.7 mV at u_slice3) and 1.27% (8.9 mV at u_slice1), limit 2.0%
     - run F2

The built grid differs from case D of run T1 in where the slices' M7 straps
start (design review rows G2 and G3). The sign-off run measures one node
for each slice and macro; the review's model of the slices' pins put the
worst pin end at about 12 mV, inside the top's 14.0 mV share.

10. Hand-off views
==================

The views are built by make from a clean checkout, and none is committed.
``make views`` collects them for each level in build/views/LEVEL, with
LEVEL standing for vxu_slice or vxu_top, as listed below.

============== ============================================ ==========================================
View           Files in build/views/LEVEL                   Source
============== ============================================ ==========================================
GDS            final.gds                                    the final stage of each level
Netlist        final.v                                      same, with scan chains and hold buffers
SPEF           final.spef                                   same, one extraction with the platform's
                                                            RC rules
LEF            LEVEL.lef                                    the routed level's abstract: signal pins
                                                            as placed, supply pins (slice M6 straps,
                                                            top M9 straps of the mesh), every other
                                                            area blocked
Liberty        LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib     write_timing_model on the routed level
                                                            with its SPEF, each corner in its own
                                                            session, no driving cell on the ports,
                                                            setup and hold checks timed again with
                                                            the level's derates (section 10.1)
SDC            LEVEL.sdc and LEVEL.func.sdc, .shift.sdc,    the repository's constraints. The mode
               .mbist.sdc                                   files source the flow file beside them
============== ============================================ ==========================================

The slice's LEF and Liberty views are the ones the top is built with.

10.1 Derated checks
-------------------

write_timing_model times a level's input checks without the 5% early and
late derates of its SDC, and the next level derates only its own cells and
the views' clock-to-output arcs. A hold check inside a view therefore came
out short by 5% of the level's clock insertion and data delay. On the
slice's scan_in[3] at SS it was 18 ps short, which let the top meet hold
by 21 ps on a path that flat timing missed by 1.6 ps. Each setup and hold check is
timed again with the derates and without, and the difference of the two
worst slacks is added to the model's value. At SS this raised the slice's
hold checks by a median of 19.7 ps and its setup checks by 19.4 ps. A pin
checked against two clocks keeps the model's values, since OpenSTA cannot
replace its SDC delay, which has a reference pin; these are the top's
rst_n, scan_en and test_mode, whose checks are bounded by maximum delays
that ignore clock latency.

10.2 Test controls in the views
-------------------------------

The flow SDC leaves test_mode free, so each Liberty view holds arcs from rst_n,
reg_rst_n and test_mode to the valid and ready outputs through the reset
bypass, and functional timing at the next level must hold test_mode at 0.
The SDC files name cells inside the level and apply to its own netlist
only. The register-file macros have typical-only timing views, so the macro
paths in every Liberty view are estimates.

11. Known limits and open items
===============================

No item is open: signoff/pending is empty, both levels pass the sign-off
command, and flat timing and the project's own checks pass on the
databases of runs F1 and F2. One ``make signoff`` from an empty build
folder at one commit has not yet passed end to end (runs F1 and F2 give
the reason).

The top keeps little setup margin at SS (+5.6 ps in run F2) and little
hold margin (+3.1 ps at FF, +4.0 ps in flat timing at SS), which an
integrator's own budget must not take from.

Beyond this, the register-file macros have typical-only timing
views, so every timing figure that involves them is an estimate, and power
and IR drop count each macro at its Liberty power plus 2.0 mW. The DRC deck
has run on part of the die's windows only, as the table gives. Scan capture
runs at the shift period, and the macros are tested at speed by MBIST alone.
