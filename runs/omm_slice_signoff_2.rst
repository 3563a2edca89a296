Slice, second sign-off run
==========================

``signoff run signoff/omm_slice.toml --out build/signoff/omm_slice`` was run on the slice of ``omm_slice_route_2.rst`` (commit dad0569 with that record's changes uncommitted), in func and shift modes at the slow, typical and fast corners, with every check, drc included. It took about ten minutes. The verdict was SIGNOFF OPEN: 26 checks passed, and ir and record failed, each under a row of ``signoff/pending``. The run was not repeated with ``--record``, since it did not pass.

A first run on this route, before the final stage's flavour swap, ended in SIGNOFF FAIL: six pins of one net were over the slew limit at SS in both modes (worst ``_19714_/B1`` at 0.3239 ns), slack failed only because its three pending rows no longer had anything under them, and ir failed as below. The swap (``flow/slew_swap.tcl``) cleared the slew, the slack rows were removed, and the run above was made on the rebuilt final stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (route 1)
     - This run (route 2)
   * - Setup slack, func, SS / TT / FF
     - -43.1 / +72.9 / +142.9 ps
     - +10.2 / +107.3 / +162.1 ps
   * - Hold slack, func, SS / TT / FF
     - +18.0 / +20.5 / +9.2 ps
     - +13.2 / +13.1 / +4.4 ps
   * - Hold slack, shift, SS / TT / FF
     - -22.0 / -19.5 / -24.0 ps
     - +13.2 / +10.9 / +4.4 ps
   * - Pins over the 0.32 ns slew limit
     - 198 at SS, 117 at TT, 143 at FF
     - none
   * - Clock latency, skew, port skew
     - 264 ps, 70 ps, 27.8 ps
     - 259 ps, 47 ps, 29.2 ps (limit 30 ps)
   * - Clock slew at the registers (TT)
     - 38.4 ps
     - 43.3 ps (limit 60 ps)
   * - Router violations, DRC deck
     - 0; 21,730 markers of rules that stock blocks break
     - 0; 23,744 such markers
   * - Power, IR drop (VDD / VSS)
     - 36.9 mW; 0.86%
     - 36.9 mW; 0.67% / 1.24% (limit 1.0%)
   * - Cell area, utilization
     - 3,121 um2, 76.5%
     - 3,161 um2, 76.9%
   * - Wire, vias
     - 272,323 um, 313,311
     - 279,720 um, 326,705

Quoted from the run::

    PASS  slack        36 of 36 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 72 s
    OPEN  ir           1 of 2 items passed, 402 s
            fail drop/VSS: 1.2414 % (at most 1), 8.69 mV at clkbuf_leaf_1_clk (59.238, 29.7)
    SIGNOFF OPEN omm_slice (not signed off): 26 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Open items
----------

- ir, drop on VSS: 1.24% against 1.0%. The worst nodes all lie on the VSS rail at y = 29.70 um between x = 53 and 64 um, the row just above the tag macro. That rail lies on the edge of the macro grid's 1.62 um halo, and pdngen gave it no vias from M2 to M5 between x = 45 and 71 um, while the rail 0.54 um above has one at every M5 strap (49.9, 55.3, 60.7 and 66.1 um). The first route had the same gap and passed at 0.86%; this run put two clock leaf buffers, a queue clock gate and two clock roots on that row. Run in a scratch session on the floorplan database, pdngen with a macro grid halo of 1.35 um in y gave the rail its vias at each strap. That change was then tried in a rebuild from the floorplan (flow of commit 3256af5 with the macro grid's halo at 1.35 um in y): global routing ended with 53 overflow after 30 rounds (GRT-0116; 18 on M3 and 28 on M5, above the tag macro), so the change was reverted and the slice's databases and views are still those of this run's route.
- record: ``runs/signoff.csv`` still has no row for the slice, since the run did not pass.

Not checked
-----------

The drc check ran its deck on 36 of the die's 144 windows, as it does by default. The bench, coverage and mutant figures come from the RTL at this commit, which includes the top's later grouper change; the slice's own RTL is unchanged. The top level was not run on the new views.
