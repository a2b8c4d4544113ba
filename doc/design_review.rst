.. ===========================================================================
.. design_review.rst  Findings of the plan reviews and their fixes
.. ===========================================================================

=============
Design review
=============

1. Findings
===========

Before design work the plan was reviewed independently against the
requirements, and each finding came with a failing case. Findings R1 to R11
come from that review, and cases 1 to 5 from a second review of the revised
plan. Every row is resolved in the specification, and cases 1 to 5 are fixed
in the RTL and the constraints. The last column names the bench run or check
that covers each row, and every such run and check has run. The release
run F3, one ``make signoff`` from an empty build folder, passed sign-off at
both levels together with the project's checks, so no finding is left open.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A load to p12 with only some elements enabled is written in cycle 8.
       A reader in its RR cycle 8 took the whole operand from the bus, and a
       reader in cycle 10 took the register file. The two readers saw two
       values of p12.
     - serious
     - Every write carries one mask bit per 32-bit element, and both bypass
       windows merge element by element with the register-file read.
     - bench run bypass
   * - R2
     - Strict alternation of dot products and multiplies kept the buses busy
       in only 3 of 4 bus-cycles, because each change from multiply to dot
       product leaves a cycle that one load can half fill.
     - serious
     - No full fix exists while one operation is picked per cycle and loads
       take slot 8. Full load uses runs of eight of each with loads on the
       free bus, 31 of 32 bus-cycles busy.
     - bench run full_load: 31 of 32 bus-cycles busy, equal to the
       model's schedule, and ops_per_kcycle 1,000
   * - R3
     - With the queue full, a load destination waited on dispatch while its
       data was written. Its late acceptance cleared the ready bit again and
       every consumer waited forever.
     - serious
     - Load destinations have a separate channel (disp_ld\_), which a full
       queue does not stall. Load data must follow the acceptance of its
       destination.
     - bench run queue_full, and the bench's assertion of the order
   * - R4
     - A store-data operation has no bus slot, and its ROB id never
       appeared on cmpl\_.
     - moderate
     - The st\_ transfer carries the ROB id and is the operation's
       completion.
     - bench run mixed (seeds 1 and 2), every ROB id reported once
   * - R5
     - A slice idle at reset kept its root clock gate closed, so a dot
       product left in E1 survived the reset and collided with the first
       ALU result on its bus.
     - serious
     - cg_en resets to 1 and stays on through the reset path's stages, and
       pipe gates in front of resettable registers are open during reset.
     - bench run reset_core and the RTL assertion that no two results
       drive one bus, and sign-off's gate simulation of the final
       netlists from three random starts and from all ones (run F3)
   * - R6
     - Shift mode lacked tck, scan ports had delays in shift only, and
       holding scan_en or the MBIST select at 1 left the gated registers
       untimed in the flow.
     - serious
     - Every clock and every port delay exists in every mode. The flow's SDC
       leaves scan_en, test_mode and mbist_sel free, and no sign-off mode
       holds a gate enable at 1 (see case 2).
     - early sign-off in func, shift and mbist on both levels. Whole
       sign-off run SO2 of the routed slice, whose slack passes in all
       three modes at SS, TT and FF (shift hold +6.3 ps at FF), and run
       SO4 of the top
   * - R7
     - A TAP MBIST request left up with tck stopped was taken as new after a
       later rst_n, starting MBIST under traffic. A trst_n just after a
       request let the clk side sample half-cleared data.
     - serious
     - A request still up after rst_n is acknowledged without acting on it.
       trst_n keeps an open request and its data. MBIST starts only in an
       idle cluster, and all ready outputs are low while it runs.
     - bench run reset_tap
   * - R8
     - Reset assertion synchronized through two stages left AWREADY and
       disp_ready high for two cycles after the reset input fell, and the
       transfers taken then were lost.
     - serious
     - Superseded by case 5. Ports are gated by the synchronized reset,
       and each transfer is either taken by running logic or refused. A
       transfer taken just before the logic enters reset is lost like any
       work in flight, and the sender is reset with the same domain.
     - bench runs reset_core and reset_reg, at random phases with an
       access in the first cycle after each reset
   * - R9
     - Six 28 um register-file macros need 168 um against a 105 um slice
       edge, and a second column behind the first sent about 630 nets
       across it on M6, 72% of the slice's share.
     - serious
     - The even copies stand in a column on the outer edge and the odd
       copies in a mirrored column on the spine-facing edge. The pins of
       both columns face the datapath.
     - floorplan check on the placed and routed slice, macro places and
       orientation. Route run R3 of the slice uses 0.0% of M6 over the
       even column and 22.1% over the odd column, with no overflow.
       Routing passes in run SO2
   * - R10
     - With VDD and VSS on one checkerboard, each bump fed 3,960 um2, and
       the macros alone scaled the top's drop to about 2.0%, or 4.0% with
       one feed point per bump.
     - serious
     - Each rail has a separate 50 um bump array, offset by 25 um from the
       other. Each bump feeds M9 at several points. The drop is split into
       2.0% for the top and 0.4% for the slice.
     - The drop of the slice is 0.38% on VDD and 0.27% on VSS (run SO6).
       At the top, with the bumps as sources, runs SO3 and SO4 measured
       15.0% on VDD and 9.8% on VSS on the first grid. With the M8 and M9
       mesh and the bump arrays centred on the die (section 2), run SO8
       measured 1.38% and 1.27%, and so did runs F2 and F3 on the
       release database
   * - R11
     - The top's own flip-flops (over 4,000) did not fit four chains of
       about 1,100.
     - moderate
     - The top gets as many chains as its first synthesis needs (six). Load
       masks are kept per element (15 bits an entry).
     - scan shift check through all 22 chains on the final netlists of
       both levels (make check-scan on the routed views), and the chain
       count and length in the floorplan check (six top chains of 670 to
       671)
   * - 1
     - A load's register was dispatched again while the load still waited
       in the buffer, and the late load write overwrote the new value.
     - serious
     - Each load write is reported on cmpl_ld\_ in its WB cycle, and a load
       destination may be reused only after that report (dispatch rule 1).
     - bench run mixed, load register reuse right after each cmpl_ld\_
       report
   * - 2
     - Shift-mode sign-off held scan_en at 1. OpenSTA then passed no edge
       through the clock gates, and every gated flip-flop went untimed.
     - serious
     - The shift SDC puts no case analysis on scan_en, nor on test_mode,
       which reaches the slices' root gate enable.
     - shift-mode SDC of each level (constraints/vxu_slice.shift.sdc,
       constraints/vxu_top.shift.sdc) leaves scan_en and test_mode free,
       and the early sign-off in shift passed on both levels
   * - 3
     - Masked writes to one register were dispatched without order against
       its earlier writers and readers, so elements came from the wrong
       write.
     - serious
     - Dispatch rule 1 requires earlier writers and readers to complete
       before a register becomes a destination again. A masked write then
       merges into settled contents.
     - bench run mixed, masked rewrites checked against the model
   * - 4
     - An operation accepted in the same cycle as the load destination of
       its source read the register before the load.
     - serious
     - The source lookup counts a load destination accepted in the same
       cycle as not ready, as dispatch rule 3 orders the load first.
     - bench run mixed, same-cycle load destinations and operations
   * - 5
     - An asynchronously asserted reset gated ready outputs mid-cycle while
       the logic behind them still ran, and the two sides disagreed on a
       transfer.
     - serious
     - Reset assertion and release are both synchronized through two
       stages, and the ports close at the edge at which the logic enters
       reset.
     - bench runs reset_core and reset_reg, with synchronized assertion
       and a check that no handshake completes while the logic is in
       reset

