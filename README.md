# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![placed top](runs/omm_eval_place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the frozen RTL (commit 216c5b1) and the runs named in the last column; `runs/README.rst` has every run. Nothing is signed off yet: the slice's whole `signoff run` ends in SIGNOFF FAIL on three checks, and the top has not been routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, resident blocks spread across slices | 4.0 cycles a warp | 4.00 | bench `+test=workload` |
| Warp whose 32 hits share one block, 8 rays | 4 cycles | 4.00 | bench `+test=same_block` |
| Latency, hit accepted to result, resident | 20 cycles | 19 | bench `+test=workload` |
| Bench runs passing (RTL) | all | 12 of 12, and the 4-ray build | `signoff --only design,bench`, `make test-rays4` |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants`, `runs/rtl_freeze.rst` |
| Mutants caught, slice | 26 of 30, 14 of 20 control | 30 of 30, 16 of 20 | slice sign-off, `runs/omm_slice_signoff_1.rst` |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` (in CI) |
| Murphi models | no error | both pass | `make model` |
| Scan shift through every chain | all chains | 4 slice and 41 top chains pass (placed netlists) | `make test-scan`, `runs/scan_shift_1.rst` |
| Control outputs known after reset (four-state) | none unknown | none, RTL and synthesized netlists | `make test-xprop` |
| Slice setup slack, routed, SS, OCV | 0 | -43.1 ps (4 endpoints) | slice route 1, `runs/omm_slice_route_1.rst` |
| Slice hold slack, routed, both modes | 0 | func met; shift -24.0 ps | slice sign-off 1 |
| Slice slew | 320 ps | 198 pins over, worst 374 ps | slice sign-off 1 |
| Slice static IR drop | 1.0% | 0.86% | slice sign-off 1 |
| Slice DRC, LVS | clean | both pass | slice sign-off 1 |
| Top setup slack at placement, SS, OCV | about -45 ps or better | -667.6 ps placed, -290.4 ps after a setup repair | top 12, `runs/omm_eval_place_5.rst` |
| Slice cells in synthesis (limit 66,000) | 66,000 | 18,629 | slice sign-off 1 |
| Top cells in synthesis | 54,000 logic cells | 68,639 cells, buffers and ties included | top 12, listed in `signoff/pending` |
| SLVT share of cells | 35% | 11.0% slice, 23.5% top (placed, top 7) | `make check-vt`, `runs/checks_1.rst` |
| Slice utilization at the start | 54% | 54.00% | `make check-utilization` |
| Top outline | 1.6:1 | 493.344 by 308.34 um (1.600) | `make check-outline` |
| Plain channels | 12 um | 10.8 um | `make check-channels` |
| Static IR drop, top and summed | 1.5% top, 2.5% summed | not run (top not routed) | `make check-ir` |
| Top setup, hold, DRC, LVS, routed | clean | not run | |

## Status

Closed: the specification and interface, the design review table, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, coverage at 100% and mutants above their bars at both levels, the scan shift and four-state simulations, constraints by mode for both levels, the checks of the targets that sign-off does not measure (each seen to fail on a bad case), the slice's clock tree, route and GDS with its timing views, and CI. RTL freeze is declared at commit 216c5b1 (`runs/rtl_freeze.rst`); the outline it fixes is derived in the specification.

Open:
- The top misses setup at placement by 290 ps after sizing (top 12), all of it in the grouper: the write-side leader compares from the lane registers and the load of a table's first groups. A further grouper change is expected and will cite that report.
- The top has been taken through a first clock tree (on the placement before the last two RTL changes, `runs/omm_eval_cts_1.rst`), with 12,507 hold buffers and -66.3 ps of hold left on a scan input, and not routed. Its GDS, its `signoff run`, the summed IR drop and flat timing of the hierarchy are therefore not run. `make signoff` (`flow/signoff.sh`) is written but has not been run end to end.
- The routed slice fails sign-off on slack (-43.1 ps setup at SS, -24 ps shift hold), slew (198 pins) and record; each is in `signoff/pending`. Its database was mended by `flow/eco_clock_net_names.tcl` after routing, and the flow with the fixed clock script has not been rerun.
- The slices' scan ports carry the 455 ps port budget in func mode at the top, and the chains of the slices run up to 420 um from the east pins (-236 ps after sizing in top 12). No constraint decision has been taken.
- The top's synthesized netlist is over the size bar (`signoff/pending`); the write-side grouping added about 4,000 cells to the grouper.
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
