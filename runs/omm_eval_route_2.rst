Top, the whole flow from a clean build folder
=============================================

This record covers the slice rebuilt from synthesis with ``make`` (slice route 4), top 35 (a trial of smaller placement regions) and top 36, the run of ``make signoff`` from an empty build folder that made the top's routed database, GDS and sign-off. All runs are on commits from 2cbfc1e on, RTL d388705.

Slice route 4
-------------

``make THREADS=8 final-slice views-slice`` rebuilt the slice from synthesis in an empty build folder on commit 2cbfc1e, in 97 minutes (02:23 to 04:00 by the files' times): synthesis to placement in 4, the clock tree and global route in 7, the first detailed route in 39, the repair round on the routed database (``eco-slice``, which routes every wire again) in 41, and the final stage, GDS and views in 5. Its sign-off, run by ``make signoff`` (``flow/signoff.sh``), gave::

    SIGNOFF PASS omm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the figures of slice route 3 to the last digit: setup +8.8 / +104.3 / +160.4 ps and hold +8.1 / +12.2 / +5.7 ps at SS / TT / FF, 21,056 cells placed, 0 router violations, 0.66% static drop. The slice's build is therefore repeatable from committed files.

Top 35: regions sized to their cells
------------------------------------

Top 32's picture showed the intake's region (60 um of the band's width around ``hit_valid``, the band's full height) holding only its 827 cells, and the fill path's region sparse, while the grouper was packed into the band's west 225 um. Top 35 (commit 17d93dc) gave each region only the band's lowest rows that its cells fill at a density of 0.5, plus the six rows of held port registers: 15 rows for the intake and 61 for the fill path. It was built in a work tree of its own on six threads, with the placed slice's views (``SLICE_VIEW_STAGE=3_place``), through global routing.

The global placer converged at iteration 1,252, and the grouper spread over the whole band, as meant. Everything else got worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 32 / 34 (full-height regions)
     - Top 35 (regions sized to their cells)
   * - setup after the place stage's repair, flow, placement parasitics
     - -19.6 ps
     - -165.6 ps
   * - setup before that repair
     - not kept
     - -695.2 ps
   * - global route, congested cells after five rounds
     - 2,982 (top 32)
     - 20,000 (the report's cap of 10,000 a direction, reached in both)
   * - global route, congested cells after ten rounds
     - 1,956 (top 32)
     - 14,100
   * - global route demand, ten rounds
     - 2,920,359 (top 34)
     - 5,898,670
   * - total overflow, ten rounds
     - 1,404 (top 34)
     - 860,879 (M6 503,736, M2 175,047, M4 169,683)

The route's demand doubled: the grouper's compares join every hit of a warp to every other, so their nets span the grouper whatever its width, and in a band of fixed height spreading it only lengthens them and lays the crossbars' wires over the same columns. The change was reverted (commit be548d8) before top 36 was placed. Top 35's tree also stopped once in scan stitching, since a chain's first flop (``u_grouper/in_local[62]``) stood behind the port's input buffer and three wire buffers, one more than the restitch looked through; the top's restitch now looks through eight (``flow/omm_eval/scan_order.tcl``, commit a912c92). Its clock tree read the placed slice's view, whose clock insertion (2,054.9 ps) has no tree behind it, so its hold figures are not comparable and are not given.

Top 36: ``make signoff`` from an empty build folder
---------------------------------------------------

``make THREADS=8 signoff`` (``flow/signoff.sh``) was started in an empty build folder on commit 2cbfc1e with the slice's build done; it was stopped after the top's synthesis and started again as ``make THREADS=14 signoff`` on commit be548d8, so that the top's stages would have fourteen threads. The content stamps passed over the slice's stages and the top's synthesis (``inputs unchanged``); the slice's sign-off ran again. The top's detailed routing ran with the bound of commit 30bf1f7, which was committed while the top was being placed; that commit changes only the detailed router's rounds, which the earlier stages don't read.

The top's placement and tree repeat top 32's and top 34's to the last digit: the place stage's repair ended at -19.6 ps (TNS -1,386 ps) on placement parasitics; the tree stage (13 minutes) removed 2,441 buffers from under the clock gates, fed the slices' clock pins from the root net at 136.0 ps (reached at 180.7 to 258.3 ps), repaired setup to -155.8 ps and put in 18,013 hold buffers, leaving hold at -39.0 ps at the fast corner. Global routing with ten rounds ended with the same overflow of 1,404 (M6 647, M4 499, M2 235) and 1,947,375 um of wire.

Detailed routing ran for 1 h 45 min on fourteen threads, with a peak of 30.6 GB, and stopped after its round 3, as bound::

    [INFO DRT-0199]   Number of violations = 101529.
    [INFO DRT-0199]   Number of violations = 44372.
    [INFO DRT-0199]   Number of violations = 44278.
    [INFO DRT-0199]   Number of violations = 15662.
    [INFO DRT-0198] Complete detail routing.

Of the 15,662 violations left, the router's report (``5_route_drc.rpt``) holds the count that the runs table gives. The fill, final report and merge stages followed. The flow's own final report estimated a static drop of 28.64% on VDD at the slow corner (0.180 V of 0.63 V, 114 mW), from its own bump pattern of 140 um pitch; sign-off's drop, with the project's sources, is below.

Two faults of the top's last stages were found here, each mended by a commit that does not touch the earlier stages:

- The GDS merge wrote the whole stream (``6_1_merged.gds``, 272 MB) and then exited on the SRAMs' two empty cells, which the platform allows (``GDS_ALLOW_EMPTY = fakeram.*``) and the top's own setting had replaced. ``6_final.gds`` was copied from that stream, as the flow's own ``do-gds`` step does after the merge; the top's setting now keeps ``fakeram.*`` (commit 53b41f3).
- Sign-off's first run on the top stopped in every check that reads the netlist: yosys could not read it, since 530 nets carried the name of an instance (``Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created``): the scan enable's tree (``flow/lib/scan.tcl``) and the slices' clock buffers (``flow/omm_eval/clock.tcl``) name a buffer and its output net alike. The final stage now renames each such net with the suffix ``_net`` on the final database (``flow/omm_eval/rename_nets.tcl``, commit 83ac681), which changes no shape; the same script was run on top 36's ``6_final.odb`` by hand before its sign-off. The flow's own ``6_final.spef`` had the same collision (``STA-1652 ... pin scan_en_tree_0_279:429 not found``, over 1,000 lines), so the flow's final report read those nets without their parasitics. The slice has no scan enable tree and no such net.

``make signoff`` was stopped at that first sign-off of the top; the top's sign-off, the project's checks and the two simulations were then run by hand with the same commands as ``flow/signoff.sh``, on the renamed database.

Pictures: ``omm_eval_place.png`` (top 36's placement, ``flow/picture.tcl`` on ``3_place.odb``), ``omm_eval_congestion.png`` (the placer's wire density estimate on the same database), ``omm_eval_35_congestion.png`` (the same estimate on top 35, whose dark middle is the spread grouper), ``omm_eval_routed.png`` and ``omm_eval_routed_congestion.png`` (the flow's own final pictures of top 36, the second with the global route's congestion and the detailed router's violations marked), and ``omm_eval_layout.png`` (the merged GDS drawn by KLayout with ``flow/gds_picture.py``, since the GUI's picture of the routed top showed no wires). The violations lie at the grouper, x = 100 to 230 um in the band, and in the channel between slices 0 and 1 and between 4 and 5 next to it, where the global route's overflow lay.

Top 36's sign-off
-----------------

``signoff run signoff/omm_eval.toml -j 14 --out build/signoff/omm_eval`` on commit 83ac681's renamed database (both modes, SS, TT and FF), started at 07:15. The tool's lines::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  grid         7 of 7 items passed, 107 s
    FAIL  structure    5 of 6 items passed, 117 s
    PASS  macros       7 of 7 items passed, 125 s
    FAIL  crossings    6 of 8 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  rtl          6 of 6 items passed, 360 s
    PASS  gatesim      24 of 24 items passed, 522 s
    PASS  parasitics   3 of 3 items passed, 693 s
    FAIL  electrical   0 of 13 items passed, 694 s
    FAIL  slack        21 of 30 items passed, 701 s
    PASS  mutants      2 of 2 items passed, 703 s
    PASS  corners      11 of 11 items passed, 707 s
    PASS  power        4 of 4 items passed, 722 s
    FAIL  lvs          6 of 7 items passed, 965 s
    FAIL  ir           0 of 2 items passed, 1454 s
    PASS  constrained  19 of 19 items passed, 1716 s
    FAIL  clocks       11 of 16 items passed, 1716 s
    PASS  sdc          23 of 23 items passed, 1717 s
    FAIL  routing      4 of 39 items passed, 2533 s
    FAIL  drc          3 of 18 items passed, 2600 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL omm_eval (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, record; open: size; not applicable: frozen, antenna, rebuilt, faults

The run took 43 minutes on fourteen cores. Its figures: 107,780 cells placed, 15,238 um2 of cell area (74.1% of the band's rows), 1,703,400 um of wire, 15,595 router violations in the routed database, 2,137 DRC markers, 322.9 mW.

What failed, in the tool's words where short:

- ``structure``: 24 constant outputs, ``result_data`` bits 4:2 of each field, which the interface reserves as 0. They are now listed under ``[[allow]]`` (commit 77abb11); ``--only structure,crossings`` with its own ``--out`` on commit 81a26e5 then passed both checks (``SIGNOFF PARTIAL ... 2 passed``).
- ``crossings``: the 32 scan pins that pass the slices' chains were unlisted in func mode, and the shift-mode reset entry matched nothing, since shift is not searched. Both are mended in commit 81a26e5, with the same partial run passing.
- ``slack``: setup -342.0 ps at SS (``u_grouper/head[0]`` to ``u_grouper/issue_warp[2]``, 2,179 of 34,189 endpoints), -66.9 ps at TT; hold -62.7 ps at SS, -67.9 ps at TT and -95.9 ps at FF, the worst from the request crossbar into ``u_slice_0/req_rays[66]``, whose registers the tree clocks late (below); one output, ``fill_req_valid``, misses setup by 37.2 ps at SS.
- ``electrical``: slew over 320 ps on 5,050 pins at SS, the worst 48.65 ns on the ``SE`` pins of the grouper's ``g_earlier`` clock gates, and capacitance over the limit on 8 pins of the index lanes.
- ``lvs``: 531 shorts in the traced GDS, VDD to VSS among them, and nets of the grouper, which the router's 15,662 violations leave.
- ``clocks``: port registers up to 75.8 ps from the mean arrival at SS (144 of 714 over 45.5 ps; 17 at FF), and clock pin slew 282.8 ps at TT against 60 on 5,779 of 15,608 clock pins (the worst ``g_lane[5].u_lane/tag[5]``), since each split ICGx4 now drives its 24 registers with no buffer under it.
- ``routing``: 35 of 39 items, cut shorts on V2 to V5 and the rest of the router's 15,595 violations, at the grouper.
- ``drc``: 15 of 18 rules, among them 208 M4 bends, 190 and 654 M4 spacing markers, at the grouper (x = 93 to 99 um, y = 146 to 156 um in the excerpt).
- ``record``: the top has no row in ``runs/signoff.csv``, since no run of it was made with ``--record``.
- ``ir``: static drop 18.82% on VDD (132 mV, at ``u_slice_4_clock``, the buffer at slice 4's clock pin, at x = 58.1, y = 125.55 um, the band's lowest row) and 2.55% on VSS (at ``u_slice_2``), against 1.5%.

The project's own checks on the same results:

- ``make check-flat`` (flat timing of the hierarchy in sta, both netlists, each slice's SPEF with ``-path``) first failed at SS with 82,925 drivers unannotated: the top's SPEF gives ``|`` as its divider and names nets of kept modules with a plain ``/`` (``u_grouper/_29871_``), which sta, holding the netlist's name ``\u_grouper/_29871_`` with the ``/`` escaped, never matched. ``flow/checks/flat.tcl`` now reads a copy with ``/`` as the divider and each ``/`` in a name escaped (commit 80c03e2). Run again on the same results, the check still fails, on 1,732 unannotated drivers (not yet traced) and on slack::

    flat_SS_unannotated_drivers                  1732                     0                      FAIL
    flat_SS_setup_wns_ps                         -342.0                   at least 0             FAIL
    flat_SS_hold_wns_ps                          -62.7                    at least 0             FAIL
    flat_SS_setup_worst_in_slices_ps             -210.1, own 8.8          -                      INFO
    flat_SS_hold_worst_in_slices_ps              -36.1, own 8.1           -                      INFO
    flat_SS_setup_worst_in_top_ps                -342.0, own -342.0       -                      INFO
    flat_FF_hold_wns_ps                          -101.9                   at least 0             FAIL
    flat_FF_hold_worst_in_slices_ps              -101.9, own 5.7          -                      INFO
    flat_FF_hold_worst_in_top_ps                 -71.8, own -95.9         -                      INFO

  The top's own paths now read as its sign-off does (-342.0 ps setup, -62.7 ps hold at SS). Inside the slices, flat timing finds setup -210.1 ps at SS and hold -101.9 ps at FF where each slice alone met both: the top clocks the slices' registers up to 270 ps after its own (first run's figure), so the paths that enter and leave the slices carry that offset. The check's case on a bad input (``make check-flat-case``) was not run again after the change.
- ``make check-ir`` (static drop added across the levels) failed: 3.691% on VDD and 3.159% on VSS against 2.5%, the top's drop at the slices' pins plus the slice's own (0.664% and 0.613%).
- ``make test-scan test-xprop test-xprop-synth`` passed: 4 slice and 41 top chains shift (placed netlists), and no control output is unknown after reset in the RTL or the synthesized netlists.
