.. ===========================================================================
.. rp1_reports.rst  Reports on the routed netlists of runs F1 and F2
.. ===========================================================================

=====================================================
RP1: reports on the routed netlists of runs F1 and F2
=====================================================

1. What was run
===============

``make reports REPORT_JOBS=10`` at commit ``8721811`` on the build of run
F2 (the slice of run F1, the top of run F2, and their sign-off runs'
voltage files). The timing and IR parts ran in one ``make reports``; the
power part did not run there and ran as ``make reports-power``. The full
reports are in build/reports; the excerpts below
are copied from them. Every figure whose paths pass a register-file macro,
and every power and IR figure, rests on the macros' typical-only views or
estimated power and is an estimate.

2. Timing
=========

Setup and hold slack in ps of the slice alone, in every mode and corner::

    mode   corner    setup WNS        TNS  miss     hold WNS        TNS  miss
    func   SS         107.6         0.0       0      18.8         0.0       0
    func   TT         307.8         0.0       0      14.5         0.0       0
    func   FF         351.3         0.0       0       8.4         0.0       0
    shift  SS        7758.8         0.0       0      18.8         0.0       0
    shift  TT        8111.9         0.0       0      14.5         0.0       0
    shift  FF        8315.1         0.0       0       8.4         0.0       0
    mbist  SS         107.6         0.0       0      18.8         0.0       0
    mbist  TT         307.8         0.0       0      14.5         0.0       0
    mbist  FF         351.3         0.0       0       8.4         0.0       0

The top, timing the slices through their views::

    mode   corner    setup WNS        TNS  miss     hold WNS        TNS  miss
    func   SS           5.6         0.0       0       4.0         0.0       0
    func   TT         124.3         0.0       0       6.4         0.0       0
    func   FF         190.5         0.0       0       3.1         0.0       0
    shift  SS        2319.7         0.0       0       4.0         0.0       0
    shift  TT        2369.8         0.0       0       6.4         0.0       0
    shift  FF        2396.5         0.0       0       3.1         0.0       0
    mbist  SS           5.6         0.0       0       4.0         0.0       0
    mbist  TT         124.3         0.0       0       6.4         0.0       0
    mbist  FF         190.5         0.0       0       3.1         0.0       0

The flat hierarchy, both netlists with each copy's parasitics::

    mode   corner    setup WNS        TNS  miss     hold WNS        TNS  miss
    func   SS           5.6         0.0       0       4.0         0.0       0
    func   TT         124.3         0.0       0       6.4         0.0       0
    func   FF         190.5         0.0       0       3.1         0.0       0
    shift  SS        2319.7         0.0       0       4.0         0.0       0
    shift  TT        2369.8         0.0       0       6.4         0.0       0
    shift  FF        2396.5         0.0       0       3.1         0.0       0
    mbist  SS           5.6         0.0       0       4.0         0.0       0
    mbist  TT         124.3         0.0       0       6.4         0.0       0
    mbist  FF         190.5         0.0       0       3.1         0.0       0

Every session of the flat timing check gave FLAT PASS, at TT as well as at
SS and FF.

3. IR drop
==========

The worst drop at a cell of each slice copy, bounded by the top's drop at
the copy's supply pins plus the slice's own worst drop (limit 2.4% per
rail at full load for both levels together)::

    rail  copy        top mV  slice mV   sum mV   sum %     
    VDD   u_slice0      8.56      2.66    11.22    1.60 ok
    VDD   u_slice1      8.80      2.66    11.46    1.64 ok
    VDD   u_slice2      9.51      2.66    12.17    1.74 ok
    VDD   u_slice3      9.67      2.66    12.33    1.76 ok
    VDD   top           9.59               9.59    1.37 ok
    VSS   u_slice0      8.43      1.92    10.35    1.48 ok
    VSS   u_slice1      8.87      1.92    10.79    1.54 ok
    VSS   u_slice2      7.85      1.92     9.77    1.40 ok
    VSS   u_slice3      8.28      1.92    10.20    1.46 ok
    VSS   top           8.64               8.64    1.23 ok

The drop map of the top is drawn below.

.. image:: ../doc/images/vxu_top_ir_map.png

4. Power
========

The cluster's power at TT from the bench's gate-level runs of the routed
netlists (``make reports-power``, run again on its own after the first
``make reports`` ended without it)::

    30 macros

      workload       cells mW   macros mW    total mW

      full_load        39.780   155.537 E   195.317 E
      idle              1.910    34.129 E    36.039 E
      partial_load      9.358   154.643 E   164.001 E

      At full load sign-off counts each macro at its Liberty power plus 2.0 mW,
      60.0 mW more here: 255.317 mW in all (E).

    Standard-cell power against full load, the specification's limits

      idle            4.8% of full load, limit 15%, ok
      partial_load   23.5% of full load, limit 40%, ok

    With the macros' Liberty power counted as well (E)

      idle           18.5% of full load
      partial_load   84.0% of full load

    Bench activity (window in ns and the bench's own lines)

The macro figures (E) rest on the register-files' typical-only Liberty
power. Counted at sign-off's Liberty power plus 2.0 mW each, the cluster
draws 255.3 mW at full load, against 256.4 mW in the top's sign-off run
F2.

