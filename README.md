# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![routed top, top 48](runs/omm_eval_48_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs named in the last column. The RTL is that of commit 649f2e5, in which the grouper was narrowed after RTL freeze for the top's timing and congestion (`doc/design_review.rst`, rows 18 to 21); the bench, coverage, mutants, Murphi models and formal checks were run again on it. The slice's figures come from slice route 4, built by `make signoff` in an empty build folder on commit 2cbfc1e; it is signed off (SIGNOFF PASS). The top's routed and sign-off figures come from top 48 (`runs/omm_eval_route_5.rst`): the flow of commit 7570f73, placed, clocked and globally routed in a worktree and copied into the main build folder, routed there by `make route-top THREADS=8`, and finished by hand without the repair round on routed wires, which was stopped for time; its sign-off is SIGNOFF FAIL. The flow was then changed at the tree stage and the grouper's region (commits b1aa854, 3e65d75) and taken through global routing as top 49 in a worktree (`runs/omm_eval_cts_5.rst`, `runs/omm_eval_grouper_4.rst`). The slice's kit-update ECO figures come from slice ECO 5 (`runs/omm_slice_eco_5.rst`). The tables and this README are as of commit 3e65d75 and the records committed after it.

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
| Top global route overflow | 0 | 0 after the tree (top 48, 22.6% of the resources used; top 49, 21.0%); 92 for top 47, 763 for top 38 | top 48, `runs/omm_eval_grouper_3.rst`; top 49, `runs/omm_eval_grouper_4.rst` |
| Top detailed route | no violation | 6,660 violations after six rounds, 97.5% on the grouper's nets and 79% at the band's foot under its region, where the cells stood at 0.80 to 0.97 of the area (top 47: 25,132; top 38: 5,771) | top 48, `runs/omm_eval_route_5.rst` |
| Top setup and hold after the tree (flow, placement parasitics) | 0 | top 49's tree: setup 0.0 ps at SS, hold -17.8 ps at `u_rob/result_data[48]` SI with 2,913 hold buffers; top 48: setup -27.1 ps, hold met with 3,487 | top 49, `runs/omm_eval_grouper_4.rst`; top 48, `runs/omm_eval_cts_5.rst` |
| Static IR drop, top | 1.5% | 1.19% VDD, 1.24% VSS (the grid of commit 117409d) | top 48's sign-off |
| Static IR drop, summed over the levels | 2.5% | 1.86% VDD, 1.86% VSS (top 48 with the slice's own drop) | `make check-ir` on top 48's and the slice's sign-off files |
| Top DRC (kit's deck) and router violations | clean | 581 markers in the 344 of 1,716 windows that the deck sampled, at the band's foot under the grouper; 6,660 router violations | top 48's sign-off |
| Top setup slack, routed, SS / TT | 0 | -419.9 / -91.6 ps (2,271 endpoints miss at SS), with no repair on the routed wires | top 48's sign-off |
| Top hold slack, routed, SS / TT / FF | 0 | -67.7 / -65.1 / -65.0 ps, from `hit_data` into `u_intake/beat_data` | top 48's sign-off |
| Top clock pin slew, routed, TT | 60 ps | 78.3 ps, 24 of 15,544 clock pins over; port registers up to 83.4 ps from the mean arrival at SS (118 of 714 over 45.5 ps) | top 48's sign-off |
| Top slew and capacitance | 320 ps | 4,236 pins over at SS (worst 1.482 ns, `scan_out[20]`); 2 pins over their capacitance | top 48's sign-off |
| Top LVS (traced metal) | clean | 284 shorts, VDD to VSS among them | top 48's sign-off |
| Flat timing of the hierarchy, SS / FF | 0, every driver annotated | setup -345.6 ps at SS, hold -64.5 ps at FF; no path within a slice misses, the misses at the slices' pins are top-to-slice paths (-104.0 ps setup into, -180.8 ps out of the slices, -27.1 ps hold into them); 0 drivers unannotated, 1,797 without a load | `make check-flat` of commit 7b01769 on top 38's sign-off files |
| Top repair on routed wires (`eco-top`) | 0 | on top 48's route: setup -419.9 to -10.5 ps at SS, hold -68.9 to +5.0 ps, slew misses 4,238 to 218 on the flow's extraction, 7,664 cells placed by pushing their neighbours (farthest 9.3 um); its route covered the whole band again and was stopped for time | top 48, `runs/omm_eval_route_5.rst` |
| Kit update: derived kit differs from the kit in exactly the banned cells and the capacitance factors | check passes, fails on bad derivations | passes; fails on a missed flop and on a wrong M5 factor | `make check-kit-update check-kit-update-case` |
| Slice ECO on the derived kit | SIGNOFF PASS, no banned instance | 2,621 banned instances swapped, none left; both rounds route clean; DRC, LVS, hold, load, port-register skew and the frozen items pass; setup -129.9 ps at SS (-599.9 in ECO 3), 113 slew misses, 29 clock pins over 60 ps at TT, so SIGNOFF FAIL | slice ECO 5, `runs/omm_slice_eco_5.rst` |

## Status

Closed: the specification and interface, the design review table, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, coverage at 100% and mutants above their bars at both levels with a formal check for each survivor, the scan shift (on the final databases) and four-state simulations, constraints by mode for both levels with the scan ports' func-mode exception proven, the checks of the targets that sign-off does not measure (each seen to fail on a bad case), and the slice, signed off with SIGNOFF PASS in both modes at the three corners (slice route 3 and sign-off 3, repeated by slice route 4 from an empty build folder). The top's synthesized size passes sign-off's size check at the planned 68,000 cells. `make signoff` ran from end to end on commit 53b38ca (top 38, `runs/omm_eval_route_4.rst`). The top's placement meets setup at SS, and its global route after the tree has no overflow (top 48). The kit-update derivation and its check pass. `.ci/run` was rehearsed on commit 952c213 in a fresh clone with an empty `HOME` and only `/usr/local/bin`, `/usr/bin` and `/bin` on the path: `ci: 10 passed, 0 failed` in about 15 minutes, at low priority beside the slice's sign-off; the commits after it change records, `signoff/pending` and this README only. RTL freeze was declared at commit 216c5b1; commits ca8ebd4, 57416e3 and d388705 changed the RTL after it, each citing the placed report that called for it (`runs/omm_eval_place_6.rst`), and commit 649f2e5 narrowed the grouper on the tree stage's paths and the congestion reading (`runs/omm_eval_grouper_1.rst`).

Open:
- The top is not signed off. Its last sign-off is top 48's (`runs/omm_eval_route_5.rst`), SIGNOFF FAIL, read on the route stage's database without the repair round on routed wires: routing (6,660 router violations), DRC (581 markers in the windows sampled), LVS (284 shorts), slack (setup -419.9 ps, hold -67.7 ps at SS), slew (4,236 pins at SS), clocks (port registers up to 83.4 ps from the mean, 24 clock pins over 60 ps at TT) and the record row are open in `signoff/pending`. The `levels` check failed because the slice's sign-off report predated a change of `rtl/omm_grouper.sv`; the slice's sign-off was run again after it on slice route 4's build and passes (SIGNOFF PASS, 29 checks). The static drop passes (1.19% / 1.24%, 1.86% summed with the slice's).
- Congestion: without the write-stage move of tops 37 to 47, which put 1,100 of the grouper's cells at one place after global placement, the top's global route has no overflow (top 48, `runs/omm_eval_grouper_3.rst`). Its detailed route still left 6,660 violations, 79% at the band's foot under the grouper's region, where the compares stood at 0.80 to 0.97 of the area above the port registers. Commit 3e65d75 keeps the region off the band's lowest 20 rows: top 49's placement has 20 bins over 0.8 against 56, and no global-route overflow (`runs/omm_eval_grouper_4.rst`). Top 49 has not been routed in detail.
- Setup at SS: the grouper was narrowed in the RTL (commit 649f2e5, `runs/omm_eval_grouper_1.rst`, design review rows 18 to 21). After the tree, top 48 read -27.1 ps, from an SLVT swap that also swapped the launch clock's tree buffers; with those passed over (commit b1aa854), top 49's tree reads 0.0 ps. The routed figure of top 48, -419.9 ps, is before any repair on routed wires.
- The repair round on routed wires (`eco-top`) reached -10.5 ps setup, +5.0 ps hold and 218 slew misses on top 48's wires before its route, which covers the whole band again and was stopped for time. Each repair on routed wires still costs a detailed route of the top.
- Hold: top 48's 3,487 hold buffers were traced (`runs/omm_eval_hold_1.rst`): 2,225 on scan links between clock gates, from chains formed before the gates are split, and about 810 on `hit_data`, from the minimum input delay taken at a reference pin. Chains dealt by whole leaves (commit b1aa854) took the count to 2,505 on top 48's placement. On top 49's placement the tree's hold repair stopped at -17.8 ps on the reorder buffer's result registers, behind the input-budget delays. The `hit_data` minimum input delay, a figure of the interface, and lockup latches are not changed or written.
- Kit update: the slice's ECO now keeps each swapped cell near its place by pushing its neighbours, leaves clock drivers in place, and repairs a second time on its routed wires (`eco-kit-post`). Slice ECO 5 routes clean in both rounds and passes DRC, LVS, hold and load, but misses setup by 129.9 ps at SS, slew on 113 pins (the worst 1.6 ns on scan-enable inputs, not traced) and clock pin slew on 29 pins, all on nets that it routed again among the routed nets (`runs/omm_slice_eco_5.rst`). The top's ECO has its stages (`make eco-kit-top`) and configuration (`signoff/omm_eval_eco.toml`), not yet run. `make views` has been run on the signed-off slice only. The release is not started. The banned list takes the smallest drive of each family by its name (`INVxp33`, `BUFx2`, `CKINVDCx5p33`, the `HB` hold buffers), so `INVx1` stays allowed and the `BUFx*f` cells are counted as a family of their own; that reading is listed here for review.
- The flat timing check was last run on top 38's sign-off; the summed drop passes on top 48's (1.86% on each rail).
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
