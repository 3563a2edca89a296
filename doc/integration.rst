Integration notes
=================

These notes are for the team that places ``omm_eval`` in the ray-tracing core. The port behaviour is specified in :doc:`interface`, the floorplan and pin order in :doc:`floorplan`.

Neighbours
----------

The traversal unit sits next to the south edge, beside the hit and result pins, and drives the hit port with at most 360 ps of its own delay after the core clock edge. It takes the result port within 410 ps of the edge. The L1 is farther away: it sees the fill request port 455 ps after the edge and drives the fill data port 625 ps after the fill clock edge. These are the budgets that the evaluator is closed against.

The traversal unit must keep the warp framing of the hit port: four beats on consecutive cycles once beat 0 is taken, and configuration beats only between warps. After a core reset it abandons unanswered hits and starts again with beat 0 of a whole warp or with a configuration beat.

The L1 must drop the answers to every request that it took before its return path left the fill reset, must let its return path leave reset within four ``fill_clk`` cycles after ``fill_rst_n`` rises, must send the four beats of an answer without another answer's beats between them, and must answer a request within seven core resets of taking it.

Clocks and resets
-----------------

``clk`` carries the 1.1 GHz core clock and ``fill_clk`` the 800 MHz fill clock, which has no phase relation to the core clock. ``clk`` and ``rst_n`` are in the middle of the south edge, and ``fill_clk`` and ``fill_rst_n`` at its east end beside the fill ports, which are the only logic that they serve. Each clock's tree starts at its pin. In scan shift both clocks run at 100 MHz.

``rst_n`` and ``fill_rst_n`` are active low and may be asserted asynchronously. Each must stay low for at least 10 ns (8 fill clock cycles) with both clocks running, and both must be asserted at power-up. Either reset may be pulsed alone during traffic.

Test
----

``test_mode`` and ``scan_en`` must be held at 0 in functional use. The 41 scan chains are listed in :doc:`specification` (Test). Chain 8 belongs to the fill clock and the others to the core clock.

Power
-----

The evaluator is fed from the GPU's grid through its own M9 straps, which run north to south at 21.6 um pitch, VSS at x = 499.88 - 21.6n um for n = 0 to 23 and VDD 2.0 um east of each. The drop analysis assumes that the GPU's grid meets every one of these 48 straps at y = 22.0 + 43.2k um for k = 0 to 6, 168 feed points a rail, and holds each point at the nominal supply over a 1.6 by 1.6 um square, the strap's width. The drop in the GPU's grid down to these points is not part of the evaluator's budget (1.5% at the top on top of 1.0% in each slice), and the grid's widths, pitches and budget are given in :doc:`floorplan` (Top power grid).

The ray-tracing core must therefore land a via stack from its grid on each of the 336 points, at least as wide as the strap and centred on the point, and keep the supply at the points within its own budget. At 328 mW each rail carries 469 mA into the evaluator, 2.8 mA a point on average. The points nearest a slice's middle line carry the most. With the grid of :doc:`floorplan` (Top power grid), rebuilt on top 38's routed database, the VDD points at x = 69.88 um, y = 238.0 and 281.2 um, beside the middle of ``u_slice_0``, carried 12.4 mA each, against 8.1 mA with top 38's own grid. A point that is left out or moved along its strap is not covered by the analysis. The north row's upper 37 um lies beyond the last row of points at y = 281.2 um and is fed from that row alone, so it gains most from landings longer than 1.6 um along the straps.

Hand-off
--------

The slice's LEF abstract obstructs M1 to M5 over its whole outline and leaves out M6, which the slice uses for its own wiring and its supply pins: whoever places it must block M6 over its outline with a routing obstruction, made before the power grid so that the grid's M6 straps stay off the slice too, as ``flow/omm_eval/pdn.tcl`` does, since the global router would otherwise also take away M7 over it, and a grid that sees M6 free lays its straps over the slice's own M6 wiring (top 36, ``runs/omm_eval_route_3.rst``).

