.. ===========================================================================
.. specification.rst  Plan and specification of the cluster
.. ===========================================================================

==========================
chongzuo-vxu specification
==========================

1. Design
=========

chongzuo-vxu is the 256-bit integer SIMD execution cluster of a CPU vector
unit, built in ASAP7 for 937.5 MHz at the slow corner (SS, 0.63 V, 100 C).
Decoded operations enter a 24-entry issue queue at the top. The queue picks
one ready operation per cycle, oldest first, and broadcasts it to four
identical slices. Each slice holds two 32-bit lanes and a 64-bit share of
the 128 physical registers. Each lane has a 3-cycle ALU, a 4-cycle
multiplier and a 5-cycle INT8 dot-product pipe. Results return on two buses
per lane, one for each half of the register file. A shift-register occupancy
mask for each bus keeps two results off one bus. Load data waits in a
64-entry load buffer and is written through free bus slots. Store data is
read out through the top. The slice is hardened once and placed four times
around a central spine. The spine contains the top-level logic and macros,
an AXI4-Lite register port at half the core clock, MBIST control and an IEEE
1149.1 test access port. The cluster has about 95,000 cell instances after
synthesis, 30 of them register-file macros. The ports, operations, ordering
rules and registers are given in the interface specification.

RTL freeze was declared at commit 18d318d, and each later RTL change gives
its reason in its commit. Release 1.1.1 is signed off at both levels in
release run F5 (``make signoff``), which built the slice and the top from
the RTL to GDS. The one item still listed in signoff/pending is described
in the integration notes, section 11. A figure without a named run is a
planned value. Figures that rest on the typical-only timing views of the
register-file macros are marked as estimates.

2. Units
========

The design has two levels. Their level and instance names, listed below, are
used by the sign-off configurations, the limits and the SDC files.

========== ========== ==================== ==================== ==========================================
Level      Module     Instances            Macros               Signal layers
========== ========== ==================== ==================== ==========================================
vxu_slice  vxu_slice  u_slice0 to u_slice3 6 fakeregfile_64x64  M1 to M6, a third of M6 left to the top
vxu_top    vxu_top    1                    2 fakeregfile_32x46, M1 to M7, supplies on M8 and M9
                                           4 fakeregfile_64x64
========== ========== ==================== ==================== ==========================================

Both levels are synthesized through ORFS at the slow corner. The slice maps
to LVT and RVT cells only, because a slice synthesis with SLVT allowed
reached 34.6% SLVT cells, over the 32% limit. The top maps to LVT, RVT and
SLVT. The synthesis results of run F5 are given below. The figures of the
top count the top-level cells only, without the slices.

========== ======== ======== =============== =========== =========== ======
Level      Cells    Plan     Standard cells  Flip-flops  Clock gates SLVT
========== ======== ======== =============== =========== =========== ======
vxu_slice  19,339   21,000   19,333          2,292       21          0%
vxu_top    17,811   15,000   17,801          4,267       159         17.5%
========== ======== ======== =============== =========== =========== ======

Timing repair adds a few SLVT cells to the slice. On the routed netlists of
run F5, 0.3% of the cells of the slice (60 of 20,523) and 11.9% of those
of the top (2,461 of 20,687) are SLVT. The first
slice synthesis, of earlier RTL with all three threshold voltages, gave
21,697 instances and 22.1% SLVT.

The units of each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Level
     - Contents
   * - Issue queue and picker (vxu_iq)
     - top
     - 24 entries with age order, the 128-bit scoreboard, two 11-bit
       occupancy masks, wakeup tag pipelines and the load-writer claim
   * - Payload memory
     - top
     - two fakeregfile_32x46, 92 bits of payload for each queue entry
   * - Load buffer
     - top
     - four fakeregfile_64x64 for data, destination and element mask of
       each entry in flip-flops, and the load writer
   * - Broadcast, store and completion path
     - top
     - one issue register set (iss\_) and one load-write register set
       (ldw\_) for each slice, the 256-bit store register, the completion
       pipeline of ROB ids and the root clock-gate enables (cg_en)
   * - Register port (vxu_regs)
     - top, reg_clk
     - AXI4-Lite slave, control bits, idle counters and their snapshot,
       MBIST start and status
   * - MBIST control (vxu_mbist_ctrl) and engine (vxu_mbist_engine)
     - top and slice
     - start conditions, the TAP handshake and one engine for the macros
       of each level
   * - Test access port (vxu_tap)
     - top, tck
     - IEEE 1149.1 controller, IDCODE, MBIST start and status registers
   * - Reset synchronizers (vxu_rst_sync)
     - top
     - one for rst_n on clk and one for reg_rst_n on reg_clk
   * - Register file
     - slice
     - six fakeregfile_64x64, three copies of each half for three read
       ports, with element write masks
   * - Operand path
     - slice
     - read addresses, bypass merge, operand multiplexers and pipe input
       registers of both lanes
   * - Execution pipes
     - slice
     - ALU (3 cycles), multiplier (4 cycles) and dot product (5 cycles)
       in each lane, and the store-data register

SRAM macros, clock gates and synchronizers are used only through their
wrappers (vxu_rf64x64, vxu_rf32x46, vxu_icg and vxu_sync).

3. Pipeline
===========

Pipeline cycles are counted from the select cycle (cycle 0). The work done
in each cycle is given below for the operations, for a load write claimed in
cycle 0 and for a store-data operation.

===== ========= ======== ================================================= ===============================================
Cycle Stage     Place    Operations                                        Load write (L) and store data (S)
===== ========= ======== ================================================= ===============================================
0     IS        top      oldest-first select, mask check and update,       L: claim of slot 8 from registered state
                         grant registered
1     PA        top      grant addresses both payload macros
2     PD        top      payload out, decode, bypass selects, iss\_
                         register of each slice loaded
3     BC        slice    register-file read addresses, macro read
                         clocked at the end of the cycle
4     RR        slice    read data, bypass merge, operand mux, pipe        S: 64 bits registered in each slice
                         input registers
5     E1        slice    first execution stage                             S: std_data driven, 256 bits registered at the
                                                                           top. L: load-buffer read clocked
6     E2        slice                                                      S: st\_ transfer. L: data registered into ldw\_
7     E3        slice                                                      L: ldw\_ seen and registered by the slice
8     WB / E4   slice    ALU result on its bus, register written at the    L: data on its bus, register written,
                         end of the cycle, cmpl\_ reported                 cmpl_ld\_ reported
9     WB / E5   slice    multiply result written, cmpl\_ reported
10    WB        slice    dot-product result written, cmpl\_ reported
===== ========= ======== ================================================= ===============================================

The bus slot of an operation is its write-back (WB) cycle, which is cycle 8
for ALU, 9 for multiply and 10 for dot product. A dot-product result is
written in the eleventh cycle, counting the select cycle. This is the
longest span that the occupancy mask must encode. The broadcast from the
centre of the top to the slices has exactly one register stage. This is the
iss\_ register loaded in PD, which is placed at the pins of its slice.

At SS a cycle leaves about 940 ps for logic. This is the 1,066.7 ps period
less 32 ps of setup uncertainty and the 65 ps clock-to-output and 28 ps
setup time of a DFFHQNx1_ASAP7_75t_R. At about 31 ps per gate this allows
about 30 gate levels. Each wide multiplexer, adder or comparison is
therefore kept to one stage. The macro figures below are taken from the
typical-only timing view of the register-file macro (218 ps from clock to
read data, 50 ps setup), derated by 10% as in sign-off. They are estimates.
The planned depth of the critical stages is given below.

