Slice ECO 5: clock nets left in place, and a repair round on the routed wires
============================================================================

Slice ECO 4 (``omm_slice_eco_4.rst``) kept the swapped cells within 4.7 um of their places, but its sign-off missed setup by 306.5 ps, slew on 178 pins and two clock limits, all on nets that the ECO had routed again. ECO 5 changes two things. The legalization no longer pushes a cell that drives a clock net, and pushes a flop only at 200 times the cost (commit 49e92e1). A second round then repairs the routed database on its own wires, extracted with the derived rules, and routes only the nets that it touches (``eco-kit-post``, commit 4cde2c8).

The run was ``make eco-kit-slice ECO_ROUTE_THREADS=6``, first on commit 49e92e1 (swap, repair, route, final), then from the route's database with the round of commit 4cde2c8. That commit changed ``eco/eco.mk``, ``eco/repair.tcl`` and ``eco/route.tcl``, and a derivation of the kit depends on ``eco/eco.mk``, so ``make`` derived the kit again and swapped again. The swap's database came out byte for byte the same as before. The run was stopped there, ECO 5's first-round results were put back, and the stamps of the swap, repair and route stages were recomputed by hand for the new files, which leave the first round's behaviour as it was. The round after the route first stopped on four untouched nets that lost their wires in its incremental global route (``_02824_``, ``_02851_``, ``in_rays[28]`` and a clock leaf net). From commit 4cde2c8 on, up to 50 such nets are routed with the touched ones, and the round was run again.

.. list-table::
   :header-rows: 1

   * - Round
     - cells touched
     - nets routed
     - detailed route
   * - first (swap and repair), ECO 4
     - 4,411
     - 7,111
     - 8 rounds, 50 min, clean
   * - first (swap and repair), ECO 5
     - 4,057
     - 6,900
     - 7 rounds (23,740, 2,564, 1,726, 135, 1, 1, 0), 42 min, clean
   * - on the routed wires, ECO 5
     - 462
     - 1,286
     - 9 rounds (12,775, 1,438, 896, 60, 23, 23, 1, 1, 0), 36 min, clean

No clock net above the tree's leaves was touched in the first round (133 leaf nets), against several in ECO 4. On the first round's routed wires, extracted with the derived rules, the repair read setup -147.5 ps at SS, hold -1.9 ps at FF and 162 slew misses, and left +10.6 ps, +8.0 ps and 9 slew misses, for 75 new and 36 resized cells. The nine, scan-enable inputs, output buffers and two wire buffers, were not taken up by the repair.

Sign-off
--------

``signoff run signoff/omm_slice_eco.toml -j 4 --out build/signoff/omm_slice_eco``: SIGNOFF FAIL, 27 checks passed, clocks failed, slack and electrical open.

.. list-table::
   :header-rows: 1

   * - At SS unless stated
     - ECO 3
     - ECO 4
     - ECO 5
   * - setup
     - -599.9 ps
     - -306.5 ps
     - -129.9 ps (32 endpoints; TT and FF met)
   * - output setup
     - -193.0 ps
     - -150.5 ps
     - -45.5 ps (6 of 116)
   * - hold, every corner and mode
     - met
     - -36.6 ps at FF
     - met (+4.2 ps)
   * - slew over 320 ps
     - 194 pins
     - 178 pins
     - 113 pins, worst 1.604 ns at ``u_queue.g_entry[0].entry_rays[120]`` SE
   * - load over limit
     - 5 pins
     - 1 pin
     - none
   * - port-register skew
     - met
     - 48.1 ps (24 of 412)
     - met
   * - clock pin slew, TT
     - met
     - 79.6 ps (95 pins)
     - 98.7 ps (29 pins)

DRC, LVS, routing, parasitics, the frozen items, equivalence, the bench, gate-level simulation, mutants and the ``banned_cells_left`` fault pass.

What is open
------------

* Slew: the worst pins are scan-enable inputs of the request queue. Their net, ``net5499``, is driven by ``load_slew5500`` (``BUFx16f``), which the second round added, and is extracted at 75.4 fF for 22 pins. A 1.6 ns slew does not follow from that load, and the net was not traced further.
* Clock pin slew at TT: 29 pins over, the worst ``u_queue.g_entry[2].entry_rays[29]``. Which leaf nets they are on, and whether those are among the 133 that the first round routed again, was not read.
* Setup: -129.9 ps at SS on paths from ``u_queue.g_entry[4].entry_rays[125]``, after the second round's route. A third round was not run for lack of time.
* The detours of nets routed again among routed nets remain the cause of most misses. Each round's route touches fewer nets (6,900, then 1,286), but it makes new detours of its own.
