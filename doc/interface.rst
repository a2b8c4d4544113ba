.. ===========================================================================
.. interface.rst  Ports, operations and registers of the cluster
.. ===========================================================================

=====================================
chongzuo-vxu interface specification
=====================================

1. Overview
===========

chongzuo-vxu executes 256-bit integer SIMD operations for one core. Every
register is 256 bits wide and holds eight 32-bit elements. Element ``i``
occupies bits ``32*i+31`` to ``32*i``. A 32-bit element holds four 8-bit or
two 16-bit sub-elements, little-endian within the element. The cluster owns
128 physical registers, ``p0`` to ``p127``, named by a 7-bit tag. Registers
with an even tag form the even half of the register file, those with an odd
tag the odd half.

All ports except the register port and the test access port are sampled on
the rising edge of ``clk``. A transfer on a valid/ready pair takes place in a
cycle in which both are high. A valid that has been raised is held, with its
data, until the transfer takes place. Ready may depend on nothing but state
inside the cluster.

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
tck            in    1       Test clock, 100 MHz, asynchronous to clk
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
``disp_ld_``, which has its own valid and ready and takes no queue entry.
The fields of an operation are listed below.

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

2.3 Load data
-------------

Load data for a register arrives on ``ld_`` after its destination has been
accepted on ``disp_ld_``. The load buffer holds 64 entries.

============== ===== ======= ====================================================
Port           Dir   Width   Description
============== ===== ======= ====================================================
ld_valid       in    1       Load data is offered
ld_ready       out   1       The load buffer has a free entry and the cluster is
                             out of reset and not running MBIST
ld_dst         in    7       Destination register
ld_emask       in    8       Element write mask
ld_data        in    256     Data
============== ===== ======= ====================================================

2.4 Store data and completion
-----------------------------

Store data has no ready, because dispatch sends a store-data operation only
when the load-store unit has room for its data. Completion reports every
operation other than STD in its write-back cycle, on the channel of the half
that its destination belongs to. The load-write channel reports every load
write in its write-back cycle.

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
``st_``, and operations complete out of program order. A register reported
on ``cmpl_ld_`` holds the loaded elements from the next cycle. No output of
this section has a ready, and every valid is high for one cycle for each
report.

2.5 Register port
-----------------

The register port is an AXI4-Lite slave on ``reg_clk`` with 12-bit addresses
and 32-bit data. ``AWPROT`` and ``ARPROT`` are not present. Responses are
OKAY (0) for a mapped address and SLVERR (2) for any other.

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

Byte strobes apply to CTRL and MBIST_CTRL, whose bits lie in byte 0. A write
to a counter clears it whatever its data and strobes, and the counter then
counts on from zero. Writes to read-only registers are ignored and answered
OKAY, and a read of MBIST_CTRL returns zero. When a read and a write of one
register are in progress together, the order between them is free, and the
read returns the contents from before or after the write. Registers from offset
0x010 on are kept in the core domain, and section 6.1 gives their behaviour
during a core reset.

3. Operations
=============

Each operation works element by element at its element size within every
32-bit element, and writes the 32-bit elements whose mask bit is set. The
other elements of the destination keep their contents. ``a``, ``b`` and ``c``
are sources 0, 1 and 2. Saturation, comparison, minimum and maximum treat the
operands as signed when ``disp_signed`` is 1.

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
same element of a and b, signed when ``disp_signed`` is 1, and the sum wraps
at 32 bits. ``disp_op`` and ``disp_esize`` are ignored. Sources are a, b and c.

3.4 Store data (class 3)
------------------------

The operation reads source 0 and presents all 256 bits on ``st_data`` with
its ROB id and store id. It writes no register and uses no result bus.

4. Ordering rules of dispatch
=============================

The cluster relies on the rules below. A stream that breaks one has no
defined result.