======= ======================================================================== =============
Stage   Critical path                                                            Plan (ps)
======= ======================================================================== =============
IS      entry request from ready bits and mask bits, 23-input age check,         about 650
        grant encode and mask update (about 18 levels)
PD      payload read (240), decode (8 levels) and up to 110 um of buffered wire  about 580
        to the iss\_ register at the slice's pins
RR      register-file read (240), element merge and operand mux (8 levels),      about 550
        45 um of wire to the pipe input registers
======= ======================================================================== =============

4. Scheduling
=============

4.1 Selection
-------------

An entry is eligible in a cycle when all of the following hold:

* It is valid.
* Every source that its ``disp_srcv`` marks is ready.
* The bus slot of its class is free on the bus of its destination.
* For a dot product, the pipe is not blocked by an earlier dot product
  (section 4.4).

A store-data operation has no bus slot. The picker grants the oldest
eligible entry and registers the grant at the end of IS. The age order is
kept in an age matrix, which is written at dispatch. The entry is freed once
its payload has been read in PA. A free entry raises ``disp_ready``.

4.2 Occupancy masks
-------------------

Because all eight lanes work in lockstep, one mask per bus covers the
cluster. Bit k of a mask is set when the bus carries a result k cycles after
the current cycle. Both masks shift down by one bit every cycle. A select
sets the bit of its slot (8, 9 or 10) in the same cycle, on the bus named by
the lowest bit of its destination. A load claim sets bit 8. Slot 10 is the
highest, which gives each mask 11 bits.

Note that a multiply picked one cycle after a dot product writes back in the
same cycle as the dot product, and the two must therefore use different
buses. A dot product picked one cycle after a multiply leaves one cycle with
no operation result.

4.3 Wakeup
----------

Each bus has a tag pipeline beside its mask, which carries the destination
of each selected operation and claimed load. A dependent can be picked slot
minus 4 cycles after its producer, so that its RR cycle coincides with the
WB cycle of the producer. The tag is broadcast to the queue entries one
cycle earlier, and the ready bits that it sets are registered for the
picker. The resulting distances are listed below, in cycles after the select
of the producer.

============== ==== ============================ ===========================
Producer       Slot Earliest pick of a dependent Wakeup broadcast (cycle)
============== ==== ============================ ===========================
ALU            8    4                            3
Load write     8    4 (after the claim)          3
Multiply       9    5                            4
Dot product    10   6                            5
============== ==== ============================ ===========================

4.4 Sizing parameter DOT_PRODUCTS
---------------------------------

The local parameter DOT_PRODUCTS of the package vxu_pkg is the number of
INT8 products that a lane computes per cycle. Values from 2 to 4 are
accepted, giving 16 to 32 MACs per cycle. With fewer than 4 products, a dot
product occupies its pipe for ceil(4/DOT_PRODUCTS) cycles, and the picker
blocks the next dot product for that interval. The latency stays 5 cycles.

DOT_PRODUCTS is set to 4, which gives 32 MACs per cycle over eight lanes. Of
the accepted values, 4 brings the slice nearest its estimate of 21,000
cells. A value of 3 saves about 250 cells and a value of 2 about 1,900. At
that value the slice stays about 8% under the estimate with full function,
and no logic is added to reach it.

5. Bypass
=========

In RR each source is taken from one of three places, chosen by the distance
between the select of the dependent and the select of its producer. The
source tags are compared with the destination tags on the buses in the slice
itself. The three places are listed below.

================== ============================ ================================================
Pick distance      Dependent's RR cycle         Source of the new elements
================== ============================ ================================================
slot - 4           producer's WB                the bus in that cycle ("now" window)
slot - 3           producer's WB + 1            the bus as registered a cycle later ("late"
                                                window)
slot - 2 or more   producer's WB + 2 or later   the register file
================== ============================ ================================================

The late window exists because a dependent picked at slot minus 3 has its BC
cycle in the WB cycle of the producer. Its macro read is clocked by the same
edge that clocks the producer's write. For a read of an address that is
being written, the macro returns the contents before the write. The macro
models used in simulation behave the same way.

Each write carries a mask with one bit per 32-bit element, and in both
windows the bypass merges element by element. Elements whose mask bit is set
are taken from the bus. The others are taken from the register-file read,
which in both windows still holds the contents before the write. Dispatch
rule 1 of the interface specification (section 4) allows at most one write
to a register in flight, and the two windows therefore cannot match the same
source. A store-data operation reads its source through read port 0 with the
same bypass.

6. Loads
========

6.1 Load buffer
---------------

The load buffer is a 64-entry FIFO. Each ``ld_`` transfer writes 256 bits of
data as four 64-bit shares, one into each of four fakeregfile_64x64. Macro k
holds bits 64k+63 to 64k, which is the share of slice k. The destination and
element mask (15 bits) are written into flip-flops beside the macros.
``ld_ready`` is high while an entry is free, the core is out of reset and
MBIST is not running.

6.2 Claim
---------

The load writer claims slot 8 for the head entry, on the bus named by the
lowest bit of its destination. The claim is formed from registered state
only and is resolved ahead of the picker in the same cycle. The picker sees
it as one more term in the eligibility of slot-8 operations, and the select
path does not grow. To avoid starving ALU operations, the load writer does
not claim in a cycle that follows one in which the oldest entry that would
have been eligible without the claim was an ALU operation on the claimed
bus.

6.3 Write and report
--------------------

The load-buffer macros are read 5 cycles after the claim. In cycle 6 the top
registers each 64-bit share into the ldw\_ register of its slice, and in
cycle 7 the slice registers it again. In cycle 8 the data is on the result
bus and is written into the register at the end of the cycle.
``cmpl_ld_valid`` and ``cmpl_ld_dst`` report the write in the same cycle 8,
which is the WB cycle of the load. A load write wakes dependents like an ALU
result (section 4.3) and is bypassed in the same windows.

A load destination may become a destination again only after that report, as
stated by dispatch rule 1 of the interface specification. Otherwise a load
still in the buffer would write its register after the value of the new
writer.

6.4 Bus occupancy
-----------------

Because the load buffer delivers one 256-bit entry per cycle, a load can
fill only one bus in a cycle. Each change from multiply to dot product in
the picked stream leaves one cycle with no operation result, in which a
single load fills one of the two buses. No schedule with one pick per cycle
removes that cycle. The full-load workload therefore uses runs of eight dot
products and eight multiplies, which keep both buses busy in 31 of every 32
bus-cycles (96.9%). The testbench prints this figure.

7. Store data and completion
============================

A store-data operation is picked like any other operation once its source is
ready. Each slice registers its 64 bits of the source at the end of RR and
drives them on ``std_data`` in cycle 5. The top registers the 256 bits at
the end of cycle 5 and presents them on ``st_`` in cycle 6, with the store
id and ROB id carried in the top-level pipeline. The ``st_`` transfer
completes the operation.

All other operations are reported in their WB cycle on ``cmpl_even_`` or
``cmpl_odd_``, the channel of the half that holds the destination. The
completion outputs are registered. Each dispatched ROB id is reported
exactly once, on ``cmpl_`` or on ``st_``. Completions come out of program
order.

8. Scoreboard
=============

The queue keeps one ready bit for each of the 128 registers. A core reset
sets all bits. A transfer on ``disp_`` clears the bit of its destination
(store data has none). A transfer on ``disp_ld_`` clears the bit of the load
destination. Wakeups from the tag pipelines set bits. MBIST does not change
the scoreboard.

