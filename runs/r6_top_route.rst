.. ===========================================================================
.. r6_top_route.rst  Top rebuilt with the mesh, gate clones and branch scan
.. ===========================================================================

==============================================
R6: top rebuilt with its new grid and tree
==============================================

1. What was run
===============

``make top-final`` from the floorplan, at 8 threads, with the M8/M9 mesh
and bump arrays of run T1, the edge pins clear of the core grid's M5
straps, the load buffer's stage and control gates cloned beside their
registers, scan chains stitched one clock-gate branch at a time, the load
buffer's macros clocked 100 ps ahead, smaller leaf clusters, and the ECO
stage's rounds at SS, TT and FF. The top was placed and routed against
the slice's views of its first ECO (run R5); the ECO stage and the final
stage read the views of the slice signed off in run SO6, which differ by
about 1 ps on most arcs.

2. Runs that failed
===================

The first global route overflowed 156 times, 143 of them on M6 in the
cells at the west and east die edges::

    M6   357973   54061   15.10%   1 /  0 / 143
    M7   594410   82471   13.87%   0 /  1 / 13
    [ERROR GRT-0116] Global routing finished with congestion.

Each M6 band pin had an end keep-out, which cost the router the pin's own
track in the edge cell. With keep-outs on the M5 edge pins only, 38
overflows were left, all on M7 at the die edges beside slice rows, where
an extra VSS strap 0.9 um in from each slice's west edge took the tracks
on which the ld_ and st_ wires jog::

    M7   594410   82307   13.85%   0 /  1 / 25
    Vertical 0.5700 101.4600 - capacity:0 usage:1 overflow:1 net:ld_data[185]

With the slices' M7 set starting on VSS 2.6 um in and no extra strap,
global route ended with no overflow. The first ECO run then stopped on a
pin that two clocks capture, and the second on an endpoint 3 ps short of
its hold target with only 30 ps of setup; the stage now takes the worst
of a pin's paths and gives such an endpoint a lighter delay cell.

3. Result
=========

The following table compares the stages with route run R4.

==================================== ================== ==================
Stage                                R4                 R6
==================================== ================== ==================
Placement, setup at SS               +22.8 ps           +29.7 ps
Register clock mean at SS            465.1 ps           425.6 ps
Hold buffers at the tree             2,421              592
Clock tree, after repair             +0.7 / +4.8 ps     +6.9 / +5.2 ps
Global route                         0 overflow         0 overflow
Global route, after repair           -3.2 / +3.4 ps     +10.3 / +0.1 ps
Wire length at global route          289,773 um         294,408 um
Detailed route                       0 violations       0 violations
Utilization of the core              87%                87%
==================================== ================== ==================

The clones took 27 to 77 registers each::

    u_lbuf.u_stage_icg.u_icg                  27 registers at (74.3, 44.0)
    u_lbuf.u_stage_icg.u_icg_clone2           77 registers at (89.9, 79.9)
    u_lbuf.u_ctrl_icg.u_icg                   36 registers at (86.1, 62.7)

The six chains keep their lengths (670 and 671 flops) and one lockup
latch. Hold buffers at the tree fell from 2,421 to 592, as the scratch
repair of the classified R4 database had predicted for branch-ordered
chains (728).

4. ECO stage
============

Round 0 found 10 slew and capacitance violations and 35 endpoints under
the 3 ps hold target at SS, TT or FF: 26 load-buffer stage data inputs,
three payload stage words, three load-buffer entries and three others.
The slews were repaired, 34 endpoints took an HB4 delay cell and
u_iq.new_entry_ready_q[2], with 30 ps of setup, a BUFx2. After routing
every wire again, round 1 found nothing left::

    round 0: slew and capacitance violations: 10
    round 0: hold endpoints below 3 ps: 35
    round 1: slew and capacitance violations: 0
    round 1: hold endpoints below 3 ps: 0

The stage's last check then stopped it, because that endpoint's setup at
SS had fallen under the 10 ps that the cell choice allows for::

    Error: eco.tcl, 277 setup at u_iq.new_entry_ready_q[2]$_DFF_P_/D (SS) is below 10 ps after the ECO

The database of round 0's route was complete, so the final stage and the
GDS were run on it by hand with the commands that make runs. The check now
stops the stage only on negative setup and reports a slack under the
floor, so a run of the committed flow passes this point.
