Top 37: causes read from top 36's sign-off, and the flow's answers
===================================================================

This record covers what top 36's routed database and sign-off reports showed on a second reading, the flow changes of commit d875658 that answer them, the run of ``make THREADS=17 signoff`` started on that commit (which built only the slice's stages and failed at the top's placement), top 36's sign-off run again by it, and top 37, the top's placement, clock tree and global route on commit d875658. Top 37 was not routed in this session.

Causes in top 36
----------------

Each was read from top 36's ``6_final.odb`` and from its sign-off reports (``build/signoff/omm_eval``), with OpenROAD queries of the project's own that are not committed:

* Static drop 18.82% on VDD at ``u_slice_4_clock``. The band's lowest rail (VDD at y = 125.55 um, on the rows' halo above the south slices) had no via to the M5 straps anywhere: the generator ends each M5 strap at the last M6 strap of its net, which for VDD is at y = 126.033 um, and the buffer at slice 4's clock pin sits in that row. The band's highest rail (y = 200.61 um) had the same gap. Given ``-extend_to_boundary`` and a macro grid halo of 0.54 um in y (half the rows' halo), the grid generator put vias on both rails; without the smaller halo, the extended straps still stopped short of them (trials of the grid alone on top 36's floorplan database).
* The band's M6 supply straps ran across every slice. The slice's view obstructs M1 to M5 only, and the top's M6 routing obstruction over the slices was made at global routing, after the grid, so the generator saw M6 free over the slices and laid its straps at the band's offsets, which are not those of the slice's M6 supply pins. In the merged GDS those straps lie over the slice's own M6 wiring. Sign-off traces the top's metal to the slices' pins and does not look inside them (its LVS note: "traced to their pins, and not checked inside: omm_slice"), so its 531 shorts do not count these; its M6 spacing markers at the slices' edges (for example at (124.54, 117.12) and (120.54, 201.95) um) lie where they meet the slices' wiring. The M6 obstructions are now made before the grid.
* 5,050 pins over the slew limit at SS. The worst, 48.65 ns, are the ``SE`` pins of 642 clock gates and the slices' ``test_mode`` pins, on one net from the ``test_mode`` port with no buffer: the flow's SDC held ``test_mode`` at 0 by case analysis, and repair buffers no constant. Of the 1,235 ``SE`` pins over the limit, 630 are clock gates' and 605 flops' scan enables, the worst flop at 0.80 ns: a leaf buffer of the scan enable's tree drove 33 flops spread over 124 um, since the tree was built by the scan stage's rough placement and the loads then moved. The rest, about 3,800 data pins, are over by less than 0.2 ns in most cases, after routing around the unfinished route's congestion; no repair runs after global routing (``SKIP_INCREMENTAL_REPAIR``).
* ``port_buffers``: ``scan_in[0]``, ``scan_in[2]`` and ``scan_in[8]`` met their first flops with no buffer. The restitch after the tree started each chain at the port's net, and the port's input buffer, left driving nothing, was removed with the old chain's wire buffers.
* Clock pin slew 282.8 ps at TT against 60, on 5,779 of 15,608 clock pins. A reading of top 36's routed database at TT (slew at each clock gate's registers, OpenSTA with sign-off's SPEF) found 281 of its 630 ICGx4 gates over the limit; 272 of them had their registers spread over a half perimeter of 40 to 167 um, none of them within 30 um, and 295 of the 349 within the limit had theirs within 40 um. Splitting by count (24 registers a copy) left the copies of a gate whose registers are spread over the band as spread as the registers.

The flow's answers (commit d875658)
-----------------------------------

* ``flow/omm_eval/pdn.tcl``: an M6 obstruction over each slice before the grid is built (``flow/omm_eval/route.tcl`` now finds them); M5 straps with ``-extend_to_boundary``; the slices' macro grid halo 0.54 um in y; M8 straps at 10.8 um rather than 21.6 um, since M8 carries no signal (the slices' pins read 3.0% drop on VDD and 2.5% on VSS in top 36's sign-off). On top 37's placed database, slice 4's outline holds no M6 strap of the top's, 180 M6-to-M7 via arrays a net land on its supply pins, and both edge rails of the band have their vias to M5.
* ``constraints/omm_eval.sdc``: in the flow's own mode ``test_mode`` is free, with ``set_false_path -from [get_ports test_mode]``, so that repair buffers it; func and shift still hold it at 0 and 1 by case analysis, and sign-off reads only those modes.
* ``flow/omm_eval/enable_trees.tcl`` (sourced after global placement from ``place_pull.tcl``): the trees of ``scan_en`` and ``test_mode`` are taken apart and built again by the placed pins, at most 16 loads a buffer; top 37's log: ``scan_en to 15616 loads through 522 buffers taken apart and built again in 3 levels``, ``test_mode to 168 loads through 1 buffers taken apart and built again in 1 levels`` (before the clock gates are split).
* ``flow/omm_eval/scan_order.tcl``: the restitch starts each chain behind the port's input buffer, and gives a port one if its net drives more than a buffer.
* ``flow/omm_eval/pre_clock.tcl``: each clock gate copy keeps its registers within a half perimeter of 30 um as well as at most 24 of them. On top 36's placed database the 156 gates became 1,846 copies (630 before); on top 37's, 1,865.
* ``flow/signoff.sh``: the slice's sign-off runs beside the top's build, on three jobs when ``THREADS`` is over 8, since the top needs only the slice's views.