Sources are looked up at dispatch. Events in the dispatch cycle are resolved
as follows:

* A wakeup broadcast in the dispatch cycle counts as ready. The operation
  can then be picked in the next cycle, which is the earliest cycle of
  section 4.3.
* A load destination accepted in the same cycle counts as not ready,
  because the load is older than the operation (dispatch rule 3).
* The clear of the operation's own destination takes effect at the end of
  the cycle and does not affect the lookup of its sources.

A clear and a wakeup of one register cannot occur in the same cycle. Under
rule 1 a register is dispatched again only after the completion report of
its writer, and the wakeup comes 5 cycles before that report (at slot
minus 5).

9. Clocks
=========

All clocks are inputs of the top level, and the slice receives clk only. The
clocks are listed below.

========= ===================== =================================================== =============================
Clock     Frequency             Relation                                            Domain
========= ===================== =================================================== =============================
clk       937.5 MHz, 1.0667 ns  reference                                           all but the register port and
                                                                                    the TAP
reg_clk   468.75 MHz, 2.1333 ns divided from clk outside the cluster, rising edges  register port
                                aligned with every second rising edge of clk
tck       100 MHz, 10 ns        asynchronous                                        test access port
========= ===================== =================================================== =============================

clk and reg_clk are timed together as related clocks. The paths between them
are ordinary synchronous paths and are checked in every mode. The crossings
between domains are listed below.

=================== ========================================== ====================================================
From, to            Signals                                    Scheme
=================== ========================================== ====================================================
reg_clk to clk      CG_FORCE, CNT_EN                           static levels, synchronous paths
reg_clk to clk      counter clears, SNAP, MBIST start          one reg_clk cycle pulses (two clk cycles), reduced to
                                                               one clk cycle by an edge detector on the clk side
clk to reg_clk      status, counters, snapshot registers,      synchronous paths
                    MBIST status, core reset
tck to clk          TAP request                                two-stage synchronizer (vxu_sync), command held
                                                               stable from before the request until the acknowledge
clk to tck          TAP acknowledge, MBIST status copy         two-stage synchronizer for the acknowledge, status
                                                               copy held stable while a handshake is open
rst_n, reg_rst_n    resets                                     two-stage reset synchronizer on their own clock
=================== ========================================== ====================================================

clk enters on the south edge at the spine and runs up the spine to the die
centre (111.5 um). From there a branch runs to the clk pin of each slice,
which lies at the middle of its pin edge. Each of the four branches is about
77 um long (19.7 um across to the pin edge and 57.6 um along it), and the
slices are clocked symmetrically. The clock tree of the top is balanced
against the insertion delay of the slices, taken from their timing views.
reg_clk and tck enter on the south edge beside the register port and the
TAP. The reg_clk tree is balanced against clk at the flip-flops of the
register port.

A SNAP write reaches the counters as a one reg_clk cycle pulse, like a
clear. An edge detector passes its first clk cycle, in which one clock gate
opens and the 96 snapshot flip-flops copy the three counters at one edge.
The snapshot flip-flops sit beside the counters, and their path to
s_axi_rdata is one clk cycle, like the counters' own, so it takes no
exception. Their clock gate is clocked from the net of the counters' gates,
and a root buffer with four leaf buffers below it drives the 96 flip-flops,
so that they see the counters' insertion delay.

10. Resets
==========

10.1 Synchronizers
------------------

Each clock domain has a separate reset: rst_n for clk, reg_rst_n for reg_clk
and trst_n for tck. rst_n and reg_rst_n are asynchronous at the port. Each
passes through a two-stage synchronizer (vxu_rst_sync) on its clock, which
synchronizes both assertion and release. The synchronizer is built from
plain flip-flops outside the scan chains and is bypassed in test mode, so
that the reset follows the port. The synchronized reset is the synchronous
reset of its whole domain. It also gates the ready and valid outputs of the
ports of that domain. A port therefore closes at the clock edge at which the
logic behind it enters reset and opens at the edge at which that logic
leaves reset. A transfer is either taken by running logic or refused. The
slices receive the synchronized core reset on their rst_n port. trst_n is an
asynchronous reset of the TAP alone.

Assertion is synchronized because an asynchronous assertion that gates ready
and valid outputs would reach logic that is still running. In the cycle in
which it arrives, the sender can see ready fall while the queue, not yet in
reset, records the transfer, or the reverse. The cycle-exact behaviour at
the ports is given in the interface specification, section 6. Because
assertion needs clock edges, rst_n and reg_rst_n must be held low for at
least four cycles of their running clocks: two for the synchronizer, one for
the top to set cg_en, and one for the slices to reset through their opened
gates.

10.2 Reset of one domain
------------------------

Each reset can be asserted alone, under any traffic. Its effect on each port
and unit is given below.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Port or unit
     - rst_n alone
     - reg_rst_n alone
     - trst_n alone
   * - disp\_, disp_ld\_, ld\_
     - readys low from the edge at which the core enters reset until it
       leaves
     - unaffected
     - unaffected
   * - st\_, cmpl\_
     - valids low in reset. Operations and loads in flight are lost without
       a report
     - unaffected
     - unaffected
   * - s_axi\_
     - ID, CTRL and STATUS answer (STATUS bit 4 reads 1). An access to a
       core-domain register (offsets 0x010 and up) is held and completes
       after the core leaves reset
     - readys and valids low in reset. Accesses in progress are dropped
       without a response
     - unaffected
   * - tck, tms, tdi, tdo
     - unaffected
     - unaffected
     - TAP in Test-Logic-Reset while trst_n is low, IDCODE selected
   * - Issue queue, scoreboard
     - emptied, every register marked ready
     - unaffected
     - unaffected
   * - Load buffer
     - emptied
     - unaffected
     - unaffected
   * - Slices
     - root and pipe clock gates opened, pipes and bypass registers cleared
     - unaffected
     - unaffected
   * - Register file contents
     - kept, except registers with a write in flight, which are undefined
     - unaffected
     - unaffected
   * - Counters (CYCLES, IDLE_CYCLES, ISSUED)
     - cleared
     - keep counting (CNT_EN returns to 1)
     - unaffected
   * - Snapshot registers (SNAP_CYCLES, SNAP_IDLE_CYCLES, SNAP_ISSUED)
     - cleared
     - unaffected
     - unaffected
   * - CTRL
     - kept
     - 0x2 (CG_FORCE 0, CNT_EN 1)
     - unaffected
   * - MBIST
     - a run is stopped, done and fail cleared, macro contents undefined
     - a run continues
     - a run continues
   * - TAP handshake
     - a request still up after the reset is acknowledged without acting on
       it
     - unaffected
     - an open request and its data are kept until acknowledged

During a core reset the register port holds an access to a core-domain
register by holding its response. The port reads the synchronized core reset
directly, over a synchronous path between related clocks. The hold begins at
the first reg_clk edge at which the core is in reset, and no such access
completes while the core logic is in reset. When the core leaves reset, the
access takes effect and its response follows. Note that an MBIST start
written during a core reset takes effect after the reset, when the cluster
is idle.

10.3 First cycle after each reset
---------------------------------

After rst_n, ``disp_ready``, ``disp_ld_ready`` and ``ld_ready`` are high in
the first cycle in which the core is out of reset. An operation, a load
destination or load data can be accepted in that cycle. The root clock-gate
enable of each slice resets to 1. After the reset it is held on for as many
cycles as the reset path to the slice has stages. Each pipe clock gate in
front of a register with a reset is open during reset. A slice that was idle
at reset therefore leaves no stale valid bit in its pipes. An operation
picked in the first cycle cannot meet a result left over from before the
reset.

