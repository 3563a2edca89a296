Integration notes
=================

These notes are for the team that places ``omm_eval`` in the ray-tracing core. The port behaviour is specified in :doc:`interface`, the floorplan and pin order in :doc:`floorplan`.

Neighbours
----------

The traversal unit sits next to the south edge, beside the hit and result pins, and drives the hit port with at most 360 ps of its own delay after the core clock edge. It takes the result port within 410 ps of the edge. The L1 is farther away: it sees the fill request port 455 ps after the edge and drives the fill data port 625 ps after the fill clock edge. These are the budgets that the evaluator is closed against.

The traversal unit must keep the warp framing of the hit port: four beats on consecutive cycles once beat 0 is taken, and configuration beats only between warps. After a core reset it abandons unanswered hits and starts again with beat 0 of a whole warp or with a configuration beat.

The L1 must drop the answers to every request that it took before its return path left the fill reset, must send the four beats of an answer without another answer's beats between them, and must answer a request within seven core resets of taking it.

Clocks and resets
-----------------

``clk`` carries the 1.1 GHz core clock and ``fill_clk`` the 800 MHz fill clock, which has no phase relation to the core clock. ``clk`` and ``rst_n`` are in the middle of the south edge, and ``fill_clk`` and ``fill_rst_n`` at its east end beside the fill ports, which are the only logic that they serve. Each clock's tree starts at its pin. In scan shift both clocks run at 100 MHz.

``rst_n`` and ``fill_rst_n`` are active low and may be asserted asynchronously. Each must stay low for at least 10 ns (8 fill clock cycles) with both clocks running, and both must be asserted at power-up. Either reset may be pulsed alone during traffic.

Test
----

``test_mode`` and ``scan_en`` must be held at 0 in functional use. The 41 scan chains are listed in :doc:`specification` (Test). Chain 8 belongs to the fill clock and the others to the core clock.

Power
-----

The evaluator is fed from the GPU's grid through its own M9 straps. The feed points and the drop budget (1.5% at the top on top of 1.0% in each slice) are given in :doc:`floorplan`.

Hand-off
--------

The slice's LEF abstract obstructs M1 to M5 over its whole outline and leaves out M6, which the slice uses for its own wiring and its supply pins: whoever places it must block M6 over its outline with a routing obstruction, made before the power grid so that the grid's M6 straps stay off the slice too, as ``flow/omm_eval/pdn.tcl`` does, since the global router would otherwise also take away M7 over it, and a grid that sees M6 free lays its straps over the slice's own M6 wiring (top 36, ``runs/omm_eval_route_3.rst``).

Integration needs the GDS, the LEF abstract, Liberty at the slow, typical and fast corners, the netlist, the SPEF, and the SDC of each mode, for the top and for the slice. Only the SDC files (``constraints/``) and the pin order (``flow/omm_eval/pin_order.txt``) exist so far. The other views come from the routed databases, which are not built yet.
