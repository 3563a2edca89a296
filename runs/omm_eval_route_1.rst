Top, M7 over the slices, the edge rows and the clock gates
==========================================================

This record covers tops 29 to 32, made on commit 700d3b6 and the commits after it named below, RTL d388705, on four to eight threads.

No M7 over the slices
---------------------

Top 25b's global route (``omm_eval_cts_3.rst``) had 9,395 congested cells over the south row of slices, all vertical, at a capacity of 0. A fresh global route of that database with no congestion rounds counted the capacity and use of each layer in each routing cell: over the south row M7 was used to 95%, like M3 and M5, which the slice obstructs, while in the band it was used to 32%. With every signal net deleted but one, M7 over the slices was still fully taken. The top's own M7 straps take about 14% of M7, and nothing else of the top's lies on M7 there.

A test of the router on one slice in an empty block of 200 by 200 um, with the slice's abstract edited, showed the cause:

.. list-table::
   :header-rows: 1

   * - Slice abstract
     - Highest routing layer
     - M6 over the slice, used
     - M7 over the slice, used
   * - obstructions on M1 to M6 (the view of slice route 3)
     - M7
     - 100%
     - 100%
   * - the same
     - M8
     - 100%
     - 55%
   * - obstructions on M1 to M5
     - M7
     - 56% (its supply pins)
     - 0%
   * - M6 obstruction over the lower half only
     - M7
     - 56% above it
     - 0% above it
   * - obstructions on M1 to M5, and an M6 routing blockage of the block's own over the slice
     - M7
     - 100%
     - 0%

The global router takes away the layer above a macro's highest obstruction as well, wholly where that layer is the highest routing layer. Removing the slice's supply pins, splitting the M6 obstruction into two rectangles or into strips 1 um or 5 um tall with gaps of 0.05 um changed nothing. Deleting the M6 box from the master inside a database had no effect either (``dbBox_destroy`` left it in place).

The fix (commit a025421): the slice's abstract obstructs M1 to M5 over its outline (``flow/abstract.tcl``), and the top blocks M6 over each slice with a routing obstruction of its own (``flow/omm_eval/route.tcl``), which both routers honour. Top 29 is top 25b's tree read again through its DEF with the new abstract (the masters of a database come from the LEF at the floorplan, so the database had to be rebuilt), routed globally with the flow's 60 rounds on eight threads. M7 over the slices then carried 3.2 M of capacity against 1.2 M before. The congested cells, counted from the router's reports every five rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Top 25b, vertical over the slices
     - Top 25b, all
     - Top 29, vertical over the slices
     - Top 29, horizontal over the slices
     - Top 29, all
   * - 5
     - 9,698
     - 15,070
     - 64
     - 3,543
     - 5,526
   * - 10
     - 9,395
     - 10,675
     - 50
     - 2,048
     - 3,346
   * - 15
     - 9,395
     - 10,785
     - 26
     - 1,335
     - 2,738
   * - 20
     - 1,296
     - 4,929
     - 16
     - 1,223
     - 2,687

Top 29 was stopped in round 21, since it had stalled at about 2,700.

The rows beside the slices
--------------------------

Top 29's remaining congestion over the slices was horizontal, at a capacity of 0, within 14 um of the west edge of slice 4, from y = 45 to 120 um. Those nets join cells in the rows beside the south-west slice (x = 2 to 13 um, y = 35 to 96 um) to cells in the band around x = 31 to 46 um. The rows at the west and east edges beside the slices held 6,509 cells (1,046 um2 of the 13,809 placed), 6,169 of them the grouper's, most of them its ``earlier_*`` registers, up to 90 um from the band. With M7 the only layer across a slice and the edge's vertical tracks taken by those cells' own wires, the router put the rest over the slice.

Those rows are now removed (``flow/omm_eval/floorplan.tcl``): the band alone holds the top's cells, at about 36% of its rows. Without rows the edges are plain channels, which must be at most 12 um, so the outline changed (``flow/omm_eval/config.mk``): the band gives up 12 rows, from 80.46 to 77.22 um, the channels between slices widen from 10.8 to 11.88 um, and the 1.6:1 outline of 514.08 by 321.3 um leaves edges of 11.988 um. Top 31 was started without the edge rows on the old outline and stopped for this; top 32 is the new outline, floorplanned and placed from top 26's synthesized netlist.

Clock gates
-----------

Top 30 is top 26's placement read again through its DEF with the new abstract, given four clock trees in turn. The first three stopped in their setup repair or before it, each after its figures before repair were read; ``flow/omm_eval/pre_clock.tcl`` and ``flow/omm_eval/clock.tcl`` carry the outcome. All figures are at the slow corner on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates
     - Setup before repair
     - Enable path: launch clock / gate clock
     - Delay buffers on the register tree
   * - top 25 (``omm_eval_cts_3.rst``)
     - 148 ICGx1 on the builder's macro tree
     - -486.9 ps
     - 636 / 280 ps
     - 9
   * - top 30, first
     - split by location to at most 20 registers, ICGx1, on the macro tree
     - -1,009.0 ps
     - 688 / 471 ps
     - 11
   * - top 30, second
     - split to at most 24, ICGx4 in SLVT, on the macro tree
     - -846.1 ps
     - 636 / 430 ps
     - 9
   * - top 30, third
     - split to 24, ICGx4, taken off the tree and hung on it by hand
     - not read
     - registers' mean 336 ps without the gated ones, 554 ps with them
     - none
   * - top 30, fourth
     - split to 24, ICGx4, plain sinks with no insertion delay (``-no_insertion_delay``)
     - -670.6 ps over 1,057 endpoints
     - 456 / 424 ps
     - none