After reg_rst_n, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
are high in the first reg_clk cycle out of reset, and the access completes
normally. After trst_n, the TAP follows tms from the first rising edge of
tck.

11. Timing modes
================

Both levels are timed in three modes. In each mode the setup uncertainty is
32 ps and the hold uncertainty 8 ps. All clocks are defined in all modes,
and all ports, the scan and test ports included, have delays in all modes.
The case analysis of each mode is given below.

====== ============== ====================================== ======================================================
Mode   SDC name       Clocks                                 Case analysis
====== ============== ====================================== ======================================================
func   func           clk 1.0667 ns, reg_clk 2.1333 ns,      scan_en 0, test_mode 0, mbist_sel of every memory
                      tck 10 ns                              wrapper 0
shift  shift          clk, reg_clk and tck at 10 ns          none
mbist  mbist          clk 1.0667 ns, reg_clk 2.1333 ns,      scan_en 0, test_mode 0, mbist_sel of every memory
                      tck 10 ns                              wrapper 1
====== ============== ====================================== ======================================================

No mode holds a clock-gate enable or test enable at 1 by case analysis.
OpenSTA passes no clock edge through an ICG whose enable or test enable is
constant 1, and the registers behind it then go untimed and unrepaired.
scan_en drives the test enable of each clock gate, and test_mode reaches the
enable of the root gate of each slice (section 12). For this reason the
shift mode leaves both without case analysis. It times the scan paths and
the functional paths at 10 ns, a superset of shift, and each gated scan
flip-flop is clocked and timed. The select register of each MBIST engine
also enables the engine's clock gate, and in the slice the root gate. The
mbist mode therefore sets its case value on the port-select pins of the
memory wrappers, which a query finds from each engine's select register
through buffers and inverters, and leaves the register free. In the func
mode the register holds select 0, which holds no gate enable at 1. The SDC
used in the flow leaves scan_en, test_mode and mbist_sel free in the same
way. Timing is closed at the SS, TT
and FF corners with extracted parasitics, 5% OCV and the uncertainties
above. Before routing, the placed slow-corner timing must be within 5% of
the period (53 ps).

The port budgets of the slice follow from the single register stage across
the boundary. The top loads each broadcast copy (iss\_, ldw\_, cg_en) into a
register at the pins of the slice and captures std_data beside them. With
LVT flip-flops at SS, the path adds up to 125 ps (57 ps clock-to-output,
37 ps for a BUFx4_ASAP7_75t_R into 5 fF, 1 ps of wire and 30 ps of spread
about the mean clock arrival), and it is budgeted as 160 ps. rst_n and the
mbist\_ ports travel about 120 um from the centre of the spine and are given
320 ps. The scan and test ports come from the south pins of the top, which
have a budget of 320 ps, and are given 533 ps. The budgets are given below.

========================================= ======== =====
Slice ports                               Budget   Clock
========================================= ======== =====
iss\_, ldw\_ and cg_en in, std_data out    160 ps   clk
rst_n, mbist\_                            320 ps   clk
scan\_, test_mode                         533 ps   clk
========================================= ======== =====

The placed runs use ideal clocks with the uncertainties above and 5% OCV.
Each figure rests on the typical-only timing views of the register-file
macros and is an estimate. The timing measured so far is given below.

================== ========= ====== =========== ========== ========================================
Run                Level     Corner Setup slack Hold slack Notes
================== ========= ====== =========== ========== ========================================
placement run P1   vxu_slice SS     +173 ps                WNS 0, TNS 0
placement run P1   vxu_top   SS     +10.7 ps               WNS 0, TNS 0, RTL before the MBIST start
                                                           change below
route run R1       vxu_slice SS     +91 ps      -13.9 ps   mean clock arrival 274 ps
route run R1       vxu_slice FF                 -6.3 ps    mean clock arrival 152 ps
release run F5     vxu_top   SS     +22.3 ps               placed, WNS 0, TNS 0
release run F5     vxu_slice all    +107.6 ps   +8.4 ps    sign-off, setup at SS, hold at FF, every
                                                           mode
release run F5     vxu_top   all    +4.8 ps     +1.6 ps    sign-off, setup at SS, hold at FF, every
                                                           mode
release run F5     flat      all    +4.8 ps     +1.6 ps    flat timing, hold +3.8 ps at SS, every
                                                           mode
================== ========= ====== =========== ========== ========================================

In placement run P1 the worst path of the top ran from ld_valid into the
MBIST start decision, nine cells after the 580 ps input budget. The RTL now
registers the stored part of the idle condition, and only the transfers of
the current cycle remain on that path. The hold violations of route run R1
lie on one path, which ends at the scan input of ``s4_sum[11]`` in
``g_lane[0].u_dot``; the slice's ECO stage has mended them since. In run
F1 the top's path from ld_valid into the enable of the load buffer's
control gate missed setup by 7.3 ps after detailed routing. The top's
setup stage therefore swaps the cells of such paths to SLVT on the routed
database. It also gives SLVT clock buffers to each gated branch whose
registers are clocked more than 45 ps after the mean at SS, which keeps
the skew at the port registers within 5% of the period (46.7 ps in run
F5). The worst setup path of the top in run F5 runs from ld_valid into the
entry count of the load buffer (u_lbuf.used).

12. Clock gating
================

12.1 Structure
--------------

Clock gates are ICGx1_ASAP7_75t_R cells behind the vxu_icg wrapper. The
latch inside the cell holds the enable while the clock is high, which keeps
a glitch on the enable from reaching the gated clock (Power Optimization
with RTL Clock Gating, section 3.3). The test enable (SE) of each gate is
driven by scan_en (Low Power Design for Testability, section 6.1). Shift
opens all gates. In capture, the gates and their enable logic work as in
functional operation and are tested like the rest of the logic. Register
banks are gated by their load enables in place of feedback multiplexers
(Power Optimization with RTL Clock Gating, section 3, and Low Power RTL
Design and RTL Quality Check, section 9.3.2).

Each slice has one root gate at its clk pin. The gate is enabled by the
cg_en port or by test_mode, so that a capture cycle clocks the slice
whatever the cg_en register of the top holds. cg_en is a top-level register.
It is set one cycle before the slice needs a clock edge, because the ICG
samples its enable in the low phase before the edge that it passes. In
normal operation cg_en is high in the cycles listed below.

================== ======================= ========================================
Work in the slice  cg_en high in cycles    Last edge needed
================== ======================= ========================================
ALU                3 to 8                  register write and late-window register
Multiply           3 to 9                  same
Dot product        3 to 10                 same
Store data         3 to 4                  store register at the end of RR
Load write         7 to 8                  register write and late-window register
================== ======================= ========================================

cg_en is also forced on by MBIST, by the CG_FORCE bit of CTRL and during
reset. CG_FORCE in addition opens the clock gates of the issue queue.

Inside the slice, the input and stage registers of each pipe are behind
separate gates. These are enabled only when a valid operation for that pipe
enters the stage. An idle pipe therefore holds its operands, and its logic
does not toggle. This is the idle-operand holding of Low Power RTL Design,
section 5. Each pipe gate in front of a register with a reset is also open
during reset. At the top, register groups are gated by their load enables as
follows:

* queue entries by their write enable
* the destination and mask flip-flops of the load buffer by their write
  enable
* the iss\_ and ldw\_ registers by their valid
* the store register by its valid
* the counters by CNT_EN
* the snapshot registers by SNAP, and during reset so that they clear

