Slice ECO 3: the kit update's detailed route run to its end
============================================================

Slice ECO 3 is ``make eco-kit-slice`` on commit 649f2e5's scripts, with the detailed route on four threads (``ECO_ROUTE_THREADS``, commit 649f2e5) and no bound on its rounds. The swap and repair are those of ECO 2 (``omm_slice_eco_2.rst``): 2,621 banned instances swapped (2,608 ``BUFx2`` to ``BUFx3``, 12 ``CKINVDCx5p33`` to ``CKINVDCx6p67``, one SLVT ``SDFHx1`` to LVT), 1,030 of them kept at their origins and 1,591 legalized, none left, and setup at SS of -2.4 ps on the derived kit before repair. The incremental global route cleared the wires of 4,262 touched nets and lost none of the others.

ECO 2 had been stopped in the detailed router's second round at 9.7 GB, because a top's run was to share the machine. This time it ran on. The router sweeps the whole slice in every round, as in ECO 2, and its violations fell slowly after the first rounds:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Violations after each
   * - 0 to 4
     - 27,488, 4,495, 3,290, 1,211, 925
   * - 5 to 13
     - 734, 618, 579, 552, 516, 338, 265, 244, 135
   * - 14 to 26
     - 132, 132, 132, 490, 184, 120, 62, 59, 48, 46, 12, 12, 12
   * - 27 to 35 (the last four of them on stubborn tiles)
     - 2, 2, 2, 2, 2, 1, 1, 1, 0

The route ended clean after 36 rounds and 4 hours 22 minutes (10 hours 21 minutes of processor time, 10.1 GB at its peak), against about 40 minutes for the slice's own route from global routing. Fill, supplies, extraction with the derived rules, the views a corner a session and the GDS followed (``eco-kit-final-slice``). ``make check-banned`` found 43,269 instances and no banned master among them.

The router's cost is the open point. The repair touched 2,700 cells and cleared 4,262 nets, a fifth of the slice's, and the router then reworked the whole slice for hours, where destroying every wire and routing the whole slice again from the kept guides would cost about a slice route. That was not tried here, and it is the next step for the top's ECO, which would otherwise face the same sweep over a band five times as large.

Sign-off
--------

``signoff run signoff/omm_slice_eco.toml -j 4 --out build/signoff/omm_slice_eco`` took 19 minutes beside the top's detailed route and gave SIGNOFF FAIL with 25 checks passed::

    FAIL  electrical   1 of 13 items passed, 259 s
            fail slew/func/SS: 194 pins over; worst hold4609/A 0.9981 ns (at most 0.32), place3650/A 0.9797 ns (at most 0.32)
            fail capacitance/func/SS: 5 pins over; worst data_rays[121]$_DFF_P_/QN 58.31 fF (at most 46.08), ...
            fail setup/func/SS: -0.59986 ns (at least 0), req_rays[117] to in_rays[117]$_DFF_P_/D; 162 of 8949 endpoints miss, by 19.16 ns in all
            fail output_setup/func/SS: -0.19303 ns (at least 0), ret_rays[67]$_SDFF_PP0_/QN to ret_rays[67]; 16 of 116 endpoints miss
    PASS  drc          3 of 3 items passed, 1009 s
    SIGNOFF FAIL omm_slice_eco (not signed off): 25 passed; failed: routing, lvs, parasitics, electrical; open: slack, record

Routing, LVS and parasitics now pass on their items and failed only because their pending rows from ECO 2 had nothing left under them, so those rows are removed. DRC, the frozen items, equivalence, the bench, gate-level simulation, the derived corners, the drop and the ``banned_cells_left`` fault pass. Hold is met in both modes at every corner.

Setup and slew are far from what the repair read before the route (+13.5 ps setup, no slew miss). The worst setup path starts at the input ``req_rays[117]``, and the worst slew is on a hold buffer's input, so nets that the repair left short are now long. One was traced. The worst slew is on the scan link from ``data_rays[121]`` to ``data_rays[118]``, whose net grew from 2.3 fF in the closed slice to 57.2 fF (the two SPEF files), because its hold buffer ``hold4609``, swapped from ``BUFx2`` to ``BUFx3``, was moved from (108.6, 8.6) to (75.4, 14.0) um by the ECO's legalization of the swapped cells, 33 um from both of its pins. The others were not traced, but the 1,591 legalized swaps are the likely cause, rather than the router. The slack and electrical items stand in ``signoff/pending`` with these figures. A repair round after the route, with a route of only the nets that it touches, is the next step, and it meets the same router sweep.

What failed or was not done
---------------------------

* The ECO is not signed off: setup -599.9 ps at SS, 194 slew and 5 capacitance misses, all after the route.
* Of the lengthened nets, one was traced, to a swapped hold buffer moved 33 um by the legalization. The legalization needs a bound on how far a swapped cell may move, and no repair ran after the route.
* A full route from the kept guides, in place of the sweep, was not tried.
* The slice ECO's stamps in the build folder predate commit ced8314's edits of ``eco/eco.mk`` and ``eco/common.tcl``, which change nothing for the slice, so a later ``make eco-kit-slice`` in the same folder runs the ECO again from the swap.
