.. ===========================================================================
.. interface.rst  Ports, operations and registers of the cluster
.. ===========================================================================

=====================================
chongzuo-vxu interface specification
=====================================

1. Overview
===========

chongzuo-vxu executes 256-bit integer SIMD operations for one core. Each
register is 256 bits wide and holds eight 32-bit elements. Element ``i``
occupies bits ``32*i+31`` to ``32*i``. A 32-bit element holds four 8-bit or
two 16-bit sub-elements, little-endian within the element. The cluster owns
128 physical registers, ``p0`` to ``p127``, named by a 7-bit tag. Registers
with an even tag form the even half of the register file, and registers with
an odd tag form the odd half.

All ports except the register port and the test access port are sampled on
the rising edge of ``clk``. A transfer on a valid/ready pair takes place in
a cycle in which both are high. A valid that has been raised is held, with
its data, until the transfer takes place. Each ready output depends only on
state inside the cluster and not on any valid input. A data or tag output is
defined only while its valid is high, except where section 6 gives its value
after a reset.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ======= ====================================================
Port           Dir   Width   Description
============== ===== ======= ====================================================
clk            in    1       Core clock, 937.5 MHz
reg_clk        in    1       Register-port clock, 468.75 MHz, divided from clk
                             outside the cluster, rising edges aligned with every
                             second rising edge of clk
rst_n          in    1       Core reset, active low, asynchronous at the port
reg_rst_n      in    1       Register-port reset, active low, asynchronous at
                             the port
tck            in    1       Test clock, at most 100 MHz, asynchronous to clk
trst_n         in    1       Test reset, active low, asynchronous
tms            in    1       Test mode select, sampled on the rising edge of tck
tdi            in    1       Test data in, sampled on the rising edge of tck
tdo            out   1       Test data out, changes on the falling edge of tck
scan_en        in    1       Scan shift enable, 0 in functional operation
test_mode      in    1       Test mode, 0 in functional operation
scan_in        in    22      Scan chain inputs. Bits 4k+3 to 4k belong to slice
                             k and bits 21 to 16 to the top's own chains
scan_out       out   22      Scan chain outputs, numbered as scan_in
============== ===== ======= ====================================================

2.2 Dispatch
------------

Operations arrive in program order on ``disp_``. Load destinations arrive on
``disp_ld_``, which has a separate valid and ready and takes no queue entry.
A full queue therefore does not stall it. The dispatch ports are listed
below.

============== ===== ======= ====================================================
Port           Dir   Width   Description
============== ===== ======= ====================================================
disp_valid     in    1       An operation is offered
disp_ready     out   1       The issue queue has a free entry and the cluster is
                             out of reset and not running MBIST
disp_class     in    2       0 ALU, 1 MUL, 2 DOT, 3 STD (store data)
disp_op        in    4       Opcode within the class (section 3)
disp_esize     in    2       Element size: 0 8-bit, 1 16-bit, 2 32-bit
disp_signed    in    1       Signed operands where the opcode distinguishes
disp_dst       in    7       Destination register, ignored for STD
disp_src0      in    7       First source register
disp_src1      in    7       Second source register
disp_src2      in    7       Third source register
disp_srcv      in    3       Bit i set: source i is read and must be ready
disp_emask     in    8       Element write mask, one bit per 32-bit element,
                             ignored for STD
disp_rob       in    8       Reorder-buffer id, reported at completion
disp_stid      in    6       Store id, returned on ``st_`` for STD and ignored
                             otherwise
disp_ld_valid  in    1       A load destination is offered
disp_ld_ready  out   1       Low only in reset and while MBIST runs
disp_ld_dst    in    7       Load destination register
============== ===== ======= ====================================================

The cluster returns ``disp_rob`` and ``disp_stid`` unchanged and does not
interpret them. A queue entry is free again from the second cycle after its
operation is picked, once its payload has been read.

2.3 Load data
-------------

Load data for a register arrives on ``ld_`` after its destination has been
accepted on ``disp_ld_``. The load buffer holds 64 entries. The load data
ports are listed below.