12.2 Target
-----------

At least 90% of the flip-flops of each level must be behind a clock gate.
All flip-flops of a slice are behind its root gate. At the top, about 310 of
about 4,100 flip-flops are planned without a gate:

* the occupancy masks (22)
* the wakeup tag pipelines (about 180)
* the cg_en registers (4)
* the synchronizers (8)
* the TAP (about 100)

On the routed netlists of run F5 the clock-gating check finds all 2,292
flip-flops of the slice and 97.6% of those of the top (4,166 of 4,267)
behind a gate.

13. Scan
========

All flip-flops are scan flip-flops (SDFHx1_ASAP7_75t_R) except those of the
TAP, those of the reset synchronizers and both stages of each vxu_sync. The
TAP is left out because it has a separate asynchronous reset and runs on
tck. The synchronizers are left out because a synchronizer stage must feed
nothing but the next stage. The macros are not in the chains and are tested
by MBIST. The RTL declares the scan ports with ``scan_out`` tied low. The
flow swaps in the scan flip-flops and stitches the chains by location after
global placement (in the top, one clock-gate branch at a time). Where a top chain passes from clk to reg_clk flip-flops, a
DLLx1_ASAP7_75t_L lockup latch is inserted to avoid a hold race in shift.
The top has one such latch, on the chain from scan_in[21].

The cluster has 22 chains at the ports of the top. The chains of the routed
netlists of run F5 are given below.

========= ====== ========================== ================ ==============
Level     Chains Ports at the top           Scan flip-flops  Chain length
========= ====== ========================== ================ ==============
vxu_slice 4      scan_in[4k+3:4k], slice k  2,292            573
vxu_top   6      scan_in[21:16]             4,123            687 to 688
========= ====== ========================== ================ ==============

No chain may exceed about 1,100 flip-flops. At the 100 MHz shift rate the
longest chain loads in 6.9 us. The scan flip-flop has only an inverted
output, and the chain data is inverted at each cell whose QN feeds the next
scan input. The scan shift simulation predicts the output of each chain from
its order. It passes through all 4 slice chains and all 22 chains at the
ports of the top on the routed netlists of run F5.

14. MBIST
=========

Each level has an at-speed MBIST engine, which tests the six macros of that
level in parallel with March C- and a write-mask pass. A single run tests
all 30 macros. The 64-entry macros set the length of a run. March C- alone
takes 640 cycles on them. With the mask pass, a run takes 723 clk cycles
(0.77 us) in bench run mbist.

A run is started from the register port (MBIST_CTRL) or from the TAP
(MBIST_START). The start is decided in the cycle of the request. It takes
effect only if the cluster is idle and no transfer on ``disp_`` or ``ld_``
takes place in that cycle. The cluster is idle when the queue and the load
buffer are empty and no operation or load write is in flight. Store-data
operations take no bus slot and do not appear in the occupancy masks. The
idle condition must therefore include them up to their ``st_`` transfer. To
keep the decision within one cycle, the stored part of the condition is
registered, and the transfers of the current cycle are added to it. A start
in any other cycle is ignored and has no effect on the ready outputs.

While a run is in progress, ``disp_ready``, ``disp_ld_ready`` and
``ld_ready`` are low. Each macro reports done and fail, which are kept until
the next start or a core reset. After a run the contents of the register
file, the load buffer and the payload memory are undefined. The scoreboard
is unchanged. The status registers and the macro numbering are given in the
interface specification, section 5.

15. Test access port
====================

The TAP is an IEEE 1149.1 controller on tck with a 4-bit instruction
register. Its instructions are IDCODE, MBIST_START, MBIST_STATUS and BYPASS.
Their codes and data registers are given in the interface specification,
section 7.

An Update-DR of MBIST_START with 1 raises a request, which is a level in the
tck domain. The request crosses to clk through a two-stage synchronizer and
is taken on a rising edge of clk. The clk side returns an acknowledge level
through a second synchronizer, and the request is lowered once the
acknowledge is seen. The command and the status copy are held stable from
before the request rises until the acknowledge returns.

A reset of either side alone must not start MBIST. Three rules ensure this:

* The request flip-flop of the TAP has no reset. A test reset (trst_n)
  therefore does not clear an open request or its data, and a reset just
  after a request cannot let the clk side sample half-cleared data.
* The acknowledge of the clk side is held high during a core reset, which
  closes a request left from power-up. After rst_n ends, a request that is
  still up is acknowledged without being acted on.
* A request is acted on only when the cluster is idle (section 14), and not
  under live traffic.

16. Memories
============

All 30 macros are register-file views of the ASAP7 platform, with one
wrapper for each type. The macros are listed below.

============================= ===== =================== ===================================================
Use                           Count Macro               Organisation
============================= ===== =================== ===================================================
Operation payload             2     fakeregfile_32x46   24 of 32 entries used, 92 bits an entry over the
                                                        two macros, written at dispatch, read in PA
Load buffer                   4     fakeregfile_64x64   64 entries, macro k holds bits 64k+63 to 64k (the
                                                        share of slice k)
Register file, per slice      6     fakeregfile_64x64   even and odd halves of 128 registers (entry =
                                                        tag / 2), each copied three times for read ports 0
                                                        to 2, every write to all three copies of its half
============================= ===== =================== ===================================================

The sizes and pins of the macros, taken from their LEF views, are given
below.

================= ================ ========= ============ ======================================
Macro             Size (um)        Area      Signal pins  Pin edge and blockage
================= ================ ========= ============ ======================================
fakeregfile_64x64 8.36 x 28.00     234 um2   208          one 28 um edge on M4, blocks M1 to M4
fakeregfile_32x46 6.08 x 16.80     102 um2   152          one 16.8 um edge on M4, blocks M1 to M4
================= ================ ========= ============ ======================================

Each element write-mask bit drives 32 bits of ``wmask_in``. A macro is
enabled only in a cycle with an access. A register-file copy is read only
for a source that its operation reads. It is written only by a write to its
half with at least one element mask bit set. The behavioural models shipped
with the platform have the wrong ports, and the design is simulated with
models written for it instead. In these models a read and a write of one
address in one cycle return the old data. The macros have typical-only
timing views, and each figure that rests on them is an estimate.

17. Floorplan
=============

17.1 Slice
----------

The slice is a 3:2 rectangle with its long edge vertical, sized from the
counted cells of its synthesis. The standard cells take 2,716 um2, with each
flip-flop counted at its scan size, and the six macros take 1,405 um2. At
54% this gives a core of 7,631 um2. At 3:2 and on the ASAP7 site and row
grid, the core is 71.334 um wide and 107.190 um tall. A spare row at the
north and south edges keeps the outer rails inside the die, which gives an
outline of 71.334 um by 107.730 um. Utilization is 53.9% at floorplan, 54.3%
after placement (placement run P1) and 56.4% after routing (run F5).

Six 28 um macros need 168 um along one edge, which is more than the height
of the slice. A second column behind the first would have to be crossed by
about 630 nets on M6, which is 72% of the slice's share of M6 over it. The
register file is therefore split by half. The three even-half copies are
placed in a column flush with the west (outer) edge in orientation MY. The
three odd-half copies are placed in a column flush with the east
(spine-facing) edge in R0. The pins of both columns face the datapath. Both
columns are flush with the north edge and ordered by read port from north to
south. The copies are stacked on the M4 track pitch, which makes each column
84.06 um tall and leaves a band of 23.7 um at the south end. The columns are
54.6 um apart. A 2 um halo at each pin face for access buffers leaves
50.6 um for the operand path and the pipes of both lanes. The result bus of
each half runs back to the column of that half, and the read data of both
halves meets in the middle.

