Slice, first route
==================

The slice of clock tree run cts 2f (``omm_slice_cts_2.rst``) was taken through global routing, detailed routing, fill, the final report and the GDS with ``make THREADS=6 route-slice`` and ``make THREADS=6 views-slice``, on commit 5b7888e with the flow changes of both records uncommitted. Timing below is read by ``flow/report_routed.tcl`` on ``6_final.odb``, one corner a session, with the final report's extracted parasitics, in func mode.

Global route
------------

With the vertical layers' adjustment at 0.15 the global route converged after 17 extra iterations, with no overflow. Its repair added 74 wire buffers on 43 nets with slew violations and 286 hold buffers, and the flow then read +13.8 ps of setup slack and +15.0 ps of hold slack over both corners::

    M3              248928        162923           65.45%             0 /  0 /  0
    Total          1073216        465738           43.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 318901 um

Detailed route
--------------

Detailed routing took 47 minutes on six threads, from 15,929 violations after the first pass to none after the fifth optimization pass, with 272,323 um of wire and 313,311 vias. The final report, the GDS and the three timing views (one corner a session) took 3.5 minutes more.

The nets of the macros' clock branch had been named as the buffers that drive them. The spef reader then left 5,243 of their pins unannotated, and sign-off's yosys refused the netlist. ``flow/omm_slice/clock.tcl`` now gives them a ``_net`` suffix, but the flow was not run again. The routed database was mended in place by ``flow/eco_clock_net_names.tcl``, which renames the nine nets, writes ``6_final.odb`` and ``6_final.v`` and extracts ``6_final.spef`` again; no shape changed, so the GDS stands. The views and the routed reports were then written again from that database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (flow)
     - Routed, slow
     - Routed, typical
     - Routed, fast
   * - Setup WNS (ps)
     - +13.8
     - -43.1
     - +72.9
     - +142.9
   * - Setup TNS (ps)
     - 0
     - -99.6
     - 0
     - 0
   * - Hold WNS (ps)
     - +15.0
     - +18.0
     - +20.5
     - +9.2
   * - Overflow
     - 0
     -
     -
     -
   * - Router violations
     -
     - 0
     -
     -
   * - Cells / area (um2)
     - 
     - 20,792 / 3,118.6
     -
     -

Setup lost 57 ps at the slow corner between global and detailed routing, on an output path (``ret_rays[33]``, whose SDFHx1 and INVx1 drive the wire with slews of 284 and 135 ps) and a read-address path. No repair runs after detailed routing, so both stand as misses. The cells include 1,262 hold buffers.

Not done: no repair or ECO after detailed routing, no second run of the flow with the renamed nets, and the shift mode was not read here (sign-off reads it). The pictures ``omm_slice_routed.png`` and ``omm_slice_congestion.png`` come from ``make pictures-slice``, drawn before the nets were renamed; the congestion map is that of a fresh global route of the routed database.
