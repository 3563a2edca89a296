# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![placed top, top 36](runs/omm_eval_place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the RTL of commit d388705 with the bench of commit fdc68de, and from the runs named in the last column. The slice's figures (slice route 4) and the top's (top 36) come from one run of `make signoff` in an empty build folder, started on commit 2cbfc1e and continued on be548d8 with the route bound of 30bf1f7; the top's last stages and its sign-off ran on the fixes of commits 83ac681, 53b41f3, 77abb11 and 81a26e5 (`runs/omm_eval_route_2.rst`). Top 26's placed figure comes from the flow of commit f085ed4. The slice is signed off: its whole `signoff run` gives SIGNOFF PASS, and its rebuild from synthesis repeats slice route 3 to the last digit. The top is routed, with 15,662 detailed-route violations left, and not signed off: its whole `signoff run` gave SIGNOFF FAIL (routing, DRC, LVS shorts, slack, clocks, slew, IR drop and the missing record row), and run again on the same database by `make signoff` on commit d875658 it gives SIGNOFF OPEN with the same figures, now that every miss has its row in `signoff/pending` (`runs/omm_eval_route_3.rst`). Top 37 (the flow of commit d875658, which answers the causes read from top 36's sign-off) is placed, has its tree, is globally routed with an overflow of 763 (top 36: 1,404) and ended its four detailed-route rounds with 11,258 violations (top 36: 15,662); its final stage and sign-off have not run (`runs/omm_eval_route_3.rst`).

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
| Scan shift through every chain | all chains | 4 slice and 41 top chains pass, placed netlists of RTL d388705 (top 26) | `make test-scan`, `runs/scan_shift_2.rst` |
| Scan ports carry no func path | proof | both levels proven | `make check-scan-paths`, `runs/scan_paths_1.rst` |
| Slice sign-off, both modes, SS / TT / FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice sign-off 3, `runs/omm_slice_signoff_3.rst` |
| Slice setup slack, routed, SS / TT / FF | 0 | +8.8 / +104.3 / +160.4 ps | slice sign-off 3 |
| Slice hold slack, routed, both modes, SS / TT / FF | 0 | +8.1 / +12.2 / +5.7 ps | slice sign-off 3 |
| Slice slew | 320 ps | no pin over, worst 291.6 ps | slice sign-off 3 |
| Slice static IR drop, VDD / VSS | 1.0% | 0.66% / 0.61% (estimate: fakeram power from Liberty only) | slice sign-off 3 |
| Slice DRC, LVS | clean | both pass | slice sign-off 3 |
| Slice port skew | 30 ps | 29.3 ps | slice sign-off 3 |
| Top setup slack at placement, SS, OCV | about -45 ps or better | -42.1 ps (TNS -1.49 ns) | top 26, `runs/omm_eval_place_7.rst` |
| Slice setup slack at placement, SS, OCV | about -45 ps or better | +27.5 ps | slice route 3's placement, `make report-slice` |
| Slice cells in synthesis (limit 66,000) | 66,000 | 18,629 | slice sign-off 1 |
| Top cells in synthesis | 54,000 logic cells | 86,929 cells, buffers and ties included | top 18, listed in `signoff/pending` |
| SLVT share of cells | 35% | 11.1% slice, 27.2% top, 17.0% over all levels (placed, top 36) | `make check-vt`, `runs/checks_4.rst` |
| Slice utilization at the start | 54% | 54.00% | `make check-utilization` |
| Top outline | 1.6:1 | 514.08 by 321.3 um (1.600) | `make check-outline` on top 36, `runs/checks_4.rst` |
| Plain channels | 12 um | 11.856 to 12.000 um, edges included | `make check-channels` on top 36 |
| Top clock tree: port registers from the mean arrival | 45.5 ps | 168.8 ps slow, 119.7 ps fast (9 and 6 of 740 over); skew 227.5 ps | `make check-clocks` on top 36, `runs/checks_4.rst` |
| Top clock pin slew, TT | 60 ps | 147.1 ps | `make check-clocks` on top 36 |
| Top global route overflow | 0 | 1,404 after ten rounds (M6 647, M4 499, M2 235) | top 36, `runs/omm_eval_route_2.rst` |
| Top detailed route | no violation | 15,662 violations after four rounds (the bound) | top 36, `runs/omm_eval_route_2.rst` |
| Top setup and hold after the tree (flow, placement parasitics) | 0 | -155.8 ps setup, -39.0 ps hold at FF | top 36, `runs/omm_eval_route_2.rst` |
| Static IR drop, top | 1.5% | 18.82% VDD (at the buffer of slice 4's clock pin), 2.55% VSS | top 36's sign-off, `runs/omm_eval_route_2.rst` |
| Static IR drop, summed over the levels | 2.5% | 3.69% VDD, 3.16% VSS | `make check-ir` on top 36's sign-off |
| Top DRC (kit's deck) and router violations | clean | 2,137 markers; 15,595 router violations | top 36's sign-off |
| Top setup slack, routed, SS / TT | 0 | -342.0 / -66.9 ps (2,179 endpoints miss at SS) | top 36's sign-off |
| Top hold slack, routed, SS / TT / FF | 0 | -62.7 / -67.9 / -95.9 ps | top 36's sign-off |
| Top clock pin slew, routed, TT | 60 ps | 282.8 ps, 5,779 of 15,608 clock pins over | top 36's sign-off |
| Top slew and capacitance | 320 ps | 5,050 pins over at SS (worst 48.65 ns, clock gates' `SE`); 8 pins over their capacitance | top 36's sign-off |
| Top LVS (traced metal) | clean | 531 shorts, VDD to VSS among them | top 36's sign-off |
| Flat timing of the hierarchy, SS / FF | 0 | setup -342.0 ps at SS (-210.1 inside the slices), hold -101.9 ps at FF inside the slices; 1,732 drivers unannotated | `make check-flat`, `runs/omm_eval_route_2.rst` |

## Status

Closed: the specification and interface, the design review table, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, coverage at 100% and mutants above their bars at both levels, the scan shift and four-state simulations (rerun on the netlists of RTL d388705, `runs/scan_shift_2.rst`), constraints by mode for both levels with the scan ports' func-mode exception proven, the checks of the targets that sign-off does not measure (each seen to fail on a bad case), and the slice, signed off with SIGNOFF PASS in both modes at the three corners (slice route 3 and sign-off 3: the macro grid's halo was shortened above the macros, which took the VSS drop from 1.24% to 0.61%). The top's placed setup slack is -42.1 ps at SS (top 26), within the bar of about -45 ps: the place stage's repair now runs on one thread, which ended the stall of tops 18 and 19, and an SLVT swap of the worst paths, a short script of the project's own, stands in for the flow's threshold-voltage swap (`runs/omm_eval_place_7.rst`). The slice was rebuilt from synthesis by `make signoff` in an empty build folder and signed off again with the same figures (slice route 4). `.ci/run` was rehearsed on commit 9b0c534 in a fresh clone with an empty `HOME` and only `/usr/local/bin`, `/usr/bin` and `/bin` on the path: `ci: 10 passed, 0 failed` in 19 minutes, beside the top's tree stage; the commits after it change only the records. RTL freeze was declared at commit 216c5b1; commits ca8ebd4, 57416e3 and d388705 changed the RTL after it, each citing the placed report that called for it (`runs/omm_eval_place_6.rst`): the grouper got a write stage, copies of the earlier beats and of the issuing table and a fourth warp table, and latency rose to the limit of 20 cycles.

Open:
- The top is routed but not clean, and not signed off. Top 36, built by `make signoff` from an empty build folder (`runs/omm_eval_route_2.rst`), reached global routing with an overflow of 1,404 at the grouper (x = 50 to 150 um in the band, M6 647, M4 499, M2 235) and went on with it to detailed routing, which stops after its round 3 (commit 30bf1f7) so that it ends within a session: its four rounds took 1 h 45 min on fourteen threads and left 15,662 violations (101,529 after the first). The routed database and its GDS exist (`runs/omm_eval_layout.png`, and `runs/omm_eval_routed_congestion.png` with the violations marked). Its `signoff run` in both modes (`runs/omm_eval_route_2.rst`) fails on slack (setup -342.0 ps at SS, hold -95.9 ps at FF, the worst into slice 0's request inputs), slew (5,050 pins, the worst 48.65 ns on the `SE` pins of the grouper's clock gates), LVS (531 shorts from the router's violations, VDD to VSS among them) and static drop (18.82% on VDD, at the buffer that drives slice 4's clock pin, in the band's lowest row); its structure and crossings failures are mended by listing the reserved result bits and the scan pins (commits 77abb11 and 81a26e5, passed in a partial rerun). Its verdict is SIGNOFF FAIL, with 2,137 DRC markers and 15,595 router violations (`routing`, `drc`); the summed static drop (`make check-ir`) is 3.69% on VDD and 3.16% on VSS against 2.5%. The scan shift (4 slice and 41 top chains) and four-state simulations passed again. `make signoff` was stopped at the top's first sign-off, which could not read the netlist (nets named like instances, now renamed by the final stage), and its remaining steps were run by hand with the same commands. Flat timing of the hierarchy (`make check-flat`) ran and fails: once the top's SPEF names were read correctly (its first run left 82,925 drivers unannotated), it reads the top's own paths as sign-off does (-342.0 ps setup at SS), finds setup -210.1 ps at SS and hold -101.9 ps at FF on paths inside the slices, which met both alone, since the tree clocks the slices' registers up to 270 ps after the top's, and still leaves 1,732 drivers unannotated, not yet traced.
- The band's congestion is the grouper's: its compares join every hit of a warp to every other, and the band, 77.22 um tall, carries those nets horizontally. Packing it into the band's west 225 um (the regions of the band's full height that the top keeps) gives an overflow of 1,404; spreading it over the band (top 35, regions sized to their cells) doubled the route's demand and gave 860,879 (`runs/omm_eval_route_2.rst`). Neither placement clears it; the grouper's netlist (47,021 of the top's 86,929 cells) or a taller band is where the remedy lies, and neither has been tried.
- The top's clock tree: the clock gates are split to 24 registers, made ICGx4 and built as plain sinks, which took the enable paths' skew from 356 to 32 ps; setup after the tree's repair is still -155.8 ps (the intake's configuration registers and the grouper's `next`), hold -39.0 ps at the fast corner after 18,013 hold buffers, nine port registers stand up to 168.8 ps from the mean arrival, and the top's clock pin slew at the typical corner is 147.1 ps against 60 (`make check-clocks`, `runs/checks_4.rst`). The slices' registers come 50 to 130 ps after the top's by the tree's estimate, and 46 to 270 ps by the partly annotated flat timing, since the tree has no point early enough to feed their pins from; the routed top's clock pin slew is 282.8 ps at TT, since each split gate drives its 24 registers unbuffered.
- The global placer's outcome without its routability mode depends on the views and the thread count (tops 21 to 25); tops 32 and 36 converged.
- The top's synthesized netlist is over the size bar (`signoff/pending`): the grouper holds 47,021 of its 86,929 cells.
- Top 37 has its detailed route (four rounds, 11,258 violations left) but no final stage, GDS or sign-off: the flow's answers to top 36's sign-off (commit d875658: the grid's M6 kept off the slices and vias on the band's edge rails, M8 straps at 10.8 um, `test_mode` free in the flow and the `scan_en` and `test_mode` trees built again by the placed loads, `scan_in` keeping its port buffer, clock gate copies within 30 um) are judged so far only at placement, tree and global route (`runs/omm_eval_route_3.rst`): placed setup -24.0 ps, -114.1 ps setup and -22.7 ps hold at the fast corner after the tree's repair with 607 hold buffers (top 36: -155.8 ps, -39.0 ps, 18,013), overflow 763, and a detailed route whose four rounds left 93,224, 39,648, 38,338 and 11,258 violations (top 36: 101,529, 44,372, 44,278, 15,662); its final stage and sign-off have not run. Whether they clear the slew, clock slew, port buffer and IR misses is for its sign-off to show; its hold repair stopped with 17,597 endpoints found under the margin and 607 buffers in (`RSZ-0064`).
- `make signoff` has not run from end to end on the top. On commit d875658 its top build failed at the place stage's first step, because a second `make` of the default goal, started in the same checkout by a command meant only to read variables, ran the same step at the same time; the run went on with the slice's sign-off (SIGNOFF PASS), the top's sign-off on top 36's database (SIGNOFF OPEN) and the checks (`runs/omm_eval_route_3.rst`).
- Top 36's GDS has the top's M6 supply straps over every slice, on the slices' own M6 wiring: the grid was built before the routing obstruction that kept M6 off the slices. Sign-off traces the top's metal only to the slices' pins, so its LVS does not count these shorts; the routed top of record is therefore worse than its sign-off reads. The flow makes the obstruction before the grid from commit d875658 on.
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
