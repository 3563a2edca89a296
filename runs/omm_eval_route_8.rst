Top 53: the intake's funnel taken out, detailed routing to round 20, and an own deck of metal gaps
==============================================================================================

Top 52's final GDS breaks the kit's M2 and M3 spacing where sign-off did not look: its ``drc`` check runs the flow's deck on 344 of the die's 1,716 windows, and that deck drops an M2 or M3 gap under 18 nm wherever an edge of 36 nm or less touches it. The places reported (M3 at x = 249.928, y = 134.214 um; 248.121, 136.830; 249.833, 128.536; 120.233, 136.637; M2 at 249.363, 132.759) are those of the detailed router's 276 violations left after its six rounds (``omm_eval_route_7.rst``): 214 of them within 5 um of x = 249, y = 132 um and 11 in the grouper near x = 120 um.

Cause
-----

The placement guides put the intake's cells, other than its held port registers, in a square at the band's foot over ``hit_valid``'s pin (``flow/omm_eval/place_guides.tcl``). A scan flop has only ``QN``, so synthesis puts an inverter after each of the 512 ``beat_data`` registers, and those inverters are intake cells: they were members of the square. Each ``beat_data`` net then ran from its register, held above its pin anywhere from x = 12 to 420 um, to the 13.2 um square at x = 249 um and out again to its lane, about a thousand nets through one small area. On a placement built by the guides of commit 47f0029 on the placed slice's views (this session's first trial, not kept), 161 of the 326 inverters on a ``beat_data`` register's output stood within 8 um of x = 249 um below y = 140 um, with 262 intake inverters among the 667 cells within 6 um of x = 249, y = 132 um (13.5 signal pins a um2 there).

Changes (commit d7a9db0)
------------------------

* The square takes the intake's control cells only: the inverters and buffers on a held port register's output, followed through up to four stages, are left to wire length (``FLW-0913``: 315 cells in 9.8 um, 512 inverters and buffers left free).
* Detailed routing may run to round 20 (``DETAILED_ROUTE_END_ITERATION``, was 5); top 52's count was still falling at its round 5.
* Sign-off's ``drc`` check at every level also runs the project's deck ``signoff/decks/metal_gaps.drc`` (commit 82e2c87), which marks every M2 and M3 gap under 18 nm whatever the edges' lengths (``doc/verification.rst``, Metal gaps at short edges). Sign-off runs it once on the whole GDS, not in windows (its command line in ``build/signoff/NAME/drc/own0.log.cmd``). ``make check-gap-deck-case`` shows it marking the two 14 nm gaps of its case and nothing else, where the flow's deck marks nothing.

Trials
------

* The same guides with the change, on the placed slice's views in a folder of their own (not kept): 19 of 501 such inverters within 8 um of the point, 11.3 signal pins a um2 there, and global routing after the tree with no overflow at 20.60% usage. Its tree, on the placed slice's views, put in 7,479 hold buffers, so it says nothing of the top's timing; its detailed route was stopped in its first round to free the machine.
* A mending round on routed wires, tried on the slice's routed database with its round-5 report: the ten signal nets of its 19 violations lost their wires and ``detailed_route`` ran again in a fresh session from the guides that the database keeps. Its first round took 21 minutes on four threads and left 509 violations, about what a whole route costs, so it was not made a stage.

Runs
----

The build folder was empty at the start of this session. ``make THREADS=8 final-slice views-slice`` on commit 69b5a33 (slice route 7) took 3 h 47 min beside the trials, and repeated slice route 6: the final report and sign-off give the same setup and hold. ``signoff run signoff/omm_slice.toml -j 3 -v`` on it (slice sign-off 5) gave SIGNOFF PASS with 29 checks passed; its ``drc`` passed 4 of 4 items, ``own/metal_gaps`` among them (2 rules ran, no marker on the whole slice), and the flow's deck on 36 of the slice's 144 windows.

Top 53 is ``make THREADS=12 final-top`` from synthesis on the routed slice's views, with the changes of commit d7a9db0:

.. list-table::
   :header-rows: 1

   * - Stage
     - top 52
     - top 53
   * - intake control square
     - 13.2 um, every intake cell but the port registers
     - 9.8 um, 315 cells; 512 inverters and buffers left free
   * - placement, around x = 249, y = 132 um (within 6 um)
     - not read on top 52 (161 of 326 inverters in the trial before the change)
     - 494 cells, 11.4 signal pins a um2, 20 of 503 ``beat_data`` inverters within 8 um
   * - placement, flow's slack after its repair and SLVT swap
     - +0.1 ps
     - +0.2 ps
   * - tree: port registers from the mean arrival
     - 33.3 ps, 0 over 45.5
     - 31.2 ps (mean 551.9 ps), 0 over 45.5
   * - tree: setup, hold after repair (flow)
     - 0.0 ps after 85 SLVT swaps; +15.0 ps, 2,889 hold buffers
     - -21.4 ps after 232 SLVT swaps (-43.6 ps before them, at ``u_rob/g_result[1].u_gate/u_icg/ENA``); +15.0 ps, 2,857 hold buffers
   * - global route
     - no overflow, 21.20%
     - no overflow, 20.31% (1,573,484 um)
   * - detailed route
     - 70,817, 21,901, 18,973, 1,840, 443, 276 violations (six rounds)
     - 67,808, 19,218, 17,169 and 45 violations in rounds 0 to 3 (top 52: 70,817, 21,901, 18,973, 1,840); round 0 took about 43 minutes, round 1 about 45 and round 3 about 15 on twelve threads, at up to 24.7 GB. Round 4 was running when the session's time ran out, and the route did not end

Pictures: ``omm_eval_53_place.png`` and ``omm_eval_53_congestion.png``, drawn from top 53's placed database by ``flow/picture.tcl`` with the commands of ``make pictures-top``.

What was not run
----------------

* Top 53's detailed route did not end within the session, so its final stage, GDS and sign-off were not run, and nothing here says whether its layout is free of the gaps. Its first three rounds left 4 to 12% fewer violations than top 52's, and its round 3 left 45 against top 52's 1,840; where those 45 stand was not read, since the router writes its report only at its end.
* The own deck of metal gaps was not run on top 52's GDS, which was not rebuilt; the gaps reported on it are listed in ``signoff/pending`` with their places, not as a figure of this project's own.
* ``signoff run --only drc --seed 1``, which draws windows over the first reported place, was not run on any top GDS.
* ``.ci/run`` as a whole was not rehearsed after its new step (``make check-gap-deck-case``, which passed alone with an empty ``HOME``).

What is open
------------

* The top's M2 and M3 gaps under 18 nm and the router's violations: open until a top route ends with none and sign-off's ``drc`` (with its own deck) and ``routing`` pass on its GDS. The next step is top 53's route from its global-route stage (``make THREADS=12 final-top`` restarts from the stage whose inputs changed).
* The tree stage's setup: -21.4 ps at SS in the flow's figure after its SLVT swaps (top 52: 0.0 ps), at the rob's result clock gate enable; not read further.
* Every item that top 52's sign-off left open (``omm_eval_route_7.rst``) stays open.