============== ===== ======= ====================================================
Port           Dir   Width   Description
============== ===== ======= ====================================================
ld_valid       in    1       Load data is offered
ld_ready       out   1       The load buffer has a free entry and the cluster is
                             out of reset and not running MBIST
ld_dst         in    7       Destination register
ld_emask       in    8       Element write mask, one bit per 32-bit element
ld_data        in    256     Data
============== ===== ======= ====================================================

The buffer reads an entry 5 cycles after its claim, and the entry is free
again from the next cycle.

Elements whose ``ld_emask`` bit is 0 keep their contents. A load with an
all-zero mask changes no element and is still reported.

2.4 Store data and completion
-----------------------------

Store data has no ready, because dispatch sends a store-data operation only
when the load-store unit has room for its data. Each operation other than
STD is reported in its write-back cycle, on the channel of the half that
holds its destination. The load-write channel reports each load write in its
write-back cycle. The store-data and completion ports are listed below.

=============== ===== ======= ===================================================
Port            Dir   Width   Description
=============== ===== ======= ===================================================
st_valid        out   1       Store data of one STD operation
st_stid         out   6       Its store id
st_rob          out   8       Its reorder-buffer id, which reports its completion
st_data         out   256     Contents of its source 0
cmpl_even_valid out   1       An operation wrote an even register
cmpl_even_rob   out   8       Its reorder-buffer id
cmpl_odd_valid  out   1       An operation wrote an odd register
cmpl_odd_rob    out   8       Its reorder-buffer id
cmpl_ld_valid   out   1       A load wrote its register
cmpl_ld_dst     out   7       That register
=============== ===== ======= ===================================================

Every dispatched ROB id is reported exactly once, on ``cmpl_`` or on
``st_``, unless a core reset removes its operation first (section 6.1).
Operations complete out of program order. A register reported on ``cmpl_``
or ``cmpl_ld_`` holds the new elements from the next cycle. None of these
outputs has a ready, and each valid is high for one cycle per report. In one
cycle each half reports at most one write, either on its ``cmpl_`` channel
or on ``cmpl_ld_``. ``cmpl_ld_valid`` with an even ``cmpl_ld_dst`` is
therefore never high together with ``cmpl_even_valid``, and the same holds
for the odd half.

2.5 Register port
-----------------

The register port is an AXI4-Lite slave on ``reg_clk`` with 12-bit addresses
and 32-bit data. ``AWPROT`` and ``ARPROT`` are not present. The port signals
are listed below.

============== ===== ======= ====================================================
Port           Dir   Width   Description
============== ===== ======= ====================================================
s_axi_awvalid  in    1       Write address valid
s_axi_awready  out   1       Write address ready
s_axi_awaddr   in    12      Write address (bits 1 to 0 ignored)
s_axi_wvalid   in    1       Write data valid
s_axi_wready   out   1       Write data ready
s_axi_wdata    in    32      Write data
s_axi_wstrb    in    4       Byte strobes
s_axi_bvalid   out   1       Write response valid
s_axi_bready   in    1       Write response ready
s_axi_bresp    out   2       Write response
s_axi_arvalid  in    1       Read address valid
s_axi_arready  out   1       Read address ready
s_axi_araddr   in    12      Read address (bits 1 to 0 ignored)
s_axi_rvalid   out   1       Read data valid
s_axi_rready   in    1       Read data ready
s_axi_rdata    out   32      Read data
s_axi_rresp    out   2       Read response
============== ===== ======= ====================================================

The port holds one write and one read at a time. Its handshakes, counted in
``reg_clk`` cycles, are given below.

================== ===========================================================
Event              Behaviour
================== ===========================================================
Write address      ``s_axi_awready`` is low from the address handshake until
                   the handshake of the write response
Write data         ``s_axi_wready`` is low from the data handshake until the
                   handshake of the write response. Data can come before,
                   with or after its address
Write              Takes effect at the edge at which ``s_axi_bvalid`` rises,
                   one cycle after the later of the address and data
                   handshakes
Read address       ``s_axi_arready`` is low from the address handshake until
                   the handshake of the read response
Read               The register is sampled at the edge at which
                   ``s_axi_rvalid`` rises, one cycle after the address
                   handshake
