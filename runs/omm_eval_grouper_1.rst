Top, the grouper's paths after the tree
=======================================

Top 41's tree-stage database (``4_cts.odb``, after setup repair, the SLVT swap, hold repair and detailed placement) was timed at SS with the flow's placement parasitics and clock reconvergence pessimism removed, to find what keeps the top's setup after the tree from the 30 ps that detailed routing waits for. The -96.5 ps of the tree stage's log is the swap's last reading, taken with the removal off; the saved database reads -93.6 ps. Its 18 worst endpoints are the ports' paths (``omm_eval_cts_4.rst``). The grouper's worst endpoint ranks 19th at -54.8 ps, and 147 of the 185 failing endpoints of ``core_clk`` are in the grouper.

Structures
----------

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Failing
     - Worst (ps)
     - Structure
   * - ``group_block[*]``
     - 40
     - -54.8
     - the issue loop to ``done`` and ``load`` (13 cells, 501 ps from the view's slice register), then ``load``'s own fan-out (243 ps) to the enable select
   * - view gate enables (``g_view[*].u_gate`` copies)
     - 40 of 121
     - -12.3
     - ``load`` through four cells and 100 ps of wire on one net to 20 gate copies; ``load`` reaches 793 sinks past 97 repeaters
   * - ``next[*]``
     - 29
     - -48.8
     - the oldest-leader priority of a slice, then the 32-to-1 select by each entry's leader; ``load`` is not on it
   * - ``remaining[*]``, ``next_block[*]``, ``view_pending[*]``
     - 38
     - -16.6
     - ``load`` as a select, or the last beat's bypass from the write compares
   * - ``table_leader[*]``, ``view_leader[*]``
     - 0
     - +17.3
     - the write compares, behind 240 ps of the write-stage registers' fan-out

The table select's fan-out (``head[0]`` to 5,615 sinks past 633 repeaters) fails no path after top 41's tree, though it failed top 38's routed sign-off by 335.3 ps on ``issue_warp[2]``.

Changes proposed
----------------

Seven changes to ``rtl/omm_grouper.sv`` were written in a scratch folder, each with the argument that it keeps the grouper's function and cycle behaviour. None has been applied to the project's RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Why the function is kept
     - Effect, grouper alone, unplaced
   * - 1: ``group_block`` and ``group`` no longer wait for ``load``
     - ``group_block`` is read only while its group holds hits, and every group is empty after a load
     - ``group_block`` +204 ps
   * - 2: ``done`` and ``load`` from the pending and ready masks
     - every pending hit ready, and no older pending hit of its slice on its ray slot, is the same as every pending hit sent
     - ``load`` 50 to 90 ps earlier
   * - 3: one view gate for each of the 32 entries, enabled while the entry is free and a table could load
     - a free entry is in no issue mask, and every entry is free at a load
     - the gate enables leave ``load``; 24 more gates
   * - 4: each hit compared with the earlier leaders only
     - a block's oldest entry is its leader and the only earlier leader that a hit can meet
     - ``table_leader`` +38 ps, 120 fewer flops
   * - 5: the first-group flag from the leader compares, in place of the first-block registers' select and compare
     - the same as comparing with the slice's oldest block
     - ``table_first`` +88 ps; 4,497 fewer cells in an area mapping
   * - 6: the table select as a one-hot ring that turns at each load
     - the loaded table advances by one at each load and at no other cycle
     - takes the select off ``head[0]``'s 5,615 sinks; 32 more flops
   * - 7: ``formed`` through each entry's leader decoded ahead (tentative)
     - the same select written out
     - estimated 100 to 200 ps on ``next[*]``, not shown by any run

Changes 1 to 5 together take the grouper from 43,200 to 38,177 cells in an area mapping, and from 7,346 to 7,250 flops, with 91 clock gates against 67. Changes 3 and 4 also need the specification's grouper paragraphs reworded. Registering ``load`` or predicting ``done`` a cycle ahead was rejected, since the next table would then issue a cycle late and a warp would take 5 cycles, and keeping first blocks for the table being written only was rejected, since the issue side reads them for three tables.

What was run
------------

The grouper alone was synthesized with the flow's scripts for the base and each change, in the flow's delay mapping and an area mapping, and each netlist was timed without wires. The flow's mapping moves by about 1,000 cells between runs whose RTL differs in a select, so only the area mapping's counts are given above. The base and each changed grouper ran side by side on the same random, framed warps, with every output compared every cycle: 3 seeds of 200,000 cycles for each change and combination, with no mismatch, and with random core resets and at 4 rays per read for the combination; three wrong versions were each caught at once. The project's bench passes all 12 runs on changes 1 to 5, 1 to 6 and 1 to 7 with the base's figures (4.00 cycles a warp, latency 20), and its 4-ray build on 1 to 6. Not run: placement or a tree of the changed RTL, the review against the specification, the mutation check, the Murphi models, formal equivalence and the four-state simulation. These come with the change, which is the next step for the top's setup after the tree.
