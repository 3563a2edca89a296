Runs
====

Each row is one run of the flow through placement. Timing is read by ``make report-slice`` and ``make report-top`` (``flow/report_placed.tcl``) on the placed database, in func mode, one corner a session, with ideal clocks, the 5% derates and the specification's uncertainty. Setup is the slow corner's and hold is given at the slow and then the fast corner, before any hold repair. Overflow is the global route's, run on the placed cells in the same report. The DRC column counts the detailed placer's legality check, since nothing is routed yet. Area is the standard-cell area after placement, taps left out. Runs from before the final RTL were made with a netlist of an earlier RTL and are marked so.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice 1, earlier RTL
     - placement
     - +53.3
     - 0
     - +34.9 / -9.8
     - not run
     - 0
     - not read
     - ``omm_slice_place_1.rst``
   * - slice 2, earlier RTL
     - placement
     - +30.0
     - 0
     - +34.1 / -10.2
     - not run
     - 0
     - 2,867
     - ``omm_slice_place_1.rst``
   * - slice 3, earlier RTL
     - placement
     - +59.6
     - 0
     - +34.1 / -10.2
     - 0
     - 0
     - 2,863
     - ``omm_slice_place_1.rst``
   * - slice 4
     - placement
     - +82.2
     - 0
     - +34.4 / -10.1
     - 1 gcell (vertical, at the tag macro's west edge)
     - 0
     - 2,866
     -
   * - slice cts 2f, global route
     - global route
     - +13.8 (flow)
     - 0 (flow)
     - +15.0 (flow, both corners)
     - 0
     - not routed
     - not read
     - ``omm_slice_cts_2.rst``
   * - slice route 1
     - routed, GDS and views
     - -43.1
     - -99.6
     - +18.0 / +9.2
     - 0 (global route)
     - 0 (router)
     - 3,119
     - ``omm_slice_route_1.rst``
   * - slice route 2a
     - global route, stopped
     -
     -
     -
     - 83 after 30 extra iterations (GRT-0116)
     - not routed
     -
     - ``omm_slice_route_2.rst``
   * - slice route 2
     - routed, repair round, GDS and views
     - +10.2
     - 0
     - +13.2 / +4.4
     - 0 (global route)
     - 0 (router)
     - 3,159
     - ``omm_slice_route_2.rst``
   * - slice route 3, placement
     - placement
     - +27.5
     - 0
     - +33.4 / -10.6
     - 0 (ten rounds)
     - 0
     - 2,871
     - ``omm_slice_route_3.rst``
   * - slice route 3
     - routed, repair round, GDS and views; SIGNOFF PASS
     - +8.8
     - 0
     - +8.1 / +5.7
     - 0 (global route)
     - 0 (router)
     - 3,143
     - ``omm_slice_route_3.rst``, ``omm_slice_signoff_3.rst``
   * - slice route 4, ``make`` from an empty build folder
     - routed, repair round, GDS and views; SIGNOFF PASS
     - +8.8
     - 0
     - +8.1 / +5.7
     - 0 (global route)
     - 0 (router)
     - 3,145
     - ``omm_eval_route_2.rst``
   * - slice route 6, ``make`` from an empty build folder on commit 47f0029
     - routed, repair round, GDS and views; SIGNOFF PASS
     - +8.8
     - 0
     - +8.1 / +5.7
     - 0 (global route)
     - 0 (router)
     - 3,145
     - ``omm_eval_route_7.rst``
   * - slice route 7, ``make`` from an empty build folder on commit 69b5a33
     - routed, repair round, GDS and views; SIGNOFF PASS with the own deck of metal gaps
     - +8.8
     - 0
     - +8.1 / +5.7
     - 0 (global route)
     - 0 (router)
     - 3,145
     - ``omm_eval_route_8.rst``
   * - top 1, earlier RTL
     - global placement, stopped
     -
     -
     -
     -
     -
     -
     - ``omm_eval_place_1.rst``
   * - top 2, earlier RTL
     - global placement, stopped
     -
     -
     -
     -
     -
     -
     - ``omm_eval_place_1.rst``
   * - top 3, earlier RTL
     - detailed placement failed
     -
     -
     -
     -
     - 98 cells unplaced
     -
     - ``omm_eval_place_1.rst``
   * - top 4
     - detailed placement failed
     -
     -
     -
     -
     - 614 cells unplaced
     -
     - ``omm_eval_place_1.rst``
   * - top 5
     - placement
     - -1070.8
     - -1,161,875
     - +39.6 / not read
     - not converged (stopped)
     - 0
     - 10,606
     - ``omm_eval_place_2.rst``
   * - top 6
     - placement
     - -1087.8
     - -1,070,416
     - +39.6 / +14.5
     - 69,635 (14,586 gcells)
     - 0
     - 10,861
     - ``omm_eval_place_2.rst``
   * - top 7
     - placement
     - -961.8
     - -261,125
     - +39.8 / not read
     - not run
     - not read
     - not read
     - ``omm_eval_place_3.rst``
   * - top 8
     - placement
     - -961.8
     - -261,126
     - +39.8 / +14.9
     - 16,098 (10,784 gcells)
     - 0
     - 10,773
     - ``omm_eval_place_4.rst``
   * - top 9
     - placement
     - -976.0
     - -982,556
     - +39.8 / +15.1
     - 6,743 (4,841 gcells)
     - 0
     - 11,613
     - ``omm_eval_place_4.rst``
   * - top 10
     - placement
     - -845.3
     - -759,759
     - +40.2 / not read
     - 14,204 (8,264 gcells)
     - 0
     - 11,421
     - ``omm_eval_place_4.rst``
   * - top 12
     - placement, and a setup repair outside the flow
     - -667.6 (-290.4 repaired)
     - -570,601 (-172,452 repaired)
     - not read
     - not run
     - 0
     - not read
     - ``omm_eval_place_5.rst``
   * - top 13
     - placement with setup repair
     - -325.7
     - -207,400
     - not read
     - not run
     - 0
     - not read
     - ``omm_eval_place_6.rst``
   * - top 14
     - placement with setup repair
     - -334.6
     - -238,400
     - not read
     - not run
     - 0
     - not read
     - ``omm_eval_place_6.rst``
   * - top 15
     - placement with setup repair
     - -77.0
     - -6,036
     - not read
     - not run
     - 0
     - not read
     - ``omm_eval_place_6.rst``
   * - top 16
     - placement with setup repair
     - -106.4
     - -651
     - not read
     - not run
     - 0
     - not read
     - ``omm_eval_place_6.rst``
   * - top 19, RTL d388705
     - placement; setup repair outside the flow, without the threshold-voltage swap
     - -102.4
     - -32,154
     - not read
     - not run
     - 0
     - not read
     - ``omm_eval_place_6.rst``
   * - top 21, RTL d388705, taller band
     - global placement, stopped (GPL-0305)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``omm_eval_place_7.rst``
   * - top 24
     - placement with setup repair
     - -67.6
     - -4,545
     - +27.4 / +9.1
     - 16,448 (ten rounds)
     - 0
     - 13,807
     - ``omm_eval_place_7.rst``
   * - top 25, routed slice's views
     - placement with setup repair, first swap only; clock tree
     - not read
     - -
     - -
     - not run
     - 0
     - not read
     - ``omm_eval_place_7.rst``
   * - top 26
     - placement with setup repair, two swaps
     - -42.1
     - -1,495
     - +27.4 / +9.1
     - 16,361 (ten rounds)
     - 0
     - 13,809
     - ``omm_eval_place_7.rst``
   * - top 29, top 25b's tree on the new slice view
     - global route, stopped in round 21
     - not read
     - -
     - -
     - 2,687 congested cells after 20 rounds
     - not routed
     - as top 25
     - ``omm_eval_route_1.rst``
   * - top 30, top 26's placement on the new slice view
     - four clock trees, none routed
     - -670.6 (fourth tree, before repair)
     - -67,361
     - not read
     - not run
     - not routed
     - not read
     - ``omm_eval_route_1.rst``
   * - top 32, outline of commit 7e4bf6c
     - placement, clock tree with repair, global route stopped in its second set of rounds
     - -19.6 (flow, placed); -157.2 (flow, tree, without reconvergence removal)
     - -1,386 placed (flow)
     - -68.4 fast, after repair
     - 1,549 congested cells after 20 rounds
     - not routed
     - not read
     - ``omm_eval_route_1.rst``
   * - top 34, top 32's placement
     - clock tree with repair, global route; detailed route stopped in its first round by the session's end
     - -155.8 (flow, tree, without reconvergence removal)
     - -38,372 (flow)
     - -39.0 fast, after repair
     - 1,404 (M6 647, M4 499, M2 235), ten rounds
     - not counted: the route was stopped when the session ended
     - not read
     - ``omm_eval_route_1.rst``
   * - top 35, regions sized to their cells
     - placement, clock tree, global route
     - -165.6 (flow, placed)
     - -86,249 placed (flow)
     - not comparable (placed slice's view)
     - 860,879, ten rounds
     - not routed
     - not read
     - ``omm_eval_route_2.rst``
   * - top 36, ``make signoff`` from an empty build folder
     - routed (four rounds), GDS; SIGNOFF FAIL
     - -19.6 (flow, placed); -155.8 (flow, tree); -342.0 (sign-off, routed)
     - -1,386 placed (flow)
     - -39.0 fast (flow, after repair); -62.7 / -95.9 (sign-off, routed)
     - 1,404 (M6 647, M4 499, M2 235), ten rounds
     - 15,595 (router, routed database); 2,137 (deck)
     - 15,238
     - ``omm_eval_route_2.rst``
   * - top 37, flow of commit d875658
     - routed (four rounds), GDS; sign-off in a work tree (SIGNOFF FAIL on a stale pending row and the work tree's missing slice run)
     - -24.0 (flow, placed); -114.1 (flow, tree); -345.5 (sign-off, routed)
     - -1,424 placed (flow)
     - -22.7 fast (flow, after repair; 18,069 hold buffers in the database); -96.5 / -87.6 (sign-off, routed)
     - 763 (M6 296, M4 308, M2 149), ten rounds
     - 11,063 (router, routed database); 1,020 (deck, in the windows sampled)
     - 15,801 (sign-off)
     - ``omm_eval_route_3.rst``, ``omm_eval_route_4.rst``
   * - top 38, ``make signoff`` on commit 53b38ca
     - routed (six rounds), GDS; SIGNOFF FAIL (``ir``, whose pending row had been removed), then SIGNOFF OPEN with the row
     - -24.0 (flow, placed); -114.1 (flow, tree); -345.6 (sign-off, routed)
     - -1,424 placed (flow)
     - -22.7 fast (flow, after repair); -95.4 / -87.0 (sign-off, routed)
     - 763, as top 37
     - 5,772 (router, after round 5); 565 in the windows sampled (deck)
     - 15,801 (sign-off)
     - ``omm_eval_route_4.rst``
   * - top 39, placed on commit 117409d (regions sized, density 0.40), tree of commit 4dbc524, four threads
     - tree, stopped in hold repair
     - -81.4 (flow, placed); -324.7 (flow, tree, before the swap)
     - -29,341 placed (flow)
     - -15.8 fast, stopped after 5,715 hold buffers
     - 21,096 (placed cells, ``flow/route_probe.tcl``)
     - 0
     - not read
     - ``omm_eval_place_8.rst``, ``omm_eval_cts_4.rst``
   * - top 40, as top 39 without the write stage's pull
     - placement
     - -145.4 (flow, placed)
     - -33,996 placed (flow)
     - not read
     - 8,492 (placed cells, probe)
     - 0
     - not read
     - ``omm_eval_place_8.rst``
   * - top 41, commit 4dbc524 at density 0.50
     - global route
     - 0.0 (flow, placed); -93.6 (flow, tree, after repair; grouper -53.9)
     - -0.2 placed (flow)
     - +15.0 fast (flow, after repair, 4,762 hold buffers)
     - 26 (placed cells, probe); 91 after the tree, ten rounds
     - 0
     - not read
     - ``omm_eval_place_8.rst``, ``omm_eval_cts_4.rst``
   * - top 42, as top 41 with timing-driven global placement
     - stopped in global placement's first virtual repair after 55 minutes
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``omm_eval_place_8.rst``
   * - top 43, top 41's placement with the tree of commit 11b21e8
     - global route
     - -53.8 (flow, tree, after repair; the grouper)
     - not read
     - +15.0 fast (flow, after repair, 4,778 hold buffers)
     - 95 after the tree, ten rounds
     - 0
     - not read
     - ``omm_eval_cts_4.rst``
   * - top 38's routed database, repair round of commit 5aa777e
     - repaired on the routed wires; routing stopped in its first round
     - -144.1 (flow's extraction, SS)
     - -47,646
     - +5.0
     - not applicable
     - not read
     - not read
     - ``omm_eval_eco_1.rst``
   * - top 48, commit 7570f73, no write-stage move
     - routed, six rounds; finished without the repair round
     - -419.9 (sign-off, SS)
     - -301,100
     - -67.7 SS / -65.0 FF (sign-off)
     - 0 after the tree
     - 6,660 router violations
     - not read
     - ``omm_eval_route_5.rst``
   * - top 49, grouper region off the band's foot (commit 3e65d75), worktree
     - global route
     - 0.0 (flow, tree, after repair and SLVT swap)
     - not read
     - -17.8 fast (flow, after repair, 2,913 hold buffers)
     - 0 after the tree
     - 0
     - not read
     - ``omm_eval_grouper_4.rst``
   * - top 50, commit bc6324b, main build
     - routed, six rounds; finished without the repair round, whose route did not converge
     - -210.5 (sign-off, SS)
     - -16,030
     - -32.2 SS / -26.7 FF (sign-off)
     - 0 after the tree
     - 159 router violations
     - not read
     - ``omm_eval_route_6.rst``
   * - top 51, commit 40ba427, worktree, taken into the main build
     - routed, six rounds (297 router violations); not finished or signed off
     - 0.0 (flow, tree, after repair and SLVT swap)
     - not read
     - +15.0 fast (flow, after repair, 2,889 hold buffers)
     - 0 after the tree
     - 297 router violations
     - not read
     - ``omm_eval_cts_6.rst``
   * - top 52, commit 47f0029, main build from synthesis
     - routed, six rounds; finished without a repair round on routed wires; SIGNOFF OPEN
     - -193.5 (sign-off, SS)
     - not read
     - -28.1 SS / -25.0 FF (sign-off)
     - 0 after the tree
     - 276 router violations
     - not read
     - ``omm_eval_route_7.rst``
   * - top 53, commit d7a9db0, main build from synthesis
     - routed, eight rounds, no violation left; finished without a repair round on routed wires; SIGNOFF FAIL as run, open under ``signoff/pending`` after its stale rows were taken out
     - -83.0 (sign-off, SS)
     - -5,605
     - -2.6 SS / -26.1 FF (sign-off, func)
     - 0 after the tree
     - 0 router violations
     - not read
     - ``omm_eval_route_8.rst``


Top 8 is top 7 placed again. Tops 9 and 10 take the grouper of commit 45cf583 with the port registers held above their pins and a placement density of 0.40, and top 10 also the fill path's region at the east end (``omm_eval_place_4.rst``). Their overflow is that of the report's global route with the platform's layer reserve and ten rounds. Top 7 was built from the grouper of commit 02f9471 and timed without the global route. Top 6 was 72,992 cells placed, 31.5% of the band's rows at the floorplan and 35.5% after placement, eight core chains of 1,291 to 1,299 flops and a fill chain of 1,109. Slice 4 is the slice that the top reads: 18,856 cells placed, 54.1% utilization at the floorplan and 54.7% after placement, four chains of 982 to 983 flops. Its wall-clock times on four threads were 41 s for synthesis, 56 s for the floorplan and about 3 min for placement, 7 min in all with its report and views. On eight threads the top took 3 min 38 s to synthesize, about 1 min for the floorplan and 6 min to place, and its report's global route 13 min.

The slice's rows from the clock tree on are read differently. The global route row gives the flow's own slack after its repair, over both corners in one session. The routed row is read by ``flow/report_routed.tcl`` on ``6_final.odb``, one corner a session, with extracted parasitics and the built tree; its DRC column is the detailed router's count, and sign-off's KLayout deck is in ``omm_slice_signoff_1.rst``. Slice route 1 comes from the working tree on commit 5b7888e. Slice route 2 was built from synthesis on commit dad0569 with its flow changes uncommitted; its routed row is read after the repair round on the routed database (``eco-slice``), and route 2a, its first attempt, stopped at global routing with the common hold margin of 15 ps.

Tops 39 to 42 (``omm_eval_place_8.rst``, ``omm_eval_cts_4.rst``) are placement and tree experiments in work trees of their own, judged at placement by global routing of the placed cells (``flow/route_probe.tcl``) and at the tree stage's global route; top 41 is the placement of record from commit db3ebd6. The repair round on routed wires was tried on a copy of top 38's routed database (``omm_eval_eco_1.rst``). Top 38 (``omm_eval_route_4.rst``) is the run of ``make signoff`` on commit 53b38ca, which repeats top 37 and routes two rounds further; the same record holds top 37's final stage and sign-off, a repair trial on its routed wires and a reading of its congestion. Top 37 (``omm_eval_route_3.rst``) takes the flow answers to what top 36's sign-off showed: the grid kept off the slices' M6 and with vias on the band's edge rails, the test controls' trees rebuilt by placed loads, and clock gate copies within 30 um. Slice route 4 and tops 35 and 36 are in ``omm_eval_route_2.rst``: slice route 4 and top 36 come from one run of ``make signoff`` in an empty build folder, and top 35 tried placement regions sized to their cells. Tops 29 to 34 (``omm_eval_route_1.rst``) take the slice view that obstructs M1 to M5 and the top's M6 blockage over the slices (commit a025421); tops 32 and 34 also the outline without rows beside the slices (commit 7e4bf6c), and top 34 the tree of commit 854d84a. Their flow figures come from the flow's own repair logs, on placement parasitics. Tops 20 to 27 take RTL d388705 on the taller band of commit 9eabf09 (``omm_eval_place_7.rst``), with the place stage's repair on one thread and the SLVT swap; top 26 is the placed figure of record, and top 25 carries the third clock tree (``omm_eval_cts_3.rst``). Slice route 3 is the slice that the top now reads, built on four threads in a work tree of its own from commit 9eabf09 with the changes of commit 5253dbf. Tops 13 to 16 decided the RTL changes after freeze and the top's placement stage (``omm_eval_place_6.rst``); their rows give the placed figure after the place stage's setup repair. Tops 17 to 19 took RTL d388705: top 17 stopped in scan stitching, and the setup repair of tops 18 and 19 stalled in its first pass; see that record. ``omm_eval_cts_2.rst`` is the top's second clock tree, on top 16, and the start of its global route. Top 12 is the first placement of the frozen RTL (commit 216c5b1). Other records: ``omm_eval_cts_1.rst`` (the top's first clock tree, on top 10), ``omm_slice_cts_2.rst``, ``omm_slice_route_1.rst`` and ``omm_slice_route_2.rst`` (the slice's clock tree and routes), ``omm_slice_signoff_1.rst`` and ``omm_slice_signoff_2.rst`` (its sign-off runs), ``omm_slice_cts_1.rst`` (a first clock tree of the slice, stopped in hold repair), ``omm_slice_synth.rst`` (first cell counts), ``omm_eval_synth.rst`` (the top's synthesis faults and size), ``omm_eval_pdn.rst`` (the top's grid), ``check_floorplan_case.rst`` (the floorplan check on a bad input).

Tops 44 to 49 take the narrowed grouper of commit 649f2e5 (``omm_eval_grouper_1.rst``). Tops 44 to 47 (``omm_eval_grouper_2.rst``) placed it free, west of the intake and in a region at the band's west end, and top 47 was routed. Top 48 (``omm_eval_grouper_3.rst``) drops the write-stage move and is the first with no global-route overflow; its placement variants e1 to e5 ran in work trees of their own, and its detailed route and sign-off, without the repair round on routed wires, are in ``omm_eval_route_5.rst`` (pictures ``omm_eval_48_*``). Its hold buffers are traced in ``omm_eval_hold_1.rst``. Top 49's tree (``omm_eval_cts_5.rst``) and placement (``omm_eval_grouper_4.rst``) were built in work trees from top 48's floorplan and taken through global routing only. The kit-update ECO of the slice is in ``omm_slice_eco_1.rst`` to ``omm_slice_eco_6.rst``.

Tops 50 and 51 take top 49's placement. Top 50's tree orders each chain's skewed leaves apart, and top 51's holds the port registers to the mean arrival (``omm_eval_cts_6.rst``). Top 50 was routed in the main build folder and signed off without the repair round on routed wires (``omm_eval_route_6.rst``, pictures ``omm_eval_50_*``, drawn by ``make pictures-top``). Top 51's tree and global route were made in a worktree and taken into the main build folder with their stamps recomputed by hand. Top 52 is the whole top built again from synthesis by ``make final-top`` with the tree stage that keeps each synchroniser's stages together in the chains (commit 47f0029), and signed off (``omm_eval_route_7.rst``, pictures ``omm_eval_52_*``, drawn by ``make pictures-top``). Top 53 is the whole top built again from synthesis with the ``beat_data`` inverters out of the intake-control square and detailed routing up to round 20 (commit d7a9db0), routed with no violation left and signed off (``omm_eval_route_8.rst``, pictures ``omm_eval_53_*``, drawn by ``make pictures-top``).

The pictures ``omm_slice_place.png`` and ``omm_eval_place.png`` are made by ``make pictures`` from the placed databases; the top's pictures show top 36, drawn by ``flow/picture.tcl`` from its placed database with the commands of ``make pictures-top``; the routed top's pictures are named in ``omm_eval_route_2.rst`` (top 36) and ``omm_eval_route_4.rst`` (tops 37 and 38: ``omm_eval_37_*`` and ``omm_eval_38_*``).

``.ci/run`` was rehearsed on commit 854d84a in a fresh clone, with an empty ``HOME`` and only ``/usr/local/bin``, ``/usr/bin`` and ``/bin`` on the path: ``ci: 10 passed, 0 failed`` in about 26 minutes on three cores (on commit f085ed4, about 18 minutes on seven). Later commits are named in the README.
