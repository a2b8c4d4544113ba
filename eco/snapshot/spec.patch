--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -95,7 +95,8 @@
        pipeline of ROB ids and the root clock-gate enables (cg_en)
    * - Register port (vxu_regs)
      - top, reg_clk
-     - AXI4-Lite slave, control bits, idle counters, MBIST start and status
+     - AXI4-Lite slave, control bits, idle counters and their snapshot,
+       MBIST start and status
    * - MBIST control (vxu_mbist_ctrl) and engine (vxu_mbist_engine)
      - top and slice
      - start conditions, the TAP handshake and one engine for the macros
@@ -395,9 +396,10 @@
 From, to            Signals                                    Scheme
 =================== ========================================== ====================================================
 reg_clk to clk      CG_FORCE, CNT_EN                           static levels, synchronous paths
-reg_clk to clk      counter clears, MBIST start                one reg_clk cycle pulses (two clk cycles), reduced to
+reg_clk to clk      counter clears, SNAP, MBIST start          one reg_clk cycle pulses (two clk cycles), reduced to
                                                                one clk cycle by an edge detector on the clk side
-clk to reg_clk      status, counters, MBIST status, core reset synchronous paths
+clk to reg_clk      status, counters, snapshot registers,      synchronous paths
+                    MBIST status, core reset
 tck to clk          TAP request                                two-stage synchronizer (vxu_sync), command held
                                                                stable from before the request until the acknowledge
 clk to tck          TAP acknowledge, MBIST status copy         two-stage synchronizer for the acknowledge, status
@@ -415,6 +417,15 @@
 TAP. The reg_clk tree is balanced against clk at the flip-flops of the
 register port.
 
+A SNAP write reaches the counters as a one reg_clk cycle pulse, like a
+clear. An edge detector passes its first clk cycle, in which one clock gate
+opens and the 96 snapshot flip-flops copy the three counters at one edge.
+The snapshot flip-flops sit beside the counters, and their path to
+s_axi_rdata is one clk cycle, like the counters' own, so it takes no
+exception. Their clock gate is clocked from the net of the counters' gates,
+and a root buffer with four leaf buffers below it drives the 96 flip-flops,
+so that they see the counters' insertion delay.
+
 10. Resets
 ==========
 
@@ -499,6 +510,10 @@
      - cleared
      - keep counting (CNT_EN returns to 1)
      - unaffected
+   * - Snapshot registers (SNAP_CYCLES, SNAP_IDLE_CYCLES, SNAP_ISSUED)
+     - cleared
+     - unaffected
+     - unaffected
    * - CTRL
      - kept
      - 0x2 (CG_FORCE 0, CNT_EN 1)
@@ -667,6 +682,7 @@
 * the iss\_ and ldw\_ registers by their valid
 * the store register by its valid
 * the counters by CNT_EN
+* the snapshot registers by SNAP, and during reset so that they clear
 
 12.2 Target
 -----------
@@ -709,6 +725,15 @@
 vxu_top   6      scan_in[21:16]             4,023            670 to 671
 ========= ====== ========================== ================ ==============
 
+The snapshot ECO of release 1.1 adds 103 scan flip-flops to the top and
+removes 4 (the register port's address-decode flip-flops that synthesis
+rebuilt). Each clock branch of new flip-flops joins a chain as one run, next
+to flip-flops of its own clock, where the chain changes branch. The 97 new
+clk flip-flops (the 96 copies and the SNAP edge detector) join chain 0, and
+the 6 new reg_clk flip-flops join chain 5 after its lockup latch, so no new
+lockup latch is needed. The top's chains then hold 670 to 767 flip-flops,
+4,123 in all (767, 671, 671, 670, 671 and 673).
+
 No chain may exceed about 1,100 flip-flops. At the 100 MHz shift rate the
 longest chain loads in 6.7 us. The scan flip-flop has only an inverted
 output, and the chain data is inverted at each cell whose QN feeds the next
@@ -1174,13 +1199,21 @@
 test=queue_full      full queue with a load destination pending under load traffic, full load
                      buffer, claims against slot-8 operations
 test=reset_core      rst_n alone at random phases under full traffic, with a dot product in
-                     flight and an ALU operation for the same bus in the first cycle after
+                     flight and an ALU operation for the same bus in the first cycle after,
+                     SNAP with its copy edge at each of E0 to E2, inside the reset and at R1
+                     to R4, a copy across a carry into bit 16 of the counters
 test=reset_reg       reg_rst_n alone under register traffic and core traffic, accesses during a
-                     core reset, an access in the first cycle after each reset
+                     core reset, an access in the first cycle after each reset, a copy kept
+                     through a register-port reset and a SNAP in its first cycle after
 test=reset_tap       TAP MBIST start with tck stopped and rst_n pulsed, trst_n one to three clk
                      cycles after a request, IDCODE
