# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![routed top, top 38](runs/omm_eval_38_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs named in the last column. The RTL is that of commit 649f2e5, in which the grouper was narrowed after RTL freeze for the top's timing and congestion (`doc/design_review.rst`, rows 18 to 21); the bench, coverage, mutants, Murphi models and formal checks were run again on it. The slice's figures come from slice route 4, built by `make signoff` in an empty build folder on commit 2cbfc1e; it is signed off (SIGNOFF PASS). The top's routed and sign-off figures still come from top 38, built by `make THREADS=17 signoff` on commit 53b38ca with the RTL before the narrowing (`runs/omm_eval_route_4.rst`), whose sign-off stands SIGNOFF OPEN. Its placement, tree and global route figures come from top 46, the flow of commit 4bc9071 on the narrowed RTL, built with `make grt-top THREADS=8` in the main build folder (`runs/omm_eval_grouper_2.rst`). The tables and this README are as of the last commit that changes them.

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
| Top setup slack at placement, SS, OCV | about -45 ps or better | 0.0 ps after the place stage's repair | top 46, `runs/omm_eval_grouper_2.rst` |
| Slice setup slack at placement, SS, OCV | about -45 ps or better | +27.5 ps | slice route 3's placement, `make report-slice` |
| Slice cells in synthesis (limit 66,000) | 66,000 | 18,629 | slice sign-off 1 |
| Top cells in synthesis | 1.5 times the planned 68,000 | 71,963 cells on the narrowed RTL (83,097 on d388705, where `signoff --only logic` passed) | synthesis of top 44 |
| SLVT share of cells | 35% | 11.1% slice, 27.2% top, 17.1% over all levels | `make check-vt` on top 38 |
| Slice utilization at the start | 54% | 54.00% | `make check-utilization` |
| Top outline | 1.6:1 | 514.08 by 321.3 um (1.600) | `make check-outline` on top 38 |
| Plain channels | 12 um | 11.856 to 12.000 um, edges included | `make check-channels` on top 38 |
| Top clock tree: port registers from the mean arrival | 45.5 ps | 27.0 ps in the flow's estimate after the tree (top 41); 156.1 ps slow on top 38's routed database | top 41's tree database; `make check-clocks` on top 38 |
| Top clock pin slew, TT | 60 ps | 46.1 ps | `make check-clocks` on top 38 |
| Top global route overflow | 0 | 92 after the tree and ten rounds (M4 48, M6 20, M2 14), in about 45 tiles at the foot of the grouper region; 18 for the placed cells; 763 for top 38 | top 47 (top 46's tree, M2 and M3 reserve of commit 6e96106), `runs/omm_eval_grouper_2.rst` |
| Top detailed route | no violation | 25,132 violations after six rounds, 97% on the grouper's nets in a strip at the foot of its region (top 47, `runs/omm_eval_grouper_2.rst`); 5,772 for top 38 on the RTL before the narrowing | top 47; top 38, `runs/omm_eval_route_4.rst` |
| Top setup and hold after the tree (flow, placement parasitics) | 0 | +6.6 ps setup at SS, hold met at the 15 ps margin with 3,610 hold buffers (top 43: -53.8 ps in the grouper, 4,778; top 38: 18,069) | top 46, `runs/omm_eval_grouper_2.rst` |
| Static IR drop, top | 1.5% | 2.80% VDD (u_slice_1), 2.32% VSS (u_slice_2) on top 38; 1.19% / 1.24% with the grid of commit 117409d rebuilt on top 38's database (estimate, not a sign-off run) | top 38's sign-off; `doc/floorplan.rst`, Top power grid |
| Static IR drop, summed over the levels | 2.5% | 3.47% VDD, 2.93% VSS | `make check-ir` on top 38's sign-off |
| Top DRC (kit's deck) and router violations | clean | 565 markers in the 344 of 1,716 windows that the deck sampled; 5,771 router violations | top 38's sign-off |
| Top setup slack, routed, SS / TT | 0 | -345.6 / -69.4 ps (2,634 endpoints miss at SS) | top 38's sign-off |
| Top hold slack, routed, SS / TT / FF | 0 | -95.4 / -89.4 / -87.0 ps | top 38's sign-off |
| Top clock pin slew, routed, TT | 60 ps | 77.1 ps, 10 of 15,608 clock pins over | top 38's sign-off |
| Top slew and capacitance | 320 ps | 3,485 pins over at SS (worst 1.232 ns, `scan_out[25]`); 7 pins over their capacitance | top 38's sign-off |
| Top LVS (traced metal) | clean | 218 shorts, VDD to VSS among them | top 38's sign-off |
| Flat timing of the hierarchy, SS / FF | 0, every driver annotated | setup -345.6 ps at SS, hold -64.5 ps at FF; no path within a slice misses, the misses at the slices' pins are top-to-slice paths (-104.0 ps setup into, -180.8 ps out of the slices, -27.1 ps hold into them); 0 drivers unannotated, 1,797 without a load | `make check-flat` of commit 7b01769 on top 38's sign-off files |
| Top repair on routed wires (`eco-top`) | 0 | setup -345.6 to -144.1 ps at SS, hold -94.1 to +5.0 ps, slew misses 3,423 to 307 on the flow's extraction; its route reran the whole band (64,271 and 15,368 violations after its first two rounds) and restarted on a second pin without access; no routed database yet | on top 38's routed database, `runs/omm_eval_eco_1.rst` |
| Kit update: derived kit differs from the kit in exactly the banned cells and the capacitance factors | check passes, fails on bad derivations | passes; fails on a missed flop and on a wrong M5 factor | `make check-kit-update check-kit-update-case` |
| Slice ECO on the derived kit | SIGNOFF PASS, no banned instance | 2,621 banned instances swapped, none left (`make check-banned`); routed clean after 36 detailed-route rounds (4 h 22 min), with DRC, LVS, hold and the frozen items passing; setup -599.9 ps at SS and 194 slew misses after the route, against +13.5 ps read by the repair before it, so SIGNOFF FAIL | slice ECO 3, `runs/omm_slice_eco_3.rst` |

## Status

Closed: the specification and interface, the design review table, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, coverage at 100% and mutants above their bars at both levels with a formal check for each survivor, the scan shift (on the final databases) and four-state simulations, constraints by mode for both levels with the scan ports' func-mode exception proven, the checks of the targets that sign-off does not measure (each seen to fail on a bad case), and the slice, signed off with SIGNOFF PASS in both modes at the three corners (slice route 3 and sign-off 3, repeated by slice route 4 from an empty build folder). The top's synthesized size passes sign-off's size check at the planned 68,000 cells. `make signoff` ran from end to end on commit 53b38ca (top 38, `runs/omm_eval_route_4.rst`). The top's placement now meets setup at SS and its placed cells route globally with an overflow of 26 (top 41). The kit-update derivation and its check pass. `.ci/run` was rehearsed on commit 5599e2a in a fresh clone with an empty `HOME` and only `/usr/local/bin`, `/usr/bin` and `/bin` on the path: `ci: 10 passed, 0 failed` in 22 minutes, at low priority beside two detailed routes. RTL freeze was declared at commit 216c5b1; commits ca8ebd4, 57416e3 and d388705 changed the RTL after it, each citing the placed report that called for it (`runs/omm_eval_place_6.rst`), and commit 649f2e5 narrowed the grouper on the tree stage's paths and the congestion reading (`runs/omm_eval_grouper_1.rst`).

Open:
- The top is not signed off. Its last sign-off is top 38's (`runs/omm_eval_route_4.rst`), SIGNOFF OPEN on slack (setup -345.6 ps, hold -95.4 ps at SS), slew (3,485 pins at SS), clocks (port registers up to 77.9 ps from the mean, 10 clock pins over 60 ps at TT), routing (5,771 router violations), DRC (565 markers in the windows sampled), LVS (218 shorts), static drop (2.80% VDD, 2.32% VSS) and the record row. Each has its row in `signoff/pending`.
- Congestion: the regions of the place stage kept 34% of the band's rows for 4% of its cells; sized for their cells at a density of 0.50, the placed cells overflowed 26 times (top 41, `runs/omm_eval_place_8.rst`). The narrowed grouper's own nets across its middle then overflowed the band's horizontal tracks wherever it stood among the other units (top 44: 12,330 after the tree; top 45: 11,149 placed). With a region at the band's west end its placed cells overflow 18 times (top 46), 700 after the tree, and 92 with 15% of M2 and M3 kept for pin access rather than 25% (top 47, `runs/omm_eval_grouper_2.rst`). The 92 are not zero; top 47's detailed route was started all the same, for lack of time for another placement in this session, and its rounds 0 to 3 left 103,390, 58,429, 60,042 and 32,645 violations, about three times top 37's by round 3 (93,224, 39,648, 38,338, 11,258). It ended its six rounds at 25,132 violations, 97% of them on the grouper's nets and two thirds in a 10 um strip at x = 50 to 100 um just above the port registers at the band's foot, where the grouper's cells stand at 0.73 to 0.81 of the area against about 0.5 elsewhere in its region. What packs the grouper there was not read; eco-top, the final stage and sign-off were not run on this route.
- Setup at SS: the grouper was narrowed in the RTL (commit 649f2e5, seven changes, `runs/omm_eval_grouper_1.rst`), read against the specification (design review rows 18 to 21), and checked by the bench, mutants, Murphi models, formal checks and an equivalence bench against the grouper before it. The top shrank from 83,097 to 71,963 cells, and setup after the tree went from -53.8 ps (top 43) to +6.6 ps (top 46) on placement parasitics. The routed figure is not yet read.
- The repair round on routed wires is a stage of the flow (`eco-top`, commit 5aa777e). On top 38's routed database its repair part met hold and took the slew misses from 3,423 to 307 (`runs/omm_eval_eco_1.rst`); its route reran the whole band as a detailed route of its own does (64,271 and 15,368 violations after its first two rounds) and started over when a second pin lost its access (DRT-1231) in the third, so no database routed by it exists yet, and each repair on routed wires costs a detailed route of the top.
- Static drop: the grid of commit 117409d (M7 pairs on the slices' middle lines, M8 at 5.4 um) read 1.19% / 1.24% against 1.5%, and 1.86% summed, when rebuilt on top 38's database. No top routed with it has been signed off, and its M8 at 59% coverage has not been through the DRC deck.
- Hold buffers: 18,069 in top 38, 15,288 on scan inputs, came from hold repair run without clock reconvergence pessimism removal (35 ps at FF on every link). Repaired with it, top 41's tree took 4,762 (`runs/omm_eval_cts_4.rst`). The lockup latches that would remove the last misses between clock gates are not written. In shift mode OpenSTA disables each clock gate's clock arc under `test_mode`, so most scan links' hold checks are not timed there; they are checked in the flow's own mode and by the scan simulation.
- Slice clocks: each slice is now fed from the clock port's first buffer, and the top's tree runs behind a chain of ten buffers; on top 41's tree the slice pins are 1 to 18 ps ahead of their aim in the flow's estimate. Flat timing, with every driver annotated, shows that top 38's misses at the slices are paths between the top's logic and a slice, up to 266.6 ps short for slices 0 and 4, which moving their clocks alone can't close; the routed figure for the new tree is not yet read.
- Kit update: the slice's ECO swapped every banned cell and met timing on the derived kit before its route. Its incremental global route clears only the touched nets (ECO 2), but the detailed router reworks the whole slice: ECO 3 ran it to the end, clean after 36 rounds and 4 h 22 min, and its sign-off then read setup -599.9 ps at SS and 194 slew misses, not traced, with no repair after the route (SIGNOFF FAIL on electrical, slack open; `runs/omm_slice_eco_3.rst`). The top's ECO has its stages (`make eco-kit-top`, reading the slice ECO's views and GDS) and its configuration (`signoff/omm_eval_eco.toml`), not yet run, since the top has no closed routed database. `make views` writes and checks the hand-off views; it has been run on the signed-off slice only (`make views-omm_slice`, 13 views, 423 pins matching between LEF and each Liberty). The release is not started. The banned list takes the smallest drive of each family by its name (`INVxp33`, `BUFx2`, `CKINVDCx5p33`, the `HB` hold buffers), so `INVx1` stays allowed and the `BUFx*f` cells are counted as a family of their own; that reading is listed here for review.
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