================== ===========================================================

Out of reset each ready is high whenever its channel holds no access.

During a core reset the response to an access to a core-domain register
(section 5) is held, as described in section 6.1. ``s_axi_bresp``,
``s_axi_rdata`` and ``s_axi_rresp`` are defined only while their valid is
high.

3. Operations
=============

Each operation works element by element at its element size within each
32-bit element, and it writes the 32-bit elements whose mask bit is set. The
other elements of the destination keep their contents. An operation with an
all-zero mask changes no element but is still reported. ``a``, ``b`` and
``c`` are sources 0, 1 and 2. Saturation, comparison, minimum, maximum and
multiplication treat the operands as signed when ``disp_signed`` is 1. ``disp_esize`` 3 is
reserved for ALU operations, and their result is then undefined.

3.1 ALU (class 0), three cycles
-------------------------------

The ALU opcodes are listed below. Comparison results are all ones for true
and zero for false.

====== ======== ===================================================== =========
Opcode Name     Result                                                Sources
====== ======== ===================================================== =========
0      ADD      a + b, wrapping                                       a, b
1      SUB      a - b, wrapping                                       a, b
2      ADDS     a + b, saturated to the element's range               a, b
3      SUBS     a - b, saturated to the element's range               a, b
4      AND      a & b                                                 a, b
5      OR       a | b                                                 a, b
6      XOR      a ^ b                                                 a, b
7      ANDN     a & ~b                                                a, b
8      CMPEQ    a == b                                                a, b
9      CMPGT    a > b                                                 a, b
10     MIN      the lesser of a and b                                 a, b
11     MAX      the greater of a and b                                a, b
12     SEL      (c & a) | (~c & b), bit by bit                        a, b, c
13     ABS      \|a\| when signed, wrapping (the most negative value
                stays), a when unsigned                               a
14     MOV      a                                                     a
15     AVG      (a + b + 1) >> 1, computed one bit wider than the
                element, signed or unsigned                           a, b
====== ======== ===================================================== =========

3.2 Multiply (class 1), four cycles
-----------------------------------

``disp_esize`` bit 0 selects 8-bit (0) or 16-bit (1) elements and bit 1 is
ignored. ``disp_op`` bit 0 selects the low (0) or the high (1) half of each
double-width product, and bits 3 to 1 are ignored. Sources are a and b.

3.3 Dot product (class 2), five cycles
--------------------------------------

Each 32-bit result element is ``c + a0*b0 + a1*b1 + a2*b2 + a3*b3``, where
``a0`` to ``a3`` and ``b0`` to ``b3`` are the four 8-bit sub-elements of the
same element of a and b. The sub-elements are signed when ``disp_signed`` is
1, and the sum wraps at 32 bits. ``disp_op`` and ``disp_esize`` are ignored.
Sources are a, b and c.

3.4 Store data (class 3)
------------------------

The operation reads source 0 and presents all 256 bits on ``st_data`` with
its ROB id and store id. It writes no register and uses no result bus.

3.5 Latency
-----------

An operation whose sources are ready and whose bus slot is free when it is
accepted can be picked in the next cycle. With the cycle of its ``disp_``
transfer counted as cycle 0, its report then comes in the cycle given below.

========== ================= ==================
Class      Report            Earliest cycle
========== ================= ==================
ALU        ``cmpl_even_`` or 9
           ``cmpl_odd_``
MUL        same              10
DOT        same              11
STD        ``st_``           7
========== ================= ==================

A later pick, which the picker can choose under contention, delays the
report by the same number of cycles. Neither the picker nor the load writer
bounds this delay. An operation or load whose bus slot is taken by earlier
picks in every cycle waits while younger operations are picked. Load data
accepted on ``ld_`` in cycle 0 can be claimed from cycle 2, and a load is
written and reported on ``cmpl_ld_`` 8 cycles after its claim, in cycle 10
at the earliest. A dependent operation can be picked at the
earliest 4 cycles before the write-back cycle of its producer. A chain of
dependent ALU operations is therefore reported every 4 cycles.

4. Ordering rules of dispatch
=============================

