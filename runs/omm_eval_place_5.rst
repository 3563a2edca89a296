Top, grouper with leaders placed and sized
==========================================

Top 12 was synthesized, floorplanned and placed from commit 216c5b1, which holds the grouper that groups hits by block as the table is written (commits 45cf583 and 9733ab8) and the intake's registered clock gate enable, with the top's flow of commit ed347d0 (port registers over their pins, density 0.40) and the placed slice's views of tops 8 to 10. It ran on three threads by calling the flow directly, outside the stage hashes. Timing was then read in func mode at the slow corner with placement parasitics, ideal clocks and the 5% derates, once as placed and once after a plain ``repair_timing -setup`` in a session of its own on the placed database. That repair is not yet a stage of the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 10 (grouper 45cf583)
     - Top 12, placed
     - Top 12, after setup repair
   * - Cells in synthesis
     - 74,200
     - 68,639
     - 68,639
   * - Grouper cells in synthesis
     - 31,168
     - 29,047
     - 29,047
   * - Worst setup slack (ps)
     - -845.3
     - -667.6
     - -290.4
   * - Total negative slack (ps)
     - -759,759
     - -570,601
     - -172,452

Before repair every one of the worst endpoints is in the grouper's issue side (``group_block``, ``remaining``, ``next_block``, ``next``), which the unsized placement leaves at up to -668 ps. After repair the misses are, by endpoint group::

    u_grouper/remaining        4 endpoints   -290.4 ps   from u_grouper/stored_select
    u_grouper/table_leader    35 endpoints   -286.0 ps   from g_lane[7].u_lane/slice
    u_grouper/next             4 endpoints   -275.6 ps
    u_slice_0/scan_in          1 endpoint    -235.7 ps
    u_grouper/next_block      15 endpoints   -232.3 ps
    u_grouper/view_select      1 endpoint    -219.9 ps

The leader compare (lane register, 18-bit compare against the stored beats, oldest match, leader number) and the load of a table's first groups are now the long paths. The same netlist timed with no wires at all had +60 ps on its worst grouper path, so the remaining 290 ps are wire across the band and the fan-out of the compares. Nothing in the flow was changed for this run, and the congestion route, the fast corner and hold were not read.
