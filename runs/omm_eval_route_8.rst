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

The build folder was empty at the start of the session that built slice route 7. ``make THREADS=8 final-slice views-slice`` on commit 69b5a33 (slice route 7) took 3 h 47 min beside the trials, and repeated slice route 6: the final report and sign-off give the same setup and hold. ``signoff run signoff/omm_slice.toml -j 3 -v`` on it (slice sign-off 5) gave SIGNOFF PASS with 29 checks passed; its ``drc`` passed 4 of 4 items, ``own/metal_gaps`` among them (2 rules ran, no marker on the whole slice), and the flow's deck on 36 of the slice's 144 windows.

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
     - 67,808, 19,218, 17,169, 836, 45, 6, 6 and 0 violations after rounds 0 to 7; 2 h 29 min on twelve threads, peak 26.6 GB
   * - routed wire (sign-off)
     - 1,467,990 um
     - 1,406,310 um, 1,308,000 vias
   * - sign-off ``routing``
     - 277 rule violations in 24 items, 65 shorts
     - 0 violations, 0 shorts, 0 of 86,708 signal nets open
   * - sign-off ``drc``: flow's deck in its 344 windows
     - 32 markers in 7 rules
     - 0 (and 0 in the 344 windows of ``--seed 1``)
   * - sign-off ``drc``: own deck of metal gaps, whole GDS
     - not run (came after it)
     - no M2 or M3 gap under 18 nm
   * - sign-off ``lvs`` (traced metal)
     - 33 shorts
     - no short
   * - setup at SS / TT / FF (sign-off, func)
     - -193.5 ps (469 endpoints) / met / met
     - -83.0 ps (329 of 35,009 endpoints, 5.605 ns in all; the worst ``u_fill_fifo/beat_word[99]`` to ``u_slice_0/fill_word[99]``) / +112.2 / +167.9 ps
   * - output setup at SS (sign-off, func)
     - met
     - -15.8 ps on 2 of 134 outputs, the worst ``u_rob/result_data[10]`` to ``result_data[10]``
   * - hold at SS / TT / FF (sign-off)
     - -28.1 / -25.3 / -25.0 ps
     - func -2.6 / -17.6 / -26.1 ps (5, 121 and 306 endpoints, all from ``hit_data`` into ``u_intake/beat_data``); shift -17.3 ps at SS (6 endpoints, the worst ``scan_in[3]`` into ``u_fill_fifo/beat_word[115]/SI``), -17.6 / -26.1 ps at TT / FF
   * - core clock port registers from the mean arrival (sign-off, func)
     - 58.0 ps at SS (15 of 714 over), 48.1 ps at TT (1 over)
     - 53.0 ps at SS (13 of 714 over, the worst ``u_rob/result_data[65]``), 43.9 ps at TT and 38.9 ps at FF, none over
   * - clock pin slew at TT (sign-off)
     - 59.8 ps, none over 60
     - 63.8 ps, 5 of 15,544 clock pins over 60 ps, the worst ``u_grouper/table_slice[27]``
   * - slew over 320 ps at SS / TT / FF (sign-off)
     - 2,295 / 187 / 127 pins, the worst 2.606 ns at ``scan_out[29]``
     - 1,627 / 115 / 112 pins, the worst 3.358 ns at ``scan_out[31]``
   * - capacitance (sign-off)
     - none over
     - one pin over at every corner: ``g_lane[5].u_lane/_1052_/Y``, 23.82 fF at SS against 23.04 fF
   * - static drop (sign-off ``ir``; ``make check-ir`` summed over the levels)
     - 1.19% VDD, 1.24% VSS; summed 1.855% / 1.857%
     - 1.244% at the top (sign-off figure); summed 1.855% VDD, 1.857% VSS with slice sign-off 5's files
   * - power (sign-off)
     - 325.4 mW
     - 324.8 mW, 295.2 mW of it in the macros
   * - ``make check-flat`` on top 53's (52's) and slice sign-off 5's (4's) files, SS / FF
     - setup -193.5 ps; hold -31.7 / -29.5 ps
     - setup -104.0 ps at SS, the worst into the slices (83 endpoints), the top's own -46.6 ps (280), out of the slices -3.3 ps (1); hold -15.7 ps at SS (93, the top's own), -36.8 ps at FF (434 of the top's own, 14 out of the slices at -26.8 ps); met at FF for setup; nothing within a slice misses; 0 drivers unannotated
   * - ``make check-clocks`` on the tree's database
     - 251.3 ps at SS, 12 of 740 over
     - 251.6 ps at SS (10 of 739 over), 191.7 at TT and 159.9 at FF (8 over each), the worst a slice's clock pin; clock pin slew 57.6 ps at TT

Pictures: ``omm_eval_53_place.png`` and ``omm_eval_53_congestion.png``, drawn from top 53's placed database, and ``omm_eval_53_layout.png``, drawn from its final database, each by ``flow/picture.tcl`` with the commands of ``make pictures-top``.

The route was started in one session and stopped by the session's end in a later round; the build folder kept top 53's stages through global routing, and ``make THREADS=12 final-top`` in the next session, on the same commit, found every stage through global routing unchanged by its inputs' contents and ran the route stage again from its start. Its rounds 0 to 2 repeated the stopped run's counts exactly (67,808, 19,218, 17,169).

Sign-off
--------

``signoff run signoff/omm_eval.toml -j 8 -v --record --out build/signoff/omm_eval`` on top 53's final database and GDS took about 1 h 51 min, nearly all of it in the ``drc`` check (6,665 s). It gave SIGNOFF FAIL with 23 checks passed. ``routing``, ``drc`` and ``lvs`` failed only on rows of ``signoff/pending`` that had nothing failing under them (every item of those checks passed, ``own/metal_gaps`` among them), and ``slack``, ``clocks`` and ``electrical`` failed on the items in the table above. The ``--record`` run wrote top 53's figures into ``runs/signoff.csv``. The rows with nothing under them were then taken out of ``signoff/pending``, the remaining rows were rewritten with top 53's figures, and rows were added for the output setup, the one pin over its load limit and the clock pin slew at TT.

With the rows rewritten, ``signoff run signoff/omm_eval.toml --only slack,clocks,electrical,lvs -j 6 -v --out build/signoff/omm_eval_pending`` gave SIGNOFF PARTIAL with ``lvs`` passed and ``slack``, ``clocks`` and ``electrical`` OPEN, every failing item under a row. ``routing`` and ``drc`` (about 1 h and 1 h 51 min) were not run again after their rows were taken out; in the full run every item of theirs other than those rows passed.

Beside it, ``signoff run signoff/omm_eval.toml --only drc --seed 1 -v --out build/signoff/omm_eval_drc_seed1`` drew the windows that cover the first reported place. It gave SIGNOFF PARTIAL with ``drc`` passed: the flow's deck found no marker in its 344 windows, outside the 20 rules that stock blocks break too, and the own deck none on the whole GDS.

What was not run
----------------

* The new misses were not traced: the setup paths from the fill fifo into the slices' fill ports, the two result outputs, the one pin over its load limit and the five clock pins over 60 ps at TT. No repair round on routed wires was run on top 53 (``make eco-top`` is outside the build; ``omm_eval_route_6.rst``).
* The own deck of metal gaps was not run on top 52's GDS, which was not rebuilt; the gaps reported on it were not measured as a figure of this project's own. Top 53's GDS, which replaces it, has none.

What is open
------------

* The top is not signed off: setup (-83.0 ps at SS), output setup (-15.8 ps at SS), hold at every corner, slew at every corner, one pin over its load limit, the core clock's port registers at SS (53.0 ps against 45.5) and clock pin slew at TT (63.8 ps against 60) are open in ``signoff/pending``, each row keyed to the items that fail.
* The tree stage's setup: -21.4 ps at SS in the flow's figure after its SLVT swaps (top 52: 0.0 ps), at the rob's result clock gate enable; not read further.