A third of the M6 tracks is reserved for the top. Twelve horizontal bands of
3.2 um, one every 9.6 um from the south edge, are left empty by the router
and the power grid of the slice. The last band is cut to 2.1 um by the north
edge. The bands hold about 583 of the 1,683 M6 tracks of the slice (34.7%).
The middle of the edge lies between two bands and is kept for the clk pin.

The slice has 205 signal pins, all on the east edge and outside the bands.
The 180 pins of clk, iss\_, ldw\_, cg_en and std_data are on M6 over the odd
column, two tracks apart, with clk at the middle of the edge. The 25 pins of
rst_n, mbist\_, scan_en, test_mode, scan_in and scan_out are on M4 in the
south band, four tracks apart. The power grid has M5 straps and M6 straps
outside the bands, and the supply pins are on M6. The main figures of the
slice are summarized below, in slice coordinates.

======================= ========================================== ===========================
Item                    Derivation                                 Result
======================= ========================================== ===========================
Cell area               counted, flip-flops at scan size           2,716 um2
Macro area              6 x 8.36 x 28.00 um2                       1,405 um2
Core                    (2,716 + 1,405) / 0.54 at 3:2, on the grid 71.334 x 107.190 um
Outline                 core and two spare rows                    71.334 x 107.730 um
Utilization             floorplan, placed (P1), routed (F5)        53.9%, 54.3%, 56.4%
Datapath width          71.334 - 2 x 8.36 - 2 x 2 um               50.6 um
South band              below the columns                          23.7 um
Reserved M6             12 bands of 3.2 um every 9.6 um            34.7% of the tracks
Signal pins             180 on M6, 25 on M4                        205
======================= ========================================== ===========================

17.2 Top
--------

The four slices are placed in two columns on either side of a vertical
spine, with slices 0 and 1 on the west and slices 2 and 3 on the east. The
east slices are mirrored so that the pin edge of each slice faces the spine.
The north slices start at 115.2 um, which is the first multiple of the
9.6 um band period that leaves a channel of at least 5 um. The bands of all
four slices and the M6 straps of the spine therefore share one pattern of
heights. The placements are listed below, with the origin at the lower left
corner of the die.

======== ================== ========================== ===========
Instance Position (um)      Place                      Orientation
======== ================== ========================== ===========
u_slice0 (0, 0)             west column, south         R0
u_slice1 (0, 115.200)       west column, north         R0
u_slice2 (110.700, 0)       east column, south         MY
u_slice3 (110.700, 115.200) east column, north         MY
======== ================== ========================== ===========

The two slices of a column are separated by a channel of 7.47 um, which is
blocked for cells and lies within the 10 um allowed. The spine contains all
top-level cells and macros. The picker and queue are placed at the centre.
The payload macros stand at the die centre, one on each side of the spine.
Load-buffer macro k stands at the edge of the spine beside slice k, at the
middle of the pin column of that slice. The pins of each spine macro face
the centre line of the spine.

The outline of the top is set at 182.034 um by 222.930 um, and the spine
takes the 39.366 um between the two columns of slices. Its width is
therefore fixed, and its utilization at floorplan must stay within 55%. It
is measured over the spine less a 2 um gap to the slices on each side. In
run F5 the top-level cells take 2,851.6 um2, with the flip-flops at scan
size, and the top-level macros take 1,140.6 um2. This gives a spine
utilization of 50.8% at floorplan and 56.7% on the routed top.

The die is 2 x 71.334 + 39.366 = 182.034 um wide and
2 x 107.730 + 7.47 = 222.930 um tall (0.0406 mm2). It holds about 95,000
cell instances after synthesis (4 x 19,339 + 17,811).

17.3 Top pins
-------------

Load data enters on the west edge and store data leaves on the east edge.
Each bus crosses a column of slices on M6 inside the reserved bands. The
``ld_`` and ``st_`` pins lie in the bands of the slices of that column. The
other pins leave the north and south edges of the spine on M5, three tracks
apart. The pins and the places offered for them in placement run P1 are
given below.

====== ========================================= ===== ===== =============================
Edge   Ports                                     Pins  Layer Places
====== ========================================= ===== ===== =============================
North  disp\_, disp_ld\_, cmpl\_                 99    M5    242 over the spine
West   ld\_                                      273   M6    486 in 24 bands
East   st\_                                      271   M6    486 in 24 bands
South  s_axi\_, TAP, scan, clocks, resets        161   M5    242 over the spine
====== ========================================= ===== ===== =============================

Half a load or store bus (about 137 wires) crosses each slice of a column.
It uses about a quarter of the 583 reserved M6 tracks of the slice and
leaves the rest for repeaters and later changes.

18. Power grid and IR drop
==========================

The static drop limit is 3% per rail at 1.25 times full-load power. Sign-off
measures the drop at full-load power, where the limit is therefore
3% / 1.25 = 2.4%. The drops of the two levels add, and the budget is split
between them. The top gets 2.0%, from the bumps to the M6 pins of the slices
and to the top-level cells. The slice gets 0.4%, from its M6 pins to its
cells. At the typical corner used for power (0.70 V) these limits are
16.8 mV, 14.0 mV and 2.8 mV.

The slice has M1 and M2 rails, vertical M5 straps and horizontal M6 straps
outside the reserved bands. The M6 straps are the power pins of the slice.
The M5 straps reach the supply pins of the macros on M4. Over each register
file the M5 straps of the slice stand in pairs 0.864 um apart at 0.216 um,
and in the core at 2.7 um, because each register file draws about 7 mW
through its M4 rails. The vias onto those rails have one cut under a 72 nm
M4 cover, because the 96 nm height of the rails is an even multiple of the
M4 width, which the deck forbids for a drawn shape.

The top has the same rails and M5 and M6 straps in the spine. Vertical M7
straps of 0.544 um stand in VDD and VSS pairs every 5.4 um over the spine.
Over the slices they stand with the slices' own set and land on the M6 pins
of the slices. M8 and M9 carry no signals and form a mesh of both rails. The
mesh straps are 2.0 um wide with their centres 3.0 um apart (6.0 um for each
rail), which the 1 um spacing between wide straps in the deck allows. The
register files of the spine get M6 straps of 0.288 um in pairs every 2.4 um,
joined to the M7 straps above.

Each rail has a separate bump array at 50 um pitch with 16 um pads. The VDD
and VSS arrays are offset from each other by 25 um in both directions and
are centred on the die. The bump positions are given below.

==== ======================= ============================ =====
Rail Position (um)           Indices                      Bumps
==== ======================= ============================ =====
VDD  (16 + 50i, 36 + 50j)    i and j from 0 to 3          16
VSS  (41 + 50i, 11 + 50j)    i from 0 to 2, j from 0 to 4 15
==== ======================= ============================ =====

No point of the die then lies more than 37 um beyond the last VDD line or
41 um beyond the last VSS line. Each bump feeds the M9 straps of its rail
under its pad at points 3.5 um apart, and the IR check takes these points as
its sources. At full load each rail carries about 366 mA, on average 23 mA
per VDD bump and 24 mA per VSS bump. The 30 macros alone draw 60 mW, about
1.5 W/mm2 over the die.