#. A register may become a destination again, on ``disp_`` or on
   ``disp_ld_``, only after every earlier operation that writes it has been
   reported on ``cmpl_``, every earlier load to it on ``cmpl_ld_``, and every
   earlier operation that reads it on ``cmpl_`` or ``st_``. A masked write
   therefore targets the register that already holds the other elements,
   after its earlier writers and readers are complete.
#. Load data for a register follows the acceptance of its destination on
   ``disp_ld_``. Data offered in the same cycle as the destination, or
   before it, breaks this rule.
#. A load destination accepted in the same cycle as an operation on
   ``disp_`` is older than that operation. An operation that reads the
   load's register waits for the load data.
#. ``disp_srcv`` is set for every source that the operation reads.

Under these rules every source reads the value that the latest earlier
writer of its register left, in the order of acceptance, where a load is
placed at the acceptance of its destination on ``disp_ld_``. Each accepted
load destination takes exactly one ``ld_`` transfer. Loads are written in the
order of their ``ld_`` transfers, and an operation and a load write complete
in any order.

5. Registers
============

The register map is given below. Reserved bits read as zero and ignore
writes. Counters count core-clock cycles and wrap.

====== ============= ===== ===================================================
Offset Name          Type  Contents
====== ============= ===== ===================================================
0x000  ID            RO    0x7C0A0100
0x004  CTRL          RW    Bit 0 CG_FORCE: the slices' root clock gates
                           and the issue queue's clock gates open.
                           Bit 1 CNT_EN: idle counters run. Reset 0x2
0x008  STATUS        RO    Bit 0 queue empty, bit 1 load buffer empty,
                           bit 2 pipes empty (no picked operation or load
                           write still to report), bit 3 MBIST running,
                           bit 4 core in reset
0x010  CYCLES        RW    Core cycles counted while CNT_EN is set, cleared
                           by a write
0x014  IDLE_CYCLES   RW    Cycles with an empty queue, an empty load buffer
                           and empty pipes, cleared by a write
0x018  ISSUED        RW    Operations picked, cleared by a write
0x020  MBIST_CTRL    WO    Bit 0 START: starts MBIST of all 30 macros when the
                           cluster is idle, else ignored
0x024  MBIST_STATUS  RO    Bit 0 RUNNING, bit 1 DONE (every macro finished),
                           bit 2 FAIL (any macro)
0x028  MBIST_DONE    RO    Bit m: macro m has finished
0x02C  MBIST_FAIL    RO    Bit m: macro m failed
====== ============= ===== ===================================================

