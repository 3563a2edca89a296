Slice kit-update ECO 1: derived kit, swap and repair done, detailed route not finished
======================================================================================

First run of the kit update (the specification, Kit update) on the closed slice (slice route 4's ``6_final.odb``, SIGNOFF PASS on the original kit), by ``make kit-update check-kit-update check-kit-update-case`` and ``make eco-kit-slice`` (``eco/eco.mk``) on four threads (two for the detailed router), then ``signoff run signoff/omm_slice_eco.toml -j 4 --out build/signoff/omm_slice_eco``. The scripts and configuration were not committed at the time of the run.

Derived kit
-----------

``eco/kit/derive.py`` found 54 banned cells in the 45 NLDM files that the flow and sign-off read, and marked their 162 cell groups ``dont_use : true;``::

    derive: 54 banned cells, from 45 Liberty files
      DFFASRHQNx1_ASAP7_75t_SL  -> DFFASRHQNx1_ASAP7_75t_L   SLVT sequential          (33 such: DFF*, DHL*, DLL*, ICG*, SDF*)
      BUFx2_ASAP7_75t_R         -> BUFx3_ASAP7_75t_R         smallest buffer of BUF RVT (x2)
      HB1xp67_ASAP7_75t_R       -> (none)                    smallest buffer of HB1 RVT (x0.67)
      CKINVDCx5p33_ASAP7_75t_L  -> CKINVDCx6p67_ASAP7_75t_L  smallest inverter of CKINVDC LVT (x5.33)
      INVxp33_ASAP7_75t_SL      -> INVxp67_ASAP7_75t_SL      smallest inverter of INV SLVT (x0.33)
    derive: factors M1 1.1 M2 1.1 M3 1.1 M4 1.06 M5 1.06 M6 1.06 M7 1.06

``make check-kit-update`` passed (``rules: ... capacitance values scaled: M1 185 M2 331 M3 416 M4 514 M5 546 M6 562 M7 496``; ``layer RC: ... capacitance scaled on M1 M2 M3 M4 M5 M6 M7``), and ``make check-kit-update-case`` saw it fail on both spoiled derivations: ``--spare SDFHx1_ASAP7_75t_SL`` (4 differences, ``banned cell SDFHx1_ASAP7_75t_SL is not marked dont_use``) and ``--factor M5=1.10`` (553 differences, ``column 2 is 0.000124637, 1.1000 times the kit's 0.000113306; expected x1.06``). ``make check-banned-case`` failed the closed database, as it must: ``check-banned: FAIL, 2621 banned instances remain``.

Swap and repair
---------------

The closed slice held 2,621 banned instances: 2,608 ``BUFx2`` (1,369 R, 1,232 L, 7 SL), 12 ``CKINVDCx5p33`` (8 L, 4 SL) in the clock tree, and one ``SDFHx1_ASAP7_75t_SL``. Each took its replacement by ``swapMaster``; the buffers and clock inverters are one site wider, and legalizing them alone (every other cell locked, fill removed) moved them 5.6 um on average and 54.5 um at most (HPWL +4%). Timed on the routed wires extracted with the derived rules (SS with the SDC's 5% derates, hold also at FF), the swapped slice missed setup by 2.4 ps on one endpoint, on the registered read's fan-out to the state selects, as expected::

    Startpoint: data_rays[19]$_DFF_P_
    Endpoint: ret_rays[12]$_SDFF_PP0_
        54   47.3   54.6  139.5  681.5 v place2664/Y (BUFx10_ASAP7_75t_L)
                                  -2.4   slack (VIOLATED)

Repair with the banned cells set dont_use (repair_design, then setup and hold repair) added 76 buffers and resized 4 cells, and left setup +13.5 ps at SS and hold +10.2 ps at SS and +8.0 ps at FF on those wires (``build/eco/omm_slice/reports/2_repair.rpt``).

Cause of the unfinished route, and what was done
------------------------------------------------

* The first repair session extracted the swapped database: the legalized cells had left their wires' ends, so some nets came out with an empty connection section and the SPEF could not be read (STA-1670). Fix: the extraction reads the closed database's wires, which the swap does not change (``eco/repair.tcl``, ``eco/eco.mk``).
* The incremental global route took 22 minutes, taking the non-default rule off five gated-clock roots one round at a time (GRT-0273), and it left 6,972 nets without wires, where the repair had destroyed 4,262 (the touched nets) and added about 80: about 2,600 untouched nets lost their wires in it.
* Detailed routing in the repair's session passed 8 GB at four threads in its first round and was stopped; in a session of its own (``eco/route.tcl``) at two threads it held 7.4 to 8.0 GB, and its first round took 55 minutes and ended with 64,094 violations (shorts and end-of-line keep-outs on M2 to M6), against 18,524 after the first round of the slice's full route (route 4, eight threads). The second round could not end in the time of this run, so the ECO database was written from the global route with the 6,972 nets unrouted (``ECO_ROUTE_END_ITER=0``), and its views and GDS were written from it, to read sign-off's other checks.

Next: end the incremental global route without its congestion rounds (``-allow_congestion``, or the untouched nets' guides held), so that only the touched nets lose their wires, and let the swapped buffers take the free site beside them where there is one, so that fewer cells move; then route again, with the router's memory watched.

Sign-off
--------

On the ECO database with the 6,972 nets unrouted, sign-off took 16 minutes on four cores and gave SIGNOFF FAIL, 26 checks passed::

    PASS  frozen       4 of 4 items passed, 74 s
    FAIL  lvs          6 of 7 items passed, 94 s
            fail opens: 6972 of 22381 nets open: fill_word[98] (hold4707/A on M1 at 44.425 31.518 um does not reach port fill_word[98]), ...
    FAIL  routing      5 of 6 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  electrical   13 of 13 items passed, 219 s
    FAIL  parasitics   0 of 3 items passed, 219 s
            fail SS: 6972 of 22324 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  slack        30 of 36 items passed, 220 s
            fail hold/func/SS: -0.0339 ns (at least 0), u_queue.g_entry[4].entry_rays[143]$_DFF_P_/QN to u_queue.older[141]$_SDFFE_PP1P_/SI; 20 of 8949 endpoints miss
            fail hold/shift/SS: -0.059969 ns (at least 0), fill_word[41] to beat_word[41]$_DFF_P_/D; 113 of 8949 endpoints miss
    PASS  corners      17 of 17 items passed, 220 s
            note: SS takes the project's own build/kit_update/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, ... and 14 more as given
    PASS  faults       1 of 1 items passed, 3 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL omm_slice_eco (not signed off): 26 passed; failed: routing, lvs, parasitics, slack, record; not applicable: antenna, rebuilt, levels

What it shows: the frozen items (logic, pins, pin order, outline), equivalence with the synthesised netlist and with the RTL, the bench on the final netlist, the derived corners, and the target of no banned instance (the fault ``banned_cells_left``: ``make check-banned`` passes on the ECO's database, 43,201 instances, and fails with ``2621 banned instances remain`` once the closed database stands in its place). Routing, LVS and parasitics fail on the 6,972 unrouted nets alone, and the slack figures are of those nets without wire: setup reads +75.3 ps at SS and hold -33.9 ps at SS in func mode (a scan-in hop in the request queue) and -60.0 ps in shift mode (``fill_word[41]``, a hold-buffered input), neither of which is a figure of the finished ECO. The record row is left out until a run passes (``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed slice (kit as installed, sign-off 3)
     - Swapped, derived kit, before repair (ECO session)
     - After repair (ECO session)
     - ECO sign-off
   * - Banned instances
     - 2,621
     - 0
     - 0
     - 0 (fault ``banned_cells_left``)
   * - Setup, SS
     - +8.8 ps
     - -2.4 ps (1 endpoint)
     - +13.5 ps
     - +75.3 ps (6,972 nets unrouted)
   * - Hold, SS / FF
     - +8.1 / +5.7 ps
     - +5.1 / +3.0 ps
     - +10.2 / +8.0 ps
     - -33.9 / -29.8 ps func, -60.0 / -42.4 ps shift (same)
   * - Slew
     - worst 291.6 ps, none over
     - none over
     - none over (24 buffers on 14 nets under the 10% margin)
     - none over, worst 268.4 ps (same)
   * - Cells added / resized
     - -
     - 2,621 swapped
     - 76 added, 4 resized
     - 76 added, 2,624 resized, 1,899 moved, 6,896 nets rerouted
