Top 48: the grouper placed without the write-stage move
=======================================================

Top 47's detailed route (``omm_eval_grouper_2.rst``) left two thirds of its 25,132 violations in a strip at the foot of the grouper's region, x = 50 to 100 um and y = 130 to 140 um, where the grouper's cells stood at 0.73 to 0.81 of the area. This run reads what packed them, removes it, and takes the top to global routing.

The cause
---------

Top 47's databases in the build folder were read stage by stage: the cell area of every placed cell in 10 by 10 um bins, and the cells in the strip by kind. The strip is dense already in global placement's own result, before the detailed placer and the tree:

.. list-table::
   :header-rows: 1

   * - Top 46/47
     - after global placement (3_3)
     - after detailed placement and repair (3_5)
     - after the tree (4_1)
   * - strip x = 60 to 110 um, y = 130 to 140 um
     - 0.64
     - 0.72
     - 0.79
   * - densest 10 by 10 um bin of the grouper's region
     - 0.70
     - 0.85
     - 0.90

In the strip after global placement are the grouper's compares (565 ``XOR2`` and 309 ``XNOR2`` cells), 381 buffers, and 100 of the 232 registers of the write stage (``u_grouper/in_*``). Global placement's result includes the script that runs after it (``POST_GLOBAL_PLACE_TCL``), which moved each write-stage register and the inverters and buffers after it to the middle of its loads: 1,100 cells (FLW 912). In the grouper's region every such register drives the same compares, so the middles of their loads are one place, and the cells were moved there after the placer had spread them. The move was made for top 37, where wire length alone left the registers up to 180 um from their loads across a band without a grouper region.

Variants
--------

Each variant was placed from top 46's floorplan and I/O placement (``3_2_place_iop.odb``) in a worktree of its own, at eight threads, with the flow's place stage (``do-3_3_place_gp`` to ``do-3_place``):

.. list-table::
   :header-rows: 1

   * - Variant
     - strip after 3_3
     - densest bin after 3_3
     - strip after 3_5
     - densest bin after 3_5
     - setup after the first repair of 3_5
   * - top 46 (the move)
     - 0.64
     - 0.70
     - 0.72
     - 0.85
     - -37.7 ps
   * - e1: no move
     - 0.53
     - 0.60
     - 0.60
     - 0.77
     - -29.1 ps
   * - e2: the move, the placer's overflow target 0.05 for 0.10
     - 0.63
     - 0.73
     - stopped
     -
     -
   * - e3: the move, then an incremental global placement
     - 0.64
     - 0.70
     - stopped
     -
     -
   * - e4: no move, overflow target 0.05
     - 0.52
     - 0.61
     - 0.59
     - 0.76
     - -38.1 ps
   * - e5: e1, and one site of padding each side of the grouper's cells in detailed placement
     -
     -
     - 0.62
     - 0.77
     - -33.4 ps (e1's global placement)

Each variant's SLVT swap after the repair met setup on placement parasitics (+0.1 ps for e1, e4 and e5). The incremental placement of e3 ended where it started, and a lower overflow target (e2, e4) changed neither the strip nor the setup for the better, so e2 and e3 were stopped after their global placement. e1 is commit f2e1a8e: the move is gone from ``flow/omm_eval/place_pull.tcl``. e5's padding was taken through its tree and stopped there, once e1's global route had no overflow; it is not in the flow.

Top 48
------

Top 48 is e1's worktree run on through the tree and global routing (``do-cts``, ``do-5_1_grt``, eight threads); its results were copied into the main build folder and the stamps of the floorplan, place, tree and global-route stages recomputed from commit f2e1a8e's files (the floorplan's inputs include ``place_pull.tcl``, whose removed lines run after the floorplan).

* Tree: slice pins at 286.5 to 301.8 ps against 307.8 ps aimed; setup at SS after the tree's repair and the SLVT swap -27.1 ps on placement parasitics (top 46: +6.6 ps), in the grouper; hold met at its 15 ps margin with 3,487 hold buffers (top 46: 3,610), of which 811 drive scan inputs in the grouper, 781 in the reorder buffer and 367 the intake's data inputs.
* Cell density after the tree: the strip at 0.65 against 0.79, its densest 10 by 10 um bin at 0.82 against 0.90.
* Global routing: **no overflow** (top 47: 92; top 46: 700; top 37: 763):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1845136        585541           31.73%             0 /  0 /  0
    M3             2250935        579751           25.76%             0 /  0 /  0
    M4             1762736        614567           34.86%             0 /  0 /  0
    M5             1688097        293013           17.36%             0 /  0 /  0
    M6             1131769        387940           34.28%             0 /  0 /  0
    M7             3133920        213102            6.80%             0 /  0 /  0
    Total         11812593       2673914           22.64%             0 /  0 /  0

With no overflow and setup after the tree within 30 ps, the detailed route was started (``make route-top THREADS=8``). Pictures of the placed database: ``omm_eval_48_place.png``, ``omm_eval_48_congestion.png`` (the placer's estimate, which still marks the port-register rows at the band's foot and a patch in the grouper's region).

What was not done
-----------------

* The densest bin in the grouper's region is still 0.82 after the tree, at x = 90 to 110 um, y = 130 um, where the compares meet the registers fed from the lanes; its effect on the detailed route is read in the route's record.
* Setup after the tree is -27.1 ps, worse than top 46's +6.6 ps; the SLVT swap's first round made the worst slack worse (-19.3 to -114.9 ps) before later rounds recovered it, which was not traced.
* The hold buffers on scan inputs were counted but not traced to their clock gates; no lockup latch is written.