In run F5 the slice drops 0.38% on VDD and 0.27% on VSS, and the top
drops 1.56% on VDD and 1.27% on VSS with the bumps as sources. The worst
drop at a cell of a slice, with both levels summed, is 1.76% on VDD in
u_slice3 and 1.54% on VSS in u_slice1 (make reports on F5). All of these
figures are estimates.

19. Power
=========

Power is measured on the routed netlists with the activity of three bench
runs. Each macro is counted at its Liberty power plus 2.0 mW (an estimate). The idle and
partial-load targets compare standard-cell power alone. The three workloads
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 48 20

   * - Workload
     - Bench run
     - Traffic
     - Target
   * - Full load
     - test=full_load
     - runs of eight dot products and eight multiplies, one pick per cycle,
       random operands, a load write in every slot the picker leaves, both
       buses busy in 31 of 32 bus-cycles
     - reference (100%)
   * - Idle
     - test=idle
     - clocks running, queue empty, no loads, register port quiet
     - at most 15% of full load
   * - Partial load
     - test=partial_load
     - ALU operations only, one every four cycles, random operands, no loads
     - at most 40% of full load

The full-load run also measures throughput. It prints
``FIGURE ops_per_kcycle N``, the number of operations completed per 1,000
cycles in its steady-state window, which must reach 1,000. It also prints
the bus occupancy of the same window. The macro enables of that run are
counted against the accesses that it makes.

The standard-cell power of the cluster is measured on the routed netlists
of run F5 with their extracted parasitics and the activity of the bench
runs full_load, idle and partial_load. The result is given below.

============= =================== ================ ==========
Workload      Standard cells      Share of full    Limit
============= =================== ================ ==========
Full load     39.9 mW             100%
Idle                              4.9%             15%
Partial load                      23.6%            40%
============= =================== ================ ==========

With the macros counted as sign-off counts them, the cluster draws
256.5 mW at full load at TT (run F5, an estimate).

Bench run full_load completes 1,000 operations per 1,000 cycles and keeps
both buses busy in 31 of 32 bus-cycles, which equals the schedule of the
reference model. It enables no macro in a cycle without an access.

20. Targets
===========

The targets of the cluster are listed below, each with its figure, the check
that judges it and the latest result, with the run or check that gave it.

.. list-table::
   :header-rows: 1
   :widths: 18 28 18 36

   * - Target
     - Figure
     - Checked by
     - Result
   * - Core clock
     - 937.5 MHz (1.0667 ns) in func and mbist
     - signoff timing
     - slice setup +107.6 ps at SS, top +4.8 ps at SS, flat timing +4.8 ps
       (run F5)
   * - Register clock
     - 468.75 MHz (2.1333 ns), divided, synchronous
     - signoff timing
     - met at every corner on both levels (run F5)
   * - Test clock and scan shift
     - 100 MHz, every clock at 10 ns in shift
     - signoff timing
     - met in shift at every corner on both levels (run F5)
   * - Clock uncertainty
     - setup 32 ps, hold 8 ps, every mode
     - signoff sdc
     - passed on both levels (run F5)
   * - Corners
     - SS (0.63 V, 100 C), TT, FF with extracted parasitics and 5% OCV
     - signoff corners, slack
     - hold +8.4 ps on the slice and +1.6 ps on the top, worst at FF. Flat
       timing gives hold +3.8 ps at SS and +1.6 ps at FF (run F5)
   * - Placed timing
     - slow-corner slack within 5% of the period (53 ps) before routing
     - flow
     - top +22.3 ps after placement (run F5)
   * - Port delays
     - disp\_ 430 ps, ld\_ 580 ps, st\_ 530 ps, cmpl\_ 480 ps,
       s_axi\_ 1,070 ps, TAP half a tck period
     - signoff sdc, slack
     - met on the routed top (run F5). Figures are estimates where a path
       touches a macro
   * - Port drivers and loads
     - BUFx4_ASAP7_75t_R, 5 fF
     - signoff sdc
     - passed (run F5)
   * - Cells
     - slice about 21,000, top about 15,000 of its own
     - signoff size
     - synthesis: slice 19,333, top 17,801 (run F5)
   * - SLVT cells
     - at most 32% of the cells of each level
     - project script
     - slice 0.3%, top 11.9% on the routed netlists of run F5
   * - Slice outline
     - 3:2, 54% starting utilization, signal pins on the spine-facing edge
     - CI floorplan check
     - 71.334 um by 107.730 um, 53.9% at floorplan, 56.4% routed (run F5)
   * - Routing layers
     - slice M1 to M6 with a third of M6 reserved, top M1 to M7, supplies on
       M8 and M9
     - signoff routing, CI floorplan check
     - passed on both routed levels (run F5)
   * - Channels
     - at most 10 um between slices
     - CI floorplan check
     - 7.47 um (run F5)
   * - Static IR drop
     - 2.4% at full load (3% at 1.25 times), top 2.0%, slice 0.4%
     - signoff ir
     - slice 0.38% VDD and 0.27% VSS, top 1.56% VDD and 1.27% VSS with the
       bumps as sources (run F5). All are estimates
   * - Idle power
     - standard cells at most 15% of full load
     - project script
     - 4.9% of 39.9 mW on the routed netlists of run F5
   * - Partial-load power
     - standard cells at most 40% of full load
     - project script
     - 23.6% on the same netlists
   * - Clock gating
     - at least 90% of the flip-flops of each level behind a gate
     - project script
     - slice 100%, top 97.6% (run F5)
   * - Memory enables
     - enabled only in cycles with an access
     - project script
     - no enable without an access in the full-load, partial-load, mixed and
       MBIST runs, and none of 248 clock gates active when idle, on the routed
       netlists of run F5
   * - Throughput
     - ops_per_kcycle at least 1,000, 32 INT8 MACs per cycle at plan
     - signoff goals
     - bench run full_load: 1,000, with DOT_PRODUCTS at 4 (run F5)
   * - Scan
     - 22 chains, none over about 1,100 flip-flops
     - project scan shift simulation
     - 22 chains of at most 688, shift passes on the routed netlists of run
       F5
   * - MBIST and TAP
     - all 30 macros tested, shown on the final netlists
     - signoff gatesim, project final-netlist test
     - all 30 macros pass through the register port and the TAP on the routed
       netlists of run F5, and a fault in one macro of each kind is reported
       for that macro alone (check-final-netlist)
   * - Reset
     - no control output unknown after reset
     - project four-state simulation
     - 0 of 21 control outputs unknown on the routed netlists of run F5

21. Verification and sign-off
=============================

21.1 Bench runs
---------------

The self-checking testbench is written from the interface specification and
this specification, and it checks each output against the reference model.
Run mixed is run with seeds 1 and 2, which gives 12 runs at the top, and all
12 pass on RTL (bench). The slice configuration runs full_load, bypass,
mixed (both seeds), reset_core and mbist, with slice 0 as the design under
test. The runs are listed below.

==================== ==========================================================================
Run                  Traffic and checks
==================== ==========================================================================
test=full_load       sustained full load (section 19), throughput and bus occupancy figures
test=idle            idle workload
test=partial_load    partial-load workload
test=bypass          partial-mask writes and loads, each followed by ALU and store-data
                     consumers picked 4, 5 and 6 cycles later
test=mixed           random streams of every class and of loads under the dispatch rules,
                     masked writes, same-cycle load destinations and operations, register reuse
                     after ``cmpl_ld_``, every ROB id reported once
test=queue_full      full queue with a load destination pending under load traffic, full load
                     buffer, claims against slot-8 operations
