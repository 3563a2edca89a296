RTL freeze
==========

The RTL is frozen at commit 216c5b1. From that commit on, a change to ``rtl/`` or ``models/`` needs a reason from a report, a review or a failing test, named in its commit message.

At freeze, on that commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Bench, twelve runs
     - all pass; 4.00 cycles a warp, latency 19 edges
     - ``signoff run --only design,bench`` at both levels
   * - Coverage
     - 100% of lines and branches at both levels, no exclusions
     - ``signoff run --only coverage``, in CI from here on
   * - Mutants
     - top 28 of 30 and 19 of 20 control; slice 30 of 30 and 16 of 20 control
     - ``signoff run --only mutants``; survivors answered in ``doc/verification.rst``
   * - Four-state simulation
     - no control output unknown after reset, RTL and synthesized netlists
     - ``make test-xprop``, ``make test-xprop-synth``
   * - Scan shift
     - 4 slice chains and 41 top chains pass
     - ``make test-scan``, ``scan_shift_1.rst``

The last three RTL changes before freeze came from layout: the grouper's grouping by block on the write side (top 7's one-cycle next-block loop, ``omm_eval_place_3.rst``), its registered select of the table being written (top 10's fan-out of ``lane_table``, ``omm_eval_place_4.rst``) and the intake's registered clock gate enable (the top's first clock tree, ``omm_eval_cts_1.rst``). The top still misses setup at placement by 290 ps after sizing (top 12, ``omm_eval_place_5.rst``), all of it in the grouper, so a further change there is expected and will cite that report. The outline that freeze fixes is derived in the specification (section Outline) and the floorplan document.
