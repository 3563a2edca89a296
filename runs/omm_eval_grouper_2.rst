Top 44 and 45: the narrowed grouper placed
===========================================

Top 44 is the flow of commit fade5fb on the RTL of commit 649f2e5, in which the grouper takes the seven changes of ``omm_eval_grouper_1.rst``. It was built with ``make grt-top THREADS=8`` in the main build folder, from synthesis to global routing.

The netlist shrank as the changes promised. Synthesis gave 71,963 cells for the top, against 83,097 for top 38's RTL, and the grouper's placed cell area fell from 6,822 to 5,914 um2 (top 43 against top 44). Timing closed at every stage before routing. Setup at SS was +0.1 ps after the place stage's repair, and +2.1 ps after the tree, its repair and the SLVT swap, where top 43 was at -53.8 ps. Hold was +1.5 ps at the 15 ps margin with 438 hold buffers, against 4,778 in top 43. The slices' clock pins came at 298.5 to 317.2 ps, against 314.6 ps aimed.

Global routing did not. The tree stage's route overflowed 12,330 times, against 95 in top 43, with the same total demand (24.0% of the resources against 24.1%). The placed cells alone overflowed 8,325 times (``make probe-route-top``), against 26 for top 41, so the cause is in the placement and not in the tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1633936        531206           32.51%             5 /  0 / 2414
    M4             1762736        651174           36.94%             5 /  0 / 2761
    M6             1131769        387063           34.20%             5 /  0 / 7124
    Total         11415396       2743196           24.03%            17 /  7 / 12330

The overflow stands in one stripe, x = 210 to 250 um, over the whole height of the die. In the band it is the horizontal layers that overflow, and over the slices the router's detours, which leave the band on M7 and cross the slices' blocked horizontal layers. The nets named in the stripe are the intake's ``beat_data``, which fans out from the intake's square at x = 249 to 263 um to the lanes, and the grouper's own nets. The grouper, now smaller, had spread from 80 to 300 um and met the intake, the lanes and the request crossbar at the band's middle. A count of the nets whose pins lie on both sides of a vertical line in the band gives the cause:

.. list-table::
   :header-rows: 1

   * - Nets crossing the line
     - x = 200 um
     - x = 220 um
     - x = 240 um
     - x = 260 um
   * - top 43, all
     - 3,017
     - 3,085
     - 2,705
     - 2,110
   * - top 43, driven by the grouper
     - 1,463
     - 1,427
     - 900
     - 661
   * - top 44, all
     - 3,123
     - 3,321
     - 3,585
     - 2,741
   * - top 44, driven by the grouper
     - 1,298
     - 1,524
     - 1,764
     - 1,242

In top 43 the grouper's mass lay west of 240 um, with 5,356 of its cells east of it. In top 44 it has 6,267 cells between 240 and 280 um, among them 871 of the table's block registers and 219 of the view's, and twice as many of its nets cross the middle.

Top 45 gave the grouper a placement region (``flow/omm_eval/place_guides.tcl``), sized for its cells at the placement density like the fill path's and the intake's, that ended 20 um west of the intake's square: 32,276 cells from 88.1 to 230.1 um. The region is a guide for global placement only, since the detailed placer's stage takes every region away first. Its placed cells overflowed 11,149 times (M6 6,434, M4 2,496, M2 2,197), and the stripe moved with the grouper, to x = 140 to 180 um, the region's middle. So the stripe is the grouper's own bisection: the nets that cross the grouper's middle, about 1,800 of them, fill the band's horizontal tracks together with whatever other units' nets pass there. In top 43 the larger grouper spread over 280 um, and its middle stood where fewer other nets crossed. Top 45's tree stage was stopped.

