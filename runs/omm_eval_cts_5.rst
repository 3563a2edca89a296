Top 49's tree: chains by gate group and the SLVT swap kept off the tree
======================================================================

Two faults of the tree stage were read on top 48 (``omm_eval_grouper_3.rst``, ``omm_eval_hold_1.rst``), and both were fixed in ``flow/omm_eval``. Each fix was run as the tree stage alone (``do-cts``, eight threads) in a worktree of its own, from top 48's placed database, and compared with top 48's tree. Top 48's route runs on its own tree, so the fixes were committed only after its chain of stages.

Scan chains by gate group
-------------------------

The chains were cut into stripes of the band at global placement, before the tree stage splits the clock gates by place, and 59% of the scan links between two gates missed the 15 ps hold margin against 1.8% of those within a gate. ``regroup_chains`` (``flow/omm_eval/scan_order.tcl``) now deals each clock's tree leaves, whole, to that clock's chains, by the height of their middles, each chain filled to its share of the flops, before the chains are ordered as before. The step that puts registers behind the inputs' budgets now runs before the chains are stitched (``flow/omm_eval/clock.tcl``), so that the order sees its latencies. It had put ``u_rob/head[3]`` 57.9 ps behind its chain neighbour.

SLVT swap kept off the tree
---------------------------

``swap_critical_to_slvt`` swaps the cells on the worst paths to the SLVT flavour. Once the tree is built, a path's pins begin with its launch clock's tree (checked with ``find_timing_paths`` on top 48's tree database: ``clkbuf_3_1_0_fill_clk`` and ``clkbuf_0_fill_clk`` on a path from ``u_fill_fifo/store[134]``). A tree buffer swapped for one path moves the clock of every register below it, and after top 48's tree the first round took the worst slack from -19.3 to -114.9 ps, from which the later rounds came back only to -27.1 ps. A cell that drives a clock net is now passed over (``flow/omm_eval/vt_swap.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree stage on top 48's placement
     - top 48
     - chains by gate group
     - and the swap kept off the tree (top 49's tree)
   * - hold endpoints under the margin before repair
     - 2,575
     - 1,594
     - 1,623
   * - hold buffers inserted
     - 3,487
     - 2,190
     - 2,505
   * - of which on scan inputs in the grouper / reorder buffer (pins)
     - 811 / 781
     -
     - 489 / 252
   * - on the intake's ``beat_data`` D pins
     - 367
     -
     - 483
   * - SLVT swap rounds, worst slack after each
     - -114.9, -42.6, -27.1, -27.1 ps
     - -115.0, -33.1, -24.2, -23.2 ps
     - -6.3, -4.1, -0.2, +0.1 ps
   * - setup at SS after the tree (placement parasitics)
     - -27.1 ps
     - -23.2 ps
     - +0.1 ps

The slice pins came at 286.5 to 301.8 ps against 307.8 ps aimed in all three, since both fixes act below the slices' feeds. Hold was met at the 15 ps margin in all three.

What is open
------------

* The intake's hit_data paths take more hold buffers than before (483 pins against 367), as the swap no longer speeds their launch tree. Their cause is the minimum input delay taken from a reference pin (``omm_eval_hold_1.rst``), which is a figure of the interface and was not changed.
* Top 49's tree was not taken through global or detailed routing in this session; its database is an experiment's, not the main build's.
