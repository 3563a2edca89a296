Slice kit-update ECO 2: the incremental global route kept to the touched nets
=============================================================================

Second run of the slice's kit update (specification, Kit update), on the same derived kit and closed slice as the run record "Slice kit-update ECO 1", after changes to ``eco/swap.tcl`` and ``eco/repair.tcl``. It ran as ``make eco-kit-slice ECO_ROUTE_THREADS=4``. The swap and repair stages ran again, and the derived kit was reused (``kit_update derive: inputs unchanged``). The incremental global route now leaves only the touched nets without wires, and it takes seconds. The detailed route did not finish. It was stopped in its second round at the session's memory limit, so the database for sign-off was written without a detailed route, as in ECO 1. The scripts were not committed at the time of the run.

Cause
-----

ECO 1's databases were compared net by net, before the repair (``1_swap.odb``) and after the incremental global route (``3_groute.odb``). After the route, 7,027 signal and clock nets had no wire. Of these, 55 had none in the closed slice either, 4,262 had been cleared by the repair script and 76 were new. The other 2,689 nets (2,455 signal and 234 clock, ``macro_clock_root_net`` and the gated-clock roots among them) had pins that had not changed, and none of their cells had been moved, resized or swapped. All 2,689 had been given new guides. None of the 15,352 nets that kept their wires had any guide changed. The script did not remove these wires. The global router did. ``global_route -end_incremental`` without ``-allow_congestion`` keeps adding the nets that cross an overflowing cell to its rerouted set, one round after another, and the nets that it rerouted in this way lost their wires. Those rounds account for the 22 minutes that ECO 1 gives for the route. They also took the non-default rule off the five ``clknet_0`` roots (GRT-0273). The script's own step, which was meant to take that rule off the touched clock nets, had found none to change (``clock_nets_default_rule 0``).

A second fault lay under the first. The incremental route reroutes only those nets whose pins have moved since its window opened. The swap's legalization ran in the session before, so in ECO 1 the nets of the 1,875 swapped cells that it had moved (by up to 54.5 um) lost their wires without getting new guides. The exceptions were nets whose cell the repair's legalization moved a second time (779 cells) and nets that a congestion round happened to pick up. An early attempt of this run showed it. With ``-allow_congestion`` and no other change to the route, only 62 of the 4,262 cleared nets got new guides, and the detailed router would have started from guides that did not reach the moved pins. Its detailed route was stopped at the start of its first round, and the chain was run again with the fix below.

Legalization moved more than it had to. The unchanged cells had been held in place (no unswapped cell moved in ECO 1), but every swapped cell was free to move, in the swap and again in the repair. Of the 1,046 swapped cells that the wider master fits at their origin, 321 were moved in ECO 1. The one swapped scan flop whose name holds escaped brackets (``ret_rays\[0\]$_SDFF_PP0_``) was also missing from the repair's list of swapped cells, because ``1_swap.txt`` was read as a Tcl list. Its old and new masters have the same footprint, so ECO 1 lost nothing by it, but the first attempt of this run stopped on it.

Fix
---

* ``eco/repair.tcl`` ends the incremental route with ``-allow_congestion``, so that any overflow left is for the detailed router to resolve. After the route it counts every signal or clock net without a wire that the script had not cleared and that was not new. Any such net stops the step (FLW-0937). The step that took the non-default rule off clock nets has been removed.
* ``eco/swap.tcl`` writes each swapped cell's closed origin into ``1_swap.txt``. Before the repair session opens the incremental window, it puts the swapped cells that the swap moved (1,575) back at those origins. Once the window is open it returns them to their legal places, so the router sees their pins move and gives their nets new guides. This runs before the SPEF and the constraints are read, and the repair's starting figures are the same as in ECO 1 (setup -2.4 ps at SS, hold +5.1 / +3.0 ps).
* ``eco/swap.tcl`` removes the fill first. A swapped cell whose wider box overlaps no other cell, no blockage and no row end at its origin then stays there, and only the others are legalized: 1,030 kept and 1,591 legalized, against all 2,621 before. The repair legalizes only its 76 new and 4 resized cells. The swapped cells are now locked with the rest.
* The repair reads ``1_swap.txt`` by the name as the database spells it.

Results
-------

The swap and repair figures, from ``build/eco/omm_slice/reports/1_swap.rpt`` and ``2_repair.rpt``::

    kept_in_place 1030
    legalized 1591
    cells_swapped 2621
    cells_swapped_and_moved 1575
    cells_added 76
    cells_resized_by_repair 4
    wires_cleared 4262
    nets_without_wire 4393
    wires_lost_in_global_route 0

The repair's figures are those of ECO 1: 76 buffers added and 4 cells resized, and on the closed wires setup +13.5 ps at SS and hold +10.2 ps at SS and +8.0 ps at FF. In the repair session the incremental route took a few seconds and ended with ``[WARNING GRT-0115] Global routing finished with congestion``. It gave no GRT-0273. The 4,393 nets without wire are the 4,262 cleared, the 76 new and the 55 that had none in the closed slice. Of the 4,262 cleared nets, 2,179 got new guides. Each of the other 2,083 has its swapped cell within 1 um of its closed origin, in the same global-route cell, so its old guides still reach the pin. None of the 17,986 nets that kept their wires had a guide changed.

Detailed route
--------------

