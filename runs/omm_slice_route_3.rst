Slice route 3: the tag macro's upper rail, and the repair round without buffer removal
=====================================================================================

Slice sign-off 2 missed static IR drop on VSS (1.24% against 1.0%): the worst nodes lay on the VSS rail at y = 29.70 um, just above the tag macro, which sat on the edge of the macro grid's halo and had no M2 to M5 vias between x = 45 and 71 um. A halo of 1.35 um in y on every side gave it vias but overflowed global routing above the tag macro (53, GRT-0116). Route 3 shortens the halo by one row on the upper side only (``flow/omm_slice/pdn.tcl``) and leaves the lower side as it was.

The slice was built from synthesis on four threads (commit 9eabf09 with the pdn and repair-round changes of commit 5253dbf, in a work tree of its own). The floorplan database has via stacks on that rail at each M5 VSS strap (x = 49.98, 55.38, 60.78 and 66.18 um), and the abstract is the same as before: its pins and size are unchanged, and its obstructions now take the whole outline (``flow/abstract.tcl``, commit ff98279), since their extent had followed the routed wires.

Global routing ended without overflow after 29 and 9 extra rounds, with 323,999 um of wire (324,918 um with the committed grid in the same session's build). An estimate of the static drop with OpenSTA's default activity and placement parasitics, not sign-off's method, gave at the slow corner:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst VSS node
   * - halo on every side (route 2's grid)
     - 0.68%
     - 0.88%
     - rail at y = 29.70 um
   * - upper side one row shorter (route 3)
     - 0.68%
     - 0.51%
     - x = 68.1, y = 19.98 um, between the tag macro and the east data macros

The estimate read about 0.7 of sign-off's figure on route 2 (0.88% against 1.24%).

Detailed routing took 60 minutes on four threads and ended with no violation after an eighth pass on stubborn tiles, which took the router to 18.8 GB (the other passes stayed under 9.6 GB). The repair round then stopped in its setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Run again in a session of its own, the repair failed on its third endpoint, ``in_rays[108]`` D, whose path runs through four of the shift mode's hold buffers: the first move, a buffer removal, merged a routed net across the removed buffer, and the incremental global route found no segment at the kept pin. The same session with ``-skip_buffer_removal`` ended cleanly, so the repair round now skips that move (``flow/eco_route.tcl``). The round's report (``5_4_eco.rpt``)::

    before setup_wns_ps -22.8
    before hold_wns_ps -0.9
    before slew_violations 31
    repaired setup_wns_ps 10.3
    repaired hold_wns_ps 5.1
    repaired slew_violations 0
    router_violations 0

Read on ``6_final.odb`` by ``flow/report_routed.tcl``, one corner a session, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow
     - +8.8
     - +8.1
   * - typical
     - +104.3
     - +12.2
   * - fast
     - +160.4
     - +5.7

The routed slice has 21,001 cells (1,372 of them hold buffers) and 3,142.5 um2 of cell area. Its view gives an insertion of 260.4 ps at the slow corner (263.6 ps in route 2). Sign-off of this route is in ``omm_slice_signoff_3.rst``.
