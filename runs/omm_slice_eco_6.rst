Slice ECO 6: direct guides for the touched nets that the incremental route sends round the macros
=================================================================================================

Slice ECO 5 missed setup by 129.9 ps at SS, slew on 113 pins and the clock pin slew limit at TT on 29 pins, and every miss was on a net that the ECO had routed again. When the ECO clears a net's wire, its new guides come from the incremental global route. Where the pin strip at the slice's south edge is congested, that route sends the net north round the macros and back, and the detailed router follows the guides. The scan-enable net ``net5499`` was routed at 375 um for pins 82 um apart, the leaf net of ``u_queue.g_entry[2]`` went from 34.8 to 98.1 um and the net after ``load_slew5499`` reached 272 um for pins 36 um apart. The closed database had routed the same nets straight through the strip.

Fix
---

After the incremental global route, the repair round (``eco/repair.tcl``) measures each net to be routed. A net whose guides run over twice its pins' extent plus 20 um loses its guides on M2 to M6 (the slice's routing layers) and gets a direct tree in their place. The tree has a trunk along the pins' longer side at their median, five gcells wide on the layers of that direction, a branch from each pin to the trunk on the other layers, and a box of five by five gcells round each pin on every layer. The pin access guides on M1 are kept. The round's report counts the detoured nets (``guides_over_twice_extent``) and the replaced ones (``guides_replaced_by_direct_tree``), and the log names the first twenty.

A moved cell whose pins all still touch their nets' guides is no longer put back at its closed place when the incremental window opens, so its nets keep the closed route's guides unless they are touched for another reason. On the swap this kept 1,718 of the 2,756 moved cells in place and cut the detoured nets from 206 to 184.

The round's report also gives the farthest move of a new cell in the repair's legalization, and the number of new cells moved more than 5 um. In the first round, as in ECO 5's, three hold and slew buffers moved 6.4 to 7.4 um (``hold5455``, ``hold5458``, ``load_slew5388``). ECO 5 did not report them, because its figure counted only cells that existed before the repair.

The first attempt gave each detoured net the whole box of its pins, widened by three gcells, on every routing layer. The detailed router took these guides and ended its fifth round at 51 violations, but its sixth round (guide tiles) routes each guide as one worker, and it ran 22 minutes on one thread without reporting any progress. The run was stopped and the trunk and branches put in the boxes' place. A check of the box guides on a copy of ECO 5's final database, with ``net5499``, ``net5498`` and ``net5484`` cleared, ran the router from 289 violations to 3 in five rounds before its time limit.

Run
---

``make eco-kit-slice ECO_THREADS=4 ECO_ROUTE_THREADS=4`` in a worktree of commit bc6324b with the change (committed in ``eco/repair.tcl`` after it), from the slice's closed database, in a build folder of its own. The swap's database came out byte for byte the same as ECO 5's.

.. list-table::
   :header-rows: 1

   * - Round
     - cells touched
     - nets routed
     - detoured guides, found / replaced
     - detailed route
   * - first (swap and repair), ECO 5
     - 4,057
     - 6,900
     - 206 / 0 (measured on its global-route database)
     - 7 rounds, 42 min at six threads, clean
   * - first (swap and repair), ECO 6
     - 4,057
     - 6,900
     - 184 / 184
     - 26,629, 3,262, 1,984, 386, 135, 32, 12 and 12 violations after eight rounds in 54 min at four threads; the process was ended in its ninth round (2 violations at 80%) with the session that ran it. The stage was started again and stopped in its first round, to keep the machine's memory for the top's route and sign-off
   * - on the routed wires, ECO 5
     - 462
     - 1,286
     - 72 / 0 (its round rerun on copies)
     - 9 rounds, 36 min at six threads, clean
   * - on the routed wires, ECO 6
     - not run yet
     - not run yet
     - not run yet
     - not run yet

The routed nets' wires were compared with the closed database's, net by net (wire length against the pins' extent, with the instance origins as in the round's report). The closed database has 44 nets over twice their extent plus 20 um.

.. list-table::
   :header-rows: 1

   * - Nets with a new wire, over twice their extent plus 20 um
     - ECO 5
     - ECO 6
   * - after the first round
     - 185 (8 clock)
     - not run yet
   * - after the second round
     - 165 (6 clock)
     - not run yet

Sign-off
--------

``signoff run signoff/omm_slice_eco.toml -j 4 --out build/signoff/omm_slice_eco`` in the worktree: not run yet. It starts when the ECO's ``make`` ends.

.. list-table::
   :header-rows: 1

   * - At SS unless stated
     - ECO 5
     - ECO 6
   * - setup
     - -129.9 ps (32 endpoints)
     - not run yet
   * - output setup
     - -45.5 ps (6 of 116)
     - not run yet
   * - hold, every corner and mode
     - met (+4.2 ps)
     - not run yet
   * - slew over 320 ps
     - 113 pins
     - not run yet
   * - clock pin slew, TT
     - 98.7 ps (29 pins)
     - not run yet

What is open
------------

* The first round's route was ended in its ninth round, started again and stopped, so the second round, the final stage and sign-off had not finished when this record was written, so no timing, slew or clock figure of ECO 6 is given. The main build folder still holds ECO 5, whose stamps no longer match the committed ``eco/repair.tcl``.
* The direct trees were not tried through the detailed router on their own before the run. The box guides' trial was stopped by its time limit at 3 violations, so it did not show a clean route.
* The threshold of twice the extent plus 20 um leaves shorter detours to the global route. They were not counted.
* The repair's legalization still moves new cells up to 7.4 um in the first round. The figure is now reported, but nothing limits it.