Integration needs the GDS, the LEF abstract, Liberty at the slow, typical and fast corners, the netlist, the SPEF, and the SDC of each mode, for the top and for the slice. Only the SDC files (``constraints/``) and the pin order (``flow/omm_eval/pin_order.txt``) exist so far. The other views come from the routed databases, which are not built yet.

Kit update: the slice
---------------------

The kit update (:doc:`specification`, Kit update) is derived at build time by ``make kit-update`` (``eco/kit/derive.py``) into ``build/kit_update``, from the installed ASAP7 platform, and nothing of it is committed: the 45 NLDM files that the flow and sign-off read (AO, INVBUF, OA, SEQ and SIMPLE in RVT, LVT and SLVT at SS, TT and FF) with the banned cells marked ``dont_use : true;``, the extraction rules with the coupling and fringe capacitance of M1 to M3 times 1.10 and of M4 to M7 times 1.06, and the layer RC (the platform's ``setRC.tcl`` and each level's ``setup.tcl``) with the same factors. The banned cells are found from the Liberty groups: the 33 SLVT flops, latches and clock gates, and the smallest drive of each inverter and buffer family in each flavour, 21 cells: ``BUFx2``, ``INVxp33``, ``CKINVDCx5p33`` and the four hold buffers ``HB1xp67`` to ``HB4xp67`` (each the only drive of its family). ``INVx1`` is not banned, since ``INVxp33`` is the inverters' smallest drive. ``make check-kit-update`` compares the derived files with the kit's and fails on any other difference; ``make check-kit-update-case`` shows it failing on a wrong factor and on a missed cell.

The slice's ECO (``make eco-kit-slice``, ``eco/eco.mk``) starts from a copy of the closed routed database and writes ``build/eco/omm_slice``: the database, DEF and GDS under ``results/asap7/omm_slice/base``, and the views for the top under ``views``: ``omm_slice.lef``, ``omm_slice_slow.lib``, ``omm_slice_typical.lib``, ``omm_slice_fast.lib`` (each corner written in a session of its own, on the ECO's wires extracted with the derived rules and the derived Liberty) and ``omm_slice.gds``. Pins, outline and macros are those of the closed slice, so the LEF has the same size, pins and obstructions, and the hand-off rules above (M6 blocked over the slice) hold unchanged. The top's ECO is to read these views in place of ``build/omm_slice/views``.

The ECO swaps each banned instance for its allowed twin. A swapped cell stays at its origin where the wider cell fits there. Each other one takes the nearest place, in its own row or up to thirty rows away, that it can take by pushing its row neighbours aside, port cells first. A cell that drives a clock net is never pushed, and a cell on one only where nothing else will do, so that the clock nets above the tree's leaves keep their wires. Timing is then repaired with allowed cells on the closed wires extracted with the derived rules, and the repair's new and resized cells are placed in the same way. The nets whose pins changed, or that have a new, resized, moved or swapped cell, lose their wires. The incremental global route gives new guides to those nets alone. It ends with ``-allow_congestion``, so its overflow is left to the detailed router, and the step stops if more than 50 other nets have lost their wires. The detailed router then routes the nets without wires along those guides.

A second round (``eco-kit-post``) extracts the routed database with the derived rules and repairs it again on those wires, since a net routed again among the untouched routed nets can come out much longer than before. It places, clears and routes only what it changes, in the same way.

State of the slice's ECO (run record "Slice ECO 5"). The derived kit passes its check, and the 2,621 banned instances of the closed slice (2,608 ``BUFx2``, 12 ``CKINVDCx5p33`` in the clock tree and one SLVT scan flop) are swapped, none remaining. Both rounds route clean, and DRC, LVS, hold at every corner, load and port-register skew pass. The ECO is not signed off: setup misses by 129.9 ps at SS, 113 pins are over the slew limit, and 29 clock pins are over 60 ps at TT, all on nets that the ECO routed again. Its views are written and fit the top's ECO in size and pins, but their timing carries these misses.