Top 46 puts the region at the band's west end, from 1.1 to 143.1 um, where the other units' nets are fewest (the ports' nets there rise straight up from their pins, and only slices 0 and 4 take requests from that end). A first try put the region off the die (503.2 to 645.2 um), since the band's lowest row is a segment at its east end, and was stopped before its tree. The region now starts at the lowest x of any row.

Top 46's placed cells overflowed 18 times (``make probe-route-top``: M6 7, M4 5, M2 3), against 8,325 for top 44 and 26 for top 41, with setup met at the place stage (worst 0.0 ps after its repair) and a wire length of 1.145e6 um in global placement (top 44: 1.138e6)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1635325        509448           31.15%             1 /  0 /  3
    M4             1762736        623008           35.34%             1 /  0 /  5
    M6             1131769        360850           31.88%             1 /  0 /  7
    Total         11416785       2572916           22.54%             4 /  1 / 18

The global router keeps the platform's 25% of M2 and M3 in reserve for pin access, against 12% on M4 to M7 (``flow/omm_eval/route.tcl``). Run again on top 44's placed database with 15% on M2 and M3, its overflow fell from 8,325 to 2,586 (M6 1,182, M4 718, M2 677), so that reserve is the next lever if a placement alone does not clear the stripe. It is not taken yet, since the detailed router needs the M2 tracks for the cells' pins.

Top 46's tree stage met setup and hold on placement parasitics: +6.6 ps at SS after its setup repair and SLVT swap, and hold at the 15 ps margin with 3,610 hold buffers (top 43: 4,778). The slices' clock pins came at 306.8 to 320.5 ps against 323.4 ps aimed. Its global route overflowed 700 times (M4 272, M6 196, M2 180; wire length 1,820,357 um), against 18 for its placed cells. The overflow lies at x = 60 to 100 um, the grouper region's middle, most of it at the band's foot (y = 120 to 140 um), where the grouper's nets cross those of the port registers under it and the request and return nets of slices 4 and 0, which reach the slices' pins at the band's edges from the crossbar further east.

Top 47 is top 46's tree database routed globally again with 15% of M2 and M3 kept for pin access rather than 25% (``flow/omm_eval/route.tcl``). Only the global route was run, straight from the flow, since no earlier stage reads that file. The stamps of the earlier stages, whose inputs include every script of ``flow/omm_eval``, were then recomputed from their hash commands over the new file, so that ``make`` takes their results as they are.

Top 47's global route overflowed 92 times (M4 48, M6 20, M2 14; wire length 1,797,742 um), against 700 with the platform's reserve::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1845264        582860           31.59%             2 /  0 / 14
    M4             1762736        622054           35.29%             2 /  0 / 48
    M6             1131769        385774           34.09%             2 /  0 / 20
    Total         11812721       2747907           23.26%             7 /  2 / 92

The 92 lie in about 45 tiles, none over by more than 2, at the foot of the grouper region (x = 60 to 100 um, y = 120 to 140 um). That is not the zero that detailed routing waits for. It was started on top 47 all the same (``make route-top``, six rounds), because a further placement and tree would take 75 minutes before another global route and leave no time for a detailed route in this session, and because the residue is local and shallow where top 38's 763 were spread over the band. Its outcome is recorded below.

``omm_eval_46_place.png`` and ``omm_eval_46_congestion.png`` are top 46's placed cells and the placer's wire density estimate, drawn with the commands of ``make pictures-top``. The grouper fills the band's west end, and the estimate is highest along the band's foot under it, where the port registers and the grouper's inputs meet.

Top 47's detailed route
-----------------------

``make route-top THREADS=8`` ran the flow's detailed route, six rounds at most, from 08:29, beside the slice ECO's route and a CI rehearsal. Its first rounds left more violations than top 37's, although top 37 had been routed from an overflow of 763:

.. list-table::
   :header-rows: 1

   * - Round
     - Top 47
     - Top 37
   * - 0
     - 103,390
     - 93,224
   * - 1
     - 58,429
     - 39,648
   * - 2
     - 60,042
     - 38,338
   * - 3
     - 32,645
     - 11,258
   * - 4
     - 27,817
     - not run (top 37 stopped after round 3)
   * - 5
     - 25,132
     - not run

The route took 3 h 15 min at 26.7 GB. Of the 24,419 markers in its report (``5_route_drc.rpt``), 23,623 are on the grouper's nets, 23,376 lie at x = 50 to 100 um, and 16,326 in the 10 um strip y = 130 to 140 um, just above the port registers at the band's foot. They are end-of-line keep-outs and shorts on M2 to M4 (M4 keep-out 3,306, M2 shorts 3,003, M2 keep-out 2,631, M3 keep-out 2,352, M3 shorts 2,078). That strip is where the global route's 92 overflows were, and its cells stand at 0.73 to 0.81 of its area in the global route's database, against 0.45 to 0.65 in the rest of the grouper region, almost all of them the grouper's. So the grouper is packed against the band's foot inside its region, and the router cannot clear it. What packs it there (the write stage's registers moved to their loads, the region's density, or the legalization after the tree's repair) was not read. The route stage's database stands with these violations, and eco-top, the final stage and sign-off were not run on it.
