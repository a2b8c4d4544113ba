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
so a 96-core part carries 192. The die is 182.088 um by 222.930 um in
ASAP7, with signal routing on M1 to M7 and the supplies on M8 and M9. It has
one supply domain (VDD and VSS) and no power switches. Ports, operations and
registers are specified in the interface specification, and the design in
the specification.

The block is not signed off, and RTL freeze is not declared. Both levels are
placed (placement run P1) and the slice is routed (route run R1), but the
top is not routed. The outline and pins below are those of placement run P1.
Timing figures rest on the register-file macros' typical-only timing views
and are estimates.

2. Clocks
=========

The cluster takes three clocks, listed below.

========= ===================== ==============================================================
Clock     Frequency             Requirement at the cluster's pins
========= ===================== ==============================================================
clk       937.5 MHz, 1.0667 ns  core clock
reg_clk   468.75 MHz, 2.1333 ns divided from clk by the core's clock logic, rising edges
                                aligned with every second rising edge of clk
tck       100 MHz at most       asynchronous to both
========= ===================== ==============================================================

clk and reg_clk are timed together as synchronous clocks with no phase
offset at the pins, so the core must deliver them with matched insertion
delay. Any skew between them at the pins must come out of the core's own
budget. The register port is timed on reg_clk at the boundary. In scan shift
every clock runs at 10 ns from the tester. The cluster's Liberty views
include its clock insertion delay, so port timing at the core level is taken
from those views. They are written from an SDC without driving cells on the
inputs, so their arcs do not carry the drivers' delay.

3. Resets
=========

Each clock has its own active-low reset: rst_n for clk, reg_rst_n for
reg_clk and trst_n for tck. rst_n and reg_rst_n may change at any time, and
each is synchronized inside the cluster for both assertion and release.
Because assertion is synchronized, the clock must run while the reset is
low. rst_n must be held low for at least four clk cycles and reg_rst_n for
at least four reg_clk cycles. trst_n acts asynchronously. It should be
asserted at power-up and released while tms is high, so that the TAP stays
in Test-Logic-Reset until it is used. trst_n does not clear the TAP's MBIST
request, which has no reset. A request left from power-up is closed by the
core side's acknowledge, which is held high while the core is in reset.

No order is required between the resets, and each may be asserted alone
under traffic. A reset discards the work in flight in its domain. The
dispatch and load-store logic must therefore be reset with rst_n, and the
AXI4-Lite master with reg_rst_n, because a transfer taken just before the
cluster's logic enters reset gets no report or response. At power-up, start
clk and reg_clk, assert all three resets, and release them in any order. The
interface specification, section 6, gives the edges at which each port
closes and opens.

4. Port timing
==============

Every port budget counts from the mean clock arrival at the cluster's port
registers. Every input is driven by a BUFx4_ASAP7_75t_R in the cluster's
constraints and every output is loaded with 5 fF, so the core's drivers and
loads must be no weaker and no heavier. Minimum delays are 0 ps, and hold is
closed inside the cluster. The budgets are given below. The share inside the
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
rst_n              clk         320 ps    715 ps           asynchronous, see section 3
reg_rst_n          reg_clk     320 ps    1,781 ps         asynchronous, see section 3
scan\_, test_mode  clk         320 ps    9,648 ps         at the 10 ns shift period, static in use
tms, tdi           tck         5.0 ns    4.97 ns          driven on the falling edge of tck
tdo                tck         2.5 ns    2.47 ns          changes on the falling edge of tck
================== =========== ========= ================ =========================================

Every valid and data output is driven from a register. A ready output
depends only on registered state and the synchronized reset, never on a
valid input. The pins of disp\_ and cmpl\_ lie on the north edge over the
spine (x from 73.3 um to 108.8 um), those of ld\_ on the west edge and of
st\_ on the east edge in the reserved M6 bands of the slices, and the
register port, TAP, scan, clocks and resets on the south edge over the
spine.

5. Dispatch rules
=================

The core's dispatch and load-store logic must keep the ordering rules of the
interface specification, section 4. In short:

* Operations arrive in program order, and a valid is held with its data
  until the transfer.
* A register becomes a destination again only after its earlier writers,
  loads and readers have been reported on ``cmpl_``, ``cmpl_ld_`` or
  ``st_``.
* Load data for a register follows the acceptance of its destination on
  ``disp_ld_``, and each destination takes exactly one ``ld_`` transfer.
* A load destination accepted in the same cycle as an operation is older
  than it.
