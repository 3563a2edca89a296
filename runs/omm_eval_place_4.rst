Top, placement guidance and density
===================================

Runs 8 to 10 of the top were placed on six threads in a folder of their own, with the slice's views from its placement (slice 4's floorplan and settings, rebuilt in that folder). Timing is read as in the runs table: func mode, slow corner, ideal clocks, 5% derates, before any setup repair, since the place stage runs ``repair_design`` only. Run 8 is the netlist of top 7 (the grouper of commit 02f9471, built from commit 02e1ae8), placed again with the flow of that commit. Runs 9 and 10 take the grouper of commit 45cf583.

Causes
------

In run 8 the placer, driven by wire length alone, had put neither the index lanes over their positions nor the reorder buffer's output stage over the result pins. Lane 0 stood at x = 271 um with its pins at 3 to 62 um, lane 6 at 178 um with its pins at 330 to 367 um, and the result register at 320 to 432 um. The 512 intake port flops share one gated clock net and were pulled together by it. The worst port paths followed from that::

    u_rob/result_data -> result_data           34 endpoints   -409.3 ps
    u_fill_arb/fill_req_tag -> fill_req_tag      8 endpoints   -279.3 ps
    u_req_xbar/req_rays -> scan_out              3 endpoints   -461.3 ps

The scan chains were ordered in columns of the band, so each chain ended at the south edge below its column, up to 400 um from the scan pins at the east end, and func mode gives ``scan_out`` the 455 ps budget of every port.

The global route of run 8 ended with 16,098 overflow (M2 7,561, M4 5,942, M6 1,680, M3 825), nearly all of it at x = 100 to 200 um, where the placer had packed the grouper's 25,800 cells at the target density of 0.50. The rest of the band routed with room to spare, and the overflowed gcells in the band were 0 to 30% over capacity. The band holds about 35% of its rows in cells, so the target, not the band's area, set the grouper's density.

Fixes
-----

- Each data port whose net reaches exactly one flop has that flop put in the band's lowest six rows above its pin before global placement and held there (``flow/omm_eval/place_guides.tcl``), then released to the detailed placer (``flow/omm_eval/release.tcl``). These are the 512 intake registers, 104 result registers and 26 fill request registers. The lanes then gather over their positions by connectivity.
- The result register stands halfway between its pin and ``result_ready``'s pin (run 10). With every result register over its own pin (run 9), ``result_ready``, which arrives at the middle pins with 410 ps of the cycle gone, had to reach all 104 enables 200 um each way (-348.9 ps).
- The fill FIFO and the fill request arbiter are a group in a region at the east end, from 20 um west of the fill pins (run 10). In run 9 the arbiter spread from the slices' request pins to its port register at the east end, and its choice among the slices crossed the band in one cycle (-938.7 ps). The region guides global placement only: the detailed placer takes a region as a fence, and 219 cells of the spine and the request crossbar that global placement had put inside it found no site (``DPL-0036``), so the region is removed before detailed placement.
- The top's scan chains are ordered in stripes along the band, each walked west along its lower half and back east along its upper half (``scan_order_east`` in ``flow/lib/scan.tcl``), so that every chain starts and ends at the east end.
- ``PLACE_DENSITY`` is 0.40 instead of 0.50.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
     - Run 10
   * - Grouper
     - 02f9471
     - 45cf583
     - 45cf583
   * - Changes
     - none
     - port registers, density 0.40, chains
     - and result halfway, fill region
   * - Cells placed
     - 70,916
     - 76,994
     - 76,120
   * - Cell area (um2)
     - 10,772.7
     - 11,613.3
     - 11,420.6
   * - WNS (ps)
     - -961.8
     - -976.0
     - -845.3
   * - TNS (ps)
     - -261,126
     - -982,556
     - -759,759
   * - Hold, slow / fast (ps)
     - +39.8 / +14.9
     - +39.8 / +15.1
     - +40.2 / not read
   * - Global route overflow
     - 16,098
     - 6,743
     - see the runs table
   * - ``result_data`` ports (ps)
     - -409.3
     - met
     - met
   * - ``result_ready`` to the result register (ps)
     - -137.8
     - -348.9
     - -124.5
   * - Fill request arbiter and ports (ps)
     - -279.3
     - -938.7
     - met
   * - ``scan_out`` (ps)
     - -461.3
     - met
     - met
   * - Index lanes' first stage (ps)
     - -8.7
     - met
     - met

The grouper of 45cf583 is larger (74,200 cells from synthesis against 65,490, and 12,563 flops) and its write path leads the list in runs 9 and 10. It starts at ``u_intake/lane_table``, which selects the table whose entries each new beat is compared with, runs through six levels of fan-out buffers to about 400 loads and then about ten unsized gates of compare and leader logic::

    ^ u_intake/lane_table[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)         152.65
    v u_intake/_1277_/Y (INVx1_ASAP7_75t_R)                         339.51
    v u_grouper/_34160_/Y (BUFx3_ASAP7_75t_SL)                      701.81
    ^ u_grouper/_42158_/Y (AND3x1_ASAP7_75t_SL)                    1579.36
    ^ u_grouper/remaining[27]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)    1828.17
                                                                   -975.96   slack (VIOLATED)

It is reported against the grouper's RTL. In run 8, a plain ``repair_timing`` (outside the flow, on the placed database) took the grouper of 02f9471 from -961.8 to -300 ps in a few minutes, so most of the placed figure is sizing that the clock tree step does.

Not checked
-----------

The fast corner and the congestion route of run 10 were read separately from the flow's report (``flow/report_placed.tcl`` run by hand on that database). The scan paths of the slices' chains (``scan_in`` to ``u_slice_0/scan_in``, -241.1 ps in run 10) are left: those pins pass straight through the top from the east end to each slice's west end. Runs 9 and 10 were made by calling the flow directly with the same settings, since edits by others to the slice's constraints in the working tree would have rebuilt the slice.
