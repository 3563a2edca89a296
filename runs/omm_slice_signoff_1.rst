Slice, first sign-off run
=========================

``signoff run signoff/omm_slice.toml --out build/signoff/omm_slice`` was run on the routed slice of ``omm_slice_route_1.rst`` (working tree on commit 5b7888e), in func and shift modes at the slow, typical and fast corners, with every check, drc included. It took about six minutes. The verdict was SIGNOFF FAIL: 25 checks passed, and slack, electrical and record failed.

A first run, on the database before the nets of the macros' clock branch were renamed, stopped with errors in rtl, structure, crossings, equiv, power and ir, since yosys refused a cell named as a net (``macro_clock_15556``), and parasitics failed on the nine nets of that branch. After the rename (``flow/eco_clock_net_names.tcl``) those checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, SS)
     - -43.1 ps, at ``ret_rays[33]``; 2 output and 2 register endpoints miss
   * - Hold slack (shift)
     - -22.0 ps at SS, -19.5 ps at TT, -24.0 ps at FF, from ``req_rays`` to ``in_rays``; 109 to 236 endpoints
   * - Clock latency, skew, port skew
     - 264 ps, 70 ps, 27.8 ps (limit 30 ps)
   * - Clock slew at the registers (TT)
     - 38.4 ps (limit 60 ps)
   * - Pins over the 0.32 ns slew limit
     - 198 at SS, 117 at TT, 143 at FF
   * - Router violations, DRC deck
     - 0; drc passed, with 21,730 markers of the rules that stock blocks also break
   * - Power, IR drop
     - 36.9 mW; 0.86% (limit 1.0%)
   * - Cell area, utilization
     - 3,121 um2; 76.5% of the core with macros and taps

Misses, each a row in ``signoff/pending``:

- slack, output and register setup at SS: the global route's repair left +13.8 ps, and detailed routing took 57 ps of it on weak drivers of long wires. No repair runs after detailed routing; an ECO round of sizing on the routed database is the next step.
- slack, shift-mode hold from the request ports: the flow's constraints take the func mode's least input delay of 40 ps, and the shift mode's is 0, so these paths were repaired 40 ps short. The fix is a flow-mode least input delay of 0, which needs the slice to be routed again.
- electrical slew: 198 pins over the limit; their drivers were not read.
- record: ``runs/signoff.csv`` has no row for the slice. The run was not repeated with ``--record``, since the figures above are not yet the ones to keep.

The pending rows were written after this run. A second run with ``--only slack,electrical`` showed both checks as OPEN, so the rows match; a full run with them was not made.