* ``disp_srcv`` marks every source that an operation reads.
* A store-data operation is sent only when the load-store unit has room for
  its data, because ``st_`` has no ready.

Every ROB id comes back exactly once, on ``cmpl_`` or ``st_``, and
completions come out of program order. ``disp_ld_`` is never stalled by a
full queue, so a load destination cannot wait behind operations that need
it.

6. Scan
=======

The cluster has 22 scan chains, shifted at 100 MHz with scan_en high. Hold
test_mode high for the whole test session, which bypasses the reset
synchronizers and opens the slices' root clock gates. The chains map to the
ports as below.

================= ========================= ==========================
Ports             Chains                    Length (placement run P1)
================= ========================= ==========================
scan_in[4k+3:4k]  the four chains of slice  573 flip-flops
                  k (k = 0 to 3)
scan_in[21:16]    the top's six chains      670 to 671 flip-flops
================= ========================= ==========================

scan_out has the same numbering. A load takes 6.7 us at 100 MHz. One top
chain passes from clk to reg_clk flip-flops through a lockup latch, so
clk and reg_clk must both be pulsed in every shift cycle. The scan flip-flop has only an inverted
output, so a chain inverts its data once for each cell whose QN feeds the
next, and patterns must be generated from the final netlist. The TAP, the
reset synchronizers and the TAP handshake synchronizers are not scanned,
and the 30 macros are tested by MBIST.

7. MBIST and TAP
================

MBIST tests all 30 macros at speed in 723 clk cycles (bench run mbist). It
runs only on an idle cluster and leaves every register's
contents undefined, so it belongs before the core uses the unit, for
instance at boot. From the register port:

#. Stop dispatch and loads, read STATUS and wait until bits 0 to 2 are set.
#. Write 1 to MBIST_CTRL.
#. Poll MBIST_STATUS until RUNNING is 0 and DONE is 1. If both read 0, the
   start met a transfer or a busy cluster and was ignored, and can be
   written again.
#. Read MBIST_FAIL for the failing macros.

From the TAP, load instruction 0x8 (MBIST_START), shift 1 into its data
register and pass Update-DR, then keep tck running for at least eight cycles.
Load instruction 0x9 (MBIST_STATUS) and read its 62 bits until bit 60
(running) is 0. Instruction 0x1 reads the IDCODE 0x17C0A001. While MBIST
runs, disp_ready, disp_ld_ready and ld_ready are low. A reset of either
side alone never starts a run.

8. Power and IR drop
====================

The cluster's static drop, from its bumps to its cells, stays within 2.4%
of the supply at full-load power, which is 3% at 1.25 times full load. Of
this the top takes 2.0% and each slice 0.4%. Drops in the package and above
the bumps belong to the chip.

The cluster's M9 straps are fed by two bump arrays of 50 um pitch, one for
each rail, offset by 25 um in both directions. The grid is built for VDD
bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um
from the die's lower left corner, 16 and 12 bumps, so the cluster must be
placed with its origin at that offset from the chip's arrays. With those
bumps as sources, the slice's drop is 0.35% (run SO2) and the top's 15.0%
on VDD and 9.8% on VSS (runs SO3 and SO4), so the top's grid does not yet meet its
budget (signoff/pending).

Sign-off counts each macro at its Liberty power plus 2.0 mW (an estimate),
and gives the whole cluster 256.5 mW at full load at TT (run SO4). Idle power
(queue empty, no loads) must be at most 15% of full load and partial-load
power (an ALU operation every four cycles) at most 40%, for the standard
cells. On the routed netlists with their SPEF, after the top's ECO stage,
the standard cells draw 39.9 mW at full load, idle 5.2% and partial load
23.9% of it (make check-power).

9. Hand-off views
=================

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
                                                            as placed, supply pins (slice M6, top
                                                            M9 straps), every other area blocked
Liberty        LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib     write_timing_model on the routed level
                                                            with its SPEF, each corner in its own
                                                            session, no driving cell on the ports
SDC            LEVEL.sdc and LEVEL.func.sdc, .shift.sdc,    the repository's constraints; the mode
               .mbist.sdc                                   files source the flow file beside them
============== ============================================ ==========================================

The slice's LEF and Liberty views are the ones the top is built with. The
flow SDC leaves test_mode free, so each Liberty view holds arcs from
rst_n, reg_rst_n and test_mode to the valid and ready outputs through the
reset bypass; functional timing at the next level must hold test_mode at
0. The SDC files name cells inside the level and apply to its own netlist
only. The register-file macros have typical-only timing views, so the
macro paths in every Liberty view are estimates.
