Top, placement on the taller band
=================================

Tops 20 to 26 take the RTL of commit d388705 and the outline of commit 9eabf09: the band between the slice rows is 80.46 um instead of 64.26 um, the die 519.264 by 324.54 um, and the west and east edges hold rows beside the slices. In top 16 the top's cells took 52.7% of the band's rows, and global routing of its tree (``omm_eval_cts_2.rst``) still had congestion in the grouper after 35 of its 60 rounds, with M2 and M3 derated by 27.9% and 25.6% under the grid. At 80.46 um the placer reports 41.7% of the free area taken (12,412 um2 of movable cells in 29,797 um2). Each top was run by calling the flow directly, on four threads unless stated.

Global placement
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Placer settings
     - Outcome
   * - top 20 (previous session, six threads, route 2's views)
     - routability mode, step 1.05
     - converged; estimated routing overflow 6,768, 43.9% of tiles
   * - top 21 (five threads)
     - routability mode, step 1.05
     - cells inflated by 86% (24,964 um2), then GPL-0305, a step of NaN
   * - top 22 (six threads)
     - the same
     - the same
   * - top 21, second try
     - no routability mode, step 1.05
     - GPL-0324 when the two regions finished, back to the snapshot at an overflow of 25%
   * - top 23
     - no routability mode and no regions, step 1.05
     - GPL-0307, diverged
   * - top 24 (placed views)
     - no routability mode, step 1.02
     - converged at iteration 1,203
   * - top 25 (routed views)
     - the same
     - GPL-0324, back to the snapshot at iteration 914, overflow 24.7%; legalized by the detailed placer

The routability mode's estimate counts the tiles over the slices, where only M7 is free for the top, so it inflated the band's cells without relieving anything and diverged. The place stage now runs without it, at a step of 1.02, which converged once in two tries; the flow is left to legalize the snapshot when the placer goes back to one (``flow/omm_eval/config.mk``). This is a weakness of the stage: its outcome depends on the views and the thread count.

Setup repair
------------

The place stage's repair stalled in tops 18 and 19 (``omm_eval_place_6.rst``) and again in top 21. A stack of the stalled run showed the main thread in ``rsz::RepairSetup::repairSetup_Legacy`` and ``sta::Sta::searchPreamble``, timing every rejected move again through ``GraphDelayCalc::findDelays``, and waiting on the delay calculator's worker threads at each level (``sched_yield`` in ``DispatchQueue``). On one thread, the same repair of top 21's placement (sizing, buffering and cloning) went from -470.0 to -239.0 ps in 867 s. The stage now repairs on one thread (``flow/omm_eval/place_repair.tcl``).

What the flow's threshold-voltage swap did in top 16 is now done by a short script of the project's own (``flow/omm_eval/vt_swap.tcl``): the cells of the worst 3,000 failing paths take the SLVT flavour of their footprint, in up to eight rounds, while the SLVT share of logic cells stays under 30% (the limit is 35%). The footprint does not change, so nothing moves. On top 21's repaired placement it took the worst slack from -239.0 to -62.4 ps in 27 s.

.. list-table::
   :header-rows: 1

   * - Step, top 24
     - WNS (ps)
     - TNS (ns)
   * - before repair
     - -533.8
     - -131.0
   * - sizing, buffering and cloning on one thread
     - -273.6
     - -71.9
   * - SLVT swap, eight rounds
     - -90.2
     -
   * - sizing, buffering and cloning again
     - -61.0
     - -2.3
   * - read on the placed database (``flow/report_placed.tcl``)
     - -67.6
     - -4.5
   * - a second swap and repair, in a session of its own on that database
     - -33.8
     - -0.42
   * - a third pair
     - -33.9
     - -0.37

The place stage now runs the swap and the repair twice. The worst paths of top 24's placed database were the grouper's issue loop (``remaining``, -67.6 ps), the fill arbiter's address (``fill_req_addr``, -63.5 ps) and the leader compares into ``table_leader`` (-58.5 ps). Before repair, a leader compare began with 450 ps of BUFx2 fan-out from one write-stage register (``in_local[50]``) to its 31 compares. Hold at placement was +27.4 ps at the slow corner and +9.1 ps at the fast corner, and the fast corner's setup was +125.2 ps.

The report's global route of top 24, with ten rounds, ended with an overflow of 16,448 (M3 9,479, M5 3,205, M2 1,751), so the band's congestion is not yet shown to clear.

Top 26 is top 24's placement run through the place stage of this record (commit f085ed4). Read on its placed database, one corner a session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - slow
     - -42.1
     - -1.49
     - +27.4
   * - fast
     - +126.1
     - 0
     - +9.1

Its worst endpoints are the fill arbiter's request address (``fill_req_addr[15]`` at -42.1 ps, five of the worst six) and the grouper's issue loop (``remaining[31]``, -33.0 ps). This is within the issue's bar of about -45 ps. Its report's global route, with ten rounds, ended with an overflow of 16,361, M3 9,568 and M5 3,149.

The picture of top 26 (``omm_eval_place.png``) showed why the band stays congested: the grouper and the crossbars are packed into the west two thirds of the band, while the intake's region at the middle pins and the fill path's region at the east end are almost empty. Both regions were drawn from the lowest to the highest row, which since the taller outline are the short rows beside the slices, so each region ran the height of the die (36,078 and 18,792 um2) and its fillers, at the target density, took the band's part of it from every other cell. Top 27 drew the regions over the band's rows only (9,020 and 4,698 um2): the top level's placement diverged as soon as the fill path's region finished at iteration 406 (wire length from 1.5 to 31 million units, overflow back above 0.75 and rising), and the run was stopped at iteration 2,300. Top 28, without any region and at the step of 1.02, went back to its snapshot at iteration 412 and an overflow of 21.2% in the same way, so the regions are not the cause of the divergence. The change was therefore not kept, and the place stage is the one that made top 26; the band's placement with regions of the right size is not yet made. Top 25 was placed with the routed slice's views before the second swap and repair was added, and is the placement that the top's clock tree was built on (``omm_eval_cts_3.rst``).
