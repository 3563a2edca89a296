Top 37 routed and signed off, a repair trial on its routed wires, and top 38
==========================================================================

This record covers top 37's last stages and its sign-off, a trial of a repair round on its routed database, and top 38, the run of ``make THREADS=17 signoff`` on commit 53b38ca, which rebuilds the top from its synthesis with the detailed route's bound raised to round 5.

Top 37: final stage, GDS and sign-off
-------------------------------------

Top 37's routed database (``5_2_route.odb``, four detailed-route rounds, ``omm_eval_route_3.rst``) was copied to a build folder of its own, and its remaining stages ran there in a work tree of commit 58605b8, whose flow files are those of d875658 but for comments: the flow's ``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` on eight threads, then ``flow/omm_eval/rename_nets.tcl`` (``rename: 1078 nets that named an instance renamed``), as ``make final-top`` runs them. They took ten minutes. The slices' GDS and views were slice route 4's, as in the main build folder.

``signoff run signoff/omm_eval.toml -j 8`` in that work tree took 75 minutes, 4,494 s of them in the kit's DRC deck. Its verdict::

    SIGNOFF FAIL omm_eval (not signed off): 19 passed; failed: ir, levels; open: size, routing, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

``levels`` failed because that work tree's sign-off folder held no sign-off run of the slice (``omm_slice: no run of its own has judged this GDS``), and ``lock`` was not applicable there because the work tree stands outside the project's folder. Without the slice's own run, sign-off also took the slices' power from their Liberty view alone, which has none: its total power was 33.2 mW, against 328 mW in top 38's sign-off in the main checkout, where each slice brings the 36.9 mW of its own sign-off. Top 37's static drop of 0.98% on VDD and 0.92% on VSS therefore counts only the top's own cells, and ``ir`` failed only because its pending row (top 36's 18.82%) had no miss under it. The row was removed on that reading, which was wrong: top 38's sign-off, with the slices' power, reads 2.80% on VDD and 2.32% on VSS, and the row is back with those figures. The drop and power figures of top 37 below are not comparable with top 36's or top 38's.

The figures, against top 36's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Top 36
     - Top 37
   * - Static drop, VDD / VSS (limit 1.5%)
     - 18.82% / 2.55%
     - 0.98% / 0.92%, without the slices' power (see above)
   * - Router violations in the routed database
     - 15,595
     - 11,063 (Lef58EolKeepOut M2 1,866, M4 1,442; shorts M2 1,418, M3 745, M4 643)
   * - DRC markers of the kit's deck
     - 2,137
     - 1,020 (M4.S.2 488, M4.AUX.3 186, M4.S.1 143, M5.S.2 116), in the 344 of 1,716 windows that the deck sampled
   * - LVS shorts (traced metal)
     - 531
     - 503
   * - Slew at SS, pins over 320 ps
     - 5,050, worst 48.65 ns (clock gates' ``SE``)
     - 3,475, worst 1.232 ns (``scan_out[25]``)
   * - Clock pin slew at TT, pins over 60 ps
     - 5,779 of 15,608, worst 282.8 ps
     - 10 of 15,608, worst 78.7 ps
   * - Port registers from the mean arrival at SS (limit 45.5 ps)
     - 75.8 ps, 144 of 714 over
     - 78.8 ps, 182 of 714 over
   * - Setup at SS / TT
     - -342.0 / -66.9 ps
     - -345.5 / -69.5 ps (2,628 and 27 endpoints)
   * - Hold at SS / TT / FF
     - -62.7 / -67.9 / -95.9 ps
     - -96.5 / -89.5 / -87.6 ps (184, 224 and 385 endpoints)
   * - Power (typical corner, bench activity)
     - not read
     - 33.2 mW, the top's own cells only

So the test controls' trees and the clock gate copies within 30 um cleared the worst slews and nearly all the clock pin slew; the band's routing is cleaner but not clean, and timing on the routed wires is where it was.

What the timing reports show (``timing/func/SS/setup.rpt`` and ``hold.rpt`` of that run):

* The worst setup path starts at ``u_intake/beat_data[460]``, an SDFHx1 whose ``QN`` drives 48 fF at a 637 ps slew to an inverter by lane 7, 430 ps for that one stage. No repair runs on routed wires (``SKIP_INCREMENTAL_REPAIR``), so such nets, long after routing around the congestion, stand as routed. The worst at TT is in the grouper, ``u_grouper/head[0]`` to ``u_grouper/issue_warp[2]``.
* The worst hold paths run from ``hit_data`` inputs to ``u_intake/beat_data`` registers with one buffer between: the input delays are taken from an arrival of 362 ps at SS, and ``beat_data[67]``'s clock comes at 495 ps, through the clock gate of port 1. The port registers' spread from the mean is ``clocks``' port skew miss above; the hold misses at the ports are its consequence.

Pictures: ``omm_eval_37_layout.png`` (the merged GDS drawn by KLayout with ``flow/gds_picture.py``) and ``omm_eval_37_routed_congestion.png`` (the flow's own final congestion picture, ``final_congestion.webp.png``, with the router's violations marked: they lie at the grouper, x = 50 to 140 um in the band, and at the mouth of the channel between slices 0 and 1).

A repair round on top 37's routed wires (trial)
-----------------------------------------------

To judge what a repair on the router's parasitics can do before writing it into the flow, a session of the project's own (a trial script outside the repository) read top 37's ``6_final.odb`` with sign-off's SPEF files (``SS.spef`` to the slow corner, ``FF.spef`` to the fast), the flow's SDC with the tree built, and ran ``repair_design`` (10% slew and capacitance margins), ``repair_timing -hold`` (5 ps) and ``repair_timing -setup`` (10 ps), with the repaired nets estimated from placement; it placed and routed nothing. The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so its figures are not sign-off's. Its report:

.. code-block:: text

    before  setup -345.5 ps, 2,628 endpoints; hold -96.6 ps, 401 endpoints; slew 3,480 pins; capacitance 7
    design  setup -266.8 ps, 2,208 endpoints; hold -96.6 ps;               slew   356 pins; capacitance 0   (1,206 buffers, 556 resized, 74 s)
    hold    hold +5.0 ps, no endpoint under 0 (467 hold buffers, 83 s)

``repair_design`` took nine tenths of the slew misses away in little over a minute, and hold repair at the routed wires needed 467 buffers (by the repair's own count, which did not match the database at the tree stage, see below), on top of the 18,069 that the tree stage's repair left in the database. Setup repair then ran for 80 minutes and was stopped by hand at -130.3 ps (TNS -42.3 ns) after 2,990 passes, its worst slack unchanged for the last 50 minutes, the worst endpoints in the grouper (``u_grouper/group_block[5]``, ``u_grouper/table_leader``, the ``g_view`` clock gates' enables). The grouper's paths are long on the routed wires, which detour around its congestion; repair by sizing and buffering does not reach them.

``flow/eco_top.tcl`` is the repair round written for the flow from this trial: design, setup (bounded) and hold repair on the route stage's extracted wires, legalization of the new and resized cells only, and the wires taken off only the nets whose pins changed or whose cells are new, resized or moved, so that the detailed router keeps the rest of the top's routing. Its routing part has not run: a detailed route of the top needs about 30 GB and the machine's cores for an hour or more, which top 38's route held for the rest of this session. It is not yet a stage of ``make signoff``.

The band's congestion, read from top 37
---------------------------------------

Top 37's globally routed database (``5_1_grt.odb``, the cells that the router saw), its placement stages, the global route's guides and reports and sign-off's ``routing/violations.txt`` were read with OpenROAD queries and Python scripts that are not committed. No timing was read and no trial was placed or routed. The hot spot is x = 50 to 150 um in the band's rows (y = 124.47 to 201.69 um).

.. list-table::
   :header-rows: 1

   * - Reading
     - Figure
   * - Router violations in the hot spot
     - 10,344 of 11,063 (93.5%), 5,709 of them in x = 70 to 110, y = 140 to 155 um
   * - Violations with a grouper net (or a net buffered from one)
     - 88.2%; supply 6.1%, scan enable 1.6%, clock 0.8%
   * - Cell density, hot spot against the rest of the band
     - 0.56 against 0.38 (the band is nearly empty at x = 230 to 280 and 480 to 513 um)
   * - Cell density, strip x = 50 to 100, y = 145 to 150 um
     - 0.94 (0.86 after global placement), 17 to 23 signal pins a square micron against 12 to 15 elsewhere
   * - Horizontal nets crossing x = 100 um in the band
     - 3,061, of which 70 to 73% join grouper cells only
   * - Hold buffers in the database
     - 18,069, 15,288 of them driving scan inputs, 3,587 in the hot spot

The hot spot's cells are the grouper's (82% of its cell area): all of its first-block logic (5,226 cells), over half of its issue loop and view copy, and a third of its warp tables. The dense strip is where ``flow/omm_eval/place_pull.tcl`` pulls the grouper's ``in_local`` and ``in_slice`` registers (all 120 ``in_local`` flops lie at x = 46 to 81 um), with the compare cones of ``table_first``, ``earlier_leader`` and ``first_block`` beside them. The grouper's cells sit at a median x of 94 um, west of both the lanes (208 um) that feed it and the request crossbar (215 um) that it feeds, so its traffic comes in from the east and goes back east across the hot spot. The head pointers' fan-out to the table-to-view load select reaches 5,615 sinks (``head[0]``) and 2,895 (``active``) through buffer trees spread from x = 3 to 197 um.

What the readings support, for the next placement: spread the pulled write-stage registers (pull the register, not its buffers), keep each warp table entry beside its view entry, and try the whole grouper further east, nearer its lanes and crossbar. Moving only the issue side east is not supported, since the cut between the write and issue sides is about 4,500 nets, more than the 3,061 that now cross x = 100 um. A narrower first-block structure would take an RTL change after freeze, which these readings would be the reason for; it has not been designed. The scan inputs take 15,288 hold buffers although the tree stage stitches the chains again in the order of the tree; why so many of its neighbouring registers still need them has not been traced.

Top 38: ``make THREADS=17 signoff`` on commit 53b38ca
----------------------------------------------------

Commit 53b38ca raised the top's detailed-route bound from round 3 to round 5 and capped the top's sign-off at fifteen jobs. ``make THREADS=17 signoff`` started at 17:23. The slice's stages were unchanged by content (``inputs unchanged``), so its GDS and views were slice route 4's, and its sign-off ran beside the top's build on three jobs. The top ran again from synthesis, since a comment in ``flow/omm_eval/pre_clock.tcl`` had changed after top 37's tree, on fourteen threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall clock
     - Result
   * - synthesis, floorplan
     - 3 min, 0.5 min
     - as top 37
   * - placement (repair on one thread)
     - 28 min
     - -24.0 ps, TNS -1,424 ps, as top 37
   * - clock tree and its repair
     - 21 min
     - as top 37 (slices fed at 163.2 ps aimed, 18,069 hold buffers)
   * - global route
     - 20 min
     - 1,919,190 um, overflow as top 37
   * - detailed route, six rounds
     - 2 h 2 min, peak 31 GB
     - 93,224, 39,648, 38,338, 11,258, 6,979, 5,772 violations
   * - final stage and GDS
     - 10 min
     - ``rename: 1078 nets that named an instance renamed``
   * - sign-off, fifteen jobs
     - 45 min
     - see below

Up to the detailed route's round 3, top 38 repeats top 37 to the last digit, as a run at a fixed thread count should. Rounds 4 and 5 took 12 and 9 minutes and halved the violations left. The run's own lines::

    SIGNOFF PASS omm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL omm_eval (not signed off): 21 passed; failed: ir; open: size, routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=83097 die_area_um2=1.6517e+05 core_area_um2=1.6337e+05 cell_area_um2=15801 wire_length_um=1.6749e+06 power_mw=328.36 period_ns=0.909 setup_slack_ns=-0.34556 hold_slack_ns=-0.095447 timed_endpoints=71189 ...

``ir`` failed because its pending row had been removed on top 37's misread drop (above). With the row back, ``signoff run signoff/omm_eval.toml -j 13`` on the same database (its own output folder, 22:14 to 23:06) gave the same figures to the digit and::

    SIGNOFF OPEN omm_eval (not signed off): 21 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults Every other miss stands open under its row, and ``lock`` and ``levels`` pass in the main checkout. Top 38's figures against top 37's:

.. list-table::
   :header-rows: 1

   * - Check
     - Top 37
     - Top 38
   * - Router violations in the routed database
     - 11,063
     - 5,771 (Lef58EolKeepOut M2 810, M4 779; shorts M2 768, M3 398, M4 367), 3,266 of them at x = 80 to 100 um
   * - DRC markers of the kit's deck
     - 1,020
     - 565 (M4.S.2 262, M5.S.2 82, V4 spacing 64, M4.AUX.3 60), in the 344 of 1,716 windows that the deck sampled
   * - LVS shorts
     - 503
     - 218
   * - Static drop, VDD / VSS (limit 1.5%)
     - not comparable (no slice power)
     - 2.80% at u_slice_1 / 2.32% at u_slice_2
   * - Slew at SS, pins over 320 ps
     - 3,475
     - 3,485, worst 1.232 ns (``scan_out[25]``)
   * - Clock pin slew at TT, pins over 60 ps
     - 10, worst 78.7 ps
     - 10, worst 77.1 ps
   * - Port registers from the mean arrival at SS
     - 78.8 ps, 182 of 714 over
     - 77.9 ps, 182 of 714 over
   * - Setup at SS / TT
     - -345.5 / -69.5 ps
     - -345.6 / -69.4 ps (2,634 and 30 endpoints)
   * - Hold at SS / TT / FF
     - -96.5 / -89.5 / -87.6 ps
     - -95.4 / -89.4 / -87.0 ps (184, 225 and 393 endpoints)

The two more rounds cleaned half the routing and left timing where it was. The drop's worst points are now at the slices' supply pins, not in the band's rows: the band's edge rails, the worst point of top 36, have their vias.

The project's checks (``make checks``) stopped after ``check-clocks`` failed, since ``make`` ends at the first failing target; ``check-ir``, ``check-flat`` and ``check-scan-paths`` were run by hand at 22:00 on the same sign-off folder with ``make -k``, and ``flow/signoff.sh`` now runs the checks with ``-k``. Their lines:

.. code-block:: text

    omm_eval_core_clk_slow_port_register_offset_ps 156.1 (8 of 739 over)    at most 45.5           FAIL
    omm_eval_core_clk_typical_clock_pin_slew_ps  46.1                     at most 60.0           PASS
    VDD_drop_across_levels                       3.465% (24.26 mV)        at most 2.5%           FAIL
    VSS_drop_across_levels                       2.931% (20.52 mV)        at most 2.5%           FAIL
    flat_SS_setup_wns_ps                         -345.6                   at least 0             FAIL
    flat_SS_setup_worst_in_slices_ps             -104.0, own 8.8          -                      INFO
    flat_FF_hold_wns_ps                          -64.5                    at least 0             FAIL
    flat_FF_hold_worst_in_slices_ps              -27.1, own 5.7           -                      INFO
    flat_SS_unannotated_drivers                  1797                     0                      FAIL
    all_levels_slvt_share_of_cells               17.1% (41013)            at most 35.0%          PASS

The checks of the floorplan's targets (utilization, channels, outline, pin order) and the scan paths' proof pass at both levels. The scan shift simulation passed on all chains (``scan: omm_slice: 4 chains, PASS``, ``scan: omm_eval: 41 chains, PASS``) and the four-state simulations on the RTL and the synthesized netlists (``xprop: PASS`` twice). The run's last lines::

    missed: top-signoff checks
    signoff: 6 passed, 2 failed

The scan shift reads the placed databases and their chain reports (``3_place.odb``, ``scan_chains.txt``), so it shifts the chains as stitched at placement, not as the tree stage stitched them again in the order of the tree (``4_scan_chains.txt``). The same simulation was run by hand on both levels' final databases and the tree stage's chain reports (``make test-scan-top`` with ``top_placed``, ``top_chains``, ``slice_placed`` and ``slice_chains`` pointed at ``6_final.odb`` and ``4_scan_chains.txt``), after the project's clock gate model gained the ICGx4 of the tree stage's gate copies. It passed::

    scan: omm_eval: 41 chains, PASS

``make test-scan`` itself still reads the placed databases. Flat timing finds the paths inside the slices better than top 36's (-104.0 against -210.1 ps of setup at SS, -27.1 against -101.9 ps of hold at FF), and still misses both, since the slices' clock pins come 213 to 294 ps into the top's tree at SS by the estimate of ``check-clocks``. Pictures: ``omm_eval_38_layout.png`` (the merged GDS) and ``omm_eval_38_routed_congestion.png`` (the flow's final congestion picture with the router's violations marked), which show the violations gathered at the grouper's dense strip and at the channel mouths between slices 0 and 1 and between 4 and 5.