The cluster relies on the dispatch rules below, and a stream that breaks one
of them has no defined result. In rule 1, "after" means in a later cycle
than the report.

#. A register may become a destination again, on ``disp_`` or on
   ``disp_ld_``, only after every earlier operation that writes it has been
   reported on ``cmpl_``, every earlier load to it on ``cmpl_ld_``, and every
   earlier operation that reads it on ``cmpl_`` or ``st_``. A masked write
   therefore targets the register that already holds the other elements,
   after its earlier writers and readers are complete.
#. Load data for a register follows the acceptance of its destination on
   ``disp_ld_``. Data offered in the same cycle as the destination, or
   before it, breaks this rule. ``ld_dst`` names a register whose
   destination has been accepted and has not yet had its ``ld_`` transfer.
#. A load destination accepted in the same cycle as an operation on
   ``disp_`` is older than that operation. An operation that reads the
   load's register waits for the load data.
#. ``disp_srcv`` is set for every source that the operation reads.

Under these rules each source reads the value that the latest earlier writer
of its register left, in the order of acceptance. A load is ordered at the
acceptance of its destination on ``disp_ld_``. Each accepted load
destination takes exactly one ``ld_`` transfer. Loads are written in the
order of their ``ld_`` transfers, and an operation and a load write complete
in either order.

5. Registers
============

Addresses are byte offsets. Reserved bits read as zero and ignore writes.
The counters are 32 bits wide and wrap. The register map is given below, in
which the reset column names the reset that sets each value.

.. list-table::
   :header-rows: 1
   :widths: 8 15 7 17 53

   * - Offset
     - Name
     - Type
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - none
     - 0x7C0A0101. Bits 31 to 16 PART (0x7C0A), bits 15 to 8 MAJOR (1),
       bits 7 to 0 MINOR (1). Release 1.0 reads 0x7C0A0100
   * - 0x004
     - CTRL
     - RW
     - 0x2 (reg_rst_n)
     - Bit 0 CG_FORCE: the slices' root clock gates and the issue queue's
       clock gates are held open. Bit 1 CNT_EN: the counters run. Bit 2
       SNAP: a write of 1 copies the three counters into the snapshot
       registers (section 5.1). SNAP reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x17 (rst_n)
     - Bit 0 queue empty (no operation waiting to be picked), bit 1 load
       buffer empty (a load counts from the cycle after its ``ld_`` transfer
       to its buffer read), bit 2 pipes empty (no picked operation, load
       write or store data still to report, each counted up to and including
       its report cycle), bit 3
       MBIST running, bit 4 core in reset. Bits 0 to 3 show the cluster as
       it was in the previous ``clk`` cycle
   * - 0x010
     - CYCLES
     - RW
     - 0 (rst_n)
     - ``clk`` cycles counted while CNT_EN is set
   * - 0x014
     - IDLE_CYCLES
     - RW
     - 0 (rst_n)
     - ``clk`` cycles with STATUS bits 0 to 2 set, counted while CNT_EN is
       set. MBIST cycles count, because the cluster is empty during a run
   * - 0x018
     - ISSUED
     - RW
     - 0 (rst_n)
     - Operations picked, STD included, each counted at the end of the
       cycle after its pick, while CNT_EN is set
   * - 0x020
     - MBIST_CTRL
     - WO
     - none
     - Bit 0 START: a write of 1 requests MBIST of all 30 macros (section
       7.1). Reads return 0
   * - 0x024
     - MBIST_STATUS
     - RO
     - 0 (rst_n)
     - Bit 0 RUNNING, bit 1 DONE (every macro finished), bit 2 FAIL (any
       macro failed)
   * - 0x028
     - MBIST_DONE
     - RO
     - 0 (rst_n)
     - Bit m: macro m has finished
   * - 0x02C
     - MBIST_FAIL
     - RO
     - 0 (rst_n)
     - Bit m: macro m has failed
   * - 0x030
     - SNAP_CYCLES
     - RO
     - 0 (rst_n)
     - CYCLES at the last SNAP
   * - 0x034
     - SNAP_IDLE_CYCLES
     - RO
     - 0 (rst_n)
     - IDLE_CYCLES at the last SNAP
   * - 0x038
     - SNAP_ISSUED
     - RO
     - 0 (rst_n)
     - ISSUED at the last SNAP

