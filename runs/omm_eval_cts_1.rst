Top, first clock tree
=====================

The placed database of top 10 (grouper of commit 45cf583, flow of this change) was taken through the flow's clock tree step (``do-cts``) on four threads. The slices are read as the views of their placement, as for the placements before.

The slices' views
-----------------

With the flow's own settings the tree builder delayed every register of the top by about 2 ns::

    [INFO CTS-0011]  Clock net "clk" for macros has 119 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1794 sinks.
    [INFO CTS-0037] Total number of delay buffers: 1347

Clock latencies at the slow corner then ran from 0.91 ns (``u_slice_1/clk``) to 3.74 ns, with a worst setup slack of -4,283 ps. The slice's placed view gives its clock pin 539 fF and a clock tree path of 2,055 ps, since the slice's own tree is not built at placement, and the builder balanced the top's registers against that path. Leaving the slices' insertion out (``-no_insertion_delay``) still put the slice pins at 567 to 1,603 ps, and hanging each slice on the nearest leaf of the top's tree slowed every register on those leaves to over 1.3 ns.

The slices are now taken off the tree before it is built (``flow/omm_eval/pre_clock.tcl``), and afterwards each gets a ``BUFx24`` of its own at its clock pin, fed from the nearest leaf net of the top's tree (``flow/omm_eval/clock.tcl``). The top's core clock registers then arrive at 450 to 600 ps (mean 525 ps), and the slice pins at 497 to 615 ps. Slack in the table is that of the tree step's own reading before repair (no mode, ``test_mode`` held at 0 from the third row on), and in func mode for the last row:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers (ns)
     - Slice pins (ns)
     - Worst setup slack (ps)
   * - flow settings
     - 0.91 to 3.74 (all sinks)
     - 0.91 to 1.60
     - -4,283
   * - slices left out of the insertion
     - 0.40 to 1.60
     - 0.57 to 1.60
     - -1,503
   * - slices on the nearest leaf
     - 0.45 to 1.95
     - 0.66 to 1.95
     - -1,586
   * - a buffer at each slice pin
     - 0.45 to 0.60
     - 0.50 to 0.62
     - -1,017 (flow mode), -905 (func)

This hook-up is for the placed views. With the routed slice's views the pin load and the slice's own insertion change, and the slices must then be clocked early by that insertion, so that their registers meet the top's mean, as the budgets in the floorplan document assume.

Flow mode
---------

The flow reads the constraints without a mode, so ``test_mode`` and ``scan_en`` are free there. ``test_mode`` reaches every synchronous reset through the reset bypass gates, which made 1.5 ns paths from a static pin, and ``scan_en`` every flop's scan enable at the core period (15,205 failing endpoints). The tree step now holds ``test_mode`` at 0 and takes setup, not hold, off the paths from ``scan_en``. Sign-off's func and shift modes are not affected.

Timing repair
-------------

Setup repair after the tree, limited to the worst tenth of the 2,634 failing endpoints, took 25 minutes to bring the worst slack from -777 to -628 ps and had not finished when it was stopped. The worst endpoints it could not mend were the grouper's write path and ``scan_out[15]`` and ``scan_out[16]``, driven by slices 1 and 4 through their placed views and 400 um of wire to the east pins. The tree step now repairs hold only. It began with 11,094 endpoints under the 15 ps margin and ended after 64 minutes with 12,507 hold buffers (0.8% of area) and the worst hold slack at -66.3 ps, on a scan input (``u_intake/warps_held[2]``, total -21,479 ps)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12507 hold buffers.

Not checked
-----------

Setup after the tree is left unrepaired in this run, and timing after the tree with hold repaired was not read. A global route of the tree before repair, with the flow's reserve on M4 to M7 and 60 rounds, was stopped at round 19 at the end of the session. Detailed routing was not started, since setup is far from met. The fill clock's tree (92 to 332 ps, 240 ps of skew at the fill FIFO) was not looked at further, nor the port registers' distance from the mean arrival that sign-off checks.
