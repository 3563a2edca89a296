# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![routed top, top 38](runs/omm_eval_38_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the RTL of commit d388705 with the bench of commit fdc68de, and from the runs named in the last column. The slice's figures come from slice route 4, built by `make signoff` in an empty build folder on commit 2cbfc1e. The top's come from top 38, built by `make THREADS=17 signoff` on commit 53b38ca from its synthesis to GDS (the slice's stages were unchanged by content and not run again), with its sign-off and the project's checks in the same run (`runs/omm_eval_route_4.rst`). The slice is signed off: its whole `signoff run` gives SIGNOFF PASS. The top is routed, with 5,772 detailed-route violations left, and not signed off: its whole `signoff run` gave SIGNOFF FAIL in that run, on the static drop alone, whose pending row had been removed on a misreading (see Open); run again on the same database with the row back, it gives SIGNOFF OPEN, open on size, routing, IR drop, DRC, LVS, slack, clocks, electrical and the record row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, resident blocks spread across slices | 4.0 cycles a warp | 4.00 | bench `+test=workload` |
| Warp whose 32 hits share one block, 8 rays | 4 cycles | 4.00 | bench `+test=same_block` |
| Latency, hit accepted to result, resident | 20 cycles | 20 | bench `+test=workload` |
| Bench runs passing (RTL) | all | 12 of 12 | `signoff --only design,bench` |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants` on d388705, `doc/verification.rst` |
| Mutants caught, slice | 26 of 30, 14 of 20 control | 30 of 30, 16 of 20 | slice sign-off 1 (slice modules unchanged since) |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` (in CI) |
| Murphi models | no error | both pass | `make model` |
| Scan shift through every chain | all chains | 4 slice and 41 top chains pass on the placed chains; the 41 top chains, which pass through the slices' chains, pass on both levels' final chains too (top 38, slice route 4) | `make test-scan`, and by hand on `6_final.odb` (`runs/omm_eval_route_4.rst`) |
| Scan ports carry no func path | proof | both levels proven | `make check-scan-paths`, `runs/scan_paths_1.rst` |
| Slice sign-off, both modes, SS / TT / FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice sign-off 3, `runs/omm_slice_signoff_3.rst` |
| Slice setup slack, routed, SS / TT / FF | 0 | +8.8 / +104.3 / +160.4 ps | slice sign-off 3 |
| Slice hold slack, routed, both modes, SS / TT / FF | 0 | +8.1 / +12.2 / +5.7 ps | slice sign-off 3 |
| Slice slew | 320 ps | no pin over, worst 291.6 ps | slice sign-off 3 |
| Slice static IR drop, VDD / VSS | 1.0% | 0.66% / 0.61% (estimate: fakeram power from Liberty only) | slice sign-off 3 |
| Slice DRC, LVS | clean | both pass | slice sign-off 3 |
| Slice port skew | 30 ps | 29.3 ps | slice sign-off 3 |
| Top setup slack at placement, SS, OCV | about -45 ps or better | -24.0 ps (TNS -1.42 ns) | tops 37 and 38, `runs/omm_eval_route_3.rst` |
| Slice setup slack at placement, SS, OCV | about -45 ps or better | +27.5 ps | slice route 3's placement, `make report-slice` |
| Slice cells in synthesis (limit 66,000) | 66,000 | 18,629 | slice sign-off 1 |
| Top cells in synthesis | 54,000 logic cells | 86,929 cells, buffers and ties included | top 18, listed in `signoff/pending` |
| SLVT share of cells | 35% | 11.1% slice, 27.2% top, 17.1% over all levels | `make check-vt` on top 38 |
| Slice utilization at the start | 54% | 54.00% | `make check-utilization` |
| Top outline | 1.6:1 | 514.08 by 321.3 um (1.600) | `make check-outline` on top 38 |
| Plain channels | 12 um | 11.856 to 12.000 um, edges included | `make check-channels` on top 38 |
| Top clock tree: port registers from the mean arrival | 45.5 ps | 156.1 ps slow, 111.4 ps fast (8 and 6 of 739 over); skew 193.7 ps | `make check-clocks` on top 38 |
| Top clock pin slew, TT | 60 ps | 46.1 ps | `make check-clocks` on top 38 |
| Top global route overflow | 0 | 763 after ten rounds (M4 308, M6 296, M2 149) | tops 37 and 38, `runs/omm_eval_route_3.rst` |
| Top detailed route | no violation | 5,772 violations after six rounds (the bound) | top 38, `runs/omm_eval_route_4.rst` |
| Top setup and hold after the tree (flow, placement parasitics) | 0 | -114.1 ps setup, -22.7 ps hold at FF, with 18,069 hold buffers | tops 37 and 38, `runs/omm_eval_route_3.rst` |
| Static IR drop, top | 1.5% | 2.80% VDD (u_slice_1), 2.32% VSS (u_slice_2) | top 38's sign-off, `runs/omm_eval_route_4.rst` |
| Static IR drop, summed over the levels | 2.5% | 3.47% VDD, 2.93% VSS | `make check-ir` on top 38's sign-off |
| Top DRC (kit's deck) and router violations | clean | 565 markers in the 344 of 1,716 windows that the deck sampled; 5,771 router violations | top 38's sign-off |
| Top setup slack, routed, SS / TT | 0 | -345.6 / -69.4 ps (2,634 endpoints miss at SS) | top 38's sign-off |
| Top hold slack, routed, SS / TT / FF | 0 | -95.4 / -89.4 / -87.0 ps | top 38's sign-off |
| Top clock pin slew, routed, TT | 60 ps | 77.1 ps, 10 of 15,608 clock pins over | top 38's sign-off |
| Top slew and capacitance | 320 ps | 3,485 pins over at SS (worst 1.232 ns, `scan_out[25]`); 7 pins over their capacitance | top 38's sign-off |
| Top LVS (traced metal) | clean | 218 shorts, VDD to VSS among them | top 38's sign-off |
| Flat timing of the hierarchy, SS / FF | 0 | setup -345.6 ps at SS (-104.0 inside the slices), hold -64.5 ps at FF (-27.1 inside the slices); 1,797 drivers unannotated | `make check-flat` on top 38's sign-off, `runs/omm_eval_route_4.rst` |

## Status

Closed: the specification and interface, the design review table, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, coverage at 100% and mutants above their bars at both levels, the scan shift and four-state simulations, constraints by mode for both levels with the scan ports' func-mode exception proven, the checks of the targets that sign-off does not measure (each seen to fail on a bad case), and the slice, signed off with SIGNOFF PASS in both modes at the three corners (slice route 3 and sign-off 3, repeated by slice route 4 from an empty build folder). The top is placed at -24.0 ps setup at SS (tops 37 and 38), within the bar of about -45 ps. `make signoff` ran from end to end on commit 53b38ca (top 38, `runs/omm_eval_route_4.rst`): the top from its synthesis through placement, tree, global route, six detailed-route rounds, the final stage and GDS, the slice's sign-off beside it (SIGNOFF PASS, 28 checks), the top's sign-off in both modes at the three corners, and the project's checks and simulations. `.ci/run` was rehearsed on commit 9db3711 in a fresh clone with an empty `HOME` and only `/usr/local/bin`, `/usr/bin` and `/bin` on the path: `ci: 10 passed, 0 failed` in 22 minutes, beside the top's detailed route; the commits after it change the records, the pending rows and `flow/signoff.sh`. RTL freeze was declared at commit 216c5b1; commits ca8ebd4, 57416e3 and d388705 changed the RTL after it, each citing the placed report that called for it (`runs/omm_eval_place_6.rst`).

Open:
- The top is not signed off (top 38, `runs/omm_eval_route_4.rst`). Its sign-off misses on slack (setup -345.6 ps at SS, a flop driving 48 fF to lane 7 at a 637 ps slew, and the grouper's paths; hold -95.4 ps at SS from the `hit_data` inputs into the intake's registers, which the tree clocks up to 132 ps after the arrival that the input delays assume), slew (3,485 pins at SS, worst 1.232 ns at `scan_out[25]`), clocks (port registers up to 77.9 ps from the mean, 182 of 714 over 45.5 ps, and 10 clock pins over 60 ps at TT), routing (5,771 router violations), DRC (565 markers in the windows sampled), LVS (218 shorts) and static drop (2.80% VDD at slice 1, 2.32% VSS at slice 2, and 3.47% and 2.93% summed with the slice's own). No repair runs on the routed wires yet.
- The drop's pending row was removed after top 37's sign-off, run in a work tree outside the project's folder, read 0.98%: that run had no sign-off of the slice beside it and so took no power for the slices (33.2 mW in all, against 328.4 mW with them). Top 38's sign-off in `make signoff` therefore failed on `ir`; with the row back with top 38's figures, its rerun stands SIGNOFF OPEN.
- A repair round on the routed wires (`flow/eco_top.tcl`) is written and not yet a stage of the flow. Its repair part, tried on top 37's routed database with sign-off's parasitics, took the slew misses from 3,480 to 356 with 1,206 buffers and hold to +5 ps with 467 buffers, and stalled at -130 ps of setup in the grouper; its routing part has not run.
- The band's congestion is the grouper's. 93.5% of top 37's router violations lie at x = 50 to 150 um, where a strip of the grouper's pulled write-stage registers and compare cones stands at 0.94 cell density and 3,061 horizontal nets cross x = 100 um, 70% of them inside the grouper. The grouper sits west of the lanes and the crossbar that it joins. Spreading the pulled registers, pairing table and view entries and moving the grouper east are the remedies that the readings support (`runs/omm_eval_route_4.rst`); none has been tried.
- Scan inputs carry 15,288 of the top's 18,069 hold buffers, although the tree stage stitches the chains again in the order of the tree; the cause has not been traced. Top 37's record first read the hold repair's own figure (607) as the count; that is corrected in `runs/omm_eval_route_3.rst`.
- The slices' clocks: flat timing of the hierarchy finds setup -104.0 ps at SS and hold -27.1 ps at FF on paths inside the slices, which meet both alone, since the slices' clock pins are reached 213 to 294 ps into the top's tree at SS by `make check-clocks`' estimate; it leaves 1,797 drivers unannotated, not yet traced.
- The top's synthesized netlist is over the size bar (`signoff/pending`): the grouper holds 47,021 of its 86,929 cells.
- The global placer's outcome without its routability mode depends on the views and the thread count (tops 21 to 25); tops 32 and 36 to 38 converged.
- Top 36's GDS has the top's M6 supply straps over every slice, which sign-off's LVS does not see; the flow keeps M6 off the slices from commit d875658 on, so tops 37 and 38 do not have them.
- The kit-update ECO is not started.

## Running

    make ci            # the CI checks: reference model, bench, coverage and mutants, four-state simulation, slice through placement with its scan shift, early sign-off of both levels
    make model         # the two Murphi models (Debian package rumur), outside CI
    make test-rays4    # the bench at RAYS_PER_READ = 4
    make place         # both levels through placement
    make signoff       # every level to GDS, sign-off of each and the project's checks
    make checks        # the targets that sign-off does not measure
    make test-scan test-xprop   # scan shift and four-state simulations

`.ci/run` installs what these use and runs `make ci`.

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD, the OpenROAD flow scripts (`$FLOW_HOME`) with their ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest.
