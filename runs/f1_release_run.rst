.. ===========================================================================
.. f1_release_run.rst  make signoff from an empty build folder
.. ===========================================================================

=================================================
F1: make signoff from an empty build folder
=================================================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``e3631fd``, with an empty build folder, on a machine that had none of the
earlier runs' files. The flow stages ran with 8 threads, and the slice's
sign-off ran on 4 cores beside the top's flow.

The run stopped after the top's detailed route, 2 hours in, because the
top's ECO stage reads the slice's TT view and no rule had built it: the
stage did not name that view as an input. Commit ``89f74e9`` names it, and
``make signoff SIGNOFF_FLAGS=--record`` then ran again at that commit in the
same build folder. The stages before the ECO stage have the same inputs in
both commits, so their stamps stood; the TT view, the top's ECO and final
stages and both sign-off runs ran again. The top's sign-off failed its
slack check, and the project's own checks were not run on that database
(section 5).

2. Slice
========

The slice took 75 minutes from synthesis to its final stage: detailed
route 15 minutes, the ECO stage 50 minutes (4 rounds, 11 delay cells, no
slew or hold endpoint left). Its sign-off run passed at both commits::

    PASS  lock         2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 88 windows; --seed draws others
    SIGNOFF PASS vxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that the run wrote to runs/signoff.csv equals that of run SO6
to the last digit: setup +107.6 ps at SS, hold +8.4 ps at FF, 2,875.8 um2
of cells, 125,440 um of wire and 50.86 mW at TT. The slice's flow repeats
exactly at a fixed thread count.

3. Top flow
===========

The top's flow, placed on the views of this slice, is summarised below.
Slack is the flow's own at SS and FF.

====================== ======================================================
Stage                  Result
====================== ======================================================
Detailed placement     setup +36.2 ps
Clock tree             535 hold buffers; setup +11.0 ps, hold +4.6 ps
Global route           109 hold buffers; setup +6.8 ps, hold +3.7 ps
Detailed route         0 violations, 251,658 um of wire, 20 minutes
ECO stage              41 slew and capacitance misses and 34 hold endpoints
                       under 3 ps in round 0; 3 rounds, 38 delay cells
Final stage            setup -6.5 ps, hold +3.1 ps, 87% of the core
====================== ======================================================

The clock tree added 535 hold buffers, against 2,421 in route run R4
before the causes that record H1 found were fixed.

4. Top sign-off
===============

The top's sign-off run failed one check::

    FAIL  slack        61 of 63 items passed
            fail setup/func/SS: -0.007311 ns (at least 0), ld_valid to u_lbuf.u_ctrl_icg.u_icg/ENA;
                 2 of 9235 endpoints miss, by 0.007908 ns in all
            fail setup/mbist/SS: -0.007311 ns (at least 0), ld_valid to u_lbuf.u_ctrl_icg.u_icg/ENA;
                 2 of 9614 endpoints miss, by 0.007908 ns in all

Every other check that had run by then passed: electrical, corners,
routing, LVS, clocks, constraints, power, macros, gatesim and IR among
them. The run was stopped once the miss was known, so the DRC, mutant,
rtl, levels and record checks did not run on this database, and it wrote
no figures to runs/signoff.csv.

The failing path starts at the ld_valid port, whose 580 ps budget counts
from the clock of the load buffer's entry registers (443 ps at SS). It
runs through five cells into the enable of the load buffer's control
gate, which is clocked at the root of its branch, 291 ps at SS. The
second-to-last cell is an RVT AND5x1 of 69 ps. The ECO stage mends hold
and slew only, and detailed routing had taken 13 ps from the path since
global route.

5. Fix and continuation
=======================

A new stage after the ECO stage swaps each cell on a data path under 5 ps
of setup at SS to the SLVT cell of the same function and size, which has
the same footprint and pins, so that no wire changes. A swap that would
take the hold slack through the cell under the 3 ps target at any corner,
or lower than it was, is undone. The stage is part of the top's flow from
commit ``4f18fa8``; the continuation of this run on it is run F2.