Macros are numbered as follows: slice k's register-file copies are
``6k`` to ``6k+5`` (even half read ports 0 to 2, then odd half read ports 0
to 2), the payload macros 24 and 25, and load-buffer macro k is ``26+k``.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` through two stages for both assertion
and release. Let E0 be the first rising edge of ``clk`` that samples
``rst_n`` low. Transfers on ``disp_``, ``disp_ld_`` and ``ld_`` can still
complete at E0 and E1, and reports on ``cmpl_`` and ``st_`` that are valid at
those edges are good. From the cycle after E1 the ready outputs of these
ports and the valid outputs of ``cmpl_`` and ``st_`` are low, and the core
logic takes its reset state at E2. The reported tags (``cmpl_even_rob``,
``cmpl_odd_rob``, ``cmpl_ld_dst``, ``st_rob`` and ``st_stid``) are 0 from E2
until the next report.
Operations and loads accepted before the reset and not yet reported are lost
without a report.

Let R0 be the first rising edge of ``clk`` that samples ``rst_n`` high again.
The core leaves reset after R1. ``disp_ready``, ``disp_ld_ready`` and
``ld_ready`` are high in the cycle after R1, and a transfer can complete at
R2. In silicon each of these edges can come one cycle later, because the
first synchronizer stage can resolve late. ``rst_n`` must be held low for at
least four rising edges of a running ``clk``.

After a core reset the queue and the load buffer are empty and every
register is ready. A register keeps its contents, except one with a write in
flight at the reset, whose contents are undefined. CYCLES, IDLE_CYCLES and
ISSUED are zero, an MBIST run is stopped, and MBIST_STATUS, MBIST_DONE and
MBIST_FAIL are zero. CTRL keeps its value.

While the core is in reset, STATUS bit 4 reads 1, and once the core logic
has taken its reset state at E2 the other bits show an empty cluster
(STATUS 0x17). An access to a register from offset 0x010 on is accepted, and
its response is held until the core leaves reset. The access then takes
effect and completes. ID, CTRL and STATUS answer at any time.

6.2 Register-port reset
-----------------------

``reg_rst_n`` is synchronized to ``reg_clk`` in the same way, with the edges
counted on ``reg_clk``. From the cycle after the second edge that samples it
low, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
and ``s_axi_rvalid`` are low, and an access in progress is dropped without a
response. A write accepted before that may or may not have taken effect.
After the reset CTRL is 0x2. The core ports, the counters and an MBIST run go
on unaffected, and the counters keep counting because CNT_EN is set. In the
first ``reg_clk`` cycle out of reset the port accepts an access.

6.3 Test reset
--------------

``trst_n`` resets the test access port asynchronously. The TAP is in
Test-Logic-Reset while ``trst_n`` is low, with IDCODE selected, and it
follows ``tms`` from the first rising edge of ``tck`` after ``trst_n`` rises.
A test reset changes nothing outside the TAP. The TAP's MBIST request
register has no reset, so a request raised before the reset is kept until
the core side acknowledges it (section 7.3). After power-up that register can
hold a request. The core side holds its acknowledge high while the core is in
reset, which closes such a request without starting MBIST.

6.4 Test mode
-------------

``scan_en`` and ``test_mode`` are 0 in functional operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and
``reg_rst_n`` act at the next edge, and the root clock gate of every slice is
open. On the netlists, which carry the chains, ``scan_en``
at 1 shifts every chain by one bit a cycle and opens every clock gate.

7. MBIST and test access port
=============================

7.1 MBIST
---------

MBIST tests all 30 macros at the speed of ``clk``. It is started by writing
1 to MBIST_CTRL bit 0, or by the TAP instruction MBIST_START. The start is
decided in the ``clk`` cycle in which the request reaches the core side. It
takes effect only if STATUS bits 0 to 2 are set in that cycle and no
transfer on ``disp_`` or ``ld_`` completes in it. Otherwise it is ignored and
has no effect on the ready outputs, as is a start while a run goes on. While a run goes on, MBIST_STATUS bit 0 and STATUS bit
3 are set and ``disp_ready``, ``disp_ld_ready`` and ``ld_ready`` are low. Each
macro's bits in MBIST_DONE and MBIST_FAIL are set as it finishes. After the
run the contents of every register are undefined, and the ready state of the
registers is unchanged.

7.2 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are listed below.

====== ============= ====== ======================================================
Code   Instruction   DR     Function
====== ============= ====== ======================================================
0x1    IDCODE        32     Reads 0x17C0A001
0x8    MBIST_START   1      Update-DR with 1 requests an MBIST start
0x9    MBIST_STATUS  62     Bits 29 to 0 done and bits 59 to 30 fail of macros 0
                            to 29, bit 60 running, bit 61 fail of any macro
0xF    BYPASS        1      Bypass, also selected by every other code
====== ============= ====== ======================================================

``tdo`` carries data only in the Shift-IR and Shift-DR states.

7.3 Handshake with the core
---------------------------

An MBIST start from the TAP crosses to ``clk`` on a request and acknowledge
handshake, which needs ``tck`` to run for at least eight cycles after the
Update-DR (for instance in Run-Test/Idle). A new request must wait until
then. A request that is still up when a core reset ends is acknowledged
without starting MBIST, so neither reset alone starts a run. MBIST_STATUS
captures a copy of the status that the core side keeps. While a run goes on
its bits can come from different cycles, so the result is read once bit 60
is 0.
