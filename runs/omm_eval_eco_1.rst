Top, repair round on routed wires
=================================

The top's flow had no repair after detailed routing (``SKIP_INCREMENTAL_REPAIR``), and top 38's sign-off found 3,485 pins over the slew limit at SS (the worst 1.232 ns at ``scan_out[25]``), 7 over their capacitance, setup at -345.6 ps (an SDFHx1 driving 48 fF at a 637 ps slew) and hold at -95.4 ps. From commit 5aa777e the stage ``eco-top`` runs between the route and final stages: a session of its own extracts the routed wires of ``5_3_fillcell.odb`` (``flow/extract_routed.tcl``), and ``flow/eco_top.tcl`` repairs slew and load, setup and hold on them, legalizes only the new and resized cells, takes the wires off only the nets whose pins or cells changed, saves ``5_4_eco_repaired.odb``, routes those nets again and writes ``5_route.odb`` for the final stage. Its settings are in ``flow/omm_eval/eco.mk``.

It was tried on a copy of top 38's routed database (``5_3_fillcell.odb`` and its extracted wires), on six threads, with the settings of ``eco.mk``. The figures are the round's own, in ``5_4_eco.rpt``, on the flow's extraction at both corners:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, SS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Slew misses
     - Capacitance misses
     - Instances, no fill
   * - before
     - -345.6
     - -247.4
     - -94.1
     - 3,423
     - 7
     - 113,399
   * - slew and load (1,206 buffers, 557 resized)
     - -275.3
     - -195.5
     - -94.1
     - 353
     - 0
     - 114,605
   * - setup, 20 passes on half the failing endpoints
     - -144.4
     - -47.7
     - -93.1
     - 307
     - 0
     - 114,847
   * - hold, 5 ps margin
     - -144.1
     - -47.6
     - +5.0
     - 307
     - 0
     - 116,177

The round's before figures match sign-off's (-345.6 ps setup, -95.4 ps hold, 3,485 slew misses), so the flow's extraction can be trusted for the repair. It changed 4,729 cells and cleared the wires of 7,237 nets. The setup repair took about 70 minutes of the round's 90. What remains at -144 ps is in the grouper (``table_leader``, ``group_block`` and the view gates' enables), as on top 37's trial.

The first route stopped after ten minutes of pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_grouper/table_local\[445\]$_DFF_P_/SE does not have access point

The pin's net had not been touched; a cell placed beside it took its access. The script now reads the router's output for such pins, takes the wires off every net of their cells, and routes again, up to five times. The second try cleared the first pin and routed, but its rounds covered the whole band, not the changed nets alone:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 64271.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 15368.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_ret_xbar/ray_state\[30\]$_DFF_P_/SI does not have access point

Top 38's routed database held 5,771 violations, so the router's first round took the whole database apart again, as a detailed route of its own does (top 38's first round left 93,224), at about 28 GB on six threads. A second pin without access then turned up in the third round, and the retry started the route over. The slice's kit-update ECO met the same behaviour of the router (``omm_slice_eco_2.rst``). The routing part therefore costs about what a detailed route of the top costs, and a restart each time a pin loses its access; the retries' count and the rounds' figures are in ``5_4_eco.rpt``. The route had not finished when this session's records were written, and no database routed by the round exists yet. Since every repair on routed wires now costs a detailed route, setup is best met before detailed routing, and the round kept for what the router's own wires change.
