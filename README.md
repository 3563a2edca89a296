# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![routed top, top 50](runs/omm_eval_50_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs named in the last column. The RTL is that of commit 649f2e5, in which the grouper was narrowed after RTL freeze for the top's timing and congestion (`doc/design_review.rst`, rows 18 to 21); the bench, coverage, mutants, Murphi models and formal checks were run again on it. The slice's figures come from slice route 4, built by `make signoff` in an empty build folder on commit 2cbfc1e; it is signed off (SIGNOFF PASS). The top's routed and sign-off figures come from top 50 (`runs/omm_eval_route_6.rst`): the flow of commit bc6324b, built in the main build folder by `make grt-top THREADS=8` and `make route-top THREADS=10`, and finished by hand from the route stage's database without the repair round on routed wires, whose route did not converge; its sign-off is SIGNOFF FAIL. Top 48's figures are in `runs/omm_eval_route_5.rst`. The tree stage was then changed to hold the port registers to the mean arrival and to keep a synchroniser's first stage off a chain's end (commit 40ba427), and taken through global routing as top 51 in a worktree (`runs/omm_eval_cts_6.rst`); its tree and global route were taken into the main build folder and routed there (297 router violations). The slice's kit-update ECO figures come from slice ECO 5 (`runs/omm_slice_eco_5.rst`). The tables and this README are as of commit 40ba427 and the records committed after it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, resident blocks spread across slices | 4.0 cycles a warp | 4.00 | bench `+test=workload` |
| Warp whose 32 hits share one block, 8 rays | 4 cycles | 4.00 | bench `+test=same_block` |
| Latency, hit accepted to result, resident | 20 cycles | 20 | bench `+test=workload` |
| Bench runs passing (RTL) | all | 12 of 12 | `signoff --only design,bench` |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20, the same three survivors on d388705 and on the narrowed grouper; each has a formal check (two fail on their mutant, one is proven equivalent under a stated assumption) | `signoff --only mutants` on the narrowed RTL (`build/signoff/bench_top44`), `make test-formal-mutants`, `doc/verification.rst` |
| Mutants caught, slice | 26 of 30, 14 of 20 control | 30 of 30, 16 of 20; the four survivors each fail a formal check | slice mutants run on d388705, `make test-formal-mutants` |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` (in CI) |
| Murphi models | no error | both pass (1,449,573 and 447,334 states) | `make model` on the narrowed RTL's commit |
| Grouper before and after its narrowing | equal at every port in every cycle | equal over 310 million cycles at 8 and 4 rays; differ with `test_mode` high (listed) | `make test-grouper-equiv`, `doc/verification.rst` |
| Scan shift through every chain | all chains | 4 slice and 41 top chains pass on the final databases with the tree stage's chains (top 38, slice route 4) | `make test-scan`, which reads the final databases from commit 776c5ee |
| Scan ports carry no func path | proof | both levels proven | `make check-scan-paths`, `runs/scan_paths_1.rst` |
| Slice sign-off, both modes, SS / TT / FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice sign-off 3, `runs/omm_slice_signoff_3.rst` |
| Slice setup slack, routed, SS / TT / FF | 0 | +8.8 / +104.3 / +160.4 ps | slice sign-off 3 |
| Slice hold slack, routed, both modes, SS / TT / FF | 0 | +8.1 / +12.2 / +5.7 ps | slice sign-off 3 |
| Slice slew | 320 ps | no pin over, worst 291.6 ps | slice sign-off 3 |
| Slice static IR drop, VDD / VSS | 1.0% | 0.66% / 0.61% (estimate: fakeram power from Liberty only) | slice sign-off 3 |
| Slice DRC, LVS | clean | both pass | slice sign-off 3 |
| Slice port skew | 30 ps | 29.3 ps | slice sign-off 3 |
| Top setup slack at placement, SS, OCV | about -45 ps or better | +0.1 ps after the place stage's repair and SLVT swap (-29.1 ps after the repair alone) | top 48, `runs/omm_eval_grouper_3.rst` |
| Slice setup slack at placement, SS, OCV | about -45 ps or better | +27.5 ps | slice route 3's placement, `make report-slice` |
| Slice cells in synthesis (limit 66,000) | 66,000 | 18,629 | slice sign-off 1 |
| Top cells in synthesis | 1.5 times the planned 68,000 | 71,963 cells on the narrowed RTL (83,097 on d388705, where `signoff --only logic` passed) | synthesis of top 44 |
| SLVT share of cells | 35% | 11.1% slice, 27.2% top, 17.1% over all levels | `make check-vt` on top 38 |
| Slice utilization at the start | 54% | 54.00% | `make check-utilization` |
| Top outline | 1.6:1 | 514.08 by 321.3 um (1.600) | `make check-outline` on top 38 |
| Plain channels | 12 um | 11.856 to 12.000 um, edges included | `make check-channels` on top 38 |
| Top clock tree: port registers from the mean arrival | 45.5 ps | 27.0 ps in the flow's estimate after the tree (top 41); 156.1 ps slow on top 38's routed database | top 41's tree database; `make check-clocks` on top 38 |
| Top clock pin slew, TT | 60 ps | 46.1 ps | `make check-clocks` on top 38 |
| Top global route overflow | 0 | 0 after the tree (top 50, 21.21% of the resources used; top 51, 21.15%; top 48, 22.6%); 92 for top 47, 763 for top 38 | top 50, `runs/omm_eval_cts_6.rst` |
| Top detailed route | no violation | 159 violations after six rounds, 117 of them within 5 um of x = 249, y = 132 um on the intake's `beat_data` fan-out (top 48: 6,660, 79% at the band's foot under the grouper; top 38: 5,771) | top 50, `runs/omm_eval_route_6.rst` |
| Top setup and hold after the tree (flow, placement parasitics) | 0 | top 51's tree: setup 0.0 ps at SS, hold +15.0 ps with 2,889 hold buffers; top 50: 0.0 ps, +7.0 ps with 2,854; top 49: hold -17.8 ps with 2,913 | `runs/omm_eval_cts_6.rst` |
| Static IR drop, top | 1.5% | passes on top 50 (sign-off `ir`); 1.19% VDD, 1.24% VSS on top 48 (the grid of commit 117409d) | top 50's and top 48's sign-off |
| Static IR drop, summed over the levels | 2.5% | 1.86% VDD, 1.86% VSS (top 50 with the slice's own drop; the same on top 48) | `make check-ir` on top 50's and the slice's sign-off files |
| Top DRC (kit's deck) and router violations | clean | 13 markers in the 344 of 1,716 windows that the deck sampled (4 M4 bends, 6 M5 and 2 M4 spacing, 1 V4 spacing), at the router's violations left; 159 router violations (top 48: 581 markers, 6,660 violations) | top 50's sign-off |
| Top setup slack, routed, SS / TT | 0 | -210.5 ps at SS (454 endpoints miss, `u_intake/beat_data` into the lanes), with no repair on the routed wires (top 48: -419.9 ps) | top 50's sign-off |
| Top hold slack, routed, SS / TT / FF | 0 | -32.2 / -29.1 / -26.7 ps, from `hit_data` into `u_intake/beat_data` (top 48: -67.7 / -65.1 / -65.0 ps) | top 50's sign-off |
| Top clock pin slew, routed, TT | 60 ps | 60.9 ps on 1 of 15,544 clock pins (top 48: 78.3 ps on 24); port registers up to 102.5 ps from the mean arrival at SS (67 of 714 over 45.5 ps, all behind the tree's input-budget delays, which top 51's tree holds within 33.5 ps in its estimate) | top 50's sign-off; top 51, `runs/omm_eval_cts_6.rst` |
| Top slew and capacitance | 320 ps | 2,321 pins over at SS (worst 2.572 ns, `scan_out[29]`), 1 pin over its capacitance, before any repair on the routed wires (top 48: 4,236 and 2) | top 50's sign-off |
| Top LVS (traced metal) | clean | 19 shorts at the router's violations left (top 48: 284) | top 50's sign-off |
| Flat timing of the hierarchy, SS / FF | 0, every driver annotated | setup -210.5 ps at SS, hold -36.7 ps at SS and -32.8 ps at FF; no path within a slice misses; at the slices' pins -106.2 ps setup into and -114.7 ps out of them at SS, -27.8 ps hold into them at FF; 0 drivers unannotated (top 38: setup -345.6 ps, hold -64.5 ps) | `make check-flat` on top 50's sign-off files |
| Top repair on routed wires (`eco-top`) | 0 | on top 50's route: setup -210.5 to -4.7 ps at SS, hold -31.8 to +5.0 ps, slew misses 2,327 to 161 on the flow's extraction, 3,430 cells placed by pushing their neighbours (farthest 5.1 um); its route did not converge (68,871, 41,058, 70,331 violations) with the incremental global route skipped, and with it restored (a worktree trial, not committed) the stage was still legalizing after 55 minutes, against 7 minutes to its route without it | top 50, `runs/omm_eval_route_6.rst` |
| Kit update: derived kit differs from the kit in exactly the banned cells and the capacitance factors | check passes, fails on bad derivations | passes; fails on a missed flop and on a wrong M5 factor | `make check-kit-update check-kit-update-case` |
| Slice ECO on the derived kit | SIGNOFF PASS, no banned instance | 2,621 banned instances swapped, none left; both rounds route clean; DRC, LVS, hold, load, port-register skew and the frozen items pass; setup -129.9 ps at SS (-599.9 in ECO 3), 113 slew misses, 29 clock pins over 60 ps at TT, so SIGNOFF FAIL | slice ECO 5, `runs/omm_slice_eco_5.rst` |

## Status

Closed: the specification and interface, the design review table, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, coverage at 100% and mutants above their bars at both levels with a formal check for each survivor, the scan shift (on the final databases) and four-state simulations, constraints by mode for both levels with the scan ports' func-mode exception proven, the checks of the targets that sign-off does not measure (each seen to fail on a bad case), and the slice, signed off with SIGNOFF PASS in both modes at the three corners (slice route 3 and sign-off 3, repeated by slice route 4 from an empty build folder). The top's synthesized size passes sign-off's size check at the planned 68,000 cells. `make signoff` ran from end to end on commit 53b38ca (top 38, `runs/omm_eval_route_4.rst`). The top's placement meets setup at SS, its global route after the tree has no overflow (tops 48 to 51), and top 50's detailed route leaves 159 violations. The kit-update derivation and its check pass. `.ci/run` was rehearsed on commit 952c213 in a fresh clone with an empty `HOME` and only `/usr/local/bin`, `/usr/bin` and `/bin` on the path: `ci: 10 passed, 0 failed` in about 15 minutes, at low priority beside the slice's sign-off; the commits after it change the top's tree stage (`flow/omm_eval/clock.tcl`, `flow/omm_eval/scan_order.tcl`), the kit update's repair round (`eco/repair.tcl`), records, `signoff/pending` and this README, none of which CI runs, and CI was not rehearsed again. RTL freeze was declared at commit 216c5b1; commits ca8ebd4, 57416e3 and d388705 changed the RTL after it, each citing the placed report that called for it (`runs/omm_eval_place_6.rst`), and commit 649f2e5 narrowed the grouper on the tree stage's paths and the congestion reading (`runs/omm_eval_grouper_1.rst`).

Open:
- The top is not signed off. Its last sign-off is top 50's (`runs/omm_eval_route_6.rst`), SIGNOFF FAIL, read on the route stage's database without the repair round on routed wires: routing (159 router violations, most on the intake's `beat_data` fan-out near x = 249 um), DRC (13 markers in the windows sampled), LVS (19 shorts), slack (setup -210.5 ps, hold -32.2 ps at SS), slew (2,321 pins at SS), clocks (port registers up to 102.5 ps from the mean, 1 clock pin at 60.9 ps at TT), crossings (the fill chain ended on a synchroniser's first stage) and the record row are open in `signoff/pending`. The static drop passes.
- Congestion: with the grouper's region off the band's foot (commit 3e65d75), top 50's detailed route went from top 48's 6,660 violations to 159 in half the time, and the intake's port gates no longer come late. The 159 left sit at the intake's `beat_data` fan-out into the lanes.
- Clock tree: the port registers that the tree delayed for the input budgets (the reorder buffer's result gates and head registers) stood 102.5 ps past the mean on top 50. Commit 40ba427 bounds those delays to a band of 30 ps round the mean and brings early port registers up; top 51's tree meets the bound in the flow's estimate with setup 0.0 ps and hold +15.0 ps (`runs/omm_eval_cts_6.rst`). Top 51's tree and global route were taken into the main build folder from its worktree (stamps recomputed by hand), and routed by `make route-top THREADS=8` to 297 router violations after six rounds; its repair round, final stage and sign-off were not run.
- The repair round on routed wires (`eco-top`) reaches -4.7 ps setup and +5.0 ps hold on top 50's extracted wires before its route, but its route does not converge: the route stage's wrapper also skips the round's incremental global route, so the cleared nets keep the first route's guides and the repair's new nets get none. Restoring it made the round's legalization too slow to finish in a trial. Each repair on routed wires still costs a detailed route of the top.
- Hold: top 48's 3,487 hold buffers were traced (`runs/omm_eval_hold_1.rst`): 2,225 on scan links between clock gates and about 810 on `hit_data`, from the minimum input delay taken at a reference pin. Chains dealt by whole leaves and ordered by latency take the count to 2,854 to 2,889 on top 49's placement. The `hit_data` minimum input delay, a figure of the interface, and lockup latches are not changed or written.
- Kit update: the slice's ECO now keeps each swapped cell near its place by pushing its neighbours, leaves clock drivers in place, and repairs a second time on its routed wires (`eco-kit-post`). Slice ECO 5 routes clean in both rounds and passes DRC, LVS, hold and load, but misses setup by 129.9 ps at SS, slew on 113 pins (the worst 1.6 ns on scan-enable inputs, not traced) and clock pin slew on 29 pins, all on nets that it routed again among the routed nets (`runs/omm_slice_eco_5.rst`). Their cause is the incremental global route, which sends a touched net round the macros where the south pin strip is congested. Commit 1b46dff gives such nets a direct guide tree; slice ECO 6 with it reached 12 router violations after eight rounds of its first route and was not finished (`runs/omm_slice_eco_6.rst`), and the main build folder still holds ECO 5. The top's ECO has its stages (`make eco-kit-top`) and configuration (`signoff/omm_eval_eco.toml`), not yet run. `make views` has been run on the signed-off slice only. The release is not started. The banned list takes the smallest drive of each family by its name (`INVxp33`, `BUFx2`, `CKINVDCx5p33`, the `HB` hold buffers), so `INVx1` stays allowed and the `BUFx*f` cells are counted as a family of their own; that reading is listed here for review.
- The flat timing check fails on top 50's sign-off files, on the top's own misses and at the slices' pins; the summed drop passes on top 48's and top 50's (1.86% on each rail, `make check-ir`).
- The global placer's outcome without its routability mode depends on the views and the thread count (tops 21 to 25); tops 32, 36 to 38 and 41 converged.

## Running

    make ci            # the CI checks: reference model, bench, coverage and mutants, four-state simulation, slice through placement with its scan shift, early sign-off of both levels
    make model         # the two Murphi models (Debian package rumur), outside CI
    make test-rays4    # the bench at RAYS_PER_READ = 4
    make place         # both levels through placement
    make signoff       # every level to GDS, sign-off of each and the project's checks
    make checks        # the targets that sign-off does not measure
    make test-formal-mutants    # formal checks of the mutation check's survivors, outside CI
    make kit-update check-kit-update eco-kit-slice check-banned   # the kit update and the slice's ECO
    make test-scan test-xprop   # scan shift and four-state simulations
    make test-grouper-equiv     # the grouper against the grouper before its narrowing, outside CI
    make views         # hand-off views of each level and each ECO (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, pin order)
    make eco-kit-top   # the top's kit-update ECO, on the slice ECO's views

`.ci/run` installs what these use and runs `make ci`.

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD, the OpenROAD flow scripts (`$FLOW_HOME`) with their ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest.
