Slice sign-off 3
================

``signoff run signoff/omm_slice.toml --out build/signoff/omm_slice`` was run on the routed slice of ``omm_slice_route_3.rst`` (commit ff98279 with that record's place and clock changes of the top uncommitted, none of which the slice reads), in func and shift modes at the slow, typical and fast corners, with every check, drc included. Its verdict was SIGNOFF FAIL for one reason only: the VSS drop now passed, and the ``signoff/pending`` row that held its miss had nothing under it::

    FAIL  ir           2 of 3 items passed, 368 s
            fail pending/drop/VSS: nothing fails under the pending row omm_slice:ir:drop/VSS: remove the row

That row and the record's row were removed, and the run was repeated with ``--record`` (``--out build/signoff/omm_slice_rec``), which took 8.5 minutes on seven cores and wrote the slice's figures to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 53 s
    PASS  ir           2 of 2 items passed, 426 s
    PASS  drc          3 of 3 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 512 s
    SIGNOFF PASS omm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slice sign-off 2
     - Slice sign-off 3
   * - Setup slack, SS / TT / FF
     - 0
     - +10.2 / +107.3 / +162.1 ps
     - +8.8 / +104.3 / +160.4 ps (output ``ret_rays[1]``)
   * - Hold slack, SS / TT / FF, both modes
     - 0
     - +13.2 / - / +4.4 ps
     - +8.1 / +12.2 / +5.7 ps
   * - Slew, worst pin at SS
     - 320 ps
     - 323.9 ps before the swap, none over after
     - 291.6 ps
   * - Static IR drop, VDD / VSS
     - 1.0%
     - 0.67% / 1.24%
     - 0.66% / 0.61%
   * - Port skew, func, SS
     - 45.45 ps
     - 29.2 ps
     - 29.3 ps
   * - Power, workload at TT
     -
     - 36.9 mW
     - 36.9 mW
   * - DRC, LVS
     - clean
     - pass
     - pass
   * - Mutants, all / control
     - 85% / 70%
     - 30 of 30 / 16 of 20
     - 30 of 30 / 16 of 20
   * - Coverage, lines / branches
     - 90%
     - 100% / 100%
     - 100% / 100%

The worst VSS node moved from the rail above the tag macro to ``clkbuf_3_4__f_clk_regs`` at (67.932, 13.5 um), between the tag macro and the east data macros. The IR check reads the fakerams' power from their Liberty only, so both drops are estimates. The DRC check runs sign-off's own deck of 258 rules; LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
