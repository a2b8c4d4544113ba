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
ASAP7. Signals are routed on M1 to M7, and M8 and M9 carry only the supply
mesh. The block has one supply domain (VDD and VSS) and no power switches.
The ports, operations and registers are specified in the interface
specification, and the design in the specification.

Release 1.1.1 is signed off on the databases of release run F5, which
built both levels from the RTL. It holds the counter snapshot of the
interface specification, section 5.1. Its outline, pins and supply bumps
are those of releases 1.0 and 1.1. Flat timing across the hierarchy passes
in all modes at SS and FF on the same databases, and so do the project's
checks. Each figure in these notes names the run that gave it.

2. Placement and supply bumps
=============================

Coordinates are measured from the lower left corner of the die, in the
cluster's orientation. The LEF view blocks all layers from M1 to M8 over
the whole die. M9 is blocked everywhere except on the M9 straps of the
supply mesh, which are the VDD and VSS pins. Chip wiring therefore cannot
cross the block, and the supplies connect only through bumps onto those
straps.

Each rail has a separate bump array at 50 um pitch with 16 um pads. Both
arrays are centred on the die and are offset from each other by 25 um in
both directions. The chip's bumps must land at the positions in the table
below.

====== ========================== ====================== ======
Rail   Bump centre (um)           Indices                Bumps
====== ========================== ====================== ======
VDD    (16 + 50i, 36 + 50j)       i and j from 0 to 3    16
VSS    (41 + 50i, 11 + 50j)       i from 0 to 2,         15
                                  j from 0 to 4
====== ========================== ====================== ======

Each bump feeds the M9 straps of its rail under its pad at points 3.5 um
apart, and sign-off takes those points as the sources of its IR analysis.
The M8 and M9 mesh of both rails has straps of 2.0 um with their centres
3.0 um apart, and is described in the specification, section 18. At full
load each rail carries about 366 mA, which is on average 23 mA for each
VDD bump and 24 mA for each VSS bump.

Because the die is not a whole number of bump pitches wide or tall,
clusters that share one chip-wide pair of arrays must each be placed so
that their bumps fall at these positions in cluster coordinates.

The cluster must be placed in its own orientation (R0), neither mirrored
nor rotated. A rotation by 90 degrees turns every pin against the routing
direction of its layer (the north and south pins are on M5, whose tracks
run north and south, and the band pins are on M6, whose tracks run east and
west), and turns the M8 and M9 straps across the chip's mesh. A mirrored
cluster keeps the layer directions, but its M9 straps and bump points move
to other offsets, because the die is a whole number of neither strap
pitches nor bump pitches in either direction. The IR analysis of sign-off
covers only the bump positions in the table above, so a mirrored cluster
would need a new grid and IR analysis.

3. Pins
=======

Load data enters on the west edge and store data leaves on the east edge,
both on M6 in the bands that the slices of that column leave free. All
other pins leave the north or south edge of the spine on M5. The pin
positions are set by the floorplan script and settings of the top, and
their shapes are given in the LEF view. The sides and order of the pins
are listed below.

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
     - all disp\_ and disp_ld\_ ports first, then all cmpl\_ ports. Within
       each group the pins are sorted by bit index and then by port name,
       so that bit 0 of each port comes first
   * - South
     - M5
     - clocks, resets, TAP, scan, s_axi\_
     - 161
     - clk, reg_clk, rst_n, reg_rst_n, tck, trst_n, tms, tdi, tdo,
       scan_en, test_mode, scan_in[0] to [21], scan_out[0] to [21], then
       the s_axi\_ ports by bit index and port name

Each slice leaves twelve M6 bands of 3.2 um to the top, one every 9.6 um
from its south edge. The last band is cut to 2.1 um by the north edge of
the slice. Because the north slices start at 115.2 um, the bands of the die
lie at 9.6n to 9.6n + 3.2 um for n from 0 to 23. The band pins are placed
on every third M6 track, and only inside those 0.57 um cells of the global
router that lie wholly within a band. The edge pins are placed on every
third M5 track over the spine, between x = 73.3 um and 108.7 um, and skip
the tracks of the M5 strap pairs of the core grid. Each pin is 0.4 um long
and has a routing keep-out at its inner end.

4. Clocks
=========

4.1 Clock ports
---------------

The cluster takes the three clocks listed below.

========= ===================== ==============================================================
Clock     Frequency             Requirement at the pins
========= ===================== ==============================================================
clk       937.5 MHz, 1.0667 ns  core clock
reg_clk   468.75 MHz, 2.1333 ns divided from clk by the core's clock logic, rising edges
                                aligned with every second rising edge of clk
tck       100 MHz at most       asynchronous to both
========= ===================== ==============================================================

In scan shift all clocks run at 10 ns from the tester. There is no
at-speed scan capture.

