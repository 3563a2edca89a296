Top 50: routed on the decongested foot
======================================

Top 50 is the flow of commit bc6324b: top 49's placement, whose grouper region leaves the band's lowest 20 rows to the port registers (commit 3e65d75), and the tree stage of ``omm_eval_cts_6.rst``. It was built in the main build folder by ``make grt-top THREADS=8`` and ``make route-top THREADS=10``. Its global route after the tree had no overflow (21.21% of the resources used).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Violations after round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top 50
     - 73,112
     - 22,219
     - 19,251
     - 1,289
     - 290
     - 159
   * - top 48
     - 88,342
     - 38,844
     - 38,539
     - 12,667
     - 8,797
     - 6,660

The route took 1 h 13 min at ten threads and 25.6 GB at its peak (top 48: 2 h 26 min at eight). Of the 159 violations left, 69 are on M2, 44 on M3 and 21 on M4, 13 involve a grouper net, and 10 lie at the band's foot under the grouper (x = 25 to 125 um, y = 124 to 145 um), where top 48 had 5,271. They are spread over x = 104 to 342 um and y = 130 to 181 um. The foot's lower density removed the cause that top 48's record found.

The routed database, extracted by the flow (``5_3_fillcell.spef``), was read with the project's scripts at SS for the port registers (the definition of sign-off's check) and at TT for clock pin slew:

.. list-table::
   :header-rows: 1

   * - Routed, before any repair
     - top 48
     - top 50
   * - port registers over 45.5 ps from the mean (of 714)
     - 118, the latest ``u_intake/beat_data[65]`` at +83.4 ps
     - 67, the latest ``u_rob/result_data[17]`` at +101.4 ps
   * - of which behind the intake's port gates
     - 112
     - 0
   * - clock pins over 60 ps at TT
     - 24 (sign-off)
     - 1, 60.9 ps at ``u_req_xbar/req_valid[0]``

The intake's port gates now stay with the mean: their leaf nets no longer cross the foot's congestion. The 67 left are the result gates and ``u_rob/head[3]`` and ``head[4]``, which the tree stage delayed for the input budgets, as its estimate had shown. Top 51's tree holds them to the port band (``omm_eval_cts_6.rst``).

Repair round on routed wires
----------------------------

