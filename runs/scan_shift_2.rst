Scan shift and four-state simulations on RTL d388705
====================================================

``make test-scan-slice``, ``make test-scan-top`` and ``make test-xprop-synth`` were run again (method as in ``scan_shift_1.rst``) on the netlists of RTL d388705: the slice of ``omm_slice_route_3.rst`` at placement, and top 26's placed database (``omm_eval_place_7.rst``) with that slice's placed netlist standing in for its eight copies, so that chains 9 to 40 run through the slices. The top's chain report is the one its scan stitching wrote at global placement, which top 26 inherits from top 21.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Result
   * - slice
     - 4
     - as stitched
     - ``scan: omm_slice: 4 chains, PASS``
   * - top, core clock
     - 0 to 7
     - 1,811 to 1,815
     - traced and shifted
   * - top, fill clock
     - 8
     - 1,109
     - traced and shifted
   * - top, through the slices
     - 9 to 40
     - the slice's chains
     - ``scan: omm_eval: 41 chains, PASS``

Every chain's trace matched its report with no inverter besides its flops. The top took about 15 minutes in Icarus. The four-state simulation of the synthesized netlists (top 21's synthesis and the slice's) ended with::

    XPROP 1245 core cycles and 905 fill cycles checked, 16 fill requests, 12 result beats
    XPROP PASS