Responses are OKAY (0) for a mapped address and SLVERR (2) for any other
address. A read of an unmapped address returns 0. Byte strobes apply to CTRL
and MBIST_CTRL, whose bits lie in byte 0. A write with ``s_axi_wstrb`` bit 0
at 0 therefore leaves them unchanged. A write to a counter clears it
regardless of its data and strobes, and the counter then counts on from
zero. Writes to read-only registers are ignored and answered OKAY. Registers
from offset 0x010 on are kept in the core domain. Their behaviour during a
core reset is given in section 6.1.

5.1 Counter snapshot
--------------------

Software that reads CYCLES, IDLE_CYCLES and ISSUED one after another gets
values from different cycles. A write to CTRL with bit 2 (SNAP) and
``s_axi_wstrb`` bit 0 set copies all three counters, as they stand in one
``clk`` cycle, into SNAP_CYCLES, SNAP_IDLE_CYCLES and SNAP_ISSUED. The
counters count on. SNAP shares byte 0 with CG_FORCE and CNT_EN, so the same
write also sets those two bits. Software therefore writes the value that it
last wrote to CTRL with bit 2 set, which is 0x6 in normal operation. The
snapshot registers are present from release 1.1 on, and the ID register and
the TAP IDCODE tell the releases apart.

Let W be the ``reg_clk`` edge at which the write's ``s_axi_bvalid`` rises.
The copy is made at the next rising edge of ``clk``, one ``clk`` cycle
after W, and holds the counters as they stand between the two edges. A
count made at W is therefore in the copy, and a count made at the copy edge
is not. The snapshot registers keep the copy until the next SNAP or core
reset. The outcomes where a SNAP meets another request are given in
sections 8.1 and 8.4.

The macros are numbered as listed below.

