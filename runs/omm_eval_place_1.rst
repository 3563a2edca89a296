Top, first placements
=====================

Timing-driven global placement did not converge
-----------------------------------------------

The first placement of the top (92,359 cells, from an earlier RTL) sat in the timing-driven global placer's first virtual repair for over fifteen minutes, with no net repaired::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     85309

It was stopped. The scan enable was the one net far over its limits (11,074 sinks, 13.6 pF against 184 fF), so the scan step now builds a tree of ``BUFx4`` by place, 32 loads a buffer, two levels deep. The placer sat in the same place again and was stopped again. A plain ``repair_design`` on the same placement took 36 s on one thread (5,685 buffers in 2,669 nets), so the top's global placement is now driven by wire length and routability only, and repair follows it.

The margin filled up
--------------------

The next run reached detailed placement and failed::

    [INFO DPL-0034] Detailed placement failed on the following 98 instances:
    [INFO DPL-0035]  u_fill_fifo/_3867_
    ...
    [ERROR DPL-0036] Detailed placement failed.

The placer had pulled the intake's port registers and the fill buffer's store into the 8.1 um margin below the south row, next to their pins, where they overfilled its 22 rows. The plan puts all of the top's logic in the band. Placement blockages over the margins and channels first stopped the macro placer, which counted the area of blockages that overlapped the slices twice (``MPL-0065``), and then, drawn around the slices, left 614 buffers without a site within the default reach of the detailed placer, and, with a longer reach, failed the row check on the taps under them (``DPL-0004 Placed in rows check failed (9037)``). The rows outside the band are now removed at the floorplan instead, and the detailed placer may move a cell up to 140 um in y, since port buffers and wire buffers start over the slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
   * - 1
     - 92,359 cells
     - first run
     - global placement, stopped
   * - 2
     - 92,359 cells
     - scan enable tree
     - global placement, stopped
   * - 3
     - 92,359 cells
     - placement without timing drive
     - detailed placement, 98 cells without a site
   * - 4
     - 67,682 cells
     - blockages outside the band
     - detailed placement, 614 cells without a site, then the row check
   * - 5
     - 67,682 cells
     - rows removed outside the band, 140 um reach
     - see the run table