``make final-top THREADS=10`` then ran ``eco-top`` (``flow/eco_top.tcl``) on the routed wires. Its report (``5_4_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Flow's extraction, SS
     - setup
     - hold
     - slew misses
   * - routed
     - -210.5 ps
     - -31.8 ps
     - 2,327
   * - after ``repair_design``
     - -129.1 ps
     - -30.1 ps
     - 161
   * - after setup repair
     - 0.0 ps
     - -30.1 ps
     - 161
   * - after hold repair (19 buffers)
     - -4.7 ps
     - +5.0 ps
     - 161

Its legalization placed 3,430 cells by pushing their neighbours (farthest 5.13 um) and cleared the wires of 5,063 nets. The detailed route's first two attempts stopped on pins left without an access point (``DRT-1231`` on ``u_rob/state[451]`` SE and ``g_lane[3].u_lane/mid_tag[3]`` SE), for which the stage clears that cell's nets and starts again. The third attempt's rounds left 68,871, 41,058 and 70,331 violations, about as many as the whole top's first route, and the run was stopped after its round 2 as not converging.

The log shows why: ``[INFO FLW-0921] route: global_route -end_incremental ... skipped``. ``flow/eco_top.tcl`` sources the route stage's script, which replaces ``global_route`` so as to skip the incremental route that the flow wraps round its power recovery, and so the repair round's own ``-start_incremental`` and ``-end_incremental`` were skipped too. The cleared nets were routed on the first global route's guides and the nets that the repair added had none of their own. Top 48's round, stopped for time, had the same fault. Undoing the wrapper inside ``flow/eco_top.tcl`` was tried on a copy of top 50's routed database in a worktree (eight threads): repair came out as before (19 hold buffers, +5.0 ps), but with the incremental global route following every change, the legalization that pushes neighbours aside was still running 55 minutes after the start, where the whole stage had reached its route in 7 minutes, and the trial was stopped. The change was not committed. Guides for the cleared and new nets are open: the slice's kit-update ECO, whose incremental global route runs, shows the other side of it, guides that detour round the congestion.

Top 50 was then finished by hand from the route stage's database (``do-5_route do-finish do-gds`` and the net renaming of ``final-top``), without the repair round, as top 48 was, and signed off so.

Sign-off
--------

``signoff run signoff/omm_eval.toml -j 4 --out build/signoff/omm_eval`` on the finished database: SIGNOFF FAIL. It ran 92 minutes. Crossings failed, and slack, electrical, clocks, routing, LVS and DRC are open under their pending rows.

.. list-table::
   :header-rows: 1

   * - 
     - top 48
     - top 50
   * - setup, SS
     - -419.9 ps, 2,271 endpoints
     - -210.5 ps, 454 of 35,003 endpoints (``u_intake/beat_data[155]`` to ``g_lane[2].u_lane/mid_digits[2]``)
   * - hold, SS / TT / FF
     - -67.7 / -65.1 / -65.0 ps
     - -32.2 / -29.1 / -26.7 ps, from ``hit_data[395]`` into ``u_intake/beat_data[395]``
   * - slew over 320 ps, SS
     - 4,236 pins, worst 1.482 ns
     - 2,321 pins, worst 2.572 ns at ``scan_out[29]``
   * - capacitance over limit
     - 2 pins
     - 1 pin (``u_grouper/_36827_/Y``, 23.8 fF against 23.04)
   * - port registers over 45.5 ps, SS
     - 118 of 714, +83.4 ps
     - 67 of 714, +102.5 ps (``u_rob/result_data[17]``)
   * - clock pin slew over 60 ps, TT
     - 24 pins, 78.3 ps
     - 1 pin, 60.9 ps
   * - router violations in the database
     - 6,660
     - 159, 117 of them within 5 um of x = 249, y = 132 um, 100 on ``beat_data`` nets
   * - LVS shorts
     - 284
     - 19
   * - DRC markers in the sampled windows
     - 581
     - 13 (4 M4 bends, 6 M5 spacing, 2 M4 spacing, 1 V4 spacing)
   * - static drop
     - pass
     - pass

``make check-flat`` on these sign-off files, run while the sign-off was still on its DRC (so the top's own figures were not read, which the check also fails on), gave setup -210.5 ps at SS and hold -36.7 ps at SS and -32.8 ps at FF. No path within a slice misses. At the slices' pins, setup misses by 106.2 ps into them and 114.7 ps out of them at SS, and hold by 27.8 ps into them at FF (top 38: -104.0, -180.8 and -27.1 ps). Every driver with a load is annotated.

The crossing check failed on the chain order of this session: ``u_fill_fifo/u_read_gray_sync/first[3]``, a synchroniser's first stage, ended the fill chain and so also drove ``scan_out[8]``. The tree stage now keeps such a stage off a chain's end (commit 40ba427, ``omm_eval_cts_6.rst``). The setup and slew misses are before any repair on routed wires. The worst slews are on the scan outputs, whose last flops drive their ports through the router's long wires.

What is open
------------

* The repair round on routed wires has no working route at the top: without the incremental global route it does not converge, and with it the legalization is too slow. Its guides for cleared and new nets have to be made another way.
* The violations left at the intake's ``beat_data`` fan-out (x = 249 um, y = 132 um) were not read further.
* The hold misses on ``hit_data`` come from the minimum input delay at a reference pin (``omm_eval_hold_1.rst``) and were not changed.
* Top 51's tree (``omm_eval_cts_6.rst``) was taken into the main build folder and its detailed route started; it was not finished when this record was written.