2. Top power grid
=================

The power grid of the top was redesigned after run SO4 (15.0% on VDD and
9.8% on VSS against 2.0%). Before it was built, the new grid was reviewed
independently against the requirements and the floorplan. The review ran the
pdn script on the placed top, a resistive model of M6 to M9 with the
resistances and powers of sign-off, and the PDK DRC deck on the supply
shapes. None of the findings broke the 14 mV share of the top or added a
class of DRC error. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - pdngen drops the core grid's M7 straps wherever the slices' grid
       draws its own, so each slice gets one set of 13 VDD and 13 VSS M7
       straps (143 V6 arrays of 28 cuts a rail), not the two sets the
       scripts described.
     - minor
     - The script comments now describe the grid as built. One set gives
       8 uA per V6 cut at full load, and no second set was added.
     - pdn script of the top and whole sign-off run of the top (ir)
   * - G2
     - The slices' M7 offsets count from each slice's west edge, mirrored
       or not, and the VSS pins of a slice ran up to 6.05 um past their
       last VSS strap. The model read 14.35 mV at the end of a VSS
       pin of u_slice1.
     - minor
     - The slices' set starts on VSS 2.6 um from each slice's west edge,
       so no VSS pin runs more than 2.6 um past a strap. An extra VSS
       strap 0.9 um from the edge, the first fix, took the M7 tracks that
       the ld\_ and st\_ band pins jog on at the die edges. The global
       router then reported 38 overflows, and the extra strap was dropped.
     - global route of the rebuilt top and whole sign-off run of the top
       (ir)
   * - G3
     - The estimate of the grid (run T1, case D) started the slices' M7
       set on VSS, while the built grid starts it on VDD, which moves the
       east slices' VSS drop from about 5.7 mV to about 10.2 mV in
       sign-off's terms.
     - minor
     - The run record states this. The figure that counts is the one from
       the whole sign-off run of the rebuilt top.
     - whole sign-off run of the top (ir)
   * - G4
     - Each spine register file gets one VDD M7 strap. On the first
       payload macro the core strap at 72.2 um ends 0.85 um short of the
       macro's M6 straps, so its worst M6 point read 13.37 mV, 0.6 mV
       under the share. Sign-off sees one node a macro (8.9 mV in T1).
     - minor
     - Not changed in this build. Longer macro M6 straps, or an M7 strap
       at each macro edge, would restore the margin.
     - whole sign-off run of the top (ir)
   * - G5
     - The power-grid section of the specification still described the old
       straps under the bump lines and the old bump positions.
     - minor
     - Section 18 of the specification gives the new grid and bumps.
     - specification, section 18

