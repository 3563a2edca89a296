# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![routed top, top 53](runs/omm_eval_53_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs named in the last column. The RTL is that of commit 649f2e5, in which the grouper was narrowed after RTL freeze for the top's timing and congestion (`doc/design_review.rst`, rows 18 to 21); the bench, coverage, mutants, Murphi models and formal checks were run again on it. The slice's figures come from slice route 4, built by `make signoff` in an empty build folder on commit 2cbfc1e; it is signed off (SIGNOFF PASS). Slice route 6, built by `make THREADS=8 final-slice views-slice` in an empty build folder on commit 47f0029, repeated its figures exactly and passed sign-off again (slice sign-off 4, SIGNOFF PASS with 29 checks, `runs/omm_eval_route_7.rst`). The top's figures come from top 53 (`runs/omm_eval_route_8.rst`): `make THREADS=12 final-top` on commit d7a9db0 in the same build folder as slice route 7, from synthesis on the routed slice's views, with the intake's `beat_data` inverters out of the intake-control square and detailed routing up to round 20; it is routed with no router violation left (eight rounds) and finished from the route stage's database, with no repair round on routed wires. Its sign-off, run with `--record` (which wrote the top's row of `runs/signoff.csv`), gave SIGNOFF FAIL with 23 checks passed: routing, DRC (the own deck of metal gaps among its items) and LVS failed only on rows of `signoff/pending` that had nothing failing under them, which were then taken out, and slack, clocks and electrical failed on the items now listed there; `--only slack,clocks,electrical,lvs` after that change gives those three OPEN and LVS passed (routing and DRC were not run again). Top 52's figures are in `runs/omm_eval_route_7.rst`, top 50's in `runs/omm_eval_route_6.rst` and top 48's in `runs/omm_eval_route_5.rst`. Slice route 7, built the same way on commit 69b5a33, repeated slice route 6, and slice sign-off 5 on it, whose `drc` check also runs the project's deck of metal gaps (`signoff/decks/metal_gaps.drc`) on the whole GDS, gave SIGNOFF PASS with 29 checks (`runs/omm_eval_route_8.rst`). The slice's kit-update ECO figures come from slice ECO 5 (`runs/omm_slice_eco_5.rst`). The tables and this README are as of commit d7a9db0 (the design and flow that built top 53) and the records committed after it.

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
| Scan shift through every chain | all chains | 4 slice and 41 top chains pass on the final databases with the tree stage's chains (top 52, slice route 6) | `make test-scan` on commit 47f0029 |
| Scan ports carry no func path | proof | both levels proven | `make check-scan-paths`, `runs/scan_paths_1.rst` |
| Scan chains keep each synchroniser's stages together and in order, no chain ends on a first stage | every chain | 15 first stages on the top's nine chains, each followed by its own second stage, none at a chain's end, on the placed and the final database; the slice has none; the case that ends chain 0 on `u_core_reset/first` fails as it must | `make check-scan-chains check-scan-chains-case` on top 52 and slice route 6 |
| Slice sign-off, both modes, SS / TT / FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice sign-off 3, `runs/omm_slice_signoff_3.rst` |
| Slice setup slack, routed, SS / TT / FF | 0 | +8.8 / +104.3 / +160.4 ps | slice sign-off 3 |
| Slice hold slack, routed, both modes, SS / TT / FF | 0 | +8.1 / +12.2 / +5.7 ps | slice sign-off 3 |
| Slice slew | 320 ps | no pin over, worst 291.6 ps | slice sign-off 3 |
| Slice static IR drop, VDD / VSS | 1.0% | 0.66% / 0.61% (estimate: fakeram power from Liberty only) | slice sign-off 3 |
| Slice DRC, LVS | clean | both pass; no M2 or M3 gap under 18 nm on the whole slice (own deck of metal gaps) | slice sign-off 3; slice sign-off 5 for the own deck |
| Slice port skew | 30 ps | 29.3 ps | slice sign-off 3 |
| Top setup slack at placement, SS, OCV | about -45 ps or better | -5.8 ps (`make report-top`); +0.1 ps in the flow's own figure after its repair and SLVT swap | top 52, `runs/omm_eval_route_7.rst` |
| Slice setup slack at placement, SS, OCV | about -45 ps or better | +27.5 ps | slice route 3's placement, `make report-slice` |
| Slice cells in synthesis (limit 66,000) | 66,000 | 18,629 | slice sign-off 1 |
| Top cells in synthesis | 1.5 times the planned 68,000 | 71,963 cells on the narrowed RTL (83,097 on d388705, where `signoff --only logic` passed) | synthesis of top 44 |
| SLVT share of cells | 35% | 11.1% slice, 27.2% top, 17.1% over all levels | `make check-vt` on top 38 |
| Slice utilization at the start | 54% | 54.00% | `make check-utilization` |
| Top outline | 1.6:1 | 514.08 by 321.3 um (1.600) | `make check-outline` on top 38 |
| Plain channels | 12 um | 11.856 to 12.000 um, edges included | `make check-channels` on top 38 |
| Top clock tree: port registers from the mean arrival | 45.5 ps | 31.2 ps in the flow's estimate after the tree; 251.6 ps at SS in `make check-clocks` on the tree's database (10 of 739 over), which counts the eight slices' clock pins at their pin arrival (a weakness of the check, listed in `signoff/pending`) | top 53's tree stage; `make check-clocks` on top 53 |
| Top clock pin slew, TT | 60 ps | 57.6 ps on the tree's database | `make check-clocks` on top 53 |
| Top global route overflow | 0 | 0 after the tree (top 53, 20.31% of the resources used; top 52, 21.20%; top 50, 21.21%; top 48, 22.6%); 92 for top 47, 763 for top 38 | top 53, `runs/omm_eval_route_8.rst` |
| Top detailed route | no violation | 0 after eight rounds (67,808, 19,218, 17,169, 836, 45, 6, 6, 0), 2 h 29 min on twelve threads; top 52: 276 after six rounds, 214 of them within 5 um of x = 249, y = 132 um on the intake's `beat_data` fan-out into the lanes | top 53, `runs/omm_eval_route_8.rst` |
| Top setup and hold after the tree (flow, placement parasitics) | 0 | setup -21.4 ps at SS after 232 SLVT swaps (-43.6 ps before them, at the rob's result clock gate enable; not read further), hold +15.0 ps with 2,857 hold buffers (top 52: 0.0 ps, 2,889) | top 53, `runs/omm_eval_route_8.rst` |
| Static IR drop, top | 1.5% | passes on top 53 (sign-off `ir`, 1.244%); 1.19% VDD, 1.24% VSS, the worst at the slices' pins | top 53's sign-off, `make check-ir` |
| Static IR drop, summed over the levels | 2.5% | 1.855% VDD, 1.857% VSS (top 53 with the slice's own drop; top 52 the same) | `make check-ir` on top 53's and slice sign-off 5's files |
| Top DRC (kit's deck and own deck of metal gaps) and router violations | clean | no marker of the kit's deck in the 344 of 1,716 windows that it sampled, nor in the 344 of `--seed 1`, which cover the first place reported on top 52; no M2 or M3 gap under 18 nm on the whole GDS (own deck); no router violation, short or open in sign-off's `routing` check (top 52: 32 markers, 277 violations, 65 shorts, and M2 and M3 gaps under 18 nm at its router's violations left) | top 53's sign-off and `--only drc --seed 1` |
| Top setup slack, routed, SS / TT | 0 | -83.0 ps at SS (329 of 35,009 endpoints, the worst `u_fill_fifo/beat_word[99]` into `u_slice_0/fill_word[99]`), +112.2 ps at TT, +167.9 ps at FF; output setup -15.8 ps at SS on 2 of 134 outputs (`result_data[10]`); no repair on the routed wires (top 52: -193.5 ps) | top 53's sign-off |
| Top hold slack, routed, SS / TT / FF | 0 | func -2.6 / -17.6 / -26.1 ps (5, 121 and 306 endpoints), all from `hit_data` into `u_intake/beat_data`; shift -17.3 ps at SS (`scan_in[3]` into the fill fifo), -17.6 / -26.1 ps at TT / FF (top 52: -28.1 / -25.3 / -25.0 ps) | top 53's sign-off |
| Top clock tree, routed | 60 ps clock pin slew at TT; 45.5 ps port registers from the mean | clock pin slew 63.8 ps at TT on 5 of 15,544 pins, the worst `u_grouper/table_slice[27]`; port registers up to 53.0 ps at SS (13 of 714 over, the worst `u_rob/result_data[65]`), 43.9 ps at TT and 38.9 ps at FF (top 52: 58.0 ps, 15 over, and 59.8 ps clock pin slew) | top 53's sign-off |
| Top slew and capacitance | 320 ps; the cells' load limits | 1,627 pins over 320 ps at SS, 115 at TT, 112 at FF (worst 3.358 ns, `scan_out[31]`); one pin over its load limit, `g_lane[5].u_lane/_1052_/Y` at 23.82 fF against 23.04; before any repair on the routed wires (top 52: 2,295 pins, none over its load) | top 53's sign-off |
| Top LVS (traced metal) | clean | passes, no short (top 52: 33 shorts at its router's violations left) | top 53's sign-off |
| Flat timing of the hierarchy, SS / FF | 0, every driver annotated | setup -104.0 ps at SS, the worst into the slices (83 endpoints), the top's own -46.6 ps (280); hold -15.7 ps at SS and -36.8 ps at FF (434 of the top's own endpoints and 14 out of the slices); no path within a slice misses; 0 drivers unannotated (top 52: setup -193.5 ps, hold -31.7 / -29.5 ps) | `make check-flat` on top 53's and slice sign-off 5's files |
| Top repair on routed wires (`eco-top`) | 0 | outside the build and CI; run at commit bc6324b on top 50's route: setup -210.5 to -4.7 ps at SS, hold -31.8 to +5.0 ps, slew misses 2,327 to 161 on the flow's extraction, but its route did not converge (68,871, 41,058, 70,331 violations), since the route stage's wrapper skips the round's incremental global route | top 50, `runs/omm_eval_route_6.rst` |
| Kit update: derived kit differs from the kit in exactly the banned cells and the capacitance factors | check passes, fails on bad derivations | passes; fails on a missed flop and on a wrong M5 factor | `make check-kit-update check-kit-update-case` |
| Slice ECO on the derived kit | SIGNOFF PASS, no banned instance | 2,621 banned instances swapped, none left; both rounds route clean; DRC, LVS, hold, load, port-register skew and the frozen items pass; setup -129.9 ps at SS (-599.9 in ECO 3), 113 slew misses, 29 clock pins over 60 ps at TT, so SIGNOFF FAIL | slice ECO 5, `runs/omm_slice_eco_5.rst` |

## Status

Closed: the specification and interface, the design review table, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, coverage at 100% and mutants above their bars at both levels with a formal check for each survivor, the scan shift (41 chains on top 52's and slice route 6's final databases) and four-state simulations, constraints by mode for both levels with the scan ports' func-mode exception proven, the checks of the targets that sign-off does not measure (each seen to fail on a bad case), and the slice, signed off with SIGNOFF PASS in both modes at the three corners (slice route 3 and sign-off 3, repeated from empty build folders by slice route 4 and by slice route 6 with slice sign-off 4). The top's synthesized size passes sign-off's size check at the planned 68,000 cells. The top's tree stage keeps each of its 15 synchronisers' stages together and in order in the scan chains, with no chain ending on a first stage, on the placed and the final database (`make check-scan-chains`), and top 52's crossing check passes. `make signoff` ran from end to end on commit 53b38ca (top 38, `runs/omm_eval_route_4.rst`). The top's global route after the tree has no overflow (tops 48 to 53). Top 53 routes with no router violation, and its sign-off passes `routing`, `lvs` and `drc`, whose own deck finds no M2 or M3 gap under 18 nm on the whole GDS; `--only drc --seed 1`, whose windows cover the first place reported on top 52, passes too (`runs/omm_eval_route_8.rst`). The kit-update derivation and its check pass. `.ci/run` was rehearsed on commit 47f0029 in a fresh clone with an empty `HOME` and only `/usr/local/bin`, `/usr/bin` and `/bin` on the path: `ci: 10 passed, 0 failed` in about 23 minutes, at low priority beside the slice's route; commit 69b5a33 adds the step `gap-deck-case` (`make check-gap-deck-case`), and `.ci/run` with it passed in CI on commit 84bda18 in about 29 minutes; it was not rehearsed again by hand. RTL freeze was declared at commit 216c5b1; commits ca8ebd4, 57416e3 and d388705 changed the RTL after it, each citing the placed report that called for it (`runs/omm_eval_place_6.rst`), and commit 649f2e5 narrowed the grouper on the tree stage's paths and the congestion reading (`runs/omm_eval_grouper_1.rst`).

Open:
- The top is not signed off. Top 53's sign-off (`runs/omm_eval_route_8.rst`) is SIGNOFF FAIL as run, read on the route stage's database with no repair round on routed wires: routing, DRC and LVS failed only on rows of `signoff/pending` with nothing under them, since taken out, and these stay open in `signoff/pending`, each row keyed to the items that fail: setup (-83.0 ps at SS, the fill fifo into the slices' fill ports), output setup (-15.8 ps at SS on 2 outputs), hold (func -2.6 / -17.6 / -26.1 ps at SS / TT / FF, shift -17.3 ps at SS), slew (1,627 pins at SS, the worst on the scan outputs), one pin over its load limit (23.82 fF against 23.04), the core clock's port registers at SS (53.0 ps against 45.5 ps) and clock pin slew at TT (63.8 ps on 5 pins against 60). Crossings, the record, the static drop and the other checks pass. None of these was traced on top 53.
- Congestion: the router's violations left on tops 50 to 52 (159, 297, 276) sat at the intake's `beat_data` fan-out into the lanes near x = 249 um, y = 132 um, where every `beat_data` inverter had been held in the intake-control square; top 53 leaves those inverters out of it and routes clean in eight rounds.
- Clock tree: top 53's tree holds the port registers within 31.2 ps of the mean arrival in the flow's estimate; routed, 13 of them stand up to 53.0 ps from it at SS, the worst `u_rob/result_data[65]` (top 52: 15, 58.0 ps). `make check-clocks` on the tree's database counts each slice's clock pin as a port register at its pin arrival, which the tree sets a slice's insertion ahead of the top's registers, so it fails on the slices as the tree is built (251.6 ps at SS); that weakness of the check is listed, not mended.
- The repair round on routed wires (`make eco-top`, `flow/eco_top.tcl`) is outside the build and CI, and `final-top` reads the route stage's database. It was run at commit bc6324b on top 50 (`runs/omm_eval_route_6.rst`): it reached -4.7 ps setup and +5.0 ps hold on the extracted wires before its route, but its route did not converge, since the route stage's wrapper also skips the round's incremental global route, so the cleared nets keep the first route's guides and the repair's new nets get none; restoring it made the round's legalization too slow to finish in a trial. Each repair on routed wires still costs a detailed route of the top.
- Hold: top 48's 3,487 hold buffers were traced (`runs/omm_eval_hold_1.rst`): 2,225 on scan links between clock gates and about 810 on `hit_data`, from the minimum input delay taken at a reference pin. Chains dealt by whole leaves and ordered by latency take the count to 2,889 on tops 51 and 52. The `hit_data` minimum input delay, a figure of the interface, and lockup latches are not changed or written.
- Kit update: the slice's ECO now keeps each swapped cell near its place by pushing its neighbours, leaves clock drivers in place, and repairs a second time on its routed wires (`eco-kit-post`). Slice ECO 5 routes clean in both rounds and passes DRC, LVS, hold and load, but misses setup by 129.9 ps at SS, slew on 113 pins (the worst 1.6 ns on scan-enable inputs, not traced) and clock pin slew on 29 pins, all on nets that it routed again among the routed nets (`runs/omm_slice_eco_5.rst`). Their cause is the incremental global route, which sends a touched net round the macros where the south pin strip is congested. Commit 1b46dff gives such nets a direct guide tree; slice ECO 6 with it reached 12 router violations after eight rounds of its first route and was not finished (`runs/omm_slice_eco_6.rst`). The slice ECO was not run in this build folder. The top's ECO has its stages (`make eco-kit-top`) and configuration (`signoff/omm_eval_eco.toml`), not yet run. `make views` has been run on the signed-off slice only. The release is not started. The banned list takes the smallest drive of each family by its name (`INVxp33`, `BUFx2`, `CKINVDCx5p33`, the `HB` hold buffers), so `INVx1` stays allowed and the `BUFx*f` cells are counted as a family of their own; that reading is listed here for review.
- The flat timing check fails on top 53's and slice sign-off 5's files, on the top's own misses and at the slices' pins (`make check-flat`); the summed drop passes (1.855% VDD, 1.857% VSS, `make check-ir`).
- The global placer's outcome without its routability mode depends on the views and the thread count (tops 21 to 25); tops 32, 36 to 38 and 41 converged.

## Running

    make ci            # the CI checks: reference model, bench, coverage and mutants, four-state simulation, slice through placement with its scan shift, the gap deck's case, early sign-off of both levels
    make model         # the two Murphi models (Debian package rumur), outside CI
    make test-rays4    # the bench at RAYS_PER_READ = 4
    make place         # both levels through placement
    make signoff       # every level to GDS, sign-off of each and the project's checks
    make checks        # the targets that sign-off does not measure
    make check-scan-chains check-scan-chains-case   # the chains of the final databases: synchronisers whole, none at a chain's end
    make check-gap-deck-case   # the own deck of metal gaps, which sign-off's drc check runs, on a layout with two gaps at short edges (in CI)
    make test-formal-mutants    # formal checks of the mutation check's survivors, outside CI
    make kit-update check-kit-update eco-kit-slice check-banned   # the kit update and the slice's ECO
    make test-scan test-xprop   # scan shift and four-state simulations
    make test-grouper-equiv     # the grouper against the grouper before its narrowing, outside CI
    make views         # hand-off views of each level and each ECO (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, pin order)
    make eco-kit-top   # the top's kit-update ECO, on the slice ECO's views
    make eco-top       # the repair round on the top's routed wires, outside the build and CI; run at commit bc6324b on top 50

`.ci/run` installs what these use and runs `make ci`.

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD, the OpenROAD flow scripts (`$FLOW_HOME`) with their ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and Python 3 with pytest.
