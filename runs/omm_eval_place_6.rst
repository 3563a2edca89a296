Top, placed timing after the grouper's rework
=============================================

Tops 13 to 18 were run to decide the RTL changes after freeze and the top's placement stage. Each was synthesized, floorplanned and placed by calling the flow directly on four threads, with the routed slice's views of the previous slice route (``omm_slice_route_1.rst``). The place stage now ends with a setup repair on placement parasitics (``flow/omm_eval/place_repair.tcl``), so the placed figure is sized timing. Timing was read on each ``3_place.odb`` in a session of its own: func mode, slow corner, placement parasitics, ideal clocks, the 5% derates and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells in synthesis (grouper)
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ns)
     - Worst endpoints
   * - top 12
     - frozen RTL 216c5b1
     - 68,639 (29,047)
     - -667.6
     - -290.4, repair outside the flow
     - -172.5
     - grouper leaders and first groups
   * - top 13
     - leaders and first groups without priority chains (ca8ebd4); scan ports false in func mode
     - 71,195 (30,826)
     - -686.0
     - -325.7
     - -207.4
     - hit_ready, grouper table_leader (480 endpoints at -316)
   * - top 14
     - copies of the earlier beats and of the issuing table
     - 73,475 (33,371)
     - -640.1
     - -334.6
     - -238.4
     - grouper next and table_leader: 180 ps of wire from the lanes and 290 ps of fan-out
   * - top 15
     - write stage, four tables, groups formed from registers, lane configuration copies, gated result registers (57416e3)
     - 83,181 (43,231)
     - -491.8
     - -77.0
     - -6.0
     - result_valid, grouper remaining (-64.5), intake warp_next (-53.8), hit_ready (-48.8)
   * - top 16
     - top 15 with the write stage's registers moved to their loads after global placement
     - 83,181 (43,231)
     - -404.0
     - -106.4
     - -0.65
     - hit_ready (-106.4), intake warp_next (-63.1), fill_req_valid (-45.0); the grouper's worst -15.1

The grouper's paths were the whole problem in tops 12 to 14. The leader compare read the table select's fan-out, a 3:1 select, the 18-bit compare and a ripple of 13 priority cells; the issue loop began with the view select and a slice decode; and once those were flops of their own, 180 ps of wire from the lanes and 290 ps of fan-out inside the grouper were left in front of the first compare cell (top 14). The write stage gives that wire a cycle, at the cost of the last allowed edge of latency, and a fourth warp table keeps one warp every four cycles. Top 16 shows that the stage works only when its registers stand among their loads: wire length alone leaves them at the edge of the loads nearest the lanes, and ``flow/omm_eval/place_pull.tcl`` moves them.

What is left in top 16 is at the middle pins. ``hit_ready`` and ``result_valid`` are gated by the synchronized core reset, which reached their gates through the reset's whole buffer tree; the reset synchronizer now gives the port gates its second stage and the rest of the domain a register after it (top 18). ``hit_valid`` and ``hit_config`` arrive with 360 ps gone and drive the warp framing, which the placer spread: the intake's cells other than its port registers are now held within 30 um of those pins through global placement.

The cell count rose by 12,000 with the four tables and the two copies; the size bar of 54,000 logic cells stays missed (``signoff/pending``).

Tops 17 to 19 took the RTL of commit d388705. Top 17 (a first version of the reset copy, fed from the synchronizer's first stage) stopped in scan stitching, which takes a synchronizer's first stage with one load only. Top 18 had the issue view's copy on a plain enable, and top 19 has it behind its clock gates again; in both the place stage's setup repair made no progress in its first pass for over 15 minutes. On top 19's resized placement, repairs of 30 passes in sessions of their own showed that sizing alone, sizing with buffering and sizing with cloning run, while sizing with the threshold-voltage swap, with pin swapping or with buffer removal made no step in four minutes. On one thread, sizing with the threshold-voltage swap did run, and on top 16's placement the same pair ran on three threads; but the place stage on one thread with the swap, sizing, buffering and cloning made no step in 15 minutes either. The cause was not found, and the place stage is left as it ran for top 16. Two more netlists narrowed it: d388705 with the write stage behind its clock gate again, and the same without the intake's placement region, both stalled the same way on their resized placements, so the stall comes with the reset synchronizer's port copy or the intake's eight port gates, the two RTL changes left between top 16 and top 19; neither was tried alone. A repair of sizing, buffering and cloning alone, outside the flow, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells in synthesis (grouper)
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ns)
     - Worst endpoints
   * - top 19, repair outside the flow
     - 86,929 (47,021)
     - -371.5
     - -102.4
     - -32.2
     - grouper group_block (-102.4), fill_req_addr (-94.9), view_leader, remaining; result_valid -30.9 and hit_ready met

Without the threshold-voltage swap the grouper stays near -100 ps, where top 16's full repair left it at -15 ps; the port gates' paths are met, as intended. The issue's bar of about -45 ps is therefore not reached at either RTL: top 16 at -106.4 ps is the best placed figure, and its misses are the ones that d388705 removes.

Hold, the fast corner and congestion were not read in these runs.