``make THREADS=17 signoff`` on commit d875658
----------------------------------------------

The run started at 10:49 with the slice's stages unchanged (``inputs unchanged``) and its sign-off beside the top's build, which took fourteen threads. The top's synthesis and floorplan ran again (the SDC and the grid changed). Its placement then failed: a second ``make`` of the default goal in the same checkout, started by a shell command that meant only to read ``make``'s variables (``make -p``), ran the top's placement at the same time, and the two sessions of the place stage's first step wrote one log, so that the run's ``mv`` of it failed (``do-3_1_place_gp_skip_io Error 1``). The second ``make`` finished the placement (its stamp carries the same content hash). ``make signoff`` then went on, as written, with the steps that did not depend on the failed one:

* the slice's sign-off: ``SIGNOFF PASS omm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``, with the figures of slice route 4;
* the top's sign-off, on the routed database still in the build folder, which is top 36's: ``SIGNOFF OPEN omm_eval (not signed off): 21 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults``. Its figures are top 36's to the digit; the verdict is OPEN rather than FAIL because every miss now has its row in ``signoff/pending`` (commit d05d9db), and structure and crossings pass with the entries of commits 77abb11 and 81a26e5;
* ``make checks`` (``check-clocks`` fails, on top 36, as before), the scan shift and the four-state simulations (pass).

The run's summary line was ``missed: top-gds checks`` and ``signoff: 6 passed, 2 failed``. ``make signoff`` has therefore still not run from end to end on the top.

Top 37
------

``make THREADS=14 grt-top`` on commit d875658 took the placement above (its stamp matched) and built the tree and the global route.

Placement (``3_5_place_dp.log``, the place stage's repair on one thread): the SLVT swap's eight rounds took the worst slack from -106.3 to -15.6 ps, and the last repair ended at -24.0 ps (TNS -1,424 ps) on placement parasitics, against top 36's -19.6 ps.

Clock tree: the 156 clock gates were split into 1,865 copies; 5,959 buffers were removed from under them (2,441 in top 36); the registers' mean arrival was 423.6 ps at SS, and the slices' pins were fed from the root net at 136.0 ps, as in top 36.

Clock tree, continued: after the tree's repair (``4_setup_after_repair.rpt`` and ``4_hold_after_repair.rpt``, the flow's reports on placement parasitics) setup is -114.1 ps at the slow corner, against top 36's -155.8 ps, and hold -22.7 ps at the fast corner, against -39.0 ps. The hold repair found 17,597 endpoints under its margin of 15 ps, ended its table at 607 in the buffer column and stopped with ``RSZ-0064`` (unable to repair all hold checks within margin) at -48.2 ps with the margin, on scan inputs in the grouper (``u_grouper/table_slice[273]``). The stage took 1,115 s in the project's tree script. Correction (``omm_eval_route_4.rst``): the tree stage's database holds 18,069 hold buffers, 15,288 of them driving scan inputs, about as many as top 36's 18,013; the placed database has none, and the stage runs one hold repair, whose table (17,590 iterations) and closing line (``Inserted 607 hold buffers``) give 607. Which of the two the log's figure counts was not traced; the database's count is the one to read.

Global route (ten rounds, as in top 36)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1633051        580274           35.53%             3 /  0 / 149
    M3             2064938        628848           30.45%             0 /  2 /  3
    M4             1762736        704856           39.99%             3 /  0 / 308
    M5             1688097        350491           20.76%             0 /  2 /  4
    M6             1126523        417460           37.06%             4 /  0 / 296
    M7             3146184        185660            5.90%             1 /  1 /  3
    [INFO GRT-0018] Total wirelength: 1919190 um

The overflow is 763, against top 36's 1,404 (M2 235, M4 499, M6 647), with 1.4% less wire. Top 37 was placed with top 36's settings but for the enable trees, the grid and the flow's free ``test_mode``; the gain was first read as coming from about 17,400 fewer hold buffers, which was wrong (see the correction above); the clock gates' copies standing among their registers and the rebuilt enable trees remain as causes, and no run has tested either on its own. Detailed route: started at 15:14 on fourteen threads with the flow's own target (``make -C $FLOW_HOME ... do-5_2_route``, outside the project's stamps, since a comment in ``flow/omm_eval/pre_clock.tcl`` changed after the tree was built and ``make route-top`` would have started again from the floorplan), with the bound of four rounds. Its rounds, against top 36's::

    top 37: [INFO DRT-0199]   Number of violations = 93224.
    top 37: [INFO DRT-0199]   Number of violations = 39648.
    top 37: [INFO DRT-0199]   Number of violations = 38338.
    top 37: [INFO DRT-0199]   Number of violations = 11258.
    top 36:                   101,529, 44,372, 44,278, 15,662

Each of top 37's four rounds left fewer violations than top 36's (8%, 11%, 13% and 28% fewer): 11,258 after round 3, at 16:57, against 15,662. The router was still writing its database when this record was committed; the routed database's own count, the GDS and the sign-off are not in this record.

Top 37's sign-off and the checks on it are still to run. Pictures: ``omm_eval_37_place.png`` and ``omm_eval_37_congestion.png`` (``flow/picture.tcl`` on top 37's ``3_place.odb``, as ``make pictures-top`` draws them, the second with the placer's wire density estimate): the hot spot at the grouper, x = 50 to 150 um, is still there.
