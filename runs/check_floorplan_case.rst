Floorplan check on a bad input
==============================

``make check-floorplan-case`` copies the slice's synthesized database, builds its floorplan from ``tests/cases/floorplan_west_r0.mk``, which is the slice's configuration with the west column unmirrored (``WEST_COLUMN_ORIENTATION = R0``), and runs ``flow/check_floorplan.tcl`` on it. The target passes only if the check fails. It did, on the setting and on the placed macros, whose pins then face the die edge::

    FAIL   west_orientation             flow R0, target MY
    FAIL   data_macro_facing            g_pair\[0\].u_west.u_macro pins face west, R0
    FAIL   data_macro_orientation       g_pair\[0\].u_west.u_macro R0
    FAIL   data_macro_facing            g_pair\[1\].u_west.u_macro pins face west, R0
    FAIL   data_macro_orientation       g_pair\[1\].u_west.u_macro R0
    pass   start_utilization            54.0% of 5234 um2
    5 failures
    check-floorplan-case: the check failed the bad floorplan, as it must

The same check passes on the slice's real floorplan and placement, and on the top's floorplan. The failing side of the other checks (pin side and order, halos, chains, layers, the top's rows and channels) was not tried on a bad input.
