# Opacity micromap evaluator

`omm_eval` answers alpha-tested hits from a GPU ray-tracing core's traversal unit with the 2-bit opacity state of the micro-triangle that each hit falls in, eight hits a cycle, from a cache of micromap blocks held in eight bank slices (`omm_slice`, hardened once and placed eight times, 40 SRAM macros in all). It is built on ASAP7 at 1.1 GHz, with an 800 MHz fill port from the L1 on its own clock.

![placed top](runs/omm_eval_place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the port contract in [doc/interface.rst](doc/interface.rst), the floorplan and its derivation in [doc/floorplan.rst](doc/floorplan.rst), the design review in [doc/design_review.rst](doc/design_review.rst), the protocol models in [doc/model_checking.rst](doc/model_checking.rst), the test plan in [doc/verification.rst](doc/verification.rst) and the notes for integration in [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

Figures come from commit 02f9471 and earlier runs named in the last column; `runs/README.rst` has every run. Nothing here is signed off: no level has been routed or run through a whole `signoff run` yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, resident blocks spread across slices | 4.0 cycles a warp | 4.00 | bench `+test=workload` |
| Warp whose 32 hits share one block, 8 rays | 4 cycles | 4.00 | bench `+test=same_block` |
| Latency, hit accepted to result, resident | 20 cycles | 19 | bench `+test=workload` |
| Bench runs passing (RTL) | all | 11 of 11, and the 4-ray build | `signoff --only design,bench`, `make test-rays4` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (commit before 02f9471) | `signoff --only mutants` |
| Coverage, lines and branches | 90% | passed | `signoff --only coverage` |
| Murphi models | no error | both pass, 9 counterexamples each reproduced | `make model` |
| Slice setup slack at placement, SS, OCV | about -45 ps or better | +82.2 ps | slice 4, `runs/README.rst` |
| Top setup slack at placement, SS, OCV | about -45 ps or better | -961.8 ps (TNS -261 ns) | top 7, `runs/omm_eval_place_3.rst` |
| Slice cells (planned 44,000, requirements' estimate 22,000) | 66,000 in synthesis | 18,629 | slice synthesis, `runs/omm_slice_synth.rst` |
| Top cells (planned 36,000, requirements' estimate 18,000) | 54,000 in synthesis | 59,546 logic cells, buffers and ties aside (65,482 in all) | top 7 synthesis, `signoff --only size` |
| SLVT share of cells | 35% | 18.6% slice, 29.1% top | placement runs |
| Slice utilization at the start | 54% | 54.1% | `make check-floorplan` |
| Top outline | 1.6:1 | 493.3 by 308.3 um (1.60) | `doc/floorplan.rst` |
| Plain channels between slices | 12 um | 10.8 um | `doc/floorplan.rst` |
| Static IR drop, slice / top | 1.0% / 1.5% | not run | |
| Setup and hold in both modes, both corners, routed | 0 | not run | |
| DRC, LVS | clean | not run | |

## Status

Closed: the specification and interface, the design review table with the second review's cases, both Murphi models, the reference model, the full RTL at 8 rays per read (40 macros), the testbench with every review finding and model counterexample as a case, mutants and coverage above their bars, constraints by mode for both levels, the flow through placement of both levels with scan flops and clock gates in, and CI.

Open:
- The top misses timing at placement by 962 ps (run top 7). Registering the grouper's issue decision took the request crossbar paths off the list and cut the total negative slack fourfold; the worst path is now the grouper's one-cycle next-block loop. Other misses seen in top 6: the result port path across the south row (-453 ps) and the index lanes' first stage (-306 ps). The band between the slice rows is congested (about 69,600 overflow in the global route of top 6).
- The top's synthesized netlist is over the size bar (59,546 logic cells against 54,000); the grouper is its largest unit. It is listed in `signoff/pending`.
- A first clock tree of the slice stopped in hold repair on the data macros' write-data pins (`runs/omm_slice_cts_1.rst`). Nothing has been routed, extracted or run through a whole `signoff run`; the scan shift simulation, the four-state reset simulation, flat timing and the IR-drop sum are not written.
- The kit-update ECO is not started.
- Four mutants survive; `doc/verification.rst` says why the ports cannot show them.

## Running

    make ci            # the CI checks: reference model, bench and mutants, slice through placement, early sign-off of both levels
    make model         # the two Murphi models (Debian package rumur), outside CI
    make test-rays4    # the bench at RAYS_PER_READ = 4
    make place         # both levels through placement

`.ci/run` installs what these use and runs `make ci`.

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD, the OpenROAD flow scripts (`$FLOW_HOME`) with their ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest.