test=reset_core      rst_n alone at random phases under full traffic, with a dot product in
                     flight and an ALU operation for the same bus in the first cycle after,
                     SNAP with its copy edge at each of E0 to E2, inside the reset and at R1
                     to R4, a copy across a carry into bit 16 of the counters, STATUS
                     writes early and late in a core reset, each answered one reg_clk cycle
                     after its handshakes
test=reset_reg       reg_rst_n alone under register traffic and core traffic, accesses during a
                     core reset, an access in the first cycle after each reset, a copy kept
                     through a register-port reset and a SNAP in its first cycle after
test=reset_tap       TAP MBIST start with tck stopped and rst_n pulsed, trst_n one to three clk
                     cycles after a request, IDCODE
test=mbist           MBIST of all 30 macros from the register port, ready outputs during the
                     run, a SNAP during a run, register-port starts decided in each cycle from
                     the acceptance of a lone STD to its ``st_`` transfer (all ignored) and
                     two cycles after it (run)
test=registers       register map, byte strobes, unmapped addresses, counters, SNAP copies
                     checked to the clk edge in an idle cluster and with a pick every cycle,
                     SNAP with CNT_EN changed or 0, the 2n - 1 rule after a clear, a read of
                     a snapshot register before, with and after a SNAP, writes to the
                     snapshot registers, STATUS for each cycle from the acceptance of a lone
                     STD to the cycle after its ``st_`` transfer, IDLE_CYCLES over a lone STD
                     (7 cycles missed) and a lone ALU operation (9)
==================== ==========================================================================

The testbench asserts that load data follows the acceptance of its
destination and that no handshake completes while the logic behind its port
is in reset. An assertion in the RTL checks that no two results drive one
bus. The coverage and mutant results of the testbench in run F5 are given
below.

========= ============== ================ ================ ================
Level     Line coverage  Branch coverage  Mutants caught,  Mutants caught,
                                          all logic        control logic
========= ============== ================ ================ ================
vxu_top   99.9%          99.5%            28 of 30         18 of 20
vxu_slice 100%           99.3%            30 of 30         15 of 20
========= ============== ================ ================ ================

21.2 Mutant survivors
---------------------

The mutant checks of run F5 left nine survivors, the same as in the
earlier sign-off runs. None of them changes a port value that this
document or the interface specification defines. No bench run can therefore catch them, and they
remain as survivors. Six change only power, and survivor 105 changes power
and a value that is undefined. Each of these seven keeps a clock-gate enable
or a macro enable high where section 12.1 stops the clock or section 16
leaves the macro idle, and only the enable itself shows the change. The
testbench observes only the ports, as sign-off requires. The survivors are
listed below with the reason why each remains.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 52

   * - Level
     - Mutant
     - Change
     - Effect and reason
   * - vxu_slice
     - 92
     - read enable of the slice's MBIST engine held at 1
     - The register-file copies are read in every cycle of an MBIST run,
       including the write-only first element and the cycles between
       elements. No
       compare uses those reads. Power only
   * - vxu_slice
     - 93
     - enable of the MBIST engine's clock gate held at 1
     - The engine is clocked outside a run, where its sequencer does not
       step and its macro controls pass no wrapper, because the MBIST
       select is low. Power only
   * - vxu_slice
     - 95
     - mask term of the even half's write enable held at 1
     - A result whose two element-mask bits in this slice are 0 enables the
       even copies with an all-zero write mask, which changes no bit. Power
       only
   * - vxu_slice
     - 101
     - SEL term of the read of source c held at 1
     - Every ALU operation reads its source c on read port 2, whose data
       only SEL and dot products take. Power only
   * - vxu_slice
     - 106
     - reset of the ALU valid bits lost
     - A slice that holds a valid bit is clocked at every edge of a core
       reset, the first by the operation's own cg_en cycles and the others
       because cg_en resets to 1 (section 10.3). A reset lasts at least
       four edges, so the bits have shifted out when it ends. The only
       change is that ALU results in flight at the reset are written during
       it, to registers that section 10.2 leaves undefined
   * - vxu_top
     - 17
     - force term of the slices' clock enables inverted
     - cg_en stays high while CG_FORCE, MBIST and test mode are off, and
       follows the picks while one of them is on. The slices' own MBIST
       terms keep a run clocked. Power only
   * - vxu_top
     - 24
     - bit 0 of a constant of the pick demand inverted in vxu_cgen
     - The mutant table of the run names the dot-product arm. The inverted
       bit is the one that sets cycles 5 to 8 for a store-data pick, and
       cg_en stays high four cycles longer after each store-data operation.
       Power only
   * - vxu_top
     - 96
     - write response loaded in every reg_clk cycle
     - s_axi_bresp follows the decode of the stored write address while
       s_axi_bvalid is low, and cannot change while it is high, because
       the address is held until the response is taken. The response is
       undefined while its valid is low
   * - vxu_top
     - 105
     - enable of the even completion register's clock gate held at 1
     - cmpl_even_rob returns to 0 in the cycle after each report instead
       of holding its last value. The tag is defined only with
       cmpl_even_valid and as 0 after a core reset, where both designs
       agree. Power and a value that is undefined while its valid is low

The design itself is held to the rules that these survivors break by the
additional checks of section 21.3. check-macro-enables counts the macro
enables in the full-load, partial-load, mixed and MBIST runs and the
clock-gate enables in the idle run. Run on the RTL with each mutation
switched on, it flags survivors 17, 92, 93, 95, 101 and 105. It passes on
the routed netlists. Survivor 24 keeps cg_en high after a store-data pick in
a loaded run, which no check judges. Survivors 96 and 106 change no enable.

21.3 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured for each level:

* ``signoff run signoff/vxu_slice.toml`` for the slice, which must pass
  first.
* ``signoff run signoff/vxu_top.toml`` for the top, whose levels check needs
  the slice's passing run on the same GDS and RTL.

The limits are kept in ``signoff/vxu_slice.limits.toml`` and
``signoff/vxu_top.limits.toml``. Additional checks cover what the command
does not. Each has a make target that reads what the flow has built and
fails when it is missing. The checks are the following:

* A scan shift simulation through every chain (check-scan).
* A four-state simulation (Icarus) in which no control output is unknown
  after reset (check-xprop).
* The idle and partial-load power ratios (check-power), the clock-gating
  share (check-gating) and the SLVT share (check-vt).
* The macro enables in the full-load, partial-load, mixed and MBIST runs,
  and every clock gate shut in the idle run (check-macro-enables).
* Flat timing across the hierarchy in sta, from both final netlists with
  each slice copy's parasitics read under its instance, in every mode at
  the slow and fast corners (check-flat).
* MBIST of all 30 macros through the register port and the TAP, a fault
  in one macro of each kind, and each reset alone in mid-traffic, on the
  routed netlists of both levels together and on RTL
  (check-final-netlist).

``make signoff`` builds each level to GDS, runs the command on each level
and then runs these checks on the routed views. The runs and their results
are listed in the table of runs. Both levels of release 1.1.1 passed in
run F5.

At every landing, CI runs
``signoff run --only lock,design,bench,coverage,mutants`` on both levels,
together with the flow of the slice through global placement and scan
stitching. That database is timed in the flow with the func, shift and
mbist constraints. The flow fails on an unconstrained endpoint or a
constraint that matches nothing. The floorplan check holds the database to
the floorplan and scan targets of sections 13 and 17. CI then runs
``signoff run --early`` on that slice database and on the synthesized netlist of the top, followed by the short
project checks. Each target still missed is listed in ``signoff/pending``
with its figure until one full run passes at every level.