3. Counter snapshot
===================

The counter snapshot (interface specification, section 5.1) was reviewed
before its RTL was written, against the interface specification and the
design without it. The review worked each case
where a SNAP meets another request cycle by cycle, the write's path from
the register port into the core domain, the read path against the s_axi\_
budget, and the scan and clock gating of the new flip-flops. No fault was
found in the cycle behaviour. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - SNAP shares byte 0 of CTRL and its strobe with CG_FORCE and CNT_EN.
       A snapshot written as 0x4 to a running cluster also clears CNT_EN,
       so the counters stop and the next snapshot repeats the same values.
     - minor
     - The change request places SNAP at bit 2, so it stays there. The
       interface specification states that the same write sets CG_FORCE
       and CNT_EN and that software writes its last CTRL value with bit 2
       set (0x6 in normal operation).
     - bench run registers, SNAP written as 0x4 and as 0x6
   * - S2
     - The new flip-flops are on two clocks (reg_clk for the SNAP pulse and
       the write data bit, clk for the copies). Appended as one group at a
       chain's end, they would change clock without a lockup latch.
     - minor
     - The flow stitches the chains one clock-gate branch at a time, so
       the new flip-flops join their own clock's run, and a lockup latch
       stands where a chain passes from clk to reg_clk flip-flops.
     - scan shift check on the final netlist, and shift-mode hold in the
       sign-off of the top
   * - S3
     - The TAP IDCODE stayed 0x17C0A001 while the chains grew, so a tester
       that picks its patterns by IDCODE would load release 1.0 patterns
       into a release 1.1 part.
     - minor
     - The IDCODE version field is raised to 2 (0x27C0A001).
     - bench run reset_tap, and equivalence in the sign-off of the top
   * - S4
     - The release 1.0 bench expects SLVERR at 0x030 and 0x034 and ID
       0x7C0A0100, and the sign-off configuration allows s_axi_wdata[2] to
       be unread, so an ECO netlist that left the new write data bit open
       would pass the structure check.
     - minor
     - The bench moves the unmapped offsets, checks the snapshot registers
       as read-only and expects the new ID. The top's configuration no
       longer allows s_axi_wdata[2] to be unread.
     - bench run registers, structure check in the sign-off of the top
   * - S5
     - No outcome was written for a read of a snapshot register that meets
       a SNAP, nor for a SNAP during a core reset.
     - minor
     - Rows added to sections 8.1 and 8.4 of the interface specification.
     - bench runs registers and reset_core

Every run and check named in the last column passed in run F5: the bench
runs on the RTL and the final netlist, the scan shift through all 22
chains of the final netlist, and shift-mode hold, structure and
equivalence in the top's sign-off.
