Top 48: routed, and signed off without its repair round
=======================================================

Top 48 (``omm_eval_grouper_3.rst``) is the first routed top of the narrowed grouper. Its global route had no overflow. The detailed route is ``make route-top THREADS=8`` on commit 7570f73, six rounds as the route stage bounds them.

.. list-table::
   :header-rows: 1

   * - Violations after round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top 48
     - 88,342
     - 38,844
     - 38,539
     - 12,667
     - 8,797
     - 6,660
   * - top 47
     - 103,390
     - 58,429
     - 60,042
     - 32,645
     - 27,817
     - 25,132
   * - top 37
     - 93,224
     - 39,648
     - 38,338
     - 11,258
     -
     -

The route took 2 h 26 min at eight threads and 26.6 GB. Of the 6,660 violations left, 6,494 (97.5%) are on the grouper's nets, and 5,271 (79%) lie at x = 25 to 125 um and y = 124 to 145 um, the band's foot under the grouper's region. By kind: 2,904 end-of-line keep-out, 1,918 shorts, 689 end-of-line spacing, 666 metal spacing and 398 cut spacing. By layer: 2,488 on M2, 1,694 on M3 and 1,502 on M4. The cell area there, read in 5 by 2.5 um bins of the tree stage's database, stands at 0.80 to 0.97 in the rows above the port registers (y = 124 to 132 um, x = 50 to 120 um): the grouper's compares (355 ``XOR2``, 300 ``XNOR2``), its write-stage registers and the intake's buffers, on top of the port registers. The grouper's region reached down to the band's foot. Commit 3e65d75 keeps it out of the lowest 20 rows.

Repair round on routed wires
----------------------------

``make final-top THREADS=8`` started the repair round (``eco-top``, ``flow/eco_top.tcl`` with commit 1b1da06's legalization) on the route's wires, extracted by the flow:

::

    before setup_wns_ps -419.9    hold_wns_ps -68.9   slew_violations 4238
    design setup_wns_ps -331.8    hold_wns_ps -68.9   slew_violations 394
    setup  setup_wns_ps -10.5     hold_wns_ps -68.3   slew_violations 218
    hold   setup_wns_ps -10.5     hold_wns_ps 5.0     slew_violations 218
    legalization_moved 7664  legalization_left_to_legalizer 0  legalization_farthest_move_um 9.288
    cells_changed 7640  wires_cleared 11467

Its detailed route then started over the whole band again (33,826 violations halfway through its first round, 25 minutes a round), which would have ended after the session's time. It was stopped there. The route stage's database was finished without it (``do-5_route``, ``do-finish``, ``do-gds`` and the net renaming of the final stage, run by hand with the flow's settings), so the sign-off below reads timing before any repair on routed wires. ``make`` has no stamp for this final database.

Sign-off
--------

``signoff run signoff/omm_eval.toml -j 10 --out build/signoff/omm_eval`` took 46 minutes and gave SIGNOFF FAIL: 21 checks passed; ``ir`` and ``levels`` failed; routing, DRC, LVS, slack, clocks, electrical and the record open.

.. list-table::
   :header-rows: 1

   * - 
     - top 38 (RTL before the narrowing)
     - top 48
   * - router violations left
     - 5,771
     - 6,660
   * - DRC markers in the deck's sampled windows (344 of 1,716)
     - 565
     - 581 (those that the report lists lie at x = 55 to 101 um, y = 127 to 137 um)
   * - LVS shorts
     - 218
     - 284
   * - setup at SS / TT
     - -345.6 / -69.4 ps
     - -419.9 / -91.6 ps (no repair on routed wires)
   * - hold at SS / TT / FF
     - -95.4 / -89.4 / -87.0 ps
     - -67.7 / -65.1 / -65.0 ps, from ``hit_data`` into ``u_intake/beat_data``
   * - slew over 320 ps at SS
     - 3,485 pins
     - 4,236 pins, worst 1.482 ns at ``scan_out[20]``
   * - port registers from the mean arrival, SS
     - 77.9 ps
     - 83.4 ps (118 of 714 over 45.5 ps)
   * - clock pin slew at TT
     - 77.1 ps, 10 pins
     - 78.3 ps, 24 pins
   * - static drop, VDD / VSS
     - 2.80% / 2.32%
     - 1.19% / 1.24% (limit 1.5%)

The static drop now passes with the grid of commit 117409d, so the ``ir`` check failed only on its pending row, which is removed. The ``levels`` check failed because the slice's sign-off report predates a change of ``rtl/omm_grouper.sv``, a file of the top's RTL list, so the slice's sign-off was run again after it: SIGNOFF PASS, 29 checks. ``make check-ir`` on the two sign-offs then gave 1.855% on VDD and 1.857% on VSS summed over the levels, against 2.5%, and its pending row is removed. The slack, electrical and clock misses are those of a route with no repair on its wires. Routing, DRC and LVS are at the band's foot under the grouper, as read above.

What failed or was not done
---------------------------

* The repair round on routed wires did not finish, since its route covers the whole band again. The sign-off reads the route stage's database, finished by hand, and ``make`` does not know it.
* The flat timing check was not run on this sign-off.
