.. ===========================================================================
.. so12_snapshot_partial.rst  Partial sign-off run of ECO run E4
.. ===========================================================================

============================================
SO12: partial sign-off run of ECO run E4
============================================

``signoff run signoff/vxu_top_snapshot.toml --only
equiv,rtl,electrical,frozen,goals --out build/signoff_e4_partial`` on the
database of run E4, 6 threads, 4 minutes. It checked the two failures of
SO11 and the checks that the rebuild could move::

    PASS  frozen       7 of 7 items passed
    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row vxu_top_snapshot:equiv: remove the row
    PASS  electrical   19 of 19 items passed
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row vxu_top_snapshot:rtl: remove the row
    ERROR goals        5 of 7 items passed

equiv proved 4268 of 4268 registers' next states equal to the patched
netlist, and rtl 4277 of 4277 equal to the patched RTL. Each failed only
on its pending row, which is now removed. goals could judge only the
frozen figures in a partial run (585 cells added, 255 removed, none moved
or resized, 1,217 nets routed again, all within the targets), and reported
the figures that other checks measure as missing. The whole sign-off run
of E4 has not been made.
