.. ===========================================================================
.. r3_slice_grid.rst  Slice power grid for the IR-drop budget
.. ===========================================================================

=====================================
R3: slice grid over the register files
=====================================

1. Cause
========

Run SO1 measured a static drop of 2.32% on VDD and 1.61% on VSS at full
load against the slice's 0.4%. Almost all of it lay at the register files,
16.2 mV at the macros against about 3 mV in the standard cells. Each
register file draws 7.2 mW in sign-off (5.2 mW from its Liberty view and
the 2.0 mW that the configuration adds), all of it through its M4 rails,
and only one or two 0.12 um M5 straps at a 5.4 um pitch crossed each
8.36 um macro to the M6 supply pins 9.6 um apart.

2. Estimate before the run
==========================

The routed database of run E1 was given new grids in a scratch OpenROAD
session, and analyze_power_grid ran with the powers of run SO1, the
resistances that sign-off sets and the M6 supply pins as sources. With the
grid unchanged it gave 16.2 mV on VDD at the macros, as sign-off did. The
variants below are in mV, macros and standard cells separately.

==================================== =============== ===============
M5 straps: macros / core             VDD macro, std  VSS macro, std
==================================== =============== ===============
0.12 at 5.4 / 0.12 at 5.4 (SO1)      16.2, 2.9       11.3, 3.1
0.216 at 0.672 / 0.216 at 2.7        2.2, 1.6        1.8, 1.2
0.216 at 0.864 / 0.216 at 2.7        2.5, 1.6        1.8, 1.2
0.12 at 0.432 / 0.216 at 2.7         2.9, 1.6        2.1, 1.2
==================================== =============== ===============

The worst standard cells were a clock root buffer and its clock gate in
the middle of a 5.4 um rail span, and the register files' clock buffers at
the row ends beside the odd column. Wider M6 supply straps gained less
than 0.4 mV and were left as they were, so the slice's pins did not change.

3. Runs
=======

The first rebuild, with pairs 0.672 um apart over the macros, routed with
three M5 spacing violations over the odd column, where std_data wires drop
from their M6 pins and found only 0.12 um between strap pairs::

    Metal Spacing  std_data[50] VDD  (71.246, 25.013) on M5
    [INFO DRT-0199]   Number of violations = 3.

The second rebuild, with 0.864 um pairs, routed clean::

    [INFO DRT-0199]   Number of violations = 0.

It met setup with +89.5 ps at SS and hold with +6.4 ps. No endpoint was
under the ECO stage's 8 ps hold target, so the ECO left the routed database
as it was. In that case the stage first wrote the database after
extraction, which drops the router's patches, and sign-off then counted
7,617 minimum-area markers on M2; the stage now copies the routed file.

M6 use over the macro columns (design review R9) is 0.0% over the even
column and 22.1% over the odd one, from the route guides.

4. Open
=======

The measured drop is that of the whole sign-off run (SO2).
