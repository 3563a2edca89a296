Top, fourth clock tree
======================

The tree stage of commit 4dbc524 was built on two placements: top 39's (density 0.40, ``omm_eval_place_8.rst``) and top 41's (density 0.50), each on four threads. It answers three findings of top 38 (``omm_eval_route_4.rst``): the slices' clock pins came 213 to 294 ps into the top's tree against 163.2 ps aimed, hold repair put 18,069 buffers into the database, 15,288 of them on scan inputs, and flat timing found misses at the slices' pins.

Slices
------

The top's registers sat at about 424 ps at SS and the slices' own insertion is 260.4 ps, so the pins were aimed at 163 ps, while the clock port's first buffer drives the root at about 100 ps: no point of the tree could feed a slice 250 um away in time. Each slice is now fed from that first buffer through a buffer beside it, the wire and a buffer at its pin, and the top's tree is moved behind a chain of BUFx12f there until the slowest slice is in time. The stage first measures each slice's delay from the first buffer to its pin, grows the chain, and then hangs each slice on the point of the chain that brings its pin to its aim (``flow/omm_eval/clock.tcl``):

.. code-block:: text

   [INFO FLW-0908] clock: registers at 577.4 ps behind 10 delay buffers, slice insertion 260.4 ps, slice pins aimed at 317.0 ps, ...
   [INFO FLW-0907] clock: u_slice_0 from clknet_delay_9 at 116.3 ps, 200.6 ps to its pin
   [INFO FLW-0907] clock: u_slice_5 from clknet_delay_1 at 242.0 ps, 73.2 ps to its pin
   [INFO FLW-0909] clock: u_slice_0/clk at 299.4 ps, aimed at 317.0 ps
   [INFO FLW-0909] clock: u_slice_4/clk at 315.6 ps, aimed at 317.0 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Delay buffers
     - Registers' mean, SS (ps)
     - Slice pins, SS (ps)
     - Aimed at (ps)
   * - top 38 (tree of commit d875658)
     - none
     - 423.6
     - 213 to 294 (``make check-clocks``, routed)
     - 163.2
   * - top 39
     - 9
     - 583.3
     - 302.0 to 322.9
     - 323.0
   * - top 41
     - 10
     - 577.4
     - 299.4 to 315.6
     - 317.0

The pins are now 1 to 18 ps ahead of their aim in the flow's estimate. The chain adds about 150 ps to every register's insertion, which is common to both ends of the top's own paths and is taken back by clock reconvergence pessimism removal; between the top and a slice the uncommon part is what it was. The routed figure is the next sign-off's.

Hold buffers
------------

The scan inputs' hold buffers came from the repair itself. It ran with clock reconvergence pessimism removal off, which had been turned off for the setup repair's speed, so every hold check counted the shared clock path once early and once late, about 35 ps at FF. A scan link has no logic between its flops, so 15,291 links read under the 15 ps margin, against 2,892 with the pessimism removed. On a copy of top 38's tree, with every hold buffer taken out and hold repaired again with the pessimism removed, 3,757 buffers met the margin. Chain order was not the cause: 12,123 of the 15,608 links already join two flops on one leaf. The repair's own line ``Inserted 607 hold buffers`` counts only its last part, since its table restarts its count twice. From commit 4dbc524 the setup repair still runs without the removal and the hold repair with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints before repair
     - Hold buffers
     - Hold after repair, FF (ps)
     - Tree stage's time
   * - top 38
     - 17,597
     - 18,069
     - -22.7
     - 21 min
   * - top 41
     - 3,734
     - 4,762
     - +15.0 (the margin)
     - 51 min

Top 39's repair was stopped after 5,715 buffers with its worst link still at -15.8 ps, since its placement was not taken further.

Setup after the tree
--------------------

Top 41's placement met setup at SS, and after the tree and its repair the worst slack is -93.6 ps. The 19 worst endpoints are the ports' paths: ``fill_req_ready`` into the fill arbiter's request registers (-93.6 to -54.7 ps) and ``result_ready`` into the reorder buffer's result clock gates (-79.8 ps). The input delays count from a register at the mean arrival, and the arbiter's registers are clocked 24 ps before the mean in the flow's estimate, which leaves about 320 ps of arbiter logic after the 455 ps budget. The first path of the grouper is ``member[21]`` to ``group_block[105]`` at -53.9 ps. No port register is more than 45.5 ps from the mean in the flow's estimate (the worst is 27.0 ps, the fill request registers); top 38's routed port registers came up to 77.9 ps from it.

Global routing
--------------

Top 41's tree stage was followed by the flow's global route with ten rounds of congestion repair (the congestion estimate on its database is in ``omm_eval_41_tree_congestion.png``). The overflow fell to 91, against top 38's 763 after the same rounds, in 39 congested cells at x = 125 to 250 um, most of them one track over:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1633568        536434           32.84%             1 /  0 / 10
   M4             1762736        657349           37.29%             1 /  0 / 52
   M6             1131769        400097           35.35%             1 /  0 / 28
   Total         11415028       2743600           24.03%             4 /  0 / 91
   [INFO GRT-0018] Total wirelength: 1831793 um

Since the overflow is not zero and setup after the tree is not within about 30 ps, top 41 was not taken to detailed routing. The ports' paths want their registers at the input delays' reference, and the grouper's want shorter logic (``omm_eval_grouper_1.rst``).

The inputs' registers
---------------------

From commit 11b21e8 each register or clock gate that ends a failing path from an input takes its clock through up to four BUFx4 of its own, one for each 25 ps it is short. Top 43 is top 41's placement with that tree stage, on four threads. It put 114 buffers on the clocks of 42 registers and gates, and the ports' paths left the worst endpoints:

.. code-block:: text

   [INFO FLW-0925] clock: 42 registers and gates behind the inputs' budgets, 114 buffers
   [INFO FLW-0910] slvt swap round 4: 80 failing ends read, 0 cells swapped, worst slack -45.1 ps
   [INFO RSZ-0032] Inserted 4778 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree, SS, pessimism removed
     - Top 41
     - Top 43
   * - Worst endpoint
     - ``u_fill_arb/fill_req_addr[6]``, -93.6 ps
     - ``u_grouper/group_block[105]``, -53.8 ps
   * - Ports' paths among the 20 worst
     - 18
     - none
   * - Hold buffers
     - 4,762
     - 4,778
   * - Hold after repair, FF
     - +15.0 ps
     - +15.0 ps

Every one of top 43's 20 worst endpoints is the grouper's (``group_block`` and ``next``), which is what the RTL changes of ``omm_eval_grouper_1.rst`` are for. Its global route, with ten rounds, ended as top 41's did:

.. code-block:: text

   M2             1633568        537312           32.89%             1 /  0 / 10
   M4             1762736        657541           37.30%             2 /  0 / 64
   M6             1131769        399014           35.26%             1 /  0 / 20
   Total         11415028       2749184           24.08%             5 /  0 / 95
   [INFO GRT-0018] Total wirelength: 1834798 um

Top 43 was not taken to detailed routing either, for the grouper's -53.8 ps and the overflow of 95.
