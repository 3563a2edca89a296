Top, third clock tree
=====================

The tree was built on top 25's placement (RTL d388705, the taller band of commit 9eabf09, the routed slice's views of slice route 3 taken before its repair round, whose LEF is the same as the final one), with the flow of commit f085ed4 and four threads. The slices are taken off the tree while it is built and hung on it afterwards (``flow/omm_eval/clock.tcl``). The tree is then followed by a repair on one thread: setup by sizing, buffering, cloning and the SLVT swap, then hold at both corners (``CLOCK_TREE_REPAIR = 1``).

The builder again split the clock into a tree for what it takes as macros, the 148 clock gates (and the slices' pins had they been on it), clustered four to a group over up to 232.7 um, and a tree for the 1,927 ungated registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 148 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1927 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 232.7 um.
    [INFO FLW-0908] clock: registers at 555.0 ps, slice insertion 261.4 ps, slice pins aimed at 293.6 ps

The slices' clock buffers were reached at 242.8 to 267.6 ps, against the 293.6 ps aimed at, which puts the slices' registers 25 to 51 ps ahead of the top's mean.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Top 16 (``omm_eval_cts_2.rst``)
     - Top 25
   * - Register latency, rising
     - 243 to 635 ps
     - 269 to 684 ps (skew 414.7 ps), slices included
   * - Latest sinks
     - the intake's port registers
     - the grouper's table registers (``table_leader``), behind their beat gates; on the falling edge the intake's ``beat_data``
   * - fill_clk latency
     - not read
     - 153 to 434 ps
   * - Setup before repair
     - -285.9 ps
     - -486.9 ps, ``in_beat`` into the enable of a beat gate
   * - Hold before repair
     - -95.2 ps
     - -113.1 ps, ``earlier_local`` into ``in_local``

The spread is the tree's, not the placement's. The builder puts each clock gate one subtree ahead of its registers, so the gates' enables lose the gate's whole subtree against their launching registers (the worst setup misses), and the gated registers end up later than the ungated ones next to them (the worst hold misses). The RTL change of commit d388705 took the port registers off their shared gate, and the latest sinks are now the grouper's gated tables. The builder's latency balancing runs by default (``CTS-0033 Balancing latency for clock core_clk``), and its ``-balance_levels`` option is obsolete in this version (``CTS-0132``): on top 26's placement, built in sessions of their own with and without it, the registers spread the same, from 293.7 ps (the grouper's ``table_offset``, behind a beat gate) to 682.4 ps (``first_block``, behind a first-block gate), 388.7 ps of skew. What was not tried: building the gated nets' subtrees first and balancing the gates' clock pins to their subtrees' insertion.

The setup repair after the tree was still in its first pass after 45 minutes, from -486.9 ps over 2,196 endpoints, when the work landed; hold repair, global and detailed routing, the GDS and the top's ``signoff run`` were not reached in this pass.

Global route of the tree without repair
---------------------------------------

To see whether the band's routing clears, the same placement was taken through the tree with ``CLOCK_TREE_REPAIR = 0`` and into the global route stage (top 25b, four threads). The route reserves 28.0% of M2, 25.6% of M3 and 17 to 21% of M4 to M7 under the grid and the 12% reserve. Its congestion report every five extra rounds counted 15,070 congested cells after five rounds and 10,675 after ten. Of the 10,675, 9,784 lay over the slices, 552 in the west and east edges, 291 in the band and 48 in the margins; 9,395 of those over the slices were vertical, with a capacity of 0 in a column of cells about 0.57 um wide, under the top's M7 straps, where the hit and result nets run north from their pins (the densest at x = 300 to 350 um over the south row, positions 4 and 5). Horizontal congestion at a capacity of 0 also appeared beside the west edge's rows (x = 16 um), whose grouper cells reach the band over the slice. The route was still running at landing; the band itself, the cause of the outline change, carried 3% of the markers.