4.2 Phase of reg_clk
--------------------

clk and reg_clk are timed together as synchronous clocks with no phase
offset at the pins. Paths between them are ordinary synchronous paths of
one clk period. Inside the cluster the reg_clk tree is balanced against clk
at the flip-flops of the register port.

The rising edges of reg_clk may be aligned with either the odd or the even
rising edges of clk. This is allowed because each signal from the register
port to the core side is a level or a pulse of one reg_clk cycle, which an
edge detector reduces to one clk cycle. The core must deliver both clocks
with matched insertion delay, and any skew between them at the pins must
come out of the core's budget.

4.3 Clock arrival and insertion delay
-------------------------------------

The port budgets of section 5 are counted from the mean clock arrival at
the port registers of the cluster. The core registers that face the
cluster should be clocked at that arrival, or the difference comes out of
the core's share. The table below gives the clk arrival at the registers of
the routed top, as flat timing measured it in run F5 with all registers of
each level counted. The slice row covers the four copies.

======================= ============================ ============================
Registers               SS min, max, mean (ps)       FF min, max, mean (ps)
======================= ============================ ============================
Top (4,059)             357.0, 522.1, 472.4          196.4, 297.3, 267.8
Each slice (2,298)      462.5 to 562.5, mean 548.1   246.2 to 313.2, mean 299.3
                        to 550.6                     to 301.3
======================= ============================ ============================

On average the slice registers are clocked 76.6 ps after those of the top
at SS, and 32.1 ps after them at FF.

Sign-off of the top in run F5 gives the mean clock arrival at the port
registers of each clock, which is listed below.

========= ========= ========= =========
Clock     SS (ps)   TT (ps)   FF (ps)
========= ========= ========= =========
clk       438.5     316.8     250.0
reg_clk   399.1     287.2     222.4
tck       145.2     104.0     81.8
========= ========= ========= =========

The timing views of the top (vxu_top_SS.lib, vxu_top_TT.lib and
vxu_top_FF.lib in build/views/vxu_top, one session for each corner) carry
the minimum and maximum clock tree paths of each clock pin as
write_timing_model gives them. In the views that ``make views`` built from
run F5, the minimum of clk reads above its maximum at every corner. The
table below gives the range of each over the rising and falling arcs.
reg_clk and tck read in order on every arc. The arrivals in the tables
above, not the clock tree paths of the views, should therefore be used for
planning.

======= ====================== ====================== ======================
Clock   SS min, max (ps)       TT min, max (ps)       FF min, max (ps)
======= ====================== ====================== ======================
clk     308.9 to 324.7, 228.4  229.4 to 231.0, 164.6  180.1 to 183.6, 127.3
        to 233.9               to 168.6               to 134.0
======= ====================== ====================== ======================

5. Port timing
==============

In the constraints of the cluster, each input is driven by a
BUFx4_ASAP7_75t_R and each output is loaded with 5 fF. The drivers of the
core must be no weaker, and its loads no heavier. Minimum delays are 0 ps,
and hold is closed inside the cluster. The share inside the cluster is the
period less the external delay and 32 ps of setup uncertainty. The budgets
of the ports are given below.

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
falling edge of tck, and its release is timed to one tck period. All valid
and data outputs are driven from registers. A ready output depends only on
registered state and the synchronized reset, and not on any valid input.

6. Resets
=========

Each clock has a separate active-low reset, which can be asserted alone
under traffic. The resets are listed below.

========= ======= ===============================================================
Reset     Clock   Action at the cluster
========= ======= ===============================================================
rst_n     clk     two-stage synchronizer on clk for assertion and release, then
                  the synchronous reset of the core domain
reg_rst_n reg_clk the same on reg_clk, for the register port
trst_n    tck     asynchronous reset of the TAP alone
========= ======= ===============================================================

Because assertion is synchronized, the clock must run while its reset is
low. rst_n and reg_rst_n must be held low for at least four cycles of their
running clocks. Two cycles are taken by the synchronizer, one by the top to
open the clock gates of the slices, and one by the slices to reset through
those gates.

Each port closes at the clock edge at which the logic behind it enters
reset, and opens at the edge at which that logic leaves reset. A transfer
is therefore either taken by running logic or refused. A transfer taken
just before the closing edge is lost like any work in flight, without a
report or response. The dispatch and load-store logic of the core must
therefore be reset with rst_n, and the AXI4-Lite master with reg_rst_n.
The edges at which each port closes and opens are given in the interface
specification, section 6, and the outcome of a reset during a transfer in
section 8.4.

At power-up, start clk and reg_clk, assert all three resets, and release
them in any order. trst_n should be asserted at power-up and released while
tms is high, so that the TAP stays in Test-Logic-Reset until it is used. In
the first cycle after each reset, the ports accept a transfer.

