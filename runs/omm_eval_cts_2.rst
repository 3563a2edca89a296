Top, second clock tree
======================

The clock tree was built on top 16's placement (RTL 57416e3, ``omm_eval_place_6.rst``) with the flow of commit 7b7b4cb and the routed slice's views of the previous slice route, by calling the flow directly on four threads. The slices are taken off the tree while it is built, and ``flow/omm_eval/clock.tcl`` then feeds each slice's clock pin from the point of the tree whose arrival is the slice's insertion ahead of the top's mean register arrival. No timing repair follows the tree in this pass (``CLOCK_TREE_REPAIR = 0``).

Slice clocks
------------

The view gives the slice an insertion of 263.6 ps at the slow corner. The top's registers arrived at 501.9 ps on average, so the slice pins were aimed at 238.3 ps, and the buffers beside the taps were reached at::

    [INFO FLW-0908] clock: registers at 501.9 ps, slice insertion 263.6 ps, slice pins aimed at 238.3 ps
    [INFO FLW-0909] clock: u_slice_0_clock/A at 224.3 ps
    [INFO FLW-0909] clock: u_slice_1_clock/A at 200.1 ps
    [INFO FLW-0909] clock: u_slice_2_clock/A at 185.3 ps
    [INFO FLW-0909] clock: u_slice_3_clock/A at 246.4 ps

These are the arrivals at the input of the buffer at each pin, which adds about 25 ps. The first try of this hook (top 15) hung the wire to each slice directly on the tap net, which loaded the tree's root with up to 240 um of wire; the buffer beside the tap now takes that load.

Tree
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 11 (top 10's placement)
     - Top 16
   * - Register latency, slow corner
     - 450 to 600 ps
     - 243 to 635 ps, slices' registers included
   * - Latest sinks
     - not read
     - the intake's port registers (``beat_data``), 512 flops on one clock gate along the whole south edge
   * - Earliest sinks
     - not read
     - the grouper's table registers, behind their beat gates
   * - Setup before repair
     - -777 ps
     - -285.9 ps, at the enable of an issue view gate
   * - Hold before repair
     - not read
     - -95.2 ps, ``hit_data`` into a port register
   * - Hold repair
     - 12,507 buffers in 64 minutes, -66.3 ps left
     - not run

The tree's spread has two causes that the RTL of commit d388705 addresses: the port registers of all eight hit positions shared one clock gate, so its subtree ran the length of the south edge (each position now has its own gate), and the grouper's write stage sat behind a gate of its own (it now takes the lanes every cycle). The clock gates' enables lose about 100 ps against the launching registers, since the builder puts each gate a subtree ahead of its registers: the issue view's gates (enable ``load``) head the setup misses after the tree.

Global route
------------

The global route of this tree, with the flow's 12% reserve on M4 to M7 and up to 60 rounds of congestion repair, took over two minutes a round and had not ended at landing. Detailed routing, the GDS and the top's sign-off were not run.

``omm_eval_congestion.png`` is the placer's routing estimate (RUDY) of top 16's placement, drawn by ``flow/picture.tcl``: the hot spot is the grouper, in the west half of the band from about 60 to 280 um, while the fill path's east end is sparse. ``omm_eval_place.png`` is that placement.
