Top 52: the tree stage's restitch keeps each synchroniser whole, from synthesis to sign-off
=========================================================================================

Top 50's sign-off failed its crossing check because the fill chain ended on ``u_fill_fifo/u_read_gray_sync/first[3]``, which then drove ``scan_out[8]`` through the port buffer as well as its second stage (``omm_eval_route_6.rst``). Top 51's tree moved first stages off chain ends by a name pattern, ``*/*_sync/first*``, which only the fill FIFO's ``omm_sync`` wrappers fit. The four ``omm_reset_sync`` instances at the top level (``u_core_reset``, ``u_fill_reset_core``, ``u_core_reset_fill``, ``u_fill_reset``) did not match, and the restitch ordered flops one by one, leaf by leaf, so that in mid-chain a first stage fed whichever flop followed it by latency, often in another leaf.

Change (commit 47f0029)
-----------------------

* ``restitch_chains`` (``flow/omm_eval/scan_order.tcl``) groups the flops into the placement stitch's elements (``scan_elements`` in ``flow/lib/scan.tcl``), which find a synchroniser by structure: a flop whose D comes from another clock domain or from an asynchronous port (``rst_n``, ``fill_rst_n``) starts an element that holds its later stages in order. Elements are dealt and ordered by their leaf, and the stage stops with an error if a chain would end on a first stage. The name-pattern fix is gone. The stage prints ``FLW-0928`` with the number of first stages that it kept whole.
* ``flow/scan_chains.tcl`` tests the chains of the database that it reads: no plain flop, each chain's length, clock and port, every scan flop on a chain, the number of first stages (slice 0, top 15), no chain ending on a first stage, and each first stage's scan successor being its own second stage. ``make check-floorplan`` runs it on the placed levels (in CI), and ``make check-scan-chains`` on the final databases (``CHAIN_STAGE`` names another stage).
* ``make check-scan-chains-case`` moves ``u_core_reset/first`` to the end of chain 0 on the top's placed database (``tests/cases/scan_chain_ends_on_first_stage.tcl``) and must fail on ``sync_not_chain_end`` alone.
* ``final-top`` reads the route stage's database. ``eco-top``, the repair round on routed wires, stays in the tree outside the build and CI; it was run at commit bc6324b on top 50 (``omm_eval_route_6.rst``).

Runs
----

The build folder was empty at the start of this session. ``make THREADS=8 final-slice views-slice`` on commit 47f0029 (slice route 6) took 100 minutes and repeated slice route 4 to the figure: setup +8.8 / +104.3 / +160.4 ps and hold +8.1 / +12.2 / +5.7 ps at SS / TT / FF, 21,001 cells, 1,372 hold buffers, the repair round's route with 0 violations. ``signoff run signoff/omm_slice.toml -j 3 -v`` on it (slice sign-off 4, 18 minutes beside the top's build) gave SIGNOFF PASS, 29 checks passed, with goals and record among them (not applicable: frozen, antenna, rebuilt, levels, faults).

Top 52 is ``make THREADS=12 final-top`` on the same commit, from synthesis on the routed slice's views:

.. list-table::
   :header-rows: 1

   * - Stage
     - top 51 (tree of commit 40ba427)
     - top 52
   * - synthesis
     - 71,963 cells
     - 71,963 cells
   * - placement, ``make report-top`` (SS / FF)
     - not read
     - setup -5.8 ps (TNS -61.6 ps), hold +10.4 ps at FF; 77,500 cells, 12,529 um2; the flow's own figure after its SLVT swap +0.1 ps
   * - tree: port registers from the mean arrival
     - 0 over 45.5 ps (33.5 ps)
     - 0 over 45.5 ps (33.3 ps, mean 551.0 ps)
   * - tree: setup, hold after repair (flow)
     - 0.0 ps, +15.0 ps, 2,889 hold buffers
     - 0.0 ps after 85 SLVT swaps, +15.0 ps, 2,889 hold buffers
   * - synchroniser first stages kept whole (``FLW-0928``)
     - none (name pattern)
     - 15
   * - global route
     - no overflow, 21.15%
     - no overflow, 21.20%
   * - detailed route, six rounds
     - 71,848, 21,829, 19,336, 1,873, 595, 297 violations (``make route-top THREADS=8``, 1 h 34 min)
     - 70,817, 21,901, 18,973, 1,840, 443, 276 violations (12 threads, 1 h 14 min, peak 26.4 GB)
   * - final stage
     - not run
     - ``do-5_route do-5_route.sdc do-finish do-gds`` and the net renaming, no repair round on routed wires

``4_scan_chains.txt`` of the tree stage has each first stage followed by its own later stage (``u_core_reset/first`` then ``u_core_reset/synced`` in chain 0; ``u_fill_fifo/u_write_gray_sync/first[3]`` then ``q[3]``), and no chain ends on one.

Chain checks
------------

``make check-scan-chains CHAIN_STAGE=3_place`` on both placed levels passes every item (top: 15 first stages on the chains, 0 at a chain's end, 0 not followed by their own second stage; slice: none expected). The case fails as it must::

    case: u_core_reset/first$_DFF_P_ moved to the end of chain 0, after u_req_xbar/req_rays\[1149\]$_DFF_P_
    pass   sync_first_stages            15 first stages on the chains, 15 expected
    FAIL   sync_not_chain_end           1 chains end on a first stage: u_core_reset/first$_DFF_P_ ends at scan_out[0]
    pass   sync_successor_own_stage     0 of 15 first stages not followed by their own second stage
    check-scan-chains-case: the check failed the bad input, as it must

On the final databases, ``make check-scan-chains`` passes every item at both levels: the top's nine chains hold 1,787 to 1,814 core flops and 1,109 fill flops, all 15,544 scan flops, with the 15 first stages each followed by its own second stage and none at a chain's end; the slice's four chains hold 982 or 983 flops.

The router's 276 violations lie where top 50's 159 did: 214 within 5 um of x = 249, y = 132 um, on the intake's ``beat_data`` nets where they fan out into the lanes, 49 near x = 270 to 290 um, y = 160 to 170 um, and 11 in the grouper near x = 120 um. By type, 130 are end-of-line keep-outs, 71 shorts, 26 metal spacing, 22 end-of-line spacing, 22 cut spacing and 5 cut shorts; 88 are on M2, 77 on M4 and 53 on M3.

Sign-off
--------

``signoff run signoff/omm_eval.toml -j 8 -v --out build/signoff/omm_eval`` on top 52's final database, after slice sign-off 4: SIGNOFF FAIL in 57 minutes, DRC the longest check::

    FAIL  crossings    8 of 9 items passed, 137 s
            fail pending/*: nothing fails under the pending row omm_eval:crossings: remove the row
    OPEN  routing      4 of 29 items passed, 1845 s
    OPEN  clocks       14 of 16 items passed, 1950 s
    OPEN  drc          3 of 10 items passed, 3420 s
    SIGNOFF FAIL omm_eval (not signed off): 22 passed; failed: crossings; open: routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The crossing check's only failure was the pending row: ``fail pending/*: nothing fails under the pending row omm_eval:crossings: remove the row``. Its items all pass: no register without a clock of the SDC, no unlisted crossing, both synchronisers of the fill FIFO, both qualified crossings, the reach of ``rst_n`` and the listed ``scan_in`` crossings. The row was removed, and every other pending row was keyed to the items that fail. With the record's row removed as well, the run was repeated with ``--record`` (same command, 61 minutes)::

    OPEN  electrical   7 of 13 items passed, 497 s
    OPEN  slack        23 of 30 items passed, 505 s
    OPEN  lvs          6 of 7 items passed, 733 s
    OPEN  clocks       14 of 16 items passed, 2113 s
    OPEN  routing      4 of 29 items passed, 2149 s
    OPEN  drc          3 of 10 items passed, 3450 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN omm_eval (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every item's line, passed or failed, reads as in the first run, the crossing row's failure aside. The top's row of ``runs/signoff.csv`` comes from it (setup -193.5 ps, hold -28.1 ps, 71,955 cells in the synthesized netlist that sign-off counts, 325.4 mW on the workload).

.. list-table::
   :header-rows: 1

   * - 
     - top 50
     - top 52
   * - setup, SS
     - -210.5 ps, 454 of 35,003 endpoints
     - -193.5 ps, 469 of 35,003 endpoints (``u_intake/beat_data[153]`` to ``g_lane[2].u_lane/mid_digits[5]``); met at TT (+93.5 ps) and FF
   * - hold, SS / TT / FF, both modes
     - -32.2 / -29.1 / -26.7 ps
     - -28.1 / -25.3 / -25.0 ps (23, 120 and 202 endpoints), the worst from ``hit_data[395]`` and ``hit_data[320]`` into ``u_intake/beat_data``
   * - slew over 320 ps, SS / TT / FF
     - 2,321 pins at SS, worst 2.572 ns at ``scan_out[29]``
     - 2,295 / 187 / 127 pins, worst 2.606 ns at ``scan_out[29]``
   * - capacitance over limit
     - 1 pin
     - none (worst ``u_grouper/_36825_/Y``, 22.26 fF against 23.04)
   * - core clock port registers over 45.5 ps
     - 67 of 714, 102.5 ps at SS
     - 15 of 714, 58.0 ps at SS; 1, 48.1 ps at TT; none at FF (``u_rob/head[4]``)
   * - clock pin slew, TT
     - 60.9 ps on 1 pin
     - 59.8 ps, none over
   * - routing (sign-off's reading of the router's violations)
     - 159 in the database
     - 277 in 24 rule and layer items, and 65 shorts
   * - LVS shorts
     - 19
     - 33
   * - DRC markers in the sampled windows
     - 13 in 344 of 1,716
     - 32 of 7 rules in 344 of 1,716 (18 M4 horizontal spacing, 6 V4, 2 M4 vertical, 2 M5, 2 M4 bends, 1 V5, 1 V6): 28 near x = 248 to 250 um, y = 128 to 137 um, 2 near x = 276.5 um, y = 164 um, the bends in the grouper at x = 120 um
   * - crossings
     - failed on ``u_read_gray_sync/first[3]`` at the fill chain's end
     - pass
   * - static drop
     - pass
     - pass

On the same files and databases:

* ``make check-flat``: setup -193.5 ps at SS, hold -31.7 ps at SS and -29.5 ps at FF, setup met at FF (+158.2 ps). No path within a slice misses. At the slices' pins, setup misses by 114.4 ps into them (110 endpoints) and by 99.9 ps out of them (1) at SS, and hold by 26.4 ps out of them at FF (49); top 50 read -106.2, -114.7 and -27.8 ps into them. Every driver with a load is annotated.
* ``make check-ir``: 1.855% VDD and 1.857% VSS summed over the levels against 2.5% (the top's own worst 1.19% and 1.24%, at ``u_slice_2`` and ``u_slice_3``).
* ``make test-scan``: the slice's 4 chains and the top's 41 (its 9 and the slices' 32 through them) shift with no wrong bit.
* ``make check-clocks`` (tree stage, placement parasitics): the slice passes at every corner; the top fails at 251.3 ps at SS, since the check counts each slice's clock pin as a port register at its pin arrival (299.4 to 324.8 ps against a mean of 550.6 ps), which the tree sets a slice's insertion ahead of the top's registers. The clock pin slew at TT is 47.8 ps on the top and 29.6 ps on the slice. The slices' count is a weakness of the check; it is listed in ``signoff/pending`` and not mended.

What is open
------------

* The router's violations at the intake's ``beat_data`` fan-out, which leave routing, DRC and LVS open, and the setup misses on the same nets.
* Hold on ``hit_data`` into ``u_intake/beat_data`` and the slews at the scan outputs, with no repair round on routed wires: ``eco-top`` did not converge on top 50, and stays outside the build.
* Fifteen core port registers stand over the 45.5 ps band at SS on the routed wires although the tree's estimate held them within 33.3 ps. Sign-off names the worst, ``u_rob/head[4]``; the other fourteen were not read.