A reset of one domain leaves the others running. A core reset keeps CTRL,
and it holds a register-port access to a core-domain register until the
reset ends. A register-port reset leaves the core and an MBIST run
unaffected. A test reset changes nothing outside the TAP, and it does not
clear the MBIST request of the TAP, which has no reset. A request left from
power-up is closed by the acknowledge of the core side, which is held high
while the core is in reset. Neither reset alone can therefore start MBIST.

7. Dispatch and load-store side
===============================

The dispatch and load-store logic of the core must keep the ordering rules
given in the interface specification, section 4. Two properties of the
ports also affect the core side. disp_ld\_ has a separate ready that a
full queue does not lower, so a load destination does not wait behind
operations that need its data. st\_ has no ready, and a store-data
operation is therefore dispatched only when the load-store unit has room
for its data. Each ROB id is reported exactly once, on cmpl\_ or st\_,
unless a core reset removes its operation first. Operations complete out
of program order.

8. Test access
==============

8.1 Scan
--------

The cluster has 22 scan chains, shifted at 100 MHz with scan_en high.
test_mode must be high for the whole test session. It bypasses the reset
synchronizers, so that rst_n and reg_rst_n act at the next edge, and it
opens the root clock gates of the slices. The chains are mapped to the
ports as shown below.

================= ========================= =================================
Ports             Chains                    Length (run F5,
                                            ``make check-scan``)
================= ========================= =================================
scan_in[4k+3:4k]  the four chains of slice  573 flip-flops
                  k (k = 0 to 3)
scan_in[21:16]    the six chains of the top 687 to 688 flip-flops
================= ========================= =================================

scan_out is numbered in the same way. Loading the longest chain takes
6.9 us at 100 MHz. The top chain from scan_in[21] passes from clk to
reg_clk flip-flops through a lockup latch, so clk and reg_clk must both be
pulsed in each shift cycle.

The scan flip-flop has only an inverted output. A chain therefore inverts
its data at each cell whose QN feeds the next, and patterns must be
generated from the final netlist. The chains of the top are stitched one
clock-gate branch at a time. The TAP, the reset synchronizers and the TAP
handshake synchronizers are not scanned, and the 30 macros are tested by
MBIST. In the RTL scan_out is tied to 0.

8.2 MBIST from the register port
--------------------------------

MBIST tests all 30 macros at speed in 723 clk cycles (bench run mbist). It
runs only on an idle cluster and leaves the contents of all registers
undefined. It should therefore run before the core uses the unit, for
instance at boot. A run from the register port takes these steps:

#. Stop dispatch and loads, read STATUS and wait until bits 0 to 2 are set.
#. Write 1 to MBIST_CTRL.
#. Read MBIST_STATUS directly after the write response. If RUNNING is 1,
   the run has started. If RUNNING is 0, the start met a transfer or a busy
   cluster and was ignored, and MBIST_CTRL can be written again.
#. Poll MBIST_STATUS until RUNNING is 0, then read DONE and FAIL, and
   MBIST_FAIL for the failing macros.

The results of a run are kept until the next run or a core reset. DONE
alone therefore does not distinguish a new run from an earlier one.
disp_ready, disp_ld_ready and ld_ready are low while MBIST runs.

8.3 MBIST and IDCODE from the TAP
---------------------------------

To start MBIST from the TAP, load instruction 0x8 (MBIST_START), shift 1
into its data register and pass Update-DR. Then keep tck running for at
least eight cycles, for instance in Run-Test/Idle. To read the result, load
instruction 0x9 (MBIST_STATUS), wait at least eight tck cycles after its
Update-IR, and read its 62 bits until bit 60 (running) is 0. An earlier
capture can return the status from before the start. Instruction 0x1 reads
the IDCODE (0x27C0A001).

A start from the TAP follows the same rules as one from the register port.
The instruction codes and data registers of the TAP are given in the
interface specification, section 7.

9. Power and IR drop
====================

The static drop limit is 3% per rail at 1.25 times full-load power, which
is 2.4% at full-load power. This drop, from the bumps to the cells, is
shared between the levels. The top takes 2.0% (14.0 mV at 0.70 V, the
typical corner) and each slice 0.4% (2.8 mV). Drops in the package and
above the bumps belong to the chip. Idle standard-cell power (queue empty,
no loads) must be at most 15% of full load, and partial-load standard-cell
power (one ALU operation every four cycles) at most 40%.

