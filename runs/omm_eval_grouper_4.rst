Top 49: the grouper's region above the band's foot
==================================================

Top 48's router violations stood where the grouper's region met the port registers at the band's foot (``omm_eval_route_5.rst``). Top 49 is the flow of commit 3e65d75, whose grouper region leaves the band's lowest 20 rows (5.4 um) to the port registers and the intake's buffers, with the tree stage of ``omm_eval_cts_5.rst``. It was built in a worktree from top 48's floorplan (``do-place``, then ``do-cts`` and ``do-5_1_grt``, eight threads), not in the main build folder, and was not routed in detail.

.. list-table::
   :header-rows: 1

   * - 
     - top 48
     - top 49
   * - grouper region
     - x = 1.1 to 143.1 um, the band's full height
     - x = 1.1 to 153.8 um, above the lowest 20 rows
   * - setup after the place stage's first repair, SS
     - -29.1 ps
     - -20.9 ps
   * - setup after the tree, SS (placement parasitics)
     - -27.1 ps
     - 0.0 ps
   * - slice pins, against the aim
     - 286.5 to 301.8 ps, 307.8 ps aimed
     - 299.4 to 324.8 ps, 319.4 ps aimed
   * - hold after the tree's repair
     - met at the 15 ps margin, 3,487 buffers
     - -17.8 ps at ``u_rob/result_data[48]`` SI, 2,913 buffers
   * - 5 by 2.5 um bins of the band over 0.8 cell area after the tree (x < 150 um)
     - 56
     - 20
   * - the foot, x = 25 to 125 um, y = 124 to 144 um: mean, densest bin
     - 0.66, 0.98
     - 0.54, 0.93
   * - global route overflow, usage
     - 0, 22.64%
     - 0, 21.01%

What is open
------------

* Hold is not met after top 49's tree. Its repair began at -70.9 ps on ``u_rob/result_data[17]`` SI and stopped at -17.8 ps on ``u_rob/result_data[48]`` SI. The result registers stand behind the input-budget delays for ``result_ready``, and their scan predecessors are on earlier leaves: in top 49's chains ``u_rob/result_data[48]`` follows ``u_intake/mode[0]``, since the leaves are ordered by place and only the flops within a leaf by latency. Ordering the leaves of a chain by latency as well was not tried.
* The densest bins at the foot are still 0.93 to 0.97. Their cells were not read.
* The detailed route of top 49 was not run.
