Top, placement density and the band's wire length
=================================================

Tops 39 to 42 take the RTL of commit d388705 and test the placement side of the grouper's congestion, which left tops 36 to 38 with global-route overflow of 763 to 1,404 and detailed routes that ended with thousands of violations (``omm_eval_route_4.rst``). Each was run on four threads. To compare placements before the tree, global routing was run on each placed database in a session of its own by ``flow/route_probe.tcl``, with the route stage's layer adjustments and ten rounds of congestion repair; top 38's own placement was read the same way.

The regions
-----------

The global placer keeps every cell that is not a member out of a region. Top 38's two regions, the fill path's 110 um at the east end and the intake control's 60 um over the middle pins, held 4% of the band's cells on 34% of its rows:

.. code-block:: text

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0019] Utilization:                    49.193 %
   [INFO GPL-0014] Region name: fill_path.
   [INFO GPL-0019] Utilization:                     9.848 %
   [INFO GPL-0014] Region name: intake_control.
   [INFO GPL-0019] Utilization:                     1.566 %

So the rest of the band stood at 49% against a target density of 40%, and the placer could not spread it to the target, which is why the picture of top 37 shows empty strips at x = 230 to 280 and 480 to 513 um beside a grouper packed at 0.56. From commit 117409d each region is sized for its own cells at the placement density: the fill path takes 26.1 um over the fill pins and the intake control a square of 13.2 um at the foot of the band over ``hit_valid``. The rest of the band then stands at 34.7%.

The write stage's pull (``flow/omm_eval/place_pull.tcl``) moved each register and all its followers to one point, the middle of the register's loads, and the strip of x = 50 to 100, y = 145 to 150 um stood at 0.94 density in top 37. From commit 117409d each follower goes to the middle of its own loads first, and the register to the middle of its followers and its other loads.

Spread at 40%
-------------

With the room freed, the placer spread the band at 40% from end to end (top 39; ``omm_eval_39_place.png``). The wire length grew by 37 to 43%, and global routing overflowed far more than top 38's placement, not less:

.. list-table::
   :header-rows: 1

   * - Placement
     - Band at
     - Wire length (um)
     - Overflow M2 / M4 / M6
     - Overflow, total
     - WNS placed, SS (ps)
   * - top 38 (regions of 110 and 60 um, pull to one point)
     - 49%
     - 1,791,683
     - 305 / 431 / 763
     - 1,520
     - -24.0
   * - top 39 (regions sized, followers by their loads)
     - 34.7%
     - 2,561,952
     - 4,827 / 5,399 / 10,788
     - 21,096
     - -81.4
   * - top 40 (regions sized, no pull)
     - 34.7%
     - 2,459,664
     - 2,252 / 2,840 / 3,339
     - 8,492
     - -145.4

The band's horizontal layers are what run out (M2, M4 and M6; M7 over the band stays under 9% used), and their demand follows the wire length. Spreading the grouper over the whole band made its own nets longer, so the congestion is set by how far the grouper's nets run, not by the local cell density. The setup misses say the same: top 39's worst path, ``u_grouper/earlier_local[32]`` to ``table_leader[311]``, spends 170 ps in three wire buffers after the launching register and 280 ps in six top-level wire buffers before the capturing one. Top 40, without the pull, was 64 ps worse again at placement, so the pull stays.

Packed at 50%
-------------

Top 41 keeps the sized regions and the followers' pull, and raises the placement density to 0.50. The placer then packs the band about the grouper's middle, from x = 90 to 450 um, with the lanes and crossbars among it, and leaves the band's ends to the port registers (``omm_eval_41_place.png``; the placer's congestion estimate in ``omm_eval_41_congestion.png``). The band's own wire length fell below top 38's, and global routing of the placed cells all but cleared:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1635583        515588           31.52%             1 /  0 /  6
   M4             1762736        630497           35.77%             1 /  0 / 15
   M6             1131769        376703           33.28%             1 /  0 /  5
   Total         11417043       2604026           22.81%             3 /  0 / 26
   [INFO GRT-0018] Total wirelength: 1727789 um

.. list-table::
   :header-rows: 1

   * - Placement
     - Wire length (um)
     - Overflow, total
     - WNS placed, SS (ps)
     - Place stage's repair, first and last WNS (ps)
   * - top 38
     - 1,791,683
     - 1,520
     - -24.0
     - -412.0 to -24.0
   * - top 39 (0.40)
     - 2,561,952
     - 21,096
     - -81.4
     - -573.2 to -81.4
   * - top 41 (0.50)
     - 1,727,789
     - 26
     - 0.0
     - -372.6 to 0.0

Top 42 tried timing-driven global placement at 0.50 as well. Its first virtual repair had not finished after 55 minutes (41,000 of 77,838 nets), and the run was stopped once top 41 had met setup without it. Top 41 goes on through the tree and global routing with the tree stage of commit 4dbc524 (``omm_eval_cts_4.rst``).

Next
----

The regions stay sized for their cells and the placement density is 0.50 from the commit after 4dbc524. The grouper now sits in the middle of the band, between the lanes and the crossbars, as the architecture's floorplan places it. Its write stage's registers are spread by their followers, and the table and view entries are left to the placer, since the placed route no longer overflows.
