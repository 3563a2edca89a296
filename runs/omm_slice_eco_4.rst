Slice ECO 4: the swapped cells legalized in place
=================================================

Slice ECO 3 (``omm_slice_eco_3.rst``) routed clean, but its sign-off read setup -599.9 ps at SS and 194 slew misses that the repair before the route had not seen. The one net traced ended at a swapped hold buffer that the legalization had moved 33 um. ECO 4 is ``make eco-kit-slice ECO_ROUTE_THREADS=6`` on commit 6739a3d, whose legalization keeps each swapped or repaired cell at the nearest place that it can take by pushing its row neighbours aside (``eco_legalize`` in ``eco/common.tcl``).

Legalization
------------

The legalizer alone, with every other cell locked, took each cell that no longer fitted to the nearest free gap, and the slice's rows are full where the swapped buffers stand, at the pins. In ECO 3 the median move of the 1,591 legalized cells was 4.2 um, one in ten moved more than 29 um and the farthest 57.6 um (``input230``). The new legalization tries each site within 32 of the cell's place in its own row and in the ten rows above and below, then 60 um and thirty rows, pushes at most 40 neighbours in the row, and takes the place of least total movement. Port cells go first, since the ports cannot follow them. Without that order three output buffers at the south-east corner, whose rows the swapped hold buffers had already filled, were left to the legalizer and went 14 to 22 um.

.. list-table::
   :header-rows: 1

   * - Swap of 2,621 banned cells
     - ECO 3
     - ECO 4
   * - left in place
     - 1,030
     - 1,030
   * - legalized
     - 1,591
     - 1,591
   * - neighbours pushed aside
     - 0
     - 1,472
   * - moved under 0.5 um (of all moved cells)
     - (median 4.2 um)
     - 3,062 of 3,186
   * - farthest move
     - 57.6 um
     - 4.7 um
   * - repair's legalization, farthest move
     - not recorded
     - 0.76 um

The repair before the route read +13.5 ps setup at SS and met hold, slew and load, as in ECO 3. With the neighbours' nets, 4,411 cells and 7,111 nets were touched (4,262 nets in ECO 3). The detailed route ended clean after eight rounds in 50 minutes at six threads, where ECO 3's took 36 rounds and 4 h 22 min.

Sign-off
--------

``signoff run signoff/omm_slice_eco.toml -j 4 --out build/signoff/omm_slice_eco``: SIGNOFF FAIL, 27 checks passed, clocks failed, slack and electrical open.

.. list-table::
   :header-rows: 1

   * - After the route, at SS
     - ECO 3
     - ECO 4
   * - setup
     - -599.9 ps (162 endpoints)
     - -306.5 ps (20 endpoints)
   * - output setup
     - -193.0 ps
     - -150.5 ps
   * - hold
     - met
     - -3.7 ps (1 endpoint; -36.6 ps, 44 endpoints at FF)
   * - slew over 320 ps
     - 194 pins
     - 178 pins
   * - load over limit
     - 5 pins
     - 1 pin
   * - clocks
     - passed
     - port-register skew 48.1 ps against 45.5 (24 of 412), clock pin slew 79.6 ps at TT against 60 (95 pins)

The worst setup path, ``read_entries[8]`` to ``data_rays[78]``, runs through ``place3604``, whose 28-pin net ``net3603`` was extracted at 34.6 fF in the closed slice and at 65.2 fF after the ECO, with none of its pins moved more than 0.3 um. Comparing the two SPEF files, 121 nets grew by more than 10 fF; ``req_rays[114]``, from its pin to a swapped hold buffer 26 um away, grew from 4.7 to 40.7 fF. The nets that the ECO rips up are routed again among the untouched routed nets, and near the pins, where the swapped buffers stand, they take long detours. The pushes made twice as many of them. Among the touched nets were clock nets above the tree's leaves, whose cells had been pushed, and the global router dropped the non-default rule of ``clknet_0_u_queue.g_entry[6].entry_clk`` to route it (GRT-0273). The clock slew and port-register skew misses are on these nets.

What follows
------------

* ECO 5 (commit 49e92e1) no longer pushes a cell that drives a clock net, and pushes a cell on one only at 200 times the cost. On the swap that touches no clock net above the leaves (133 leaf nets), leaves no cell to the legalizer, and moves none farther than 6.5 um.
* The detours are not prevented by the legalization. A repair round on the routed wires, with a route of only the nets that it touches, is written for them (``eco-kit-post``).