Sign-off counts each macro at its Liberty power plus 2.0 mW. All IR
figures, and all power figures below that include the macros, are
therefore estimates. The figures of release 1.1.1 are listed below with
their sources.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Figure
     - Value
     - Source
   * - Cluster power at full load, TT
     - 256.5 mW
     - run F5
   * - Slice power at full load, TT
     - 50.86 mW
     - run F5
   * - Standard cells of the cluster at full load, TT
     - 39.9 mW
     - ``make reports`` on F5
   * - Idle and partial-load standard-cell power
     - 4.9% and 23.6% of full load
     - ``make reports`` on F5
   * - Slice IR drop, VDD and VSS
     - 0.38% and 0.27%, limit 0.4%
     - run F5
   * - Top IR drop, VDD and VSS
     - 1.56% (10.9 mV at a load-buffer flip-flop) and 1.27% (8.9 mV at
       u_slice1), limit 2.0%
     - run F5
   * - Worst drop at a slice cell, top and slice summed, VDD and VSS
     - 1.76% (u_slice3) and 1.54% (u_slice1), limit 2.4%
     - ``make reports`` on F5

The sign-off run measures one node for each slice and each macro, not the
ends of the slice supply pins. The drop at those pin ends has not been
modelled on the built grid (design review, section 2, row G2).

10. Hand-off views
==================

The views are built by make from a clean checkout, and none is committed.
``make views`` collects them for each level in build/views/LEVEL, where
LEVEL is vxu_slice or vxu_top. The views are listed below.

============== ============================================ ==========================================
View           Files in build/views/LEVEL                   Source
============== ============================================ ==========================================
GDS            final.gds                                    the final stage of each level
Netlist        final.v                                      same, with scan chains and hold buffers
SPEF           final.spef                                   same, one extraction with the RC rules of
                                                            the platform
LEF            LEVEL.lef                                    abstract of the routed level, with signal
                                                            pins as placed, supply pins (slice M6
                                                            straps, top M9 straps of the mesh) and
                                                            all other areas blocked
Liberty        LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib     write_timing_model on the routed level
                                                            with its SPEF, each corner in a separate
                                                            session, no driving cell on the ports,
                                                            and setup and hold checks timed again
                                                            with the derates of the level (section
                                                            10.1)
SDC            LEVEL.sdc and LEVEL.func.sdc, .shift.sdc,    the constraints of the repository. The
               .mbist.sdc                                   mode files source the flow file beside
                                                            them
============== ============================================ ==========================================

The top is built with the LEF and Liberty views of the slice.

10.1 Derated checks
-------------------

write_timing_model times the input checks of a level without the 5% early
and late derates of its SDC. The next level derates only its own cells and
the clock-to-output arcs of the views. A hold check inside a view therefore
came out short by 5% of the clock insertion and data delay of the level. On
scan_in[3] of the slice at SS it was 18 ps short, which let the top meet
hold by 21 ps on a path that flat timing missed by 1.6 ps.

Each setup and hold check is therefore timed again with the derates and
without, and the difference of the two worst slacks is added to the value
of the model. At SS this raised the hold checks of the slice by a median of
19.7 ps and its setup checks by 19.4 ps.

A pin checked against two clocks keeps the values of the model, because
OpenSTA cannot replace its SDC delay, which has a reference pin. These pins
are rst_n, scan_en and test_mode of the top. Their checks are bounded by
maximum delays that ignore clock latency.

10.2 Test controls in the views
-------------------------------

The flow SDC leaves test_mode free. Each Liberty view therefore holds arcs
from rst_n, reg_rst_n and test_mode to the valid and ready outputs through
the reset bypass, and functional timing at the next level must hold
test_mode at 0. The SDC files name cells inside the level and apply only to
its netlist. The mbist mode files find the port-select pins of the memory
wrappers by query and hold them at 1, so no clock-gate enable is constant
and every register behind the engines' gates is timed with the kit's
Liberty as well. Flat timing sets the same values in each slice copy with
the same query. The register-file macros have typical-only timing views,
so the macro paths in all Liberty views are estimates.

11. Known limits and open items
===============================

One item is open in signoff/pending. A draw of mutants with seed 3 leaves
the top's bench at 83.3% of all mutants, under the bar of 85%, and its
survivors were judged to have no effect at the ports by reasoning alone.
Sign-off's own draw passes, at 93.3% of all mutants and 90% of the control
mutants (run F5).

In run F5 the top keeps little setup margin at SS (+4.8 ps) and little
hold margin at FF (+1.6 ps). Flat timing gives the same figures, with a
hold margin of +3.8 ps at SS. The integrator's budget must not take from
these margins.

Every timing figure that involves the register-file macros is an estimate,
because the macros have typical-only timing views. Power and IR drop count
each macro at its Liberty power plus 2.0 mW and are estimates as well. In
each run the DRC deck draws 88 of the 437 windows of the top and 36 of the
88 windows of the slice (run F5), and the windows not drawn are not
checked. Scan capture runs at the shift period, and the macros are tested
at speed by MBIST alone.

The ID register reads 0x7C0A0101 and the TAP IDCODE 0x27C0A001, as in
release 1.1, but the scan chains differ from those of release 1.1. Test
patterns must therefore be chosen by release, not by IDCODE.
