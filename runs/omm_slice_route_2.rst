Slice, second route
===================

The slice was built again from synthesis to GDS and timing views in ``build/omm_slice`` with ``make THREADS=6 route-slice`` and then ``make THREADS=6 final-slice abstract-slice``, on commit dad0569 (whose slice files equal those of a8e1257) with this record's flow changes uncommitted. Timing in the tables is read by ``flow/report_routed.tcl`` on ``6_final.odb``, one corner a session, with the final report's extracted parasitics, in func mode; the shift mode is read by sign-off (``omm_slice_signoff_2.rst``).

Causes and fixes
----------------

Each fix answers a miss of the first route (``omm_slice_route_1.rst``, ``omm_slice_signoff_1.rst``).

- Shift hold from the request ports. The flow's constraint mode took the func mode's least input delay of 40 ps, while the shift mode takes 0, so these port paths were repaired 40 ps short. In ``constraints/omm_slice.sdc`` the flow mode now takes the least input delay of both modes, 0. The func and shift budgets are unchanged.
- Slew. Routed wires come out longer than the estimates, and 198 pins ended over the 320 ps limit. ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 make every repair before routing aim at 80% of the limits.
- Output drivers. Yosys gives each output register's Q through an inverter on QN, and the placer had put that inverter beside the port buffer at the pin, so an SDFHx1 drove up to 100 um of wire on its own (``ret_rays[33]``: 25 fF and a 284 ps slew). ``flow/omm_slice/ports.tcl``, after placement's repair, moves each such inverter beside its register and makes it an INVx4, so that a strong driver takes the wire to the port buffer; it moved 90 of the 116 outputs' inverters.
- No repair after detailed routing. A new stage, ``eco-slice`` in ``flow/omm_slice/stages.mk``, runs between the route and final stages. ``flow/extract_routed.tcl`` extracts the routed database in a session of its own, since extraction drops the router's patches from the database it works on. ``flow/eco_route.tcl`` then reads the extracted parasitics for each corner before the constraints, runs ``repair_design`` and ``repair_timing`` for setup and then hold (margins of 10% on slew and capacitance, 10 ps on setup and 5 ps on hold, set in ``flow/omm_slice/config.mk``), legalizes the new and resized cells only, routes globally for the changed nets, routes in detail, fills and connects the supplies, and writes ``5_route.odb`` for the final stage. The nets that the repair changes are estimated from placement while the rest keep their extracted wires (``est::set_parasitics_src placement``); without that, OpenROAD gives the changed nets no wire at all (EST-0027).
- Slew after the repair round. Routing every wire again left six pins of one net, driven by a BUFx6f with a fanout of 52, at 321.6 to 323.9 ps. The final stage now runs ``flow/slew_swap.tcl`` between the flow's fill and final steps: each driver of a pin over the limit takes the next faster flavour of its cell, which has the same footprint and pins, so no wire moves. Here it swapped one cell (``place3617``, BUFx6f L to SL); the worst setup and hold slack did not move.

Two of the runs stopped and were changed before this one.

- With the flow's common hold margin of 15 ps, the shift mode's input delay of 0 took 1,837 hold buffers at the clock tree (976 in the first route), and global routing then overflowed above the tag macro (83 after 30 extra iterations, GRT-0116). The slice now repairs hold to 8 ps before routing, since the repair round fixes hold again on the routed wires; the tree then took 1,252 buffers.
- The first repair round kept the wires of the nets it had not changed and routed the 117 changed nets. Its detailed route stopped twelve minutes in with DRT-1231 on ``data_tag[2]$_DFF_P_/SI``, a pin of a net that the repair had not touched. The round now routes every wire again from the guides, which global routing renews for the changed nets only; that took about 50 minutes on six threads, against 45 for the route stage.

``flow/eco_clock_net_names.tcl``, which mended the first route's clock net names after the fact, was removed: ``flow/omm_slice/clock.tcl`` names those nets correctly, and this run built them so.

Global route
------------

The tree's hold repair found 699 endpoints (-58.0 ps at ``in_rays[32]`` SI) and put in 1,252 buffers. Global routing converged with no overflow after extra iterations, and its repair added 98 buffers on 60 nets for slew, resized 8 cells for setup and put in 77 hold buffers::

    Total          1073201        471808           43.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 324918 um
    [INFO FLW-0009] Clock core_clk slack 22.835

Detailed route and the repair round
-----------------------------------

Detailed routing took 45 minutes on six threads, from 17,460 violations after the first pass to none after the seventh optimization pass, with 279,634 um of wire. Read on the routed wires, the flow mode (both corners in one session) then had 3 setup endpoints at -6.5 ps, hold at +0.7 ps and 12 pins over the slew limit. The repair round's report (``5_4_eco.rpt``)::

    before setup_wns_ps -6.5
    before hold_wns_ps 0.7
    before slew_violations 12
    repaired setup_wns_ps 10.3
    repaired hold_wns_ps 5.0
    repaired slew_violations 0
    wires_cleared 22416
    router_violations 0

It inserted 25 buffers on 21 nets for slew, swapped 6 cells' flavour for setup and put in 23 hold buffers. Its detailed route ended clean after the seventh pass, with 279,720 um of wire and 326,705 vias. The final stage's swap then read::

    before slew_violations 6
    swapped place3617 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
    after slew_violations 0

The final stage was then built once more, after a fix to the swap script's undo step (which undoes swaps that break hold, and was not taken here); its DEF and netlist came out identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1, slow
     - Route 2, before the round
     - Route 2, slow
     - Route 2, typical
     - Route 2, fast
   * - Setup WNS (ps)
     - -43.1
     - -6.5
     - +10.2
     - +107.3
     - +162.1
   * - Setup TNS (ps)
     - -99.6
     - not read
     - 0
     - 0
     - 0
   * - Hold WNS (ps)
     - +18.0 (+9.2 fast)
     - +0.7
     - +13.2
     - +13.1
     - +4.4
   * - Pins over the slew limit
     - 198 at SS (sign-off)
     - 12
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     -
     -
   * - Cells / area (um2)
     - 20,792 / 3,118.6
     -
     - 21,217 / 3,158.8
     -
     -

The column before the round is the flow mode over both corners in one session, which covers the shift mode's input delay too. The cells include 1,587 instances named as hold buffers. The worst setup path at the slow corner is now ``ret_rays[21]`` (+10.2 ps); ``ret_rays[33]``, which set the first route's worst slack, now passes.

Wall-clock times on six threads: 1 minute for synthesis, 1.5 for the floorplan, 2.5 for placement, 1 for the clock tree, 6.5 for global routing, 45 for detailed routing, 55 for the repair round with its extraction and detailed route, and about 5 for the final stage, the GDS, the three routed reports and the three timing views.

Not checked
-----------

The repair round's margins were set once and not tried at other values; each change to them costs a full detailed route. The typical corner is not repaired by the flow, only read. The move of the output inverters was not measured apart from the other fixes. The top level has not been run on the new views. The pictures ``omm_slice_routed.png`` and ``omm_slice_congestion.png`` come from ``make pictures-slice`` on this database; the congestion map is that of a fresh global route of the routed database.
