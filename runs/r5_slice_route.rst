.. ===========================================================================
.. r5_slice_route.rst  Slice routed again with pin keep-outs and new vias
.. ===========================================================================

=============================================
R5: slice with pin keep-outs and M4 covers
=============================================

1. Cause
========

Run SO2 failed drc on six M4.S.2 markers at the inner ends of three M4
band pins, where another net's line end stood 38 nm from the pin on its
own track, and run SO4 found 1,290 M4.W.3 markers inside a slice copy.
The register files' M4 supply rails are 96 nm tall, and pdngen drew the
M4 cover of every V4 array on them at that height, an even multiple of
the 24 nm minimum width that the deck forbids for a drawn M4 shape. The
fakeregfile GDS is empty, so the covers are the only M4 there. The deck
samples its windows, so both faults were fixed wherever they occur: at
all 205 signal pins and on all 1,904 such vias of the six macros.

2. Fix
======

* A routing keep-out one track wide and 60 nm deep stands at the inner
  end of every signal pin on M4 and M6 (flow/scripts/pin_keepouts.tcl).
* Every via whose M4 cover is an even multiple of 24 nm tall is replaced
  by one with a 72 nm cover inside the rail, on the 24 nm grid, and one
  cut (flow/scripts/macro_vias.tcl). The cuts onto the rails are halved,
  so the drop was estimated first on the routed slice of run R3 with
  sign-off's resistances and powers: 2.66 mV on VDD against 2.48 mV,
  under the slice's 2.8 mV.
* The ECO stage gave its hold target to find_timing_paths in seconds
  where the command takes picoseconds, so it found only endpoints with
  negative slack, and runs E1 and R3 saw none under the target though
  SO2 then read +6.3 ps at FF. It now takes every endpoint under the
  target at SS, TT and FF, routes, extracts, and repeats until none is
  left.

3. Result
=========

``make slice-final slice-abstract`` from placement, at 8 threads. The
detailed route took 15 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage found six endpoints under its 8 ps target at FF (scan and
data inputs in the dot-product lanes, 6.6 ps the worst), gave each a
delay cell in one round, and the second round found none::

    round 0: hold endpoints below 8 ps: 6
    round 1: hold endpoints below 8 ps: 0
    ECO rounds: 1, delay cells: 6

The following table compares the routed slice with run R3.

============================ ============ ============
Figure                       R3           R5
============================ ============ ============
Setup slack, SS (flow)       +89.5 ps     +83.0 ps
Hold slack, worst corner     +6.4 ps      +8.0 ps
Design area                  4,314 um2    4,314 um2
Router violations            0            0
============================ ============ ============

Setup gave up 6.5 ps against R3, on a new route with the pins' tracks
kept clear and the six delay cells; it keeps 83 ps over the limit. The
sign-off run on this database is SO5.

4. ECO again
============

SO5 found 12 pins of one net 4 ps over their slew limit at SS, so the ECO
stage now repairs slew and capacitance in each round as well. Run again
from the routed database, it took four rounds: the slew repair found in
round 1, then two and three delay cells in rounds 2 and 3, each time for
endpoints that a full route moved a few ps under the 8 ps target::

    round 1: slew and capacitance violations: 12
    round 2: hold endpoints below 8 ps: 2
    round 3: hold endpoints below 8 ps: 3
    round 4: slew and capacitance violations: 0
    round 4: hold endpoints below 8 ps: 0
    ECO rounds: 4, delay cells: 11

The final stage then read +107.6 ps of setup and +8.4 ps of hold. The
timing views of this slice differ from those of the first ECO by about
1 ps on most arcs, and the LEF is unchanged. The top of run R6 was placed
and routed against the views of the first ECO. The sign-off run on this
database is SO6.
