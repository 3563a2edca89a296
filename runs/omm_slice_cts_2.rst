Slice, second clock tree
========================

The clock tree of the slice was rebuilt from the placed database in the build folder ``build/omm_slice``, on six threads, with ``make cts-slice`` and then ``make grt-slice``. The runs below were made on commits 02e1ae8 to 5b7888e with this record's flow changes uncommitted. Each change to the flow's slice configuration or scripts also reran synthesis, floorplan and placement, which gave the same placed database each time. Settings were compared in OpenROAD sessions of our own on copies of the placed database, with the flow's libraries and constraints, and each chosen setting was then run through the flow.

Cause and fixes
---------------

The first flow run with the macros on a branch of their own stopped as the first attempt had, in hold repair (RSZ-0060 after 4,196 buffers). Reading the paths before repair showed four separate causes.

- The flow mode of the constraints gave ``scan_en`` and ``test_mode`` the spine's input budget of 540 ps. After the tree, that budget counts from the registers' mean arrival, about 300 ps at the slow corner, while the clock gates are clocked about 150 ps earlier, and their test enable has a setup time of 98 ps. Of 3,807 endpoints that failed setup, 3,211 started at ``scan_en`` and 253 at ``test_mode``; one was a register path. Neither sign-off mode times these ports, since both hold them constant, and they switch only between shift cycles of 10 ns, so in the flow mode alone they now take the whole cycle (``-max 0``). The func and shift budgets are unchanged.
- The tag macro's read data goes straight into the data registers, which sit behind the data clock gate and are clocked late. With the tag macro as early as the data macros, its read path missed hold by 44.6 ps at the slow corner, where the macro's clock to output is a fixed 196 ps and the tree is slowest.
- The stock tree gave leaves of up to 22 flops on BUFx24, whose delay reached 68 ps at the fast corner, and inserted seven delay buffers ahead of the ungated registers, so that they were clocked 20 to 60 ps after the gated ones. Leaves of at most 12 flops within 25 um, on BUFx12f, BUFx8 and BUFx4 (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``, ``CTS_BUF_LIST``), halved the total hold slack before repair. ``-delay_buffer_derate 0`` changed nothing, and ``-balance_levels`` is obsolete in this release.
- The scan chains, stitched by place at placement, hop between flops on different leaves, and a shift path has no logic, so every hop into a later leaf missed hold. At the flow's 15 ps margin, repair put in 4,436 hold buffers and the legalizer then failed on 156 cells in the south-east corner, where the queue's ray registers sit by their pins. At 8 ps, 2,728 buffers went in (1,901 of them on a scan input and 802 more in front of one), the legalizer placed them with a longer reach, and global routing then overflowed in that corner.

The chains are now stitched again after the tree (``flow/omm_slice/scan_order.tcl``). Each keeps its flops and its two ports, and takes its leaves one after another by place, up its west half and down its east half, with the flops of a leaf from the latest to the earliest. Only hops between leaves then miss hold. A first version, which took all leaves from the latest to the earliest, needed 574 buffers in a trial but added 26 mm to the scan nets, and global routing then overflowed in the channel above the tag macro. By place, the scan nets grew by 2.4 mm. The chains of the routed slice are listed in ``4_scan_chains.txt`` in the slice's reports; the placed chains of ``scan_chains.txt`` no longer hold after the tree.

The macros' branch was built three times. Global routing keeps only nets that drive clock buffers on M4 to M6, and treats a net that drives a sink as a leaf, on the signal layers. A column buffer that drove two macros 25 um away was routed on M2 and M3 over 154 um, and clocked its lower macro 196 ps after its own output, which missed hold at the write data by 155 ps. The branch now has a buffer at the clock pin, one halfway up to the lower data macros, one beside each column and one beside each macro's clock pin, and the tag macro is fed from the middle buffer, later than the root. In a trial with global-route parasitics, the data macros were clocked at 129 to 131 ps at the fast corner and the tag macro at 85 ps, and every macro path met hold before repair: the write data by 5.9 to 20.7 ps at the fast corner, the tag macro's read data by 2.6 ps at the slow corner.

Global routing overflowed by about a tenth on the vertical layers beside and over the tag macro, through which every wire between the pin strip and the rest of the slice passes. ``flow/omm_slice/route.tcl`` sets the global router's adjustment on M3 and M5 to 0.15 in place of the platform's 0.25, for this stage only. Its repair then put wire buffers over a column of data macros, which the legalizer's stock reach of 500 sites and 100 rows could not bring back to a row (DPL-0036 on two cells), so the flow's legalizer calls in that stage get a reach of 1,000 sites and 400 rows.

Figures
-------

Hold is before repair, in the flow's own session with placement parasitics unless marked. Buffers are those of the repair after the tree, at the 15 ps margin unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst hold (ps)
     - Hold endpoints
     - Hold buffers
     - Outcome
   * - cts 2a
     - macros on a branch from the port, stock tree
     - -44.6
     - 3,178
     - 4,196
     - RSZ-0060
   * - trial
     - leaves of 12 flops, BUFx12f and smaller
     - -40.0
     - 1,161 (at 0 ps)
     - 4,337 (40% limit)
     - no legalization tried
   * - cts 2b
     - and the test ports' flow budget
     - not read
     - 2,792
     - 4,436
     - DPL-0036 on 156 cells
   * - cts 2c
     - 8 ps margin
     - -27.6
     - 2,000
     - 2,728
     - global route overflow, 11,671 at its 25th iteration
   * - cts 2d
     - chains by latency
     - -26.2
     - 417
     - 445
     - global route overflow above the tag macro, stopped
   * - cts 2e
     - chains by leaves in place
     - not kept
     - 706
     - 977
     - global route overflow beside the tag macro, then DPL-0036 on two wire buffers
   * - cts 2f
     - macros' branch split, routing adjustment, legalizer reach
     - -26.2
     - 705
     - 976
     - global route without overflow; 286 more hold buffers there

In cts 2f the latency at the slow corner ran from 66 ps (the tag macro) to 310 ps (a queue entry's flops). After the global route stage's repair, which added 74 wire buffers for 43 slew violations and 286 hold buffers, the flow read a setup slack of +13.8 ps and a hold slack of +15.0 ps, its margin, over both corners, with no overflow left.

Not checked in these runs: the shift mode (the flow times the shift paths in its own mode, with the enables free), and the clock slew at the macros' pins, which sign-off does not hold to the 60 ps limit.