The detailed router (``eco/route.tcl``, four threads) read 350,830 guides for all 22,379 nets. It ran pin access for the whole slice (3 minutes), then track assignment and a first round over the whole slice. That round took 21 minutes and ended with 27,488 violations, mostly shorts and end-of-line keep-outs on M2 to M6, at a peak of 9,243 MB::

    [INFO DRT-0199]   Number of violations = 27488.
    Short                0   2459    182   3625     60   1833    131   1390     28    598
    eolKeepOut           0   2505      0   2041      0   2815      0   1277      0    162
    [INFO DRT-0267] cpu time = 01:22:20, elapsed time = 00:21:03, memory = 7858.29 (MB), peak = 9243.06 (MB)
    Total wire length = 323267 um.

Its second round had reached 30% (21,702 violations) after 5.5 minutes when the process passed 9.7 GB and was stopped, to stay within the 10 GB that this machine leaves the run. The rounds cover the whole slice whether or not the nets in them were touched. The first round alone took longer than the first round of the slice's full route, which took 6 min 52 s at eight threads (about 14 minutes at four, by simple scaling) and left 18,524 violations. The full route's peak was 19.9 GB at eight threads, and its second round passed 11 GB. Only 4,393 nets were to be routed, but the router's time and memory in this build follow the size of the slice, not the size of the change. Why the ECO's first round is slower than the full route's, and whether it rerouted nets that were not touched, was not found in the time of this run. The wire length after that round was 323,267 um, against 278,680 um for the closed slice's route. What the extra 44,587 um is made of was not examined. The shorts and keep-outs may come in part from the global route's overflow that ``-allow_congestion`` leaves, and in part from the 1,030 wider cells kept at their origins, whose added site may lie under wires of untouched nets. Neither has been measured.

The database for sign-off was then written by ``make eco-kit-slice ECO_ROUTE_END_ITER=0``, which skips the detailed route and places the fill on the global route's database. The route and final stages' stamps were then removed, so that the next ``make eco-kit-slice`` routes again. No full reroute of every net was tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Swapped cells moved by the swap / again by the repair
     - 1,875 / 779
     - 1,575 / 0
   * - Swap legalization: total and largest move
     - 14,672 / 54.5 um
     - 14,017 / 57.6 um
   * - Nets cleared by the script (new nets)
     - 4,262 (76)
     - 4,262 (76)
   * - Untouched nets whose wires the global route removed
     - 2,689
     - 0
   * - Nets without wire after the global route
     - 7,027 (6,972 open at sign-off)
     - 4,393
   * - Repair step (timing repair and global route)
     - 20 min (the global route's congestion rounds most of it)
     - 6 min (global route a few seconds)
   * - Detailed route
     - first round 55 min at two threads, 64,094 violations, not finished
     - first round 21 min at four threads, 27,488 violations, stopped at 9.7 GB in the second
   * - Sign-off
     - SIGNOFF FAIL (routing, lvs, parasitics, slack, record), 6,972 nets open
     - SIGNOFF FAIL (the same checks), 4,338 nets open

Sign-off
--------

Sign-off ran on the database without a detailed route (``signoff run signoff/omm_slice_eco.toml -j 4 --out build/signoff/omm_slice_eco``). ECO 1's results were moved to ``build/signoff/omm_slice_eco_run1`` first. It took 16 minutes and gave SIGNOFF FAIL with 26 checks passed::

    FAIL  lvs          6 of 7 items passed, 102 s
            fail opens: 4338 of 22381 nets open: fill_word[98] (hold4707/A on M1 at 44.209 32.058 um does not reach port fill_word[98]), ...
    FAIL  routing      5 of 6 items passed, 132 s
    FAIL  parasitics   0 of 3 items passed, 178 s
            fail SS: 4338 of 22324 loaded nets have no or partial parasitics (unrouted or open?): _00000_, ...
    FAIL  slack        30 of 36 items passed, 179 s
            fail hold/func/SS: -0.020719 ns (at least 0), u_queue.g_entry[4].entry_rays[143]$_DFF_P_/QN to u_queue.older[141]$_SDFFE_PP1P_/SI; 4 of 8949 endpoints miss, by 0.03583 ns in all
            fail hold/shift/SS: -0.049943 ns (at least 0), fill_word[41] to beat_word[41]$_DFF_P_/D; 48 of 8949 endpoints miss, by 0.9221 ns in all
    PASS  drc          3 of 3 items passed, 796 s
    PASS  faults       1 of 1 items passed, 3 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL omm_slice_eco (not signed off): 26 passed; failed: routing, lvs, parasitics, slack, record; not applicable: antenna, rebuilt, levels

The open nets are the 4,262 cleared and the 76 new ones, against 6,972 in ECO 1. The frozen items, equivalence, the bench, the derived corners and the fault ``banned_cells_left`` pass, as they did in ECO 1. The slack figures are of nets without wire (setup +70.9 ps at SS, hold -20.7 ps in func mode and -49.9 ps in shift mode at SS), and are no figures of the finished ECO. The record row stays out until a run passes.

What failed or was not done
---------------------------

* The detailed route did not finish, and the ECO is not signed off. Its cost and its violations were not traced to a cause.
* The 2,083 cleared nets that kept their old guides were checked only for their cells' distance from the closed origin, not by the router.
* Whether the wider cells kept at their origins lie under wires of untouched nets was not checked.
* No full reroute of every net was tried.
* ``ECO_ROUTE_THREADS`` stays at two in ``eco/eco.mk``. Four threads reached 9.2 GB in the first round and 9.7 GB in the second, and two threads had held 8.0 GB in ECO 1. ECO 1's first round took 55 minutes at two threads.
