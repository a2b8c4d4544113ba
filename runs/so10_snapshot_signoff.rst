.. ===========================================================================
.. so10_snapshot_signoff.rst  First sign-off run of the snapshot ECO
.. ===========================================================================

============================================
SO10: first sign-off run of the snapshot ECO
============================================

``make signoff-snapshot`` on the third ECO database of run E3 (section 2
of its record). Two checks failed, and the run was stopped before drc,
ir, rtl, mutants, levels, goals and record had reported, because both
faults needed a new ECO database. Every other check that had reported
passed, frozen among them (229 cells removed, 554 added, none moved or
resized, 1,145 nets routed again), with setup and hold met in every mode
and corner. The two failures were::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wdata[2]
    FAIL  equiv        5 of 6 items passed
            fail registers: 6 of 4268 registers' next states differ from the synthesised netlist:
            u_regs.cg_force, u_regs.cnt_clear[0], u_regs.cnt_clear[1], u_regs.cnt_clear[2],
            u_regs.cnt_en and 1 more

s_axi_wdata[2] was an unread input in release 1.0 and had no input buffer.
The patch now gives such a port a BUFx2 at its pin. The six registers read
an address-decode flip-flop that synthesis rebuilt under another number.
The cone comparison took their old and new cones for equal, because their
values differ only for one write address, which the random words did not
reach. A cone that reads a leaf that only one netlist has now counts as
changed, and the comparison then lists exactly these six roots in
addition. The fixes and the run that followed are in the record of E3.