-test=mbist           MBIST of all 30 macros from the register port, ready outputs during the run
-test=registers       register map, byte strobes, unmapped addresses, counters
+test=mbist           MBIST of all 30 macros from the register port, ready outputs during the
+                     run, a SNAP during a run
+test=registers       register map, byte strobes, unmapped addresses, counters, SNAP copies
+                     checked to the clk edge in an idle cluster and with a pick every cycle,
+                     SNAP with CNT_EN changed or 0, the 2n - 1 rule after a clear, a read of
+                     a snapshot register before, with and after a SNAP, writes to the
+                     snapshot registers
 ==================== ==========================================================================
 
 The testbench asserts that load data follows the acceptance of its
@@ -1331,4 +1364,91 @@
 the floorplan and scan targets of sections 13 and 17. CI then runs
 ``signoff run --early`` on that slice database and on the synthesized netlist of the top, followed by the short
 project checks. Each target still missed is listed in ``signoff/pending``
-with its figure until one full run passes at every level.
\ No newline at end of file
+with its figure until one full run passes at every level.
+22. Counter snapshot ECO
+========================
+
+Release 1.1 adds the counter snapshot (interface specification, section
+5.1) as an ECO on the routed top of release 1.0. The RTL, bench,
+specification and model changes are patches in eco/snapshot, which make
+applies to a copy of the frozen sources. The slices are not touched, and
+make still rebuilds release 1.0.
+
+22.1 Netlist patch
+------------------
+
+The patched RTL is synthesized with the top's settings. A comparison of the
+two synthesized netlists then finds each register, clock-gate or macro
+input and each output port whose logic cone has changed. Registers keep
+their names through synthesis and are the common points of the two
+netlists, and each cone is compared by its function of those points over
+random words. Only the changed cones are taken into the database. A gate of
+a changed cone is reused where release 1.0 has a gate with the same values
+over the random words and the same leaves under the same name, and is
+otherwise created. Gates of release
+1.0 that lose all their loads are removed, and a scan flip-flop that then
+drives only its chain is taken out of the chain. The changed cones are
+listed below.
+
+================================= ======= ==================================
+Root                              Count   Cause
+================================= ======= ==================================
+s_axi_rdata, s_axi_rresp[1]       33      three new read words, new ID
+r_valid, b_valid, s_axi_bresp[1]  3       new words held during a core reset
+enable of the read clock gate     1       same
+cg_force, cnt_en, cnt_clear,      6       read a rebuilt address-decode
+mbist_start_req                           flip-flop
+TAP dr_shift[28], dr_shift[29]    2       IDCODE version 2
+new registers (104)               209     snapshot, SNAP pulse, write data
+                                          bit 2, address decode
+================================= ======= ==================================
+
+Synthesis rebuilds four address-decode flip-flops of the register port
+under new numbers. They are created under the ECO's prefix, and the old
+ones that no longer drive logic are removed. Two cones are taken as equal
+when their values agree over the random words and neither reads a leaf,
+such as a rebuilt flip-flop, that only its own netlist has. An input that
+release 1.0 left unread (s_axi_wdata[2]) gets an input buffer at its pin.
+
+22.2 Placement, clock and scan
+------------------------------
+
+New cells start at the mean of the pins that they connect to and are then
+legalized with every cell of release 1.0 locked, so no cell of release 1.0
+moves. The snapshot's clock gate takes its clock from the net of the
+counters' gates, and a root buffer and four leaf buffers (BUFx12f, 24
+flip-flops each) drive the 96 copies, as the tree builder did for the
+counters. New scan enable pins take one BUFx4 for each group of 24, below
+the nearest leaf of the scan enable tree. New flip-flops join the chains as
+described in section 13.
+
+22.3 Routing and timing
+-----------------------
+
+Only nets whose pins changed lose their wires, and they are routed again
+incrementally. Hold is then repaired in rounds on extracted parasitics, as
+in the ECO stage of release 1.0. Each round is extracted in a session of its
+own, gives a delay cell to every endpoint under 3 ps of hold at SS, TT or
+FF, and routes only the nets that it changed.
+
+22.4 Targets
+------------
+
+The ECO's targets are goals of its sign-off configuration. They follow from
+the patch: about 415 created gates, 104 registers, 5 clock buffers, 5 scan
+enable buffers, an input buffer and a few tie and delay cells are added,
+and about 235 cells of the replaced cones are removed.
+
+================ ======== ===================================================
+Figure           Target   Reason
+================ ======== ===================================================
+Cells added      <= 600   created gates, registers and buffers, with room for
+                          about 50 delay cells
+Cells removed    <= 300   the gates, buffers and flip-flops of replaced cones
+Cells moved      0        every cell of release 1.0 is locked
+Cells resized    0        repair adds delay cells and resizes nothing
+Nets rerouted    <= 1,300 about 800 nets with changed pins and the nets of
+                          the delay cells, and the nets beside them whose
+                          wires the detailed router moves, about a third
+                          as many again
+================ ======== ===================================================
