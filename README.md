# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![placed top, top 16](runs/omm_eval_place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from the RTL of commit d388705 with the bench of commit fdc68de, and from the runs named in the last column; `runs/README.rst` has every run. Nothing is signed off yet: the slice's whole `signoff run` ends in SIGNOFF OPEN on its VSS drop and record, and the top has not been routed.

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
| Scan shift through every chain | all chains | 4 slice and 41 top chains pass, placed netlists of the frozen RTL; not rerun on d388705 | `make test-scan`, `runs/scan_shift_1.rst` |
| Scan ports carry no func path | proof | both levels proven | `make check-scan-paths`, `runs/scan_paths_1.rst` |
| Slice setup slack, routed, SS / TT / FF | 0 | +10.2 / +107.3 / +162.1 ps | slice sign-off 2, `runs/omm_slice_signoff_2.rst` |
| Slice hold slack, routed, both modes, SS / FF | 0 | +13.2 / +4.4 ps | slice sign-off 2 |
| Slice slew | 320 ps | no pin over | slice sign-off 2 |
| Slice static IR drop, VDD / VSS | 1.0% | 0.67% / 1.24% | slice sign-off 2, in `signoff/pending` |
| Slice DRC, LVS | clean | both pass | slice sign-off 2 |
| Slice port skew | 30 ps | 29.2 ps | slice sign-off 2 |
| Top setup slack at placement, SS, OCV | about -45 ps or better | -106.4 ps (TNS -0.65 ns), RTL 57416e3 | top 16, `runs/omm_eval_place_6.rst` |
| Slice cells in synthesis (limit 66,000) | 66,000 | 18,629 | slice sign-off 1 |
| Top cells in synthesis | 54,000 logic cells | 86,929 cells, buffers and ties included | top 18, listed in `signoff/pending` |
| SLVT share of cells | 35% | 11.0% slice, 23.5% top (placed, top 7); not rerun | `make check-vt`, `runs/checks_1.rst` |
| Slice utilization at the start | 54% | 54.00% | `make check-utilization` |
| Top outline | 1.6:1 | 493.344 by 308.34 um (1.600) | `make check-outline` |
| Plain channels | 12 um | 10.8 um | `make check-channels` |
| Static IR drop, top and summed | 1.5% top, 2.5% summed | not run (top not routed) | `make check-ir` |
| Top setup, hold, DRC, LVS, routed | clean | not run | |

## Status

Closed: the specification and interface, the design review table, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, coverage at 100% and mutants above their bars at both levels, the scan shift and four-state simulations, constraints by mode for both levels with the scan ports' func-mode exception proven, the checks of the targets that sign-off does not measure (each seen to fail on a bad case), and the slice's clock tree, route, repair round, GDS and timing views, whose sign-off passes every check but the VSS drop and the record. RTL freeze was declared at commit 216c5b1; commits ca8ebd4, 57416e3 and d388705 changed the RTL after it, each citing the placed report that called for it (`runs/omm_eval_place_6.rst`): the grouper got a write stage, copies of the earlier beats and of the issuing table and a fourth warp table, and latency rose to the limit of 20 cycles.

Open:
- The top's placed setup is -106.4 ps in top 16 (RTL 57416e3), against the issue's bar of about -45 ps; what is left is at the middle pins (`hit_ready` through the reset tree, the warp framing from `hit_config`, `fill_req_valid`). RTL d388705 takes the port gates off the reset tree and the placement holds the intake by its pins, but the place stage's setup repair stalls in its first pass on that netlist (tops 18 and 19) whenever the threshold-voltage swap, pin swapping or buffer removal is among its moves; sizing, buffering and cloning alone gave -102.4 ps (TNS -32.2 ns), with the port gates' paths met and the grouper near -100 ps (top 19, outside the flow). The cause of the stall was not found.
- The top has a clock tree on top 16 with no timing repair after it (`CLOCK_TREE_REPAIR = 0`): its registers spread from 243 to 635 ps, the port registers latest. Global routing of that tree was started and had not ended at landing (over 2 minutes a round of its 60). The top's detailed route, GDS, `signoff run` in both modes, the summed IR drop and flat timing of the hierarchy are therefore not run, and `make signoff` (`flow/signoff.sh`) has not been run end to end.
- The slice's VSS drop is 1.24% against 1.0% (`signoff/pending`), on a rail above the tag macro that the macro grid's halo leaves without vias; a rebuild with that halo at 1.35 um in y overflowed in global routing above the tag macro (53) and was reverted.
- The top's synthesized netlist is over the size bar (`signoff/pending`): the grouper holds 47,021 of its 86,929 cells.
- Scan shift, the SLVT share and the four-state simulation of netlists were not rerun on RTL d388705; CI runs the RTL's four-state simulation and the slice's scan shift.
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