============================================================= ============
Macros                                                        Numbers
============================================================= ============
Register-file copies of slice k, even half, read ports 0 to 2 6k to 6k+2
Register-file copies of slice k, odd half, read ports 0 to 2  6k+3 to 6k+5
Payload macros                                                24 and 25
Load-buffer macro k                                           26+k
============================================================= ============

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` through two stages for both assertion
and release. Let E0 be the first rising edge of ``clk`` that samples
``rst_n`` low. Transfers on ``disp_``, ``disp_ld_`` and ``ld_`` can still
complete at E0 and E1. Reports on ``cmpl_`` and ``st_`` that are valid at
those edges are good. From the cycle after E1 the ready outputs of these
ports and the valid outputs of ``cmpl_`` and ``st_`` are low. The core logic
takes its reset state at E2. The reported tags (``cmpl_even_rob``,
``cmpl_odd_rob``, ``cmpl_ld_dst``, ``st_rob`` and ``st_stid``) are 0 from E2
until the next report on their own channel. Operations and loads accepted before the reset and
not yet reported are lost without a report.

Let R0 be the first rising edge of ``clk`` that samples ``rst_n`` high
again. The core leaves reset after R1. ``disp_ready``, ``disp_ld_ready`` and
``ld_ready`` are high in the cycle after R1, and a transfer can complete at
R2. In silicon each of these edges can come one cycle later, because the
first synchronizer stage can resolve late. ``rst_n`` must be held low for at
least four rising edges of a running ``clk``.

After a core reset the queue and the load buffer are empty and all registers
are ready. A register keeps its contents, except a register with a write in
flight at the reset, whose contents are undefined. CYCLES, IDLE_CYCLES and
ISSUED are zero, as are SNAP_CYCLES, SNAP_IDLE_CYCLES and SNAP_ISSUED, an
MBIST run is stopped, and MBIST_STATUS, MBIST_DONE and MBIST_FAIL are zero.
CTRL keeps its value.

STATUS reads 0x17 from E2 until R2, with bit 4 set and bits 0 to 2 showing
an empty cluster. An access to a register from offset 0x010 on is accepted
during the reset, and its response is held until the core leaves reset. The
access then takes effect, and its response rises at the first ``reg_clk``
edge after R1. ID, CTRL and STATUS answer at any time, and so does an
unmapped address.

6.2 Register-port reset
-----------------------

``reg_rst_n`` is synchronized to ``reg_clk`` in the same way, with the edges
counted on ``reg_clk``. From the cycle after the second edge that samples it
low, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low. An access in progress is
dropped without a response. A write accepted before that may or may not have
taken effect. After the reset CTRL is 0x2. The core ports, the counters, the
snapshot registers and an MBIST run are not affected. The counters keep
counting because CNT_EN is set. In the first ``reg_clk`` cycle out of reset
the port accepts an access.

6.3 Test reset
--------------

``trst_n`` resets the test access port asynchronously. While ``trst_n`` is
low, the TAP is in Test-Logic-Reset with IDCODE selected and ``tdo`` at 0.
It follows ``tms`` from the first rising edge of ``tck`` after ``trst_n``
rises. A test reset changes nothing outside the TAP. The MBIST request
register of the TAP has no reset. A request raised before the reset is
therefore kept until the core side acknowledges it (section 7.3). A start
that has passed Update-DR but has not yet raised its request is dropped, and
the status copy of MBIST_STATUS is cleared. After power-up the request
register can hold a request. The core side holds its acknowledge high while
the core is in reset, which closes such a request without starting MBIST.

6.4 Test mode
-------------

``scan_en`` and ``test_mode`` are 0 in functional operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, and ``rst_n`` and
``reg_rst_n`` act at the next edge. The root clock gate of each slice is
then open. ``scan_en`` at 1 opens all clock gates. On the netlists, which
contain the chains, it shifts each chain by one bit per cycle. In the RTL
``scan_out`` is tied to 0.

7. MBIST and test access port
=============================

7.1 MBIST
---------

MBIST tests all 30 macros at the speed of ``clk``. It is started by writing
1 to MBIST_CTRL bit 0, or by the TAP instruction MBIST_START. The start is
decided in the ``clk`` cycle in which the request reaches the core side. For
a register-port start this is the ``clk`` cycle that begins at the
``reg_clk`` edge at which the write's ``s_axi_bvalid`` rises. The start
takes effect only if all of the following hold in that cycle:

* The queue and the load buffer are empty.
* No operation, load write or store data is in flight.
* No transfer on ``disp_`` or ``ld_`` completes.

For the start, an operation, load write or store data counts as in flight
up to the cycle after its report. A transfer on ``disp_ld_`` does not
prevent the start. If any of these
conditions is not met, the start is ignored and has no effect on the ready
outputs. A start while a run is in progress is ignored in the same way.

A run takes 723 ``clk`` cycles. While it is in progress, MBIST_STATUS bit 0
and STATUS bit 3 are set, and ``disp_ready``, ``disp_ld_ready`` and
``ld_ready`` are low. The results of the previous run stay in MBIST_DONE,
MBIST_FAIL and MBIST_STATUS bits 1 and 2 for up to two ``clk`` cycles after
RUNNING rises, and are then cleared. During the run the MBIST_FAIL bit of a
macro is set at its first mismatch, and its MBIST_DONE bit is set when it
finishes. DONE and the MBIST_DONE bits can be set while RUNNING is still
1. The results are final once RUNNING reads 0, and then stay until the next
run starts or a core reset.
After the run the contents of all registers are undefined. The ready state
of the registers is unchanged.

7.2 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001. Its instructions are listed below.

====== ============= ====== ======================================================
Code   Instruction   DR     Function
====== ============= ====== ======================================================
0x1    IDCODE        32     Reads 0x27C0A001 (version 2, release 1.1). Release 1.0
                            reads 0x17C0A001
0x8    MBIST_START   1      Update-DR with 1 requests an MBIST start
0x9    MBIST_STATUS  62     Bits 29 to 0 done and bits 59 to 30 fail of macros 0
                            to 29, bit 60 running, bit 61 fail of any macro
0xF    BYPASS        1      Bypass, also selected by every other code
====== ============= ====== ======================================================

``tdo`` carries data only in the Shift-IR and Shift-DR states and is 0 in
all other states.

7.3 Handshake with the core
---------------------------

An MBIST start from the TAP crosses to ``clk`` through a request and
acknowledge handshake. The handshake needs ``tck`` to run for at least eight
cycles after the Update-DR (for example in Run-Test/Idle). A start that
follows an open handshake raises its request once that handshake has closed.
A request that is still up when a core reset ends is acknowledged without
starting MBIST. Neither reset alone can therefore start a run.

MBIST_STATUS shifts out a copy of the status of the core side. While
MBIST_STATUS is the current instruction, the TAP repeats the handshake
whenever it is closed, and each acknowledge loads a copy taken in one
``clk`` cycle. A copy loaded before that, for example by the handshake of
the start itself, shows the cluster before the run. The first Capture-DR
must therefore come at least eight ``tck`` cycles after the Update-IR that
selects MBIST_STATUS. The result is read once bit 60 is 0.

8. Requests that meet
=====================

8.1 Register port
-----------------

Resets are covered in section 8.4. The outcomes where two requests meet on
the register port are given below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Read and write of one register
     - The read returns the contents after the write exactly when its
       ``s_axi_rvalid`` rises at a later ``reg_clk`` edge than the write's
       ``s_axi_bvalid``. When both rise at one edge, or the read's rises
       first, it returns the contents before the write. For a counter, the
       contents after the write are 0 and then the count from there
   * - Write to MBIST_CTRL and read of MBIST_STATUS
     - A read whose ``s_axi_rvalid`` rises after the write's
       ``s_axi_bvalid``, within the length of a run, shows RUNNING at 1 if
       the start took effect and at 0 if it was ignored
   * - Two writes, or two reads
     - Serialized by the handshakes. The second address is accepted only
       after the first response has been taken
   * - Write to MBIST_CTRL during a run
     - Ignored and answered OKAY. The run goes on
   * - Write to CTRL during a run
     - Takes effect. CG_FORCE changes nothing while the run holds the clock
       gates open
   * - Write to a counter during a run
     - Clears it as at any other time
   * - Read during a run
     - Answered at once. STATUS has bits 0 to 3 set, one ``clk`` cycle
       behind RUNNING, MBIST_STATUS has RUNNING set, CYCLES and IDLE_CYCLES
       count while CNT_EN is set, and ISSUED does not change
   * - SNAP and a change of CNT_EN in one CTRL write
     - The copy holds every count made under the old CNT_EN and none made
       under the new one. CNT_EN changes at W, so the count at W still
       follows the old value and the count at the copy edge the new one.
       A write of 0x4 to a running cluster therefore stops the counters at
       exactly the copied values
   * - SNAP while CNT_EN is 0
     - The copy equals the stopped counters
   * - SNAP after a write to a counter
     - Writes are serialized, so a clear and a SNAP never act at one edge.
       The clear acts at the first ``clk`` edge after its own W, and the
       counter counts from the edge after that. With CNT_EN set, the copy
       of CYCLES is 2n - 1 when the SNAP's W comes n ``reg_clk`` cycles
       after the clear's W
   * - SNAP as a counter wraps
     - Each counter is copied as it stood after one edge, never as a mix of
       two. A counter that wraps at the copy edge is copied as 0xFFFFFFFF,
       and one that wrapped at W or before as the count from 0
   * - SNAP and a read of a snapshot register
     - The read returns the new copy exactly when its ``s_axi_rvalid``
       rises at a later ``reg_clk`` edge than the SNAP's ``s_axi_bvalid``.
       Otherwise it returns the previous copy
   * - Write to a snapshot register
     - Ignored and answered OKAY, as for any read-only register. The
       snapshot registers change only by SNAP or a core reset
   * - SNAP during an MBIST run
     - Copies as at any other time. CYCLES and IDLE_CYCLES count during the
       run while CNT_EN is set, and ISSUED does not change, so the copy of
       ISSUED equals its value when the run started

8.2 MBIST starts
----------------

The outcomes where MBIST starts meet other requests are given below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Register-port and TAP starts in one ``clk`` cycle
     - One run. Both the write response and the TAP handshake complete
   * - A start while a run goes on, from either source
     - Ignored. The write is answered OKAY and the TAP handshake completes
   * - A start and a transfer on ``disp_`` or ``ld_`` in one cycle
     - The transfer completes and the start is ignored
   * - A start and a transfer on ``disp_ld_`` in one cycle
     - Both take effect. The load data waits until the run has ended
   * - Register-port start during a core reset
     - The write is held (section 6.1) and the start is decided in the
       ``clk`` cycle that begins at the edge at which ``s_axi_bvalid``
       rises, under the conditions of section 7.1
   * - TAP start (Update-DR) during a core reset
     - The start is either dropped or decided after the core leaves reset,
       under the conditions of section 7.1. Both outcomes are allowed
   * - TAP request still up when a core reset ends
     - Acknowledged without starting MBIST

8.3 Registers and result buses
------------------------------

Cases that break a rule of section 4 have no defined result. The outcomes
where a load write and an operation meet on one physical register or result
bus are given below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - An operation reads a register whose load is accepted on
       ``disp_ld_`` and not yet written
     - The operation waits and reads the loaded elements, with the old
       contents in elements whose ``ld_emask`` bit is 0
   * - ``disp_`` and ``disp_ld_`` in one cycle, a source of the operation
       naming the load's register
     - The load is older and the operation reads the loaded elements
       (rule 3)
   * - ``disp_`` and ``disp_ld_`` in one cycle, the operation's destination
       naming the load's register
     - Breaks rule 1
   * - A new destination for a register whose earlier load, writer or
       reader is not yet reported
     - Breaks rule 1
   * - A load write and an operation result for the same half
     - Never in one cycle. Each half reports at most one write a cycle
       (section 2.4)
   * - A load write and an operation write to different registers
     - Complete in either order. The order is free
   * - A source read in the cycle in which its producer writes the
       register
     - The operation reads the new elements, as at any later time. The
       cluster bypasses the result, so the timing of the read is not seen
       at the ports
   * - Two loads accepted on ``ld_``
     - Written in the order of their ``ld_`` transfers

8.4 Resets during transfers
---------------------------

The outcomes of a reset that meets a transfer are given below, with the
edges of section 6.1 for a core reset.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - ``rst_n`` and a transfer on ``disp_``, ``disp_ld_`` or ``ld_``
     - A transfer at E0 or E1 is taken and then lost without a report. None
       completes at the edges from E2 to R1
   * - ``rst_n`` and a report on ``cmpl_`` or ``st_``
     - Reports valid at E0 and E1 are good, and none follows until work
       accepted after the reset completes
   * - ``rst_n`` and a register-port access
     - An access to a register from offset 0x010 on is held and completes
       after R1. Other accesses complete as usual
   * - ``rst_n`` during an MBIST run
     - The run stops and its results are cleared. The macro contents are
       undefined
   * - ``rst_n`` and a SNAP
     - A CTRL write is answered during a core reset. A copy made at E0 or
       E1 is cleared at E2, and none is made at the edges from E2 to R1.
       The snapshot registers therefore read 0 after the reset, as do the
       counters
   * - SNAP in the first cycles after a core reset
     - A copy edge at R2 copies the counters as reset, all 0. A copy edge
       at R3 copies CYCLES 1, IDLE_CYCLES 1 and ISSUED 0 when CNT_EN is
       set, because the cluster is empty at R2. Later copies follow the
       counters as usual
   * - ``reg_rst_n`` and a register-port access
     - Dropped without a response. A write may or may not have taken
       effect. If it did, the counter clear, SNAP or MBIST start that it
       made still acts
   * - ``reg_rst_n`` and the snapshot registers
     - Not affected. A SNAP in the first ``reg_clk`` cycle after the reset
       copies as usual
   * - ``reg_rst_n`` during core traffic or an MBIST run
     - No effect on either
   * - ``trst_n`` during a TAP scan
     - The scan is abandoned and IDCODE is selected. An open handshake is
       kept (section 6.3)
   * - An access in the first cycle after a reset
     - Accepted, on every port (sections 6.1 to 6.3)