The builder takes the clock gates as macros with an insertion delay of their own, builds them a tree of their own, clustered four to a group over up to 233 um, and delays the register tree to match; the gates' clock pins then stand their subtrees' delay ahead of the registers that launch their enables. Split to 20 or 24 registers a gate they still stood 206 to 217 ps ahead. Hung by hand on the register tree (the third tree), 630 gates found too few points of the right time within 120 um and came 127 ps off their aim on average. As plain sinks (the fourth tree) the gates are clocked with the registers that launch their enables, and the enable path's skew falls from 356 ps to 32 ps; the gated registers then come the gate's own delay after the others. The worst path of the fourth tree before repair is slew, not skew: ``in_beat`` reaches twelve gate copies through an ``INVx1`` whose output slew is 368 ps, and the gates' setup time grows to 215 ps. The flow now repairs slew and load (``repair_design``) before its setup repair after the tree: without it the setup repair of the fourth tree had made no step in 40 minutes on one thread.

Tops 32 and 34: the new outline, the tree and the route
-------------------------------------------------------

Top 32 was floorplanned and placed from top 26's synthesized netlist (RTL d388705) on the outline of commit 7e4bf6c, with seven threads. The global placer converged (overflow 0.0997 at iteration 1,268, the target being 0.10), and the place stage's repair ended at -19.6 ps on placement parasitics with ideal clocks (top 26: -25.8 ps at the same point). A global route of the placed cells with 20 rounds counted 2,982 congested cells after five rounds, 1,956 after ten and 2,167 after fifteen. No vertical congestion was left over the slices. The rest is horizontal: in the band at the grouper (x = 50 to 150 um, over the band's whole height, at capacities of 17 to 26 tracks a cell), and beside it over the slices' edges next to the band, where nets that the band could not take turned into cells of capacity 0.

The tree of top 32 is the fourth of top 30's, now with slew repaired before the setup repair and that repair run without reconvergence pessimism removal. Setup went from -251.9 ps over 684 endpoints to -157.2 ps over 659 in one pass, in minutes rather than over 40 without an end. The hold repair then found 18,876 endpoints under its margin, put in 17,982 buffers (1.1% of the area) and still missed by 68.4 ps at the fast corner, on paths from ungated registers into gated ones, many of them scan hops: the builder had still hung a subtree of two buffers under each gate, 72 ps deep, although it had been given the gates' nets to skip (``set_cts_config -skip_nets`` changed nothing). Top 34 is the same placement with those buffers, 2,441 with the builder's dummy loads, removed after the tree (``flow/omm_eval/clock.tcl``): setup repair ended at -155.8 ps, and hold repair put in 18,013 buffers and missed by 39.0 ps at the fast corner. Setup's worst endpoints after repair are the intake's configuration registers (``u_intake/cfg_interleave``) and the grouper's ``next``; both figures are on placement parasitics, and sign-off's are below.

Top 32's global route with 30 rounds and congestion allowed had about 1,550 congested cells (overflow 1,688 after ten rounds and 1,949 after twenty), and after its thirtieth round the router took the tree's non-default rule off one clock net and started its 30 rounds again; top 34 did the same after each of its first rounds of eight. Both were stopped. The flow now takes the non-default rules off every net before the global route (``flow/omm_eval/route.tcl``; 1,252 nets on top 34) and routes globally with ten rounds.

The placement picture of top 32 (``runs/omm_eval_place.png``, drawn by ``flow/picture.tcl`` from its placed database) shows the cause of the band's remaining congestion: the intake's region, 60 um of the band's width around ``hit_valid`` (``flow/omm_eval/place_guides.tcl``), holds only its 827 cells and stays nearly empty, and the fill path's region east of 403 um is sparse, so the grouper is packed into the band's west 225 um, where the global route's horizontal congestion lies. Top 26 showed the same (``omm_eval_place_7.rst``). The regions were not changed in this pass.

The global route stage of top 34, on fourteen threads with ten rounds, stopped twice after its route, each time after about 16 minutes: first in the flow's incremental route around its power recovery, which has no ``-allow_congestion`` and stopped on the congestion that the first route keeps (GRT-0116); then, given that flag, in the parasitics estimate that follows, since the incremental route had left no routes (EST-0005). The power recovery is off, so that pair of calls is now skipped in this stage (``flow/omm_eval/route.tcl``). A third try stopped the same way in the parasitics estimate, and the step between was the stage's antenna repair, which found no violation and can insert nothing, since the kit has no diode cell (GRT-0246): the top now skips antenna repair in both routing stages (``flow/omm_eval/config.mk``). Each try took about 15 minutes. The fourth ended the stage in 950 s, with the same overflow of 1,404, and detailed routing (30 rounds at most, fourteen threads) started on it; it had not ended when this record landed. Its route after ten rounds, before those stops, had these overflows, from the router's own table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1634797        592491           36.24%             3 /  0 / 235
    M3             2065344        633854           30.69%             1 /  3 / 11
    M4             1762910        718810           40.77%             4 /  0 / 499
    M5             1692154        360812           21.32%             0 /  4 /  7
    M6             1112682        424972           38.19%             5 /  0 / 647
    M7             3148398        189420            6.02%             1 /  2 /  5
    Total         11416285       2920359           25.58%            14 /  9 / 1404
